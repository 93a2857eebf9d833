#!/usr/bin/env python3
"""Copy constraints with every late output delay moved."""

import re
import sys

shift, source, target = sys.argv[1:]
with open(source) as stream:
    lines = stream.readlines()

moved = 0
for number, line in enumerate(lines):
    match = re.match(r"(\s*set_output_delay\b.*\s-max\s+)(\d+(?:\.\d+)?)(\s.*)", line, re.S)
    if match:
        lines[number] = f"{match.group(1)}{float(match.group(2)) + float(shift):g}{match.group(3)}"
        moved += 1
if not moved:
    sys.exit(f"{source}: no set_output_delay with -max")

with open(target, "w") as stream:
    stream.writelines(lines)
print(f"sdc_late_outputs: wrote {target} with {moved} late output delays {shift} ps later")

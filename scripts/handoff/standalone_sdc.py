#!/usr/bin/env python3
"""Stand-alone constraints of one mode."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast")
LIMIT_PS = 1.0
# Setup is judged at SS on the late arrival, and hold at FF on the early one
JUDGED = (("slow", 1, "setup at SS"), ("fast", 0, "hold at FF"))
OTHERS = (("slow", 0, "hold at SS"), ("fast", 1, "setup at FF"))
CALL = re.compile(r"\[\s*(?:::)?(at_mean_arrival|mean_clock_arrival)((?:\s+[^][\s]+)*)\s*\]")
GRADE = re.compile(r"set speed_grade .*::env\(SPEED_GRADE\).*")
SOURCE = re.compile(r"\s*source\s+(.*?)\s*")
FORBIDDEN = re.compile(r"\bsource\b|::env|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff")
PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def read_arrivals(path):
    """The defining file, the answers in call order and {clock: {pin: (early, late)}} of one corner."""
    library, answers, arrivals = None, [], {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            kind, *fields = line.rstrip("\n").split("\t")
            if kind == "library" and len(fields) == 1:
                library = fields[0]
            elif kind == "answer" and len(fields) >= 4:
                answers.append((fields[1], fields[2], fields[3:]))
            elif kind == "mean" and len(fields) == 2:
                continue
            elif kind == "arrival" and len(fields) == 4:
                arrivals.setdefault(fields[0], {})[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                sys.exit(f"{path}:{number}: can't read '{line.strip()}'")
    if library is None:
        sys.exit(f"{path} names no file that defines the mean arrival procedures")
    return library, answers, arrivals


def tcl_word(text):
    if re.fullmatch(r"[\w./:-]+", text):
        return text
    if re.search(r"[{}\\]", text):
        sys.exit(f"can't quote '{text}' as one word")
    return "{" + text + "}"


def reference(clock, picks, arrivals):
    """The register whose late arrival at SS and early arrival at FF lie nearest those of each corner's own pick."""

    def apart(pin, sides):
        return max(abs(arrivals[corner][pin][side] - arrivals[corner][picks[corner]][side]) for corner, side, _ in sides)

    common = sorted(set(arrivals["slow"]) & set(arrivals["fast"]))
    missing = [pick for corner, pick in picks.items() if pick not in arrivals[corner]]
    if missing or not common:
        sys.exit(f"no rising arrival of {clock} at {' '.join(missing) or 'any register at both corners'}")
    chosen = min(common, key=lambda pin: (apart(pin, JUDGED), apart(pin, OTHERS)))
    for corner in CORNERS:
        own, early, late = picks[corner], *arrivals[corner][chosen]
        print(f"Reference {clock} at {corner}: {own} alone, early {arrivals[corner][own][0]:.2f} ps and late "
              f"{arrivals[corner][own][1]:.2f} ps; {chosen}, early {early:.2f} ps and late {late:.2f} ps", flush=True)
    offsets = ", ".join(f"{words} {apart(chosen, [(corner, side, words)]):.2f} ps" for corner, side, words in JUDGED + OTHERS)
    print(f"Reference {clock}: {chosen} of {len(common)} registers, apart from each corner's own by {offsets}", flush=True)
    if apart(chosen, JUDGED) > LIMIT_PS:
        sys.exit(f"no register of {clock} arrives within {LIMIT_PS} ps of the references of both corners")
    return chosen


def literal(answers, arrivals):
    """The SDC text that stands for one call, from its answer at each corner."""
    (name, arguments, slow), (_, _, fast) = answers
    if name == "mean_clock_arrival":
        if abs(float(slow[0]) - float(fast[0])) > 1e-6:
            sys.exit(f"mean_clock_arrival {arguments} is {slow[0]} at SS and {fast[0]} at FF, and one file holds one number")
        return slow[0]
    words = dict(zip(slow[::2], slow[1::2]))
    other = dict(zip(fast[::2], fast[1::2]))
    if set(words) != {"-clock", "-reference_pin"} or set(other) != set(words) or other["-clock"] != words["-clock"]:
        sys.exit(f"at_mean_arrival {arguments} gave {' '.join(slow)} at SS and {' '.join(fast)} at FF")
    clock = words["-clock"]
    pin = reference(clock, {"slow": words["-reference_pin"], "fast": other["-reference_pin"]},
                    {corner: arrivals[corner].get(clock, {}) for corner in CORNERS})
    return f"[list -clock {tcl_word(clock)} -reference_pin [get_pins {tcl_word(pin)}]]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="the sign-off constraints of the mode")
    parser.add_argument("slow", help="mean_arrival.tcl's answers at SS")
    parser.add_argument("fast", help="mean_arrival.tcl's answers at FF")
    parser.add_argument("output")
    args = parser.parse_args()

    # Pair the answers of both corners, call by call
    libraries, answers, arrivals = {}, {}, {}
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        libraries[corner], answers[corner], arrivals[corner] = read_arrivals(path)
    calls = [answer[:2] for answer in answers["slow"]]
    if calls != [answer[:2] for answer in answers["fast"]] or libraries["slow"] != libraries["fast"]:
        sys.exit(f"the calls at SS differ from those at FF: {calls}, {[answer[:2] for answer in answers['fast']]}")
    literals = [literal(pair, arrivals) for pair in zip(answers["slow"], answers["fast"])]

    # Replace each call with its literal, and the line that sources the
    # procedures with the propagated clocks that they set
    with open(args.sdc) as stream:
        lines = stream.read().splitlines()
    title = re.fullmatch(r"#\s*(.*\S)", lines[0]) if lines else None
    if not title:
        sys.exit(f"{args.sdc} does not begin with a title line")
    relative = os.path.relpath(os.path.abspath(args.sdc), PROJECT)
    written = [f"# {title.group(1)}, generated by scripts/handoff/standalone_sdc.py from {relative}"]
    done = 0
    for number, line in enumerate(lines[1:], 2):
        source = SOURCE.fullmatch(line)
        if source:
            path = os.path.normpath(os.path.join(PROJECT, source.group(1)))
            if os.path.realpath(path) != os.path.realpath(libraries["slow"]):
                sys.exit(f"{args.sdc}:{number}: sources {source.group(1)}, which a stand-alone file can't hold")
            written += ["# Time the built clock tree. Port delays count from one register's clock pin, which",
                        "# arrives within 1 ps of the register nearest the mean arrival, late at SS and early",
                        "# at FF, on the routed layout.",
                        "set_propagated_clock [all_clocks]"]
            continue
        if GRADE.fullmatch(line):
            grade = os.environ.get("SPEED_GRADE", "900mhz")
            written += [f"# Grade of these views, fixed so that the file reads the same in any shell",
                        f"set speed_grade {grade}"]
            continue
        while call := CALL.search(line):
            name, words = call.group(1), " ".join(call.group(2).split())
            if done >= len(calls):
                sys.exit(f"{args.sdc}:{number}: {name} is called more often than it was answered")
            if calls[done][0] != name or (not re.search(r"[$\[]", words) and words != calls[done][1]):
                sys.exit(f"{args.sdc}:{number}: '{name} {words}' stands where '{' '.join(calls[done])}' was answered")
            line = line[:call.start()] + literals[done] + line[call.end():]
            done += 1
        written.append(line)
    if done != len(calls):
        sys.exit(f"{args.sdc} holds {done} calls of the mean arrival procedures, and {len(calls)} were answered")

    # Refuse anything that a plain reader could not take
    for number, line in enumerate(written, 1):
        if FORBIDDEN.search(line):
            sys.exit(f"line {number} of the stand-alone constraints still holds: {line}")

    with open(args.output, "w") as stream:
        stream.write("\n".join(written) + "\n")
    print(f"standalone_sdc: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()

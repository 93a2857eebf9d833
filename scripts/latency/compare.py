#!/usr/bin/env python3
# Port latency comparison

import re
import sys

# Outcomes that the latency run prints, in its order
OUTCOMES = [
    "load_hit",
    "load_miss",
    "store_hit",
    "store_miss",
    "shootdown",
    "dtlb_refill",
    "snoop_hit",
    "snoop_miss",
    "writeback",
    "reg_read",
    "reg_write",
    "load_fill_wait",
    "store_fill_wait",
    "load_miss_first_beat",
    "load_fill_set",
    "store_fill",
]

# Outcomes whose access reads the set of a fill in progress before its last
# beat, each with the outcome of the same kind that waits for the last beat in
# both revisions.
#
# The ECO revision holds such an access until the fill's last beat, so its
# count may be larger than the base's, but never smaller. It may grow only up
# to the count that the base would give had the access waited for that beat:
#
#   base[X] <= eco[X] <= base_last_beat[X] + base[R] - base_last_beat[R]
#
# where R is the reference outcome of X, and last_beat counts the cycles from
# the access's first presentation to the transfer of the fill's last beat.
# The fill's last beat of X may come earlier in the ECO revision, because the
# held access no longer reads between the beats, but not later. Every other
# outcome and every other last beat must be the same in both logs.
HELD_UNTIL_LAST_BEAT = {
    "load_miss_first_beat": "load_miss",
    "load_fill_set": "load_fill_wait",
    "store_fill": "store_fill_wait",
}

LINE = re.compile(r"^(LATENCY|LAST_BEAT) ([a-z][a-z0-9_]*) ([0-9]+)$")


def read_log(path, failures):
    """Counts and last beats of one log, by outcome."""
    counts = {}
    beats = {}
    passed = False
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        failures.append(f"FAIL cannot read {path}: {error.strerror}")
        return counts, beats
    for number, line in enumerate(lines, 1):
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith(("LATENCY", "LAST_BEAT")):
            continue
        match = LINE.match(line.strip())
        if not match:
            failures.append(f"FAIL {path}:{number}: unparsed line: {line.strip()}")
            continue
        kind, outcome, cycles = match.group(1), match.group(2), int(match.group(3))
        table = counts if kind == "LATENCY" else beats
        if outcome in table:
            failures.append(f"FAIL {path}:{number}: {kind} {outcome} given twice")
            continue
        table[outcome] = cycles
    if not counts:
        failures.append(f"FAIL {path}: no LATENCY lines")
    if not passed:
        failures.append(f"FAIL {path}: no BENCH PASS line")
    return counts, beats


def compare(base_path, eco_path):
    failures = []
    base, base_beats = read_log(base_path, failures)
    eco, eco_beats = read_log(eco_path, failures)
    for line in failures:
        print(line)
    if failures:
        return failures

    # Compare every outcome, the expected ones first
    outcomes = OUTCOMES + sorted((set(base) | set(eco)) - set(OUTCOMES))
    for outcome in outcomes:
        if outcome not in base or outcome not in eco:
            where = " and ".join(name for name, table in (("base", base), ("eco", eco)) if outcome not in table)
            failures.append(f"FAIL {outcome} missing from the {where} log")
            print(failures[-1])
            continue
        text = f"{outcome} base {base[outcome]} eco {eco[outcome]}"
        reference = HELD_UNTIL_LAST_BEAT.get(outcome)
        if reference is None:
            if base[outcome] != eco[outcome]:
                failures.append(f"FAIL {text}")
                print(failures[-1])
            else:
                print(f"PASS {text}")
            continue

        # Check the access held until the fill's last beat
        needed = [(outcome, base_beats), (reference, base), (reference, base_beats)]
        absent = [name for name, table in needed if name not in table]
        if absent:
            failures.append(f"FAIL {text}: the base log lacks {', '.join(absent)} for the ECO rule")
            print(failures[-1])
            continue
        limit = base_beats[outcome] + base[reference] - base_beats[reference]
        if eco[outcome] < base[outcome]:
            failures.append(f"FAIL {text}: shorter in the ECO revision")
        elif eco[outcome] > limit:
            failures.append(f"FAIL {text}: later than {limit}, the base's count had it waited for the last beat")
        else:
            print(f"PASS {text}: at most {limit}, held until the last beat")
            continue
        print(failures[-1])

    # Compare the fills' last beats
    for outcome in [name for name in outcomes if name in base_beats or name in eco_beats]:
        if outcome not in base_beats or outcome not in eco_beats:
            failures.append(f"FAIL last beat of {outcome} missing from one log")
            print(failures[-1])
            continue
        text = f"last beat of {outcome} base {base_beats[outcome]} eco {eco_beats[outcome]}"
        if outcome in HELD_UNTIL_LAST_BEAT and eco_beats[outcome] > base_beats[outcome]:
            failures.append(f"FAIL {text}: later in the ECO revision")
        elif outcome not in HELD_UNTIL_LAST_BEAT and eco_beats[outcome] != base_beats[outcome]:
            failures.append(f"FAIL {text}")
        else:
            print(f"PASS {text}")
            continue
        print(failures[-1])
    return failures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare.py BASE.log ECO.log")
    print(f"latency: comparing {sys.argv[1]} with {sys.argv[2]}")
    failures = compare(sys.argv[1], sys.argv[2])
    if failures:
        print(f"latency: {len(failures)} failed")
        sys.exit(1)
    print("latency: every outcome agrees with the ECO rule")


if __name__ == "__main__":
    main()

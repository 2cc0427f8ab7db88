#!/usr/bin/env python3
"""Check the clear-against-drop sweeps of one bench test over several seeds.

The bench's errors and drop_clear runs sweep drops across a register clear one
core cycle at a time and fail when some cycle from -2 to +2 got no drop. Each
seed starts the clocks at other phases. With core_clk at 800 ps, pclk is
exactly five core cycles, so at some phases the sweep never reaches some of
those cycles. This check reads the Verilator logs of one test at several seeds
and passes when:

- every log ends its test with 0 model mismatches and no bench error other than
  the sweep's own "put no drop" errors, and prints the sweep's line;
- taken together, the seeds put drops in every core cycle from -2 to +2.

It prints which cycles each seed reached. A missing log, line or figure fails.
"""

import argparse
import re
import sys

SWEEP = re.compile(r"drops at core cycles -3 to 3 from the clear \(cycle:drops\):((?:\s+-?\d+:\d+)+)")
SUMMARY = re.compile(r"test (\S+): .* (\d+) bench errors, (\d+) model mismatches")
ERROR = re.compile(r"^\[[\d.]+ ns\] ERROR: (.*)$")
NO_DROP = re.compile(r"the sweep put no drop -?\d+ core cycles from the clear$")


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL sweep-cover: {error}")
    sweeps = SWEEP.findall(text)
    summary = SUMMARY.findall(text)
    if not sweeps:
        sys.exit(f"FAIL sweep-cover: no sweep line in {path}")
    if not summary:
        sys.exit(f"FAIL sweep-cover: no end-of-test line in {path}")
    reached = set()
    for sweep in sweeps:
        for pair in sweep.split():
            cycle, drops = pair.split(":")
            if int(drops) > 0:
                reached.add(int(cycle))
    fails = [match.group(1) for match in map(ERROR.match, text.splitlines()) if match]
    other = [line for line in fails if not NO_DROP.match(line)]
    _, errors, mismatches = summary[-1]
    return reached, int(errors), int(mismatches), len(fails) - len(other), other


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("test")
    parser.add_argument("logs", nargs="+", help="SEED=LOG for each seed")
    arguments = parser.parse_args()
    union = set()
    problems = []
    lines = []
    for item in arguments.logs:
        if "=" not in item:
            sys.exit(f"FAIL sweep-cover: '{item}' is not SEED=LOG")
        seed, path = item.split("=", 1)
        reached, errors, mismatches, holes, other = read_log(path)
        union |= reached
        lines.append(f"seed {seed}: cycles {' '.join(str(c) for c in sorted(reached))}"
                     f"{', sweep holes ' + str(holes) if holes else ''}")
        if mismatches:
            problems.append(f"seed {seed}: {mismatches} model mismatches")
        if other or errors > holes:
            problems.append(f"seed {seed}: {errors} bench errors, {len(other)} other than sweep holes")
    missing = [cycle for cycle in range(-2, 3) if cycle not in union]
    if missing:
        problems.append(f"no seed put a drop in core cycle {', '.join(str(c) for c in missing)}")
    for line in lines:
        print(f"  {line}")
    if problems:
        print(f"FAIL sweep-cover {arguments.test}: " + "; ".join(problems))
        return 1
    print(f"PASS sweep-cover {arguments.test}: {len(arguments.logs)} seeds, drops in every core cycle from -2 to 2, "
          "0 model mismatches, no bench error but sweep holes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ECO round result

import argparse
import re
import sys

LINE = re.compile(r"^(\S+ \S+), (?:estimated and )?extracted: setup (-?\d+\.\d+) ns \(-?\d+\.\d+ between registers\), "
                  r"hold (-?\d+\.\d+) ns \(-?\d+\.\d+ between registers\)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="the round's reports, one for each mode and corner")
    parser.add_argument("--margin", type=float, default=0.0, help="slack in ns that setup and hold must keep")
    arguments = parser.parse_args()

    # Read the first line of each report
    missed = 0
    for path in arguments.reports:
        try:
            with open(path) as report:
                first = report.readline().strip()
        except OSError as error:
            print(f"eco_round_met: cannot read {path}: {error}")
            return 2
        match = LINE.match(first)
        if not match:
            print(f"eco_round_met: unparsed first line in {path}: {first}")
            return 2
        session, setup, hold = match.group(1), float(match.group(2)), float(match.group(3))
        met = setup >= arguments.margin and hold >= arguments.margin
        missed += not met
        print(f"eco_round_met: {session}: setup {setup:.3f} ns, hold {hold:.3f} ns, "
              f"{'met' if met else 'missed'} with {arguments.margin:.3f} ns of margin")

    # Judge the round
    if missed:
        print(f"eco_round_met: {missed} of {len(arguments.reports)} sessions miss, so another round runs")
        return 1
    print(f"eco_round_met: all {len(arguments.reports)} sessions met, so the round is the result")
    return 0


if __name__ == "__main__":
    sys.exit(main())

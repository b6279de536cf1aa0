#!/usr/bin/env python3
"""Standard-cell leakage at TT after the threshold swap, held to a limit."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the threshold swap stage's report")
    parser.add_argument("--max-uw", type=float, required=True)
    arguments = parser.parse_args()

    try:
        text = open(arguments.report).read()
    except OSError as error:
        print(f"FAIL cannot read {arguments.report}: {error}")
        return 1
    found = re.search(r"^standard cells\s+(\S+)\s+(\S+)\s*$", text, re.M)
    if not found:
        print(f"FAIL no line of standard-cell leakage in {arguments.report}")
        return 1
    try:
        before, after = float(found.group(1)), float(found.group(2))
    except ValueError:
        print(f"FAIL leakage line does not parse: {found.group(0).strip()}")
        return 1
    print(f"FIGURE leakage_tt_before_swap_uw {before:.2f}")
    print(f"FIGURE leakage_tt_uw {after:.2f}")
    if after > arguments.max_uw:
        print(f"FAIL standard-cell leakage at TT {after:.2f} uW is above {arguments.max_uw:.2f} uW")
        return 1
    print(f"leakage: {after:.2f} uW at TT, limit {arguments.max_uw:.2f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())

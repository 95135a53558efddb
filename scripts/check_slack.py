#!/usr/bin/env python3
"""Placed slack against the open list"""
import argparse
import re
import sys


def read_wns(report):
    with open(report) as handle:
        for line in handle:
            match = re.match(r"WNS\s+(-?[0-9.]+)\s+ps", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"check_slack: no WNS line in {report}")


def listed(pending, level):
    with open(pending) as handle:
        for line in handle:
            key = line.split()[0] if line.split() else ""
            if key in (f"{level}:slack", f"{level}:*"):
                return line.strip()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    # Read the placed worst slack
    wns = read_wns(options.report)
    print(f"check_slack: {options.level} placed WNS {wns:.1f} ps")
    if wns >= 0.0:
        print(f"check_slack: {options.level} PASS")
        return 0

    # Accept a miss only where the open list names it
    row = listed(options.pending, options.level)
    if row is None:
        print(f"check_slack: {options.level} FAIL, negative slack not listed in {options.pending}")
        return 1
    print(f"check_slack: {options.level} open, listed as: {row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

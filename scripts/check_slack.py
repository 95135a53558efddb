#!/usr/bin/env python3
"""Layout slack and router violations against the open list"""
import argparse
import re
import sys


def read_figure(report, name):
    with open(report) as handle:
        for line in handle:
            match = re.match(rf"{name}\s+(-?[0-9.]+)\s+ps", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"check_slack: no {name} line in {report}")


def count_violations(report):
    with open(report) as handle:
        return len(re.findall(r"^\s*violation type:", handle.read(), re.MULTILINE))


def listed(pending, level, check):
    with open(pending) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in (f"{level}:{check}", f"{level}:*"):
                return line.strip()
    return None


def judge(level, check, what, failing, pending):
    if not failing:
        print(f"check_slack: {level} {what} PASS")
        return True
    row = listed(pending, level, check)
    if row is None:
        print(f"check_slack: {level} {what} FAIL, not listed in {pending}")
        return False
    print(f"check_slack: {level} {what} open, listed as: {row}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("setup_report")
    parser.add_argument("--hold", help="hold report of the same stage")
    parser.add_argument("--drc", help="the router's violation report")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()
    passed = True

    # Read the worst setup slack
    wns = read_figure(options.setup_report, "WNS")
    print(f"check_slack: {options.level} setup WNS {wns:.1f} ps")
    passed &= judge(options.level, "slack", "setup", wns < 0.0, options.pending)

    # Read the worst hold slack
    if options.hold:
        hold = read_figure(options.hold, "WNS")
        print(f"check_slack: {options.level} hold WNS {hold:.1f} ps")
        passed &= judge(options.level, "slack", "hold", hold < 0.0, options.pending)

    # Count what the router left
    if options.drc:
        violations = count_violations(options.drc)
        print(f"check_slack: {options.level} {violations} router violations")
        passed &= judge(options.level, "routing", "router violations", violations > 0, options.pending)

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cell counts of a gate netlist"""

import collections
import re
import sys

INSTANCE = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\s+([A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?)\s*\(.*\)", re.DOTALL)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
ESCAPED = re.compile(r"\\\S+")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|^\s*`[^\n]*", re.DOTALL | re.MULTILINE)
PHYSICAL = (("fill", re.compile(r"FILLER")), ("tap", re.compile(r"TAPCELL")), ("decap", re.compile(r"DECAP")))
THRESHOLDS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
SLVT_LIMIT = 28.0


def count(path):
    """Instances of each master, and the statements that are neither declarations nor instances"""
    with open(path) as netlist:
        text = netlist.read()

    # Hide escaped names, which may hold any character, then drop comments and directives
    text = ESCAPED.sub("escaped_name", text)
    text = COMMENT.sub(" ", text)
    text = re.sub(r"\bendmodule\b", ";", text)

    masters = collections.Counter()
    unread = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in KEYWORDS:
            continue
        match = INSTANCE.fullmatch(statement)
        if match:
            masters[match.group(1)] += 1
        else:
            unread.append(" ".join(statement.split())[:120])
    return masters, unread


def main():
    path = sys.argv[1]
    print(f"count_cells: reading {path}")
    masters, unread = count(path)
    for text in unread[:10]:
        print(f"FAIL  statement not read: {text}")
    if unread:
        print(f"count_cells: {len(unread)} statements of {path} not read")
        return 1

    # Set the physical-only cells aside
    cells = {name: number for name, number in masters.items() if "_ASAP7_75t_" in name}
    others = {name: number for name, number in masters.items() if name not in cells}
    physical = collections.Counter()
    for name in list(cells):
        for label, pattern in PHYSICAL:
            if pattern.match(name):
                physical[label] += cells.pop(name)
                break
    total = sum(cells.values())
    if total == 0:
        print(f"FAIL  no standard cells found in {path}")
        return 1

    # Sort the cells by threshold voltage
    by_vt = collections.Counter()
    for name, number in cells.items():
        by_vt[name.rsplit("_", 1)[1]] += number
    unknown = set(by_vt) - {vt for vt, _ in THRESHOLDS}
    if unknown:
        print(f"FAIL  cells of unknown threshold voltage {', '.join(sorted(unknown))}")
        return 1

    registers = sum(n for name, n in cells.items() if re.match(r"(DFF|SDF|ASYNC_DFF)", name))
    gates = sum(n for name, n in cells.items() if name.startswith("ICG"))
    buffers = sum(n for name, n in cells.items() if re.match(r"(BUF|HB|INV|CKINV)", name))
    slvt = 100.0 * by_vt["SL"] / total
    print(f"standard cells {total}")
    print(f"registers {registers}")
    print(f"clock gates {gates}")
    print(f"buffers and inverters {buffers}")
    for vt, label in THRESHOLDS:
        print(f"{label} {by_vt[vt]} ({100.0 * by_vt[vt] / total:.1f}%)")
    for label, _ in PHYSICAL:
        print(f"{label} cells set aside {physical[label]}")
    for name in sorted(others):
        print(f"instances of {name} {others[name]}")
    verdict = "pass" if slvt <= SLVT_LIMIT else "FAIL"
    print(f"SLVT share {slvt:.1f}% of {total:,} cells without fill, tap and decap cells, "
          f"at most {SLVT_LIMIT:.0f}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())

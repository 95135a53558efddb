#!/usr/bin/env python3
"""Cell counts of a gate netlist"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
SLVT_LIMIT = 28.0


def count(path):
    masters = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    return masters


def main():
    masters = count(sys.argv[1])
    cells = {name: number for name, number in masters.items() if "_ASAP7_75t_" in name}
    others = {name: number for name, number in masters.items() if name not in cells}
    total = sum(cells.values())
    if total == 0:
        print(f"no standard cells found in {sys.argv[1]}")
        return 1
    by_vt = collections.Counter()
    for name, number in cells.items():
        by_vt[name.rsplit("_", 1)[1]] += number
    registers = sum(n for name, n in cells.items() if re.match(r"(DFF|SDF|ASYNC_DFF)", name))
    gates = sum(n for name, n in cells.items() if name.startswith("ICG"))
    buffers = sum(n for name, n in cells.items() if re.match(r"(BUF|HB|INV|CKINV)", name))
    slvt = 100.0 * by_vt["SL"] / total
    print(f"standard cells {total}")
    print(f"registers {registers}")
    print(f"clock gates {gates}")
    print(f"buffers and inverters {buffers}")
    for vt, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{label} {by_vt[vt]} ({100.0 * by_vt[vt] / total:.1f}%)")
    for name in sorted(others):
        print(f"instances of {name} {others[name]}")
    print(f"SLVT share {slvt:.1f}% against at most {SLVT_LIMIT:.0f}%: {'pass' if slvt <= SLVT_LIMIT else 'FAIL'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Print the cell counts of the last statistics block of a yosys log."""

import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s+(\d+)\s+(?:[\d.]+\s+)?(\$?\w+)\s*$")
CELL_OLD = re.compile(r"^\s+(\$?\w+)\s+(\d+)\s*$")

WANTED = ("LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "PDPW16KD", "MULT18X18D", "TRELLIS_DPR16X4",
          "EHXPLLL", "IDDRX2F", "ODDRX1F", "DELAYF", "ECLKSYNCB", "CLKDIVF", "TRELLIS_IO")


def main():
    log = Path(sys.argv[1])
    text = log.read_text(errors="replace")
    start = text.rfind("=== top ===")
    if start < 0:
        start = text.rfind("design hierarchy")
    if start < 0:
        print(f"no statistics block in {log}")
        print("0 passed, 1 failed")
        return 1
    counts = {}
    for line in text[start:].splitlines():
        match = CELL.match(line) or CELL_OLD.match(line)
        if not match:
            continue
        a, b = match.groups()
        name, count = (b, a) if a.isdigit() else (a, b)
        if name in WANTED:
            counts[name] = int(count)
    for name in WANTED:
        if name in counts:
            print(f"{name:16s} {counts[name]:7d}")
    if "LUT4" not in counts:
        print("no LUT4 count found")
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

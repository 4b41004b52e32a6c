#!/usr/bin/env python3
"""Drop cell parameters that the simulation models do not declare"""

import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)\s*#\s*\((.*?)\)\s*\(", re.S | re.M)
PARAMETER = re.compile(r"parameter\s+(?:(?:int|string|real|integer)\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=")
INSTANCE = re.compile(r"^(\s+)(\w+) #\($")
OVERRIDE = re.compile(r"^\s+\.(\w+)\(")


def declared(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in MODULE.finditer(text):
            cells.setdefault(match.group(1), set()).update(PARAMETER.findall(match.group(2)))
    return cells


def main(netlist, out, models):
    cells = declared(models)
    lines = Path(netlist).read_text().splitlines()
    kept, dropped, cell = [], 0, None

    # an override list runs from "CELL #(" to the line that closes it
    for line in lines:
        if cell is None:
            match = INSTANCE.match(line)
            if match and match.group(2) in cells:
                cell = match.group(2)
            kept.append(line)
            continue
        if line.strip().startswith(")"):
            if kept[-1].rstrip().endswith(","):
                kept[-1] = kept[-1].rstrip()[:-1]
            kept.append(line)
            cell = None
            continue
        name = OVERRIDE.match(line)
        if name and name.group(1) not in cells[cell]:
            dropped += 1
            continue
        kept.append(line)
    Path(out).write_text("\n".join(kept) + "\n")
    print(f"trim_params: {dropped} parameter overrides dropped", flush=True)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])

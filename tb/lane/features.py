#!/usr/bin/env python3
# Lane vector case features

import json
import sys
from pathlib import Path

COMMIT = 96
GROUP_WORDS = 8 + 64 + 1024


def records(folder):
    for line in (folder / "records.hex").read_text().split():
        word = int(line, 16)
        yield {"start": word >> 96, "width": (word >> 48) & 0xFFF, "flags": (word >> 68) & 0xF}


def headers(folder):
    lines = (folder / "lane_in.hex").read_text().splitlines()
    for group in range(len(lines) // GROUP_WORDS):
        yield int(lines[group * GROUP_WORDS + 1].split()[1], 16)


def spans_boundary(record):
    end = record["start"] + record["width"] - 1
    return not record["flags"] & 4 and (record["start"] // COMMIT) < ((end) // COMMIT)


def meta(folder):
    return json.loads((folder / "meta.json").read_text())


def dyes_with(folder, test):
    """Dyes for which test holds, or 0 unless every dye has it."""
    hits = [dye for dye in range(4) if test(meta(folder), dye)]
    return len(hits) if len(hits) == 4 else 0


def chain_width(folder, longer):
    chain = meta(folder)["chain_len"]
    widths = meta(folder)["widths"]
    return dyes_with(folder, lambda m, dye: any(w > chain if longer else w == chain for w in widths[str(dye)]))


FEATURES = {
    "boundary": lambda f: sum(spans_boundary(r) for r in records(f)),
    "continuation": lambda f: sum(bool(r["flags"] & 4) for r in records(f)),
    "truncated": lambda f: sum(bool(r["flags"] & 8) for r in records(f)),
    "overrun": lambda f: sum(bool(r["flags"] & 2) for r in records(f)),
    "fault": lambda f: sum(bool(r["flags"] & 1) for r in records(f)),
    "bank1": lambda f: sum(bool(h >> 18 & 1) for h in headers(f)),
    "bank0": lambda f: sum(not h >> 18 & 1 for h in headers(f)),
    "ctx_invalid": lambda f: sum(not h >> 24 & 1 for h in headers(f)),
    "restart": lambda f: sum(bool(h >> 25 & 1) for h in headers(f)),
    "last_state": lambda f: dyes_with(f, lambda m, dye: m["last_state_entries"][dye] > 0),
    "chain_width": lambda f: chain_width(f, longer=False),
    "longer": lambda f: chain_width(f, longer=True),
    "wide": lambda f: sum(r["width"] == 4095 for r in records(f)),
    "wide_segment": lambda f: sum(r["width"] == 4095 and bool(r["flags"] & 4) for r in records(f)),
    "state_beyond": lambda f: meta(f).get("states_beyond", 0),
}


def main():
    folder = Path(sys.argv[1])
    missing = []
    for name in sys.argv[2:]:
        count = FEATURES[name](folder)
        print(f"features: {folder.name} has {count} x {name}")
        if count == 0:
            missing.append(name)
    if missing:
        print(f"features: {folder.name} lacks {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

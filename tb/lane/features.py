#!/usr/bin/env python3
# Lane vector case features

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model.fixed import unpack_contexts  # noqa: E402
from model.params import context_from_words  # noqa: E402

COMMIT = 96
GROUP_WELLS = 16
HEADER_WORDS = 8
GROUP_WORDS = HEADER_WORDS + 4 * GROUP_WELLS + 1024
WRITE_BACK_WORDS = 2 + 4 * GROUP_WELLS


def records(folder):
    for line in (folder / "records.hex").read_text().split():
        word = int(line, 16)
        yield {"start": word >> 96, "width": (word >> 48) & 0xFFF, "flags": (word >> 68) & 0xF,
               "well": (word >> 72) & 0x3FFFF}


def headers(folder):
    lines = (folder / "lane_in.hex").read_text().splitlines()
    for group in range(len(lines) // GROUP_WORDS):
        yield int(lines[group * GROUP_WORDS + 1].split()[1], 16)


def spans_boundary(record):
    end = record["start"] + record["width"] - 1
    return not record["flags"] & 4 and (record["start"] // COMMIT) < ((end) // COMMIT)


def group_contexts(words, chain):
    return unpack_contexts([context_from_words(words[4 * well:4 * well + 4]) for well in range(GROUP_WELLS)], chain)


def start_after_close(folder):
    """Carried pulses that start after the block's first frame and end with no record and no open pulse.

    Such a pulse was closed at a frame before its start, which is a width of 0
    or less.
    """
    chain = meta(folder)["chain_len"]
    lines = (folder / "lane_in.hex").read_text().splitlines()
    written = [int(word, 16) for word in (folder / "context.hex").read_text().split()]
    started = {(r["well"], r["start"]) for r in records(folder)}
    count = 0
    for group in range(len(lines) // GROUP_WORDS):
        words = [int(line.split()[1], 16) for line in lines[group * GROUP_WORDS:group * GROUP_WORDS + HEADER_WORDS + 4 * GROUP_WELLS]]
        block, first_well = words[0], words[1] & 0x3FFFF
        if not words[1] >> 24 & 1:
            continue
        back = written[group * WRITE_BACK_WORDS:(group + 1) * WRITE_BACK_WORDS]
        if back[:2] != [first_well, block]:
            raise ValueError(f"write-back of group {group} is for well {back[0]} block {back[1]}")
        carried = group_contexts(words[HEADER_WORDS:], chain)
        after = group_contexts(back[2:], chain)
        for well in range(GROUP_WELLS):
            start = int(carried["pulse_start"][well])
            if not carried["pulse_open"][well] or start <= COMMIT * block:
                continue
            if (first_well + well, start) in started:
                continue
            if after["pulse_open"][well] and after["pulse_start"][well] == start:
                continue
            count += 1
    return count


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
    "start_after_close": start_after_close,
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

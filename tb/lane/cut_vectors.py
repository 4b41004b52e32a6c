#!/usr/bin/env python3
"""Lane vectors with groups cut by a closed input queue"""

import argparse
import shutil
import sys
from collections import Counter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.fixed import BLOCK_FRAMES  # noqa: E402
from model.params import chain_of_params, params_from_hex  # noqa: E402
from tb.lane.status import (GROUP_WORDS, HDR_CTX_VALID, HDR_FAULT, HDR_PARAM_BANK, HDR_RESTART,  # noqa: E402
                            ClampCountingLane, expected)

WRITE_BACK_WORDS = 66


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="vector set written by model.lanevec")
    parser.add_argument("--cuts", required=True, help="GROUP:WORDS,... words of each group taken before the close")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args(argv)

    cuts = sorted(tuple(int(v) for v in item.split(":")) for item in options.cuts.split(","))
    source, out = options.source, options.out
    lines = (source / "lane_in.hex").read_text().split()
    stream = [(int(k), int(w, 16)) for k, w in zip(lines[0::2], lines[1::2])]
    groups = len(stream) // GROUP_WORDS
    for group, words in cuts:
        if not 0 <= group < groups - 1 or not 0 <= words < GROUP_WORDS:
            parser.error(f"cut {group}:{words} is not inside a group before the last")

    # start from the whole set and its counts
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)
    counts = expected(source)
    if counts["clamps"]:
        parser.error(f"{source} clamps {counts['clamps']} metrics, so the cut groups' share is not known")
    counts["done"] = counts["groups"]

    # take out what every cut group would have given
    lanes = []
    for text in (source / "params.hex").read_text().split():
        chain_len = chain_of_params(text)
        q = {k: np.asarray(v) if np.ndim(v) else int(v) for k, v in params_from_hex(text, chain_len).items()}
        lanes.append(ClampCountingLane(q, chain_len))

    records = Counter((source / "records.hex").read_text().split())
    context = (source / "context.hex").read_text().split()
    dropped_context = set()
    offsets = []
    for group, words in cuts:
        offsets.append(group * GROUP_WORDS + words)
        if words == 0:
            continue
        group_words = [w for _, w in stream[group * GROUP_WORDS:(group + 1) * GROUP_WORDS]]
        flags = group_words[1]
        mask = sum(w << (32 * i) for i, w in enumerate(group_words[2:6]))
        header = dict(block=group_words[0], first_well=flags & 0x3FFFF, context_valid=bool(flags >> HDR_CTX_VALID & 1),
                      restart=bool(flags >> HDR_RESTART & 1), fault=bool(flags >> HDR_FAULT & 1), valid_mask=mask)
        pairs = np.array(group_words[72:], dtype=np.int64).reshape(BLOCK_FRAMES, 8)
        halves = np.stack([pairs & 0xFFFF, pairs >> 16], axis=2).reshape(BLOCK_FRAMES, 16)
        samples = np.stack([halves & 0xFF, halves >> 8], axis=2)
        result = lanes[flags >> HDR_PARAM_BANK & 1].decode_group(header, group_words[8:72], samples)
        for record in result.records:
            word = f"{record.word():032x}"
            if records[word] == 0:
                parser.error(f"record {word} of cut group {group} is not in {source}/records.hex")
            records[word] -= 1
        dropped_context.update(range(group * WRITE_BACK_WORDS, (group + 1) * WRITE_BACK_WORDS))

        # the header counters count a group once its H1 is taken, the
        # context-only counter once its H5 is taken
        counts["done"] -= 1
        counts["records"] -= len(result.records)
        if words < 2:
            counts["groups"] -= 1
            counts["restart"] -= int(header["restart"])
            counts["fault"] -= int(header["fault"])
        if words < 6:
            counts["context_only"] -= int(mask == 0)

    kept = []
    for line in (source / "records.hex").read_text().split():
        if records[line] > 0:
            kept.append(line)
            records[line] -= 1
    (out / "records.hex").write_text("".join(line + "\n" for line in kept))
    (out / "context.hex").write_text("".join(word + "\n" for i, word in enumerate(context)
                                             if i not in dropped_context))
    (out / "status.txt").write_text("".join(f"{k} {v}\n" for k, v in counts.items()))
    (out / "cut_at.txt").write_text(",".join(str(offset) for offset in offsets) + "\n")
    print(f"cut_vectors: {len(cuts)} closes at input words {offsets}, {len(kept)} records and "
          f"{len(context) - len(dropped_context)} context words kept", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

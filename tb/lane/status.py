#!/usr/bin/env python3
"""Expected lane status counters"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.fixed import BLOCK_FRAMES, FixedLane  # noqa: E402
from model.params import chain_of_params, params_from_hex  # noqa: E402

GROUP_WORDS = 8 + 64 + 1024
HDR_PARAM_BANK, HDR_CTX_VALID, HDR_RESTART, HDR_FAULT = 18, 24, 25, 26


class ClampCountingLane(FixedLane):
    """Bit-exact lane that counts the well-steps whose normalization clamps a metric."""

    def __init__(self, q, chain_len):
        super().__init__(q, chain_len=chain_len)
        self.clamps = 0
        self.valid = None
        self.frame = 0

    def normalize(self, raw):
        difference = raw - raw.min(axis=1, keepdims=True)
        if self.valid[self.frame]:
            self.clamps += int(np.any(difference > self.metric_max, axis=1).sum())
        self.frame += 1
        return np.minimum(difference, self.metric_max)

    def decode_block(self, block, wells, context, samples, valid, **options):
        self.valid = np.asarray(valid, dtype=bool).reshape(BLOCK_FRAMES)
        self.frame = 0
        return super().decode_block(block, wells, context, samples, valid, **options)


def expected(folder):
    """Counter values after the lane has taken and written back every group of a vector set."""
    lines = (folder / "lane_in.hex").read_text().split()
    stream = [(int(k), int(w, 16)) for k, w in zip(lines[0::2], lines[1::2])]
    if len(stream) % GROUP_WORDS:
        raise ValueError(f"{folder}: {len(stream)} input words are not whole groups")

    # set up one counting lane per parameter bank
    lanes = []
    for text in (folder / "params.hex").read_text().split():
        chain_len = chain_of_params(text)
        q = {k: np.asarray(v) if np.ndim(v) else int(v) for k, v in params_from_hex(text, chain_len).items()}
        lanes.append(ClampCountingLane(q, chain_len))

    counts = dict(groups=0, restart=0, fault=0, context_only=0, records=0, clamps=0, last_bank=0)
    for start in range(0, len(stream), GROUP_WORDS):
        words = [w for _, w in stream[start:start + GROUP_WORDS]]
        flags = words[1]
        mask = sum(w << (32 * i) for i, w in enumerate(words[2:6]))
        header = dict(block=words[0], first_well=flags & 0x3FFFF,
                      context_valid=bool(flags >> HDR_CTX_VALID & 1),
                      restart=bool(flags >> HDR_RESTART & 1), fault=bool(flags >> HDR_FAULT & 1),
                      valid_mask=mask)
        pairs = np.array(words[72:], dtype=np.int64).reshape(BLOCK_FRAMES, 8)
        halves = np.stack([pairs & 0xFFFF, pairs >> 16], axis=2).reshape(BLOCK_FRAMES, 16)
        samples = np.stack([halves & 0xFF, halves >> 8], axis=2)

        # decode and count
        bank = flags >> HDR_PARAM_BANK & 1
        result = lanes[bank].decode_group(header, words[8:72], samples)
        counts["groups"] += 1
        counts["restart"] += int(header["restart"])
        counts["fault"] += int(header["fault"])
        counts["context_only"] += int(mask == 0)
        counts["records"] += len(result.records)
        counts["last_bank"] = bank
    counts["clamps"] = sum(lane.clamps for lane in lanes)
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="vector set written by model.lanevec")
    parser.add_argument("--out", type=Path, help="write the counts here, one name and value a line")
    options = parser.parse_args(argv)
    counts = expected(options.folder)
    print(f"status {options.folder.name}: " + ", ".join(f"{k} {v}" for k, v in counts.items()), flush=True)
    if options.out:
        options.out.write_text("".join(f"{k} {v}\n" for k, v in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())

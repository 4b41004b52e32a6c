#!/usr/bin/env python3
# Lane vectors that make the normalization clamp

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
import model.lanevec as lanevec  # noqa: E402
from model.hmm import CHAIN_LEN, CHAIN_LENGTHS  # noqa: E402
from model.params import METRIC_W  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write lane vectors whose parameter banks start every state "
                                                 "but the context state at the largest metric.")
    parser.add_argument("--snr", default="mid")
    parser.add_argument("--wells", type=int, default=32)
    parser.add_argument("--blocks", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chain-len", type=int, choices=CHAIN_LENGTHS, default=CHAIN_LEN)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Raise p_init to 2^14 - 1 in both banks. A state that only has such
    # predecessors then lies more than 16,383 above the best one after the
    # first frame, which the normalization must clamp.
    quantize = lanevec.quantize

    def quantize_high(*positional, **named):
        q = quantize(*positional, **named)
        q["p_init"] = (1 << METRIC_W) - 1
        return q

    lanevec.quantize = quantize_high
    result = lanevec.build(args.snr, args.wells, args.blocks, args.seed, chain_len=args.chain_len)
    arguments = {"snr": args.snr, "wells": args.wells, "blocks": args.blocks, "seed": args.seed,
                 "invalid": [], "ctx_invalid": False, "restart": [], "fault": [], "bank1_from_block": None,
                 "chain_len": args.chain_len}
    meta = lanevec.write(args.out, result, arguments)

    # name this script as the source of the set
    meta["generator"] = "tb/lane/clamp_vectors.py"
    meta["command"] = " ".join(["python3 tb/lane/clamp_vectors.py"] + sys.argv[1:])
    (Path(args.out) / "meta.json").write_text(json.dumps(meta, indent=2) + "\n")
    print(f"clamp_vectors: wrote {meta['records']} records with p_init {(1 << METRIC_W) - 1} to {args.out}",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

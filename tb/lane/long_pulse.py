#!/usr/bin/env python3
# Lane vectors with long pulses

import argparse
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model.hmm import CHAIN_LEN, CHAIN_LENGTHS  # noqa: E402
from model.lanevec import build, write  # noqa: E402
from model.params import model_for  # noqa: E402
from model.traces import generate  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write lane vectors in which some wells hold a dye "
                                                 "across several block boundaries.")
    parser.add_argument("--snr", default="mid")
    parser.add_argument("--wells", type=int, default=32)
    parser.add_argument("--blocks", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chain-len", type=int, choices=CHAIN_LENGTHS, default=CHAIN_LEN)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    frames = 96 * args.blocks + 32
    traces = generate(args.snr, args.wells, frames, args.seed, chain_len=args.chain_len)
    mu = model_for(args.snr, chain_len=args.chain_len).mu
    rng = np.random.default_rng(args.seed)

    # hold one dye per chosen well, each across at least two boundaries
    spans = [(3, 60, 300, 0), (17, 150, 395, 2), (22, 90, 200, 1)]
    for well, first, last, dye in spans:
        if well >= args.wells or last >= frames:
            continue
        level = traces.baseline[first:last + 1, well] + traces.gain[well] * mu[dye]
        noise = rng.normal(0.0, 3.0, level.shape)
        traces.samples[first:last + 1, well] = np.clip(np.rint(level + noise), 0, 255).astype(np.uint8)
        print(f"long_pulse: well {well} holds dye {dye} from frame {first} to {last}", flush=True)

    result = build(args.snr, args.wells, args.blocks, args.seed, traces=traces, chain_len=args.chain_len)
    arguments = {"snr": args.snr, "wells": args.wells, "blocks": args.blocks, "seed": args.seed,
                 "invalid": [], "ctx_invalid": False, "restart": [], "fault": [], "bank1_from_block": None,
                 "chain_len": args.chain_len}
    meta = write(args.out, result, arguments)

    # name this script as the source of the set
    meta["generator"] = "tb/lane/long_pulse.py"
    meta["command"] = " ".join(["python3 tb/lane/long_pulse.py"] + sys.argv[1:])
    (Path(args.out) / "meta.json").write_text(json.dumps(meta, indent=2) + "\n")
    print(f"long_pulse: wrote {meta['records']} records, {meta['records_continuation']} continuation "
          f"segments to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

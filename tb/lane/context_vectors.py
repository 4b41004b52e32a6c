#!/usr/bin/env python3
# Lane vectors from hand-made contexts

import argparse
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
import model.lanevec as lanevec  # noqa: E402
from model.fixed import BLOCK_COMMIT, GROUP_WELLS, WIDTH_MAX, init_context  # noqa: E402
from model.hmm import CHAIN_LEN, CHAIN_LENGTHS, Graph  # noqa: E402
from model.params import model_for, quantize  # noqa: E402

FIRST_BLOCK = {"state": 3, "wide": 60, "after": 70}
STATES = {7: (28, 31), 8: (36, 63)}

# Starts before the first frame of the block, for the wide case. A start of
# 0 gives a width of 0 and so no record.
WIDE_BACK = (4095, 4096, 4097, 5000, 96, 1, 0, 4094)

# Starts from one frame before the block to the last frame number, for the
# after case. None stands for 2^32 - 1.
AFTER = (-1, 0, 1, 2, 3, 10, 47, 60, 95, 96, 97, 150, 191, 192, 5000, None)
FRAME_LAST = (1 << 32) - 1

# Last frame of the dye plateau that holds the third group's pulses open,
# one inside the first block and one in the next
AFTER_HOLD = (40, 130)


def state_contexts(q, wells, chain_len, first, rng):
    """Contexts holding the two test states, half of them with a pulse open."""
    context = init_context(q, wells)
    states = STATES[chain_len]
    for well in range(wells):
        context["state"][well] = states[well % 2]
        if well % 4 >= 2:
            context["pulse_open"][well] = 1
            context["pulse_label"][well] = (well // 4) % 4
            context["pulse_start"][well] = first - 20
            context["pulse_sum0"][well] = int(rng.integers(0, 65536))
            context["pulse_sum1"][well] = int(rng.integers(0, 65536))
    return context


def wide_contexts(q, wells, graph, first, rng):
    """Open pulses that started far back, the second group in the last chain state."""
    context = init_context(q, wells)
    for well in range(wells):
        label = well % 4
        context["pulse_open"][well] = 1
        context["pulse_label"][well] = label
        context["pulse_start"][well] = first - WIDE_BACK[well % len(WIDE_BACK)]
        context["pulse_sum0"][well] = int(rng.integers(0, 65536))
        context["pulse_sum1"][well] = int(rng.integers(0, 65536))
        if well >= GROUP_WELLS:
            context["state"][well] = graph.dye_state(label, graph.chain_len)
    return context


def after_contexts(q, wells, graph, first, rng):
    """Open pulses that start from one frame before the block on.

    The first group is restarted and the second starts from B3, so both close
    their pulses before frame 0. The third group is in the last chain state
    and held in the dye, so its pulses close inside the block or the next.
    """
    context = init_context(q, wells)
    for well in range(wells):
        label = well % 4
        offset = AFTER[well % len(AFTER)]
        context["pulse_open"][well] = 1
        context["pulse_label"][well] = label
        context["pulse_start"][well] = FRAME_LAST if offset is None else first + offset
        context["pulse_sum0"][well] = int(rng.integers(0, 65536))
        context["pulse_sum1"][well] = int(rng.integers(0, 65536))
        if well // GROUP_WELLS == 2:
            context["state"][well] = graph.dye_state(label, graph.chain_len)
    return context


def main():
    parser = argparse.ArgumentParser(description="Write lane vectors whose first block starts from contexts "
                                                 "made for one rule of the pulse former.")
    parser.add_argument("--case", choices=sorted(FIRST_BLOCK), required=True)
    parser.add_argument("--snr", default="mid")
    parser.add_argument("--wells", type=int, default=32)
    parser.add_argument("--blocks", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chain-len", type=int, choices=CHAIN_LENGTHS, default=CHAIN_LEN)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    graph = Graph(args.chain_len)
    first_block = FIRST_BLOCK[args.case]
    first = BLOCK_COMMIT * first_block
    q = quantize(model_for(args.snr, chain_len=args.chain_len))
    rng = np.random.default_rng([args.seed, 23])

    # make the contexts, and dye plateaus that hold some pulses open
    restarts = []
    long_pulses = []
    if args.case == "state":
        context = state_contexts(q, args.wells, args.chain_len, first, rng)
        long_pulses = [(well, 0, 24, (well // 4) % 4) for well in range(1, args.wells, 8)]
    elif args.case == "after":
        if args.wells < 3 * GROUP_WELLS:
            parser.error("--case after needs three groups")
        context = after_contexts(q, args.wells, graph, first, rng)
        restarts = [(0, 0)]
        long_pulses = [(well, 0, AFTER_HOLD[well % 2], well % 4) for well in range(2 * GROUP_WELLS, 3 * GROUP_WELLS)]
    else:
        if args.wells < 2 * GROUP_WELLS:
            parser.error("--case wide needs two groups")
        context = wide_contexts(q, args.wells, graph, first, rng)
        restarts = [(0, 0)]
        long_pulses = [(well, 0, 150, well % 4) for well in range(GROUP_WELLS, 2 * GROUP_WELLS, 2)]

    result = lanevec.build(args.snr, args.wells, args.blocks, args.seed, restarts=restarts,
                           long_pulses=long_pulses, chain_len=args.chain_len, first_block=first_block,
                           context=context)
    arguments = {"snr": args.snr, "wells": args.wells, "blocks": args.blocks, "seed": args.seed,
                 "invalid": [], "ctx_invalid": False, "restart": [f"{g}:{b}" for g, b in restarts],
                 "fault": [], "bank1_from_block": None, "chain_len": args.chain_len,
                 "long": [":".join(str(v) for v in item) for item in long_pulses]}
    meta = lanevec.write(args.out, result, arguments)

    # count what the case is for
    records = result["records"]
    meta["first_block"] = first_block
    meta["context_states"] = sorted({int(s) for s in context["state"]})
    meta["states_beyond"] = int((context["state"] >= graph.states).sum())
    meta["records_wide"] = sum(1 for r in records if r.width == WIDTH_MAX)
    meta["records_wide_continuation"] = sum(1 for r in records if r.width == WIDTH_MAX and r.flags & 4)
    meta["generator"] = "tb/lane/context_vectors.py"
    meta["command"] = " ".join(["python3 tb/lane/context_vectors.py"] + sys.argv[1:])
    (Path(args.out) / "meta.json").write_text(json.dumps(meta, indent=2) + "\n")
    print(f"context_vectors: {args.case} from block {first_block}, context states {meta['context_states']}, "
          f"{meta['states_beyond']} beyond state {graph.states - 1}, {meta['records']} records, "
          f"{meta['records_wide']} of width {WIDTH_MAX} ({meta['records_wide_continuation']} segments)",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Lane test vectors"""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

from .fixed import (BLOCK_COMMIT, BLOCK_FRAMES, GROUP_WELLS, FixedLane, init_context,
                    pack_contexts, unpack_contexts)
from .hmm import CHAIN_LEN, CHAIN_LENGTHS
from .params import (SNR_LEVELS, context_layout, context_words, layout_width, model_for,
                     params_hex, params_layout, quantize, signal_covariance)
from .traces import generate

LANE_HEADER, LANE_CONTEXT, LANE_SAMPLES = 0, 1, 2
HDR_PARAM_BANK, HDR_CTX_VALID, HDR_RESTART, HDR_FAULT = 18, 24, 25, 26


def parse_list(text, pairs=False):
    if not text:
        return []
    items = []
    for part in text.split(","):
        part = part.strip()
        if not part:
            continue
        if pairs:
            group, block = part.split(":")
            items.append((int(group), int(block)))
        else:
            items.append(int(part))
    return items


def header_words(block, first_well, bank, context_valid, restart, fault, valid):
    mask = sum(1 << f for f in range(BLOCK_FRAMES) if valid[f])
    flags = (first_well | bank << HDR_PARAM_BANK | int(context_valid) << HDR_CTX_VALID
             | int(restart) << HDR_RESTART | int(fault) << HDR_FAULT)
    return [block, flags] + [(mask >> (32 * i)) & 0xFFFFFFFF for i in range(4)] + [0, 0]


def sample_words(samples):
    """Samples [128, 16, 2] of one group as 1,024 words, the later well of a pair in bits 31:16."""
    packed = samples[:, :, 0].astype(np.int64) | samples[:, :, 1].astype(np.int64) << 8
    return (packed[:, 0::2] | packed[:, 1::2] << 16).reshape(-1)


def parse_long(text):
    items = []
    for part in text.split(","):
        if part.strip():
            fields = [int(v) for v in part.split(":")]
            if len(fields) not in (3, 4) or fields[2] < fields[1]:
                raise ValueError(f"--long {part}: expected WELL:START:END[:DYE]")
            items.append(tuple(fields) if len(fields) == 4 else tuple(fields) + (0,))
    return items


def overlay_long(traces, fp, pulses, seed):
    """Replace frames of a well by a steady dye plateau with fresh noise."""
    rng = np.random.default_rng([seed, 11])
    samples = traces.samples.copy()
    for well, start, end, dye in pulses:
        signal = traces.gain[well] * fp.mu[dye]
        level = traces.baseline[start:end + 1, well] + signal
        noise = rng.multivariate_normal(np.zeros(2), signal_covariance(signal), end + 1 - start)
        samples[start:end + 1, well] = np.clip(np.rint(level + noise), 0, 255)
    return samples


def build(snr, wells, blocks, seed, invalid=(), context_invalid=False, restarts=(), faults=(),
          bank1_from=None, chain_len=CHAIN_LEN, traces=None, long_pulses=(), lane_class=FixedLane,
          first_block=0, context=None):
    if wells % GROUP_WELLS or wells <= 0:
        raise ValueError("wells must be a positive multiple of 16")
    frames = BLOCK_COMMIT * blocks + BLOCK_FRAMES - BLOCK_COMMIT
    groups = wells // GROUP_WELLS
    for group, block in restarts:
        if not (0 <= group < groups and 0 <= block < blocks):
            raise ValueError(f"restart {group}:{block} is outside the run")

    # make parameter banks and traces
    banks = [quantize(model_for(snr, bank=b, chain_len=chain_len)) for b in (0, 1)]
    lanes = [lane_class(q, chain_len=chain_len) for q in banks]
    if traces is None:
        traces = generate(snr, wells, frames, seed, chain_len=chain_len)
    if long_pulses:
        for well, start, end, dye in long_pulses:
            if not (0 <= well < wells and 0 <= start <= end < frames and 0 <= dye < 4):
                raise ValueError(f"long pulse {well}:{start}:{end}:{dye} is outside the run")
        traces.samples = overlay_long(traces, model_for(snr, chain_len=chain_len), long_pulses, seed)
    frame_valid = np.ones(frames, dtype=bool)
    for number in invalid:
        if 0 <= number < frames:
            frame_valid[number] = False
    samples_all = np.where(frame_valid[:, None, None], traces.samples, 0).astype(np.uint8)

    # make block 0 contexts, or random words the lane must ignore
    if context_invalid:
        rng = np.random.default_rng([seed, wells, 7])
        words = [int.from_bytes(rng.bytes(16), "little") for _ in range(wells)]
        context = unpack_contexts([w & ((1 << layout_width(context_layout(chain_len))) - 1) for w in words],
                                  chain_len)
    elif context is None:
        context = init_context(banks[0], wells)

    lane_in, context_out, records = [], [], []
    graph = lanes[0].graph
    last_frames = np.zeros(4, dtype=np.int64)
    last_entries = np.zeros(4, dtype=np.int64)
    restart_set = set(restarts)
    well_index = np.arange(wells)
    for block in range(blocks):
        bank = 1 if bank1_from is not None and block >= bank1_from else 0
        first = BLOCK_COMMIT * block
        valid = frame_valid[first:first + BLOCK_FRAMES]
        samples = samples_all[first:first + BLOCK_FRAMES]
        fault = block in faults
        context_valid = not (context_invalid and block == 0)
        restart = np.zeros(wells, dtype=bool)
        for group, restart_block in restart_set:
            if restart_block == block:
                restart[group * GROUP_WELLS:(group + 1) * GROUP_WELLS] = True
        print(f"lanevec: block {block} bank {bank} fault {int(fault)} "
              f"invalid frames {int((~valid).sum())}", flush=True)

        # write the lane input of every group
        packed_in = pack_contexts(context, chain_len)
        for group in range(groups):
            lo = group * GROUP_WELLS
            for word in header_words(first_block + block, lo, bank, context_valid, restart[lo], fault, valid):
                lane_in.append((LANE_HEADER, word))
            for well in range(lo, lo + GROUP_WELLS):
                for word in context_words(packed_in[well]):
                    lane_in.append((LANE_CONTEXT, word))
            for word in sample_words(samples[:, lo:lo + GROUP_WELLS]):
                lane_in.append((LANE_SAMPLES, int(word)))

        result = lanes[bank].decode_block(first_block + block, well_index, context, samples, valid,
                                          context_valid=context_valid, restart=restart, fault=fault)
        records.extend(result.records)
        context = result.context

        # count committed frames in the last chain state and walks into it
        committed = result.committed[:BLOCK_COMMIT]
        for dye in range(4):
            last = graph.dye_state(dye, chain_len)
            last_frames[dye] += int((committed == last).sum())
            last_entries[dye] += int(((committed[1:] == last) & (committed[:-1] == last - 1)).sum())

        # collect the write-back of every group
        packed_out = pack_contexts(context, chain_len)
        for group in range(groups):
            lo = group * GROUP_WELLS
            context_out.extend([lo, first_block + block])
            for well in range(lo, lo + GROUP_WELLS):
                context_out.extend(context_words(packed_out[well]))

    records.sort(key=lambda record: record.order())
    return {
        "params": [params_hex(q, chain_len) for q in banks],
        "lane_in": lane_in,
        "records": records,
        "context": context_out,
        "traces": traces,
        "frames": frames,
        "chain_len": chain_len,
        "last_state_frames": last_frames.tolist(),
        "last_state_entries": last_entries.tolist(),
    }


def command_line(arguments):
    words = ["python3 -m model.lanevec", f"--snr {arguments['snr']}", f"--wells {arguments['wells']}",
             f"--blocks {arguments['blocks']}", f"--seed {arguments['seed']}",
             f"--chain-len {arguments.get('chain_len', CHAIN_LEN)}"]
    if arguments["invalid"]:
        words.append("--invalid " + ",".join(str(f) for f in arguments["invalid"]))
    if arguments["ctx_invalid"]:
        words.append("--ctx-invalid")
    if arguments["restart"]:
        words.append("--restart " + ",".join(arguments["restart"]))
    if arguments["fault"]:
        words.append("--fault " + ",".join(str(b) for b in arguments["fault"]))
    if arguments["bank1_from_block"] is not None:
        words.append(f"--bank1-from-block {arguments['bank1_from_block']}")
    if arguments.get("long"):
        words.append("--long " + ",".join(arguments["long"]))
    return " ".join(words)


def write(out, result, arguments):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "params.hex").write_text("".join(line + "\n" for line in result["params"]))
    with open(out / "lane_in.hex", "w") as handle:
        handle.writelines(f"{kind} {word:08x}\n" for kind, word in result["lane_in"])
    with open(out / "records.hex", "w") as handle:
        handle.writelines(f"{record.word():032x}\n" for record in result["records"])
    with open(out / "context.hex", "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in result["context"])

    records = result["records"]
    meta = {
        "command": command_line(arguments),
        "arguments": arguments,
        "frames": result["frames"],
        "groups": arguments["wells"] // GROUP_WELLS,
        "params_bits": layout_width(params_layout(arguments.get("chain_len", CHAIN_LEN))),
        "params_hex_digits": len(result["params"][0]),
        "lane_in_words": len(result["lane_in"]),
        "records": len(records),
        "records_continuation": sum(1 for r in records if r.flags & 4),
        "records_truncated": sum(1 for r in records if r.flags & 8),
        "records_overrun": sum(1 for r in records if r.flags & 2),
        "records_fault": sum(1 for r in records if r.flags & 1),
        "context_words": len(result["context"]),
        "true_pulses": int(len(result["traces"].pulses)),
        "chain_len": result["chain_len"],
        "last_state_frames": result["last_state_frames"],
        "last_state_entries": result["last_state_entries"],
        "widths": {label: sorted({r.width for r in records if r.label == label and not r.flags & 12})
                   for label in range(4)},
    }
    (out / "meta.json").write_text(json.dumps(meta, indent=2) + "\n")
    return meta


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.lanevec")
    parser.add_argument("--snr", choices=list(SNR_LEVELS), required=True)
    parser.add_argument("--wells", type=int, required=True)
    parser.add_argument("--blocks", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--invalid", default="")
    parser.add_argument("--ctx-invalid", action="store_true")
    parser.add_argument("--restart", default="")
    parser.add_argument("--fault", default="")
    parser.add_argument("--bank1-from-block", type=int, default=None)
    parser.add_argument("--long", default="", help="WELL:START:END[:DYE],... dye plateaus over the traces")
    parser.add_argument("--chain-len", type=int, choices=CHAIN_LENGTHS, default=CHAIN_LEN)
    args = parser.parse_args(argv)

    if args.wells % GROUP_WELLS or args.wells <= 0:
        parser.error("--wells must be a positive multiple of 16")
    if args.blocks <= 0:
        parser.error("--blocks must be positive")

    arguments = {
        "snr": args.snr, "wells": args.wells, "blocks": args.blocks, "seed": args.seed,
        "invalid": parse_list(args.invalid), "ctx_invalid": args.ctx_invalid,
        "restart": [f"{g}:{b}" for g, b in parse_list(args.restart, pairs=True)],
        "fault": parse_list(args.fault), "bank1_from_block": args.bank1_from_block,
        "long": [":".join(str(v) for v in item) for item in parse_long(args.long)],
        "chain_len": args.chain_len,
    }
    result = build(args.snr, args.wells, args.blocks, args.seed,
                   invalid=arguments["invalid"], context_invalid=args.ctx_invalid,
                   restarts=parse_list(args.restart, pairs=True), faults=set(arguments["fault"]),
                   bank1_from=args.bank1_from_block, long_pulses=parse_long(args.long),
                   chain_len=args.chain_len)
    meta = write(args.out, result, arguments)
    print(f"lanevec: wrote {meta['lane_in_words']} lane words, {meta['records']} records, "
          f"{meta['context_words']} context words to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

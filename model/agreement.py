"""Fixed against floating pulse calls"""

import argparse
import sys
import time
from collections import defaultdict
from pathlib import Path

import numpy as np

from .fixed import BLOCK_COMMIT, BLOCK_FRAMES, FixedLane, init_context
from .floating import FloatLane, init_float_context
from .hmm import CHAIN_LEN, CHAIN_LENGTHS
from .params import COST_SCALE, EMIT_W, METRIC_W, SNR_LEVELS, TRANS_W, model_for, quantize
from .traces import generate

TARGET = 0.995
DEFAULT_WELLS = 1024
DEFAULT_BLOCKS = 4
DEFAULT_SEED = 1


class SpreadProbe:
    """Lane mix-in that keeps the largest metric spread before the clamp and the clamp count."""

    def normalize(self, raw):
        spread = raw - raw.min(axis=1, keepdims=True)
        self.spread = max(getattr(self, "spread", 0), float(spread.max()))
        if not np.issubdtype(spread.dtype, np.floating):
            self.clamps = getattr(self, "clamps", 0) + int((spread > self.metric_max).any(axis=1).sum())
        return super().normalize(raw)

    def emissions(self, samples, means):
        values = super().emissions(samples, means)
        self.emission_peak = max(getattr(self, "emission_peak", 0), float(values.max()))
        if not np.issubdtype(values.dtype, np.floating):
            self.emission_full = getattr(self, "emission_full", 0) + int((values == self.emit_max).sum())
            self.emission_count = getattr(self, "emission_count", 0) + values.size
        return values


class ProbedFixedLane(SpreadProbe, FixedLane):
    pass


class ProbedFloatLane(SpreadProbe, FloatLane):
    pass


def decode(lane, context, samples, blocks):
    wells = np.arange(samples.shape[1])
    valid = np.ones(BLOCK_FRAMES, dtype=bool)
    records = []
    for block in range(blocks):
        first = BLOCK_COMMIT * block
        result = lane.decode_block(block, wells, context, samples[first:first + BLOCK_FRAMES], valid)
        records.extend(result.records)
        context = result.context
    return records


def match(fixed, floating):
    """Pair calls of the same well and label whose start and end differ by at most one frame."""
    pool = defaultdict(list)
    for index, record in enumerate(floating):
        pool[(record.well, record.label)].append(index)
    used = set()
    pairs = []
    for index, record in enumerate(fixed):
        for other in pool[(record.well, record.label)]:
            candidate = floating[other]
            if other not in used and abs(candidate.start - record.start) <= 1 \
                    and abs(candidate.end - record.end) <= 1:
                used.add(other)
                pairs.append((index, other))
                break
    return pairs


def miss_rows(fixed, floating, pairs):
    """Unmatched calls, with overlapping calls of one well gathered into one row."""
    matched_fixed = {a for a, _ in pairs}
    matched_float = {b for _, b in pairs}
    loose = [("fixed", r) for i, r in enumerate(fixed) if i not in matched_fixed]
    loose += [("float", r) for i, r in enumerate(floating) if i not in matched_float]
    loose.sort(key=lambda item: (item[1].well, item[1].start))
    rows = []
    for side, record in loose:
        row = rows[-1] if rows else None
        if row and row["well"] == record.well and record.start <= row["end"] + 1:
            row["end"] = max(row["end"], record.end)
        else:
            row = {"well": record.well, "frame": record.start, "end": record.end, "fixed": [], "float": []}
            rows.append(row)
        row[side].append(record)
    return rows


def truth_hits(records, pulses):
    truth = {tuple(int(v) for v in row) for row in pulses}
    return sum(1 for r in records if (r.well, r.start, r.end, r.label) in truth)


def run_level(snr, wells=DEFAULT_WELLS, blocks=DEFAULT_BLOCKS, seed=DEFAULT_SEED, scale=COST_SCALE,
              emit_w=EMIT_W, trans_w=TRANS_W, metric_w=METRIC_W, traces=None, round_baseline=False,
              chain_len=CHAIN_LEN):
    frames = BLOCK_COMMIT * blocks + BLOCK_FRAMES - BLOCK_COMMIT
    if traces is None:
        traces = generate(snr, wells, frames, seed, chain_len=chain_len)
    fp = model_for(snr, chain_len=chain_len)
    q = quantize(fp, scale=scale, emit_w=emit_w, trans_w=trans_w, metric_w=metric_w)
    fixed_lane = ProbedFixedLane(q, chain_len=chain_len, emit_w=emit_w, trans_w=trans_w, metric_w=metric_w,
                                 round_baseline=round_baseline)
    float_lane = ProbedFloatLane(fp)
    fixed = decode(fixed_lane, init_context(q, wells), traces.samples, blocks)
    floating = decode(float_lane, init_float_context(fp, wells), traces.samples, blocks)
    pairs = match(fixed, floating)
    committed = traces.pulses[traces.pulses[:, 2] < BLOCK_COMMIT * blocks]
    return {
        "snr": snr, "true": len(committed), "fixed": fixed, "float": floating, "pairs": pairs,
        "agreement": len(pairs) / max(1, len(fixed) + len(floating) - len(pairs)),
        "rows": miss_rows(fixed, floating, pairs),
        "fixed_truth": truth_hits(fixed, committed), "float_truth": truth_hits(floating, committed),
        "q": q, "chain_len": chain_len,
        "widths": {
            "trans_peak": int(max(np.max(q["t_start"]), np.max(q["t_ext"]), np.max(q["t_end"]), q["t_stay"])),
            "emission_peak": int(fixed_lane.emission_peak),
            "emission_full": fixed_lane.emission_full / max(1, fixed_lane.emission_count),
            "spread": int(fixed_lane.spread), "clamps": fixed_lane.clamps,
            "float_spread": float_lane.spread,
        },
    }


def describe(records):
    return ", ".join(f"{r.label}/{r.width} at {r.start}" for r in records) or "none"


def chain_title(chain_len):
    return f"Chains of {'eight' if chain_len == 8 else 'seven'}"


def report(results, wells, blocks, seed):
    chains = sorted({r["chain_len"] for r in results}, reverse=True)
    rule = "=====  ======  ===========  ===========  ===========  ========  ==========  ===========  ==========="
    lines = [
        ".. Generated by python3 -m model.agreement; do not edit by hand.",
        "",
        "Model agreement",
        "===============",
        "",
        "This chapter is written by ``python3 -m model.agreement --out doc/model_agreement.rst``, so you "
        "change the generator and run it again rather than edit the chapter. "
        f"Both decoders were run on the synthetic traces of every SNR level with {wells} wells, "
        f"{blocks} blocks and seed {seed}, at the pc_pkg widths (EMIT_W {EMIT_W}, TRANS_W {TRANS_W}, "
        f"METRIC_W {METRIC_W}) and a cost scale of {COST_SCALE:g} units per nat. "
        "Chains of eight are the slower chemistry of release 1.1 with its own traces, and chains of "
        "seven are the chemistry of release 1.0. "
        "A call agrees when the other model has a call of the same well and label whose start "
        "and end are each within one frame. The agreement is the number of agreeing pairs over "
        "the number of distinct calls of both models.",
        "",
        rule,
        "Chain  Level   True pulses  Fixed calls  Float calls  Agreeing  Agreement   Fixed exact  Float exact",
        rule,
    ]
    for chain_len in chains:
        for r in (r for r in results if r["chain_len"] == chain_len):
            lines.append(f"{chain_len:<5}  {r['snr']:<6}  {r['true']:>11}  {len(r['fixed']):>11}  "
                         f"{len(r['float']):>11}  {len(r['pairs']):>8}  {100 * r['agreement']:>9.3f}%  "
                         f"{r['fixed_truth']:>11}  {r['float_truth']:>11}")
    lines += [
        rule,
        "",
        "The exact columns count calls whose well, label, start and end equal a true pulse. "
        f"The target is {100 * TARGET:.1f}% agreement at every level and chain length.",
        "",
        "Widths",
        "------",
        "",
        "The same runs give the largest values that the bit-exact lane met against its widths. "
        "The spread is the largest distance of any state's metric from the best one before the "
        "normalization clamps it, and the float spread is the same in the floating model, in nats. "
        "An emission at its limit is one that saturated at its largest value.",
        "",
    ]
    rule = "=====  ======  ============  ===============  ============  ==========  ============  ======"
    lines += [rule,
              "Chain  Level   Largest cost  Emission limit   Spread        Limit       Float spread  Clamps",
              rule]
    for chain_len in chains:
        for r in (r for r in results if r["chain_len"] == chain_len):
            w = r["widths"]
            lines.append(f"{chain_len:<5}  {r['snr']:<6}  {w['trans_peak']:>12}  "
                         f"{100 * w['emission_full']:>14.3f}%  {w['spread']:>12}  {(1 << METRIC_W) - 1:>10}  "
                         f"{w['float_spread']:>12.1f}  {w['clamps']:>6}")
    lines += [rule, "",
              "Misses",
              "------",
              "",
              "Every call without a partner is listed. Calls of one well that overlap are gathered in one "
              "row, each given as label/width at its start frame.",
              ""]
    for chain_len in chains:
        title = chain_title(chain_len)
        lines += [title, "~" * len(title), ""]
        for r in (r for r in results if r["chain_len"] == chain_len):
            lines += [r["snr"].capitalize(), "^" * len(r["snr"]), ""]
            if not r["rows"]:
                lines += ["No misses.", ""]
                continue
            lines += ["======  ==========  ==================================  ==================================",
                      "Well    Frame       Fixed                               Float",
                      "======  ==========  ==================================  =================================="]
            for row in r["rows"]:
                lines.append(f"{row['well']:<6}  {row['frame']:<10}  {describe(row['fixed']):<34}  "
                             f"{describe(row['float'])}")
            lines += ["======  ==========  ==================================  ==================================",
                      ""]
    return "\n".join(lines).rstrip() + "\n"


def sweep(wells, blocks, seed, chain_len=CHAIN_LEN):
    """Agreement against cost scale and widths, printed as a table."""
    settings = [(scale, EMIT_W, TRANS_W, METRIC_W) for scale in (4, 8, 12, 16, 20, 24, 32, 64)]
    settings += [(COST_SCALE, 8, TRANS_W, METRIC_W), (COST_SCALE, 9, TRANS_W, METRIC_W),
                 (COST_SCALE, 11, TRANS_W, METRIC_W), (COST_SCALE, EMIT_W, 7, METRIC_W),
                 (COST_SCALE, EMIT_W, 8, METRIC_W), (COST_SCALE, EMIT_W, TRANS_W, 10),
                 (COST_SCALE, EMIT_W, TRANS_W, 11), (COST_SCALE, EMIT_W, TRANS_W, 12)]
    frames = BLOCK_COMMIT * blocks + BLOCK_FRAMES - BLOCK_COMMIT
    traces = {snr: generate(snr, wells, frames, seed, chain_len=chain_len) for snr in SNR_LEVELS}
    print(f"chains of {chain_len}", flush=True)
    print("scale  emit_w  trans_w  metric_w  " + "  ".join(f"{snr:>8}" for snr in SNR_LEVELS), flush=True)
    for scale, emit_w, trans_w, metric_w in settings:
        figures = []
        for snr in SNR_LEVELS:
            result = run_level(snr, wells, blocks, seed, scale, emit_w, trans_w, metric_w, traces[snr],
                               chain_len=chain_len)
            figures.append(f"{100 * result['agreement']:7.3f}%")
        print(f"{scale:5g}  {emit_w:6}  {trans_w:7}  {metric_w:8}  " + "  ".join(figures), flush=True)

    # repeat the low level over seeds, with and without baseline rounding
    print("seed  " + "  ".join(f"scale {scale:g}{' rounded' if rounded else ''}".rjust(18)
                               for scale in (16, 32) for rounded in (False, True)), flush=True)
    for other in range(seed, seed + 5):
        low = generate("low", wells, frames, other, chain_len=chain_len)
        figures = []
        for scale in (16, 32):
            for rounded in (False, True):
                result = run_level("low", wells, blocks, other, scale=scale, traces=low, round_baseline=rounded,
                                   chain_len=chain_len)
                figures.append(f"{100 * result['agreement']:7.3f}% ({len(result['rows']):2} rows)".rjust(18))
        print(f"{other:4}  " + "  ".join(figures), flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.agreement")
    parser.add_argument("--wells", type=int, default=DEFAULT_WELLS)
    parser.add_argument("--blocks", type=int, default=DEFAULT_BLOCKS)
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--chain-len", type=int, choices=CHAIN_LENGTHS, action="append",
                        help="run this chain length only (repeatable, both by default)")
    parser.add_argument("--out", default=None, help="write the agreement chapter here")
    parser.add_argument("--sweep", action="store_true")
    args = parser.parse_args(argv)
    chains = sorted(set(args.chain_len or CHAIN_LENGTHS), reverse=True)

    if args.sweep:
        for chain_len in chains:
            sweep(args.wells, args.blocks, args.seed, chain_len)
        return 0

    results = []
    for chain_len in chains:
        for snr in SNR_LEVELS:
            began = time.time()
            result = run_level(snr, args.wells, args.blocks, args.seed, chain_len=chain_len)
            results.append(result)
            print(f"agreement: chains of {chain_len}, {snr}: {result['true']} true pulses, "
                  f"{len(result['fixed'])} fixed and {len(result['float'])} float calls, "
                  f"{100 * result['agreement']:.3f}% agree, {len(result['rows'])} miss rows, "
                  f"metric spread {result['widths']['spread']} of {(1 << METRIC_W) - 1} "
                  f"({time.time() - began:.0f} s)", flush=True)
    if args.out:
        Path(args.out).write_text(report(results, args.wells, args.blocks, args.seed))
        print(f"agreement: wrote {args.out}", flush=True)
    failed = [f"{r['chain_len']}/{r['snr']}" for r in results
              if r["agreement"] < TARGET or r["true"] < 10000]
    if failed:
        print(f"agreement: below target or too few pulses: {', '.join(failed)}", flush=True)
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Lane vectors from a faulty lane model

import argparse
import shutil
from collections import Counter
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model.fixed import BLOCK_FRAMES, GROUP_WELLS, FixedLane, pack_contexts  # noqa: E402
from model.lanevec import HDR_CTX_VALID, HDR_FAULT, HDR_PARAM_BANK, HDR_RESTART  # noqa: E402
from model.params import chain_of_params, context_words, params_from_hex  # noqa: E402

GROUP_WORDS = 8 + 64 + 1024

UNREACHABLE = 1 << 30


def last_states(graph):
    return [graph.dye_state(dye, graph.chain_len) for dye in range(graph.dyes)]


class WalkIntoLast(FixedLane):
    """Pulse former that ends a pulse when it walks into the last chain state."""

    def __init__(self, q, chain_len):
        super().__init__(q, chain_len=chain_len)
        for state in last_states(self.graph):
            self.graph.continues[state - 1, state] = False


class LastWalkEdge(FixedLane):
    """Compare-select with no edge from the last state but one into the last state."""

    def __init__(self, q, chain_len):
        super().__init__(q, chain_len=chain_len)
        for state in last_states(self.graph):
            index = self.graph.predecessors[state].index(state - 1)
            self.costs[state, index] = UNREACHABLE


class LastEntryCost(FixedLane):
    """Compare-select that enters the last chain state at the cost of the one before it."""

    def __init__(self, q, chain_len):
        super().__init__(q, chain_len=chain_len)
        t_start = np.array(q["t_start"], dtype=np.int64)
        t_start[:, chain_len - 1] = t_start[:, chain_len - 2]
        self.costs = self.graph.cost_table(q["t_stay"], t_start, q["t_ext"], q["t_end"])


class BankLast(FixedLane):
    """Compare-select of bank 1 that keeps bank 0's costs on the edges of the last chain state."""

    def __init__(self, q, chain_len, bank0):
        super().__init__(q, chain_len=chain_len)
        t_start = np.array(q["t_start"], dtype=np.int64)
        t_start[:, chain_len - 1] = np.asarray(bank0["t_start"])[:, chain_len - 1]
        self.costs = self.graph.cost_table(q["t_stay"], t_start, bank0["t_ext"], bank0["t_end"])


class StateWrap(FixedLane):
    """Lane that takes a context state beyond the graph modulo N_STATES."""

    def decode_block(self, block, wells, context, samples, valid, **options):
        context = dict(context, state=context["state"] % self.graph.states)
        return super().decode_block(block, wells, context, samples, valid, **options)


class WidthLowBits(FixedLane):
    """Pulse former that keeps the low 12 bits of the width for the field and the divisor."""

    def record_width(self, width):
        return max(width & 0xFFF, 1)


MUTANTS = {
    "walk_into_last": lambda banks, chain_len: [WalkIntoLast(q, chain_len) for q in banks],
    "last_walk_edge": lambda banks, chain_len: [LastWalkEdge(q, chain_len) for q in banks],
    "last_entry_cost": lambda banks, chain_len: [LastEntryCost(q, chain_len) for q in banks],
    "state_wrap": lambda banks, chain_len: [StateWrap(q, chain_len=chain_len) for q in banks],
    "width_low_bits": lambda banks, chain_len: [WidthLowBits(q, chain_len=chain_len) for q in banks],
    "bank_last": lambda banks, chain_len: [FixedLane(banks[0], chain_len=chain_len),
                                           BankLast(banks[1], chain_len, banks[0])],
}


def read_banks(folder):
    banks = []
    for text in (folder / "params.hex").read_text().split():
        chain_len = chain_of_params(text)
        banks.append({k: np.asarray(v) if np.ndim(v) else int(v)
                      for k, v in params_from_hex(text, chain_len).items()})
    return banks, chain_len


def decode_set(folder, lanes):
    """Records and write-back that the lanes give for every group of a vector set's input."""
    lines = (folder / "lane_in.hex").read_text().split()
    stream = [int(word, 16) for word in lines[1::2]]
    if len(stream) % GROUP_WORDS:
        raise ValueError(f"{folder}: {len(stream)} input words are not whole groups")
    records, context = [], []
    for start in range(0, len(stream), GROUP_WORDS):
        words = stream[start:start + GROUP_WORDS]
        flags = words[1]
        header = dict(block=words[0], first_well=flags & 0x3FFFF,
                      context_valid=bool(flags >> HDR_CTX_VALID & 1), restart=bool(flags >> HDR_RESTART & 1),
                      fault=bool(flags >> HDR_FAULT & 1),
                      valid_mask=sum(w << (32 * i) for i, w in enumerate(words[2:6])))
        pairs = np.array(words[72:], dtype=np.int64).reshape(BLOCK_FRAMES, 8)
        halves = np.stack([pairs & 0xFFFF, pairs >> 16], axis=2).reshape(BLOCK_FRAMES, GROUP_WELLS)
        samples = np.stack([halves & 0xFF, halves >> 8], axis=2)
        lane = lanes[flags >> HDR_PARAM_BANK & 1]
        result = lane.decode_group(header, words[8:72], samples)
        records.extend(record.word() for record in result.records)
        context.extend([header["first_well"], header["block"]])
        for word in pack_contexts(result.context, lane.graph.chain_len):
            context.extend(context_words(word))
    return records, context


def main():
    parser = argparse.ArgumentParser(description="Copy a lane vector set with the records and write-back "
                                                 "that a faulty lane model gives for its input.")
    parser.add_argument("folder", type=Path, help="vector set written by model.lanevec")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # decode the input of the set with the faulty model
    banks, chain_len = read_banks(args.folder)
    records, context = decode_set(args.folder, MUTANTS[args.mutant](banks, chain_len))
    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.folder, args.out)
    (args.out / "records.hex").write_text("".join(f"{word:032x}\n" for word in records))
    (args.out / "context.hex").write_text("".join(f"{word:08x}\n" for word in context))

    # count what differs from the set
    old_records = (args.folder / "records.hex").read_text().split()
    new_records = [f"{word:032x}" for word in records]
    old_context = (args.folder / "context.hex").read_text().split()
    differ = sum(((Counter(old_records) - Counter(new_records)) + (Counter(new_records) - Counter(old_records)))
                 .values())
    changed = sum(a != f"{b:08x}" for a, b in zip(old_context, context))
    print(f"mutant_vectors: {args.mutant} on {args.folder.name}: {differ} records and {changed} context words "
          f"differ", flush=True)
    if not differ and not changed:
        print("mutant_vectors: the faulty model gives the same outputs, so the case cannot catch it", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

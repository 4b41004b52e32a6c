"""Top-level expected output"""

import argparse
import json
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from .condition import (DEFAULT_K, SHIFT_RESET, Settings, condition, preimage, random_offsets,
                        raw_words, words_raw)
from .fixed import (BLOCK_COMMIT, BLOCK_FRAMES, GROUP_WELLS, FixedLane, Record, init_context,
                    pack_contexts)
from .lanevec import overlay_long
from .params import SNR_LEVELS, model_for, params_from_hex, params_hex, quantize
from .traces import generate

LANES = 2
TILE_WELLS = 32
LINE_QUANTUM = 192


def lane_of(well):
    """Lane 0 takes the even tile columns (SDRAM A), lane 1 the odd ones."""
    return (np.asarray(well) // TILE_WELLS) % LANES


def blocks_for(last_valid):
    """Blocks to decode so that the block after the last valid frame closes every pulse."""
    return 0 if last_valid is None else last_valid // BLOCK_COMMIT + 2


@dataclass
class BlockInfo:
    block: int
    decoded: bool
    bank: int
    fault: bool
    valid_frames: int
    context_valid: bool
    restarts: list = field(default_factory=list)
    skipped: list = field(default_factory=list)

    def as_dict(self):
        return dict(self.__dict__)


@dataclass
class TopResult:
    lanes: list         # per lane, record words in emission order
    records: list       # every Record, sorted by well and start frame
    blocks: list        # BlockInfo per block
    contexts: dict      # block -> context arrays after that block, decoded blocks only
    wells: int

    def words(self):
        return [record.word() for record in self.records]

    def by_well(self):
        wells = {}
        for record in self.records:
            wells.setdefault(record.well, []).append(record)
        return wells


def record_key(record):
    return (record.well, record.start, record.width, record.word())


# decode a committed frame sequence

def groups_by_block(pairs, wells, what):
    by_block = {}
    for block, first_well in pairs:
        if first_well % GROUP_WELLS or not 0 <= first_well < wells:
            raise ValueError(f"{what} well {first_well} is not the first well of a group")
        by_block.setdefault(int(block), set()).add(int(first_well))
    return by_block


def run(frames, cols, rows, banks, bank_of_block, blocks=None, restarts=(), context_invalid=(0,),
        skipped=(), forgotten=(), log=None, lane_class=FixedLane):
    """Expected records for the frames as the image committed them.

    frames maps a frame number to its conditioned samples [wells, 2] (uint8),
    or to None for a frame that is invalid. Missing numbers are invalid.
    banks holds the two det_params_t value sets, bank_of_block the bank of
    each block. restarts holds (block, first well) pairs of groups that carry
    the restart flag, skipped those of groups an overrun left undecoded, and
    context_invalid the blocks whose context the lanes must not read.
    forgotten holds (block, frame) pairs of an sdram reset: every block from
    that block on sees the frames numbered before that frame as invalid,
    although a block released before the reset kept them. lane_class makes
    the lane of each parameter set and is only changed to try a faulty lane.
    """
    wells = cols * rows
    if wells % (LANES * TILE_WELLS):
        raise ValueError(f"{wells} wells is not a whole number of tile column pairs")
    numbers = sorted(number for number, value in frames.items() if value is not None)
    if blocks is None:
        blocks = blocks_for(numbers[-1] if numbers else None)
    if len(bank_of_block) < blocks:
        raise ValueError(f"bank_of_block has {len(bank_of_block)} entries for {blocks} blocks")
    restart_by_block = groups_by_block(restarts, wells, "restart")
    skip_by_block = groups_by_block(skipped, wells, "skipped")

    # lay out the committed frames
    span = BLOCK_COMMIT * blocks + BLOCK_FRAMES - BLOCK_COMMIT
    samples = np.zeros((span, wells, 2), dtype=np.uint8)
    valid = np.zeros(span, dtype=bool)
    for number in numbers:
        if number < span:
            frame = np.asarray(frames[number])
            if frame.shape != (wells, 2) or frame.dtype != np.uint8:
                raise ValueError(f"frame {number} must be uint8 [{wells}, 2]")
            samples[number] = frame
            valid[number] = True

    lanes = [lane_class(q) for q in banks]
    context = init_context(banks[0], wells)
    well_index = np.arange(wells)
    lane_records = [[] for _ in range(LANES)]
    records, infos, contexts = [], [], {}
    previous_valid = False
    pending_invalid = False
    for block in range(blocks):
        first = BLOCK_COMMIT * block
        block_valid = valid[first:first + BLOCK_FRAMES].copy()
        for since, numbered in forgotten:
            if block >= since:
                block_valid[:max(0, min(BLOCK_FRAMES, numbered - first))] = False
        count = int(block_valid.sum())
        bank = int(bank_of_block[block])
        fault = count < BLOCK_FRAMES
        context_valid = not (pending_invalid or block in context_invalid)
        starts = sorted(restart_by_block.get(block, ()))
        passed = sorted(skip_by_block.get(block, ()))

        # skip a second empty block, keeping an unread context unread
        if count == 0 and not previous_valid:
            pending_invalid = not context_valid
            infos.append(BlockInfo(block, False, bank, fault, 0, context_valid, starts, passed))
            if log:
                log(f"block {block}: skipped, no valid frame here or in the block before")
            continue
        pending_invalid = False
        previous_valid = count > 0

        restart = np.zeros(wells, dtype=bool)
        for first_well in starts:
            restart[first_well:first_well + GROUP_WELLS] = True
        result = lanes[bank].decode_block(block, well_index, context, samples[first:first + BLOCK_FRAMES],
                                          block_valid, context_valid=context_valid, restart=restart,
                                          fault=fault)

        # drop what the skipped groups would have done
        left = np.zeros(wells, dtype=bool)
        for first_well in passed:
            left[first_well:first_well + GROUP_WELLS] = True
        context = {name: np.where(left, context[name], values) for name, values in result.context.items()}
        contexts[block] = {name: values.copy() for name, values in context.items()}
        infos.append(BlockInfo(block, True, bank, fault, count, context_valid, starts, passed))

        # hand each group's records to its lane
        block_records = sorted((r for r in result.records if not left[r.well]), key=Record.order)
        for record in block_records:
            lane_records[int(lane_of(record.well))].append(record.word())
        records.extend(block_records)
        if log:
            log(f"block {block}: bank {bank} valid {count} fault {int(fault)} "
                f"context {'valid' if context_valid else 'invalid'} restarts {len(starts)} "
                f"skipped groups {len(passed)} records {len(block_records)}")

    records.sort(key=record_key)
    return TopResult(lanes=lane_records, records=records, blocks=infos, contexts=contexts, wells=wells)


# stimulus description

SPEC_KEYS = {"seed", "snr", "cols", "rows", "frames", "blocks", "conditioning", "sensor", "restart",
             "skipped", "bank_switches", "context_invalid", "long", "rate"}
SENSOR_KEYS = {"dropped", "aborted", "stopped"}
SEGMENT_KEYS = {"from_frame", "offsets", "k", "shift"}


def load_spec(spec):
    """Check a stimulus description and fill in its defaults."""
    if isinstance(spec, (str, Path)):
        spec = json.loads(Path(spec).read_text())
    unknown = set(spec) - SPEC_KEYS
    if unknown:
        raise ValueError(f"unknown spec keys {sorted(unknown)}")
    for name in ("seed", "snr", "cols", "rows", "frames"):
        if name not in spec:
            raise ValueError(f"spec lacks {name}")
    out = dict(spec)
    if out["snr"] not in SNR_LEVELS:
        raise ValueError(f"snr must be one of {list(SNR_LEVELS)}")
    cols, rows, frames = int(out["cols"]), int(out["rows"]), int(out["frames"])
    if cols <= 0 or cols % LINE_QUANTUM or rows <= 0:
        raise ValueError(f"cols must be a positive multiple of {LINE_QUANTUM} and rows positive")
    if (cols * rows) % (LANES * TILE_WELLS):
        raise ValueError("cols * rows must be a multiple of 64")
    if frames <= 0:
        raise ValueError("frames must be positive")

    # conditioning segments
    segments = out.get("conditioning") or [{}]
    normal = []
    for index, segment in enumerate(segments):
        unknown = set(segment) - SEGMENT_KEYS
        if unknown:
            raise ValueError(f"unknown conditioning keys {sorted(unknown)}")
        entry = {"from_frame": int(segment.get("from_frame", 0)),
                 "offsets": segment.get("offsets", {"low": 16, "high": 240}),
                 "k": segment.get("k", [list(row) for row in DEFAULT_K]),
                 "shift": int(segment.get("shift", SHIFT_RESET))}
        if index == 0 and entry["from_frame"] != 0:
            raise ValueError("the first conditioning segment must start at frame 0")
        if index > 0 and entry["from_frame"] <= normal[-1]["from_frame"]:
            raise ValueError("conditioning segments must start at increasing frames")
        normal.append(entry)
    out["conditioning"] = normal

    sensor = dict(out.get("sensor") or {})
    unknown = set(sensor) - SENSOR_KEYS
    if unknown:
        raise ValueError(f"unknown sensor keys {sorted(unknown)}")
    out["sensor"] = {"dropped": [int(f) for f in sensor.get("dropped", [])],
                     "aborted": [int(f) for f in sensor.get("aborted", [])],
                     "stopped": [[int(a), int(b)] for a, b in sensor.get("stopped", [])]}
    out["restart"] = [[int(b), int(w)] for b, w in out.get("restart", [])]
    out["skipped"] = [[int(b), int(w)] for b, w in out.get("skipped", [])]
    out["bank_switches"] = [[int(b), int(k)] for b, k in out.get("bank_switches", [])]
    if any(bank not in (0, 1) for _, bank in out["bank_switches"]):
        raise ValueError("a bank switch must name bank 0 or 1")
    out["context_invalid"] = [int(b) for b in out.get("context_invalid", [0])]
    out["long"] = [[int(v) for v in item] for item in out.get("long", [])]
    if out.get("blocks") is not None:
        out["blocks"] = int(out["blocks"])
    if out.get("rate") is not None:
        out["rate"] = float(out["rate"])
        if out["rate"] <= 0:
            raise ValueError("rate must be positive, in pulses per well and second")
    return out


def segment_settings(segment, cols, seed, index):
    offsets = segment["offsets"]
    if isinstance(offsets, dict) and "values" in offsets:
        values = np.asarray(offsets["values"], dtype=np.int64)
        if values.shape != (cols, 2):
            raise ValueError(f"offset values must be [{cols}, 2]")
    elif isinstance(offsets, dict) and "value" in offsets:
        values = np.tile(np.asarray(offsets["value"], dtype=np.int64).reshape(1, 2), (cols, 1))
    elif isinstance(offsets, dict) and {"low", "high"} <= set(offsets):
        values = random_offsets(cols, int(offsets["low"]), int(offsets["high"]), seed + index)
    else:
        raise ValueError("offsets must give values, value, or low and high")
    return Settings(values, segment["k"], segment["shift"])


def settings_of_frames(segments, frames):
    """Index of the conditioning segment in force at each stimulus frame."""
    starts = [segment["from_frame"] for segment in segments]
    return np.searchsorted(starts, np.arange(frames), side="right") - 1


def nominal_committed(spec):
    """Frame number to stimulus frame, assuming each lost frame is lost alone."""
    frames = spec["frames"]
    lost = set(spec["sensor"]["dropped"]) | set(spec["sensor"]["aborted"])
    for first, count in spec["sensor"]["stopped"]:
        lost.update(range(first, first + count))
    return [None if number in lost else number for number in range(frames)]


def bank_list(switches, blocks):
    banks = [0] * blocks
    for block, bank in sorted(switches):
        for index in range(max(block, 0), blocks):
            banks[index] = bank
    return banks


def make_stimulus(spec, log=None):
    cols, rows, frames, seed = spec["cols"], spec["rows"], spec["frames"], spec["seed"]
    wells = cols * rows

    # make target traces
    traces = generate(spec["snr"], wells, frames, seed, rate=spec.get("rate"))
    if spec["long"]:
        for well, start, end, dye in spec["long"]:
            if not (0 <= well < wells and 0 <= start <= end < frames and 0 <= dye < 4):
                raise ValueError(f"long pulse {well}:{start}:{end}:{dye} is outside the run")
        traces.samples = overlay_long(traces, model_for(spec["snr"]), spec["long"], seed)
    if log:
        log(f"traces: {wells} wells, {frames} frames, {len(traces.pulses)} true pulses")

    # find raw values that condition back to them
    settings = [segment_settings(segment, cols, seed, index)
                for index, segment in enumerate(spec["conditioning"])]
    in_force = settings_of_frames(spec["conditioning"], frames)
    raw = np.zeros((frames, wells, 2), dtype=np.uint16)
    for index, setting in enumerate(settings):
        chosen = in_force == index
        if chosen.any():
            raw[chosen] = preimage(traces.samples[chosen], setting)
    if log:
        log(f"raw: {len(settings)} conditioning setting(s), largest raw value {int(raw.max())}")

    banks = [quantize(model_for(spec["snr"], bank=b)) for b in (0, 1)]
    return {"traces": traces, "raw": raw, "settings": settings, "in_force": in_force, "banks": banks}


# files

def read_raw(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                rows.append([int(word, 16) for word in line.split()])
    return words_raw(np.array(rows, dtype=np.int64))


def write_raw(path, raw):
    with open(path, "w") as handle:
        for frame in raw_words(raw):
            handle.write(" ".join(f"{int(word):06x}" for word in frame) + "\n")


def read_committed(path):
    committed = []
    for number, line in enumerate(Path(path).read_text().splitlines()):
        text = line.strip()
        if text == "-":
            committed.append(None)
        elif text.isdigit():
            committed.append(int(text))
        else:
            raise ValueError(f"{path} line {number + 1}: expected a frame index or '-', got {text!r}")
    return committed


def write_committed(path, committed):
    Path(path).write_text("".join("-\n" if value is None else f"{value}\n" for value in committed))


def write_cond(directory, spec, settings):
    segments = [dict(segment.as_dict(), from_frame=spec_segment["from_frame"],
                     k_words=segment.k_words(), offset_words=segment.offset_words())
                for segment, spec_segment in zip(settings, spec["conditioning"])]
    (directory / "cond.json").write_text(json.dumps(segments, indent=1) + "\n")
    with open(directory / "cond.hex", "w") as handle:
        for segment, spec_segment in zip(settings, spec["conditioning"]):
            handle.write(" ".join([f"{spec_segment['from_frame']:08x}"]
                                  + [f"{word:04x}" for word in segment.k_words()]
                                  + [f"{segment.shift:02x}"]) + "\n")
            handle.write(" ".join(f"{word:08x}" for word in segment.offset_words()) + "\n")


def read_cond(directory):
    segments = json.loads((Path(directory) / "cond.json").read_text())
    return ([Settings(s["offsets"], s["k"], s["shift"]) for s in segments],
            [{"from_frame": s["from_frame"]} for s in segments])


def write_expected(directory, result):
    with open(directory / "expected_records.hex", "w") as handle:
        handle.writelines(f"{word:032x}\n" for word in result.words())
    for lane, words in enumerate(result.lanes):
        with open(directory / f"expected_lane{lane}.hex", "w") as handle:
            handle.writelines(f"{word:032x}\n" for word in words)
    with open(directory / "context.hex", "w") as handle:
        for block, context in result.contexts.items():
            for well, word in enumerate(pack_contexts(context)):
                handle.write(f"{block:04x} {well:05x} {word:032x}\n")


def record_counts(result):
    records = result.records
    return {
        "records": len(records),
        "records_lane": [len(words) for words in result.lanes],
        "records_fault": sum(1 for r in records if r.flags & 1),
        "records_overrun": sum(1 for r in records if r.flags & 2),
        "records_continuation": sum(1 for r in records if r.flags & 4),
        "records_truncated": sum(1 for r in records if r.flags & 8),
    }


def say(text):
    print(text, flush=True)


def generate_files(spec, out, log=say):
    source = spec if isinstance(spec, (str, Path)) else "SPEC.json"
    spec = load_spec(spec)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    stimulus = make_stimulus(spec, log=log)

    # write the stimulus
    write_raw(out / "raw.hex", stimulus["raw"])
    write_cond(out, spec, stimulus["settings"])
    (out / "params.hex").write_text("".join(params_hex(q) + "\n" for q in stimulus["banks"]))
    committed = nominal_committed(spec)
    write_committed(out / "committed.txt", committed)
    log(f"stimulus: raw.hex, cond.json, cond.hex, params.hex, committed.txt in {out}")

    # decode the nominal run
    frames = {number: stimulus["traces"].samples[index]
              for number, index in enumerate(committed) if index is not None}
    last = max(frames) if frames else None
    blocks = spec.get("blocks") or blocks_for(last)
    result = run(frames, spec["cols"], spec["rows"], stimulus["banks"],
                 bank_list(spec["bank_switches"], blocks), blocks=blocks,
                 restarts=spec["restart"], context_invalid=spec["context_invalid"],
                 skipped=spec["skipped"], log=lambda text: log(f"toplevel: {text}"))
    write_expected(out, result)

    meta = {
        "command": f"python3 -m model.toplevel --spec {source} --out {out}",
        "spec": spec,
        "wells": result.wells,
        "frames": spec["frames"],
        "blocks": blocks,
        "blocks_decoded": sum(1 for info in result.blocks if info.decoded),
        "block_info": [info.as_dict() for info in result.blocks],
        "nominal_invalid": [number for number, index in enumerate(committed) if index is None],
        "true_pulses": int(len(stimulus["traces"].pulses)),
        **record_counts(result),
    }
    (out / "meta.json").write_text(json.dumps(meta, indent=1) + "\n")
    log(f"toplevel: {meta['records']} records over {blocks} blocks "
        f"(lane 0 {meta['records_lane'][0]}, lane 1 {meta['records_lane'][1]}) in {out}")
    return result


# replay a run with what the testbench observed

def replay(directory, committed=None, blocks=None, banks=None, restarts=None, context_invalid=None,
           skipped=None, forgotten=(), log=None, lane_class=FixedLane):
    """Expected records of a generated stimulus for the frames the image really committed.

    committed lists, per frame number, the stimulus frame committed under it or
    None (a list, or the path of a committed.txt). banks lists the bank of each
    block as the status datagrams reported it, and forgotten the frames that an
    sdram reset took from later blocks (see run). Anything left as None comes
    from the stimulus description.
    """
    directory = Path(directory)
    meta = json.loads((directory / "meta.json").read_text())
    spec = meta["spec"]
    if committed is None:
        committed = directory / "committed.txt"
    if isinstance(committed, (str, Path)):
        committed = read_committed(committed)

    # condition the raw frames with the setting in force
    raw = read_raw(directory / "raw.hex")
    settings, segments = read_cond(directory)
    in_force = settings_of_frames(segments, len(raw))
    conditioned = np.zeros(raw.shape, dtype=np.uint8)
    for index, setting in enumerate(settings):
        chosen = in_force == index
        if chosen.any():
            conditioned[chosen] = condition(raw[chosen], setting)

    frames = {}
    for number, index in enumerate(committed):
        if index is not None:
            if not 0 <= index < len(raw):
                raise ValueError(f"frame {number} names stimulus frame {index}, outside the stimulus")
            frames[number] = conditioned[index]
    if blocks is None:
        blocks = blocks_for(max(frames) if frames else None)
    if banks is None:
        banks = bank_list(spec["bank_switches"], blocks)
    if restarts is None:
        restarts = spec["restart"]
    if context_invalid is None:
        context_invalid = spec["context_invalid"]
    if skipped is None:
        skipped = spec["skipped"]
    parameters = [params_from_hex(line) for line in (directory / "params.hex").read_text().split()]
    return run(frames, spec["cols"], spec["rows"], parameters, banks, blocks=blocks, restarts=restarts,
               context_invalid=context_invalid, skipped=skipped, forgotten=forgotten, log=log,
               lane_class=lane_class)


def parse_pairs(text):
    pairs = []
    for part in text.split(","):
        if part.strip():
            block, well = part.split(":")
            pairs.append((int(block), int(well)))
    return pairs


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.toplevel")
    parser.add_argument("--spec", help="stimulus description (JSON)")
    parser.add_argument("--replay", help="directory written by --spec")
    parser.add_argument("--committed", help="with --replay: stimulus frame per frame number, '-' if invalid")
    parser.add_argument("--blocks", type=int, help="with --replay: blocks released")
    parser.add_argument("--banks", help="with --replay: bank of each block, comma separated")
    parser.add_argument("--restart", help="with --replay: BLOCK:FIRST_WELL,... groups marked for restart")
    parser.add_argument("--skipped", help="with --replay: BLOCK:FIRST_WELL,... groups an overrun skipped")
    parser.add_argument("--context-invalid", help="with --replay: blocks whose context is not read, comma separated")
    parser.add_argument("--forget", help="with --replay: BLOCK:FRAME, an sdram reset that leaves every frame "
                                         "numbered before FRAME invalid from BLOCK on")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    if bool(args.spec) == bool(args.replay):
        parser.error("give exactly one of --spec and --replay")

    if args.spec:
        generate_files(args.spec, args.out)
        return 0

    # replay with the observed run
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    banks = [int(v) for v in args.banks.split(",")] if args.banks else None
    restarts = parse_pairs(args.restart) if args.restart is not None else None
    skipped = parse_pairs(args.skipped) if args.skipped is not None else None
    context_invalid = [int(v) for v in args.context_invalid.split(",")] if args.context_invalid else None
    forgotten = parse_pairs(args.forget) if args.forget else ()
    result = replay(args.replay, committed=args.committed, blocks=args.blocks, banks=banks,
                    restarts=restarts, skipped=skipped, context_invalid=context_invalid, forgotten=forgotten,
                    log=lambda text: say(f"toplevel: {text}"))
    write_expected(out, result)
    summary = {"replay": str(args.replay), "committed": args.committed, "blocks": len(result.blocks),
               "block_info": [info.as_dict() for info in result.blocks], **record_counts(result)}
    (out / "replay.json").write_text(json.dumps(summary, indent=1) + "\n")
    say(f"toplevel: {summary['records']} records over {summary['blocks']} blocks in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Decoder model tests"""

import json
import math
import re
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import lanevec  # noqa: E402
from model.fixed import (BLOCK_FRAMES, FLAG_CONTINUATION, FLAG_FAULT, FLAG_OVERRUN,  # noqa: E402
                         FLAG_TRUNCATED, FixedLane, init_context, pack_contexts,
                         pack_record, unpack_contexts, unpack_record)
from model.hmm import CHAIN_LEN, Graph, chain_default  # noqa: E402
from model.params import (chain_of_params, context_layout, layout_width, model_for, pack,  # noqa: E402
                          params_from_hex, params_hex, params_layout, quantize, unpack)

PACKAGE = ROOT / "rtl" / "pkg" / "pc_pkg.sv"
CASES = ROOT / "tests" / "cases"


# package parsing

def package_constants(text):
    """Constants of the package as built with -DPC_CHAIN_LEN set to the model's chain length."""
    constants = {}
    text = text.replace("`PC_CHAIN_LEN", str(CHAIN_LEN))
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expression = re.sub(r"\$clog2\(([^)]*)\)", r"clog2(\1)", expression).replace("/", "//")
        constants[name] = eval(expression, {"clog2": lambda v: max(0, math.ceil(math.log2(v)))},
                               dict(constants))
    return constants


def package_struct(text, name, constants):
    """Fields of a packed struct as (name, dims, element width), first-declared first."""
    body = re.search(r"typedef\s+struct\s+packed\s*\{([^{}]*)\}\s*" + name + r"\s*;", text, re.S)
    assert body, f"{name} not found in the package"
    fields = []
    for line in body.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = re.match(r"logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*;", line)
        assert match, f"unparsed struct line: {line}"
        ranges = re.findall(r"\[([^:\]]+):([^\]]+)\]", match.group(1))
        sizes = [eval(hi, {}, dict(constants)) - eval(lo, {}, dict(constants)) + 1 for hi, lo in ranges]
        width = sizes[-1] if sizes else 1
        fields.append((match.group(2), tuple(sizes[:-1]), width))
    return fields


@pytest.fixture(scope="module")
def package():
    text = PACKAGE.read_text()
    constants = package_constants(text)
    return text, constants


# state graph

def test_package_default_is_eight(package):
    text, _ = package
    default = re.search(r"`ifndef\s+PC_CHAIN_LEN\s+`define\s+PC_CHAIN_LEN\s+(\d+)\s+`endif", text)
    assert default and int(default.group(1)) == 8, "pc_pkg must default PC_CHAIN_LEN to 8"
    assert re.search(r"localparam\s+int\s+CHAIN_LEN\s*=\s*`PC_CHAIN_LEN\s*;", text)
    assert chain_default() == default.group(1), "pc_pkg and flow/chain_len.sh give different defaults"
    print(f"package and flow/chain_len.sh: PC_CHAIN_LEN defaults to 8, models at {CHAIN_LEN}", flush=True)


@pytest.mark.parametrize("setting", ["6", "9", "eight", ""])
def test_other_chain_settings_refused(setting):
    environment = {"PATH": "/usr/local/bin:/usr/bin:/bin", "PC_CHAIN_LEN": setting}
    result = subprocess.run([sys.executable, "-c", "import model.hmm"], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    assert result.returncode != 0 and "PC_CHAIN_LEN must be one of (7, 8)" in result.stderr
    print(f"PC_CHAIN_LEN={setting!r} refused by the models", flush=True)


def test_graph_matches_state_table(package):
    _, constants = package
    chain = constants["CHAIN_LEN"]
    assert chain == CHAIN_LEN
    graph = Graph(chain)
    assert graph.states == constants["N_STATES"] == 4 + 4 * chain
    assert graph.survivor_width == constants["SURV_W"] == 3 + 4 * chain
    assert graph.state_width == constants["STATE_W"] == (6 if chain == 8 else 5)
    last = [4 + chain * k + chain - 1 for k in range(4)]
    assert graph.predecessors[0] == last
    assert graph.predecessors[1] == [0] and graph.predecessors[2] == [1]
    assert graph.predecessors[3] == [2, 3]
    for k in range(1, 5):
        base = 4 + chain * (k - 1)
        assert graph.predecessors[base] == [3]
        for j in range(2, chain):
            assert graph.predecessors[base + j - 1] == [base + j - 2, 3]
        assert graph.predecessors[base + chain - 1] == [base + chain - 2, base + chain - 1, 3]
        assert graph.survivor_field[base + chain - 1] == (3 + chain * (k - 1) + chain - 2, 2)
    assert graph.invalid_word(3) == (1 << graph.survivor_width) | 3
    print(f"graph: state table and survivor fields of chains of {chain} match", flush=True)


@pytest.mark.parametrize("chain_len, width", [(7, 31), (8, 35)])
def test_survivor_fields_tile_the_word(chain_len, width):
    graph = Graph(chain_len)
    assert graph.survivor_width == width
    bits = []
    for field in graph.survivor_field:
        if field:
            bits.extend(range(field[0], field[0] + field[1]))
    assert sorted(bits) == list(range(width))
    rng = np.random.default_rng(1)
    for _ in range(50):
        choices = np.array([rng.integers(len(p)) for p in graph.predecessors])
        assert (graph.unpack_survivor(graph.pack_survivor(choices)) == choices).all()


# register images

def test_params_layout_matches_package(package):
    text, constants = package
    fields = package_struct(text, "det_params_t", constants)
    layout = params_layout(constants["CHAIN_LEN"], constants["EMIT_W"], constants["TRANS_W"],
                           constants["METRIC_W"])
    assert [(n, tuple(s), w) for n, s, w, _ in layout] == fields
    total = sum(w * int(np.prod(s, dtype=np.int64)) for _, s, w in fields)
    assert layout_width(layout) == total == 651 + 40 * constants["CHAIN_LEN"]
    print(f"params: {total} bits, {len(fields)} fields match the package", flush=True)


def test_context_layout_matches_package(package):
    text, constants = package
    fields = package_struct(text, "well_context_t", constants)
    layout = context_layout(constants["CHAIN_LEN"])
    assert [(n, tuple(s), w) for n, s, w, _ in layout] == fields
    total = sum(w * int(np.prod(s, dtype=np.int64)) for _, s, w in fields)
    assert layout_width(layout) == total == 128
    print(f"context: {total} bits, {len(fields)} fields match the package", flush=True)


def test_params_round_trip():
    bits = 651 + 40 * CHAIN_LEN
    for snr in ("low", "mid", "high"):
        for bank in (0, 1):
            q = quantize(model_for(snr, bank))
            text = params_hex(q)
            assert len(text) == (bits + 3) // 4 and chain_of_params(text) == CHAIN_LEN
            back = params_from_hex(text)
            for name, value in q.items():
                assert np.array_equal(np.asarray(back[name]), np.asarray(value)), name
    with pytest.raises(ValueError):
        params_from_hex(text + "0")

    # first-declared field sits in the top bits
    q = quantize(model_for("mid"))
    word = int(params_hex(q), 16)
    assert word >> (bits - 16) == q["mu"][3][1]
    assert word & 0xFFFF == q["init_gain"]

    # find t_start[d][p] above init_gain, init_baseline, the shifts, p_init, t_end and t_ext
    offset = 16 + 32 + 4 + 4 + 14 + 40 + 40
    t_start = (word >> offset) & ((1 << (40 * CHAIN_LEN)) - 1)
    for d in range(4):
        for p in range(CHAIN_LEN):
            assert (t_start >> (10 * (CHAIN_LEN * d + p))) & 0x3FF == q["t_start"][d][p]


def test_context_and_record_round_trip():
    layout = context_layout()
    state_width = Graph().state_width
    reserved = 9 - state_width
    rng = np.random.default_rng(3)
    words = [int.from_bytes(rng.bytes(16), "little") for _ in range(40)]
    words = [w & ((1 << 128) - 1) & ~(((1 << reserved) - 1) << (128 - reserved)) for w in words]
    assert pack_contexts(unpack_contexts(words)) == words
    context = unpack(layout, 1 << (48 + state_width))
    assert context["state_valid"] == 1 and sum(int(v) for v in context.values()) == 1
    top = Graph().states - 1
    assert pack(layout, {"baseline0": 0x1234, "state": top}) == 0x1234 | top << 48
    with pytest.raises(ValueError):
        pack(layout, {"state": 1 << state_width})

    record = pack_record(0x2ABCD, 0x01020304, 0x123, 2, -5, 300, FLAG_TRUNCATED | FLAG_FAULT)
    wire = record.to_bytes(16, "big")
    assert wire[0:4] == bytes([1, 2, 3, 4])
    assert wire[4:7] == bytes([0x02, 0xAB, 0xCD])
    assert wire[7] == 0x92
    assert wire[8:10] == bytes([0x01, 0x23])
    assert wire[10:12] == (-5 & 0xFFFF).to_bytes(2, "big")
    assert wire[12:14] == (300).to_bytes(2, "big") and wire[14:16] == b"\0\0"
    fields = unpack_record(record)
    assert (fields["well"], fields["amp0"], fields["width"]) == (0x2ABCD, -5, 0x123)


# directed cases on a quiet group

def quiet(q, frames):
    level = np.asarray(q["init_baseline"]) // 256
    return np.broadcast_to(level, (frames, 16, 2)).astype(np.uint8).copy()


def pulse_level(q, dye=0):
    return np.rint(np.asarray(q["init_baseline"]) / 256 + np.asarray(q["mu"][dye]) / 256)


@pytest.fixture(scope="module")
def lane():
    return FixedLane(quantize(model_for("mid")))


def run(lane, samples, blocks, invalid=(), restart=None, fault=(), context=None, context_valid=True):
    context = init_context(lane.q, 16) if context is None else context
    results = []
    for block in range(blocks):
        first = 96 * block
        valid = np.array([first + f not in invalid for f in range(BLOCK_FRAMES)])
        block_samples = np.where(valid[:, None, None], samples[first:first + BLOCK_FRAMES], 0)
        result = lane.decode_block(block, np.arange(16), context, block_samples, valid,
                                   context_valid=context_valid if block == 0 else True,
                                   restart=(restart == block), fault=block in fault)
        results.append(result)
        context = result.context
    return results


def test_quiet_well_with_missing_frame(lane):
    samples = quiet(lane.q, 96 * 2 + 32)
    results = run(lane, samples, 2, invalid={140})
    assert all(not r.records for r in results)
    graph = lane.graph
    word = int(results[1].survivors[140 - 96, 0])
    marker = graph.survivor_width
    assert word >> marker == 1 and word & ((1 << marker) - 1) == 3
    assert (results[1].committed[44] == graph.invalid).all()
    print("quiet well: no pulse across the gap, restart state B3 stored", flush=True)


def test_open_pulse_then_invalid_block(lane):
    samples = quiet(lane.q, 96 * 2 + 32)
    samples[80:200, 3] = pulse_level(lane.q)
    results = run(lane, samples, 2, invalid=set(range(96, 96 + 128)))
    assert not [r for r in results[0].records if r.well == 3]
    assert results[0].context["pulse_open"][3] == 1
    records = [r for r in results[1].records if r.well == 3]
    assert len(records) == 1
    assert (records[0].start, records[0].end, records[0].label) == (80, 95, 0)
    assert records[0].flags == FLAG_TRUNCATED
    assert results[1].context["pulse_open"][3] == 0 and results[1].context["state_valid"][3] == 0
    print("open pulse closed as truncated by an all-invalid block", flush=True)


def test_pulse_over_two_boundaries(lane):
    samples = quiet(lane.q, 96 * 3 + 32)
    samples[50:230, 6] = pulse_level(lane.q, 2)
    results = run(lane, samples, 3, fault={0})
    records = [r for block in results for r in block.records if r.well == 6]
    assert [(r.block, r.start, r.end, r.label) for r in records] == [(1, 50, 191, 2), (2, 192, 229, 2)]
    assert records[0].flags == FLAG_CONTINUATION | FLAG_FAULT
    assert records[1].flags == 0
    assert results[1].context["pulse_continued"][6] == 1
    print("pulse over two boundaries: segment with continuation, then the rest", flush=True)


def test_restart_closes_open_pulse(lane):
    samples = quiet(lane.q, 96 * 2 + 32)
    samples[70:110, 9] = pulse_level(lane.q, 1)
    results = run(lane, samples, 2, restart=1)
    records = [r for r in results[1].records if r.well == 9]
    assert records[0].event == -1
    assert (records[0].start, records[0].end) == (70, 95)
    assert records[0].flags == FLAG_OVERRUN | FLAG_TRUNCATED
    assert records[1].start == 96 and records[1].flags == FLAG_TRUNCATED
    print("restart closes the open pulse with overrun and truncated", flush=True)


def test_dwell_of_chain_length(lane):
    graph = lane.graph
    chain = graph.chain_len
    samples = quiet(lane.q, BLOCK_FRAMES)
    for dye in range(4):
        samples[20:20 + chain, dye] = pulse_level(lane.q, dye)
        samples[40:45 + chain, 4 + dye] = pulse_level(lane.q, dye)
        samples[90 - chain + 2:100, 8 + dye] = pulse_level(lane.q, dye)
    result = run(lane, samples, 1)[0]
    records = {r.well: r for r in result.records}
    for dye in range(4):
        walk = [graph.dye_state(dye, position) for position in range(1, chain + 1)]

        # walk the whole chain in exactly its length
        assert (records[dye].start, records[dye].width, records[dye].label) == (20, chain, dye)
        assert result.committed[20:20 + chain, dye].tolist() == walk
        assert result.committed[20 + chain, dye] == 0

        # stay in the last state for the frames beyond it
        assert (records[4 + dye].start, records[4 + dye].width) == (40, chain + 5)
        assert result.committed[40:45 + chain, 4 + dye].tolist() == walk + [walk[-1]] * 5

        # carry the last state across the block boundary in the context
        assert result.context["state"][8 + dye] == walk[-1]
        assert result.context["pulse_open"][8 + dye] == 1
    print(f"dwell: {chain} frames walk D.1 to D.{chain}, longer ones stay in D.{chain}", flush=True)


def test_invalid_context_uses_init_values(lane):
    samples = quiet(lane.q, BLOCK_FRAMES)
    samples[30:40, 2] = pulse_level(lane.q, 3)
    rng = np.random.default_rng(9)
    garbage = unpack_contexts([int.from_bytes(rng.bytes(16), "little") >> 4 for _ in range(16)])
    clean = init_context(lane.q, 16, state=0, state_valid=0)
    ignored = run(lane, samples, 1, context=garbage, context_valid=False)[0]
    reference = run(lane, samples, 1, context=clean, context_valid=True)[0]
    assert [r.word() for r in ignored.records] == [r.word() for r in reference.records]
    assert pack_contexts(ignored.context) == pack_contexts(reference.context)
    assert ignored.records and ignored.records[0].start == 30
    print("invalid context: init values used, context words ignored", flush=True)


ALL_VALID = np.ones(BLOCK_FRAMES, dtype=bool)


def test_state_beyond_graph_counts_as_invalid(lane):
    graph = lane.graph
    samples = quiet(lane.q, BLOCK_FRAMES)
    samples[0:12, 5] = pulse_level(lane.q, 1)
    top = (1 << graph.state_width) - 1

    # decode a context state against one with state_valid 0
    def decode(state, state_valid):
        context = init_context(lane.q, 16, state=state, state_valid=state_valid)
        context["pulse_open"][5], context["pulse_label"][5], context["pulse_start"][5] = 1, 1, 90
        return lane.decode_block(1, np.arange(16), context, samples, ALL_VALID)

    unknown = decode(0, 0)
    beyond = [state for state in (graph.states, top) if state >= graph.states]
    for state in beyond:
        result = decode(state, 1)
        assert [r.word() for r in result.records] == [r.word() for r in unknown.records]
        assert pack_contexts(result.context) == pack_contexts(unknown.context)
        assert (result.survivors == unknown.survivors).all()
        truncated = [r for r in result.records if r.well == 5 and r.start == 96]
        assert truncated and truncated[0].flags & FLAG_TRUNCATED

    # A five-bit field holds no state beyond 31, so chains of seven only
    # check that the last state is still taken from the context.
    if not beyond:
        assert top == graph.states - 1
        assert not (decode(top, 1).survivors == unknown.survivors).all()
    print(f"context states {beyond or 'none'} beyond {graph.states - 1}: decoded as state_valid 0", flush=True)


def test_width_saturates_at_twelve_bits(lane):
    samples = quiet(lane.q, BLOCK_FRAMES)
    block = 50
    first = 96 * block
    context = init_context(lane.q, 16)
    context["pulse_open"][:4] = 1
    context["pulse_label"][:4] = 2
    context["pulse_sum0"][:4] = 60000
    context["pulse_sum1"][:4] = 50000
    context["pulse_start"][:4] = [first - 4095, first - 4096, 0, first]
    result = lane.decode_block(block, np.arange(16), context, samples, ALL_VALID, restart=True)
    records = {r.well: r for r in result.records if r.event == -1}
    assert sorted(records) == [0, 1, 2]
    baseline = np.asarray(lane.q["init_baseline"])
    for well in (0, 1, 2):
        record = records[well]
        assert record.width == 4095 and unpack_record(record.word())["width"] == 4095
        assert record.amp[0] == int(((60000 << 8) // 4095) - baseline[0])
        assert record.flags == FLAG_OVERRUN | FLAG_TRUNCATED
    print("overrun closure: widths 4,095, 4,096 and 4,800 give 4,095, a width of 0 gives no record", flush=True)



def test_start_after_closing_gives_no_record(lane):
    from model.floating import FloatLane, init_float_context
    fp = model_for("mid")
    floating = FloatLane(fp)
    block = 50
    first = 96 * block
    starts = [first - 1, first, first + 1, first + 95, first + 96, first + 5000, (1 << 32) - 1]
    samples = quiet(lane.q, BLOCK_FRAMES)

    def contexts(context):
        context["pulse_open"][:len(starts)] = 1
        context["pulse_label"][:len(starts)] = 1
        context["pulse_start"][:len(starts)] = starts
        context["pulse_sum0"][:len(starts)] = 3000
        context["pulse_sum1"][:len(starts)] = 2000
        return context

    # close every carried pulse before frame 0, by the restart flag and by a baseline frame
    for restart in (True, False):
        fixed = lane.decode_block(block, np.arange(16), contexts(init_context(lane.q, 16)), samples,
                                  ALL_VALID, restart=restart)
        real = floating.decode_block(block, np.arange(16), contexts(init_float_context(fp, 16)),
                                     samples.astype(float), ALL_VALID, restart=restart)
        for result in (fixed, real):
            assert [(r.well, r.start, r.width) for r in result.records] == [(0, first - 1, 1)]
            assert not result.context["pulse_open"][:len(starts)].any()
        assert fixed.records[0].flags == (FLAG_OVERRUN | FLAG_TRUNCATED if restart else 0)
    print("carried starts from 96 * block on: no record and no open pulse in either model, "
          "a start one frame earlier gives width 1", flush=True)



def test_saturated_record_block_from_start():
    # A record of width 4,095 is sent in the first block after its start.
    graph = Graph(CHAIN_LEN)
    q = quantize(model_for("mid"))
    kinds = {"overrun": 0, "segment": 0, "closure": 0}
    for trial in range(6):
        rng = np.random.default_rng([trial, 99])
        first_block = int(rng.integers(45, 200))
        first = 96 * first_block
        context = init_context(q, 48)
        for well in range(48):
            label = int(rng.integers(0, 4))
            back = rng.choice([rng.integers(0, 200), rng.integers(3900, 6000), rng.integers(-300, 0)])
            context["pulse_open"][well] = int(rng.integers(0, 4) > 0)
            context["pulse_label"][well] = label
            context["pulse_start"][well] = max(0, first - int(back))
            context["pulse_sum0"][well] = int(rng.integers(0, 65536))
            context["pulse_sum1"][well] = int(rng.integers(0, 65536))
            if rng.integers(0, 2):
                context["state"][well] = graph.dye_state(label, int(rng.integers(1, graph.chain_len + 1)))
        restarts = [(int(g), int(b)) for g, b in zip(rng.integers(0, 3, 2), rng.integers(0, 3, 2))]
        plateaus = [(int(w), 0, int(rng.integers(1, 200)), int(rng.integers(0, 4)))
                    for w in rng.choice(48, 20, replace=False)]
        result = lanevec.build("mid", 48, 3, trial, restarts=restarts, long_pulses=plateaus,
                               first_block=first_block, context=context)
        for record in result["records"]:
            if record.width != 4095:
                continue
            assert record.block == max(first_block, record.start // 96 + 1), record
            kind = ("overrun" if record.flags & FLAG_OVERRUN else
                    "segment" if record.flags & FLAG_CONTINUATION else "closure")
            kinds[kind] += 1
    assert all(count > 0 for count in kinds.values()), kinds
    print(f"records of width 4,095 sent in the first block after their start: {kinds}", flush=True)


# lane vector files

def read_lane_files(directory):
    lines = (directory / "lane_in.hex").read_text().split()
    stream = [(int(k), int(w, 16)) for k, w in zip(lines[0::2], lines[1::2])]
    params = (directory / "params.hex").read_text().split()
    records = [int(w, 16) for w in (directory / "records.hex").read_text().split()]
    context = [int(w, 16) for w in (directory / "context.hex").read_text().split()]
    return stream, params, records, context


def replay(stream, params):
    """Decode a lane input stream group by group, as a lane does."""
    chain = chain_of_params(params[0])
    lanes = [FixedLane({k: np.asarray(v) if np.ndim(v) else int(v)
                        for k, v in params_from_hex(text, chain).items()}, chain_len=chain) for text in params]
    records, context = [], []
    size = 8 + 64 + 1024
    assert len(stream) % size == 0
    for start in range(0, len(stream), size):
        group = stream[start:start + size]
        assert [k for k, _ in group] == [0] * 8 + [1] * 64 + [2] * 1024
        words = [w for _, w in group]
        flags = words[1]
        header = dict(block=words[0], first_well=flags & 0x3FFFF, context_valid=bool(flags >> 24 & 1),
                      restart=bool(flags >> 25 & 1), fault=bool(flags >> 26 & 1),
                      valid_mask=sum(w << (32 * i) for i, w in enumerate(words[2:6])))
        assert words[6:8] == [0, 0]
        pairs = np.array(words[72:], dtype=np.int64).reshape(BLOCK_FRAMES, 8)
        halves = np.stack([pairs & 0xFFFF, pairs >> 16], axis=2).reshape(BLOCK_FRAMES, 16)
        samples = np.stack([halves & 0xFF, halves >> 8], axis=2)
        result = lanes[flags >> 18 & 1].decode_group(header, words[8:72], samples)
        records.extend(r.word() for r in result.records)
        context.extend([header["first_well"], header["block"]])
        for word in pack_contexts(result.context, chain):
            context.extend((word >> (32 * i)) & 0xFFFFFFFF for i in range(4))
    return records, context


def test_lanevec_files_replay(tmp_path):
    arguments = ["--snr", "low", "--wells", "32", "--blocks", "3", "--seed", "4", "--out", str(tmp_path),
                 "--invalid", "20,21,150", "--ctx-invalid", "--restart", "1:1", "--fault", "2",
                 "--bank1-from-block", "2"]
    assert lanevec.main(arguments) == 0
    stream, params, records, context = read_lane_files(tmp_path)
    assert len(params) == 2 and params[0] != params[1]
    assert len(stream) == 3 * 2 * (8 + 64 + 1024)
    assert len(context) == 3 * 2 * 66
    headers = [stream[i * 1096 + 1][1] for i in range(6)]
    assert [h >> 24 & 1 for h in headers] == [0, 0, 1, 1, 1, 1]
    assert [h >> 25 & 1 for h in headers] == [0, 0, 0, 1, 0, 0]
    assert [h >> 26 & 1 for h in headers] == [0, 0, 0, 0, 1, 1]
    assert [h >> 18 & 1 for h in headers] == [0, 0, 0, 0, 1, 1]
    assert [h & 0x3FFFF for h in headers] == [0, 16] * 3
    assert stream[2][1] == 0xFFFFFFFF & ~(3 << 20)

    # block k+1 carries block k's write-back
    for block in (1, 2):
        for group in range(2):
            given = [w for _, w in stream[(block * 2 + group) * 1096 + 8:(block * 2 + group) * 1096 + 72]]
            written = context[((block - 1) * 2 + group) * 66 + 2:((block - 1) * 2 + group) * 66 + 66]
            assert given == written

    replayed_records, replayed_context = replay(stream, params)
    assert replayed_records == records and replayed_context == context
    meta = json.loads((tmp_path / "meta.json").read_text())
    assert meta["records"] == len(records) > 20
    print(f"lanevec: {len(records)} records and {len(context)} context words replay", flush=True)


def test_committed_cases_regenerate(tmp_path):
    cases = sorted(p for p in CASES.iterdir() if (p / "meta.json").exists())
    chains = {json.loads((case / "meta.json").read_text())["chain_len"] for case in cases}
    assert chains == {7, 8}, f"committed lane cases cover chains of {sorted(chains)}"
    for case in cases:
        command = json.loads((case / "meta.json").read_text())["command"]
        assert command.startswith("python3 -m model.lanevec ") and "--chain-len" in command
        out = tmp_path / case.name
        subprocess.run([sys.executable, "-m", "model.lanevec"] + command.split()[3:] + ["--out", str(out)],
                       cwd=ROOT, check=True, capture_output=True)
        for name in ("params.hex", "lane_in.hex", "records.hex", "context.hex"):
            assert (out / name).read_bytes() == (case / name).read_bytes(), f"{case.name}/{name}"
        stream, params, records, context = read_lane_files(case)
        assert replay(stream, params) == (records, context)
        print(f"case {case.name}: regenerates and replays", flush=True)


# fixed against float

@pytest.mark.parametrize("snr", ["mid", "high"])
def test_fixed_agrees_with_float(snr):
    from model.agreement import run_level
    result = run_level(snr, wells=128, blocks=3, seed=21)
    assert len(result["pairs"]) > 900
    assert result["agreement"] >= 0.995, f"{snr}: {100 * result['agreement']:.3f}%"
    print(f"{snr}: {len(result['pairs'])} pairs, {100 * result['agreement']:.3f}% agree", flush=True)


def test_emission_scale_matches_float():
    from model.floating import FloatLane
    from model.params import COST_SCALE
    fp = model_for("mid")
    q = quantize(fp)
    fixed, floating = FixedLane(q), FloatLane(fp)
    rng = np.random.default_rng(2)
    samples = rng.integers(20, 80, (64, 16, 2))
    baseline = np.tile(np.asarray(q["init_baseline"]), (16, 1))
    gain = np.full(16, q["init_gain"])
    exact = fixed.emissions(samples, fixed.class_means(baseline, gain)) / COST_SCALE
    means = floating.class_means(baseline / 256.0, gain / 4096.0)
    ideal = floating.emissions(samples.astype(float), means) - floating.log_norm.min()
    inside = exact < 1023 / COST_SCALE
    error = np.abs(exact - ideal)[inside]
    assert inside.mean() > 0.2 and error.max() < 0.1, f"largest error {error.max():.3f} nats"

    # float emission is the negative log of the bivariate normal density
    d = samples[0, 0] - means[0, 2]
    cov = fp.cov[2]
    density = np.exp(-0.5 * d @ np.linalg.inv(cov) @ d) / (2 * np.pi * np.sqrt(np.linalg.det(cov)))
    assert abs(floating.emissions(samples[:1, :1].astype(float), means[:1])[0, 0, 2] + np.log(density)) < 1e-9
    print(f"emission: {inside.sum()} unsaturated values within {error.max():.3f} nats", flush=True)

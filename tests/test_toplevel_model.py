"""Top-level model tests"""

import inspect
import json
import sys
import tempfile
import time
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import lanevec, toplevel  # noqa: E402
from model.condition import (DEFAULT_K, Settings, condition, preimage, random_offsets,  # noqa: E402
                             raw_words, words_raw)
from model.fixed import (BLOCK_COMMIT, BLOCK_FRAMES, FLAG_FAULT,  # noqa: E402
                         FLAG_OVERRUN, FLAG_TRUNCATED, GROUP_WELLS, FixedLane,
                         pack_contexts, unpack_record)
from model.params import model_for, params_from_hex, quantize  # noqa: E402
from model.traces import generate  # noqa: E402

BANKS = {snr: [quantize(model_for(snr, bank=b)) for b in (0, 1)] for snr in ("low", "mid")}


def conditioned_by_definition(raw, offsets, k, shift):
    """One well at a time, in plain integers, as the frame conditioning section reads."""
    v = [int(raw[c]) - int(offsets[c]) for c in range(2)]
    x = []
    for c in range(2):
        y = int(k[c][0]) * v[0] + int(k[c][1]) * v[1]
        assert -(1 << 31) <= y < (1 << 31)
        r = 0 if shift == 0 else 1 << (shift - 1)
        x.append(min(max((y + r) >> shift, 0), 255))
    return x


def frames_of(samples, valid):
    return {number: samples[number] for number in range(len(samples)) if valid[number]}


def plateau_traces(snr, wells, frames, seed, plateaus):
    """Random traces, except that each plateau well is quiet around its one pulse."""
    q = BANKS[snr][0]
    samples = generate(snr, wells, frames, seed).samples
    for well, start, end, dye in plateaus:
        samples[:, well] = np.asarray(q["init_baseline"]) // 256
        samples[start:end + 1, well] = np.rint((np.asarray(q["init_baseline"]) + q["mu"][dye]) / 256)
    return samples


# conditioning

def test_condition_matches_definition():
    rng = np.random.default_rng(21)
    cols = 6
    for trial in range(40):
        shift = [0, 1, 14, 18, 31][trial % 5] if trial < 10 else int(rng.integers(0, 32))
        k = rng.integers(-(1 << 15), 1 << 15, size=(2, 2))
        if trial % 7 == 0:
            k = np.array([[-(1 << 15), (1 << 15) - 1], [(1 << 15) - 1, -(1 << 15)]])
        offsets = rng.integers(0, 4096, size=(cols, 2))
        offsets[0] = (4095, 0)
        raw = rng.integers(0, 4096, size=(3, cols * 2, 2))
        raw[0, 0] = (0, 4095)
        raw[0, 1] = (4095, 4095)
        got = condition(raw, Settings(offsets, k, shift))
        for frame in range(raw.shape[0]):
            for well in range(raw.shape[1]):
                expected = conditioned_by_definition(raw[frame, well], offsets[well % cols], k, shift)
                assert got[frame, well].tolist() == expected, (trial, frame, well)


def test_raw_word_layout():
    raw = np.array([[[0x123, 0xABC], [0xFFF, 0x000]]])
    words = raw_words(raw)
    assert words.tolist() == [[0xABC123, 0x000FFF]]
    assert np.array_equal(words_raw(words), raw)


def test_preimage_round_trip():
    traces = generate("high", 384, 64, 9)
    settings = [
        Settings(random_offsets(192, 16, 240, 1), DEFAULT_K, 18),
        Settings(random_offsets(192, 0, 400, 2), [[18000, -1500], [-1000, 17000]], 18),
        Settings(random_offsets(192, 0, 2000, 3), [[16384, 0], [0, 16384]], 18),
        Settings(random_offsets(192, 0, 3000, 4), [[16384, 0], [0, 16384]], 14),
        Settings(random_offsets(192, 0, 500, 5), [[1, 0], [0, 1]], 0),
    ]
    for setting in settings:
        raw = preimage(traces.samples, setting)
        assert raw.dtype == np.uint16 and raw.max() <= 4095
        assert np.array_equal(condition(raw, setting), traces.samples)

    # every pair of 8-bit values, at the extreme offsets the default is meant for
    pairs = np.stack(np.meshgrid(np.arange(256), np.arange(256), indexing="ij"), axis=-1)
    pairs = pairs.reshape(-1, 1, 2).astype(np.uint8)
    for offset in (0, 400):
        setting = Settings(np.full((1, 2), offset), DEFAULT_K, 18)
        assert np.array_equal(condition(preimage(pairs, setting), setting), pairs)


def test_preimage_refuses_what_has_none():
    coarse = Settings(np.zeros((1, 2)), [[16384, 0], [0, 16384]], 0)
    try:
        preimage(np.full((1, 1, 2), 5, dtype=np.uint8), coarse)
    except ValueError as error:
        assert "no raw value" in str(error)
    else:
        raise AssertionError("a target without a preimage was accepted")


# lanes against the lane vector generator

def test_lanes_match_lane_vectors():
    snr, wells, blocks, seed = "low", 128, 4, 5
    invalid = [5, 100, 101] + list(range(192, 320))
    span = BLOCK_COMMIT * blocks + BLOCK_FRAMES - BLOCK_COMMIT
    valid = np.ones(span, dtype=bool)
    valid[invalid] = False
    faults = {b for b in range(blocks) if not valid[BLOCK_COMMIT * b:BLOCK_COMMIT * b + BLOCK_FRAMES].all()}
    vectors = lanevec.build(snr, wells, blocks, seed, invalid=invalid, context_invalid=True,
                            restarts=[(3, 1), (6, 3)], faults=faults, bank1_from=3)
    result = toplevel.run(frames_of(vectors["traces"].samples, valid), 128, 1, BANKS[snr],
                          [0, 0, 0, 1], blocks=blocks, restarts=[(1, 48), (3, 96)])
    assert [info.decoded for info in result.blocks] == [True] * 4
    assert [info.fault for info in result.blocks] == [True, True, True, True]

    # replay the lane input group by group through decode_group
    lanes = [FixedLane(q) for q in BANKS[snr]]
    expected = [[] for _ in range(2)]
    stream = vectors["lane_in"]
    group_words = 8 + 64 + 1024
    assert len(stream) == blocks * (wells // GROUP_WELLS) * group_words
    for start in range(0, len(stream), group_words):
        words = [word for _, word in stream[start:start + group_words]]
        header = {"block": words[0], "first_well": words[1] & 0x3FFFF, "bank": (words[1] >> 18) & 1,
                  "context_valid": bool(words[1] >> 24 & 1), "restart": bool(words[1] >> 25 & 1),
                  "fault": bool(words[1] >> 26 & 1),
                  "valid_mask": sum(words[2 + i] << (32 * i) for i in range(4))}
        sample_words = np.array(words[72:], dtype=np.int64).reshape(BLOCK_FRAMES, GROUP_WELLS // 2)
        samples = np.zeros((BLOCK_FRAMES, GROUP_WELLS, 2), dtype=np.int64)
        for half in range(2):
            samples[:, half::2, 0] = (sample_words >> (16 * half)) & 0xFF
            samples[:, half::2, 1] = (sample_words >> (16 * half + 8)) & 0xFF
        decoded = lanes[header["bank"]].decode_group(header, words[8:72], samples)
        lane = int(toplevel.lane_of(header["first_well"]))
        expected[lane].extend(record.word() for record in decoded.records)

    for lane in range(2):
        assert result.lanes[lane] == expected[lane], f"lane {lane}"
        from_vectors = [r.word() for r in vectors["records"] if toplevel.lane_of(r.well) == lane]
        assert result.lanes[lane] == from_vectors, f"lane {lane} against records.hex"
    assert sum(len(words) for words in result.lanes) == len(vectors["records"]) > 500

    # compare every written-back context
    context_words = []
    for block in range(blocks):
        packed = pack_contexts(result.contexts[block])
        for lo in range(0, wells, GROUP_WELLS):
            context_words.extend([lo, block])
            for word in packed[lo:lo + GROUP_WELLS]:
                context_words.extend((word >> (32 * i)) & 0xFFFFFFFF for i in range(4))
    assert context_words == vectors["context"]


def test_lane_split_follows_tile_columns():
    assert toplevel.lane_of(np.array([0, 15, 16, 31, 32, 63, 64, 95, 96])).tolist() == \
        [0, 0, 0, 0, 1, 1, 0, 0, 1]


# empty blocks and restarts

def test_open_pulse_closed_by_empty_block():
    wells, blocks = 64, 5
    span = BLOCK_COMMIT * blocks + BLOCK_FRAMES - BLOCK_COMMIT
    samples = plateau_traces("mid", wells, span, 4, [(5, 80, 150, 1)])
    valid = np.ones(span, dtype=bool)
    valid[96:320] = False
    result = toplevel.run(frames_of(samples, valid), 64, 1, BANKS["mid"], [0] * blocks, blocks=blocks)

    # one empty block is decoded and the second is skipped
    assert [info.decoded for info in result.blocks] == [True, True, False, True, True]
    assert 2 not in result.contexts
    closing = [r for r in result.records if r.well == 5 and r.start == 80]
    assert len(closing) == 1
    record = closing[0]
    assert (record.block, record.end) == (1, 95)
    assert record.flags & FLAG_TRUNCATED and record.flags & FLAG_FAULT
    assert not any(r.block == 2 for r in result.records)

    # block 3 starts from the context that block 1 wrote
    lane = FixedLane(BANKS["mid"][0])
    direct = lane.decode_block(3, np.arange(wells), result.contexts[1], samples[288:416] * valid[288:416, None, None],
                               valid[288:416], fault=True)
    assert sorted(r.word() for r in direct.records) == sorted(r.word() for r in result.records if r.block == 3)
    assert all(np.array_equal(direct.context[name], result.contexts[3][name]) for name in direct.context)


def test_skipped_first_block_keeps_context_unread():
    wells, blocks = 64, 3
    span = BLOCK_COMMIT * blocks + BLOCK_FRAMES - BLOCK_COMMIT
    samples = generate("mid", wells, span, 8).samples
    valid = np.ones(span, dtype=bool)
    valid[:128] = False
    result = toplevel.run(frames_of(samples, valid), 64, 1, BANKS["mid"], [0] * blocks, blocks=blocks)
    assert [(info.decoded, info.context_valid) for info in result.blocks] == \
        [(False, False), (True, False), (True, True)]


def test_restart_closes_open_pulse():
    wells, blocks = 128, 3
    span = BLOCK_COMMIT * blocks + BLOCK_FRAMES - BLOCK_COMMIT
    samples = plateau_traces("mid", wells, span, 6, [(20, 70, 140, 0), (40, 70, 140, 0)])
    valid = np.ones(span, dtype=bool)
    result = toplevel.run(frames_of(samples, valid), 128, 1, BANKS["mid"], [0] * blocks, blocks=blocks,
                          restarts=[(1, 16)])
    assert result.blocks[1].restarts == [16]

    # the marked group closes its pulse before frame 96 as an overrun
    marked = [r for r in result.records if r.well == 20 and r.start == 70]
    assert len(marked) == 1
    assert (marked[0].block, marked[0].end) == (1, 95)
    assert marked[0].flags & FLAG_OVERRUN and marked[0].flags & FLAG_TRUNCATED
    assert any(r.well == 20 and r.start == 96 and r.block == 1 for r in result.records)
    assert sum(1 for r in result.records if r.flags & FLAG_OVERRUN) == \
        sum(1 for r in result.records if r.block == 1 and r.event == -1)
    assert all(16 <= r.well < 32 for r in result.records if r.flags & FLAG_OVERRUN)

    # the unmarked group keeps its pulse whole
    unmarked = [r for r in result.records if r.well == 40]
    assert [(r.block, r.start, r.end, r.flags) for r in unmarked] == [(1, 70, 140, 0)]
    assert toplevel.lane_of(20) == 0 and toplevel.lane_of(40) == 1
    assert any(unpack_record(word)["flags"] & FLAG_OVERRUN for word in result.lanes[0])
    assert not any(unpack_record(word)["flags"] & FLAG_OVERRUN for word in result.lanes[1])


def test_overrun_skips_group_then_restarts():
    wells, blocks = 64, 4
    span = BLOCK_COMMIT * blocks + BLOCK_FRAMES - BLOCK_COMMIT
    samples = plateau_traces("mid", wells, span, 7, [(20, 70, 250, 0)])
    valid = np.ones(span, dtype=bool)
    result = toplevel.run(frames_of(samples, valid), 64, 1, BANKS["mid"], [0] * blocks, blocks=blocks,
                          skipped=[(1, 16)], restarts=[(2, 16)])
    assert result.blocks[1].skipped == [16]
    assert not any(r.block == 1 and 16 <= r.well < 32 for r in result.records)
    assert any(r.block == 1 and r.well < 16 for r in result.records)
    for name, values in result.contexts[1].items():
        assert np.array_equal(values[16:32], result.contexts[0][name][16:32]), name
    tracked = [(r.block, r.start, r.end, r.flags) for r in result.records if r.well == 20]
    assert tracked == [(2, 70, 191, FLAG_OVERRUN | FLAG_TRUNCATED), (2, 192, 250, FLAG_TRUNCATED)]


def test_bank_eighth_case_needs_each_bank_of_the_last_state(tmp_path):
    case = json.loads((ROOT / "tests" / "cases" / "top" / "bank_eighth.json").read_text())
    toplevel.generate_files(case["spec"], tmp_path, log=lambda text: None)
    sets = [0, 1, 1, 0, 0, 0, 0]
    expected = toplevel.replay(tmp_path, banks=sets)
    set0 = params_from_hex((tmp_path / "params.hex").read_text().split()[0])

    # decode set 1 with set 0's costs on the edges of the last chain state
    def faulty(q):
        lane = FixedLane(q)
        if np.array_equal(q["t_start"], set0["t_start"]):
            return lane
        last = lane.graph.chain_len - 1
        t_start = np.array(q["t_start"], dtype=np.int64)
        t_start[:, last] = set0["t_start"][:, last]
        lane.costs = lane.graph.cost_table(q["t_stay"], t_start, set0["t_ext"], set0["t_end"])
        return lane

    wrong = toplevel.replay(tmp_path, banks=sets, lane_class=faulty)
    differ = len(set(expected.words()) ^ set(wrong.words()))
    print(f"bank_eighth: {len(expected.words())} records, {differ} differ with set 0's last-state costs in set 1",
          flush=True)
    assert differ > 50


# files, the command line and replay

SPEC = {
    "seed": 3, "snr": "mid", "cols": 192, "rows": 4, "frames": 500,
    "conditioning": [{}, {"from_frame": 200, "offsets": {"low": 0, "high": 400},
                          "k": [[18000, -1500], [-1000, 17000]], "shift": 18}],
    "sensor": {"dropped": [130], "aborted": [250], "stopped": [[300, 4]]},
    "restart": [[2, 64]], "bank_switches": [[3, 1]],
    "long": [[100, 150, 250, 2]],
}


def test_command_line_and_replay(tmp_path):
    import json
    spec_path = tmp_path / "spec.json"
    spec_path.write_text(json.dumps(SPEC))
    out = tmp_path / "out"
    began = time.monotonic()
    assert toplevel.main(["--spec", str(spec_path), "--out", str(out)]) == 0
    elapsed = time.monotonic() - began
    print(f"generated 768 wells x 500 frames in {elapsed:.1f} s")
    assert elapsed < 30

    # check the file formats
    lines = (out / "raw.hex").read_text().splitlines()
    assert len(lines) == 500
    assert all(len(line.split()) == 768 and all(len(w) == 6 for w in line.split()) for line in lines[:3])
    expected = (out / "expected_records.hex").read_text().split()
    assert all(len(word) == 32 for word in expected)
    keys = [(unpack_record(int(w, 16))["well"], unpack_record(int(w, 16))["start"]) for w in expected]
    assert keys == sorted(keys)
    lane_words = [w for lane in range(2) for w in (out / f"expected_lane{lane}.hex").read_text().split()]
    assert sorted(lane_words) == sorted(expected)
    committed = toplevel.read_committed(out / "committed.txt")
    assert [n for n, v in enumerate(committed) if v is None] == [130, 250, 300, 301, 302, 303]
    meta = json.loads((out / "meta.json").read_text())
    assert meta["records"] == len(expected) and meta["blocks"] == 7
    assert [info["bank"] for info in meta["block_info"]] == [0, 0, 0, 1, 1, 1, 1]

    # raw.hex conditions back to the traces
    stimulus = toplevel.make_stimulus(toplevel.load_spec(SPEC))
    raw = toplevel.read_raw(out / "raw.hex")
    settings, segments = toplevel.read_cond(out)
    in_force = toplevel.settings_of_frames(segments, 500)
    for index, setting in enumerate(settings):
        chosen = in_force == index
        assert np.array_equal(condition(raw[chosen], setting), stimulus["traces"].samples[chosen])

    # replay of the nominal map gives the same records
    again = toplevel.replay(out)
    assert [f"{w:032x}" for w in again.words()] == expected

    # a stop one frame longer than planned shifts every later frame number
    observed = committed[:300] + [None] * 5 + list(range(304, 500))
    shifted = toplevel.replay(out, committed=observed)
    assert shifted.words() != again.words()
    assert max(r.start for r in shifted.records) > max(r.start for r in again.records)

    # the command line replays with observed banks and no restart
    observed_path = tmp_path / "observed.txt"
    toplevel.write_committed(observed_path, observed)
    replayed = tmp_path / "replay"
    assert toplevel.main(["--replay", str(out), "--committed", str(observed_path), "--banks",
                          "0,0,1,1,1,1,1", "--restart", "", "--out", str(replayed)]) == 0
    direct = toplevel.replay(out, committed=observed, banks=[0, 0, 1, 1, 1, 1, 1], restarts=[])
    assert (replayed / "expected_records.hex").read_text().split() == [f"{w:032x}" for w in direct.words()]
    assert not any(r.flags & FLAG_OVERRUN for r in direct.records)
    summary = json.loads((replayed / "replay.json").read_text())
    assert [info["bank"] for info in summary["block_info"]] == [0, 0, 1, 1, 1, 1, 1]


def test_spec_errors():
    cases = [
        (dict(SPEC, colour=1), "unknown spec keys"),
        (dict(SPEC, cols=128), "multiple of 192"),
        (dict(SPEC, bank_switches=[[1, 2]]), "bank 0 or 1"),
        (dict(SPEC, conditioning=[{"from_frame": 5}]), "start at frame 0"),
        ({k: v for k, v in SPEC.items() if k != "seed"}, "lacks seed"),
    ]
    for spec, message in cases:
        try:
            toplevel.load_spec(spec)
        except ValueError as error:
            assert message in str(error), (message, str(error))
        else:
            raise AssertionError(f"spec accepted, expected {message}")
    try:
        toplevel.run({}, 64, 1, BANKS["mid"], [0, 0], blocks=2, restarts=[(0, 8)])
    except ValueError as error:
        assert "first well of a group" in str(error)
    else:
        raise AssertionError("a restart inside a group was accepted")


def test_pulse_rate_setting():
    # the long-run mean follows the setting, and the default is unchanged
    traces = generate("mid", 64, 20000, 5, rate=20)
    rate = len(traces.pulses) / (64 * 20000) * 500
    assert abs(rate - 20) < 0.3, rate
    assert np.array_equal(generate("mid", 64, 200, 3).samples, generate("mid", 64, 200, 3, rate=None).samples)
    assert toplevel.load_spec(dict(SPEC, rate=20))["rate"] == 20.0
    for bad in (0, -1):
        try:
            toplevel.load_spec(dict(SPEC, rate=bad))
        except ValueError as error:
            assert "rate must be positive" in str(error)
        else:
            raise AssertionError(f"rate {bad} accepted")
    try:
        generate("mid", 16, 100, 1, rate=200)
    except ValueError as error:
        assert "no time at baseline" in str(error)
    else:
        raise AssertionError("a rate above one pulse per cycle was accepted")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        print(f"{name} ...", flush=True)
        try:
            with tempfile.TemporaryDirectory() as directory:
                arguments = {"tmp_path": Path(directory)} if "tmp_path" in inspect.signature(test).parameters else {}
                test(**arguments)
            passed += 1
            print(f"{name} passed", flush=True)
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"{name} FAILED", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

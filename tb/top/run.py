#!/usr/bin/env python3
"""Top-level testbench runner"""

import argparse
import bisect
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))

from model.fixed import BLOCK_COMMIT, BLOCK_FRAMES  # noqa: E402
from model.hmm import CHAIN_LEN  # noqa: E402
from model.params import chain_of_params  # noqa: E402
from model.toplevel import replay  # noqa: E402
from tb.top import net_checks  # noqa: E402

# Sets that run side by side need their own folder (TOP_BUILD), because the
# cases of one set are rebuilt and rewritten under the same names by another
BUILD = ROOT / os.environ.get("TOP_BUILD", "build/top_tb")
CASES = ROOT / "tests" / "cases" / "top"
SETS = {
    "ci": ["baseline", "sensor_fault", "pause_ignored"],
    "release": ["baseline", "sdram_stall", "sensor_stop", "sensor_fault", "sensor_reset", "overrun",
                "domain_resets", "link_load", "reset_sensor", "reset_sdram", "reset_eth", "reset_det",
                "bank_switch", "trace_parts", "relearn_raise", "relearn_drop",
                "bank_eighth", "restore_bit_off", "reset_eth_fifo", "pause_short", "pause_max", "pause_ignored",
                "link_overload", "arp_echo", "calib_tables", "overflow_status", "reset_sdram_group",
                "reset_eth_trace"],
}
LATENCY_FRAMES = 500
FRAME_RATE = 500
WORST_RATE = 20
WIRE_OVERHEAD = 16 + 8 + 20 + 14 + 4 + 8 + 12
LINK_WINDOW_PS = 200_000_000
GROUP_WORDS = 8 + 64 + 1024
DOMAINS = ["sensor", "sdram", "eth", "det"]
CLOCK_KEYS = ("osc_ppm", "osc_wander_ppm", "osc_wander_us", "sensor_ppm", "sensor_wander_ppm", "sensor_wander_us")
MODELS = ["tb/models/ecp5_sim.sv", "tb/models/ecp5_ebr_sim.sv", "tb/models/ecp5_oddr_sim.sv",
          "tb/models/ecp5_pll_sim.sv", "tb/models/sensor_tx.sv", "tb/models/sdram_model.sv",
          "tb/models/spi_master.sv", "tb/models/rgmii_rx.sv", "tb/top/crossing_checks.sv"]


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)
        return ok


def say(text):
    print(text, flush=True)


def sources(extra_rtl):
    listed = subprocess.run(["tb/top/sources.sh"], cwd=ROOT, capture_output=True, text=True, check=True)
    rtl = listed.stdout.split()
    replaced = {Path(name).name: name for name in extra_rtl}
    rtl = [replaced.pop(Path(name).name, name) for name in rtl]
    if replaced:
        raise SystemExit(f"--rtl names no file of the design: {sorted(replaced)}")
    return rtl + MODELS + ["tb/top/tb_top.sv"]


def build(name, defines, extra_rtl, parameters=()):
    obj = BUILD / name
    obj.mkdir(parents=True, exist_ok=True)
    files = sources(extra_rtl)
    command = ["verilator", "--binary", "--timing", "-j", os.environ.get("TOP_JOBS", "8"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--top-module", "tb_top", "-Mdir", str(obj),
               "-o", "tb_top", "-DCROSSING_CHECKS", f"-DPC_CHAIN_LEN={CHAIN_LEN}"] + [f"-D{d}" for d in defines] + \
              [f"-G{key}={value}" for key, value in parameters] + files
    say(f"build {name}: verilator, {len(files)} files, chains of {CHAIN_LEN}")
    log = obj / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        say("\n".join(errors[:20]) or f"build failed, see {log}")
        return None
    return obj / "tb_top"


def parse_received(path):
    out = {"period_ps": None, "frames": {}, "records": [], "status": [], "end": None, "marks": [], "trace": [],
           "clocks": None}
    for line in path.read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        kind = parts[0]
        if kind == "P":
            out["period_ps"] = int(parts[2])
        elif kind == "F":
            out["frames"][int(parts[1])] = (int(parts[2]), int(parts[3]))
        elif kind == "R":
            out["records"].append({"lane": int(parts[1]), "index": int(parts[2]), "time": int(parts[3]),
                                   "word": int(parts[4], 16)})
        elif kind == "S":
            out["status"].append({"block": int(parts[1]), "time": int(parts[2]), "items": int(parts[3]),
                                  "flags": int(parts[4], 16), "words": [int(w, 16) for w in parts[5:]]})
        elif kind == "T":
            out["trace"].append({"frame": int(parts[1]), "stimulus": int(parts[2]), "time": int(parts[3]),
                                 "items": int(parts[4]), "flags": int(parts[5], 16),
                                 "part": int(parts[6]) if len(parts) > 6 else 0,
                                 "entry": int(parts[7]) if len(parts) > 7 else 480 * int(parts[6]) if len(parts) > 6 else 0})
        elif kind == "M":
            out["marks"].append(parts[1:])
        elif kind == "C":
            out["clocks"] = (float(parts[1]), float(parts[2]))
        elif kind == "B":
            out.setdefault("flips", []).append((int(parts[1]), int(parts[2])))
        elif kind == "X":
            out.setdefault("popped", []).append((int(parts[2]), int(parts[3], 16)))
        elif kind == "Y":
            out.setdefault("pushed", []).append((int(parts[2]), int(parts[3], 16)))
        elif kind == "E":
            out["end"] = int(parts[1])
    return out


def record_fields(word):
    return {"start": word >> 96 & 0xFFFFFFFF, "well": word >> 72 & 0x3FFFF, "flags": word >> 68 & 0xF,
            "label": word >> 64 & 0x3, "width": word >> 48 & 0xFFF}


def by_well(words):
    wells = {}
    for word in words:
        wells.setdefault(record_fields(word)["well"], []).append(word)
    return wells


def compare_records(tally, expected_words, received, label, loose=None):
    """Per well, the records must equal the model's in frame order. A well in
    loose is compared only over records that end before its frame limit."""
    loose = loose or {}
    expected = by_well(expected_words)
    got = by_well([r["word"] for r in received])

    def early(words, limit):
        return [w for w in words if record_fields(w)["start"] + record_fields(w)["width"] <= limit]

    wrong = []
    for well in sorted(set(expected) | set(got)):
        want, have = expected.get(well, []), got.get(well, [])
        if well in loose:
            want, have = early(want, loose[well]), early(have, loose[well])
        if want != have:
            wrong.append((well, want, have))
    for well, want, have in wrong[:5]:
        say(f"  well {well}: expected {len(want)} records, got {len(have)}")
        for e, g in zip(want + [None] * 4, have + [None] * 4):
            if e != g:
                say(f"    first difference: expected {e and f'{e:032x}'} {e and record_fields(e)}")
                say(f"                      received {g and f'{g:032x}'} {g and record_fields(g)}")
                break
    text = f" ({len(loose)} wells of abandoned groups compared before the abandon only)" if loose else ""
    tally.check(not wrong, f"{label}: {len(received)} records against {len(expected_words)} expected, "
                           f"{len(wrong)} wells differ{text}")
    return not wrong


def frame_period(run):
    """The sensor's frame period as sent, the median start-to-start time of
    consecutive frames, because the sensor clock is offset and wanders."""
    frames = run["frames"]
    steps = sorted(frames[n + 1][0] - frames[n][0] for n in frames if n + 1 in frames)
    return steps[len(steps) // 2] if steps else run["period_ps"]


def check_latency(tally, run, frame0_ps, committed=None):
    """With committed, the end of a record's last frame is the end at the pins
    of the last frame sent under that number or below it, because a change of
    the frame period breaks the even spacing of the numbers."""
    period = frame_period(run)
    worst = 0
    late = []
    ends = None
    if committed:
        ends = list(itertools.accumulate(
            (run["frames"][index][1] if index is not None and index in run["frames"] else 0 for index in committed),
            max))
    for record in run["records"]:
        fields = record_fields(record["word"])
        last = fields["start"] + fields["width"] - 1
        if ends is not None:
            due = ends[min(last, len(ends) - 1)]
        else:
            due = frame0_ps + (last + 1) * period
        latency = record["time"] - due
        worst = max(worst, latency)
        if latency > LATENCY_FRAMES * period:
            late.append((fields, latency))
    for fields, latency in late[:3]:
        say(f"  late record: well {fields['well']} frames {fields['start']}..+{fields['width']}: "
            f"{latency / period:.1f} frame periods")
    tally.check(run["records"] and not late, f"latency: worst {worst / period:.1f} frame periods, limit {LATENCY_FRAMES}, "
                          f"{len(late)} records late")


def clock_arguments(bench):
    """Oscillator and sensor clock offsets and wander of a case, as plusargs."""
    clocks = bench.get("clocks", {})
    unknown = set(clocks) - set(CLOCK_KEYS)
    if unknown:
        raise SystemExit(f"unknown clock settings {sorted(unknown)}")
    if clocks:
        say("clocks: " + ", ".join(f"{key} {value}" for key, value in clocks.items()))
    return [f"+{key}={int(value)}" for key, value in clocks.items()]


def check_clocks(tally, run, clocks, name):
    """Where a case keeps the sensor on one side of the oscillator for its
    whole length, the measured mean offset must lie on that side too."""
    if not clocks:
        return
    if not tally.check(run["clocks"] is not None, f"{name}: clock rates measured"):
        return
    osc, link = run["clocks"]
    relative = clocks.get("sensor_ppm", 0) - clocks.get("osc_ppm", 0)
    swing = abs(clocks.get("sensor_wander_ppm", 0)) + abs(clocks.get("osc_wander_ppm", 0))
    if abs(relative) > swing:
        side = "fast" if relative > 0 else "slow"
        tally.check((link - osc > 0) == (relative > 0),
                    f"{name}: sensor {side} against the oscillator for the whole case, "
                    f"{relative - swing:+d} to {relative + swing:+d} ppm set, mean {link - osc:+.1f} ppm measured")
    else:
        say(f"{name}: sensor against the oscillator {relative - swing:+d} to {relative + swing:+d} ppm set, "
            f"mean {link - osc:+.1f} ppm measured")


def run_case(name, binary, tally, options):
    case = json.loads((CASES / f"{name}.json").read_text())
    out = BUILD / "cases" / name
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    spec = case["spec"]
    bench = case.get("bench", {})
    (out / "spec.json").write_text(json.dumps(spec, indent=1) + "\n")

    # stimulus and nominal expectation from the reference model
    say(f"== {name}: {case.get('title', '')}")
    result = subprocess.run([sys.executable, "-m", "model.toplevel", "--spec", str(out / "spec.json"),
                             "--out", str(out / "stim")], cwd=ROOT, capture_output=True, text=True)
    if not tally.check(result.returncode == 0, f"{name}: reference model wrote the stimulus"):
        say(result.stdout[-2000:] + result.stderr[-2000:])
        return
    meta = json.loads((out / "stim" / "meta.json").read_text())
    say(f"{name}: {meta['frames']} frames, {meta['blocks']} blocks, {meta['records']} records expected")

    # simulate
    arguments = [str(binary), f"+dir={out / 'stim'}", f"+out={out}", f"+case={bench.get('case', name)}",
                 f"+frames={spec['frames']}", f"+period={bench.get('period', 400)}",
                 f"+blocks={meta['blocks']}"] + [f"+{key}={value}" for key, value in bench.get("args", {}).items()]

    # pass the chain length of the model's parameter banks for the bench to compare
    model_chain = chain_of_params((out / "stim" / "params.hex").read_text().split()[0])
    arguments.append(f"+model_chain_len={model_chain}")
    arguments += clock_arguments(bench)
    for index, (line, frame, slot) in enumerate(bench.get("switches", [])):
        arguments += [f"+bank_set{index}={line}", f"+bank_frame{index}={frame}", f"+bank_slot{index}={slot}"]
    held = bench.get("held")
    if held:
        arguments += [f"+held_domain={DOMAINS.index(held['domain'])}", f"+held_frame={held['frame']}"]
    if options.seed is not None:
        arguments.append(f"+verilator+seed+{options.seed}")

    # line-buffer the simulator, so its progress shows while it runs
    if shutil.which("stdbuf"):
        arguments = ["stdbuf", "-oL"] + arguments
    start = time.time()
    lines = []
    try:
        with subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              errors="replace") as process:
            for line in process.stdout:
                lines.append(line)
                if line.startswith("[") or "violation" in line or "rgmii_rx" in line or "sdram" in line:
                    print("  " + line, end="", flush=True)
                if time.time() - start > options.timeout:
                    process.kill()
                    lines.append("TIMEOUT\n")
                    break
            process.wait()
    except OSError as error:
        lines.append(f"cannot run {binary}: {error}\n")
    (out / "sim.log").write_text("".join(lines))
    closing = [line for line in lines if re.match(r"^\d+ passed, \d+ failed$", line.strip())]
    if not closing:
        tally.check(False, f"{name}: simulation ended without a result line ({lines[-1].strip() if lines else 'no output'})")
        return
    sim_passed, sim_failed = (int(n) for n in re.findall(r"\d+", closing[-1]))
    tally.passed += sim_passed
    tally.failed += sim_failed
    say(f"{name}: bench checks {sim_passed} passed, {sim_failed} failed, {time.time() - start:.0f} s")

    run = parse_received(out / "received.txt")
    if not tally.check(run["end"] is not None and 0 in run["frames"], f"{name}: run log complete"):
        return
    frame0 = run["frames"][0][0]

    # status datagrams, one per block, in order
    blocks = [entry["block"] for entry in run["status"]]
    tally.check(blocks == list(range(len(blocks))) and len(blocks) >= meta["blocks"],
                f"{name}: status datagrams for blocks {blocks[:3]}..{blocks[-3:]}, {meta['blocks']} needed")

    # the frames the image committed, as its status datagrams count them
    statuses = [status_fields(entry) for entry in run["status"]]
    for status in statuses:
        say(f"  status of block {status['block']}: {status['valid']} valid, fault {status['fault']}, "
            f"overrun {status['overrun']}, bank {status['bank']}, skipped {status['skipped']}, "
            f"cut {status['cut']}, dropped {status['dropped_words']}/{status['dropped_status']}")
    nominal = json_committed(out / "stim" / "committed.txt")
    held = (bench.get("held") or {}).get("domain")
    derived = bench.get("derived_map")
    if derived == "resets":
        fits, how = derived_reset_map(run, nominal, spec)
    elif derived == "period":
        fits, how = period_change_map(run, nominal, spec)
    elif derived == "sensor":
        fits, how = sensor_loss_map(run, nominal, spec)
    elif derived == "restore":
        fits, how = restore_map(run, nominal, spec)
    elif held == "sdram":
        fits, how = sdram_reset_maps(run, nominal, meta["wells"])
    elif mark_time(run, "reset", "sdram") is not None:
        fits, how = sdram_reset_maps(run, nominal, meta["wells"], bench.get("loss_events", []), asserted_mark="reset")
    else:
        fits, how = committed_frames(run, nominal, bench.get("loss_events", []))
    run["committed_from_status"] = bool(fits)
    tally.check(bool(fits), f"{name}: {how}")
    restarts, _ = restarts_from(run, meta["wells"])
    if restarts:
        say(f"{name}: {len(restarts)} groups restart after an abandon")
    banks = bank_contents(tally, run, statuses, name)

    # Where several frame maps fit the counts, the one whose records match is
    # taken. A group that restarts in block b was skipped in block b - 1.
    received = sorted(record["word"] for record in run["records"])
    for fit in fits or [{"committed": nominal, "lost": ""}]:
        committed = fit["committed"]

        def decode(extra=()):
            groups = restarts + list(extra)
            return replay(out / "stim", committed=committed, blocks=len(statuses) or None, banks=banks,
                          restarts=groups,
                          skipped=[(block - 1, well) for block, well in groups] + fit.get("skipped", []),
                          context_invalid=fit.get("context_invalid"), forgotten=fit.get("forgotten", ()),
                          log=None)

        # record the drop checks only for the frame map that is kept
        drops, drop_checks = [], []
        if not held and not derived and bench.get("compare", True) and any(status["overrun"] for status in statuses):
            drops = overrun_drops(drop_checks, run, statuses, meta["wells"], decode, name)
        expected = decode(drops)
        if sorted(expected.words()) == received:
            if len(fits) > 1:
                say(f"{name}: records match the frame map that loses {fit['lost']}")
            break
    for ok, text in drop_checks:
        tally.check(ok, text)
    if derived == "resets":
        compare_domain_resets(tally, out / "stim", run, statuses, fits[0] if fits else None, banks, restarts, name)
    elif held == "det":
        groups = [(block + 1, first) for block in {s["block"] for s in statuses if s["overrun"]}
                  for first in range(0, meta["wells"], 16)]
        lost = replay(out / "stim", committed=committed, blocks=len(statuses) or None, banks=banks,
                      restarts=groups, skipped=[(block - 1, well) for block, well in groups], log=None)
        compare_across_det_reset(tally, expected, lost, run["records"], statuses, name)
    elif held == "sdram":
        compare_across_sdram_reset(tally, expected, fit if fits else None, run, statuses, name)
    elif held == "eth" or mark_time(run, "reset", "eth") is not None:
        expected_words = eth_reset_losses(tally, run, expected.words(), name, bench.get("records_held", 0))
        compare_records(tally, expected_words, run["records"], name)
    elif bench.get("compare", True):
        compare_records(tally, expected.words(), run["records"], name)
    else:
        say(f"{name}: records not compared, see the case description")
    if held:
        check_held_flags(tally, run, statuses, nominal, held, name)
    check_latency(tally, run, frame0, committed if derived == "period" and fits else None)
    check_clocks(tally, run, bench.get("clocks", {}), name)
    if bench.get("switches"):
        check_bank_switches(tally, run, statuses, name)
    for check in bench.get("checks", []):
        case_check(check, tally, run, committed, spec, name)


def bank_contents(tally, run, statuses, name):
    """The parameter set that each block was decoded with. The bench fills
    bank 1 with set 1 and bank 0 with set 0 before the run, and every apply
    in mid-run fills the inactive bank, which the next released block uses.
    So each change of bank between consecutive status datagrams takes the set
    of the next apply."""
    if not statuses:
        return None
    applies = [int(mark[1]) for mark in run["marks"] if mark[0] == "apply"]
    contents = [0, 1]
    sets, previous, taken = [], 0, 0
    for status in statuses:
        if status["bank"] != previous and taken < len(applies):
            contents[status["bank"]] = applies[taken]
            taken += 1
        previous = status["bank"]
        sets.append(contents[status["bank"]])
    if applies:
        tally.check(taken == len(applies), f"{name}: {len(applies)} applies in mid-run, {taken} bank changes "
                                           f"in the status datagrams, sets per block {sets}")
    return sets


def check_bank_switches(tally, run, statuses, name):
    """Each bank change takes effect at the first block released after
    param_bank changed. Block k is released when the last sample of frame
    96k + 127 is committed, which is taken as the end of that frame at the
    pins. A change closer than 4 us to a release cannot be placed by this
    rule and fails."""
    guard = 4_000_000
    flips = run.get("flips", [])
    banks = {status["block"]: status["bank"] for status in statuses}
    if not tally.check(bool(flips), f"{name}: param_bank changes logged ({len(flips)})"):
        return
    for bank, when in flips:
        releases = [(block, run["frames"][BLOCK_COMMIT * block + BLOCK_FRAMES - 1][1])
                    for block in sorted(banks) if BLOCK_COMMIT * block + BLOCK_FRAMES - 1 in run["frames"]]
        after = [block for block, end in releases if end > when]
        near = [block for block, end in releases if abs(end - when) < guard]
        first = after[0] if after else None
        where = "no later release" if first is None else (
            f"{(run['frames'][BLOCK_COMMIT * first + BLOCK_FRAMES - 1][1] - when) / 1e6:.1f} us before the "
            f"release of block {first}")
        tally.check(first is not None and not near and banks.get(first) == bank and banks.get(first - 1, 1 - bank) != bank,
                    f"{name}: param_bank {bank} at {when // 1000} ns, {where}: block {first} bank "
                    f"{banks.get(first)}, block {None if first is None else first - 1} bank "
                    f"{None if first is None else banks.get(first - 1)}")


def mark_times(run, kind, what=None):
    """Times of the marks of a kind, in log order."""
    return [int(mark[-1]) for mark in run["marks"] if mark[0] == kind and (what is None or mark[1] == what)]


def mark_time(run, kind, what=None):
    """Time of the first mark of a kind, or None."""
    times = mark_times(run, kind, what)
    return times[0] if times else None


def last_mark_time(run, kind, what=None):
    """Time of the last mark of a kind, or None."""
    times = mark_times(run, kind, what)
    return times[-1] if times else None


def released_before(run, when):
    """Blocks whose status datagram arrived before a time."""
    return [entry["block"] for entry in run["status"] if entry["time"] < when]


def check_held_flags(tally, run, statuses, nominal, domain, name):
    """Status flags of the blocks around a held domain reset. A det reset
    abandons the block whose groups the lanes lost, and nothing else. A
    sensor or sdram reset flags the blocks that lost frames, and only blocks
    released after the reset. An eth reset changes no flag."""
    start = mark_time(run, "reset", domain)
    if not tally.check(start is not None and mark_time(run, "released", domain) is not None,
                       f"{name}: {domain} reset requested, held and released"):
        return
    before = set(released_before(run, start))
    counts = block_counts(nominal, len(statuses))
    usual = {status["block"] for status, count in zip(statuses, counts) if count < BLOCK_FRAMES}
    faulted = {status["block"] for status in statuses if status["fault"]}
    abandoned = {status["block"] for status in statuses if status["overrun"]}
    if domain == "det":
        tally.check(len(abandoned) == 1 and not before & abandoned,
                    f"{name}: block {sorted(abandoned)} abandoned for the groups lost in the reset, "
                    f"released after it")
    else:
        tally.check(not abandoned, f"{name}: no block abandoned ({sorted(abandoned)})")
    if domain in ("det", "eth"):
        tally.check(faulted == usual, f"{name}: fault flags {sorted(faulted)} only where the stimulus ends "
                                      f"({sorted(usual)})")
    else:
        extra = faulted - usual
        tally.check(extra and not before & extra,
                    f"{name}: blocks {sorted(extra)} flagged for frames lost in the reset, all released after it")


def compare_across_det_reset(tally, nominal, lost, received, statuses, name, dropped=frozenset()):
    """Records around a det reset. The groups that the lanes held at the reset
    are lost for the abandoned block and restart in the next one, and the
    others are decoded as usual. Each group of 16 wells must equal one of the
    two outcomes: the nominal records, or the nominal records that end before
    the abandoned block followed by the records of a restart in the block
    after it. The restarted groups' records of the abandoned block itself are
    not compared."""
    abandoned = [status["block"] for status in statuses if status["overrun"]]
    if not tally.check(len(abandoned) == 1, f"{name}: one abandoned block to place the det reset ({abandoned})"):
        return
    first, after = BLOCK_COMMIT * abandoned[0], BLOCK_COMMIT * (abandoned[0] + 1)
    want_nominal = by_well([word for word in nominal.words() if word not in dropped])
    want_lost = by_well([word for word in lost.words() if word not in dropped])
    got = by_well([record["word"] for record in received])
    outcome = {"nominal": 0, "restarted": 0, "neither": 0}
    wrong = []
    for group in range(0, nominal.wells, 16):
        wells = range(group, group + 16)
        if all(want_nominal.get(w, []) == got.get(w, []) for w in wells):
            outcome["nominal"] += 1
            continue
        early = [[x for x in got.get(w, []) if record_fields(x)["start"] + record_fields(x)["width"] <= first]
                 == [x for x in want_nominal.get(w, []) if record_fields(x)["start"] + record_fields(x)["width"] <= first]
                 for w in wells]
        late = [[x for x in got.get(w, []) if record_fields(x)["start"] >= after]
                == [x for x in want_lost.get(w, []) if record_fields(x)["start"] >= after] for w in wells]
        if all(early) and all(late):
            outcome["restarted"] += 1
        else:
            outcome["neither"] += 1
            wrong.append(group)
    tally.check(not wrong and outcome["restarted"] > 0,
                f"{name}: {outcome['nominal']} groups decoded as usual, {outcome['restarted']} restarted after "
                f"block {abandoned[0]}, {outcome['neither']} neither (first wells {wrong[:4]})")


def eth_reset_losses(tally, run, expected_words, name, held_least=0):
    """Records lost to an eth reset, as the specification gives them: those
    that had entered a record FIFO before the eth crossings closed and had not
    reached the host. Every record written into a FIFO after the close must
    arrive, none that sat in a FIFO when the reset was asserted may arrive,
    and a record written before the close arrives before the release or never.
    With held_least, the FIFOs must hold at least that many records at the
    assertion."""
    close = next((int(mark[-1]) for mark in run["marks"] if mark[:2] == ["close", "eth"]), None)
    asserted, lifted = mark_time(run, "asserted", "eth"), mark_time(run, "lifted", "eth")
    popped, pushed = run.get("popped", []), run.get("pushed", [])
    if not tally.check(None not in (close, asserted, lifted) and popped and pushed,
                       f"{name}: eth close, reset and release times and record FIFO logs present"):
        return expected_words
    arrival = {}
    for record in run["records"]:
        arrival.setdefault(record["word"], record["time"])
    before = {word for time_ps, word in pushed if time_ps < close}
    after = {word for time_ps, word in pushed if time_ps >= close}
    in_fifo = before - {word for time_ps, word in popped if time_ps < asserted}
    lost = (before | after) - set(arrival)
    missing = after - set(arrival)
    flushed = in_fifo & set(arrival)
    late = {word for word in before if word in arrival and arrival[word] >= lifted}
    tally.check(not missing and not flushed and not late and len(in_fifo) >= held_least,
                f"{name}: {len(lost)} records lost to the eth reset, all written before the close; "
                f"{len(in_fifo)} in a record FIFO at the reset ({held_least} or more wanted), {len(flushed)} of them "
                f"arrived; {len(missing)} written after the close missing; {len(late)} from before the close "
                f"arrived after the release")
    return [word for word in expected_words if word not in lost]


def compare_across_sdram_reset(tally, expected, fit, run, statuses, name):
    """Records around an sdram reset, compared bit for bit on both sides of the
    first block released after it. Block numbers must continue across the reset,
    because only power-up and run start restart frame numbers."""
    blocks = [status["block"] for status in statuses]
    tally.check(blocks == list(range(len(blocks))),
                f"{name}: block numbers continue across the sdram reset ({blocks})")
    if not tally.check(fit is not None, f"{name}: records compared against a frame map of the sdram reset"):
        return
    first_after, numbered = fit["forgotten"][0]
    boundary = BLOCK_COMMIT * first_after
    say(f"{name}: block {first_after} is the first released after the reset, frames before {numbered} "
        f"are invalid to it and later blocks, and its groups read no context")

    def ends_before(word):
        fields = record_fields(word)
        return fields["start"] + fields["width"] <= boundary

    got = run["records"]
    compare_records(tally, [w for w in expected.words() if ends_before(w)],
                    [r for r in got if ends_before(r["word"])], f"{name} before frame {boundary}")
    compare_records(tally, [w for w in expected.words() if not ends_before(w)],
                    [r for r in got if not ends_before(r["word"])], f"{name} from frame {boundary}")


def cut_groups(run, blocks, wells):
    """Groups of the blocks released before an sdram reset that the lanes
    did not take whole before the sdram crossings closed. The reset cuts the
    group that a lane is taking in and the slices never send the rest, so
    none of them is decoded in its block."""
    close = next((int(mark[-1]) for mark in run["marks"] if mark[:2] == ["close", "sdram"]), None)
    whole = {(int(lane), int(block), int(well)) for lane, block, well, words, when in marks_of(run, "group_in")
             if int(words) == GROUP_WORDS and close is not None and int(when) < close}
    groups = wells // 32
    return [(block, lane_group_wells(lane, group)) for block in range(blocks) for lane in (0, 1)
            for group in range(groups) if (lane, block, lane_group_wells(lane, group)) not in whole]


def sdram_reset_maps(run, nominal, wells, events=(), asserted_mark="held"):
    """Frame maps of an sdram reset that agree with every status count.
    The planner forgets the valid history at the reset, so a block released
    after it sees every frame numbered before the first frame committed after
    it as invalid, while a block released earlier keeps its mask. That first
    frame is searched from the frame in progress when the reset is asserted to
    15 frames after the one in progress at its release. Where the case has
    loss events of its own, each of their maps is tried with every such first
    frame. An sdram reset that is not held is timed from its request, which
    comes a little before the reset itself."""
    statuses = [status_fields(entry) for entry in run["status"]]
    asserted, released = mark_time(run, asserted_mark, "sdram"), mark_time(run, "released", "sdram")
    if not statuses or asserted is None or released is None:
        return [], "no status datagram or no sdram reset marks in the run log"
    frames = run["frames"]

    def in_progress(when):
        return max((n for n, (start, _) in frames.items() if start <= when), default=0)

    # A block is released when its last frame resolves, after the frame has
    # ended. A reset within a few microseconds of such an end cannot be placed.
    def released_after(block):
        last = BLOCK_COMMIT * block + BLOCK_FRAMES - 1
        return last not in frames or frames[last][1] > asserted

    wanted = [status["valid"] for status in statuses]
    first_after = next((k for k in range(len(wanted)) if released_after(k)), len(wanted))
    reset_frame, release_frame = in_progress(asserted), in_progress(released)
    fits = []
    for lost_map, lost in loss_maps(nominal, events):
        for numbered in range(reset_frame, release_frame + 16):
            committed = [None if reset_frame <= n < numbered else index for n, index in enumerate(lost_map)]
            forgotten = [(first_after, numbered)]
            seen = [(fit["committed"], fit["forgotten"]) for fit in fits]
            if block_counts(committed, len(wanted), forgotten) == wanted and (committed, forgotten) not in seen:
                fits.append({"committed": committed, "forgotten": forgotten, "context_invalid": [0, first_after],
                             "skipped": cut_groups(run, first_after, wells),
                             "lost": ", ".join(filter(None, [lost, f"frames {reset_frame} to {numbered - 1}"]))})
    say(f"  sdram reset asserted in frame {reset_frame}, released in frame {release_frame}, "
        f"first block released after it {first_after}")
    if fits:
        return fits, (f"frame map of the sdram reset agrees with every status count "
                      f"({len(fits)} fit, first valid frame after the reset {fits[0]['forgotten'][0][1]})")
    counts = block_counts(nominal, len(wanted), [(first_after, release_frame)])
    differ = [(block, want, count) for block, (want, count) in enumerate(zip(wanted, counts)) if want != count]
    return [], (f"no sdram reset frame map fits the status counts, first blocks differing from a restart "
                f"at frame {release_frame} (block, image, model): {differ[:3]}")


# Sensor and sdram resets, as the specification's frames lost to a domain
# reset give them. The tap load and the common slip search take the
# specification's figures, which the observed alignment must agree with.
TAP_LOAD_SCLK = (1032, 1100)
SLIP_SLOTS = (2, 14)


def frame_lines(run, spec, frame):
    """Slot time and the first and last DATA slot times of each line of a frame as sent."""
    per_line, rows = spec["cols"] // 3, spec["rows"]
    start, end = run["frames"][frame]
    slot = (end - start) / (1 + rows * per_line + 2 * (rows - 1))
    lines = [(start + (1 + row * (per_line + 2)) * slot, start + (1 + row * (per_line + 2) + per_line) * slot)
             for row in range(rows)]
    return slot, lines


def marks_of(run, kind):
    return [mark[1:] for mark in run["marks"] if mark[0] == kind]


def first_fs_after(run, when):
    """The first FS that the receiver decodes after a time, as the frame
    that carried it and the time it was decoded, or None when an FS was
    decoded at that very time."""
    seen = sorted(int(mark[0]) for mark in marks_of(run, "fs_seen"))
    if when in seen:
        return None
    later = [time_ps for time_ps in seen if time_ps > when]
    if not later:
        return None
    frame = max(n for n, (start, _) in run["frames"].items() if start <= later[0])
    return frame, later[0]


def slip_frame_predicted(run, spec, lifted, first_lost):
    """The frame whose DATA slots serve the common slip search, from the
    specification's tap load time and slip search length alone, or None when
    these figures leave two frames possible."""
    frames = run["frames"]
    slot = frame_lines(run, spec, first_lost - 1)[0]
    earliest = lifted + TAP_LOAD_SCLK[0] * slot / 3
    latest = lifted + TAP_LOAD_SCLK[1] * slot / 3
    possible = definite = None
    for n in sorted(f for f in frames if f >= first_lost):
        lines = frame_lines(run, spec, n)[1]
        if possible is None and any(last - SLIP_SLOTS[0] * slot > earliest for _, last in lines):
            possible = n
        if any(last - SLIP_SLOTS[1] * slot >= latest for _, last in lines):
            definite = n
            break
    return definite if possible == definite else None


def sensor_reset_loss(run, spec):
    """Frames lost to a sensor reset. A frame is kept when its PIX_FRAME_END
    has left both pixel queues before the sensor crossings close. Every later
    frame is lost up to the first FS that the receiver decodes after it is
    aligned again, whose frame is the first that can be committed. Where the
    close cuts a frame, a start that one slice took and the other lost must
    reach the planner before the other slice's next start, or the start lists
    can lose more frames."""
    close = next((mark for mark in run["marks"] if mark[:2] == ["close", "sensor"]), None)

    # a held reset may be repeated, and only the last release leads to the alignment that counts
    lifted = last_mark_time(run, "lifted", "sensor")
    if close is None or lifted is None:
        return None, "no close or release of the sensor reset in the run log"
    closed = int(close[-1])
    frames = run["frames"]
    ends = {side: [int(mark[1]) for mark in marks_of(run, "end_out") if int(mark[0]) == side] for side in (0, 1)}

    def left_both(n):
        return all(any(frames[n][1] <= when < closed for when in ends[side]) for side in (0, 1))

    before = max(n for n, (start, _) in frames.items() if start < closed)
    first_lost = before + 1 if frames[before][1] < closed and left_both(before) else before
    if not left_both(first_lost - 1):
        return None, f"frame {first_lost - 1} had not left both pixel queues at the close either"
    cut = first_lost == before and frames[before][1] > closed

    # a start that one slice alone took from the cut frame on
    if cut:
        origin = frames[before][0]
        starts = {side: sorted(((int(mark[1]), int(mark[2])) for mark in marks_of(run, "start_in")
                                if int(mark[0]) == side and int(mark[2]) >= origin), key=lambda item: item[1])
                  for side in (0, 1)}
        for side in (0, 1):
            other = 1 - side
            alone = {sequence for sequence, _ in starts[side]} - {sequence for sequence, _ in starts[other]}
            for sequence in sorted(alone):
                when = min(w for q, w in starts[side] if q == sequence)
                if starts[other] and starts[other][0][1] < when:
                    return None, (f"slice {other} lost the start of sequence {sequence} and its next start reached "
                                  f"the planner first, so the start lists may lose more frames")

    # the frame in which the receiver was aligned again, the one before the first FS it decodes
    aligned = [int(mark[0]) for mark in marks_of(run, "aligned") if int(mark[0]) > lifted]
    if not aligned:
        return None, "receiver not aligned again after the sensor release"
    checked = first_fs_after(run, aligned[0])
    if checked is None:
        return None, "no FS decoded after the alignment, or one in the same cycle"
    last_lost = checked[0] - 1
    predicted = slip_frame_predicted(run, spec, lifted, first_lost)
    if predicted is not None and predicted != last_lost:
        return None, (f"aligned in frame {last_lost}, but the tap load and slip search figures give frame "
                      f"{predicted}")
    where = "inside frame" if cut else "after the end of frame"
    return list(range(first_lost, last_lost + 1)), (
        f"sensor crossings closed {where} {before}, {first_lost - 1} the last frame out of both pixel queues, "
        f"aligned {(aligned[0] - lifted) / 1e3:.0f} ns after the release in frame {last_lost} "
        f"({'as' if predicted is not None else 'which'} the tap load and slip search figures "
        f"{'give' if predicted is not None else 'leave open'})")


# The sweep after an sdram release, in ctrl cycles before the group count,
# as the specification derives it
SWEEP_CYCLES = 17
CTRL_PS = 20_000


def sdram_reset_loss(run, spec):
    """The first frame that blocks released after an sdram reset can hold,
    the frame in progress at the reset and the first block released after it.
    The planner takes the reset while the sdram crossings are closed, so a
    block released before the close keeps its mask. The first frame whose
    start both slices bring to the planner after its sweep is the first valid
    one, and a frame that only one slice brings after the sweep cannot be
    placed. The sweep must end 17 + GROUPS ctrl cycles after the release."""
    close = next((int(mark[-1]) for mark in run["marks"] if mark[:2] == ["close", "sdram"]), None)
    lifted = mark_time(run, "lifted", "sdram")
    if close is None or lifted is None:
        return None, "no close or release of the sdram reset in the run log"
    frames = run["frames"]
    swept = min((int(mark[0]) for mark in marks_of(run, "swept") if int(mark[0]) > lifted), default=None)
    if swept is None:
        return None, "no end of the planner's sweep after the sdram release"
    groups = 2 * spec["cols"] * spec["rows"] // 64
    osc = run["clocks"][0] if run.get("clocks") else 0.0
    due = (SWEEP_CYCLES + groups) * CTRL_PS / (1 + 1e-6 * osc)
    if abs(swept - lifted - due) > CTRL_PS / 2:
        return None, (f"sweep over {(swept - lifted) / 1e3:.0f} ns after the sdram release, "
                      f"{SWEEP_CYCLES} + {groups} ctrl cycles give {due / 1e3:.0f} ns")

    def frame_at(when):
        return max(n for n, (start, _) in frames.items() if start <= when)

    firsts = []
    for side in (0, 1):
        times = [int(mark[2]) for mark in marks_of(run, "start_in") if int(mark[0]) == side and int(mark[2]) > swept]
        if not times:
            return None, f"slice {side} brought no start after the sweep"
        firsts.append(frame_at(times[0]))
    if firsts[0] != firsts[1]:
        return None, f"the first starts after the sweep are of frames {firsts}, one per slice"
    numbered = firsts[0]
    in_progress = frame_at(close)
    releases = [int(mark[0]) for mark in marks_of(run, "block_release") if int(mark[1]) < close]
    first_after = max(releases, default=0)
    return (in_progress, numbered, first_after), (
        f"sdram crossings closed in frame {in_progress}, sweep over {(swept - lifted) / 1e3:.0f} ns after the "
        f"release, frame {numbered} the first started after it, block {first_after} the first released after "
        f"the close")


def sensor_loss_map(run, nominal, spec):
    """The frame map of a sensor reset alone, from its logged events."""
    lost, text = sensor_reset_loss(run, spec)
    say(f"  sensor reset: {text}")
    if lost is None:
        return [], "frames lost to the sensor reset cannot be decided from its events"
    committed = [None if n in lost else index for n, index in enumerate(nominal)]
    statuses = [status_fields(entry) for entry in run["status"]]
    wanted = [status["valid"] for status in statuses]
    counts = block_counts(committed, len(wanted))
    if counts != wanted:
        return [], f"frames {lost[0]} to {lost[-1]} lost to the sensor reset give valid counts {counts}, status words give {wanted}"
    return ([{"committed": committed, "lost": f"frames {lost[0]} to {lost[-1]}", "first_lost": lost[0]}],
            f"frame map of the sensor reset agrees with every status count (frames {lost[0]} to {lost[-1]} lost)")


def derived_reset_map(run, nominal, spec):
    """The frame map of the sensor and sdram resets from their logged times,
    which must then agree with every status count."""
    statuses = [status_fields(entry) for entry in run["status"]]
    wanted = [status["valid"] for status in statuses]
    lost, sensor_text = sensor_reset_loss(run, spec)
    placed, sdram_text = sdram_reset_loss(run, spec)
    say(f"  sensor reset: {sensor_text}")
    say(f"  sdram reset: {sdram_text}")
    if lost is None or placed is None:
        return [], "frame map of the domain resets cannot be decided from their times"
    in_progress, numbered, first_after = placed
    committed = [None if n in lost or in_progress <= n < numbered else index for n, index in enumerate(nominal)]
    forgotten = [(first_after, numbered)]
    counts = block_counts(committed, len(wanted), forgotten)
    text = f"frames {lost[0]} to {lost[-1]} lost to the sensor reset, frames before {numbered} to the sdram reset"
    if counts != wanted:
        return [], f"derived frame map ({text}) gives valid counts {counts}, status words give {wanted}"
    return ([{"committed": committed, "forgotten": forgotten, "context_invalid": [0, first_after], "lost": text,
              "first_lost": lost[0]}],
            f"derived frame map agrees with every status count ({text})")


def compare_domain_resets(tally, stim, run, statuses, fit, banks, restarts, name):
    """Records across the four resets of domain_resets. Records that end
    before the first frame lost to the sensor reset must equal the nominal
    ones. After that, every group must follow the det reset rule, with the
    records that the eth reset took on their way left out."""
    if not tally.check(fit is not None, f"{name}: records compared against the frame map derived from the reset times"):
        return
    abandoned = [status["block"] for status in statuses if status["overrun"]]
    det_at = mark_time(run, "asserted", "det")
    if not tally.check(len(abandoned) == 1 and det_at is not None and abandoned[0] not in released_before(run, det_at),
                       f"{name}: block {abandoned} abandoned for the det reset, released after it"):
        return
    common = dict(committed=fit["committed"], blocks=len(statuses), banks=banks, forgotten=fit["forgotten"], log=None)
    nominal = replay(stim, restarts=restarts, skipped=[(block - 1, well) for block, well in restarts],
                     context_invalid=fit["context_invalid"], **common)

    # A group lost in a block that read no context has written none back, so
    # its restart in the next block finds no context either
    invalid = list(fit["context_invalid"])
    if abandoned[0] in invalid:
        invalid.append(abandoned[0] + 1)
    groups = restarts + [(abandoned[0] + 1, first) for first in range(0, nominal.wells, 16)]
    lost = replay(stim, restarts=groups, skipped=[(block - 1, well) for block, well in groups],
                  context_invalid=invalid, **common)

    # records taken by the eth reset
    words = nominal.words()
    kept = eth_reset_losses(tally, run, words, name)
    dropped = frozenset(words) - frozenset(kept)

    # before the first loss, then every group
    boundary = fit["first_lost"]

    def ends_before(word):
        fields = record_fields(word)
        return fields["start"] + fields["width"] <= boundary

    compare_records(tally, [word for word in kept if ends_before(word)],
                    [record for record in run["records"] if ends_before(record["word"])],
                    f"{name} before frame {boundary}")
    compare_across_det_reset(tally, nominal, lost, run["records"], statuses, name, dropped)


# Watchdog of the planner around a change of the frame period, as the corner
# turn chapter gives it. Times are in picoseconds at the pins.
OFF_PERIOD = 1 / 8
PAIR_TOLERANCE = 1 / 16
DEADLINE_PERIODS = 1.5
DEADLINE_GUARD = 0.02


def period_change_map(run, nominal, spec):
    """Frame numbers around a change of the frame period, with the frames of
    the sensor reset that comes with it left out. Each start that arrives is
    numbered one above the last number, plus one for every deadline that
    passed before it. A deadline is 1.5 learned periods after the previous
    start, and every further one a period later. Two intervals in a row more
    than 1/8 off the period that agree within 1/16 of the first teach their
    mean. A start within 2% of a period of a deadline cannot be placed."""
    changes = [mark for mark in run["marks"] if mark[0] == "period"]
    if not changes:
        return [], "no period change in the run log"
    first_new = int(changes[0][1])
    lost = []
    if mark_time(run, "lifted", "sensor") is not None:
        lost, text = sensor_reset_loss(run, spec)
        say(f"  sensor reset: {text}")
        if lost is None:
            return [], "frames lost to the sensor reset cannot be decided"
    frames = run["frames"]
    steps = sorted(frames[n + 1][0] - frames[n][0] for n in range(first_new - 1) if n + 1 in frames and n in frames)
    period = steps[len(steps) // 2]

    # number every start that arrives from the last one at the old period
    anchor = first_new - 1
    committed = list(nominal[:anchor + 1])
    previous, number, pair, relearned = frames[anchor][0], anchor, None, []
    for frame in sorted(n for n in frames if n > anchor and n not in lost):
        arrival = frames[frame][0]
        interval = arrival - previous
        deadline = previous + DEADLINE_PERIODS * period
        number += 1
        while arrival > deadline:
            if arrival - deadline < DEADLINE_GUARD * period:
                return [], f"frame {frame} starts within 2% of a period after a watchdog deadline"
            committed.append(None)
            number += 1
            deadline += period
        if deadline - arrival < DEADLINE_GUARD * period:
            return [], f"frame {frame} starts within 2% of a period before a watchdog deadline"
        committed.append(frame)
        off = abs(interval - period) > OFF_PERIOD * period
        if off and pair is not None and abs(interval - pair) <= PAIR_TOLERANCE * pair:
            period, pair = (interval + pair) / 2, None
            relearned.append(frame)
        else:
            pair = interval if off else None
        previous = arrival
    missing = [n for n in range(anchor, len(committed)) if committed[n] is None]
    run["period_relearned"] = relearned
    run["period_first_new"] = first_new
    run["period_lost"] = lost or []

    # the map must give every block its status count
    statuses = [status_fields(entry) for entry in run["status"]]
    wanted = [status["valid"] for status in statuses]
    counts = block_counts(committed, len(wanted))
    text = (f"period {frames[first_new][0] - frames[first_new - 1][0] if first_new in frames else 0} ps from "
            f"frame {first_new}, frames {lost[:1]}..{lost[-1:]} lost to the sensor reset, numbers {missing} "
            f"missing, relearned at frames {relearned}")
    if counts != wanted:
        return [], f"frame map of the period change ({text}) gives valid counts {counts}, status words give {wanted}"
    return [{"committed": committed, "lost": text}], f"frame map of the period change agrees with every status count ({text})"


def check_relearn(check, tally, run, committed, name):
    """Calling resumes within ten frames of the release, and the period
    register holds the new period once it has been learned."""
    first_new = run.get("period_first_new")
    if not tally.check(first_new is not None and run.get("committed_from_status"),
                       f"{name}: frame map of the period change found"):
        return
    released = mark_time(run, "lifted", "sensor")
    after = min((n for n, (start, _) in run["frames"].items() if released is not None and start > released),
                default=first_new)
    kept = sorted(index for index in committed if index is not None and index >= first_new - 1 and index >= after)
    first = kept[0] if kept else None
    limit = after + check.get("within", 10)
    tally.check(first is not None and first <= limit,
                f"{name}: frame {first} the first committed at the new period, {after} the first to start after "
                f"the release, limit {limit}")
    readings = [mark for mark in run["marks"] if mark[0] == "period_reg"]
    new_slots = check["period"]
    cycles, relearns = (int(readings[-1][1]), int(readings[-1][2])) if readings else (0, 0)
    tally.check(abs(cycles - new_slots) <= 0.01 * new_slots and relearns >= 1 and run.get("period_relearned"),
                f"{name}: period register {cycles} ctrl cycles for {new_slots} slots, {relearns} relearns counted, "
                f"relearned at frames {run.get('period_relearned')}")


def restore_map(run, nominal, spec):
    """Frames lost to a clock stop whose restore is realigned on the first FS.
    The frames sent before the receiver is aligned again are lost. The first
    FS that the receiver decodes after that alignment is checked, and its
    frame is dropped when a lane is one bit off. The receiver must then be
    aligned again before the next FS, whose frame is the first that can be
    committed."""
    back = mark_time(run, "clock_back")
    moved = [mark for mark in run["marks"] if mark[0] == "lane_moved"]
    aligned = sorted(int(mark[1]) for mark in run["marks"] if mark[0] == "aligned")
    if back is None:
        return [], "no return of the sensor clock in the run log"
    frames = run["frames"]
    after = [when for when in aligned if when > back]
    if not after:
        return [], "receiver not aligned again after the clock returned"
    first_sent = min(n for n, (start, _) in frames.items() if start > back - frame_period(run))
    checked = first_fs_after(run, after[0])
    if checked is None:
        return [], "no FS decoded after the alignment, or one in the same cycle"
    first_kept = checked[0]
    if moved:
        following = first_fs_after(run, checked[1] + 1)
        again = [when for when in after[1:] if following is not None and checked[1] < when < following[1]]
        if not again:
            return [], f"not aligned again between the FS of frame {checked[0]} and the next one"
        first_kept = following[0]
    lost = list(range(first_sent, first_kept))
    committed = [None if n in lost else index for n, index in enumerate(nominal)]
    statuses = [status_fields(entry) for entry in run["status"]]
    wanted = [status["valid"] for status in statuses]
    counts = block_counts(committed, len(wanted))
    text = (f"clock back {(frames[first_sent][0] - back) / 1e3:+.0f} ns from frame {first_sent}, aligned "
            f"{(after[0] - frames[checked[0] - 1][0]) / 1e3:.0f} ns into frame {checked[0] - 1}, first FS checked in "
            f"frame {checked[0]}, frames {first_sent} to {first_kept - 1} lost")
    if counts != wanted:
        return [], f"frame map of the restore ({text}) gives valid counts {counts}, status words give {wanted}"
    return [{"committed": committed, "lost": text}], f"frame map of the restore agrees with every status count ({text})"


def check_realign(check, tally, run, name):
    """One realignment on the first FS, of the moved lanes only, and no eye scan."""
    readings = [mark for mark in run["marks"] if mark[0] == "realign"]
    if not tally.check(bool(readings), f"{name}: realignment register read"):
        return
    count, lanes, scans = (int(value) for value in readings[-1][1:4])
    tally.check(count == 1 and lanes == check["lanes"] and scans == 0,
                f"{name}: {count} realignment of lanes {lanes:06b} ({check['lanes']:06b} expected), "
                f"{scans} eye scans")


def json_committed(path):
    return [None if line.strip() == "-" else int(line) for line in Path(path).read_text().splitlines()]


def status_fields(entry):
    words = entry["words"] + [0] * (4 - len(entry["words"]))
    return {"block": words[0], "valid": words[1] & 0xFF, "fault": words[1] >> 8 & 1,
            "overrun": words[1] >> 9 & 1, "empty": words[1] >> 10 & 1, "context_only": words[1] >> 11 & 1,
            "bank": words[1] >> 12 & 1, "skipped": [words[1] >> 16 & 0x3FFF, words[2] & 0x3FFF],
            "cut": words[2] >> 16, "dropped_words": words[3] & 0xFFFF, "dropped_status": words[3] >> 16}


def block_counts(committed, blocks, forgotten=()):
    """Valid frames of each block. A pair (block, frame) of forgotten makes
    every frame before that frame invalid from that block on."""
    counts = []
    for block in range(blocks):
        first = BLOCK_COMMIT * block
        since = max([numbered for after, numbered in forgotten if block >= after], default=0)
        counts.append(sum(1 for n in range(max(first, since), first + BLOCK_FRAMES)
                          if n < len(committed) and committed[n] is not None))
    return counts


def loss_maps(nominal, events):
    """The nominal map with each choice of lost runs that the loss events
    allow, and a note of the frames each choice loses."""
    events = [event if isinstance(event, list) else [event, event, 15] for event in events]
    choices = [[]]
    for first, last, most in events:
        choices = [choice + [(start, extra)] for choice in choices
                   for start in range(first, last + 1) for extra in range(most + 1)]
    for choice in choices:
        committed = list(nominal)
        for start, extra in choice:
            for n in range(start, start + extra):
                if n < len(committed):
                    committed[n] = None
        yield committed, ", ".join(f"{extra} from frame {start}" for start, extra in choice if extra)


def committed_frames(run, nominal, events):
    """The frames the image committed: the nominal map with up to 15 more frames
    lost after each loss event, chosen so that every block's valid count agrees
    with its status datagram. An event [first, last, most] lets the lost run
    start anywhere from frame first to frame last and take up to most frames.
    Every map that fits is returned, first the one with the earliest starts."""
    statuses = [status_fields(entry) for entry in run["status"]]
    if not statuses:
        return [], "no status datagram"
    wanted = [status["valid"] for status in statuses]
    blocks = len(wanted)
    fits = []
    for committed, lost in loss_maps(nominal, events):
        if block_counts(committed, blocks) == wanted and committed not in [fit["committed"] for fit in fits]:
            fits.append({"committed": committed, "lost": lost})
    if fits:
        return fits, (f"frame map agrees with every status count ({len(fits)} maps fit"
                      f"{', first loses ' + fits[0]['lost'] if fits[0]['lost'] else ''})")
    counts = block_counts(nominal, blocks)
    differ = [(status["block"], want, count) for status, want, count in zip(statuses, wanted, counts)
              if want != count]
    return [], f"no frame map fits the status counts, first block differing (block, image, nominal): {differ[:3]}"


def restarts_from(run, wells):
    """Groups skipped by an abandon restart in the next block of their lane."""
    groups = wells // 32
    restarts, skipped_wells = [], {}
    for entry in run["status"]:
        status = status_fields(entry)
        for lane in (0, 1):
            for group in range(groups - status["skipped"][lane], groups):
                first = 32 * (2 * (group // 2) + lane) + 16 * (group % 2)
                restarts.append((status["block"] + 1, first))
                skipped_wells.setdefault(status["block"], set()).update(range(first, first + 16))
    return restarts, skipped_wells


def lane_group_wells(lane, group):
    return 32 * (2 * (group // 2) + lane) + 16 * (group % 2)


def overrun_drops(checks, run, statuses, wells, decode, name):
    """Groups that a slice dropped by its overwrite check. Such a group is not
    decoded in its block and restarts in the next one, as a skipped group
    does, but no status counts it. A slice executes its groups in order and
    its written frame only grows, so in each abandoned block the dropped
    groups of a lane are the last ones it was sent, just below the lane's
    skipped groups. Their number per block is searched so that every group's
    records match and the numbers add up to register 0x0009."""
    groups = wells // 32
    abandoned = [status["block"] for status in statuses if status["overrun"]]
    skipped = {status["block"]: status["skipped"] for status in statuses}
    counts = [mark for mark in run["marks"] if mark[0] == "group_drops"]
    checks.append((bool(counts) and len(abandoned) <= 4,
                   f"{name}: groups dropped on overrun read from the corner turn, {len(abandoned)} abandoned blocks"))
    if not checks[-1][0]:
        return []
    dropped = [int(counts[-1][1]), int(counts[-1][2])]

    # decode once for every set of abandoned blocks that a group can leave
    outcomes = {}
    for size in range(len(abandoned) + 1):
        for chosen in itertools.combinations(abandoned, size):
            extra = [(block + 1, lane_group_wells(lane, group)) for block in chosen
                     for lane in (0, 1) for group in range(groups)]
            outcomes[frozenset(chosen)] = by_well(decode(extra).words())
    got = by_well([record["word"] for record in run["records"]])

    # search each lane for the drops per block that match every group
    drops, text = [], []
    for lane in (0, 1):
        ranges = [range(groups - skipped[block][lane] + 1) for block in abandoned]
        best, matching = None, 0
        for counts_per_block in itertools.product(*ranges):
            if sum(counts_per_block) != dropped[lane]:
                continue
            wrong = 0
            for group in range(groups):
                left = frozenset(block for block, count in zip(abandoned, counts_per_block)
                                 if group >= groups - skipped[block][lane] - count)
                first = lane_group_wells(lane, group)
                want = outcomes[left]
                wrong += any(want.get(well, []) != got.get(well, []) for well in range(first, first + 16))
            matching += wrong == 0
            if best is None or wrong < best[0]:
                best = (wrong, counts_per_block)
        if best is None:
            checks.append((False, f"{name}: lane {lane} dropped {dropped[lane]} groups, more than the abandoned "
                                  f"blocks {abandoned} held"))
            continue
        wrong, counts_per_block = best
        for block, count in zip(abandoned, counts_per_block):
            drops += [(block + 1, lane_group_wells(lane, group))
                      for group in range(groups - skipped[block][lane] - count, groups - skipped[block][lane])]
        text.append(f"lane {lane} {dropped[lane]} ({', '.join(map(str, counts_per_block))})")
        checks.append((wrong == 0 and matching == 1,
                       f"{name}: lane {lane} drops {dropped[lane]} groups, {list(counts_per_block)} in blocks "
                       f"{abandoned}, {wrong} groups differ, {matching} ways to place the drops match"))
    say(f"{name}: groups dropped by the slices, per abandoned block: {'; '.join(text)}")
    return drops


def case_check(check, tally, run, committed, spec, name):
    kind = check["kind"]
    if kind == "resume":
        # the sensor side: the first frame after the fault that came back in a trace datagram
        fault = check["frame"]
        limit = fault + 1 + check.get("within", 10)
        seen = sorted(entry["stimulus"] for entry in run["trace"] if entry["stimulus"] > fault)
        first = seen[0] if seen else None
        tally.check(first is not None and first <= limit,
                    f"{name}: trace datagrams resumed with frame {first} after the fault at frame {fault}, "
                    f"limit {limit}")

        # the image: the first frame after the fault that it committed, from its status
        if run.get("committed_from_status"):
            good = [n for n, index in enumerate(committed) if index is not None and n > fault]
            first = good[0] if good else None
            tally.check(first is not None and first <= limit,
                        f"{name}: image committed frame {first} first after the fault at frame {fault}")
        else:
            tally.check(False, f"{name}: no frame map in the status datagrams to check calling against")
    elif kind == "link_load":
        check_link_load(check, tally, run, spec, name)
    elif kind == "trace_parts":
        check_trace_parts(check, tally, run, name)
    elif kind == "trace_eth_reset":
        check_trace_eth_reset(check, tally, run, name)
    elif kind == "relearn":
        check_relearn(check, tally, run, committed, name)
    elif kind == "realign":
        check_realign(check, tally, run, name)
    elif kind in net_checks.KINDS:
        net_checks.check(kind, check, tally, run, spec, name, say)
    else:
        tally.check(False, f"{name}: unknown check {kind}")


def check_link_load(check, tally, run, spec, name):
    """Full trace selection under the worst record density: trace datagrams,
    their flags, record indices and the use of the link."""
    wells = spec["cols"] * spec["rows"]
    selected = check["trace_wells"]
    trace = run["trace"]

    # every frame of the run in one datagram of the whole selection, no flag raised
    wrong = [t for t in trace if t["items"] != selected or t["flags"] != 0]
    for t in wrong[:3]:
        say(f"  trace frame {t['frame']}: {t['items']} samples, flags {t['flags']:02x}")
    tally.check(trace and not wrong, f"{name}: {len(trace)} trace datagrams of {selected} wells, "
                                     f"{len(wrong)} short or flagged")
    seen = sorted(t["stimulus"] for t in trace)
    whole = bool(seen) and seen == list(range(seen[0], spec["frames"]))
    tally.check(whole, f"{name}: trace of frames {seen[:1]}..{seen[-1:]} without a gap or repeat, "
                       f"{spec['frames']} frames sent")

    # records: each lane's running index from 0 without a gap or repeat
    for lane in (0, 1):
        indices = sorted(r["index"] for r in run["records"] if r["lane"] == lane)
        tally.check(indices and indices == list(range(len(indices))),
                    f"{name}: lane {lane} record indices 0..{len(indices) - 1} each once")

    # the pulses offered must reach the worst case of the requirements
    meta = json.loads((BUILD / "cases" / name / "stim" / "meta.json").read_text())
    offered = meta["true_pulses"] / (wells * spec["frames"]) * FRAME_RATE
    tally.check(spec.get("rate") == WORST_RATE and offered >= WORST_RATE,
                f"{name}: generator set to {spec.get('rate')} pulses per well and second, the stimulus offers "
                f"{offered:.2f} ({meta['true_pulses']} pulses), at least {WORST_RATE} needed")

    # density of the records and use of the link, for the record
    density = len(run["records"]) / (wells * spec["frames"])
    say(f"{name}: {len(run['records'])} records, {density:.4f} per well and frame "
        f"({density * FRAME_RATE:.2f} per well and second at {FRAME_RATE} frames/s)")
    datagrams = {}
    for r in run["records"]:
        datagrams[(1, r["lane"], r["time"])] = datagrams.get((1, r["lane"], r["time"]), 0) + 16
    for t in trace:
        datagrams[(2, t["frame"], t["time"])] = 3 * t["items"]
    for entry in run["status"]:
        datagrams[(3, entry["block"], entry["time"])] = 4 * entry["items"]
    sends = sorted((key[2], size + WIRE_OVERHEAD) for key, size in datagrams.items())
    times = [time for time, _ in sends]
    ends = list(itertools.accumulate(size for _, size in sends))

    # a datagram is logged as its last byte arrives, so a span from one arrival
    # to another holds exactly the datagrams that arrived after its start
    busiest = 0.0
    for last in range(len(sends)):
        first = bisect.bisect_right(times, times[last] - LINK_WINDOW_PS) - 1
        if first >= 0:
            busiest = max(busiest, (ends[last] - ends[first]) * 8e6 / (times[last] - times[first]))
    if len(sends) > 1:
        say(f"{name}: link {(ends[-1] - ends[0]) * 8e6 / (times[-1] - times[0]):.0f} Mb/s from the first "
            f"datagram to the last, {busiest:.0f} Mb/s at the most over {LINK_WINDOW_PS / 1e6:.0f} us")


def check_trace_parts(check, tally, run, name):
    """Trace datagrams of more than one part, flag bit 1 on the frame in which
    the list was written, and flag bit 0 on frames cut while the trace path
    was stalled, with the trace counters of the image."""
    selected, part_size = check["trace_wells"], 480
    parts_needed = -(-selected // part_size)
    frames = {}
    for entry in run["trace"]:
        frames.setdefault(entry["stimulus"], []).append(entry)

    # each frame in parts 0, 1, .. with 480 samples in every part but the last
    whole, wrong = [], []
    for frame, entries in sorted(frames.items()):
        parts = [entry["part"] for entry in entries]
        items = sum(entry["items"] for entry in entries)
        if parts != list(range(len(parts))) or any(entry["items"] != part_size or entry["flags"]
                                                   for entry in entries[:-1]):
            wrong.append(frame)
        elif items == selected and len(parts) == parts_needed:
            whole.append(frame)
    tally.check(whole and not wrong, f"{name}: {len(whole)} frames in {parts_needed} parts each, "
                                     f"{len(wrong)} with parts out of order or short (first {wrong[:3]})")

    # bit 1 on exactly the frame whose capture took the list write
    writes = [mark for mark in run["marks"] if mark[0] == "list_write"]
    landed = int(writes[0][2]) if writes else -1
    frame_of_write = max((n for n, (start, _) in run["frames"].items() if start <= landed), default=None)
    flagged = sorted(frame for frame, entries in frames.items() if entries[-1]["flags"] & 2)
    tally.check(bool(writes) and landed >= 0 and flagged == [frame_of_write],
                f"{name}: list written {(landed - run['frames'].get(frame_of_write, (0, 0))[0]) / 1e6:.2f} us into "
                f"frame {frame_of_write}, flag bit 1 on frames {flagged}")

    # Bit 0 only on frames cut in the stall, each short and with bit 2. The
    # trace FIFO needs most of a frame period to empty after the release, so
    # the frame that follows the release can be cut too.
    stall = [int(mark[1]) for mark in run["marks"] if mark[0] == "trace_stall"]
    resume = mark_time(run, "trace_resume")
    if not tally.check(bool(stall) and resume is not None, f"{name}: trace path stalled and released"):
        return
    window = [n for n, (start, _) in run["frames"].items()
              if stall[0] - 1 <= n and start <= resume + frame_period(run)]
    cut = sorted(frame for frame, entries in frames.items() if entries[-1]["flags"] & 1)
    short = [frame for frame in cut if sum(entry["items"] for entry in frames[frame]) >= selected
             or not frames[frame][-1]["flags"] & 4]
    tally.check(cut and not short and set(cut) <= set(window),
                f"{name}: flag bit 0 on frames {cut}, all short with bit 2 and inside the stall "
                f"(frames {window[0]} to {window[-1]})")

    # every frame from the first traced one is sent whole, cut or counted as skipped
    counts = [mark for mark in run["marks"] if mark[0] == "trace_counts"]
    sent = [n for n in sorted(run["frames"]) if n >= min(frames)]
    missing = [n for n in sent if n not in frames]
    if not tally.check(bool(counts), f"{name}: trace counters read"):
        return
    seen, skipped, counted_cut = (int(value) for value in counts[-1][1:4])
    tally.check(skipped == len(missing) and counted_cut == len(cut) and set(missing) <= set(window),
                f"{name}: {len(missing)} frames without a datagram, all in the stall, {skipped} counted skipped; "
                f"{len(cut)} cut, {counted_cut} counted; {seen} frames seen")
    later = [frame for frame in sent if run["frames"][frame][0] > resume + 2 * frame_period(run)]
    tally.check(later and all(frame in whole or frame in flagged for frame in later),
                f"{name}: {len(later)} frames after the stall, every one whole")


def check_trace_eth_reset(check, tally, run, name):
    """The trace frame that was crossing at an eth reset: its samples written
    into the trace FIFO before the close are flushed, and those written after
    its write side reopens must arrive in one datagram of the frame, the tail
    of the list, with flag bits 0 and 2. The next frame arrives whole."""
    entries = check["entries"]
    close = next((int(mark[-1]) for mark in run["marks"] if mark[:2] == ["close", "eth"]), None)
    reopen = min((int(mark[1]) for mark in marks_of(run, "trace_open")
                  if close is not None and mark[0] == "1" and int(mark[1]) > close), default=None)
    if not tally.check(None not in (close, reopen), f"{name}: eth close and trace FIFO reopening logged"):
        return
    frames = run["frames"]
    crossing = max(n for n, (start, _) in frames.items() if start <= close)

    # The words of the crossing frame on either side of the reset. A frame
    # number word after the reopening that repeats the crossing frame's own
    # belongs to that frame.
    words = [(int(first), int(last), int(data, 16), int(when)) for first, last, data, when in marks_of(run, "trace_in")]
    numbers = [(data, when) for first, _, data, when in words if first and when < close]
    number, opened = numbers[-1] if numbers else (None, None)
    written = []
    for first, last, data, when in words:
        if when >= reopen:
            if first and data != number:
                break
            if last:
                written.append("trailer")
                break
            if not first:
                written.append(when)
    samples = len([when for when in written if when != "trailer"])
    before = len([when for first, last, _, when in words
                  if opened is not None and opened < when < close and not first and not last])
    say(f"{name}: eth crossings closed {(close - frames[crossing][0]) / 1e3:.0f} ns into frame {crossing}, "
        f"trace FIFO open again {(reopen - close) / 1e3:.0f} ns later; {before} samples of the frame written "
        f"before the close, {samples} after the reopening{', then its trailer' if 'trailer' in written else ''}")
    tally.check(opened is not None and opened >= frames[crossing][0] and before >= 1 and samples >= 2,
                f"{name}: frame {crossing} crossing at the reset, with {before} samples written before the close "
                f"and {samples} after the reopening")

    got = [entry for entry in run["trace"] if entry["stimulus"] == crossing]
    for entry in got:
        say(f"  trace datagram of frame {crossing}: entries {entry['entry']}..{entry['entry'] + entry['items'] - 1}, "
            f"flags {entry['flags']:02x}")
    tally.check(len(got) == 1 and got[0]["items"] == samples and got[0]["entry"] == entries - samples
                and got[0]["flags"] & 5 == 5,
                f"{name}: frame {crossing} in {len(got)} datagram(s), the {samples} samples written after the "
                f"reopening expected with flag bits 0 and 2")
    following = [entry for entry in run["trace"] if entry["stimulus"] == crossing + 1]
    tally.check(len(following) == 1 and following[0]["items"] == entries and following[0]["flags"] == 0,
                f"{name}: frame {crossing + 1} whole in one datagram "
                f"({[(entry['items'], entry['flags']) for entry in following]})")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build the top-level testbench and run its cases")
    parser.add_argument("--case", action="append", help="run this case (repeatable)")
    parser.add_argument("--set", default="ci", choices=sorted(SETS))
    parser.add_argument("--part", default="1/1",
                        help="run every Nth case of the set from the Kth, written K/N")
    parser.add_argument("--seed", type=int)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per case")
    parser.add_argument("--binary", help="run this bench build instead of building one")
    parser.add_argument("--rtl", action="append", default=[],
                        help="use this file in place of the RTL file of the same name")
    options = parser.parse_args(argv)
    tally = Tally()

    for tool in ("verilator", "python3"):
        if not tally.check(shutil.which(tool) is not None, f"tool {tool} found"):
            say(f"{tally.passed} passed, {tally.failed} failed")
            return 1

    part, parts = (int(field) for field in options.part.split("/"))
    if not tally.check(1 <= part <= parts, f"part {options.part} of the set exists"):
        say(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    names = options.case or SETS[options.set][part - 1::parts]
    for name in names:
        if not (CASES / f"{name}.json").exists():
            tally.check(False, f"case {name} exists")
    names = [name for name in names if (CASES / f"{name}.json").exists()]

    # one build per set of defines and bench parameters
    binaries = {}
    for name in names:
        case = json.loads((CASES / f"{name}.json").read_text())
        defines = tuple(case.get("bench", {}).get("defines", []))
        parameters = tuple(sorted(case.get("bench", {}).get("parameters", {}).items()))
        key = (defines, parameters)
        if options.binary:
            binaries[key] = Path(options.binary)
        if key not in binaries:
            label = "_".join([d.lower() for d in defines] + [f"{k.lower()}{v}" for k, v in parameters]) or "default"
            if options.rtl:
                label += "_replaced"
            if CHAIN_LEN != 8:
                label += f"_chain{CHAIN_LEN}"
            binaries[key] = build(label, defines, options.rtl, parameters)
            tally.check(binaries[key] is not None, f"build {label}")
        if binaries[key] is not None:
            run_case(name, binaries[key], tally, options)

    say(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

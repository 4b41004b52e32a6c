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
from model.toplevel import replay  # noqa: E402

BUILD = ROOT / "build" / "top_tb"
CASES = ROOT / "tests" / "cases" / "top"
SETS = {
    "ci": ["baseline", "sensor_fault"],
    "release": ["baseline", "sdram_stall", "sensor_stop", "sensor_fault", "sensor_reset", "overrun",
                "domain_resets", "link_load"],
}
LATENCY_FRAMES = 500
WIRE_OVERHEAD = 16 + 8 + 20 + 14 + 4 + 8 + 12
LINK_WINDOW_PS = 200_000_000
MODELS = ["tb/models/ecp5_sim.sv", "tb/models/ecp5_ebr_sim.sv", "tb/models/ecp5_oddr_sim.sv",
          "tb/models/ecp5_pll_sim.sv", "tb/models/sensor_tx.sv", "tb/models/sdram_model.sv",
          "tb/models/spi_master.sv", "tb/models/rgmii_rx.sv"]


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


def build(name, defines, extra_rtl):
    obj = BUILD / name
    obj.mkdir(parents=True, exist_ok=True)
    files = sources(extra_rtl)
    command = ["verilator", "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--top-module", "tb_top", "-Mdir", str(obj),
               "-o", "tb_top"] + [f"-D{d}" for d in defines] + files
    say(f"build {name}: verilator, {len(files)} files")
    log = obj / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        say("\n".join(errors[:20]) or f"build failed, see {log}")
        return None
    return obj / "tb_top"


def parse_received(path):
    out = {"period_ps": None, "frames": {}, "records": [], "status": [], "end": None, "marks": [], "trace": []}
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
                                 "items": int(parts[4]), "flags": int(parts[5], 16)})
        elif kind == "M":
            out["marks"].append(parts[1:])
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


def check_latency(tally, run, frame0_ps):
    period = run["period_ps"]
    worst = 0
    late = []
    for record in run["records"]:
        fields = record_fields(record["word"])
        last = fields["start"] + fields["width"] - 1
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
    committed, how = committed_frames(run, nominal, bench.get("loss_events", []))
    run["committed_from_status"] = committed is not None
    tally.check(committed is not None, f"{name}: {how}")
    if committed is None:
        committed = nominal
    restarts, _ = restarts_from(run, meta["wells"])
    if restarts:
        say(f"{name}: {len(restarts)} groups restart after an abandon")
    banks = [status["bank"] for status in statuses] or None
    # a group that restarts in block b was skipped in block b - 1
    expected = replay(out / "stim", committed=committed, blocks=len(statuses) or None, banks=banks,
                      restarts=restarts, skipped=[(block - 1, well) for block, well in restarts], log=None)
    if bench.get("compare", True):
        compare_records(tally, expected.words(), run["records"], name)
    else:
        say(f"{name}: records not compared, see the case description")
    check_latency(tally, run, frame0)
    for check in bench.get("checks", []):
        case_check(check, tally, run, committed, spec, name)


def json_committed(path):
    return [None if line.strip() == "-" else int(line) for line in Path(path).read_text().splitlines()]


def status_fields(entry):
    words = entry["words"] + [0] * (4 - len(entry["words"]))
    return {"block": words[0], "valid": words[1] & 0xFF, "fault": words[1] >> 8 & 1,
            "overrun": words[1] >> 9 & 1, "empty": words[1] >> 10 & 1, "context_only": words[1] >> 11 & 1,
            "bank": words[1] >> 12 & 1, "skipped": [words[1] >> 16 & 0x3FFF, words[2] & 0x3FFF],
            "cut": words[2] >> 16, "dropped_words": words[3] & 0xFFFF, "dropped_status": words[3] >> 16}


def block_counts(committed, blocks):
    counts = []
    for block in range(blocks):
        first = BLOCK_COMMIT * block
        counts.append(sum(1 for n in range(first, first + BLOCK_FRAMES)
                          if n < len(committed) and committed[n] is not None))
    return counts


def committed_frames(run, nominal, events):
    """The frames the image committed: the nominal map with up to 15 more frames
    lost after each loss event, chosen so that every block's valid count agrees
    with its status datagram."""
    statuses = [status_fields(entry) for entry in run["status"]]
    if not statuses:
        return None, "no status datagram"
    wanted = [status["valid"] for status in statuses]
    blocks = len(wanted)
    choices = [[]]
    for _ in events:
        choices = [choice + [extra] for choice in choices for extra in range(16)]
    for choice in choices:
        committed = list(nominal)
        for event, extra in zip(events, choice):
            for n in range(event, event + extra):
                if n < len(committed):
                    committed[n] = None
        if block_counts(committed, blocks) == wanted:
            lost = ", ".join(f"{extra} after frame {event}" for event, extra in zip(events, choice))
            return committed, f"frame map agrees with every status count{' (lost ' + lost + ')' if lost else ''}"
    counts = block_counts(nominal, blocks)
    differ = [(status["block"], want, count) for status, want, count in zip(statuses, wanted, counts)
              if want != count]
    return None, f"no frame map fits the status counts, first block differing (block, image, nominal): {differ[:3]}"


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

    # density of the stimulus and use of the link, for the record
    density = len(run["records"]) / (wells * spec["frames"])
    say(f"{name}: {len(run['records'])} records, {density:.4f} per well and frame "
        f"({density * 500:.2f} per well and second at 500 frames/s)")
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


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build the top-level testbench and run its cases")
    parser.add_argument("--case", action="append", help="run this case (repeatable)")
    parser.add_argument("--set", default="ci", choices=sorted(SETS))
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

    names = options.case or SETS[options.set]
    for name in names:
        if not (CASES / f"{name}.json").exists():
            tally.check(False, f"case {name} exists")
    names = [name for name in names if (CASES / f"{name}.json").exists()]

    # one build per set of defines
    binaries = {}
    for name in names:
        case = json.loads((CASES / f"{name}.json").read_text())
        defines = tuple(case.get("bench", {}).get("defines", []))
        if options.binary:
            binaries[defines] = Path(options.binary)
        if defines not in binaries:
            label = "default" if not defines else "_".join(d.lower() for d in defines)
            if options.rtl:
                label += "_replaced"
            binaries[defines] = build(label, defines, options.rtl)
            tally.check(binaries[defines] is not None, f"build {label}")
        if binaries[defines] is not None:
            run_case(name, binaries[defines], tally, options)

    say(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Summarize nextpnr-ecp5 logs: utilization, Fmax and worst hold slack per clock."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_report  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PNR = Path(os.environ.get("PNR_DIR", Path(os.environ.get("BUILD", ROOT / "build")) / "pnr"))

UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")


DOMAINS = [("clk_det", "det"), ("clk_sdram", "sdram"), ("clk_eth90", "eth90"), ("clk_eth", "eth"),
           ("clk50", "ctrl"), ("lb_clk[1]", "sensor"), ("sclk", "sensor"), ("rgmii_rxc", "rx")]

# Every one of these must have a routed frequency in the log
REQUIRED = ["ctrl", "det", "eth", "rx", "sdram", "sensor"]


def domain(net):
    return next((name for key, name in DOMAINS if key in net), net)


def parse_log(path):
    text = path.read_text(errors="replace")
    lines = text.splitlines()
    util = {}
    in_util = False
    for line in lines:
        if "Device utilisation:" in line:
            in_util = True
            util = {}
            continue
        if in_util:
            match = UTIL.match(line.replace("\t", " "))
            if match:
                util[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
            elif util:
                in_util = False
    # the last report of each clock is the routed one
    fmax = {}
    for match in FMAX.finditer(text):
        fmax[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    hold = [int(m.group(1)) for m in HOLD.finditer(text)]
    routed = "Routing complete" in text or "Program finished normally" in text
    errors = [l for l in lines if l.startswith("ERROR")]
    return dict(util=util, fmax=fmax, hold=hold, routed=routed, errors=errors)


def report_hold(seed, result):
    folder = PNR / f"seed{seed}"
    try:
        worst = hold_report.analyse(folder / "report.json", folder / "clock_pins.json")
    except (hold_report.ReportError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"  FAIL: no hold result, {error}")
        return False
    ok = True
    for event, entry in sorted(worst.items()):
        verdict = "PASS" if entry["slack"] > 0 else "FAIL"
        print(f"  hold  {domain(event):6s} {entry['slack']:7.3f} ns worst slack over {entry['count']} endpoints  "
              f"{verdict}  ({entry['cell']}.{entry['port']})")
        ok &= verdict == "PASS"

    # Require agreement with the violations nextpnr printed
    printed = max(result["hold"]) if result["hold"] else 0
    negative = {event for event, entry in worst.items() if entry["slack"] <= 0}
    if bool(printed) != bool(negative):
        print(f"  FAIL: nextpnr printed {printed} hold violations, the slack report finds {len(negative)} clocks below zero")
        ok = False
    return ok


def report_seed(seed):
    log = PNR / f"seed{seed}" / "nextpnr.log"
    if not log.exists():
        print(f"seed {seed}: FAIL, no log at {log}")
        return False, None
    result = parse_log(log)
    ok = True
    print(f"seed {seed}:")
    if not result["util"]:
        print("  FAIL: no utilization section")
        ok = False
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
        if name in result["util"]:
            used, total, pct = result["util"][name]
            print(f"  {name:14s} {used:6d} / {total:6d}  {pct:3d}%")
    if not result["fmax"]:
        print("  FAIL: no clock report")
        ok = False
    for clock, (achieved, verdict, target) in sorted(result["fmax"].items()):
        print(f"  clock {domain(clock):6s} {achieved:7.2f} MHz against {target:7.2f} MHz  {verdict}  ({clock})")
        ok &= verdict == "PASS"
    missing = sorted(set(REQUIRED) - {domain(clock) for clock in result["fmax"]})
    if missing:
        print(f"  FAIL: no frequency reported for {', '.join(missing)}")
        ok = False
    ok &= report_hold(seed, result)
    if not result["routed"]:
        print("  FAIL: routing did not complete")
        ok = False
    for line in result["errors"][:5]:
        print("  " + line)
    print(f"  verdict: {'PASS' if ok else 'FAIL'}")
    return ok, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pack", type=Path)
    parser.add_argument("--seeds", nargs="*", type=int)
    parser.add_argument("--committed", type=int, default=1)
    args = parser.parse_args()

    if args.pack:
        result = parse_log(args.pack)
        if not result["util"] or result["errors"]:
            for line in result["errors"][:10]:
                print(line)
            print("0 passed, 1 failed")
            return 1
        for name, (used, total, pct) in sorted(result["util"].items()):
            if used:
                print(f"{name:16s} {used:6d} / {total:6d}  {pct:3d}%")
        print("1 passed, 0 failed")
        return 0

    verdicts = {}
    for seed in args.seeds:
        verdicts[seed], _ = report_seed(seed)
    others = [s for s in args.seeds if s != args.committed and verdicts[s]]
    closed = verdicts.get(args.committed, False) and len(others) >= 1
    print(f"committed seed {args.committed}: {'PASS' if verdicts.get(args.committed) else 'FAIL'}, "
          f"other seeds passing: {len(others)} of {len(args.seeds) - 1}")
    print(f"{int(closed)} passed, {int(not closed)} failed")
    return 0 if closed else 1


if __name__ == "__main__":
    sys.exit(main())

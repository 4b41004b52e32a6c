#!/usr/bin/env python3
"""Bound the routed delay of every clock crossing from a nextpnr report."""

import argparse
import json
import sys
from pathlib import Path

# nominal periods in ns, keyed by a fragment of the global clock net name
PERIODS = [("clk_det", "det", 1000 / 87.5), ("clk_sdram", "sdram", 1000 / 133.333),
           ("clk_eth90", "eth90", 8.0), ("clk_eth", "eth", 8.0), ("clk50", "ctrl", 20.0),
           ("lb_clk[1]", "sensor", 1000 / 150), ("sclk", "sensor", 1000 / 150),
           ("rgmii_rxc", "rx", 8.0), ("clk_rx", "rx", 8.0)]


def domain(clock):
    for key, name, period in PERIODS:
        if key in clock:
            return name, period
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    args = parser.parse_args()

    report = json.loads(args.report.read_text())
    paths = report.get("critical_paths")
    if not paths:
        print(f"no critical path section in {args.report}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    seen = set()
    print(f"{'from':8s} {'to':8s} {'delay':>8s} {'bound':>8s}  verdict  endpoints")
    for entry in paths:
        source, sink = entry["from"], entry["to"]
        if "<async>" in source or "<async>" in sink:
            continue
        source_clock = source.split()[-1]
        sink_clock = sink.split()[-1]
        if source_clock == sink_clock:
            continue
        source_name, source_period = domain(source_clock)
        sink_name, sink_period = domain(sink_clock)
        if source_name is None or sink_name is None:
            print(f"FAIL: clock not recognized in {source} -> {sink}")
            failed += 1
            continue
        delay = sum(segment["delay"] for segment in entry["path"])
        # Gray pointers and held data must settle within the faster period
        bound = min(source_period, sink_period)
        ok = delay < bound
        start = entry["path"][0]["from"]["cell"]
        end = entry["path"][-1]["to"]["cell"]
        print(f"{source_name:8s} {sink_name:8s} {delay:7.2f}  {bound:7.2f}   {'PASS' if ok else 'FAIL'}     {start[:48]} -> {end[:48]}")
        seen.add((source_name, sink_name))
        passed += ok
        failed += not ok

    if not seen:
        print("no crossing path in the report")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

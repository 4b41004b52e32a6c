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


# Registers of a multiplier block and the parameter that names each one's clock pin
DSP_CLOCK_PARAMS = ["REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"]


def dsp_domains(netlist_path):
    """Return the domain of the registers of each multiplier block in a routed netlist.

    The two multipliers of a DSP block share its four clock lines. When
    nextpnr places a multiplier beside one of another clock, it moves the
    multiplier's clock to another line and selects that line in the
    multiplier's REG_*_CLK parameters, while its timing analysis still
    times the multiplier's registers by CLK0. A path into or out of such a
    multiplier is then reported against the clock on CLK0. The domain here
    is that of the clock lines that the registers select.
    """
    top = next(module for module in json.loads(netlist_path.read_text())["modules"].values()
               if module.get("attributes", {}).get("top"))
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, name)
    domains = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] not in ("MULT18X18D", "ALU54B"):
            continue
        used = set()
        for param in DSP_CLOCK_PARAMS:
            pin = cell["parameters"].get(param, "NONE")
            if pin == "NONE":
                continue
            bits = cell["connections"].get(pin, [])
            used.add(domain(names.get(bits[0], "")) if bits else (None, None))
        if len(used) == 1:
            domains[cell_name] = used.pop()
        else:
            domains[cell_name] = (None, None)
    return domains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--netlist", type=Path,
                        help="routed netlist (--write of nextpnr), to time multipliers by the clock their registers select")
    args = parser.parse_args()

    report = json.loads(args.report.read_text())
    paths = report.get("critical_paths")
    if not paths:
        print(f"no critical path section in {args.report}")
        print("0 passed, 1 failed")
        return 1
    dsp = {}
    if args.netlist:
        try:
            dsp = dsp_domains(args.netlist)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            print(f"cannot read the multipliers of {args.netlist}: {error}")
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
        start = entry["path"][0]["from"]["cell"]
        end = entry["path"][-1]["to"]["cell"]
        # A multiplier whose clock nextpnr moved to another line of its block
        # is timed by the clock that its registers select
        start_name, start_period = dsp.get(start, (source_name, source_period))
        end_name, end_period = dsp.get(end, (sink_name, sink_period))
        if start_name is None or end_name is None:
            print(f"FAIL: a multiplier's registers select several or unknown clocks in {start} -> {end}")
            failed += 1
            continue
        if start_name == end_name:
            # one domain: the path must fit in its period
            bound = start_period
            note = f"  (one {start_name} domain, multiplier clock moved by nextpnr)"
        else:
            # Gray pointers and held data must settle within the faster period
            bound = min(start_period, end_period)
            note = ""
        ok = delay < bound
        print(f"{source_name:8s} {sink_name:8s} {delay:7.2f}  {bound:7.2f}   {'PASS' if ok else 'FAIL'}     {start[:48]} -> {end[:48]}{note}")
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

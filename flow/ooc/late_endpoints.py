#!/usr/bin/env python3
"""List the register inputs that arrive later than a period, grouped by register

Reads the report that nextpnr-ecp5 writes with --report and
--detailed-timing-report, and prints the latest arrival of each group of
flip-flops or RAM ports named alike.
"""
import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("report")
parser.add_argument("--clock", default="clk")
parser.add_argument("--mhz", type=float, required=True)
parser.add_argument("--top", type=int, default=25)
parser.add_argument("--trace", action="store_true", help="print the chain of cells behind each group")
args = parser.parse_args()

report = json.load(open(args.report))
nets = report.get("detailed_net_timings")
if not nets:
    sys.exit(f"{args.report}: no detailed net timings, run nextpnr with --detailed-timing-report")

period = 1000.0 / args.mhz
event = f"posedge {args.clock}"
groups = collections.defaultdict(lambda: [0.0, 0, None])

# latest arrival at each cell's inputs, with the cell that drives it
inputs = collections.defaultdict(list)
for net in nets:
    for end in net["endpoints"]:
        if end["event"] == event:
            inputs[end["cell"]].append((max(end["delay"]), end["port"], net["driver"], net["port"]))


def chain(cell, port):
    """Walk back from a register input along the latest arrivals to a register output"""
    steps = []
    while len(steps) < 40:
        arrivals = [a for a in inputs.get(cell, []) if port is None or a[1] == port]
        if not arrivals:
            break
        arrival, _, driver, driver_port = max(arrivals)
        steps.append(f"{arrival:5.2f} {cell}")
        cell, port = driver, None
        if driver_port == "Q" or driver_port.startswith("DO"):
            steps.append(f"      {cell} ({driver_port})")
            break
    return list(reversed(steps))
for net in nets:
    for end in net["endpoints"]:
        if end["event"] != event or end["port"] not in ("DI", "M", "CE", "LSR") and not end["port"].startswith(("AD", "DI", "CE", "WE")):
            continue
        arrival = max(end["delay"])
        if arrival <= period:
            continue
        # name the register by its source signal, without the cell suffixes
        name = re.sub(r"(_TRELLIS_FF|_LUT4|_CCU2C|\.0\.0|_DP16KD).*", "", end["cell"])
        name = re.sub(r"\$.*", "", name)
        entry = groups[(name, end["port"][:2])]
        if arrival > entry[0]:
            entry[0] = arrival
            entry[2] = (end["cell"], end["port"])
        entry[1] += 1

print(f"{sum(entry[1] for entry in groups.values())} late inputs in {len(groups)} groups, period {period:.2f} ns")
for (name, port), (arrival, count, worst) in sorted(groups.items(), key=lambda item: -item[1][0])[:args.top]:
    print(f"  {arrival:6.2f} ns  {count:4d}  {port:3s} {name}")
    if args.trace:
        for step in chain(*worst):
            print(f"           {step[:150]}")

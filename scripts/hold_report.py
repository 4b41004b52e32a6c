#!/usr/bin/env python3
"""Worst hold slack per clock of a routed design"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

CLOCK_PINS = ("CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3")
TIMING_DB = "ECP5/timing/speed_8/cells.json"
EVENT = re.compile(r"^(posedge|negedge) (.+)$")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (?:clock|path) '([^']+)'(?: -> '([^']+)')?")


class ReportError(Exception):
    pass


def dump_clock_pins(context, path):
    cells = {}
    for net_name, net in context.nets:
        for user in net.users:
            if user.port not in CLOCK_PINS or user.cell is None:
                continue
            delay = context.getDelayNS(context.getNetinfoRouteDelay(net, user))
            entry = cells.setdefault(user.cell.name, {"type": user.cell.type, "clocks": {}})
            entry["clocks"][user.port] = [net_name, delay]
    Path(path).write_text(json.dumps({"cells": cells}))
    print(f"hold_report: clock pin delays of {len(cells)} cells written to {path}")


def load_hold_times(path):
    # Keep the largest hold of each pin over the three corners and over every
    # mode of a primitive. nextpnr picks one mode per cell, so the slack
    # printed here can only be smaller than its own.
    database = json.loads(Path(path).read_text())
    holds = {}
    for name, entries in database.items():
        family = name.split(":")[0]
        for entry in entries:
            if entry.get("type") != "SetupHold" or not isinstance(entry["pin"], str):
                continue
            key = (family, entry["clock"][1], entry["pin"])
            holds[key] = max(holds.get(key, 0), max(entry["hold"]) / 1000.0)
    return holds


def mult_group(port):
    for prefix, group in (("SIGNEDA", "SIGNEDA"), ("SIGNEDB", "SIGNEDB"), ("CE", "CE0"), ("RST", "RST0"),
                          ("A", "A"), ("B", "B")):
        if port.startswith(prefix):
            return group
    return None


def capture_pin(cell_type, port, pins, clock_net):
    """Return the database lookup and the clock pin for one endpoint, after nextpnr's ECP5 port mapping."""
    if cell_type == "TRELLIS_FF" and port in ("DI", "M", "CE", "LSR"):
        return ("SLOGICB", "CLK", {"DI": "DI0", "M": "M0"}.get(port, port)), "CLK"
    if cell_type == "TRELLIS_COMB" and (port in ("WD", "WRE") or re.fullmatch(r"WAD[0-3]", port)):
        return ("SDPRAME", "WCK", "WD0" if port == "WD" else port), "WCK"
    if cell_type == "DP16KD":
        half = "CLKA" if port.rstrip("0123456789").endswith("A") else "CLKB"
        on_net = [pin for pin in ("CLKA", "CLKB") if pins.get(pin, [None])[0] == clock_net]
        if not on_net:
            return None, None
        # In pseudo-dual-port mode nextpnr can time a port against the other
        # half's clock pin. Take the later of the two when both carry this clock.
        pin = max(on_net, key=lambda name: pins[name][1])
        return ("DP16KD", half, port), pin
    if cell_type == "MULT18X18D" and mult_group(port):
        return ("MULT18X18D", "CLK0", mult_group(port)), "CLK0"
    if cell_type in ("IOLOGIC", "SIOLOGIC"):
        return "fixed", "CLK"
    return None, None


def timing_database():
    # Import the lookup here, because nextpnr runs this file as a hook
    # without the scripts folder on its module path.
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from tool_data import ToolDataError, trellis_database
    try:
        return trellis_database() / TIMING_DB
    except ToolDataError as error:
        raise ReportError(str(error)) from error


def clock_to_clock(report):
    # nextpnr relates two clocks when one is derived from the other through
    # logic, and then adds their difference to the hold slack. The only place
    # it shows the figure is the clk-to-clk segment of a path report.
    offsets = {}
    for path in report.get("critical_paths", []):
        for segment in path.get("path", []):
            if segment.get("type") == "clk-to-clk":
                offsets[(path["from"], path["to"])] = segment["delay"]
    return offsets


def analyse(report_path, pins_path, database_path=None):
    if not Path(report_path).exists():
        raise ReportError(f"no timing report at {report_path}")
    if not Path(pins_path).exists():
        raise ReportError(f"no clock pin file at {pins_path}, was the --post-route hook run?")
    database_path = database_path or timing_database()
    if not Path(database_path).exists():
        raise ReportError(f"no Trellis timing database at {database_path}")
    report = json.loads(Path(report_path).read_text())
    if "detailed_net_timings" not in report:
        raise ReportError(f"{report_path} has no detailed_net_timings, run nextpnr with --detailed-timing-report")
    cells = json.loads(Path(pins_path).read_text()).get("cells")
    if not cells:
        raise ReportError(f"{pins_path} lists no clock pins")
    holds = load_hold_times(database_path)
    offsets = clock_to_clock(report)

    # Check every same-clock or related endpoint, as nextpnr does
    worst = {}
    for net in report["detailed_net_timings"]:
        launch = net["event"]
        for endpoint in net["endpoints"]:
            capture = endpoint["event"]
            if launch == "<async>" or capture == "<async>":
                continue
            if launch != capture and (launch, capture) not in offsets:
                continue
            match = EVENT.match(capture)
            if not match:
                raise ReportError(f"unparsed clock event '{capture}'")
            clock_net = match.group(2)
            cell = cells.get(endpoint["cell"])
            if cell is None:
                raise ReportError(f"no clock pin delay for {endpoint['cell']}")
            lookup, pin = capture_pin(cell["type"], endpoint["port"], cell["clocks"], clock_net)
            if lookup is None or pin not in cell["clocks"]:
                raise ReportError(f"no hold rule for {cell['type']}.{endpoint['port']} ({endpoint['cell']})")
            if lookup == "fixed":
                hold = 0.0
            elif lookup in holds:
                hold = holds[lookup]
            else:
                raise ReportError(f"no hold time for {'.'.join(lookup)} in {database_path}")
            pin_net, clock_delay = cell["clocks"][pin]
            if pin_net != clock_net:
                raise ReportError(f"{endpoint['cell']}.{pin} is on {pin_net}, not {clock_net}")
            slack = endpoint["delay"][0] - clock_delay - hold + offsets.get((launch, capture), 0.0)
            key = capture
            if key not in worst or slack < worst[key]["slack"]:
                worst[key] = dict(slack=slack, launch=launch, cell=endpoint["cell"], port=endpoint["port"],
                                  count=worst.get(key, {}).get("count", 0))
            worst[key]["count"] += 1
    if not worst:
        raise ReportError(f"no clocked endpoint found in {report_path}")
    return worst


def read_log(log_path):
    """Return the number of hold violations nextpnr printed and the capture events they name."""
    text = Path(log_path).read_text(errors="replace")
    counts = [int(match.group(1)) for match in HOLD_COUNT.finditer(text)]
    events = {match.group(2) or match.group(1) for match in HOLD_PATH.finditer(text)}
    return (counts[-1] if counts else 0), events


def main():
    parser = argparse.ArgumentParser(description="Print the worst hold slack of each clock of a routed design.")
    parser.add_argument("report", help="nextpnr --report file, written with --detailed-timing-report")
    parser.add_argument("pins", help="clock pin delays written by this script as a --post-route hook")
    parser.add_argument("--log", help="nextpnr log, to compare with the violations it printed")
    parser.add_argument("--timing-db", help=f"hold times (default: {TIMING_DB} of the Trellis database)")
    args = parser.parse_args()

    print(f"hold_report: reading {args.report}")
    try:
        worst = analyse(args.report, args.pins, args.timing_db)
    except (ReportError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for clock, entry in sorted(worst.items()):
        verdict = "PASS" if entry["slack"] > 0 else "FAIL"
        print(f"  {clock:40s} worst hold slack {entry['slack']:7.3f} ns over {entry['count']:6d} endpoints  "
              f"{verdict}  ({entry['cell']}.{entry['port']})")
        passed += verdict == "PASS"
        failed += verdict == "FAIL"

    # Agree with nextpnr's own check
    if args.log:
        printed, events = read_log(args.log)
        negative = {clock for clock, entry in worst.items() if entry["slack"] <= 0}
        print(f"  nextpnr printed {printed} hold violations")
        if bool(printed) != bool(negative) or not events <= negative:
            print(f"  FAIL: nextpnr names {sorted(events) or 'none'}, this report {sorted(negative) or 'none'}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# nextpnr runs this file with --post-route and a ctx global, because the clock
# pin delays are not in any of its reports
if __name__ == "__main__" and "ctx" in globals():
    if not os.environ.get("HOLD_CLOCK_PINS"):
        raise RuntimeError("set HOLD_CLOCK_PINS to the output file of the clock pin delays")
    dump_clock_pins(ctx, os.environ["HOLD_CLOCK_PINS"])  # noqa: F821, ctx is nextpnr's context
elif __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cell counts of the synthesized design, in total or per unit"""

import argparse
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s+(\d+)\s+(?:[\d.]+\s+)?(\$?\w+)\s*$")
CELL_OLD = re.compile(r"^\s+(\$?\w+)\s+(\d+)\s*$")

WANTED = ("LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "PDPW16KD", "MULT18X18D", "TRELLIS_DPR16X4",
          "EHXPLLL", "IDDRX2F", "IDDRX1F", "ODDRX1F", "DELAYF", "DELAYG", "ECLKSYNCB", "CLKDIVF", "TRELLIS_IO")

# Units of the requirements' resource estimates: name, count, LUTs, RAMs,
# multipliers, and the module whose instances are counted
UNITS = [
    ("LVDS receive, deskew, frame assembly", 1, 2200, 4, 0, "sensor_datapath"),
    ("Frame conditioning", 1, 1200, 2, 4, "frame_cond"),
    ("Corner-turn engine", 1, 2500, 24, 0, "ct_engine"),
    ("SDR SDRAM controller", 2, 3200, 4, 0, "sdram_ctrl"),
    ("Detector lane", 2, 23000, 20, 74, "det_lane"),
    ("Calibration histograms and moments", 1, 3500, 54, 6, "calib"),
    ("Trace capture", 1, 1200, 16, 0, "trace_capture"),
    ("Gigabit MAC, UDP, record packetizer", 1, 4000, 8, 0, "net_top"),
    ("Register bus, SPI port, sensor control, clock monitor", 1, 2000, 2, 0, "ctrl_core"),
]
OTHER = "Crossings, clocks and top level"

# RTL module that starts each unit. A module listed inside another unit's
# module starts its own unit there.
MODULES = {
    "sensor_phy": "LVDS receive, deskew, frame assembly",
    "sensor_port": "LVDS receive, deskew, frame assembly",
    "sensor_datapath": "LVDS receive, deskew, frame assembly",
    "sensor_link_test": "LVDS receive, deskew, frame assembly",
    "frame_cond": "Frame conditioning",
    "ct_engine": "Corner-turn engine",
    "sdram_ctrl": "SDR SDRAM controller",
    "det_lane": "Detector lane",
    "calib": "Calibration histograms and moments",
    "trace_capture": "Trace capture",
    "net_top": "Gigabit MAC, UDP, record packetizer",
    "ctrl_core": "Register bus, SPI port, sensor control, clock monitor",
    "sensor_ctrl": "Register bus, SPI port, sensor control, clock monitor",
}

COLUMNS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "block RAM", "MULT18X18D")


def read_stat(text):
    """Return the cell counts of the last statistics block of a yosys log or stat file."""
    start = text.rfind("=== top ===")
    if start < 0:
        start = text.rfind("design hierarchy")
    if start < 0:
        return None
    counts = {}
    for line in text[start:].splitlines():
        match = CELL.match(line) or CELL_OLD.match(line)
        if not match:
            continue
        a, b = match.groups()
        name, count = (b, a) if a.isdigit() else (a, b)
        if name in WANTED:
            counts[name] = int(count)
    return counts


def module_base(name):
    # yosys-slang names a specialized module after its definition, with the
    # parameters or the instance path after a '$'
    return name.lstrip("\\").split("$")[0]


def unit_counts(netlist):
    modules = netlist["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {tops}")
    totals = {}
    instances = Counter()

    def walk(module_name, unit):
        for cell in modules[module_name]["cells"].values():
            kind = cell["type"]
            # Check primitives first, because the netlist also lists them as blackbox modules
            if kind in WANTED:
                column = "block RAM" if kind in ("DP16KD", "PDPW16KD") else kind
                totals.setdefault(unit, Counter())[column] += 1
            elif kind in modules:
                instances[module_base(kind)] += 1
                walk(kind, MODULES.get(module_base(kind), unit))

    walk(tops[0], OTHER)
    return totals, instances


def commit_name():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "flow"], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError("not in a git checkout")
    return result.stdout.strip() + (" with local changes in rtl or flow" if dirty.stdout.strip() else "")


def write_markdown(path, totals, instances, flat, commit):
    lines = [
        "# Resources per unit",
        "",
        f"Written by `scripts/synth_report.py --units` for commit {commit}. The counts come from",
        "the netlist of `make synth` before it is flattened, in which each unit is a module of its own",
        "(`keep_hierarchy` in `flow/synth.tcl`), so they are the cells of the image. Cells whose outputs",
        "leave a unit unused are removed only after flattening, which is why a unit can count a few more",
        "flip-flops here than the image in the last row. Crossing FIFOs and synchronizers instantiated in",
        "the top level are counted in their own row. The estimates are those of the requirements, for all",
        "instances of a unit together. Block RAM counts DP16KD and PDPW16KD.",
        "Each CCU2C holds two LUT4 and their carry logic, and each TRELLIS_DPR16X4 is a 16 x 4 distributed",
        "RAM built from LUTs.",
        "",
        "| Unit | Instances | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | Block RAM | MULT18X18D "
        "| Estimate LUTs | Estimate RAMs | Estimate multipliers |",
        "|---|---|---|---|---|---|---|---|---|---|---|",
    ]
    grand = Counter()
    for name, count, luts, rams, multipliers, module in UNITS:
        row = totals.get(name, Counter())
        grand.update(row)
        cells = " | ".join(f"{row[column]:,}" for column in COLUMNS)
        lines.append(f"| {name} | {instances[module]} | {cells} | {luts:,} | {rams} | {multipliers} |")
    row = totals.get(OTHER, Counter())
    grand.update(row)
    lines.append(f"| {OTHER} | | {' | '.join(f'{row[column]:,}' for column in COLUMNS)} | | | |")
    estimate = [sum(unit[index] for unit in UNITS) for index in (2, 3, 4)]
    lines.append(f"| Total | | {' | '.join(f'{grand[column]:,}' for column in COLUMNS)} "
                 f"| {estimate[0]:,} | {estimate[1]} | {estimate[2]} |")
    if flat:
        flat_ram = flat.get("DP16KD", 0) + flat.get("PDPW16KD", 0)
        lines += [
            f"| Flattened image (`make synth`) | | {flat.get('LUT4', 0):,} | {flat.get('CCU2C', 0):,} "
            f"| {flat.get('TRELLIS_DPR16X4', 0):,} | {flat.get('TRELLIS_FF', 0):,} | {flat_ram} "
            f"| {flat.get('MULT18X18D', 0)} | | | |",
        ]
    lines.append("")
    Path(path).write_text("\n".join(lines))


def report_units(args):
    print(f"synth_report: reading {args.units}")
    netlist = json.loads(Path(args.units).read_text())
    totals, instances = unit_counts(netlist)
    failed = 0
    for name, count, *_, module in UNITS:
        row = totals.get(name, Counter())
        print(f"{name:55s} x{instances[module]}  " + "  ".join(f"{column} {row[column]:6d}" for column in COLUMNS))
        if instances[module] != count:
            print(f"FAIL: {instances[module]} instances of {module} for '{name}', the estimates have {count}")
            failed += 1
        if not row["LUT4"]:
            print(f"FAIL: no LUT4 counted for '{name}'")
            failed += 1
    row = totals.get(OTHER, Counter())
    print(f"{OTHER:55s}     " + "  ".join(f"{column} {row[column]:6d}" for column in COLUMNS))

    flat = None
    if args.flat:
        flat = read_stat(Path(args.flat).read_text(errors="replace"))
        if not flat:
            print(f"FAIL: no statistics block in {args.flat}")
            failed += 1
    if args.markdown:
        write_markdown(args.markdown, totals, instances, flat, commit_name())
        print(f"synth_report: wrote {args.markdown}")
    print(f"{1 - min(failed, 1)} passed, {min(failed, 1)} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Print the cell counts of a synthesized design.")
    parser.add_argument("log", nargs="?", help="yosys log whose last statistics block is printed")
    parser.add_argument("--units", help="netlist synthesized with the hierarchy kept, counted per unit")
    parser.add_argument("--flat", help="stat file of the flattened synthesis, listed below the units")
    parser.add_argument("--markdown", help="write the per-unit table to this file")
    args = parser.parse_args()
    if args.units:
        return report_units(args)
    if not args.log:
        parser.error("give a yosys log or --units")

    log = Path(args.log)
    counts = read_stat(log.read_text(errors="replace"))
    if counts is None:
        print(f"no statistics block in {log}")
        print("0 passed, 1 failed")
        return 1
    for name in WANTED:
        if name in counts:
            print(f"{name:16s} {counts[name]:7d}")
    if "LUT4" not in counts:
        print("no LUT4 count found")
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

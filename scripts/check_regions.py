#!/usr/bin/env python3
"""Check that each placement region holds exactly the cells of its units"""

import argparse
import json
import sys
from collections import Counter

# Packed cells that nextpnr-ecp5 makes of each synthesized cell. A CCU2C
# becomes two TRELLIS_COMB, and a TRELLIS_DPR16X4 one TRELLIS_RAMW with six
# TRELLIS_COMB for its storage and write port.
PACKED = {
    "TRELLIS_COMB": {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6},
    "TRELLIS_FF": {"TRELLIS_FF": 1},
    "TRELLIS_RAMW": {"TRELLIS_DPR16X4": 1},
    "DP16KD": {"DP16KD": 1, "PDPW16KD": 1},
    "MULT18X18D": {"MULT18X18D": 1},
}


def instance_cells(modules, top, path):
    """Count the synthesized cells below one instance of the top module."""
    cell = modules[top]["cells"].get(path)
    if cell is None:
        raise KeyError(f"no instance {path} in the top module")
    counts = Counter()
    pending = [cell["type"]]
    while pending:
        module = modules.get(pending.pop())
        if module is None:
            continue
        for child in module["cells"].values():
            kind = child["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                pending.append(kind)
            else:
                counts[kind] += 1
    return counts


def image_cells(top_cells, path):
    """Count the cells of the flattened image whose names start with an instance path."""
    counts = Counter()
    for name, cell in top_cells.items():
        if name.startswith("$flatten\\"):
            name = name[len("$flatten\\"):]
        if name.startswith(path + "."):
            counts[cell["type"]] += 1
    return counts


def packed_counts(cells):
    return Counter({kind: sum(cells[source] * factor for source, factor in sources.items())
                    for kind, sources in PACKED.items()})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", help="netlist with the units kept (units.json of the synthesis)")
    parser.add_argument("image", help="flattened netlist of the image (top.json of the synthesis)")
    parser.add_argument("regions", help="counts written by flow/floorplan.py (FLOORPLAN_COUNTS)")
    args = parser.parse_args()

    # Read both sides
    try:
        modules = json.load(open(args.units))["modules"]
        top = next(name for name, module in modules.items() if module.get("attributes", {}).get("top"))
        image = next(module for module in json.load(open(args.image))["modules"].values()
                     if module.get("attributes", {}).get("top"))["cells"]
        floorplan = json.load(open(args.regions))
        regions = floorplan["regions"]
        placed = floorplan["instances"]
        free = floorplan["free"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"check_regions: cannot read the inputs: {error}")
        print("0 passed, 1 failed")
        return 1
    if not regions:
        print("check_regions: the floorplan lists no region")
        print("0 passed, 1 failed")
        return 1

    # Compare each region with its units
    passed = failed = 0
    print(f"{'region':12s} {'synthesized':>11s} {'image':>7s} {'region':>7s} {'free':>5s} {'chain feed':>10s}  units")
    for name, region in sorted(regions.items()):
        problems = []
        synthesized_total = image_total = free_total = 0
        for instance in region["instances"]:
            try:
                synthesized = packed_counts(instance_cells(modules, top, instance))
            except KeyError as error:
                problems.append(str(error))
                continue
            expected = packed_counts(image_cells(image, instance))
            found = Counter(placed.get(instance, {}))
            left = Counter(free.get(instance, {}))
            synthesized_total += sum(synthesized.values())
            image_total += sum(expected.values())
            free_total += sum(left.values())
            for kind in sorted(set(expected) | set(found) | set(synthesized)):
                if expected[kind] > synthesized[kind]:
                    problems.append(f"{instance} {kind}: {expected[kind]} named in the image, "
                                    f"{synthesized[kind]} in the unit")
                if expected[kind] != found[kind] + left[kind]:
                    problems.append(f"{instance} {kind}: {expected[kind]} in the image, {found[kind]} in the region "
                                    f"and {left[kind]} left free")
        region_units = region["cells"] - region["chain_feed"]
        print(f"{name:12s} {synthesized_total:11d} {image_total:7d} {region_units:7d} {free_total:5d} "
              f"{region['chain_feed']:10d}  " + ", ".join(region["instances"]))
        if region_units + free_total != image_total:
            problems.append(f"region {name} holds {region_units} unit cells and leaves {free_total} free, "
                            f"its units have {image_total} in the image")
        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL: {problem}")
        else:
            passed += 1
    # List every cell that the floorplan left out of its unit's region
    for cell, region, other, driver in floorplan.get("released", []):
        print(f"note: {cell} released from {region}, paired with {driver} in {other}")
    if floorplan.get("freed"):
        print(f"note: {floorplan['freed']} carry chains span two regions and were left free")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

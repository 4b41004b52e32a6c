# Placement regions for nextpnr-ecp5, run with --pre-place
#
# The die is 127 tiles wide (X 0 to 126) and 96 high (Y 0 at the top). Block
# RAM rows sit at Y 22, 46, 70 and 82, multiplier rows at Y 10, 34 and 58.
# Sensor pins are on the left edge above the middle (bank 7), SDRAM A on the
# top edge, SDRAM B on both side edges below the middle (banks 6 and 3), and
# the PHY on the right edge above the middle (bank 2).
#
# Synthesis keeps each unit as a module of its own and flattens only at the
# end, so every cell of a unit is named after the unit's instance path. A
# cell goes to a region by that path alone.

import json
import os

# Cells of the logic fabric. I/O registers and clock cells are placed with their pins.
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
HARD_BLOCKS = {"DP16KD", "MULT18X18D", "ALU54B"}
NO_FLOPS = HARD_BLOCKS | {"TRELLIS_COMB", "TRELLIS_RAMW"}

REGIONS = [
    # sensor receive, link test, conditioning, monitor and trace beside bank 7
    ("sensor", (1, 2, 50, 55), ["sensor_path", "link_test", "sensor_io", "sensor_monitor", "trace"], FABRIC),
    # network beside bank 2
    ("network", (60, 2, 124, 50), ["network"], FABRIC),
    # calibration below the sensor region, apart from it: its 54 block RAMs in
    # about 74 sites of the RAM rows 70 and 82, its two multipliers in row 58,
    # and its LUTs. Its flip-flops are left to the placer, because a held one
    # can find no tile of its clock and LSR net once cells of other clocks
    # fill the region (doc/floorplan.rst, Regions).
    ("calibration", (1, 56, 90, 93), ["calibration"], NO_FLOPS),
]


def instance_path(cell_name):
    """Return the cell name without the prefix that flatten gives to internal names."""
    if cell_name.startswith("$flatten\\"):
        return cell_name[len("$flatten\\"):]
    return cell_name


def region_of(cell_name):
    path = instance_path(cell_name)
    for name, _, instances, kinds in REGIONS:
        for instance in instances:
            if path.startswith(instance + "."):
                return name, instance, kinds
    return None, None, None


for name, (x0, y0, x1, y1), _, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Assign cells by instance path, each region only the cell types it holds;
# the other cells of its units are counted as free
wanted = {}
owner = {}
for cell_name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    region, instance, kinds = region_of(cell_name)
    if region is None:
        continue
    owner[cell_name] = instance
    if cell.type in kinds:
        wanted[cell_name] = region

# Give every cell of a carry chain the region of the chain. The packer adds
# feed-in and feed-out cells named $nextpnr_CCU2C_*, which carry no instance
# path, and a chain whose cells are constrained while its root is not can
# never be legalised. A chain whose cells name two regions is left free.
carry_in = {}
carry_out = {}
for cell_name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port.net is None:
            continue
        if port_name == "FCI":
            carry_in[port.net.name] = cell_name
        elif port_name == "FCO":
            carry_out[cell_name] = port.net.name

chain_next = {}
for cell_name, net in carry_out.items():
    if net in carry_in:
        chain_next[cell_name] = carry_in[net]
chain_members = set(chain_next) | set(chain_next.values())
has_previous = set(chain_next.values())
chains = 0
freed = 0
added = {name: 0 for name, _, _, _ in REGIONS}
for head in chain_members - has_previous:
    chain = [head]
    while chain[-1] in chain_next:
        chain.append(chain_next[chain[-1]])
    regions = {wanted[cell] for cell in chain if cell in wanted}
    chains += 1
    if len(regions) == 1:
        region = regions.pop()
        for cell in chain:
            if cell not in wanted:
                wanted[cell] = region
                added[region] += 1
    elif len(regions) > 1:
        freed += 1
        for cell in chain:
            wanted.pop(cell, None)

# Release a flip-flop that its LUT would pull into another region. The packer
# pairs a flip-flop with the LUT or carry cell that drives its DI, and a pair
# whose cells lie in two regions that do not meet is never legalised (the
# static placer's strict legalisation then runs for ever). A LUT of one unit
# that feeds only a flip-flop of another unit makes such a pair.
released = []
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or cell_name not in wanted:
        continue
    for port_name, port in cell.ports:
        if port_name != "DI" or port.net is None or port.net.driver.cell is None:
            continue
        driver = port.net.driver.cell.name
        if driver in wanted and wanted[driver] != wanted[cell_name]:
            released.append((cell_name, wanted.pop(cell_name), wanted[driver], driver))

# Hold a free reset root that spans regions at the middle of their box. Left
# free, it is pulled to wherever most of its loads are, and the far region's
# resets then cross the die twice.
REACH = 2
bounds = {name: rectangle for name, rectangle, _, _ in REGIONS}
spans = {}
loads = {}
for cell_name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port_name != "LSR" or port.net is None or port.net.driver.cell is None:
            continue
        driver = port.net.driver.cell
        if driver.name in wanted or driver.type not in FABRIC:
            continue
        loads[driver.name] = loads.get(driver.name, 0) + 1
        if cell_name in wanted:
            spans.setdefault(driver.name, []).append(wanted[cell_name])

# Leave a root to the placer when a tenth or more of its loads are free cells,
# because the box of the regions then says little about where it should go
roots = []
for driver, members in sorted(spans.items()):
    regions = set(members)
    if len(regions) < 2 or len(members) < 0.9 * loads[driver]:
        continue
    x0 = min(bounds[name][0] for name in regions)
    y0 = min(bounds[name][1] for name in regions)
    x1 = max(bounds[name][2] for name in regions)
    y1 = max(bounds[name][3] for name in regions)
    x, y = (x0 + x1) // 2, (y0 + y1) // 2
    box = f"reset_root{len(roots)}"
    ctx.createRectangularRegion(box, x - REACH, y - REACH, x + REACH, y + REACH)
    ctx.constrainCellToRegion(driver, box)
    roots.append((driver, box, sorted(regions), (x, y)))
for driver, box, regions, (x, y) in roots:
    print(f"floorplan: reset root {driver} held at ({x}, {y}), it resets cells of {', '.join(regions)}")
for driver, members in sorted(spans.items()):
    if len(set(members)) > 1 and all(driver != root[0] for root in roots):
        print(f"floorplan: reset root {driver} left free, {loads[driver] - len(members)} of its "
              f"{loads[driver]} loads are free cells")

# Constrain and count
counts = {name: 0 for name, _, _, _ in REGIONS}
cell_types = {}
for cell_name, cell in ctx.cells:
    cell_types[cell_name] = cell.type
by_instance = {}
for cell_name, name in wanted.items():
    ctx.constrainCellToRegion(cell_name, name)
    counts[name] += 1
    if cell_name in owner:
        kinds = by_instance.setdefault(owner[cell_name], {})
        kinds[cell_types[cell_name]] = kinds.get(cell_types[cell_name], 0) + 1
free = {}
for cell_name, instance in owner.items():
    if cell_name not in wanted:
        kinds = free.setdefault(instance, {})
        kinds[cell_types[cell_name]] = kinds.get(cell_types[cell_name], 0) + 1

for name, _, instances, _ in REGIONS:
    print(f"floorplan: {counts[name]} cells in region {name} "
          f"({counts[name] - added[name]} of {', '.join(instances)}, {added[name]} chain feed cells)")
print(f"floorplan: {chains} carry chains, {freed} left free because they span two regions")
for cell_name, region, other, driver in released:
    print(f"floorplan: released {cell_name} from region {region}, its DI comes from {driver} in region {other}")
print(f"floorplan: {len(released)} flip-flops released from their region")

# Write the counts for scripts/check_regions.py
output = os.environ.get("FLOORPLAN_COUNTS")
if output:
    with open(output, "w") as handle:
        json.dump({"regions": {name: {"instances": instances, "cells": counts[name], "chain_feed": added[name]}
                               for name, _, instances, _ in REGIONS},
                   "instances": by_instance, "free": free, "chains": chains, "freed": freed,
                   "released": [list(entry) for entry in released],
                   "reset_roots": [[driver, list(centre)] for driver, _, _, centre in roots]}, handle, indent=1, sort_keys=True)

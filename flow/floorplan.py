# Placement regions for nextpnr-ecp5, run with --pre-place
#
# The die is 127 tiles wide (X 0 to 126) and 96 high (Y 0 at the top). Block
# RAM rows sit at Y 22, 46, 70 and 82, multiplier rows at Y 10, 34 and 58.
# Sensor pins are on the left edge above the middle (bank 7), SDRAM A along
# the top edge, SDRAM B on both side edges below the middle (banks 6 and 3),
# and the PHY on the right edge above the middle (bank 2).

import re

REGIONS = [
    # lane 0 in the upper half, with block RAM rows 22 and 46 and multiplier rows 10 and 34
    ("lane0", (28, 2, 124, 47), r"^g_lane\[0\]\.detector\."),
    # lane 1 in the lower half, with block RAM rows 70 and 82 and multiplier row 58
    ("lane1", (28, 49, 124, 93), r"^g_lane\[1\]\.detector\."),
    # sensor receive, conditioning, monitor and trace beside bank 7
    ("sensor", (1, 2, 44, 50), r"^(sensor_path|sensor_io|sensor_monitor|trace)\."),
    # calibration in the lower-left quadrant, block RAM rows 70 and 82
    ("calibration", (1, 52, 64, 93), r"^calibration\."),
    # network beside bank 2
    ("network", (78, 2, 124, 34), r"^network\."),
    # corner-turn slice A and the core of its controller under the SDRAM A pins, RAM row 22
    ("slice_a", (48, 2, 80, 23), r"^(corner_turn\.g_slice\[0\]\.slice\.|sdram_a\.(?!pins\.|relay_))"),
    # slice B and the core of its controller between the two SDRAM B banks, RAM rows 70 and 82
    ("slice_b", (67, 66, 90, 93), r"^(corner_turn\.g_slice\[1\]\.slice\.|sdram_b\.(?!pins\.|relay_))"),
]

# ABC names a LUT after one of the signals it was built from, so a LUT of one
# slice can carry the other slice's name. Such a LUT is left free, because
# packed with a flip-flop of the other region it could never be placed.
RIVALS = {"slice_a": "slice_b", "slice_b": "slice_a"}

for name, (x0, y0, x1, y1), _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

compiled = {name: re.compile(pattern) for name, _, pattern in REGIONS}


def touches(cell, region):
    for _, port in cell.ports:
        net = port.net
        if net is None:
            continue
        if net.driver.cell is not None and compiled[region].search(net.driver.cell.name):
            return True
        for user in net.users:
            if compiled[region].search(user.cell.name):
                return True
    return False


counts = {name: 0 for name, _, _ in REGIONS}
freed = 0
for cell_name, cell in ctx.cells:
    for name, _, _ in REGIONS:
        if compiled[name].search(cell_name):
            if name in RIVALS and str(cell.type) == "TRELLIS_COMB" and touches(cell, RIVALS[name]):
                freed += 1
                break
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
print(f"floorplan: {freed} corner-turn LUTs left free")

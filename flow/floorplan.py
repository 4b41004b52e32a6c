# Placement regions for nextpnr-ecp5, run with --pre-place
#
# The die is 127 tiles wide (X 0 to 126) and 96 high (Y 0 at the top). Block
# RAM rows sit at Y 22, 46, 70 and 82, multiplier rows at Y 10, 34 and 58.
# Sensor pins are on the left edge above the middle (bank 7), SDRAM A on the
# top edge, SDRAM B on both side edges below the middle (banks 6 and 3), and
# the PHY on the right edge above the middle (bank 2).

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
]

for name, (x0, y0, x1, y1), pattern in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name, _, _ in REGIONS}
compiled = [(name, re.compile(pattern)) for name, _, pattern in REGIONS]
for cell_name, cell in ctx.cells:
    for name, regex in compiled:
        if regex.search(cell_name):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")

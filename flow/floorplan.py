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

compiled = [(name, re.compile(pattern)) for name, _, pattern in REGIONS]
wanted = {}
for cell_name, cell in ctx.cells:
    for name, regex in compiled:
        if regex.search(cell_name):
            wanted[cell_name] = name
            break

# Give every cell of a carry chain the region of the chain. The packer adds
# feed-in and feed-out cells named $nextpnr_CCU2C_*, which no pattern matches,
# and a chain whose cells are constrained while its root is not can never be
# legalised (the static placer then never ends, the heap placer gives up on
# the added cell). A chain whose cells name two regions is left free.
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
for head in chain_members - has_previous:
    chain = [head]
    while chain[-1] in chain_next:
        chain.append(chain_next[chain[-1]])
    regions = {wanted[cell] for cell in chain if cell in wanted}
    chains += 1
    if len(regions) == 1:
        region = regions.pop()
        for cell in chain:
            wanted[cell] = region
    elif len(regions) > 1:
        freed += 1
        for cell in chain:
            wanted.pop(cell, None)

counts = {name: 0 for name, _, _ in REGIONS}
for cell_name, name in wanted.items():
    ctx.constrainCellToRegion(cell_name, name)
    counts[name] += 1

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
print(f"floorplan: {chains} carry chains, {freed} left free because they span two regions")

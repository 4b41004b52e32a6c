# Out-of-context region for a corner-turn slice, run with --pre-place
# REGION holds "x0 y0 x1 y1", the size of the slice's region in the image.
# The controller's I/O registers and relay stages stay free, as there.
import os
import re

x0, y0, x1, y1 = (int(v) for v in os.environ["REGION"].split())
ctx.createRectangularRegion("slice", x0, y0, x1, y1)
pattern = re.compile(r"^(slice\.|controller\.(?!pins\.|relay_))")
count = 0
for name, cell in ctx.cells:
    if pattern.search(name):
        ctx.constrainCellToRegion(name, "slice")
        count += 1
print(f"region: {count} cells in {x0},{y0} to {x1},{y1}")

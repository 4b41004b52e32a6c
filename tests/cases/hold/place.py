# Hold check case placement, run with --pre-place

# Keep the gate and both registers in one corner of the die centre, far from the clock pin
ctx.createRectangularRegion("near", 60, 40, 62, 42)
for name, cell in ctx.cells:
    if cell.type in ("TRELLIS_FF", "TRELLIS_COMB") and not name.startswith("$"):
        ctx.constrainCellToRegion(name, "near")

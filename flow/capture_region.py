# Placement region of the capture decisions, run by nextpnr before placement.
# Columns 2 to 15 and rows 48 to 57 lie beside the video pins (column 0,
# rows 35 to 71) between block RAM row 46 and multiplier row 58, so the
# region takes no line RAM site.
REGION = "capture_decide"
PREFIX = "u_estimator.u_capture.u_decide."

ctx.createRectangularRegion(REGION, 2, 48, 15, 57)

constrained = 0
for name, cell in ctx.cells:
    if name.startswith(PREFIX):
        ctx.constrainCellToRegion(name, REGION)
        constrained += 1

if constrained == 0:
    raise RuntimeError("capture_region.py: no cell named %s*" % PREFIX)
print("capture_region.py: %d cells in %s" % (constrained, REGION))

# Region of the host port beside the RGMII pins, run by nextpnr before placement
# (--pre-place). The flash master stays out, since its pins are at the bottom edge.
ctx.createRectangularRegion("host", 56, 1, 92, 14)

count = 0
for name, cell in ctx.cells:
    if name.startswith("u_host.") and not name.startswith("u_host.u_board.u_flash.") \
            and cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        ctx.constrainCellToRegion(name, "host")
        count += 1

# The host port has about 4,000 logic and flip-flop cells; far fewer means
# that its hierarchy was renamed and the region would hold nothing.
if count < 2000:
    raise RuntimeError("place_regions: only %d host port cells constrained" % count)
print("place_regions: %d host port cells in X56-X92, Y1-Y14" % count)

# Placement regions, run by nextpnr before placement (--pre-place)

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def constrain(region, box, wanted, least):
    ctx.createRectangularRegion(region, *box)
    count = 0
    for name, cell in ctx.cells:
        if cell.type in LOGIC and wanted(name):
            ctx.constrainCellToRegion(name, region)
            count += 1

    # Far fewer cells than the unit has means that its hierarchy was renamed
    # and the region would hold nothing.
    if count < least:
        raise RuntimeError("place_regions: only %d cells in region %s" % (count, region))
    print("place_regions: %d cells in %s, X%d-X%d, Y%d-Y%d" % (count, region, box[0], box[2], box[1], box[3]))


# host port beside the RGMII pins, without the flash master, whose pins are
# at the bottom edge
constrain("host", (56, 1, 92, 14),
          lambda name: name.startswith("u_host.") and not name.startswith("u_host.u_board.u_flash."),
          2000)

# Link domain of links 2 and 3 beside their pins (rows 17 to 44 of the right
# edge). Left free, the deframer and FIFO followed the spy memories to rows
# 70 to 90 and the alignment stayed by the pins, so the link clock crossed
# the die between them.
LINK_DOMAIN = ("align.", "deframe.", "fifo.", "retrain")

for link in (2, 3):
    prefix = "g_link[%d].u_link." % link
    constrain("link%d" % link, (102, 12, 124, 52),
              lambda name, prefix=prefix: name.startswith(prefix) and name[len(prefix):].startswith(LINK_DOMAIN),
              1000)

# Machine timing and the registers that sample its output frame markers,
# beside the flush and record logic at the left end of the algorithm unit.
# Left free, machine timing sat near X100 and the markers between it and the
# lanes, 60 to 90 tiles from their loads on the 120 MHz frame clock. The
# command flip-flop stays free. In a region of its own beside the ttc_cmd
# pin, the legaliser did not finish on seed 2, because the analytic placer
# does not see regions and the legaliser searches at random around the
# cell's analytic position.
MARKERS = ("u_algo.marker", "u_algo.record_marker", "u_algo.section_marker")


def frame(name):
    return (name.startswith("u_timing.") and not name.startswith(("u_timing.bridge.", "u_timing.cmd_q"))) \
        or name.startswith(MARKERS)


constrain("frame", (2, 70, 30, 82), frame, 200)

#!/usr/bin/env python3
"""Runs place_regions.py on the cells of a synthesized netlist, without nextpnr.

   check_regions.py NETLIST [--rename OLD NEW]

A region whose hierarchy was renamed then fails here, in minutes, instead of
at the start of a place and route run. --rename renames a hierarchy prefix
first, to show the check failing.
"""
import argparse
import json
import os
import sys

# packed cell type of each synthesized logic cell
PACKED = {"LUT4": "TRELLIS_COMB", "CCU2C": "TRELLIS_COMB", "TRELLIS_FF": "TRELLIS_FF",
          "TRELLIS_DPR16X4": "TRELLIS_COMB"}


class Cell:
    def __init__(self, cell_type):
        self.type = cell_type


class Context:
    def __init__(self, cells):
        self.cells = cells
        self.regions = {}
        self.constrained = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        if region not in self.regions:
            raise RuntimeError("region %s constrained before it was created" % region)
        self.constrained[cell] = region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="gt_top")
    parser.add_argument("--rename", nargs=2, metavar=("OLD", "NEW"))
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.top]
    cells = []
    for name, cell in module["cells"].items():
        if cell["type"] not in PACKED:
            continue
        name = name.lstrip("\\")
        if args.rename and name.startswith(args.rename[0]):
            name = args.rename[1] + name[len(args.rename[0]):]
        cells.append((name, Cell(PACKED[cell["type"]])))
    if len(cells) < 10000:
        sys.exit("check_regions: only %d logic cells in %s" % (len(cells), args.netlist))

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "place_regions.py")
    context = Context(cells)
    try:
        exec(compile(open(script).read(), script, "exec"), {"ctx": context})
    except RuntimeError as error:
        sys.exit("check_regions: %s" % error)
    print("check_regions: %d of %d logic cells in %d regions" % (len(context.constrained), len(cells), len(context.regions)))


if __name__ == "__main__":
    main()

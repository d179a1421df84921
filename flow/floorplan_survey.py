# nextpnr-ecp5 --run script: pack the design, then list the device sites and the packed cells for scripts/floorplan.py
import json
import os

ctx.pack()

# DEVICE SITES
sites = {"DP16KD": [], "MULT18X18D": [], "TRELLIS_COMB": [], "TRELLIS_FF": []}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        loc = ctx.getBelLocation(bel)
        sites[kind].append([loc.x, loc.y, loc.z])

# PACKED CELLS
cells, pads = [], []
for name, cell in ctx.cells:
    cells.append([name, cell.type])
    if cell.type == "TRELLIS_IO":
        for key, value in cell.attrs:
            if key == "BEL":
                x, y = str(value).split("/")[:2]
                pads.append([name, int(x[1:]), int(y[1:])])

with open(os.environ["FLOORPLAN_SURVEY"], "w") as handle:
    json.dump({"sites": sites, "cells": cells, "pads": pads}, handle)

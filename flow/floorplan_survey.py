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
# The packer names the ends of a carry chain $nextpnr_CCU2C_<n>, so such a
# cell is listed under the name of a cell that it shares a net with.
def neighbour(start):
    queue, seen = [start], {start}
    while queue:
        cell = ctx.cells[queue.pop(0)]
        for port, info in cell.ports:
            net = info.net
            if net is None or net.name.startswith("$PACKER_"):
                continue
            names = [net.driver.cell.name] if net.driver.cell is not None else []
            for user in net.users:
                names.append(user.cell.name)
            for name in names:
                if not name.startswith("$nextpnr_CCU2C"):
                    return name
                if name not in seen:
                    seen.add(name)
                    queue.append(name)
    return start


cells, pads = [], []
helpers = {}
for name, cell in ctx.cells:
    if name.startswith("$nextpnr_CCU2C"):
        helpers[name] = cell
        continue
    cells.append([name, cell.type])
for name, cell in helpers.items():
    cells.append([neighbour(name), cell.type])

for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO":
        for key, value in cell.attrs:
            if key == "BEL":
                x, y = str(value).split("/")[:2]
                pads.append([name, int(x[1:]), int(y[1:])])

# CARRY CHAINS
# A chain runs along a row of tiles, so its length sets the narrowest region
# that can hold it. Each chain is listed under its first named cell.
def carry_next(cell):
    for port, info in cell.ports:
        if port == "FCO" and info.net is not None:
            for user in info.net.users:
                if user.port == "FCI":
                    return user.cell.name
    return None


chains = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    driven = False
    for port, info in cell.ports:
        if port == "FCI" and info.net is not None and info.net.driver.cell is not None:
            driven = True
    if driven or carry_next(cell) is None:
        continue
    length, named, current = 0, None, name
    while current is not None:
        length += 1
        if named is None and not current.startswith("$nextpnr_CCU2C"):
            named = current
        current = carry_next(ctx.cells[current])
    chains.append([named or name, length])

with open(os.environ["FLOORPLAN_SURVEY"], "w") as handle:
    json.dump({"sites": sites, "cells": cells, "pads": pads, "chains": chains}, handle)

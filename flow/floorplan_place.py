# nextpnr-ecp5 --pre-place script: create the regions of flow/floorplan.json and constrain cells to them
import collections
import os
import sys

sys.path.insert(0, "flow")
import floorplan_regions

plan = floorplan_regions.load()
regions = {region["name"]: region for region in plan["regions"]}

# SITES OF EACH REGION
capacity = collections.defaultdict(collections.Counter)
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    kind = ctx.getBelType(bel)
    for name, region in regions.items():
        x0, y0, x1, y1 = region["reach"]
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            capacity[name][kind] += 1
        elif [loc.x, loc.y] in region["extra_sites"] and kind == "MULT18X18D":
            capacity[name][kind] += 1

for name, region in regions.items():
    ctx.createRectangularRegion(name, *region["reach"])
    if region["extra_sites"]:
        for bel in ctx.getBels():
            loc = ctx.getBelLocation(bel)
            if ctx.getBelType(bel) == "MULT18X18D" and [loc.x, loc.y] in region["extra_sites"]:
                ctx.addBelToRegion(name, bel)

# CELLS
owner = floorplan_regions.assign(ctx, plan)
matched = set(owner.values())
kinds = plan.get("constrain")
if kinds:
    owner = {name: region for name, region in owner.items() if ctx.cells[name].type in kinds}
demand = collections.defaultdict(collections.Counter)
for name, cell in ctx.cells:
    if name in owner:
        ctx.constrainCellToRegion(name, owner[name])
        demand[owner[name]][cell.type] += 1

# A region that no cell matches means the names have moved on from the
# floorplan, and a region over its capacity can never be legalised.
errors = []
for name in regions:
    if name not in matched:
        errors.append(f"region {name}: no cell matches its patterns")
    for kind, used in demand[name].items():
        if used > capacity[name][kind]:
            errors.append(f"region {name}: {used} {kind} cells for {capacity[name][kind]} sites")

lines = [f"floorplan: {len(owner)} cells constrained to {len(regions)} regions"]
for name in regions:
    used = demand[name]
    lines.append(f"floorplan: region {name} {regions[name]['reach']}: "
                 + ", ".join(f"{kind} {used[kind]}/{capacity[name][kind]}" for kind in sorted(used)))
lines += [f"floorplan: ERROR {error}" for error in errors]
with open(os.environ["FLOORPLAN_REPORT"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if errors:
    raise RuntimeError("floorplan: " + "; ".join(errors))

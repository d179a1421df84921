# nextpnr-ecp5 --pre-route script: count the constrained cells that placement left outside their regions
import collections
import os
import sys

sys.path.insert(0, "flow")
import floorplan_regions

plan = floorplan_regions.load()
regions = {region["name"]: region for region in plan["regions"]}
owner = floorplan_regions.assign(ctx, plan)
kinds = plan.get("constrain")
if kinds:
    owner = {name: region for name, region in owner.items() if ctx.cells[name].type in kinds}

placed = collections.Counter()
outside = collections.defaultdict(list)
for name, cell in ctx.cells:
    if name not in owner:
        continue
    if cell.bel is None:
        outside[owner[name]].append(f"{name} unplaced")
        continue
    loc = ctx.getBelLocation(cell.bel)
    placed[owner[name]] += 1
    if not floorplan_regions.inside(regions[owner[name]], loc.x, loc.y):
        outside[owner[name]].append(f"{name} at ({loc.x},{loc.y})")

lines = []
for name in regions:
    lines.append(f"floorplan placed: region {name}: {placed[name]} cells, {len(outside[name])} outside")
    lines += [f"floorplan placed:   {entry}" for entry in outside[name][:5]]
total = sum(len(entries) for entries in outside.values())
lines.append(f"floorplan placed: {sum(placed.values())} constrained cells, {total} outside their regions")
with open(os.environ["FLOORPLAN_REPORT"], "a") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[-1:]))

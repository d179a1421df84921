import json
import os
import re

CARRY_HELPER = "$nextpnr_CCU2C"


def load():
    with open(os.environ.get("FLOORPLAN", "flow/floorplan.json")) as handle:
        return json.load(handle)


def patterns(region):
    found = list(region["patterns"])
    for tree, leaves in region["leaves"].items():
        found += [rf"^channels\.{tree}\.leaves\[{leaf}\]\." for leaf in leaves]
    if "regional" in region:
        found.append(rf"^channels\.\w+_tree\.regions\[{region['regional']}\]\.")
    return [re.compile(pattern) for pattern in found]


def assign(ctx, plan):
    """Region name of every cell that a pattern names. The packer renames the
    ends of a carry chain, so those cells take the region of a cell that they
    share a net with. The constant nets reach every region and are skipped."""
    compiled = [(region["name"], patterns(region)) for region in plan["regions"]]
    owner, helpers = {}, []
    for name, cell in ctx.cells:
        if name.startswith(CARRY_HELPER):
            helpers.append((name, cell))
            continue
        for region, tests in compiled:
            if any(test.search(name) for test in tests):
                owner[name] = region
                break

    pending = helpers
    while pending:
        left = []
        for name, cell in pending:
            region = None
            for port, info in cell.ports:
                net = info.net
                if net is None or net.name.startswith("$PACKER_"):
                    continue
                # nextpnr's containers fail inside comprehensions, so plain loops are used
                neighbours = [net.driver.cell.name] if net.driver.cell is not None else []
                for user in net.users:
                    neighbours.append(user.cell.name)
                for neighbour in neighbours:
                    if neighbour in owner:
                        region = owner[neighbour]
                        break
                if region:
                    break
            if region:
                owner[name] = region
            else:
                left.append((name, cell))
        if len(left) == len(pending):
            break
        pending = left
    return owner


def inside(region, x, y):
    x0, y0, x1, y1 = region["reach"]
    return (x0 <= x <= x1 and y0 <= y <= y1) or [x, y] in region["extra_sites"]

#!/usr/bin/env python3
import argparse
import json
import math
import os
import pathlib
import re
import subprocess
import sys

DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
LPF = ["constraints/pins.lpf", "constraints/timing.lpf"]

CHANNELS = 24
BANDS = 4
FANOUT_REGIONS = 5     # regional copies of rtl/fanout.sv, channel c in copy c * 5 / 24
CELLS_PER_TILE = 8     # four slices of two LUTs and two flip-flops
FILL = 0.80            # aimed share of a region's flip-flops and LUTs
MARGIN = (2, 1)        # columns and rows by which a channel region reaches into its neighbours

# Only the block RAMs and multipliers are bound to their regions. With every
# cell bound, the static placer's spreading never got below 24% LUT overlap
# at this density, and the heap placer could not legalise the free carry
# chains around the full regions.
CONSTRAIN = ["DP16KD", "MULT18X18D"]

# Estimates of the units not yet built, in LUTs, and the strip each goes into
PLANNED = {
    "left": [("pulse blanker and input statistics", 1600 - 300)],
    "right": [("time base, 1PPS, events", 1800), ("SDRAM snapshot controller", 1800)],
    "middle": [("parallel code-phase search bank", 4000)],
}

# Hierarchical name patterns of the regions, matched against packed cell
# names. The survey lists a carry end cell, which the packer renames, under
# the name of its neighbour.
CHANNEL = r"^channels\.channels\[{c}\]\."
LEAF = r"^channels\.(?P<tree>\w+_tree)\.leaves\[(?P<leaf>\d+)\]\."
LEFT = [r"^sample_capture\.", r"^capture_cfg\.", r"^channels\.source_", r"^channels\.gate\.", r"^channels\.count_delayed"]
ADC_PADS = r"^adc_"
PAD_REACH = 6          # rows above and below the ADC pads for the capture box
RIGHT = [r"^loops\.", r"^host\.", r"^sys62_sync\.", r"^sys125_sync\.", r"^board_sync\."]


def survey(netlist, folder):
    output = folder / "survey.json"
    command = ["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--run", "flow/floorplan_survey.py",
               "-l", str(folder / "survey.log")]
    for lpf in LPF:
        command += ["--lpf", lpf]
    result = subprocess.run(command, env={**os.environ, "FLOORPLAN_SURVEY": str(output)},
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.exists():
        sys.exit(f"floorplan: the survey run failed, see {folder / 'survey.log'}")
    return json.loads(output.read_text())


def lut_rows(sites):
    return sorted({y for x, y, z in sites["TRELLIS_COMB"]})


def lut_columns(sites):
    return sorted({x for x, y, z in sites["TRELLIS_COMB"]})


def split_bands(rows, special_rows, bands):
    """Cut the LUT rows into bands of nearly equal height, each holding a
    row of block RAMs (the rows missing from the LUT grid)."""
    size = len(rows) / bands
    cuts = [rows[0]]
    for band in range(1, bands):
        cut = rows[round(band * size)]
        # move the cut below the nearest block-RAM row so that it stays in the band above
        later = [r for r in special_rows["DP16KD"] if cuts[-1] < r]
        if later and later[0] >= cut and later[0] - cut <= 2:
            cut = later[0] + 1
        cuts.append(cut)
    cuts.append(rows[-1] + 1)
    return [(cuts[b], cuts[b + 1] - 1) for b in range(bands)]


def count(cells, patterns):
    found = {"TRELLIS_COMB": 0, "TRELLIS_FF": 0, "DP16KD": 0, "MULT18X18D": 0}
    compiled = [re.compile(p) for p in patterns]
    for name, kind in cells:
        if kind in found and any(p.search(name) for p in compiled):
            found[kind] += 1
    return found


def leaf_channels(cells):
    """Channel of each fan-out leaf, from the number of leaves of its tree."""
    leaves = {}
    for name, kind in cells:
        match = re.match(LEAF, name)
        if match:
            tree = match.group("tree")
            leaves[tree] = max(leaves.get(tree, 0), int(match.group("leaf")) + 1)
    return {tree: [leaf * CHANNELS // total for leaf in range(total)] for tree, total in leaves.items()}


def chain_tiles(chains, patterns):
    """Tiles spanned by the longest carry chain among the cells of the patterns."""
    compiled = [re.compile(p) for p in patterns]
    lengths = [length for name, length in chains if any(p.search(name) for p in compiled)]
    return math.ceil(max(lengths, default=0) / CELLS_PER_TILE)


def tiles(comb, ff, fill):
    return math.ceil(max(comb, ff) / (CELLS_PER_TILE * fill))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/synth/chorus_top.json")
    parser.add_argument("--build", default="build/floorplan")
    parser.add_argument("--output", default="flow/floorplan.json")
    args = parser.parse_args()

    folder = pathlib.Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    data = survey(pathlib.Path(args.netlist).resolve(), folder)
    sites, cells = data["sites"], data["cells"]

    rows, columns = lut_rows(sites), lut_columns(sites)
    special_rows = {kind: sorted({y for x, y, z in sites[kind]}) for kind in ("DP16KD", "MULT18X18D")}
    height = len(rows)

    # MEASURED CELLS
    channel_cells = []
    leaves = leaf_channels(cells)
    leaf_counts = [{"TRELLIS_COMB": 0, "TRELLIS_FF": 0} for _ in range(CHANNELS)]
    for name, kind in cells:
        match = re.match(LEAF, name)
        if match and kind in ("TRELLIS_COMB", "TRELLIS_FF"):
            leaf_counts[leaves[match.group("tree")][int(match.group("leaf"))]][kind] += 1
    for c in range(CHANNELS):
        measured = count(cells, [CHANNEL.format(c=c)])
        measured["TRELLIS_COMB"] += leaf_counts[c]["TRELLIS_COMB"]
        measured["TRELLIS_FF"] += leaf_counts[c]["TRELLIS_FF"]
        channel_cells.append(measured)
    if any(m["TRELLIS_FF"] == 0 for m in channel_cells):
        sys.exit("floorplan: a channel has no cells under its name pattern")
    left_cells = count(cells, LEFT)
    right_cells = count(cells, RIGHT)
    longest = {"left": chain_tiles(data["chains"], LEFT), "right": chain_tiles(data["chains"], RIGHT),
               "channel": chain_tiles(data["chains"], [CHANNEL.format(c=r"\d+")])}

    # STRIPS
    def strip_width(measured, planned):
        need = tiles(measured["TRELLIS_COMB"] + sum(lut for _, lut in planned), measured["TRELLIS_FF"], FILL)
        return math.ceil(need / height), need

    right_width, right_need = strip_width(right_cells, PLANNED["right"])
    right_width = max(right_width, longest["right"] + 1)
    right_columns = columns[-right_width:]
    block_columns = columns[:-right_width]

    # The capture box spans the ADC pad rows and overlaps the first channel column.
    pad_rows = [y for name, x, y in data["pads"] if re.match(ADC_PADS, name)]
    if not pad_rows:
        sys.exit("floorplan: no ADC pad found in the survey")
    left_rows = [r for r in rows if min(pad_rows) - PAD_REACH <= r <= max(pad_rows) + PAD_REACH]
    left_need = tiles(left_cells["TRELLIS_COMB"] + sum(lut for _, lut in PLANNED["left"]), left_cells["TRELLIS_FF"], FILL)
    left_width = max(math.ceil(left_need / len(left_rows)), longest["left"] + 1)
    left_columns = columns[:left_width]

    # CHANNEL REGIONS
    bands = split_bands(rows, special_rows, BANDS)
    per_band = CHANNELS // BANDS
    worst = max(tiles(m["TRELLIS_COMB"], m["TRELLIS_FF"], FILL) for m in channel_cells)
    band_rows = min(sum(1 for r in rows if top <= r <= bottom) for top, bottom in bands)
    width = math.ceil(worst / band_rows)
    if width * per_band > len(block_columns):
        width = len(block_columns) // per_band
    if width <= longest["channel"]:
        sys.exit(f"floorplan: a channel region of {width} columns cannot hold a carry chain of {longest['channel']} tiles")
    middle_columns = block_columns[width * per_band:]

    regions = []
    for c in range(CHANNELS):
        column, band = divmod(c, BANDS)
        x0 = block_columns[column * width]
        x1 = block_columns[(column + 1) * width - 1]
        y0, y1 = bands[band]
        extra = []
        if not any(y0 <= r <= y1 for r in special_rows["MULT18X18D"]):
            # this band has no multiplier row, so it borrows the nearest one
            nearest = min(special_rows["MULT18X18D"], key=lambda r: min(abs(r - y0), abs(r - y1)))
            extra = [[x, y] for x, y, z in sites["MULT18X18D"] if y == nearest and x0 <= x <= x1]
        # The placer gets a little freedom at the borders, because every
        # channel region is filled above the aim while the channels are this large.
        reach = [max(x0 - MARGIN[0], block_columns[0]), max(y0 - MARGIN[1], rows[0]),
                 min(x1 + MARGIN[0], block_columns[-1]), min(y1 + MARGIN[1], rows[-1])]
        region = {"name": f"channel{c}", "box": [x0, y0, x1, y1], "reach": reach, "extra_sites": sorted(extra),
                  "patterns": [CHANNEL.format(c=c)],
                  "leaves": {tree: [n for n, owner in enumerate(owners) if owner == c] for tree, owners in leaves.items()}}
        regions.append(region)

    def fill_of(region, measured):
        x0, y0, x1, y1 = region["box"]
        count_tiles = sum(1 for x in columns if x0 <= x <= x1) * sum(1 for r in rows if y0 <= r <= y1)
        return {kind: round(measured[kind] / (count_tiles * CELLS_PER_TILE), 3) for kind in ("TRELLIS_COMB", "TRELLIS_FF")}

    for region, measured in zip(regions, channel_cells):
        region["measured"] = measured
        region["fill"] = fill_of(region, measured)
        x0, y0, x1, y1 = region["box"]
        region["sites"] = {kind: sum(1 for x, y, z in sites[kind] if x0 <= x <= x1 and y0 <= y <= y1)
                           for kind in ("DP16KD", "MULT18X18D")}
        region["sites"]["MULT18X18D"] += len(region["extra_sites"])

    # regional copies of the fan-out trees, each over the channels it feeds
    for r in range(FANOUT_REGIONS):
        members = [c for c in range(CHANNELS) if c * FANOUT_REGIONS // CHANNELS == r]
        boxes = [regions[c]["reach"] for c in members]
        box = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
        regions.append({"name": f"fanout{r}", "box": box, "reach": box, "extra_sites": [], "regional": r,
                        "patterns": [], "leaves": {}})

    left_box = [left_columns[0], left_rows[0], left_columns[-1], left_rows[-1]]
    right_box = [right_columns[0], rows[0], right_columns[-1], rows[-1]]
    regions.append({"name": "left", "box": left_box, "reach": left_box, "extra_sites": [],
                    "patterns": LEFT, "leaves": {}, "measured": left_cells})
    regions.append({"name": "right", "box": right_box, "reach": right_box, "extra_sites": [],
                    "patterns": RIGHT, "leaves": {}, "measured": right_cells})
    regions[-2]["fill"] = fill_of(regions[-2], left_cells)
    regions[-1]["fill"] = fill_of(regions[-1], right_cells)

    middle = None
    if middle_columns:
        middle = [middle_columns[0], rows[0], middle_columns[-1], rows[-1]]
    middle_need = tiles(sum(lut for _, lut in PLANNED["middle"]), 0, FILL)
    middle_fits = len(middle_columns) * height >= middle_need

    result = {
        "generated_by": "scripts/floorplan.py from the synthesized netlist and the device sites listed by nextpnr-ecp5; "
                        "rerun it after a change of the channel's size, never edit this file",
        "fill_aim": FILL,
        "constrain": CONSTRAIN,
        "bands": bands,
        "channel_width": width,
        "longest_chain_tiles": longest,
        "strips": {"left": [left_columns[0], left_columns[-1], left_need], "right": [right_columns[0], right_columns[-1], right_need],
                   "middle": middle, "middle_need": middle_need, "middle_fits": middle_fits},
        "planned": PLANNED,
        "regions": regions,
    }
    pathlib.Path(args.output).write_text(json.dumps(result, indent=1) + "\n")

    # SUMMARY
    print(f"bands {bands}, channel width {width} columns, chains {longest}, left {left_box}, "
          f"right {right_columns[0]}-{right_columns[-1]}, middle {middle}, "
          f"{'room' if middle_fits else 'no room'} for the search bank ({middle_need} tiles)")
    for region in regions:
        if "fill" in region:
            print(f"{region['name']:10} box {region['box']} fill LUT {region['fill']['TRELLIS_COMB']:.2f} "
                  f"FF {region['fill']['TRELLIS_FF']:.2f} sites {region.get('sites', '')}")


if __name__ == "__main__":
    main()

# Region constraints in nextpnr-ecp5

Before the full image was floorplanned we checked on a small case whether
nextpnr-ecp5 0.11.1 keeps cells inside regions made by a `--pre-place`
script (`ctx.createRectangularRegion`, `ctx.addBelToRegion`,
`ctx.constrainCellToRegion`) with `--placer static` and with `--placer heap`.
The case is tests/cases/floorplan/two_units.sv: two multiply-accumulate
units, each with a MULT18X18D and a DP16KD, synthesized flat so that the
cell names keep the instance names `left_unit.` and `right_unit.`. Each
unit was bound to its own region at opposite corners of the die, and a
`--post-route` script read back the location of every constrained cell
from `ctx`.

| Placer | left_unit, box (2,10)-(30,40) | right_unit, box (90,50)-(120,80) |
|---|---|---|
| static | 211 cells inside, 0 outside; MULT18X18D at (18,34), DP16KD at (19,22) | 243 inside, 0 outside; MULT18X18D at (96,58), DP16KD at (100,70) |
| heap | 211 inside, 0 outside; MULT18X18D at (27,34), DP16KD at (28,22) | 243 inside, 0 outside; MULT18X18D at (91,58), DP16KD at (93,70) |

Both placers keep the regions, so the flow keeps `--placer static`. A
region may also take single sites outside its box through
`ctx.addBelToRegion`. With two MULT18X18D sites at (13,58) and (14,58)
added to the left box, both placers still put the multiplier inside the
box, in row 10, which is legal.

Two details of the Python interface matter for the flow scripts:

- The packer splits every carry chain into `TRELLIS_COMB` cells and names
  the cells at the ends of a chain `$nextpnr_CCU2C_<n>$CCU2_COMB0/1`, so
  they carry no instance name (16 cells in the small case, 3,696 in the
  full image). The constrained cells pulled them into the regions in both
  placers, but the flow does not rely on that. flow/floorplan_regions.py
  gives each of them the region of a named cell on one of its nets, and
  the check counts them like the other cells.
- nextpnr's containers (`ctx.cells`, `net.users`) raise a TypeError when
  they are iterated inside a Python comprehension. Plain `for` loops work.

The same case runs in CI (tests/checks/test_floorplan.py) with the flow's
own scripts: the static placer must leave no cell outside, a region whose
pattern matches no cell must stop nextpnr before placement, and the same
placement without the pre-place script must be reported with all 470
constrained cells outside, which it is.

## Full image

The same scripts were then run on the full image (netlist of commit
781dd68) with seed 8 and, where a slot was free, seeds 7 and 6. Four
arrangements were tried before the run recorded as run 6 in
runs/full-image-pnr.md:

| Floorplan | Cells bound | Placer | Seeds | Outcome |
|---|---|---|---|---|
| 2329596 | all, capture strip 4 columns wide | static | 8, 7, 6 | spreading stalled, stopped after 1,050 to 1,220 iterations (19 min) |
| 2329596 | all | heap | 8 | stopped in the first legalisation: the capture's 52-cell counter chain does not fit 4 columns |
| 6d8ce56 | all, chains sized into the regions | static | 8 | spreading stalled, stopped after 1,002 iterations |
| 6d8ce56 | all | heap | 8, 7, 6 | each stopped with an error in the first legalisation (seed 8 on a free 20-cell chain; the other two messages were not kept); with no attempt limit, seed 8 did not leave it in 17 minutes |
| bff4069 | block RAMs and multipliers only | static | 8 | spreading converged at iteration 570, as without a floorplan |
| bff4069 | block RAMs and multipliers only | heap | 8 | legal wirelength 838,051 at iteration 4, stopped to free a core; run again: 689,291 after 16 iterations (885 s), 625,153 at the fifth iteration of the annealing refinement, stopped for time |

The static placer reports its spreading as the share of LUT and flip-flop
area that overlaps. Run 5, without a floorplan, reached 10% LUT overlap at
iteration 592 with a density penalty of 35. With every cell bound the overlap
fell to about 36% when the block RAMs and multipliers were legalised, then
stayed at 24% to 29% LUT and rose to 38% to 45% flip-flop while the penalty
grew past 790:

```
Info: iter=1219 steplen=1.625334 a=612.100708 penalty=[796.62, 796.62, 796.62, 796.62]
Info: overlap: COMB=28.9%, FF=45.1%, RAM=0.0%, MUL=0.0%
```

The channel regions hold their flip-flops at 77% to 91%, above the 70%
that the static placer spreads to, and we read the stall as the placer
being unable to spread the flip-flop-heavy channels inside them. That is
not confirmed: the static placer's source as we read it checks regions only
when it legalises, and we did not trace where the stall arises. A channel cannot be given more room
while the array fills 76% of the die's flip-flops, so the floorplan binds
only each channel's 4 DP16KD and 2 MULT18X18D to its region, and the placer
draws the channel's logic to them by wirelength.

The heap placer's legal wirelength stays about half as large again as the
static placer's after legalisation (451,500 on the same seed), so the flow
keeps the static placer. Not checked: the heap placer with the hard-block
floorplan through routing, and a floorplan that binds the logic of the
capture box and the right strip, whose fills are low (21% and 17% of their
flip-flops).

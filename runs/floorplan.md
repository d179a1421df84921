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

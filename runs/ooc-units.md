# Out-of-context runs of the units

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static --seed 1`, a third above its own clock:
160 MHz for the sample-domain units, 83 MHz for clk_sys62 (and for the
host port's SCLK side, whose own target would be 67 MHz). The command is
`make ooc` (`scripts/ooc.py`).

## Channel cuts

We cut the channel in four steps and measured each with
`scripts/ooc.py --units channel` (seed 1, 160 MHz), the same command as
above. LUT4 and CCU2C are yosys cell counts, FF the flip-flops.

| Step | Commit | LUT4 | CCU2C | FF | MHz |
|---|---|---|---|---|---|
| before | 781dd68 | 1,322 | 406 | 2,398 | 199.4 |
| one update slot shared with the advance, starts written into the stopped channel, advance step, blank flag | tree of f2ef137 with plain adders | 1,566 | 415 | 2,168 | 189.4 |
| sign and step choice in the carry cells | f2ef137 | 1,216 | 415 | 2,167 | 188.6 |
| message decode flags, start and stop due registered | 54fa19e | 1,226 | 415 | 2,176 | 188.6 |
| header a cycle ahead of the words, arm compare in byte matches | 606be3c | 1,248 | 415 | 2,187 | 201.1 |

The second row was measured on the working tree before the carry cells
went in, so it has no commit of its own. Its block breakdown:

| Block | FF before | FF after | LUT4 before | LUT4 after |
|---|---|---|---|---|
| update staging | 128 | 0 | 7 | 0 |
| update and advance slot | 145 | 276 | 4 | 23 |
| start registers | 238 | 0 | 12 | 0 |
| oscillator phases and words | 224 | 224 | 258 | 366 |
| cycle counters | 68 | 68 | 5 | 67 |
| code chip | 32 | 32 | 31 | 58 |

Dropping the staging and the start registers saved 366 flip-flops. The
advance took back 131 of them in the slot, which now holds seven words, and
about 200 LUT4 for the choice between the words and the advance amounts in
front of five adders and for the chip's reduction modulo L. The carry-cell
step then moved these choices into the carry cells' own LUTs, and with them
the accumulators' operand sign. The accumulators went from 196 to 20 LUT4,
and the cycle counters from 67 to 2. For the sign to fit beside the
accumulator bit in one LUT, the subcarrier's real and imaginary swap moved
ahead of the subcarrier adders, which costs 16 LUT4 for the swap of BI and
BQ. yosys does not fold a choice or an XOR into its own carry cells, so the
adders are hand-built CCU2C chains (rtl/ecp5/carry_add.v), with a
simulation model of the cell in tests/tb/ecp5_models.sv. Its propagate is a
LUT4 of the four cell inputs, and its generate reads the low quarter of the
same INIT, so the operand must be zero when c = d = 0.

The per-channel breakdown at 54fa19e:

| Block | FF | LUT4 | CCU2C |
|---|---|---|---|
| accumulators | 464 | 20 | 240 |
| dump latch | 448 | 429 | 0 |
| read-out and dump header | 105 | 195 | 0 |
| TIC latch | 193 | 5 | 0 |
| update and advance slot | 295 | 81 | 16 |
| oscillator phases and words | 224 | 270 | 46 |
| cycle counters | 68 | 2 | 52 |
| code chip | 18 | 28 | 15 |
| commands and control | 92 | 64 | 1 |
| wipe-off, subcarrier, code delay | 269 | 132 | 45 |
| total | 2,176 | 1,226 | 415 |

With the decode flags the channel's worst path is no longer logic. It is
the code memory's clock-to-out into its own output register:

```
clk-to-q  4.26 codes[1].ram.memory.0.0.DOB0
routing   1.04 -> early_4 (75,46) -> (78,43)
total     5.30 ns against 6.25 ns
```

At 54fa19e the synthesized channel still had paths of six LUT4 from the
message bus into the decode flags, because ABC chained the channel compare,
the kind and the index compare. The crossing now sends the kind, channel and
target a cycle ahead of the first word, and each channel registers their
decode first. The arm compares register four byte matches instead of two
half-word matches. `scripts/lut_depth.py` counts the LUT4 levels in front
of every flip-flop input of the synthesized channel, a carry chain as one
level:

| Levels | before (781dd68) | 54fa19e | this step |
|---|---|---|---|
| 6 | 3 | 1 | 0 |
| 5 | 31 | 9 | 9 |
| 4 | 197 | 305 | 297 |

The nine five-level inputs are the arm compare's byte matches into the
start and stop flags and the boundary and slot decisions. The routed
channel is again limited only by the code memory (4.97 ns).

What we looked at and left:

- The dump latch stays full width. Its 429 LUT4 are the choice between
  loading the accumulator and shifting, one per bit, and a narrower window
  would need the engine's shift in the channel while the records carry the
  raw accumulators.
- The read-out's word selection (195 LUT4) chooses among ten sources. A
  shift chain through the TIC latch would replace it with a load-or-shift
  choice on 160 bits, which costs more.
- The start's carrier, code and subcarrier words could wait in the slot and
  be applied like an update, which saves about 96 LUT4. It would make an
  update whose first word meets a waiting start be ignored, a rule the
  model cannot follow to the cycle, so we did not make it.
- The carrier's cycle count keeps its second carry chain (17 CCU2C), which
  finds the wrap without the update's phase step.
- The TIC latch (193 FF) and the cycle counters are not cut in this step,
  because removing them needs the loop engine to carry the oscillator state
  forward.

## Channel array after the cuts

`scripts/ooc.py --units channel_array` (seed 1, 160 MHz), on a machine
shared with other place-and-route runs, so placement took 21 to 33 minutes
and routing 15 to 25:

| Commit | LUT4 | CCU2C | FF | clk_smp MHz | clk_sys62 MHz |
|---|---|---|---|---|---|
| 4356fa1 (before) | 32,814 | 9,874 | 61,613 | 122.1 | 193.8 |
| f2ef137 | 30,193 | 10,098 | 56,265 | not routed | not routed |
| 54fa19e | 30,481 | 10,098 | 56,481 | 136.7 | 184.5 |

The run on f2ef137 was stopped by its one-hour limit while routing, after
the placer had estimated 91.1 MHz; the run on 54fa19e estimated 104.7 MHz
after placement and routed at 136.7 MHz. Per channel the array now takes
about 2,110 LUT cells (a CCU2C counted as two) and 2,350 flip-flops,
against 2,190 and 2,570 before and the budget's 1,550 and 1,900.

The worst path is no longer in a channel. It runs from the sample count at
the array's source through the update crossing's passed-count judgement,
a 32-bit subtraction and the compare with the 64-sample margin, into the
register of the message kind:

```
clk-to-q  0.40 source_count[2]                         (31,38)
routing   1.09 -> crossing arm_gap carry chain         (27,38)
logic and routing through two carry chains and three LUTs
routing   0.43 -> crossing.message_kind .LSR           (26,39)
total     7.31 ns against 6.25 ns (3.34 logic, 3.98 routing)
```

The fix is to register the gap in the cycle after the copy and judge it in
the next, which the header cycle added in 606be3c leaves room for. It is
not made, and the array has not been placed and routed on 606be3c.

## Carried oscillator state

The channel held a TIC latch of the oscillator state and two 32-bit cycle
counters, and its read-out chose among ten word sources to serve them. The
loop engine now carries each channel's oscillator state from an anchor that
it moves at every dump frame, and computes the TIC record from it (design
specification, Carried oscillator state). The channel sends a one-word TIC
frame and keeps no cycle counts. The engine gained the unit that does the
arithmetic, `rtl/loop_carry.sv`, with a RAM of anchors.

One channel, `scripts/ooc.py --units channel` (seed 1, 160 MHz), on commit
b5a9130 before and bc5bd32 after:

| Commit | LUT4 | CCU2C | FF | TRELLIS_COMB | clk_smp MHz |
|---|---|---|---|---|---|
| b5a9130 (before) | 1,248 | 415 | 2,187 | 2,224 | 201.1 |
| bc5bd32 | 1,110 | 364 | 1,939 | 1,972 | 203.4 |

`scripts/cell_breakdown.py` on the two netlists, the blocks that changed:

| Block | FF before | FF after | LUT4 before | LUT4 after | CCU2C before | CCU2C after |
|---|---|---|---|---|---|---|
| TIC latch and its select | 190 | 10 | 4 | 2 | 0 | 0 |
| cycle counters and the wrap chain | 68 | 0 | 2 | 0 | 52 | 0 |
| read-out word choice | 32 | 32 | 186 | 52 | 0 | 0 |
| applied flag | 0 | 2 | 0 | 1 | 0 | 0 |

The rest moved by a few cells as ABC regrouped the control logic. The TIC
frame keeps the dump index and the overrun flag (9 flip-flops), and the
channel keeps its nine-stage TIC pipe, which times the frame against the
read-out's marker. The worst path is again the code memory's clock-to-out.

The channel array, `scripts/ooc.py --units channel_array` (seed 1, 160
MHz), on a machine shared with other runs, each run about an hour:

| Commit | LUT4 | CCU2C | FF | TRELLIS_COMB | clk_smp MHz | clk_sys62 MHz |
|---|---|---|---|---|---|---|
| b5a9130 (before) | 30,762 | 10,098 | 56,796 | 54,484 | 132.0 | 176.0 |
| bc5bd32 | 27,544 | 8,874 | 50,844 | 48,530 | 140.9 | 183.2 |

Per channel the array loses 134 LUT4, 51 CCU2C and 248 flip-flops, the same
as the channel alone. It now takes about 1,887 LUT cells (a CCU2C counted as
two) and 2,119 flip-flops per channel, against 2,123 and 2,367 before and
the budget's 1,550 and 1,900. Both runs miss 160 MHz on the same path as
54fa19e did, from the source count or the crossing's copy through the
update crossing's passed-count carry chain into the message kind. The
clk_smp figures of the two runs differ by placement, not by the cut, since
that path did not change.

The packed image, `make pack` (nextpnr-ecp5 --pack-only):

| Commit | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|
| b5a9130 (before) | 72,161 (86%) | 70,668 (84%) | 118 |
| bc5bd32 | 68,119 (81%) | 65,352 (78%) | 120 |

The image loses 4,042 LUT cells and 5,316 flip-flops, about 168 and 221
per channel. The engine's unit takes the two further block RAMs, because
a DP16KD with two read and write ports is at most 18 bits wide, so its 512
words of 32 bits take two. The image is still far
above the closure budget's 65%.

## Channel breakdown before the cuts, commit 781dd68

`scripts/cell_breakdown.py` reads the JSON of the channel's out-of-context
synthesis and groups its cells. A flip-flop belongs to the register it
holds, and a LUT4 or CCU2C to the nearest register that it feeds. We summed
the groups into blocks by hand:

| Block | FF | LUT4 | CCU2C |
|---|---|---|---|
| accumulators | 464 | 196 | 240 |
| dump latch | 448 | 429 | 0 |
| read-out and dump header | 105 | 197 | 0 |
| TIC latch | 193 | 5 | 0 |
| update staging | 128 | 7 | 0 |
| update slot | 145 | 4 | 12 |
| start registers | 238 | 12 | 0 |
| oscillator phases and words | 224 | 258 | 48 |
| cycle counters | 68 | 5 | 50 |
| code chip | 32 | 31 | 7 |
| commands and control | 116 | 117 | 4 |
| wipe-off, subcarrier, code delay | 237 | 61 | 45 |
| total | 2,398 | 1,322 | 406 |

The accumulators spend 176 LUT4 on the operand sign in front of their
carry cells, 11 per accumulator. The oscillator words cost a LUT per bit
each for the choice between start, update and the word in force, and the
carrier's cycle count has a second 33-bit carry chain (17 CCU2C) that finds
the wrap without the update's phase step. Latches and waiting messages
(dump latch, TIC latch, staging, slot, start registers) hold 1,152 of the
2,398 flip-flops. The same synthesis placed and routed at 199.4 MHz.

## Blanker and input statistics, commit 3e00b12

The capture cannot be placed without its pins, so the blanker and the
statistics (`rtl/blanker.sv`, with its settings crossing) are timed as a
unit of their own: `python3 scripts/ooc.py --build build/ooc --units
blanker`, seed 1, both clocks at 160 MHz.

| Unit | Clock | Fmax MHz | Target MHz | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|---|---|
| blanker | clk_smp / clk_sys62 | 169.66 / 186.01 | 160 / 160 | 776 | 92 | 63 | 862 | 1 |

nextpnr counts 1,380 TRELLIS_COMB cells. The plan's estimate for capture,
blanker and statistics together is 1,600 LUTs and two EBR. The capture's tap
control and slip stage come on top of this table and were not measured
alone, because they cannot be placed without their pins.

The first run, on commit 67e0e20, reached 152.72 MHz. Its worst path ran
from the bank register through the seen-bit lookup, the two-bank read of
the frozen counts and the word multiplexer into the slot write data, six
LUTs in a row. The slot writer now reads the frozen bank one cycle ahead of
the write (161.55 MHz in a run of the working tree), and the seen-bit lookup
starts from the bank register instead of the bank that the closing sample
selects. The worst path of 3e00b12 is the window's end test, a 24-bit zero
compare that selects the new threshold for the hit:

```
clk-to-q   0.40 window_left
logic and routing through the zero compare to boundary    3.69
threshold select, level compare and hit                   5.89 ns against 6.25 ns
```

The clk_sys62 side is limited by the block RAM's unregistered output into
the read multiplexer (5.38 ns). Hold is reported clean with the global
clock skew taken as zero. The run was not repeated on other seeds.

## Snapshot unit, commit a3c854c

The snapshot unit (`snapshot`, with its SDRAM controller and the read-back
stream) was run alone with the same command, seed 1. Its SDRAM I/O cells sit
in `sdram_pins` at the top level, so the run holds only fabric and block RAM.
nextpnr-ecp5 needs every port placed before it takes an LPF, so `ooc.py` sets
this unit's clocks from a pre-pack Python script, each a third above its own
clock: clk_sys125 at 167 MHz, clk_smp at 160, clk_sys62 at 83 and qspi_sclk
at 67.

| Clock | Fmax MHz | Target MHz |
|---|---|---|
| clk_sys125 | 174.5 | 167 |
| clk_smp | 179.1 | 160 |
| qspi_sclk | 188.4 | 67 |
| clk_sys62 | 339.6 | 83 |

It takes 911 LUT4, 152 CCU2C, 4 TRELLIS_DPR16X4, 1,142 flip-flops and 3
DP16KD, against the plan's 1,800 LUTs and 4 EBR. nextpnr reports no hold
violation. clk_sdram_rd drives only the 16 capture flip-flops, so it has no
path of its own in the report. The routed transfer from a capture flip-flop
to its clk_sys125 register is 1.37 ns in the one path nextpnr reports; the
figure that counts comes from the full image.

The first run of the unit, on commit 17a682e, reached 79.5 MHz on clk_sys125
and 113.2 MHz on clk_smp:

```
clk-to-q  0.40 prefetch.g_read_sync[6].stage.meta
          ...  Gray to binary, used words, room compare      (4.3 ns)
          ...  row compare and command decision in sdram_ctrl
total    12.58 ns   clk_sys125
total     8.84 ns   clk_smp, sample-side decision into the FIFO push and full flag
```

The changes below, each run again, took it to the figures above:

| Change | clk_sys125 MHz | clk_smp MHz |
|---|---|---|
| none (17a682e) | 79.5 | 113.2 |
| registered prefetch room, registered FIFO push on clk_smp | 101.6 | 169.0 |
| request register and registered row hit in sdram_ctrl | 150.6 | 170.5 |
| staging count freed a cycle after the SDRAM takes a word | 162.7 | 178.9 |
| registered prefetch enable (aa89dfd) | 174.9 | 179.1 |
| stream invalidated after a finished seek, plain case statements (731d172) | 161.8 | 187.0 |
| registered capture request | 165.1 | 179.3 |
| registered command strobe | 164.9 | 190.3 |
| block count a cycle after its last word (a3c854c) | 174.5 | 179.1 |

The small change of 731d172 lost 13 MHz on seed 1, so every one of these
paths sits within about 0.5 ns of 6 ns, with routing two thirds of each. The
worst clk_sys125 path of a3c854c runs from a status register through the
staging counters' adders, 5.73 ns. Only seed 1 was run.

## Commit 4356fa1

Seed 1, run with eight full-image place-and-route runs beside it:

| Unit | Clock | Fmax MHz | Target MHz | LUT4 | CCU2C | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| channel | clk_smp | 199.4 | 160 | 1,322 | 406 | 2,398 | 4 | 2 |
| loop_engine | clk_sys62 | 102.4 | 83 | 2,755 | 177 | 1,222 | 4 | 1 |
| host_port | clk_sys62 / qspi_sclk | 146.0 / 148.7 | 83 / 83 | 686 | 93 | 609 | 2 | 0 |
| channel_array | clk_smp / clk_sys62 | 122.1 / 193.8 | 160 / 160 | 32,814 | 9,874 | 61,613 | 100 | 48 |

The channel now uses its two MULT18X18D with their own input and output
registers, so no path runs through a multiplier. One channel meets 160 MHz
with room; the array of 24 does not. Its worst path starts at a leaf copy of
the sample-valid bit that the placer put at (10,85), 4.5 ns of routing from
its channel at (74,48), and then runs through seven LUTs of the channel's
boundary and start decision into `clear_pipe`:

```
clk-to-q   0.40 valid_tree.leaves[168] copy           (10,85)
routing    4.53 -> channels[21] running LUT           (74,48)
logic and routing through six more LUTs and a carry   3.27
total      8.19 ns against 6.25 ns
```

Before the shift-out latch and the message-bus leaf stage the array reached
146.2 MHz (seed 1) and 143.8 MHz (seed 3) in a run of the same command on
the tree that became 0d573cf, with 29,415 LUT4, 9,792 CCU2C and 60,314
flip-flops. The shift-out latch costs about 3,400 LUT4 in the array, but it
cut the full image's placement wirelength by a third (runs/full-image-pnr.md,
run 3), which is what lets the image route.

## Commit aa93e81

| Unit | Clock | Fmax MHz | Target MHz | LUT (COMB) | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|
| channel | clk_smp | 165.3 | 160 | 2,111 | 2,286 | 4 | 4 |
| loop_engine | clk_sys62 | 91.2 | 83 | 3,351 | 1,222 | 4 | 1 |
| host_port | clk_sys62 / qspi_sclk | 146.0 / 148.7 | 83 / 83 | 1,024 | 609 | 2 | 0 |
| channel_array | clk_smp / clk_sys62 | 96.9 / 182.5 | 160 / 160 | 51,943 | 59,704 | 100 | 96 |

One channel alone meets 160 MHz. The array of 24 does not: it reached 96.9
MHz for clk_smp, below even the 120 MHz it must run at, and it routed with
router1 in about 45 minutes. Its worst path runs from a flip-flop through a MULT18X18D used
without its input and output registers to the next flip-flop:

```
clk-to-q   0.40 channels[6].tracker.multipliers[1].level_2
routing    3.37 -> table_2_MULT18X18D.A4
logic      3.07 MULT18X18D
routing    3.49 -> channels[6].tracker.product_3[1]
total     10.32 ns
```

In one channel the multiplier sits next to its registers. With 24 channels
and 96 multipliers in a few DSP rows, the placer cannot keep both hops short.
The fix is to use the multiplier's own input and output registers, which
moves both routing hops into separate register stages. It is not made yet.

The capture has no out-of-context run. Its DELAYF and IDDRX1F cells must be
connected to placed pins, which an out-of-context run does not have, so its
fabric is timed only in the full image.

The loop engine's figure comes from seeds 1, 2 and 3 of its own runs (91.2,
100.1 and 94.2 MHz); the host port's from seeds 1, 2 and 3 (132.5 to 150.2
MHz for clk_sys62, 153.0 to 155.9 MHz for SCLK).

## Search bank, commits 15354a2 to 0387508

`python3 scripts/ooc.py --build build/ooc --units search_bank`, seed 1, both
clocks at 160 MHz as for the channel array (clk_sys62 needs only 83 MHz).
Each run was made alone or beside one synthesis. Every run but the first
followed a fix of the worst path of the run before it:

| Run | RTL | clk_smp MHz | clk_sys62 MHz | LUT cells (COMB) | FF | Worst clk_smp path |
|---|---|---|---|---|---|---|
| 1 | search files of 15354a2 | 117.10 | 161.50 | 9,076 | 6,929 | armed-count compare into the oscillator restart |
| 2 | 92b071e | 108.53 | 148.13 | 9,132 | 7,112 | next bin's code-word range compare into the restart |
| 3 | bebaab7 | 124.29 | 167.56 | 8,456 | 7,209 | code memory output (4.26 ns clock to output) into the chip select |
| 4 | 3712ebb | 133.01 | 165.98 | 8,421 | 7,295 | best power's compare into the decision counters' enables |
| 5 | 78e3f31 | 121.48 | 151.61 | 8,419 | 7,299 | round base's compare into the start-count index |
| 6 | 5aef86f | 141.64 | 156.69 | 8,430 | 7,300 | bin-start compare of the pair's half chip into the start-count index |
| 7 | 2c7cecb | 138.58 | 164.83 | 8,373 | 7,386 | peak power's compare into the peak registers' enables |
| 8 | 6411b39 | 142.25 | 167.95 | 8,400 | 7,388 | power sum's adder into the early peak compare |
| 9 | 0387508 | 146.93 | 165.40 | 8,355 | 7,413 | half-chip index's increment and compare with the switch half chip |

Run 3 also carries the lane change of f031233, which dropped the lanes'
write mask (680 LUT cells). Run 9 maps to 4,055 LUT4, 1,235 CCU2C, 202
TRELLIS_DPR16X4, 7,413 flip-flops, 8 DP16KD and 8 MULT18X18D. Its worst
path:

```
clk-to-q   0.40 core.front.half[1]
the 27-bit increment and compare with switch_half                   6.41
setup      0.00 core.front.at_switch
total      6.81 ns against 6.25 ns
```

The bank runs above its 120 MHz clock but misses the 160 MHz aim by 13.1
MHz. Run 5 removed run 4's worst path and still came out 11.5 MHz lower,
and run 7 removed run 6's and came out 3 MHz lower, so placement alone moves
the figure by about 10 MHz and the remaining paths lie near 140 MHz. Each
fix so far registered a flag or a compare whose inputs settle long before
they are used. The next is to compare the half-chip index with the switch
half chip less one, so that the increment leaves the path. The LUT count is
about twice the estimate of
4,000, see the README's known issues.

## Search bank cuts, commits f4f5ebc to 830a2a2

The same command, `python3 scripts/ooc.py --units search_bank`, seed 1,
both clocks at 160 MHz, on each commit's tree, run alone or beside one
unit bench. LUT sites count a CCU2C as two and a TRELLIS_DPR16X4 as six,
as in the specification's budget. COMB is nextpnr's TRELLIS_COMB after
packing, which comes out 570 to 620 above the LUT sites. None of the cuts
changes what the host sees, so the specification, the interface and
model/search.py are unchanged. The unit bench (tests/unit/search) passed 6
of 6 on every commit of the table. Commits between the rows were not run
alone.

| Step | Commit | LUT4 | CCU2C | LUT sites | COMB | FF | EBR | MULT18 | clk_smp MHz | Worst clk_smp path |
|---|---|---|---|---|---|---|---|---|---|---|
| before | b5a9130 | 4,055 | 1,235 | 7,737 | 8,355 | 7,413 | 8 | 8 | 146.93 | half-chip increment and compare with the switch half chip |
| switch compare without the increment | f4f5ebc | 4,063 | 1,220 | 7,715 | 8,329 | 7,413 | 8 | 8 | 132.54 | state decode through the sample take into the boundary-count write enable |
| block-end OR, no sample-domain copy of the command, requantizer | c8e3ba4 | 3,580 | 1,196 | 7,184 | 7,790 | 7,129 | 8 | 8 | 149.28 | state decode through the restart into the oscillator adders |
| settings read back from an EBR copy, armed and halt flags | 50ee708 | 3,522 | 1,201 | 7,136 | 7,746 | 7,221 | 9 | 8 | 144.65 | state decode into the decision words' enables |
| EBR copy reverted, bin words, sweeping flag | 40ffaa0 | 3,519 | 1,162 | 7,055 | 7,649 | 7,133 | 8 | 8 | 141.04 | settings check's carry chains into the next state |
| bounds as bit tests, settings check registered | fb32f72 | 3,461 | 1,092 | 6,857 | 7,439 | 7,132 | 8 | 8 | 142.01 | switch flag through the code-step choice into the oscillator adder |
| three entry flags, oscillators add from their registers | 4eb1b9e | 3,354 | 1,084 | 6,734 | 7,300 | 6,997 | 8 | 8 | 118.20 | tail-count compare into the start-count RAM's write port |
| lane and half-sum adders on carry cells, tail compares registered | a5c7ed7 | 3,085 | 1,084 | 6,465 | 7,031 | 7,000 | 8 | 8 | 130.11 | code length through the entry flags into the dwell count |
| entry flags registered | 57ea730 | 3,064 | 1,088 | 6,452 | 7,026 | 7,006 | 8 | 8 | 133.42 | oscillator's top bit through the restart into the boundary-count write enable |
| boundary counts written from stage 1 | fef4076 | 3,055 | 1,086 | 6,439 | 7,009 | 7,054 | 8 | 8 | 152.07 | slot register into the 133 tap selects |
| slot copies in the lanes | 84d2937 | 3,110 | 1,086 | 6,494 | 7,064 | 7,066 | 8 | 8 | 158.13 | decision base's add and compare into the final-round flag |
| final-round flag from the registered compare | 3285f91 | 3,129 | 1,086 | 6,513 | 7,083 | 7,066 | 8 | 8 | 163.56 | start distance through the next state into a state flag, 6.11 ns |
| restart one LUT from flip-flops | cdcfed9 | 3,112 | 1,092 | 6,508 | 7,090 | 7,067 | 8 | 8 | 160.44 | a lane's slot enable through its block end into its flag register's reset, 6.23 ns |
| begin flag one register, lane number as an OR | 830a2a2 | 3,122 | 1,094 | 6,522 | 7,108 | 7,066 | 8 | 8 | 168.24 | update valid through the decision into the decision words' enables, 5.94 ns |

From cdcfed9 on both clocks meet the script's 160 MHz at seed 1 (clk_sys62
161.60 MHz at 830a2a2, whose own aim is 83 MHz), and `scripts/ooc.py` exits
0 for the bank. At 3285f91 clk_sys62 had reached 157.21 MHz, on the
hand-off's 48-bit add and reduction. Seeds 2 and 3, run with the same
nextpnr command on the same netlists, show how thin the margin is:

| Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 3285f91 | 163.56 | 159.13 | 146.26 |
| cdcfed9 | 160.44 | 156.86 | 154.42 |
| 830a2a2 | 168.24 | 159.44 | 174.76 |

The worst paths are almost all routing. At cdcfed9, seed 1:

```
clk-to-q   0.40 core.lanes[18].lane.enable_a (shared by yosys with other lanes)
routing    1.32 to the block-end LUT of lane 11
logic      0.18
routing    1.79 to the flag gate of lane 11
logic      0.18
routing    2.08
setup      0.29 core.lanes[11].flags_b (LSR)
total      6.23 ns against 6.25 ns, 1.04 ns logic, 5.19 ns routing
```

Seed 2 of cdcfed9 ended in a six-LUT priority chain that encoded the ending
lane's number, and seed 3 in the begin flag's gate ahead of the restart,
which drives about 230 flip-flops. 830a2a2 removes both.

The cuts by block, before (b5a9130) and after (830a2a2). Each LUT is
counted with the nearest register it feeds (scripts/cell_breakdown.py),
so the split between neighbouring blocks is approximate:

| Block | Estimate | LUT sites before | LUT sites after | FF before | FF after |
|---|---|---|---|---|---|
| lanes, 19 | 2,090 | 2,682 | 2,467 | 1,762 | 1,735 |
| front end: oscillators, wipe-off, products, half-chip sums, pairs, requantization | 450 | 1,431 | 1,108 | 894 | 909 |
| entry generator, code reads, shared register | 150 | 215 | 213 | 898 | 813 |
| block-end selection | 250 | 745 | 292 | 58 | 57 |
| dwell sums, squares, powers, candidates, decision | 350 | 968 | 864 | 1,233 | 1,229 |
| settings, state, bin words in clk_smp | -- | 452 | 354 | 446 | 450 |
| registers, crossings, read-back, hand-off | 700 | 1,244 | 1,224 | 2,122 | 1,873 |
| total | 3,990 | 7,737 | 6,522 | 7,413 | 7,066 |

The fixed part, everything but the lanes, went from 5,055 to 4,055 LUT
sites against the estimate of 1,900, and a lane from 141 to 130 against 110.
In the whole image (`make pack`, nextpnr's packing without placement) the
cuts take TRELLIS_COMB from 72,161 to 70,883 of 83,640 (86% to 84%) and
flip-flops from 70,668 to 70,321 (84%), commits b5a9130 and 830a2a2.
The cuts that paid:

- Block-end selection (442 LUT4). Every lane holds its block sum and flags
  at zero unless it ends a block, so the 19-to-1 multiplexer of 44 bits
  became an OR of the lanes.
- Lane adders (265 LUT4). A level v = 2q + 1 is odd, so -v is v with
  every bit but the lowest inverted, and the chip's sign goes into the LUTs
  of hand-built carry cells (rtl/ecp5/choose_adder_10.v) instead of a
  negation in front of each of the 76 adders. The half-chip accumulators
  drop the old sum at a boundary in their carry cells the same way
  (choose_adder_17.v).
- Requantization (about 100 LUT sites). Only three bits of the shift are
  built, with a test that the bits above PAIR_SHIFT + 2 all equal the sign,
  instead of an 18-bit barrel shift and two compares. A yosys miter of the
  old and new forms proved them equal for every pair and shift (a one-off
  run, not kept as a check).
- Constant bounds as bit tests (70 CCU2C). yosys builds a compare with a
  constant as a carry chain, so the code-word, code-length, start-distance
  and half-chip bounds are written as bit tests.
- Bin words (64 LUT4). The next-bin words hold bin 0's until the sweep
  begins, so the front end chooses between two words instead of three.
- Command copy (249 flip-flops). The sample domain takes the settings from
  the held snapshot instead of copying it first.
- One entry flag fewer (57 LUT4 and 133 flip-flops in the shared register,
  the taps and the lanes' flag registers).

Two cuts did not pay. A block RAM copy of the settings for the read-back
left the report multiplexer at 172 LUT4, and its output selection, write
masks and RAM port registers cost more than the settings' multiplexer
inputs saved (761 to 807 LUT sites, 813 to 905 flip-flops, one more EBR),
so 707d044 reverts it. The clear of the held dwell sum and power at a
dwell's or round's start moved from in front of the adder to the register,
but yosys still builds it as one LUT4 a bit rather than the flip-flop's
synchronous reset, so it saved nothing.

The timing fixes follow the run record above: each took the worst path of
the run before it and registered a flag whose inputs settle long before
its use (the armed, sweeping and halt flags from the next state, the
settings check as the settings are taken, the tail and entry flags between
pairs, the boundary-count write from stage 1, the half-chip crossing from
the oscillator's next fraction, the begin flag), or removed a level from it
(the switch compare, the oscillators' restart after the adders, the slot
copies, the lane number's OR). Placement alone still moves the figure by 10
to 30 MHz from one tree or seed to the next, as the runs of 4eb1b9e and
a5c7ed7 and the seeds above show, so a change to the bank can lose the
margin again.

Not done or not checked:

- The bank is still 1.6 times the 4,000 LUT estimate. The largest
  remaining items are the lanes' tap multiplexers (7 bits, 5 to 1, 342
  LUT4 in all), the register read-back (400 LUT4), the block-end OR (about
  290 LUT4), the hand-off (about 430 LUT sites) and the 48-bit armed-count
  equality (78 LUT4). The slot copies that met the clock cost 55 LUT
  sites. The carrier products still take four multipliers
  for 5-by-6-bit products; packing two per multiplier as the channel does
  would free two and remove the wipe-off adders.
- The half-chip index is carried through eight pipeline stages (189
  flip-flops) where two bits and a counter would do.
- Only seed 1 was run for every step, seeds 2 and 3 for the last three.

## Time base and front-end SPI master, commit d7762ab

`python3 scripts/ooc.py --build build/ooc --units timebase fe_spi`, seed 1.
The time base has two clocks, so it gets a target of its own for each:
167 MHz for clk_sys125 and 83 MHz for clk_sys62. The sample-count crossing
(count_sync) is not part of the unit, and its I/O cells (the event IDDRX1F
and the 1PPS ODDRX1F) sit in the top level.

| Unit | Clock | Fmax MHz | Target MHz | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|---|---|
| timebase | clk_sys125 / clk_sys62 | 169.2 / 207.6 | 167 / 83 | 744 | 158 | 39 | 1,260 | 0 |
| fe_spi | clk_sys62 | 190.8 | 83 | 199 | 17 | 0 | 188 | 0 |

The first run of the time base, on the tree before d7762ab, reached 128.1
MHz. Its worst paths ran through the carry chain of the time base into the
48-bit 1PPS compare, and through the lateness test of an arm, a 48-bit
subtraction from the held message:

```
clk-to-q   0.40 time_count
routing    0.81 -> time_next carry chain
           ...  48-bit compare and subtraction into armed
total      7.80 ns against 5.99 ns
```

We now keep registered copies of the count one and two ticks ahead, so the
compare sees only registers. The lateness of an arm is registered from the
held message one tick before the take, behind a third synchronizer stage,
so the message has settled for two ticks. A second run still missed at
162.4 MHz on the pulse counter's saturating subtractions, which now use
widths precomputed when the settings arrive. The margin at 169.2 MHz is
small, and only seed 1 was run.

At commit 643fb2e the jump flag of the capture window compares only the low
16 bits of each step, registered a tick late, after the routed full image
(runs/full-image-pnr.md, run 6) missed clk_sys125 on the 48-bit compare. The
same command on seed 1:

| Unit | Clock | Fmax MHz | Target MHz | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|---|---|---|
| timebase, d7762ab | clk_sys125 / clk_sys62 | 169.2 / 207.6 | 167 / 83 | 744 | 158 | 39 | 1,260 |
| timebase, 643fb2e | clk_sys125 / clk_sys62 | 177.8 / 187.5 | 167 / 83 | 656 | 142 | 39 | 1,181 |

## Loop engine with the release frame, commit 6191831

The loop engine now serves the clock-loss release at a frame of the dump
stream and writes no TIC record for a channel it does not count as
running. `python3 scripts/ooc.py --units loop_engine` at seeds 1 to 3, each
alone, static placer:

| Seed | clk_sys62 Fmax MHz | Target MHz | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | 84.53 | 83 | 8,442 | 2,488 | 6 | 2 |
| 2 | 83.67 | 83 | 8,442 | 2,488 | 6 | 2 |
| 3 | 83.26 | 83 | 8,442 | 2,488 | 6 | 2 |

Seed 3 passes by 0.04 ns, on a path from the sequencer's word counter
through the secondary-code unit's carry chain:

```
clk-to-q  0.40  0.40 Source sequencer.one_left_..._TRELLIS_FF_Q.Q
logic     0.35  2.69 Source sequencer.secondary.fresh_..._CCU2C_COUT$CCU2_COMB0.FCO
```

The channel array, whose read-out gained the release frame and its report
queue, was not run out of context.

## Channel array with the release frame, RTL of commit fd30bcc

`python3 scripts/ooc.py --units channel_array`, seed 1: clk_smp 149.01 MHz
against 160 (missed), clk_sys62 191.64 MHz, 48,978 TRELLIS_COMB, 51,177
flip-flops, 100 DP16KD, 48 MULT18X18D. The worst clk_smp path is still the
update crossing's passed-count judgement, from `crossing.copy` through a
carry chain into `crossing.message_kind`. The read-out's release frame and
report queue do not appear among the worst paths.

The same runs on the RTL of commit 3c8e609, whose cancelling stop at a
release is armed at R + 2^18 and whose read-out reopens the TIC gate later,
gave 89.52, 89.13 and 89.25 MHz at seeds 1 to 3 (8,494 TRELLIS_COMB, 2,488
flip-flops). The worst path of seed 2 runs in the carried-state unit, from
`carry.oscillator` to `carry.own_wrap`. The spread against the runs above
comes from placement, as the constant changed is one addend of a 32-bit
add.

## Channel array with TIC queues, RTL of commit 71ffc19

The read-out orders markers and releases as barriers of one queue, and the
channels' TIC latches, the TIC counts, lost counts and TIC sets are queues
of 16 in distributed RAM (110 TRELLIS_DPR16X4). `python3 scripts/ooc.py
--units channel_array` at seeds 1 to 3:

| Seed | clk_smp (MHz, aim 160) | clk_sys62 (MHz) | Worst clk_smp path |
|---|---|---|---|
| 1 | 133.71 | 154.54 | update crossing, `source_count` through the passed-count carry chain into `crossing.message_kind` |
| 2 | 125.74 | 180.21 | channel 7's stage 0, `leaf_load` to `boundary_taken` to `accept` to the CE of `overrun`, 6.66 ns of routing across the array |
| 3 | 140.43 | 169.46 | update crossing, as seed 1 |

49,903 TRELLIS_COMB and 51,162 flip-flops, against 48,978 and 51,177 on
fd30bcc (seed 1, 149.01 MHz). The two-latch version of 86c73c2 gave 140.17
and 133.65 MHz at seeds 1 and 2, its seed 1 on a channel's stage 0 like
seed 2 above. No seed-2 or seed-3 figure exists for fd30bcc, so how much of
the spread is placement and how much the new logic is not known. None of
the worst paths runs through the read-out. clk_sys62 needs only 83 MHz in
the image, and the 160 MHz that the script asks of both clocks is missed at
seed 1.

The host port with the queue's new restart point (RTL of 86c73c2, whose
rtl/meas_queue.sv is unchanged since) meets its aims at seed 1: clk_sys62
135.28 MHz and qspi_sclk 140.98 MHz against 83.

Two later changes took read-out paths out of the way. On f4ed9d4 the owed
TICs became a thermometer code, after a read-out run alone showed a path
from the done condition through the owed counter into the gate. Seed 1 of
the array then gave 140.49 MHz with its worst path in the read-out, from
the barrier-tag compares through the 24-channel reduction into the phase,
and seed 3 gave 127.16 MHz on the update crossing. On a0d723f the phase
leaves NORMAL on the turn of the cycle before:

| Seed | clk_smp (MHz) | clk_sys62 (MHz) | Worst clk_smp path |
|---|---|---|---|
| 1 | 135.30 | 182.48 | update crossing, as above |
| 2 | 134.32 | 179.92 | channel 11's code memory output (4.26 ns clock to output) into `early_4` |
| 3 | 137.19 | 173.52 | update crossing |

49,937 TRELLIS_COMB and 51,176 flip-flops at seed 1. No worst path runs
through the read-out.

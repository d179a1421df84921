# Out-of-context runs of the units

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static --seed 1`, a third above its own clock:
160 MHz for the sample-domain units, 83 MHz for clk_sys62 (and for the
host port's SCLK side, whose own target would be 67 MHz). The command is
`make ooc` (`scripts/ooc.py`).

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

## Snapshot unit, commit aa89dfd

The snapshot unit (`snapshot`, with its SDRAM controller and the read-back
stream) was run alone with the same command, seed 1. Its SDRAM I/O cells sit
in `sdram_pins` at the top level, so the run holds only fabric and block RAM.
nextpnr-ecp5 needs every port placed before it takes an LPF, so `ooc.py` sets
this unit's clocks from a pre-pack Python script, each a third above its own
clock: clk_sys125 at 167 MHz, clk_smp at 160, clk_sys62 at 83 and qspi_sclk
at 67.

| Clock | Fmax MHz | Target MHz |
|---|---|---|
| clk_sys125 | 174.9 | 167 |
| clk_smp | 179.1 | 160 |
| qspi_sclk | 184.4 | 67 |
| clk_sys62 | 335.0 | 83 |

It takes 911 LUT4, 152 CCU2C, 4 TRELLIS_DPR16X4, 1,112 flip-flops and 3
DP16KD, against the plan's 1,800 LUTs and 4 EBR. nextpnr reports no hold
violation. clk_sdram_rd drives only the 16 capture flip-flops, so it has no
path of its own in the report. The routed transfer from a capture flip-flop
to its clk_sys125 register is 1.32 ns here; the figure that counts comes
from the full image.

The first run of the unit, on commit 17a682e, reached 79.5 MHz on clk_sys125
and 113.2 MHz on clk_smp:

```
clk-to-q  0.40 prefetch.g_read_sync[6].stage.meta
          ...  Gray to binary, used words, room compare      (4.3 ns)
          ...  row compare and command decision in sdram_ctrl
total    12.58 ns   clk_sys125
total     8.84 ns   clk_smp, sample-side decision into the FIFO push and full flag
```

Four changes, each run again, took it to the figures above:

| Change | clk_sys125 MHz | clk_smp MHz |
|---|---|---|
| none (17a682e) | 79.5 | 113.2 |
| registered prefetch room, registered FIFO push on clk_smp | 101.6 | 169.0 |
| request register and registered row hit in sdram_ctrl | 150.6 | 170.5 |
| staging count freed a cycle after the SDRAM takes a word | 162.7 | 178.9 |
| registered prefetch enable (aa89dfd) | 174.9 | 179.1 |

The worst clk_sys125 path now runs from the status word's source register
through the capture request and the request register's load into the
prefetch write pointer, 5.72 ns with 4.24 ns of routing.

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

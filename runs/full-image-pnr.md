# Full image, place and route

The whole image at full size (24 channels, four 16,384 x 1 code RAMs each,
the loop engine, the host port, capture and resets) is placed and routed by
`make pnr` (`scripts/pnr.py`) on four seeds side by side, one of them
committed. Runs 1 to 4 used seeds 1 to 4 (and 5 to 8 from run 3 on); the
Makefile now names seeds 5 to 8 with seed 8 committed, the seeds of run 5:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json chorus_top.json \
  --placer static --router router2 --seed N \
  --lpf constraints/pins.lpf --lpf constraints/timing.lpf
```

No allow-fail or allow-unconstrained option is given.

| Run | Commit | Channel | COMB | FF | Routed | clk_smp (120 MHz) |
|---|---|---|---|---|---|---|
| 1 | aa93e81 | four multipliers, no DSP registers | 56,278 (67%) | 61,674 (73%) | no seed | 102 to 104 MHz after placement |
| 2 | 311d808 | two products per multiplier, register hops | 55,347 (66%) | 62,420 (75%) | seed 1 only | 82.05 MHz routed |
| 3 | 0d573cf | DSP registers, word-serial messages, shift-out dump latch | 59,929 (72%) | 62,311 (74%) | seed 3 of 8 | 101.26 MHz routed |
| 4 | 4356fa1 | leaf stage on the message bus, registered shift enable | 60,174 (72%) | 63,583 (76%) | seeds 8 and 6 of 8 | 112.36 MHz routed |
| 5 | aa297cf | word multiplexer with its own sequence copy | 60,252 (72%) | 63,587 (76%) | seed 8 of 8 | 111.19 MHz routed |
| 6 | 781dd68, floorplan bff4069 | as run 5, plus the sample-count crossing; block RAMs and multipliers bound to a region per channel | 60,322 (72%) | 63,587 (76%) | none of 3 | 96.53 to 106.83 MHz after placement |
| 7 | 48edeba | unchanged; time base and front-end SPI master added | 62,087 (74%) | 65,227 (78%) | seed 8, the only one run | 109.85 MHz routed |
| 8 | fe422cb | cut channel (one update slot, carry-cell accumulators); blanker, search bank, snapshot, time base, clock-loss hold added | 72,161 (86%) | 70,668 (84%) | none of 4, none placed | no placement |
| 9 | afbbc63 | TIC latch and cycle counters out of the channel, carried by the loop engine; smaller search bank | 66,781 (80%) | 65,005 (78%) | none of 4; three placed, none routed | 65 to 70 MHz after placement |
| 10 | c855d45 | run 9 plus the clock-loss resume, the start-register and overload rules and the lock-sequence check | 71,459 (85%) | 66,041 (78%) | none of 4, none placed (static and SA placers) | no placement |

## Run 10: every unit at its final size, no seed placed (c855d45)

This run places the image with every unit merged: run 9's image plus the
clock-loss resume, the carried oscillator state, the start-register and
overload rules and the lock-sequence check. nextpnr packs 71,459 of 83,640
LUT cells (85%), 66,041 flip-flops (78%), 120 DP16KD and 57 MULT18X18D,
4,678 LUT cells and 1,036 flip-flops more than run 9. Synthesis took 10
minutes.

The legalisation of the static placer was what failed in runs 8 and 9, so
two of the four seeds used nextpnr's simulated-annealing placer instead,
which puts every cell on a legal site before it starts to anneal. The four
seeds ran side by side, two per placer, each stopped by `scripts/pnr.py
--timeout` after 158 minutes:

```
python3 scripts/pnr.py --build build/pnr-static --json build/synth/chorus_top.json \
  --seeds 5 6 --committed-seed 5 --jobs 2 --timeout 9486
python3 scripts/pnr.py --build build/pnr-sa --json build/synth/chorus_top.json \
  --seeds 7 8 --committed-seed 7 --jobs 2 --placer sa --timeout 9486
```

| Seed | Placer | Last phase reached | HPWL after spreading | Time in the last phase |
|---|---|---|---|---|
| 5 | static | strict legalisation of 69,154 cells | 471,037 (628 iterations, COMB 10.0%, FF 5.9% overlap) | 142 min, unfinished |
| 6 | static | strict legalisation of 69,154 cells | 461,146 (635 iterations, COMB 9.9%, FF 5.6% overlap) | 142 min, unfinished |
| 7 | SA | initial placement, 85,000 of 138,019 cells | | at that count from 5 min to the stop |
| 8 | SA | initial placement, 86,500 of 138,019 cells | | at that count from 8 min to the stop |

The static placer's spreading ended after about 16 minutes with the same
overlap as in runs 8 and 9, at a wirelength a little above run 8's (446,695
to 459,619). Its strict legalisation then ran for the rest of the run
without printing a result, as in run 8 at 86%. Run 9 at 80% had finished
it in about 30 minutes. The machine was shared with other builds during
this run (load average 8 to 20 on 15 cores), so its times compare only
roughly with run 9's.

The SA placer never reached annealing. Its initial placement puts each cell
on a random site of its type and, if that site is taken by an unfixed cell,
takes it and places the displaced cell next in the same way (nextpnr's
placer1). Seed 7 reached 85,000 cells within 5 minutes of its start and
seed 8 reached 86,500 within 8, and neither printed a further count:

```
Info:   initial placement placed 84500/138019 cells
Info:   initial placement placed 85000/138019 cells
```

The log gives no reason, and nextpnr's binary has no symbols, so which
cells were being placed is not known. A line is printed only every 500
cells, so the seeds may have been advancing slowly rather than stuck.

The static run's summary reads as follows, and the SA run's is the same for
seeds 7 and 8:

```
seed 5: nextpnr exit timeout, 158.1 min
  missing report.json
committed seed 5 NOT met; another seed NOT met
```

No seed has a placement, so there are no estimated or routed clock figures,
no router2 progress, no hold, crossing-delay or Gray-route figures and no
bitstream for this commit. runs/full-image-placement.png stays run 5's.
Neither placer reaches a legal placement at 85% of the LUT cells within
158 minutes, which agrees with run 9's reading that the image must come
down by several points before it is placed again.

## Run 9: TIC latch out, smaller search bank, no seed routed (afbbc63)

This run places the image of run 8 with two cuts: the loop engine carries
each channel's oscillator state, so the channel's TIC latch and cycle
counters are gone (DR-25, runs/ooc-units.md), and the search bank is
smaller (runs/ooc-units.md, search bank). The clock-loss resume, the
start-register rule and the lock-sequence check were still on their own
branches. Seeds 5 to 8 ran side by side with the static placer
(`python3 scripts/pnr.py --seeds 5 6 7 8 --committed-seed 8`).

nextpnr packs 66,781 LUT cells (80%) and 65,005 flip-flops (78%), against
72,161 and 70,668 in run 8. Seeds 5, 6 and 7 finished their strict
legalisation in about 30 minutes, and seed 8 had not finished it after 83.
Legalisation moved cells much further than in the images that routed:

| Seed | HPWL after spreading | HPWL after strict legalisation | clk_smp before routing | clk_sys125 | clk_sys62 |
|---|---|---|---|---|---|
| run 5, seed 8 | | 441,054 | 98.30 MHz | 169.78 | 72.23 |
| 5 | 424,410 | 758,951 | 65.11 MHz | 70.16 | 60.30 |
| 6 | 420,486 | 688,970 | 66.05 MHz | 75.76 | 68.86 |
| 7 | 431,320 | 734,530 | 70.21 MHz | 74.43 | 57.11 |

router2 started from 106,269 overused wires and stood at 30,000 to 48,000
after 7 to 12 iterations, rising again on every seed:

```
Info:     iter=11 wires=1533623 overused=29936 overuse=30527 archfail=NA
Info:     iter=12 wires=1541185 overused=32463 overuse=33109 archfail=NA
```

Run 2's one routed seed had 14,595 at iteration 5. We stopped all four
seeds after 84 minutes. No routed timing, hold or crossing figures exist for
this commit.

The static placer's spreading ends at the same wirelength as in run 5, but
its legalisation of the last 10% of overlapping LUT cells adds 268,000 to
335,000 to the wirelength, against 68,000 to 95,000 in runs 3 and 4 at 72%,
which routed (their placement logs). Between 74% and 80% of the
LUT cells the legaliser no longer finds free sites near a cell, so this
image needs to come down again by several points, not be placed with other
settings.

The heap placer fared no better on run 8's image (86%): four seeds
(`--placer heap`, seeds 5 to 8) ran 78 minutes in their main analytical
placement without finishing the first iteration and were stopped.

## Run 8: every unit in, no seed placed (fe422cb)

This run is the image with every unit built so far: the cut channel of
runs/ooc-units.md, the pulse blanker and statistics, the search bank, the
snapshot controller, the time base with the front-end SPI master, and the
clock monitor with the sample-domain hold. The floorplan was left off,
because with it no seed routed in run 6. Seeds 5 to 8 ran side by side with
the static placer (`python3 scripts/pnr.py --seeds 5 6 7 8
--committed-seed 8`), and two seeds of the heap placer (`--placer heap
--seeds 7 8`) started 43 minutes later beside them.

nextpnr's packing puts the image at 72,161 of 83,640 LUT cells (86%) and
70,668 flip-flops (84%), with 118 DP16KD and 57 MULT18X18D. Run 5 had 72%
and 76%. The static placer's spreading ended as in the earlier runs, after
651 to 663 iterations with about 10% LUT and 7% flip-flop overlap and a
wirelength of 446,695 to 459,619, and then began its strict legalisation of
72,203 cells:

```
Info: overlap: COMB=9.9%, FF=7.2%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 72203 cells...
```

None of the four seeds finished that legalisation in 70 minutes, and the
runs were stopped after 81.6 minutes in all. The heap placer was still in
its main analytical placement after 38 minutes and was stopped with them.
No seed has a placement, so there are no timing, hold, crossing-delay or
Gray-route figures and no bitstream for this commit, and
runs/full-image-placement.png stays run 5's.

The cause is density. The plan's closure budget aims the full image at
about 65% of the LUT cells and flip-flops; run 5 routed one seed of eight at
72% and 76%, and this image is 14 and 8 points higher. The search bank alone
maps to about 8,400 LUT cells against its 4,000 estimate, and the channel
array after the cuts still holds about 2,110 LUT cells and 2,350 flip-flops
per channel against the budget's 1,550 and 1,900.

Next:

- Remove the TIC latch and the channel's cycle counters with the loop
  engine carrying the oscillator state forward (DR-25), about 260
  flip-flops per channel.
- Bring the search bank's fixed part (about 6,200 LUT cells) towards its
  estimate before the lanes are counted again.
- Place the image again with the floorplan once whole channels fit their
  regions.

## Run 7: the time base and SPI master added (48edeba)

This run places the image with the time base, the event and 1PPS I/O cells,
the sample-count crossing and the front-end SPI master, on the committed
seed 8 alone (`python3 scripts/pnr.py --seeds 8 --committed-seed 8`), 49.2
minutes. It routed.

| Clock | Constraint MHz | Run 5, seed 8 | Run 7, seed 8 |
|---|---|---|---|
| adc_clk (clk_smp) | 120 | 111.19, missed | 109.85, missed |
| clk_sys125 | 125 | 201.53 | 107.42, missed |
| clk_sys62 | 62.5 | 74.69 | 71.75 |
| qspi_sclk | 50 | 119.47 | 113.97 |

clk_sys125 missed on the time base's jump flag, a 48-bit compare of each
crossed count with the previous one and with the previous one plus one,
into a clock enable. In the full image its seven LUTs were spread over
columns 103 to 112:

```
clk-to-q   0.40 count_sync.count[4]
routing    0.94 -> time_base jump compare, then six more LUTs
total      9.31 ns against 8.00 ns, into time_base.jump (CE)
```

Commit 643fb2e compares only the low 16 bits of each step and registers
the result a tick before the window uses it (design specification,
Captures). Its own out-of-context figure is in runs/ooc-units.md; the full
image has not been placed and routed again.

nextpnr printed no hold violation, and every routed crossing is within its
bound; the largest between two clocks is 7.67 ns, clk_sys62 to clk_sys125
(bound 8.00 ns), the time-base link. The 48 Gray bits of the sample count
reach their first synchronizer stage in 0.77 to 1.36 ns, against the 3.0 ns
of the placement budget. scripts/pnr_report.py at this commit counted 96
routes there, because it took the stage's reset as well; commit 643fb2e
counts only data inputs, and the figure above is read with it from this
run's report. The bitstream packs (1,561,552 bytes). No other seed was run.

## Run 6: the floorplan, no seed routed (781dd68, floorplan bff4069)

This run placed the image with the floorplan of doc/floorplan.rst: a region
per channel around four DP16KD and two MULT18X18D sites, a strip on the
right for the clk_sys62 units, and a box for the capture beside the ADC
pins. Only the block RAMs and multipliers are bound. Binding every cell was
tried first and failed in both placers (runs/floorplan.md), because the
channel regions hold 77% to 86% of their flip-flops. The RTL is run 5's
plus the sample-count crossing into clk_sys125 and the register-bus change
of commit 7574627, which add 70 LUT cells.

The Makefile's four seeds were placed three at a time, because the machine
allows three of our runs at once. Seed 8 ran alone first and seeds 7 and 6
next to it. Seed 5 was not run, for lack of time. Every bound cell was
inside its region on all three seeds (151 cells, 0 outside, from
flow/floorplan_check.py).

Placement went as in run 5: the static placer's spreading converged (15%
LUT and 8% flip-flop overlap at iteration 570 on seed 8), and the wirelength
after legalisation and the time of the annealing refinement are close to
run 5's. The clk_smp estimate before routing rose on seed 8 and fell on
seed 7:

| Seed | HPWL after legalisation | Refinement | clk_smp before routing | clk_sys62 | clk_sys125 | qspi_sclk |
|---|---|---|---|---|---|---|
| run 5, seed 8 | 441,054 | 1,656 s | 98.30 MHz | 72.23 | 169.78 | 125.85 |
| 8 | 451,500 | 1,607 s | 106.83 MHz | 68.23 | 142.86 | 134.23 |
| 7 | 451,369 | 2,093 s | 96.53 MHz | 68.23 | 189.75 | 92.82 |
| 6 | 456,279 | 1,497 s | 101.45 MHz | 72.52 | 264.41 | 117.16 |

No seed routed. router2 brought the overuse down to between 600 and 1,000
wires by iteration 20 to 27 and then lost ground on every seed, as the
stopped seeds of runs 4 and 5 did. The seeds were stopped after 17 to about
30 minutes of routing, once the overuse had grown for 15 to 25 iterations. Run 5's seed 8 was at 179 overused wires
at iteration 20 and at none at iteration 110:

| Seed | Fewest overused wires (iteration) | At the stop (iteration) |
|---|---|---|
| 8 | 1,028 (25) | 3,800 (42) |
| 7 | 837 (21) | 3,127 (44) |
| 6 | 607 (27) | 4,317 (52) |

```
Info:     iter=20 wires=1267398 overused=1057 overuse=1057 archfail=NA
Info:     iter=30 wires=1273199 overused=1236 overuse=1241 archfail=NA
Info:     iter=42 wires=1287946 overused=3800 overuse=3830 archfail=NA
```

The floorplan therefore does not help at this density. Drawing each
channel to its own memories and multipliers shortens the estimated clk_smp
paths on one seed of three, but the router needs more wires, about 11,000
more at iteration 20 on seed 8 (1,267,398 against 1,256,624). We did not map the congestion
(router2's heat map was not enabled), so where the extra demand sits is not
known. No routed timing, crossing delays, hold figures or bitstream exist
for this run, and runs/full-image-placement.png stays run 5's.

Next:

- The planned channel cuts (TIC latch, cycle counters, one update copy),
  measured out of context. At about
  1,900 flip-flops per channel the regions fall to about 65% and can bind every
  cell of a channel, which is what the floorplan was drawn for.
- A run with router2's heat map, to place the overuse before the next
  floorplan is drawn.
- The heap placer with the hard-block floorplan, run to the end (it reached
  a legal wirelength of 838,051 at its fourth iteration before it was
  stopped).

## Run 5: 111 MHz, the committed seed (aa297cf)

The update crossing's word multiplexer got its own copy of the message
sequence, which removed run 4's worst path. Eight seeds ran side by side
again (seeds 1 to 4 and 5 to 8). Seed 8 routed: 1,656 s of placement (HPWL
441,054), then router2 reached zero overused wires at iteration 110 in 665 s.
The other seven were stopped after about 45 minutes of routing, between
1,253 (seed 3, iteration 91) and 8,294 overused wires (seed 5).

| Clock | Constraint MHz | Routed MHz, seed 8 |
|---|---|---|
| adc_clk (clk_smp) | 120 | 111.19, missed |
| clk_sys125 | 125 | 201.53 |
| clk_sys62 | 62.5 | 74.69 |
| qspi_sclk | 50 | 119.47 |

The worst clk_smp path has moved into the read-out's TIC handling: from a
register after `source_tic` through a carry chain and five LUTs, 2.15 ns of
logic and 6.85 ns of routing, 8.99 ns in all. The fix of run 4's path did
not raise the figure, because the next paths were just as long: the image
fails by congestion-lengthened routes spread over several units rather than
by one path.

nextpnr printed no hold violation. All 19 routed crossing delays are within
their bounds; the largest is 5.43 ns from asynchronous resets into qspi_sclk
(bound 20 ns), and between two clocks 4.63 ns, clk_sys62 to qspi_sclk
(bound 16 ns). The bitstream packs (1,525,308 bytes). The placement picture
runs/full-image-placement.png is this seed's.

The Makefile commits seed 8 and reports seeds 5 to 8, so `make pnr` on this
netlist repeats this run. The release condition, every clock met on the
committed seed and one other, is not met: clk_smp misses on the only seed
that routes.

Not checked in runs 2 to 5: reset recovery and removal, which nextpnr does
not analyse; I/O timing, worked by hand in doc/io_timing.rst instead; and
hold with real clock skew, since nextpnr takes the skew of the global
networks as zero on this device. Runs 3 to 5 kept only the committed
seed's and the routed seeds' reports; the stopped seeds wrote none.

## Run 4: 112 MHz (4356fa1)

Run 3 showed two structural limits, both fixed for this run: a regional
copy of the message bus drove five channels directly, and the dump latch's
shift enable was a gate output reaching 420 flip-flops. The message bus got
one register per channel (1,248 flip-flops) and the shift enable four
flip-flops per channel, set a cycle ahead.

Eight seeds ran side by side (`scripts/pnr.py`, seeds 1 to 4 and 5 to 8).
Seed 8 routed: router2 reached zero overused wires at iteration 91 in 497 s,
after 1,080 s of placement. Its routed figures:

| Clock | Constraint MHz | Routed MHz |
|---|---|---|
| adc_clk (clk_smp) | 120 | 112.36, missed |
| clk_sys125 | 125 | 213.17 |
| clk_sys62 | 62.5 | 70.96 |
| qspi_sclk | 50 | 105.97 |

The worst slack is -0.57 ns, and every failing endpoint lies in the first
histogram bin, between -0.57 and 0 ns. The worst path stays inside the
update crossing: the word index of the message sequence is placed next to the
fan-out it also drives, 4.6 ns of routing away from the word multiplexer
that it selects.

```
clk-to-q   0.40 channels.crossing.message_index           (60,61)
routing    4.60 -> word select LUT                        (108,28)
logic and routing through three LUTs                      3.91
total      8.90 ns (0.94 ns logic, 7.97 ns routing)
```

Seed 6 routed later, at iteration 156, with clk_smp at 87.62 MHz and
clk_sys62 at 60.39 MHz, both missed. Its worst paths are detours around
congestion: 7.57 ns of routing between tiles five columns apart in a
channel, and 7.08 ns in the loop sequencer. The other six seeds were stopped
after about 40 minutes of routing. Placement wirelength (HPWL after
legalisation) and router2 state, when stopped or done:

| Seed | HPWL | Iteration | Overused wires |
|---|---|---|---|
| 1 | 456,534 | 10 | 4,025 |
| 2 | 465,800 | 51 | 978 |
| 3 | 447,704 | 27 | 2,845 |
| 4 | 475,765 | 39 | 4,258 |
| 5 | 471,532 | 26 | 5,202 |
| 6 | 439,005 | 156 | 0 (routed, 87.62 MHz) |
| 7 | 438,774 | 87 | 996 |
| 8 | 446,855 | 91 | 0 (routed, 112.36 MHz) |

No hold violation was reported on seed 8. The largest routed crossing delay
is 4.92 ns, from asynchronous resets into qspi_sclk (bound 20 ns); the
largest between two clocks is 4.64 ns, clk_sys62 to qspi_sclk (bound 16
ns). The bitstream packs (1,524,891 bytes).

## Run 3: routed at 101 MHz (0d573cf)

The channel took the DSP blocks' own registers, a word-serial message bus
(32 bits instead of 256) and a dump latch that shifts its words out. In run
2 the read-out's AND-OR selection and its select lines held about 9% of all
routing (`word` 63,862 pips, `dump_select` 44,037). Placement wirelength fell
by a third, from 561,430 to 408,214 (seed 3) and 407,795 (seed 8), and two
of eight seeds reached or nearly reached a legal routing within 40 minutes.
Seed 3 routed in 504 s of router2 and gave 101.26 MHz on clk_smp; seed 1
reached 23 overused wires and then diverged. The worst path was pure routing,
9.48 ns from a regional copy of the message bus at (76,35) to a channel at
(100,48). Among the slowest arcs were the 420-load shift enables of the dump
latches, up to 9.2 ns.
I/O and crossings as in run 2, all within their bounds.

An experiment on commit e9ccf8b (run 2's channel with the frame-based dump
buffer) tried nextpnr's `--tmg-ripup` on seeds 1 to 4 against seeds 1 and 5
without it. After 40 minutes no run had converged (2,124 to 10,052 overused
wires), and the option did not lower the overuse, so it is not used.

## Run 2: first routed image (311d808)

The channel rework packs two products into each MULT18X18D, so the image
uses 49 multipliers instead of 97, and puts plain register hops on both sides
of the DSP rows. Synthesis gives 31,579 LUT4, 10,039 CCU2C and 62,420
flip-flops.

Seed 1 placed with an HPWL of 561,430 after legalisation and routed: router2
went from 14,595 overused wires at iteration 5 to 227 at iteration 33, 20 at
iteration 216, and none at iteration 388, after 29 minutes. Router1's legality
pass then finished in 21 s. The whole run took 56 minutes. Seeds 2, 3 and 4
placed worse (HPWL 615,300, 628,736 and 572,902) and were stopped after 58
minutes still congested: seed 2 at 10,464 overused wires (iteration 21), seed
3 at 7,363 (iteration 23), and seed 4, which had reached 331 at iteration 53,
back up at 2,949 (iteration 110).

Routed timing of seed 1, read by scripts/pnr_report.py:

| Clock | Constraint MHz | Placement estimate | Routed |
|---|---|---|---|
| adc_clk (clk_smp) | 120 | 109.85 | 82.05, missed |
| clk_sys125 | 125 | 268.38 | 226.35 |
| clk_sys62 | 62.5 | 81.75 | 75.30 |
| qspi_sclk | 50 | 123.92 | 115.07 |

The worst clk_smp path is a correlator's accumulator, 1.59 ns of logic and
10.59 ns of routing:

```
clk-to-q   0.40 channels[1].tracker.pair_9[1]          (56,35)
routing    3.53 -> operand LUT                         (48,30)
routing    6.14 -> accumulator carry chain             (47,29)
carry      1.02 28-bit CCU2C chain
routing    0.92 -> acc[0] flip-flop                    (49,29)
total     12.19 ns
```

The operand LUT and the carry chain sit in neighbouring tiles, so the 6.14
ns hop is a detour the router took to clear the last overused wires. The
slack histogram shows fewer than 560 endpoints in each of its four bins
from -3.85 ns to +0.78 ns, and every other endpoint with 0.78 ns or more. The image is routable but has no room left, so the
routes that lose the last contest for wires miss timing.

nextpnr printed no hold violation (its check takes the skew of the global
clock networks as zero on this device). Every routed crossing is below the
period of the faster clock it touches; the largest are 6.47 ns from
asynchronous resets into qspi_sclk (bound 20 ns) and 4.60 ns from clk_sys62
to qspi_sclk (bound 16 ns). The bitstream packs with ecppack (1,552,580
bytes, compressed).

Next: fewer flip-flops and wires per channel, so that the router finishes
with room to spare (see the next run).

## Run 1: no seed routed (aa93e81)

### Utilization

After packing, seed 1:

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT (TRELLIS_COMB) | 56,278 | 83,640 | 67% |
| Flip-flop | 61,674 | 83,640 | 73% |
| DP16KD | 106 | 208 | 51% |
| MULT18X18D | 97 | 156 | 62% |
| I/O | 65 ports on 70 balls | 205 balls | |
| Global buffers | 6 | 56 | |

Per unit, from each unit synthesized alone (`make ooc`, same commit),
against the plan:

| Unit | Plan LUT | LUT | Plan EBR | EBR | Plan MULT18 | MULT18 |
|---|---|---|---|---|---|---|
| Channel array: 24 channels, fan-out, read-out, dump buffer | 32,400 + 6,000 read-out | 51,943 (2,111 for one channel alone) | 96 + dump buffer | 100 | 96 | 96 |
| Loop and lock engine | 3,500 | 3,351 | 4 | 4 | 4 | 1 |
| Quad-SPI target, register bus, queue | 1,400 | 1,024 | 2 | 2 | 0 | 0 |
| Capture, clock monitor, resets, top | 2,100 | not measured alone (the capture cannot run out of context) | 2 | 0 | 0 | 0 |
| Search bank | 4,000 | not built | 16 | 0 | 8 | 0 |
| Time base, 1PPS, events | 1,800 with dump buffers | not built | 4 | in the array | 0 | 0 |
| SDRAM snapshot controller | 1,800 | not built | 4 | 0 | 0 | 0 |

The channel array holds 59,704 flip-flops, about 2,490 per channel with its
share of the fan-out and read-out. That is the figure that matters here:
with 73% of the flip-flops in use, most slices carry two of them, and the
placer has little room to spread the logic.

### Timing after placement

The placer's estimates before routing (the routed figures do not exist):

| Clock | Constraint MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_smp (adc_clk) | 120 | 104.1 | 102.2 | 102.7 |
| clk_sys125 | 125 | 243.4 | 171.8 | 190.0 |
| clk_sys62 | 62.5 | 71.0 | 65.5 | 75.6 |
| qspi_sclk | 50 | 141.3 | 134.2 | 127.8 |

clk_smp already misses 120 MHz before routing. The out-of-context run of the
channel array (runs/ooc-units.md) shows the cause: flip-flop to MULT18X18D to
flip-flop with 3.4 ns and 3.5 ns of routing around a 3.1 ns multiplier,
10.3 ns in all. The multipliers are used without their own input and output
registers.

### Routing

```
Info: Routing globals...
Info:     routing clock net $glbnet$clk_sys125 using global 0
Info:     routing clock net $glbnet$qspi_sclk$TRELLIS_IO_IN using global 1
Info:     routing clock net $glbnet$clk_sys62 using global 2
Info:     routing clock net $glbnet$adc_clk$TRELLIS_IO_IN using global 3
Info:     routing clock net rst_sys62 using global 4
Info:     routing clock net rst_smp using global 5
```

| Seed | Router2 iterations run | Fewest overused wires (iteration) | Overused wires at the stop |
|---|---|---|---|
| 1 | 61 | 905 (30) | 6,316 |
| 2 | 57 | 1,045 (34) | 8,327 |
| 3 | 30 | 2,391 (22) | 3,286 |
| 4 | 21 | 8,532 (16) | 10,643 |

The four runs were stopped 57 minutes after they started, with the overuse
rising again on every seed. No routed netlist, timing report or bitstream exists
for this commit.

### Earlier attempt on the same design

A first run, on the RTL just before commit aa93e81 with the sample-domain
reset on general routing, used nextpnr's default router1. After 32 minutes it
had routed 17,000 of 269,402 arcs, most of them rerouted after rip-up:

```
Info: Routing 269402 arcs.
Info:      92000 |    27719      64280 |  230   770 |    252327|      25.45    1892.96|
```

router2 on that netlist plateaued at 7,000 to 10,000 overused wires. Its
congestion map put the sample-domain reset (fanout 3,969) at the top of the
congested nets, with the code-memory write bus next. Moving the two large
resets onto global networks (rtl/ecp5/global_buffer.v) brought the plateau
down to about 1,000 wires, which is not enough.

### Cause and next steps

Congestion is spread over the die, mostly on the short H02 and V02 wires,
with no single hot spot. The channels are larger than the plan assumed,
above all in flip-flops: accumulators, dump latches, TIC latches, two copies
of the pending start and update messages, and pipeline registers for 160 MHz.
In order of expected gain:

1. Hold the dump and TIC latches and the pending start message in
   distributed RAM or the dump-buffer EBR instead of flip-flops.
2. Use the MULT18X18D's own registers, or two multipliers per channel with
   both products in one, which also removes the worst clk_smp path.
3. Place the channels in regions next to their code RAMs and multipliers.

### Not checked

Hold, reset recovery and I/O timing are not analysed by nextpnr-ecp5 and were
not checked. The routed delays of the clock crossings, the bitstream and the
comparison between seeds after routing do not exist for this run.

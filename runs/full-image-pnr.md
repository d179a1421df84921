# Full image, first place and route

The whole image at full size (24 channels, four 16,384 x 1 code RAMs each,
the loop engine, the host port, capture and resets) was synthesized and
placed on commit aa93e81, on four seeds side by side. It did not route.
Placement fits the device; routing stalls on congestion spread over the
whole die.

## Commands

Synthesis, as `make synth` runs it:

```
BUILD=... TOP=chorus_top FLATTEN=1 yosys -q -c flow/synth.tcl    # synth_ecp5 -nowidelut
```

Place and route, as `make pnr` runs it (`scripts/pnr.py`), seeds 1 to 4,
seed 1 committed:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json chorus_top.json \
  --placer static --router router2 --seed N \
  --lpf constraints/pins.lpf --lpf constraints/timing.lpf
```

No allow-fail or allow-unconstrained option is given. The placement picture
comes from the same command with `--no-route`, seed 1.

## Utilization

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

## Timing after placement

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

## Routing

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

## Earlier attempt on the same design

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

## Cause and next steps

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

## Not checked

Hold, reset recovery and I/O timing are not analysed by nextpnr-ecp5 and were
not checked. The routed delays of the clock crossings, the bitstream and the
comparison between seeds after routing do not exist for this run.

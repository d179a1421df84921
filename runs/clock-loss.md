# Clock-loss detection and hold, unit bench

`make clockloss-unit` builds tests/unit/clockloss/tb_clockloss.sv with
Verilator 5.046 (`--binary --timing`) around count_xing, clock_monitor,
sample_hold and capture, the units of the sample count, its crossing, the
monitor and the hold as they sit in `chorus_top`. clk_sys125 runs at 125
MHz. The ADC clock runs at 8,333 ps (120.005 MHz), each rising edge moved by
up to 25 ps at random, and it stops after a falling edge as the front end
stops it. The bench takes the time of every clk_smp edge and checks at each
edge that the count rises by one between valid samples, stands still on
invalid ones, and that a TIC falls exactly on the multiples of the period.

Each run makes 4 named stops (1.5 us, 20 us with the clock back at 114 MHz
for 20 us, 5 ms, 100 ns), 40 short stops of 2 to 32 ns, 35 stops of 30 ns to
3 us at random phases, and the lone resets below. For every declared stop it
compares the count at the first valid sample after the release with the
time since the last edge before the stop, at the period the ratio was
measured on, and checks LOSS_FROZEN, LOSS_ADVANCE and LOSS_HELD against
what it saw at the edges. `run.sh` makes four runs with different seeds and
TIC periods (1,000, 120,000 and 7,919 samples).

## Result

Commit 1a53018, inside `make test` (`bash tests/unit/clockloss/run.sh`, about
75 s):

| Seed | TIC period | Checks | Worst detection (ns) | Worst advance error (samples) | Mean error |
|---|---|---|---|---|---|
| 1 | 1,000 | 488 passed | 63.9 | 1.00 | +0.049 |
| 2 | 120,000 | 512 passed | 63.9 | 1.22 | +0.107 |
| 3 | 1,000 | 488 passed | 64.0 | 1.14 | +0.005 |
| 4 | 7,919 | 488 passed | 64.0 | 1.15 | +0.054 |

Some lines of the first run:

    1.5 us stop: stop 1500.0 ns, detected 56.2 ns after the last edge, advance 760, true 759.00, error 1.00 samples, held 577
    20 us stop, back at 114 MHz: stop 20000.0 ns, detected 58.8 ns after the last edge, advance 3000, true 3000.14, error -0.14 samples, held 568
    5 ms stop: stop 5000000.0 ns, detected 56.1 ns after the last edge, advance 601842, true 601842.00, error -0.00 samples, held 1816
    25 short stops not declared, the longest 20.4 ns

The detection time matches the specification's worst case of 8 ticks (64
ns) from the last clk_smp edge. The simulation has no routing delay, so the
routed design adds the delay of the Gray bits into their first stage and of
the request into the sample domain, a few nanoseconds. The advance error
stays inside the specification's bound of 2.4 samples. In the four runs, 21
to 25 of the 40 short stops were not declared, the longest of them 22.2 ns,
and every stop from 24 ns was. An undetected stop leaves receiver time
behind by up to 3 samples with no flag.

The lone resets: a sample-domain reset during a hold ends the hold with no
report and the count restarts from zero; a clk_sys125 reset during a hold
keeps the sample domain held, and the monitor declares a new loss and
releases it; neither reset on a running clock declares a loss.

## Fixes the bench found

| Found on | Failing case | Fixed in |
|---|---|---|
| 39af772 | stops of 20 to 24 ns, declared after the clock had returned, gave advances 2.4 to 3.8 samples short | 8abf2d5: a change of the count on the tick of the loss no longer restarts the outage time, and the count at the loss is the one before that change |
| 8abf2d5 | a lone sample-domain reset during a stop left the empty-window level set, and the re-armed monitor declared a second loss | 7585b29: the empty-window trigger is an event |

## Planted fault

`run.sh` also builds the monitor with LATENCY_SAMPLES at 12 instead of 9 and
requires the run to fail. It fails 72 of 488 checks, all on the advance
error.

## Not run

The hold has not run in the top-level testbench: the harness and the model
do not take the hold report yet and the loop engine sends no advance, so
tests/cases/tb/adc_stop.json, whose stops are now declared, is a listed
miss. STATUS bit 2 and status byte bit 4 have therefore not been seen set.

One place and route of the full image of 1a53018 was started on the
committed seed 8 (`scripts/pnr.py --seeds 8`) and stopped after 70 minutes,
unrouted. Its placement estimated the clocks below; the router had 5,291
overused wires at iteration 68 and the count was rising. The routed delays
of the new crossings are therefore not known.

    Max frequency for clock   '$glbnet$adc_clk$TRELLIS_IO_IN': 112.80 MHz (FAIL at 120.00 MHz)
    Max frequency for clock               '$glbnet$clk_sys62': 71.38 MHz (PASS at 62.50 MHz)
    Max frequency for clock              '$glbnet$clk_sys125': 132.54 MHz (PASS at 125.00 MHz)

## Size and timing out of context

`python3 scripts/ooc.py --units sample_hold clock_monitor` (synth_ecp5
-nowidelut, nextpnr-ecp5 --out-of-context, seed 1), commit 3d9e596:

| Unit | LUT4 | CCU2C | Flip-flops | Clock | Fmax (MHz) | Aim (MHz) |
|---|---|---|---|---|---|---|
| clock_monitor | 245 | 136 | 440 | clk_sys125 | 178.76 | 167 |
| sample_hold | 112 | 78 | 343 | clk_smp | 256.41 | 160 |

The first monitor reached 115.17 MHz: yosys put the constant product of the
latency and the ratio into two MULT18X18D cells with no register between them
and the accumulator's adder. The product is now built from shifts and
registered twice (3d9e596). The stepper in the capture's counter block is
timed only in the full image, which was not placed and routed. With the two
report crossings and the stepper the monitor and hold are above the plan's
estimate of 500 LUTs for the monitor and reset sequencing.

With the release-report hold-back (the hold unit's release_full input), the
same command for sample_hold on the RTL of commit fd30bcc, seed 1: clk_smp
252.21 MHz against 160, 294 TRELLIS_COMB.

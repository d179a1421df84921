# Testbench speed and the CI wall time

`.ci/run` on a clean clone with an empty HOME took 29.5 minutes on commit
8b9b8dc, against the 20-minute aim. The top-level testbench had slowed to
about 6,000 ADC cycles per second with every unit built, and `make test`
ran its stages one after another.

## Where the time goes

We profiled the testbench with `perf record` on snapshot_tracking (24
channels, 298,724 ADC cycles, commit b5a9130, single thread):

| Share | Where |
|---|---|
| 95.4% | the Verilated model, of which 12.0% is the trigger computation at every eval and 4.0% the input logic |
| 0.9% | harness after_eval (monitors, pin checks) |
| 0.6% | harness main loop |
| 0.5% | PLL output edges |
| 0.2% | SDRAM pin model |
| 2.2% | rest of the harness, runtime locks, malloc |

The harness therefore cannot gain much on its own. The code load of 24
channels over quad-SPI takes 5.1 ms of simulated time with the ADC clock
stopped, 9 s of the case's 59 s. It is part of what the cases test, so it
stays.

Options we tried on the same case while the machine ran at a load of 26 to
30 on its 15 cores:

| Build | Wall time | ADC cycles/s |
|---|---|---|
| one thread, as committed | 59.4 s, 63.4 s on a rerun | 5,029, 4,710 |
| `--threads 2` | 121.7 s | 2,454 |
| lanes-only events skipped, flat SDRAM array | 67.3 s | 4,436 |

On a loaded machine two threads per model lose more to waiting than they
gain, so the models stay single-threaded and the parallelism comes from six
cases at once. The wall times of the third row are within the noise of the
load, so we compared instruction counts with callgrind instead, over
13,202 ADC cycles of timebase_captures: 5.118 G instructions before and
5.022 G after (1.9% fewer). A change of the ADC lanes alone reaches only
flip-flops on `adc_clk`, so the harness now leaves it to the next event's
eval. The records of snapshot_tracking came out identical. `--x-assign` has
nothing to act on, because the RTL assigns no X, and `--x-initial unique`
stays, so registers start from values drawn from the case's seed rather
than from zero. The C++ optimization level stays at -O2, and -O3 was not
measured.

## What was slow in CI

The per-case speed is set by the design, so the gain is in the order of the
work:

- `make test` ran eleven stages in series. Synthesis alone takes 20 minutes
  when the machine is loaded, and the testbench and the planted faults waited
  for it although neither needs the netlist.
- Cases started in alphabetical order, and the eight 1PPS placement runs
  waited for the pool to empty before they started.
- A stop at the first failure (the planted faults) waited for every running
  case to end.
- Verilator leaves `-j` off the make it starts when it finds a parent make's
  jobserver. Under a parallel `make test` the testbench compile therefore
  ran with one job: 844 s, objects finishing one at a time.

## Changes

- `make test` runs three lanes under `make -j3 --output-sync=target`:
  synthesis followed by the crossing check and packing side by side, the
  testbench followed by the planted faults, and the short checks, unit
  benches and four-state run. Each stage's output is printed whole.
- The testbench build drops the parent make's flags, so its compile runs
  with `nproc` jobs, and compiles through ccache when it is installed
  (`.ci/run` installs it). With an empty cache the first build gains
  nothing, and the planted-fault builds, which differ in one module, reuse
  most objects.
- Cases and placement runs share one pool and start longest first, counted
  in simulated samples.
- `--fail-fast` terminates the cases in flight.

The case set, the cases' content and every check are unchanged. No case
moved to the release set.

## Before and after

| Run | Commit | Load (1-min average) | Wall time |
|---|---|---|---|
| `.ci/run`, serial stages | 8b9b8dc | not recorded | 29.5 min |
| `make test`, serial stages, stopped in the testbench | b5a9130 and the harness of 072740f | 13 to 37 | 25.5 min to the end of packing (synthesis 14 min) |
| `.ci/run`, three lanes, testbench compile with one job | ef2d135 | 16 to 26 | 33.4 min |
| `.ci/run`, three lanes, parallel compile, longest first | addc634 | 18 to 25 | 21.5 min |

The lanes of the last two runs:

| Stage | ef2d135 | addc634 |
|---|---|---|
| synthesis | 20.2 min | 18.8 min |
| crossing check and packing, side by side | 4.2 min | 2.6 min |
| testbench build | 14.1 min | 3.8 min |
| testbench cases, six at once | 639 s | 352 s |
| planted faults | 9.1 min | 8.0 min |
| short lane (checks, lint, model tests, unit benches, four-state) | 12.8 min | 12.7 min |

Both runs passed: 32 testbench cases with adc_stop a listed miss, the
three planted faults caught, the four-state run clean. On addc634 the
testbench lane ended after 17.7 minutes and the synthesis lane after
21.4, so synthesis now sets the wall time. With the planted fault in the
measurement queue the suite now ends 2 s after its first failing case
(lock_sequence at 10:34:35), where on ef2d135 it waited 80 s for code_limit
after doppler_ramp had failed.

In CI the six cases run at 2,000 to 3,500 ADC cycles per second each; a
24-channel case alone on the same machine runs at 6,624 (rates_measurements,
runs/rates.md).

## Not done

- Synthesis is now the longest lane. Yosys reported 1,213 s of wall time
  for 619 s of CPU on commit ef2d135, with memory_libmap (137 s) and
  44 calls of opt_clean (131 s) the largest passes.
- The other Verilator builds under `make test` (the time-base and
  clock-loss unit benches, the carry bench of the checks) still take the
  parent's jobserver. They are small.

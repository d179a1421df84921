# Smoke test on the synthesized netlist

`make netlist-smoke` writes the flat image of `make synth` as a Verilog
netlist (`read_json`, `write_verilog -noattr`) and runs cases of the
top-level testbench on it with the same harness, model and comparison as the
RTL run. The ECP5 cells come from the installed yosys library
(ecp5/cells_sim.v, and simcells.v for the four tri-state buffers on
`qspi_io`), read where it is installed. Its DP16KD is an empty box, so
tests/tb/ecp5_models.sv, read first, supplies DP16KD, MULT18X18D and
TRELLIS_IO. The first two follow the primitive's parameters, the
multiplier's register stages included, and refuse modes they do not model.
The harness reads the few internal nets it needs under their flat names
(tests/tb/signals.h). `make release` runs the target. It is not in
`make test`, because the netlist build alone takes between half an hour
and an hour and a half.

The target runs one case of each unit that can run on the netlist, and the
flipped record that must fail:

| Case | Units |
|---|---|
| latency | sample capture, at five clock phases |
| doppler_ramp, flip_bit | channels and loop engine, 4 channels through a Doppler ramp |
| snapshot_tracking | snapshot unit, SNAP_READ and the measurement queue of the host port, 24 channels |
| input_stats | pulse blanker and input statistics |
| timebase_captures | time base, event capture and 1PPS |
| fe_spi | front-end SPI master |
| adc_stop | clock monitor and sample-domain hold, two stops |
| clock_stop_short, flip_clockstop | clock-loss hold, release and resume of 6 channels, with a cancelled start |
| search_handoff, flip_acquisition | search bank, a sweep with detection and hand-off to a channel |

Fourteen cases cannot run on the netlist. The thirteen lone-reset cases
(reset_qspi, reset_smp, reset_sys125, reset_sys62, the four snapshot_reset
cases, the three timebase_reset cases and the two search_reset cases) time
the release from the CONTROL hold counters, which synthesis merges away, and
late_update forces the update crossing's ready. The harness stops them with
an error rather than reading a wrong value. The clock-stop cases read the
capture's valid flag and the hold report (`capture_valid`, `hold_frozen`,
`hold_advance`, `hold_held`, `hold_sequence`), which the flat netlist keeps
under their own names, so they run there.

## Commit 5f087ea, merged design with the search and clock-stop cases

We synthesized the RTL of commit c855d45 with `make netlist` and ran
`TB_JOBS=8 make netlist-smoke` on commit 5f087ea, which adds the search and
clock-stop cases and changes nothing in the RTL. The build shared the
15-core machine with four place-and-route processes and other testbench
runs.

| Step | Time |
|---|---|
| `make synth` | 604 s |
| `write_verilog` (1,845,792 lines) | 11 s |
| Verilator build, 8 jobs, 6.26 GB | 4,893 s |
| latency, five clock phases | 116 s |
| each case | 240 to 250 ADC cycles/s |

The Verilator build took 82 minutes, 63 of them in the C++ compile, most of
that in one class file compiled alone. The netlist simulates at about 240
ADC cycles per second, a quarter of the rate on commit b5a9130 and about a
twentieth of the coverage build of the RTL on the same machine, so the
2.3 million ADC cycles of the list would have taken about 80 minutes on two
jobs after the build. To finish inside the time
we had, we ran the cases that the target had not yet started in two more
batches beside it, with the target's binary, `--wall-limit 7200` and their
own work folders:

```
python3 tests/tb/run_cases.py --binary build/netlist_tb/obj/chorus_tb --work build/netlist_tb2/runs \
  --jobs 2 --wall-limit 7200 latency search_handoff flip_acquisition clock_stop_short flip_clockstop
python3 tests/tb/run_cases.py --binary build/netlist_tb/obj/chorus_tb --work build/netlist_tb3/runs \
  --jobs 3 --wall-limit 7200 latency snapshot_tracking timebase_captures fe_spi flip_timebase
```

flip_bit runs only after every other case of the target, so we ran its
function (`run_flip` of tests/tb/run_cases.py) by hand on a copy of the
target's doppler_ramp folder.

Every case of the target passed on the netlist, in one of the three
invocations:

```
make netlist-smoke (stopped after 145 min, see below):
PASS latency: pin-to-count latency 4 cycles, count 0 1 cycle after the reset release, same at 5 clock phases
PASS adc_stop: 36 records, 385906 ADC cycles in 1649.741 s (234 cycles/s)
PASS doppler_ramp: 43 records, 445714 ADC cycles in 1898.375 s (235 cycles/s)
PASS input_stats: 24 records, 356220 ADC cycles in 1490.314 s (239 cycles/s); stats: 3 statistics windows read back match the model
PASS search_handoff: 16 records, 353232 ADC cycles in 1454.098 s (243 cycles/s); acquisition: sweep ends in state 3 as in the model,
     detection at hypothesis 98 of bin 0, round end count 95121

second batch (26 min 16 s):
PASS clock_stop_short: 64 records, 316928 ADC cycles in 1305.586 s (243 cycles/s); clockstop: 1 clock stops detected, held and
     released within the bound
PASS search_handoff: 16 records, 353232 ADC cycles in 1458.385 s (242 cycles/s); acquisition: sweep ends in state 3 as in the model,
     detection at hypothesis 98 of bin 0, round end count 95121
PASS flip_acquisition: acquisition check failed as expected; reads.txt: DET_POWER_LO at count; reads.txt: START_CHIP
PASS flip_clockstop: clockstop check failed as expected; reads.txt: the capture count jumped; timing.txt: from the pin times
5 passed, 0 failed

third batch (24 min 54 s):
PASS fe_spi: 4 records, 45266 ADC cycles in 182.937 s (247 cycles/s); frontend: 7 front-end frames follow the rules
PASS timebase_captures: 8 records, 95108 ADC cycles in 385.231 s (247 cycles/s); timebase: every record and 1PPS edge follows the rules
PASS snapshot_tracking: 61 records, 298669 ADC cycles in 1373.414 s (217 cycles/s)
PASS flip_timebase: time-base check failed as expected; reads.txt: record differs in v; timing.txt: not on a half-tick instant
5 passed, 0 failed

flip_bit by hand on the target's doppler_ramp:
compare failed as expected; model records: MISMATCH channel 0: record 1 differs (count 145174);
rtl records of doppler_ramp: MISMATCH channel 0: record 1 differs (count 145174)
```

| Case | Unit | Result on the netlist |
|---|---|---|
| latency | sample capture | PASS, 4 cycles at five phases |
| doppler_ramp, flip_bit | channels and loop engine | PASS, 43 records |
| snapshot_tracking | snapshot unit and measurement queue | PASS, 61 records |
| input_stats | blanker and input statistics | PASS, 24 records |
| timebase_captures | time base, event capture and 1PPS | PASS, 8 records |
| fe_spi | front-end SPI master | PASS, 4 records |
| adc_stop | clock monitor and hold | PASS, 36 records, two releases |
| clock_stop_short, flip_clockstop | clock-loss resume | PASS, 64 records, one release |
| search_handoff, flip_acquisition | search bank and hand-off | PASS, 16 records |

Every record and register read of the cases that ran is identical, byte
for byte, to those of the same case in the coverage run of commit c855d45
on the RTL. The netlist reports the same clock-loss releases as the RTL
(adc_stop: V 149,997, ADVANCE 638, HELD 601, and V 260,034, ADVANCE 761,
HELD 616; clock_stop_short: V 119,797, ADVANCE 715, HELD 535). No case
fails on the netlist that passes on the RTL.

Before this run, tests/tb/signals.h stopped every case with a clock stop on
the netlist, because it took `capture_valid` and the hold report nets to be
missing there. The flat netlist keeps all 96 bits of the report under their
own names (`assign hold_frozen[31] = ...`) and `capture_valid` as an alias
of the capture's valid flag, so the harness now reads them as on the RTL.
flip_clockstop shows that the clock-stop check still fails on a changed
report read and on a moved pin time of the netlist's run.

Not run or not checked:

- No single invocation of `make netlist-smoke` ran to its end. We stopped
  it 145 minutes after its start (82 of them in the build), when it had passed the five cases above and was
  running snapshot_tracking and clock_stop_short a second time, because
  both had already passed in the batches and the rest of the list would
  have taken about 25 minutes more. flip_bit therefore ran by hand and not
  from the target.
- resume_lock, the longer clock-stop case with carrier lock regained after
  the stop, was not run on the netlist (900,000 samples, about an hour at
  this rate).
- The fourteen lone-reset and forced-net cases cannot run on the netlist,
  as above.
- The netlist is simulated without delays.

## Commit b5a9130, every unit built

We ran the netlist of b5a9130 (the RTL of this branch is unchanged) on
commit fcd2481, in two batches of the target's command with named cases,
because the whole list would not fit beside the rate runs:

```
TB_WORK=build/netlist_tb TB_NETLIST=build/synth/chorus_top_netlist.v TB_JOBS_CASES=2 \
  bash tests/tb/run_all.sh --wall-limit 7200 CASES
```

| Step | Time |
|---|---|
| `write_verilog` (1,920,011 lines) | 18 s |
| Verilator build, 15 jobs, about 6.4 GB | 1,901 s |

The first build stopped at the duplicate check of tests/tb/build.sh, because
ecp5_models.sv has declared CCU2C since the hand-built carry chains and the
library declares it too. The project's model, read first, has the
library's sum and carry equations, so CCU2C is now an expected duplicate.
The check also read the warnings from the last build's log, which a
rebuild with nothing to do leaves empty, so it failed on every run after
the first. The list of duplicates now stays beside the model.

```
PASS latency: pin-to-count latency 4 cycles, count 0 1 cycle after the reset release, same at 5 clock phases
PASS fe_spi: 4 records, 45266 ADC cycles in 47.697 s (949 cycles/s); frontend: 7 front-end frames follow the rules
PASS timebase_captures: 8 records, 95108 ADC cycles in 146.256 s (650 cycles/s); timebase: every record and 1PPS edge follows the rules
```

The second batch (latency, doppler_ramp, flip_bit, input_stats, adc_stop,
sdram_power_up_fast_reference):

```
PASS doppler_ramp: 43 records, 447351 ADC cycles in 451.695 s (990 cycles/s)
PASS sdram_power_up_fast_reference: 5 records, 53300 ADC cycles in 70.063 s (761 cycles/s)
PASS input_stats: 23 records, 345407 ADC cycles in 531.369 s (650 cycles/s); stats: 3 statistics windows read back match the model
PASS flip_bit: compare failed as expected; model records: MISMATCH channel 0: record 1 differs (count 145174);
     rtl records of doppler_ramp: MISMATCH channel 0: record 1 differs (count 145174)
KNOWN MISS adc_stop: harness exit 1: ... 389453 ADC cycles in 401.4 s (970 cycles/s), 37 records, 1195 errors
5 passed, 0 failed (suite 986 s)
```

All 43 records of doppler_ramp match the model bit for bit. adc_stop fails
on the netlist exactly as on the RTL in CI (the same 1,195 harness errors,
the same four mismatching records, and records.txt identical byte for byte),
because the loop engine does not resume after a clock stop yet.

The netlist simulates at 650 to 990 ADC cycles per second, about a fifth of
the RTL on the same machine.

Not run on this netlist:

- snapshot_tracking (a capture and its read-back on the netlist) was left
  out to fit the time, so the snapshot unit was run on the netlist only
  through its SDRAM power-up sequence.
- No full `make netlist-smoke` was run; the two batches above are its
  cases except snapshot_tracking.



## Commit 0d573cf, before the new units

The run below was made on the netlist of commit 0d573cf, with the
TRELLIS_IO model of tests/tb/ecp5_models.sv that commit 4356fa1 adds (the
testbench side only; the netlist is the same).

| Step | Time |
|---|---|
| `write_verilog` (1.43 million lines) | 12 s |
| Verilator build, 15 threads, 5.8 GB | 26.7 min |
| latency, five clock phases | within the suite |
| doppler_ramp, 447,691 ADC cycles, 43 records | 959 s |
| `make netlist-smoke` in all | 43 min 26 s |

These come from the shared 15-core machine with eight place-and-route runs
beside it. The netlist simulates about 470 ADC cycles per second, against
about 47,000 for the RTL, so the target gives each case 3,600 s of wall-clock
time instead of its own 600 s.

### Result

The target passes:

```
PASS latency: pin-to-count latency 4 cycles, count 0 1 cycle after the reset release, same at 5 clock phases
PASS doppler_ramp: 43 records, 447691 ADC cycles in 959.308 s (467 cycles/s)
PASS flip_bit: compare failed as expected
3 passed, 0 failed
```

All 43 records of doppler_ramp match the model bit for bit, and the
pin-to-count latency is 4 cycles at every clock phase, as in the RTL.

### First run: driven SDRAM data lines

The first run, on commit d9d76a8 with the multiplier-sharing change of the
channel applied, matched every record but failed on one harness check, 337
times (`SDRAM pins not idle`). In that netlist `sdram_dq` was a plain output
driven with undefined bits (`assign sdram_dq[15] = 1'hx;`). The RTL released
the bus with `assign sdram_dq = 'z`, which synthesis turns into an undriven
output, and nextpnr then packs each pad as an output. The RTL run cannot see
this, because Verilator keeps the tri-state. The pads are now `BB` buffers
held released (rtl/ecp5/released_pad.v). The library's TRELLIS_IO model
tests its enable against z, which Verilator refuses on a top-level pad, so
the netlist build reads the project's own TRELLIS_IO model.

### Flipped record

flip_bit flips one bit of the netlist's doppler_ramp records, and of the
model's own, and the comparison fails on both as it must:

```
PASS flip_bit: compare failed as expected; model records: MISMATCH channel 0: record 1 differs
(count 145174); rtl records of doppler_ramp: MISMATCH channel 0: record 1 differs (count 145174)
```

Before this run flip_bit flipped the records of its source case only when
that case passed. The first netlist run therefore flipped only the model's
records. flip_bit now also flips the records of the design under test when
every one of them matched and the case failed on a harness check alone.

### Not checked

- The lone-reset, stall and clock-stop cases were not run on the netlist.
- The netlist is simulated without delays, so it shows the logic of the
  synthesized image, not its timing.
- The DP16KD and MULT18X18D models were checked in small benches that were
  not kept: widths 1, 9 and 18 with byte enables and read-before-write, and
  combinational, input-registered and fully registered multipliers with clock
  enable and reset. Mixed port widths, the shift chain and bypass mode are
  not modelled and stop the simulation.

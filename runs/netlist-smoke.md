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
`make test`, because the netlist build alone takes about half an hour.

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
| adc_stop | clock monitor and sample-domain hold (a listed miss on the RTL too) |

Twelve cases cannot run on the netlist. The eleven lone-reset cases
(reset_qspi, reset_smp, reset_sys125, reset_sys62, the four snapshot_reset
cases and the three timebase_reset cases) time the release from the CONTROL
hold counters, which synthesis merges away, and late_update forces the
update crossing's ready. The harness stops them with an error rather than
reading a wrong value. No top-level case drives the search bank, so the
netlist smoke test has none either.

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

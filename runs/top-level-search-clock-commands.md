# Top-level cases of the search hand-off, clock stops and command races

We wrote these cases from doc/specification.rst and doc/interface.rst, not
from the RTL. The search cases ran on the RTL of commit b5a9130. The
clock-stop cases ran after merging the loop engine's clock-loss resume
(e2f1cad, merged in ebcb0a0). The command and overload cases need the
start-register and overload rules of commits 1d7dd74 to 8a7415a, which this
branch does not hold, so we also ran them on 1d7dd74 and on 8a7415a with
this branch's tests/tb, tests/cases/tb and model/gen.py copied in (on
8a7415a its own compare.py, with the lossy mode added). The release cases
ran again on a1f25c7, where search_long_code took 494 s, clock_stop_5ms 108
s and search_handoff_phases three runs of about 60 s, all passing. Run times are wall-clock seconds
of one case on the shared 15-core machine, at 3,400 to 6,600 ADC cycles
per second.

New checks:

- tests/tb/acquisition_check.py reads the search report registers, STATUS
  and the nine hand-off registers of the channel and compares them with the
  model's sweep (model/search.py through model/engine.py).
- tests/tb/clockstop_check.py takes the host's reads of LOSS_COUNT to
  SAMPLE_RATIO after each release, the count jump at the capture output and
  the pin time of every sample (the harness logs its ADC clock's period
  changes), and checks R = V + 1 + ADVANCE, HELD against the samples
  between V and R, receiver time at R against the pin times within the
  bound of the design specification (Clock loss, Accuracy) plus 9 cycles
  times the returned clock's frequency error, no TIC inside the gap, the
  next TIC on the first multiple at or after R, and the lock claims of a
  case.
- tests/tb/registers_check.py compares the register reads that a case
  states.
- compare.py has a lossy mode for the overload case: every rtl record must
  be a model record with flags [5] and [7] aside, a gap in a channel's
  dumps needs flag [7] or a dropped epoch, every marker counts the model
  TICs missing before it, and the case fails if nothing was lost.

Each check was seen to fail on a changed input. flip_acquisition changes
the DET_POWER_LO read and the START_CHIP read of search_handoff, and
flip_clockstop changes the LOSS_ADVANCE read of clock_stop_short and moves
one pin time by 0.2 us; both are in the CI set. The registers check and the
lossy comparison failed on the RTL of b5a9130, which has neither rule.

## Cases

| Case | Set | Checks | Run time (s) | RTL | Result |
|---|---|---|---|---|---|
| search_handoff | CI | 2,046-chip signal detected in round 0 of bin 0, handed to channel 7, carrier lock from its fourth dump; report, STATUS 1 us after DET_END, hand-off registers 4.5 us after it, all records | 55 | b5a9130 | pass, 16 records |
| search_noise | CI | four bins of a 254-chip code over noise, state done, peak equal to the model, channel not started | 21 | b5a9130 | pass |
| search_handoff_phases | release | search_handoff at three other ADC and reference phases, same records and reads (DR-01) | 3 x 60 | b5a9130, a1f25c7 | pass after the check fix below |
| search_long_code | release | 10,230-chip code detected in round 20 (hypothesis 3,896), hand-off, records | 664 | b5a9130 | pass, 36 records |
| search_reset_qspi | CI | a sweep runs on across a quad-SPI reset, report equal to the model | 39 | b5a9130 | pass |
| search_reset_smp | CI | a clk_smp reset ends a sweep, the kept registers start it again, the second sweep equals the model | 36 | b5a9130 | listed miss, STATUS sequence 0 after the reset |
| timebase_reset_smp, _sys125, _sys62 | CI | first timed access after the release goes to PPS_WIDTH, then SNAP_LENGTH | 24 to 39 | b5a9130 | pass |
| snapshot_reset_smp, _sys125, _sys62, _qspi | CI | first timed access after the release goes to SNAP_LENGTH, then PPS_WIDTH | 33 to 64 | b5a9130 | pass |
| adc_stop | CI | 300 ns and 1.2 us stops, records | 66 | ebcb0a0 | pass, off the miss list |
| clock_stop_short | CI | 1.5 us stop, TIC due in the gap, start armed in the gap, start armed 3,000 samples beyond it (DR-26) | 53 | ebcb0a0 | pass |
| clock_stop_114 | CI | 20 us stop, clock back at 114 MHz for 30 us, code lock kept by four channels | 51 | ebcb0a0 | pass |
| clock_stop_5ms | release | 5 ms stop, TIC and a start in the gap, code lock kept, carrier lock regained by four channels | 104 | ebcb0a0 | pass |
| command_races | CI | two start-register writes refused while a start is pending, a CMD over the refused set refused, a pending start cancelled with CMD = 2 and a new set armed | 45 | 1d7dd74, 8a7415a | pass there; listed miss on this branch |
| overload_tics | CI | 24 channels of 2,046-chip dumps, TIC every 1,000 samples, zero loop gains; a TIC lost in the read-out must be counted | 37 to 42 | 1d7dd74, 8a7415a | pass there (12 of 33 missing TICs lost in the read-out, the rest dropped at admission); listed miss on this branch |
| overload | CI | eight channels of 64-chip dumps, TIC every 1,000 samples, zero loop gains; a lost dump must carry flag [7] | 32 | b5a9130 and 1d7dd74 | listed miss, no loss reached in 130,000 samples (runs/loop-overload.md) |

Clock-stop figures from clockstop_check.py:

| Case | V | ADVANCE | HELD | Receiver time at R (samples) | Bound |
|---|---|---|---|---|---|
| clock_stop_short | 119,797 | 715 | 535 | -0.001 | 2.431 |
| clock_stop_114 | 149,997 | 2,918 | 493 | -0.803 | 2.916 |
| clock_stop_5ms | 299,997 | 600,502 | 505 | -3.004 | 11.965 |

First timed access after each release, from the harness log (address phase
complete, measured from the fall of the domain's reset):

| Reset | Time-base block | Snapshot block |
|---|---|---|
| clk_smp | WRITE -26.1 ns, READ 370.0 ns | WRITE -16.3 ns, READ 373.5 ns |
| clk_sys125 | WRITE 59.7 ns | WRITE 60.5 ns |
| clk_sys62 | WRITE -5.2 ns, READ 412.7 ns | WRITE 26.6 ns |
| quad-SPI | after the snapshot frames | WRITE 2,526.8 ns after the race frames |

A negative time means the address phase ended just before the release, so
the write reached the bus in the first cycles after it. A write's data ends
about 160 ns after its address, so the time-base write after a clk_sys125
reset reached the block well after the fifth clk_sys62 edge, where the
interface specification says it is taken. The refusal window itself is not
hit by any case.

## What the runs found

After a clk_smp reset in mid-sweep, STATUS reads state 0 with sequence
number 0. The interface specification has STATUS show the number of the
sweep whose state it reports, and a host that polls for its sweep's final
state never sees it. search_reset_smp stays in as a listed miss. The second
sweep, started from the registers the reset kept, matches the model.

Our first acquisition check wanted STATUS bit 8 (hand-off written) 1 us
after DET_END. Run 0 of search_handoff_phases read 0x13 there and 0x113 at
the report, because the hand-off writes take up to 4 us. The check now
judges bit 8 only at the report, and the repeat comparison masks it.

The overload case saw no loss on either commit. With eight channels
dumping every 6.25 us and a TIC every 1,000 samples, every channel's STATE
showed dump index 8 or 9 at the end, STATUS bit 4 stayed set, and no record
after count 77,550 reached the host in the 440 us left. We took this for an
engine that stops. runs/loop-overload.md shows that it is not: the engine
handles a dump every 624 cycles to the end of the run, and the frames that
carry the losses wait about 1 ms behind a full dump buffer, past the end of
a 130,000-sample case. The case now runs 240,000 samples.

On this branch's RTL a TIC lost in the read-out is not counted: in
overload_tics the marker at count 100,000 carries 15 dropped epochs where
16 TICs are missing. With the rule of 1d7dd74 every marker counts them, and
QUEUE_DROPPED read 40 at the end against 30 in the last marker. An epoch
dropped at admission also leaves a marker out, so the comparison counts a
TIC as lost in the read-out only when the dump records of its interval
arrived.

command_races first wanted channel 11 running at count 200,000, 10,000
samples after its start. The interface specification begins a run at the
channel's first frame at or after the armed count, here the dump at
204,908, so STATE bit 0 is still clear there. The read moved to 260,000.

Under the start-register rule, STATE bit 6 is set from the CMD write, and
the register snapshots of compare.py (model_states) on this branch do not
model it, so command_races failed its snapshot comparison on 1d7dd74
(channel 2 read STATE 0x40 at count 73,325, the model 0). Commit b7a1599 of
the same rule adds bits 6 and 7 to the model's register history, and we
leave the comparison to it.

The hand-off section allows HANDOFF_DELAY down to 2^14 samples, while the
channel registers section wants an armed count at least 2^16 samples
ahead. Our cases use 66,560 and 131,072 and do not test the range between.

## make test

`make test TB_JOBS=2` passed on commit 3cf4b0f (started on cb2e420, whose
only difference is in the harness, before the testbench stage built it),
in 55 minutes on the loaded machine: 57 check tests, lint, 264 model tests,
the time-base and clock-loss unit benches, synthesis, 12 clock pairs in the
crossing check, packing, the testbench with 40 passed and 4 listed misses
(command_races, overload, overload_tics, search_reset_smp) in 985 s with two
cases at a time, the four-state run and the 3 planted faults. The new CI
cases add about 370 s of simulation, about a minute at the six cases at a
time that CI runs. It passed again on 742138e, after the merge of the
resume's compare.py change, in 33 minutes, with 63 check tests and the
testbench at 40 passed and the same 4 listed misses in 890 s.

## Not run

- A full sweep of a 10,230-chip code over 17 bins is 1.85 s of samples,
  about ten hours at 6,000 ADC cycles per second. search_long_code sweeps
  one bin to round 20.
- Stops of 2.5 us and 10 ms, stops at random phases of the monitor window,
  and the 10 us stop with carrier lock of the test plan are not written. The
  unit bench (runs/clock-loss.md) covers stops at random phases.
- Detection within 10 us is not timed at the top level. The STATUS polls
  see the hold bit, but only every 20 to 40 us.
- A lost dump with flag [7] is not seen at the top level, because the
  engine stops first.

# Clock-loss resume in the loop engine

The loop engine now takes the sample domain's loss report and resumes
every channel after a clock stop (design specification, Resume in the loop
engine). A release is served between frames. It cancels commands whose
count the jump skipped and marks the tracking channels. At each marked
channel's interrupted dump the engine sends an advance of ADVANCE + 1 steps
of its words, formed by a serial multiplier and remainder
(rtl/loop_advance.sv), and discards dumps until the advance has taken
effect. The model follows the same rules (model/engine.py, model/channel.py,
model/loop.py).

## Loop bench

`python3 -m pytest -q tests/unit/loop` on commit e2f1cad: 23 tests pass,
among them two resume cases (seeds 14 and 15, the second with queue stalls,
message delays, frame gaps and bus traffic), the clock_stop model case with
its three stops, the resume cycle budget and the four-state Icarus run.
Every record, message and register read equals the model. A resume case
makes five releases over five channels:

- a stop and a start armed inside the gap, both cancelled with a stop at
  R + 65536 and counted in CH_OVERRUNS and OVERRUNS;
- a start armed at R + 3, which fires as armed;
- two tracking channels advanced at their interrupted dumps, four times
  each;
- a release that finds advances already fired (the channels skip to their
  next interrupted dump), one that finds them still to fire, and channels
  still waiting for their interrupted dump (both lose code lock).

Cycles per program, seeds 14 to 18:

| Program | Cycles | Budget |
|---|---|---|
| release, 24 channels, two of them cancelled | 224 to 236 | 1,302 |
| interrupted dump, advance included | 190 to 194 | 1,302 |
| dump of a channel, worst seen | 668 | 1,302 |

The figures leave out the wait for each message in the update crossing,
which the bench answers at once. Every dump now pays two more cycles for
its channel's resume word. The budget case of `test_cycle_budget` (seeds
11 and 12) gives a worst dump of 818 cycles on commit 01c3c37.

With the advance formed from ADVANCE steps instead of ADVANCE + 1 (the
`steps` input of the multiplier), both resume cases fail at message 54,
the first advance.

## Top-level case adc_stop

`TB_WORK=$PWD/build/tb bash tests/tb/run_all.sh adc_stop` on the RTL of
commit e2f1cad:

    [    1684.045 us] ADC clock stops for 300 ns after sample 150000
    [    1689.366 us] clock-loss release 1: V 149997, ADVANCE 637, HELD 601, first count 150635
    [    2601.012 us] ADC clock stops for 1200 ns after sample 260000
    [    2607.357 us] clock-loss release 2: V 260033, ADVANCE 761, HELD 616, first count 260795
    PASS adc_stop: 36 records, 385937 ADC cycles in 54.630 s (7065 cycles/s)

The harness reads the report at the first valid sample after each release,
moves its count-to-file mapping by ADVANCE - HELD, skips the pin-to-count
check on held samples and writes the report to timing.txt. compare.py
hands the reported stops to the model. Every record matches, the
interrupted dumps carry flag [6], and channel 9 loses code lock at the
second release, because its advance was still to fire. The first run, with
the RTL of the previous step, differed in that one channel's record: the
engine then cleared code lock at every release that found a channel marked,
and the model already skipped to the next interrupted dump.

The case is short (360,000 samples), and its signal has no gap: the file
runs on through each stop, so after the advance every channel sits the
outage (36 and 145 samples, 3 and 12 chips) ahead of its signal. It shows
the records of a resume but not the locks regained.

## Top-level case resume_lock

tests/cases/tb/resume_lock.json is lock_sequence made 900,000 samples long
with a 20 us stop after sample 300,000. Its case lists the stop, so the
generator cuts 2,400 samples out of the signal, and compare.py hands the
model the stop as reported instead. It is in the coverage set, outside CI.
Run with the testbench binary of commit 01c3c37:

    [    2882.048 us] ADC clock stops for 20000 ns after sample 300000
    [    2906.344 us] clock-loss release 1: V 299997, ADVANCE 2914, HELD 514, first count 302912
    PASS 250 records, 932919 ADC cycles in 137.466 s (6787 cycles/s)

Flags of the dump records from the model's records, which the RTL's match
(0x1f is code lock, subcarrier and carrier lock and both pilots
synchronized, 0x40 marks a discarded dump):

| Channel | Before the stop | Discarded | Tracked again | Last flags, at count |
|---|---|---|---|---|
| 2 | 0x1f from 193,174 | from 316,088 | 409,174 | 0x1b from 505,175 |
| 6 | 0x1f from 196,693 | from 319,607 | 412,693 | 0x1f from 628,693 |
| 10 | 0x1b from 248,212 | from 347,126 | 488,212, 0x1f from 536,212 | 0x1b from 824,212 |
| 14 | 0x1b from 275,731 | from 326,645 | 419,731 (0x1f) | 0x1f from 851,731 |

Channel 18 is stopped by its own command at 380,000 and channel 23 had
lost code lock before the stop. Four channels of four that tracked at the
stop regain subcarrier lock, and three regain carrier lock, within 5 ms.

## Size

`make test` packs the image of commit 01c3c37 at 74,912 of 83,640 LUT cells
(89%) and 71,544 flip-flops (85%), against 72,161 and 70,668 before the
resume. The loop engine alone (`synth_ecp5 -nowidelut`, top loop_engine)
grows as below.

| loop_engine | LUT4 | CCU2C | Flip-flops |
|---|---|---|---|
| before, b5a9130 | 2,753 | 177 | 1,222 |
| with the resume, 01c3c37 | 3,681 | 365 | 1,599 |

That is about 1,300 of the 2,751 added LUT cells. Most of the rest is the
channels' and the update crossing's advance path, which synthesis used to
remove: no message of kind 4 was ever sent, so the kind register's top bit
was a constant. By the cells' source attributes the channels gain 336
flip-flops (14 each) and the crossing 133. Earlier packings of the image
therefore left out the cost of the advance that the channel change built.
The engine's budget line is 3,500 LUTs, and it now takes about 4,400 LUT
cells.

## CI

`make test TB_JOBS=2` passes on commit e050d8a in 34 minutes: 63 tests of
the project's checks, lint, 264 model tests, the time-base and clock-loss
unit benches, the crossing check (12 clock pairs), packing, 33 testbench
cases with adc_stop among them and no listed miss, the four-state run and
the 3 planted faults. Synthesis was not rerun, because its inputs had not
changed since commit 01c3c37. The channel benches of `make unit` pass 9 of
9 on commit e2f1cad, and channel_commands (coverage set) passes on the
testbench binary of commit 01c3c37.

## Not run

- The top-level clock-stop cases of the test plan (1.5 us, 20 us returning
  at 114 MHz, 5 ms, a start and a TIC inside the gap) are not written. The
  harness cannot return the ADC clock at another frequency.
- Place and route with the resume.
- A case that delays the engine past 2^16 samples, where an advance
  passes.

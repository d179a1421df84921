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
its channel's resume word. The budget case of `test_cycle_budget` has not
been rerun for this record.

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

The case is short (360,000 samples). No channel tracks again after the
second stop before the case ends, so it shows the records of a resume but
not the locks regained.

## Not run

- The top-level clock-stop cases of the test plan (1.5 us, 20 us returning
  at 114 MHz, 5 ms, a start and a TIC inside the gap) are not written. The
  harness cannot return the ADC clock at another frequency.
- Synthesis figures of the engine with the resume, and place and route.
- A case that delays the engine past 2^16 samples, where an advance
  passes.

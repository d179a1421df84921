# Cancelling stop of a release served behind a full dump buffer

## Cause

Since the release became a frame of the dump stream, it waits in the dump
buffer behind every frame ahead of it. In the overload case (eight channels
of 64-chip codes, buffer full) that wait reaches 1.46 ms, about 175,400
samples. The engine armed the stop that cancels a skipped start or stop at
R + 65536, so a release served that late sent a stop whose count had
already passed. The update crossing marked it passed, the channel kept a
skipped start armed for 2^32 samples while the engine counted it stopped,
and a start armed at V + 1 to V + 3, which had already fired at R, ran on.

## Fix

The cancelling stop has its own distance, R + 2^18 (262,144 samples,
2.18 ms), in the loop sequencer (STOP_ARM) and the model (STOP_ARM in the
engine). The advance keeps 2^16 after its interrupted boundary. The figure
is derived in the design specification (Resume in the loop engine, At the
release): 1.46 ms of buffer and about 3,300 samples for a release over 24
channels leave about 83,500 samples for host commands and the crossing.

A channel whose stop was skipped now runs until R + 2^18, so
state_after_stop reads channel 5's STATE 196,608 samples later than before
(416,608 and 423,608, case length 426,608), and a new read at 220,000,
between R + 2^16 and R + 2^18, expects bit 0 still set.

## Runs

Commit f8894f2 and its tree (RTL and model as in 35467aa), 3 jobs. The
"before" column is the same tree with STOP_ARM set back to 65536 in the
RTL or the model.

| Check | Stop at R + 65536 | Stop at R + 262144 |
|---|---|---|
| model test, stop delivered 175,375 samples after R | FAIL, the stop is passed (overrun) | PASS, the stop replaces the start and lands |
| make model-test | not run | 310 passed |
| loop bench, tests/unit/loop | 7 fail (resume-14, resume-15, skip-end-20, skip-start-21, skip-cross-22, skip-cross-23, resume budget), the stop's count differs | 31 passed |
| state_after_stop | FAIL, STATE of channel 5 at 220,000 reads 0x1300, 38 records of channel 5 against the model's 94 | PASS, 7 register reads, 179 records |
| clock_stop_short | PASS | PASS, 64 records |
| clock_stop_5ms (coverage set) | not run | PASS, 114 records, 45 s |
| make tb | not run | 49 passed, 0 failed, overload_tics the listed miss, 269 s |
| make lint | not run | clean |

No top-level case overloads the engine across a release, so the late
delivery is checked in the model only. The advance still passes under
overload (review row CR-8). Nothing else was run: no synthesis, place and
route or out-of-context timing of the loop engine after the change, which
alters one constant of a 32-bit add.

# Clock-loss release served in stream order

## Cause

The loop engine served a release as soon as the sample domain's report
changed its sequence number. The frames of the last samples before a stop
(TIC frames, dumps in the channels' latches and pipelines, in the read-out
and in the dump buffer) move only with clk_smp and valid samples, so they
often reached the engine after the release. The release had already moved
the channel's anchor to V + 1 with count R, so a dump of boundary B <= V
moved it back over a wrapped 21-bit D, and a TIC of count <= V was formed
over the same wrap. The TIC records were then 2^21 steps of the words off.

A start that had fired by V but whose first frame had not reached the
engine was still armed in the engine's copy at the release. No row of the
release table took it, so the channel got no advance and the engine later
anchored the run at A as if the outage had not happened.

## Fix

The release is now a frame of the dump stream. The last valid sample before
a hold carries a mark through the read-out's replica, and the read-out
numbers the stream into release epochs, so every frame of a count up to V
goes ahead of the release frame (type 4: header, V, ADVANCE) and every frame
from R on after it. The reports wait in a queue of 16, and the hold unit
releases no hold while 12 wait. The loop engine serves the release at the
frame, and a start armed at or before V begins its run there and is marked
like any running channel (design specification, Dump read-out and Resume in
the loop engine).

Two attempts failed on the way, both in the channel array bench
(tests/unit/channel, seeds 2 and 3, holds in the 150,000 to 170,000 window):

- One report at a time, with the hold kept until the read-out had sent the
  release frame: the bench hung. A mark still in the replica needs valid
  samples to reach the read-out, and the next hold stopped them while it
  waited for the mark's frame.
- The mark on the first valid sample after the hold: 4 ordering failures
  per seed, each a dump whose boundary is the release sample sent ahead of
  the release frame. Its last sample is V and its event comes one valid
  sample before R's, so the mark moved to V.

## Runs

Commit 8beaf04 and its tree, 3 jobs.

| Check | Before (1b52979) | After |
|---|---|---|
| clock_stop_tic (TIC 40 samples before a stop) | FAIL, channels 4 and 12 differ at the TIC of 85,000 | PASS, 6 TIC records equal the channel state |
| clock_stop_boundary (shared boundary before a stop) | FAIL, channels 9 and 20 differ from the TIC of 120,000 | PASS, 12 TIC records equal the channel state |
| clock_stop_fresh_start (start fired 300 samples before a stop) | FAIL, channel 7 differs at its first record (83,761) | PASS, 4 TIC records equal the channel state |
| make tb | 43 passed, 1 listed miss | 43 passed, 1 listed miss (overload_tics), 237 s |
| clock_stop_short, clock_stop_114, adc_stop, resume_lock | pass | pass (17, 16, 19 and 48 s) |
| loop bench, tests/unit/loop | 31 passed | 31 passed |
| release in the resume budget case, seed 16 | 415 to 582 cycles | 442 to 611 cycles |
| channel benches, tests/unit/channel | 11 passed | 11 passed; the array cases carry 10,752 to 21,779 release frames, none out of order |
| make clockloss-unit | 488 checks per seed | 495 per seed, one stop held 40 us by a full report queue, advance error -0.01 samples |
| make model-test | 304 passed | 305 passed |

The three clock-stop cases land separately with the testbench cases for
these faults. They were run from a scratch copy of this tree with those
case files added, against this RTL and against that of 1b52979:

    FAIL clock_stop_tic: compare failed:
    MISMATCH channel 4: record 2 differs (count 85000)
    PASS clock_stop_tic: 45 records, 137437 ADC cycles in 8.109 s (16948 cycles/s); clockstop: 2 clock stops detected, held and released within the bound; tic_state: 6 TIC records of 2 channel(s) equal the channel state

The model needed no change in its order, because it handles every frame of
a chunk before the release that ends the chunk. It now begins a start found
fired at the release, as the engine does, which moves only the T_LOSS read
and STATE bit 6.

## Size

yosys synth_ecp5 -nowidelut on each unit alone:

| Unit | LUT4 before | LUT4 after | FF before | FF after | Other |
|---|---|---|---|---|---|
| dump_readout | 719 | 959 | 748 | 948 | 16 TRELLIS_DPR16X4 for the report queue |
| loop_engine | 6,566 | 6,537 | 2,495 | 2,488 | CCU2C 783 to 736 |

## Not run

No place and route, out-of-context timing, coverage or netlist smoke run
was made. The report queue's limit is reached only in the array bench,
whose holds are modelled in the testbench, and in the clock-loss bench,
which drives the hold unit's input directly. No top-level case makes 12
releases wait.

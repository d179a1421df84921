# Loop engine under overload

The overload case (eight channels of 64-chip codes, a TIC every 1,000
samples, zero loop gains) looked like a loop engine that stops for good:
every channel's STATE kept dump index 8 or 9, STATUS bit 4 stayed set, and
no record after count 77,550 reached the host. The engine does not stop.
It works through a full dump buffer at its own rate, and the frames that
carry the losses sit about 1 ms behind the buffer's fill, past the end of
a 130,000-sample case. We made no RTL change. The design specification
(Loop engine, Overload) and the interface's table of meeting requests now
give the outcome, and the case runs 240,000 samples.

## Cause

We ran the case on a scratch copy of the RTL of 1c4336a with `$display`
probes in the sequencer, the frame slots, the read-out and the measurement
queue. None of the probes is committed. The sequence, in clk_sys62 cycles:

- From counts 70,000 to 70,350 the eight channels start, and each then
  dumps every 750 samples (6.25 us, 390.6 cycles). The read-out writes 19
  words per dump and, per TIC, eight TIC frames and a marker (67 words).
- The sequencer releases a tracking channel's dump frame every 624 cycles,
  a TIC frame every 30 and a marker after 11. It takes 19 words every 624
  cycles while eight dumps bring 152 words every 390 cycles.
- At successive TICs the buffer's free count read 2,048, 1,811, 1,603,
  1,393, 1,129, 908, 651, 394, 146 and 51, so the buffer is full about
  10,000 samples after the start, near count 80,000. From then on the free count stays between
  41 and 60, and the read-out starts a frame only when 64 words are free,
  about once per dump that the engine finishes.
- The full buffer holds about 105 frames. At 624 cycles per dump that is
  about 1.05 ms of work. Dumps lost at the channels' latches and TICs lost at
  the read-out's gate happen only from the fill on, so the first frame that
  shows a loss reaches the engine about 1 ms later.
- The 130,000-sample case ends about 450 us after its last sample. Up to
  then the engine released 72 dump frames, 57 TIC frames and 78 markers,
  the last dump at cycle 96,077 of about 96,600, 624 cycles after the one
  before it. Every record went into the queue (207 headers, all written),
  and the host read them all. STATE moved by one dump per channel about
  every 80 us, and STATUS bit 4 stayed set because the frame input never ran
  dry.

Lines from the probe output near the end of the run:

    PROBE ro phase=1 busy=0 room=0 free=60 tic_open=0 dump_pending=492492 tic_pending=492492
    PROBE fr full=1111 wslot=0 fslot=0 word=0 len=19 dvalid=1 dready=0
    PROBE rel c=95453 n=205 header=13930900
    PROBE rel c=96077 n=206 header=15130900

The same case at 300,000 samples on the same RTL ran on to dump records at
count 225,280 and 94 markers, and failed only at the marker at 89,000 (8
TICs missing, 0 counted).

## Fix

The case's length follows from the specification's bound. A frame waits at
most 1.44 ms behind the read-out (109 dumps at 823 cycles), and the buffer
fills near count 80,000. With the harness's tail of 20,000 samples, 240,000
samples run 180,000 samples (1.50 ms) past the fill.

The known-miss reason is now the one the longer case shows on this branch.
Lost TICs are not counted and lost dumps are not flagged (README known
issue 6). With the overload rule of commit 1d7dd74 the case passes. For
those runs we took the tree of 1d7dd74 and copied in this branch's tests/tb,
tests/cases/tb and model/gen.py.

| RTL | Samples | Result |
|---|---|---|
| 1c4336a | 130,000 | listed miss, no dump record with flag [7] and no TIC lost in the read-out |
| 1c4336a | 240,000 | listed miss, marker at 89,000 counts 0 where 8 TICs are missing, 64 jumps of the dump index without flag [7] |
| 1c4336a | 300,000 | fails the same way as at 240,000 |
| 1d7dd74 | 130,000 | fails, no loss reached |
| 1d7dd74 | 200,000 | pass, 27 dump records flag 269 lost dumps, 16 of 30 missing TICs lost in the read-out |
| 1d7dd74 | 230,000 | pass, 48 records flag 533 lost dumps, 30 of 54 TICs lost in the read-out |
| 1d7dd74 | 240,000 | pass, 56 records flag 637 lost dumps, 36 of 66 TICs lost in the read-out, QUEUE_DROPPED 66 |
| 1d7dd74 | 300,000 | pass, 115 records flag 1,350 lost dumps, 76 of 131 TICs lost in the read-out |

The case ran in 32 s on this branch at 240,000 samples, against 26 s at
130,000.

## Not checked

- The 1.44 ms bound is derived, not measured. The harness logs no arrival
  time for a record, and the case reaches 624 cycles per dump, not the
  823-cycle worst case.
- Codes of 128 and 256 chips, which the earlier run record also saw stop,
  were not run again.
- overload_tics was not run on 1d7dd74 again.

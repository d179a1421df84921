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

## overload_tics on the carried state (c855d45)

On c855d45, where TIC frames are 3 words and the loop engine spends 120 to
221 cycles on each TIC record, overload_tics failed two ways: QUEUE_DROPPED
read 0 at the end while the last marker counted 1, and no TIC was lost in
the read-out. Neither is an RTL fault. The measurement queue, the marker
path and the carried state did what the specification says, and the
harness read QUEUE_DROPPED too early for the check that judged it.

### Cause

We ran the case on a scratch copy of c855d45 with `$display` probes in the
read-out's TIC gate and the queue's admission, and with a note in the
records at each marker the host read. None of this is committed. The
probe's time field stays 0 in this harness, so the times below are the
host's.

- The engine takes a TIC about every 48.07 us (3,004 cycles for 24 TIC
  records and the marker), while a TIC comes every 1,000 samples (8.3 us).
  The read-out writes 75 words per TIC, and the buffer's free count fell
  by 60 to 82 words per TIC from count 72,000. It read 108 at 100,000, the
  TIC of 101,000 met the gate closed, and after that only the TICs of
  102,000, 113,000, 135,000 and 173,000 passed.
- The marker of 102,000, which counts the first lost TIC, waits behind the
  full buffer. In a 300,000-sample copy of the case it reached the host
  near count 259,900, about 1.32 ms after it entered the buffer. The
  130,000-sample case has its final QUEUE_DROPPED read at 2,900.1 us, near
  count 161,500, when the host had read the markers up to 85,000.
- The final register reads then kept the host from the queue for about
  120 us. The markers of 86,000 and 87,000 went in, the queue held 494
  words at the marker of 88,000 against an admission limit of 301, and
  that epoch was dropped and counted. The markers of 89,000 to 91,000
  carry 1, and the host read them after QUEUE_DROPPED.

So the register was right when it was read, and the comparison wanted it
to cover markers handled later. The case also no longer reaches a lost
TIC. The design did not get faster. Each buffer word now costs the engine
about 40 cycles against about 4 before the merge (8-word TIC frames of
about 30 cycles), so the frames that show a loss arrive about 1.3 ms after
the fill instead of about 0.1 ms.

    PROBE ro tic_pass t=0 count=100000 lost=0 free=108
    PROBE ro tic_lost t=0 count=101000 lost=0 free=57
    PROBE ro tic_pass t=0 count=102000 lost=1 free=60
    PROBE q marker t=0 admit=0 used=494 dropped=0
    PROBE q marker t=0 admit=1 used=209 dropped=1

The 1.44 ms bound of the design specification (Loop engine, Overload) is
taken at 43.3 cycles per buffer word (823 cycles per 19-word dump). A
buffer of TIC frames at 120 cycles each and a marker costs 38.5 cycles per
word, which gives 1.27 ms for 1,984 words, so the bound still holds. This
is derived from the loop bench's TIC figures, not measured at 188 or 221
cycles per TIC.

### Fix

- The harness notes the final QUEUE_DROPPED read of an overload case among
  the records. The comparison holds the read against the last marker read
  before it, since a marker read earlier was admitted earlier and the
  count only rises. A case that wants a lost TIC also needs that marker to
  count one, or the register was not checked.
- The comparison now judges the last marker's count too. Before, the
  limit left it out, and a marker of 103,000 changed from 7 to 6 dropped
  epochs together with QUEUE_DROPPED 6 passed the comparison of c855d45.
- overload_tics_heavy runs 24 channels of 1,023-chip codes with a TIC
  every 1,000 samples for 280,000 samples. The TICs from 96,000 on are
  lost, and the marker of 103,000 counts 7 of them before the final read
  near count 301,500. It takes 42 s of simulation and 49 s
  with the model, so it is in the release set.
- overload_tics stays a listed miss with the reason above. Its file is
  unchanged.

The new checks failed on changed inputs of the overload_tics_heavy run:
QUEUE_DROPPED read as 6 (below the marker's 7), the note of the read
removed, and the last marker's count changed from 7 to 6.

| Case | Samples | Commit | Result |
|---|---|---|---|
| overload_tics | 130,000 | c855d45 | listed miss, QUEUE_DROPPED 0 at the end against 1, no TIC lost in the read-out |
| overload_tics | 300,000 | scratch copy of c855d45 | markers of 102,000, 113,000 and 135,000 count 1, 11 and 32 lost epochs, QUEUE_DROPPED 32 |
| overload_tics | 130,000 | cd81acb | listed miss, no marker read before the final read counts a dropped epoch, no TIC lost in the read-out |
| overload_tics_heavy | 250,000 | f996d8b | pass, 7 of 7 missing TICs lost in the read-out, QUEUE_DROPPED 7 read just after the marker that counts them |
| overload_tics_heavy | 280,000 | cd81acb | pass, 17 of 36 missing TICs lost in the read-out, 7 dumps flagged, QUEUE_DROPPED 7 after 97 markers |
| overload | 240,000 | cd81acb | pass, 15 of 36 missing TICs lost in the read-out, 25 records flag 289 lost dumps, QUEUE_DROPPED 22 after 84 markers |

On cd81acb, tic_period and command_races pass, and queue_overflow is still
its listed miss (irq_n falls once). The model tests pass 301 of 301 and
the loop bench 27 of 27.

### Not checked

- The other direction of the interface rule, that a marker admitted after
  the read counts at least the value read, is not checked. The host cannot
  tell which of the markers read after the note were admitted after it.
- overload_tics_heavy ran once at each length and only on this RTL. A
  slower TIC record moves its first counted loss later, and at 250,000
  samples the margin was one marker.
- The netlist and the four-state run were not made for these cases.

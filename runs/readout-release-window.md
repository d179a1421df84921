# TIC gate in the window after a clock-loss release

## Cause

The frames of a TIC in the last nine valid samples before a stop leave the
channels only after R, because the channel stages move on valid samples
only. On the read-out of 85eb232 the TIC gate stayed closed until those
frames had been formed, so the first TIC after R was lost and counted
(QUEUE_DROPPED and the marker's lost count) although no buffer was full.
The RTL of 86c73c2 lets that TIC pass while one TIC is still owed,
provided a release sample has passed the source since. The read-out keeps
two TIC count slots and each channel two TIC latches, read in turn. The
double-stop runs below showed that two are not enough, and the RTL of
71ffc19 queues 16 TICs and orders markers and releases as barriers of one
queue (design specification, Dump read-out).

Neither read-out bench could tell the two apart. Its seeds load the buffer
so heavily that most TICs are lost behind a full buffer anyway, and it
checked only that each marker's lost count matched the TICs at the source.
No channel bench read a TIC frame whose TIC was taken while the previous
TIC frame was still unread. The channel bench keeps TICs 6,000 samples or
more apart and leaves TICs inside its read-out stall out of the comparison,
and the array bench runs its holds with ADVANCE 0 and TICs 3,000 samples or
more apart.

## Checks

- The read-out bench (tests/unit/readout/tb_release.sv) follows every TIC
  from the source to its last TIC frame. A TIC may be lost only while the
  read-out is behind. That means a TIC is owed, and since the oldest owed
  TIC passed, the buffer has had fewer than 64 free words or a stub channel
  has lost a dump. The bench allows 3 cycles of slack after the last frame,
  because the gate reopens a cycle or two after it is written. Every run
  counts the TICs that met a TIC owed from before the last release, and
  fails if there are none.
- Window runs (seeds 11 to 14) end every hold 0 to 8 valid samples after a
  TIC and place the first TIC after R 0 to 40 samples on. Holds last at
  least 512 cycles, stalls are off, one word leaves the buffer per cycle
  and dumps come every 2,000 to 4,000 samples. A window run fails if the
  buffer is ever short or a dump is lost, and if the markers differ in
  number from the TICs at the source.
- Double-stop runs (seeds 21 and 22) add one thing to the window runs. Half
  of the holds end 0 to 8 valid samples after the first TIC from the
  previous R.
- The channel's TIC latches (tests/unit/channel/tb_tic_latch.sv) are tested
  on one channel driven directly, with dumps every 40 samples. Reads are
  held from 900 to 1150, a missed command at 950 raises the overrun flag,
  and the TICs at 1000 and 1100 are both taken before the first TIC frame
  is read. Then come TICs at 1500 and 1504, with the flag raised at 1497.
  The header of each TIC frame must equal the index and flag at its TIC,
  in order, and the two TICs of each pair must differ in both.

## Runs

Every run uses the benches of commit 804d609 and the one after it. The
runs on the RTL of 85eb232 take its rtl/dump_readout.sv and rtl/channel.sv,
and its read-out bench's copy of the source stage.

| Run | RTL of 85eb232 | RTL of 86c73c2 (two latches) | RTL of 71ffc19 (queues of 16) |
|---|---|---|---|
| read-out, seeds 1 to 8 | 7 of 8 fail, 2 to 5 TICs each lost with no short buffer | pass | pass |
| read-out, window seeds 11 to 14 | fail, 294, 301, 297 and 299 TICs lost, every window TIC | pass, 294, 301, 297 and 299 window TICs all pass | pass, the same |
| read-out, double-stop seeds 21, 22 | fail (260 and 269 window TICs, none passes) | fail, 4 and 9 TICs lost with two TICs owed | pass, 396 and 402 window TICs all pass |
| channel, tb_tic_latch | fail, frames 0 and 2 carry the later TIC's header | pass, headers 1620, 1800, 2220, 2300 | pass, the same |
| tests/unit/channel/run.sh | not run | 12 passed, 7 min 21 s | 12 passed (with tb_readout's stub events one cycle earlier, below) |
| tests/unit/readout/run.sh | 1 passed, 13 failed, 78 s | 12 passed, 2 failed, 65 s | 14 passed |

The read-out of 71ffc19 takes each TIC's set of channels in the cycle of
its marker event, which is where rtl/channel.sv raises its TIC events. The
stub channels of tests/unit/channel/tb_readout.sv raised theirs a cycle
later, so that bench first failed with "0 TIC frames for 53 markers"; its
stubs now have nine stages and the event register, like the channel.

Each window run takes about 1.3 s of simulation, and tb_tic_latch takes
0.01 s after a 13 s build. The read-out lines on the RTL of 85eb232:

    FAIL TIC 2000 lost with 1 TIC(s) owed from 1000, no short buffer or lost dump since (last R 2000)
    FAIL TIC 4000 lost with 1 TIC(s) owed from 2500, no short buffer or lost dump since (last R 3988)
    seed 11: 294 holds in the window, 294 TICs met an owed TIC from before a release and 0 passed, 0 TICs lost behind

The channel on the RTL of 85eb232:

    FAIL TIC frame 0: header 00001800 (index 24, flag 0), expected 00001620 (index 22, flag 1)
    TIC frame 1: header 00001800 (index 24, flag 0)
    FAIL TIC frame 2: header 00002300 (index 35, flag 0), expected 00002220 (index 34, flag 1)
    TIC frame 3: header 00002300 (index 35, flag 0)

The window runs on the RTL of 86c73c2:

    seed 11: 294 holds, 294 release frames, 5020 dumps (0 lost), 1386 markers, 33264 TIC frames, max reports 1
    seed 11: 294 holds in the window, 294 TICs met an owed TIC from before a release and 294 passed, 0 TICs lost behind

## Double stop

The two-latch read-out of 86c73c2 owes at most two TICs. Suppose a second stop comes before the
frames of the TIC before the first stop have left the channels, and the
first TIC after the first release falls between R1 and V2. Both TICs are
then owed at R2, so the first TIC after R2 is lost and counted, although
nothing overflowed. Every loss in the double-stop runs has fewer than nine
valid samples from the first TIC to V2:

    FAIL TIC 52000 lost with 2 TIC(s) owed from 50000, no short buffer or lost dump since (last R 51982)
    (V1 50000, R1 51499, TIC 51500, V2 51502, R2 51982)

With the bench's former shortest hold of 34 cycles, losses also came with
up to 34 valid samples between R1 and V2. In those cases the first TIC's
frames had left the channels but were not yet formed at the second
release. A real hold lasts at least the four 1 us windows and 32 held
cycles, so the double-stop runs use 512 cycles. On the queues of 71ffc19
both runs pass:

    seed 21: 396 holds in the window, 396 TICs met an owed TIC from before a release and 396 passed, 0 TICs lost behind
    seed 22: 402 holds in the window, 402 TICs met an owed TIC from before a release and 402 passed, 0 TICs lost behind

## Not run

The read-out bench of these runs tested its own copy of the source stage,
not rtl/channel_array.sv itself, and the array bench does not reach the
window. The gate has since moved into rtl/tic_gate.sv, which the channel
array and both read-out benches instantiate. The top-level case clock_stop_tic_release reaches it with the real
array (runs/tic-release-idle-reset-cases.md). No run makes three stops
within nine valid samples. No coverage run was made.

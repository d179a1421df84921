# Read-out and host port bench additions

## Read-out bench

The stub channels of tests/unit/readout/tb_release.sv now keep their TIC
latches as a queue of 16, like rtl/channel.sv, and a channel can be started
and stopped at random between TICs (run_toggle). Each TIC frame carries bits
15:0 of the count of the TIC at the head of its channel's queue. The bench
adds these checks:

- A marker is followed by TIC frames from exactly the channels that took
  its TIC, and each frame must carry that TIC's latch.
- A channel fails if it takes a TIC with all 16 latches unread or reads a
  latch with none taken.
- With no_loss set, any TIC lost at the source fails. The check that a TIC
  is lost only while the read-out is behind stays as it was.
- A burst run follows every window hold with three runs of 1 to 3 valid
  samples, each with R placed so that the run holds a TIC. Four stops then
  fall within nine valid samples. The run reports how often three TICs
  became owed and fails if they never did.

run.sh keeps the stress seeds 1 to 8, the window seeds 11 to 14 and the
double-stop seeds 21 and 22, and adds these runs:

| Run | Settings |
|---|---|
| burst_31, burst_32 | window settings, burst 3, no_loss |
| starts_1 to starts_4 | stress settings, run_toggle 2000 |
| room_1, room_2 | stall_rate 0, drain_divider 1, period 1000, dumps every 20,000 to 120,000 samples, holds of 480 cycles (4 us) and more, runs after a release from one valid sample, no_loss, 8,000,000 cycles |

We dropped the room run with runs of nine valid samples or more after a
release, because the room runs above cover the same check down to one
sample.

## Host port bench

tests/unit/host/host_port_tb.sv keeps the admission and record-integrity
trials after a lone clk_sys62 reset, and adds three things:

- A monitor watches every lone clk_sys62 reset until the reader takes its
  flush. It fails if a word handed out in that time was written after the
  reset, and it keeps the least distance of such a word below the flush
  point.
- In 40 trials a frame streams through a lone reset while new epochs are
  written from two cycles after it.
- In 10 trials a quad-SPI reset and a clk_sys62 reset come up to 300 ns
  apart, either first, with or without a frame. The queue must then be
  empty, and the next epoch must be admitted and read whole.

We left out a second check that a marker before the first frame after a
reset with 417 words queued is admitted. Trial 1 of the admission trials
makes the same reset with 417 words queued and admits an epoch of 80 to
285 words.

## Runs

The runs on the RTL of e2b9a50 take its rtl/dump_readout.sv (two TIC
slots) with the new bench. The runs with two stub latches take the new
bench with TIC_LATCHES set to 2. The last column is the read-out of
f4ed9d4, which counts owed TICs in a thermometer code.

| Run | RTL of e2b9a50 | RTL of f4ed9d4, two stub latches | RTL of f4ed9d4 |
|---|---|---|---|
| room_1, room_2 | fail, 14 TICs lost at each seed with two owed and the buffer empty | fail, a channel takes a TIC with both latches unread | pass, no TIC lost, three owed 15 and 13 times |
| burst_31, burst_32 | fail, 297 and 285 TICs lost, three never owed | fail, as above | pass, three owed 153 and 144 times, at most 5 owed |
| starts_1 | pass | fail, as above | pass |
| tests/unit/readout/run.sh | not run | 18 of the 22 tb_release runs fail, every one but the window runs | 32 passed, 33 s |
| tests/unit/host/run.sh, seeds 1 to 4 | | | pass, 22,256 to 22,779 checks each, 36 s with lint, synthesis and the out-of-context run |

The first loss on the RTL of e2b9a50:

    FAIL TIC 579000 lost at the source with 2 TICs owed and 0 words in the buffer
    FAIL TIC 579000 lost with 2 TIC(s) owed from 574000, no short buffer or lost dump since (last R 579000)

The host monitor saw 208 to 239 old words per seed, the least 4 words below
the flush point (seed 1).

run.sh runs the 22 tb_release runs and the 10 barrier runs. One after
another they took 2 min 30 s, of which the 8 new tb_release runs took about
50 s and the two room runs 32 s. The runs now go to the background, as many
at a time as the machine has cores (JOBS), and are judged in order once all
have ended. A run that leaves no exit status fails, and so does one that
times out. Both benches build with `-j 0`, which cuts each build from about
20 s to 8 s. On 15 cores the whole script takes 33 s.

## Checks seen to fail

Each new check was run once on a copy with a planted fault. The read-out
faults were planted on the RTL of bafa764 and the host faults on the
current meas_queue:

| Fault | Result |
|---|---|
| stub reads its newest latch instead of its oldest | fails, "TIC frame of channel 15 reads the latch of TIC ...1500 under marker 1000" |
| stub raises the TIC events of a stopped channel | fails, "channel 17 reads a TIC latch with none taken" |
| short runs start one sample after their TIC | fails, "burst run: three TICs never owed at once" |
| meas_queue RESERVE 8 | fails, 39 checks, monitor margin 0 words |
| meas_queue writer_stage not reset by rst_link | fails, 151 old-word failures from the meeting resets on |
| meas_queue pointer block reset by rst_sys62 instead of rst_link | fails, 68 queue words differ in the meeting trials |

Four more faults in meas_queue passed every check of the host bench, so the
bench does not see them. These were link_stage, visible_stage and
acknowledge_stage with their resets tied off, and admit_marker without
link_active.

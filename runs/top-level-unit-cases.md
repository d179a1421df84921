# Top-level cases of the new units

We wrote these cases from the units' text in doc/specification.rst and
doc/interface.rst and ran them on this branch with the units merged:
time base and front-end SPI master at 91be1f8, blanker at 3e00b12, channel
cuts at f2ef137 and snapshot controller at 17a682e (commit 611c1ad). The
figures below come from those runs. `make -k test` then ran the CI set again
on 8ba3988, which adds the time base at e507b91 and the snapshot controller
at 731d172. The pin models are
tests/tb/sdram_model.h and tests/tb/frontend_model.h; the rule checks are
tests/tb/timebase_check.py, frontend_check.py and stats_check.py.

| Case | Unit | Checks | Result |
|---|---|---|---|
| timebase_captures | time base | 27 capture records from 30 event, 1PPS and host triggers against the window rules; 1PPS on its half tick | pass, 27 of 27 |
| pps_placement | time base (DR-02) | eight power-ups with random reference and ADC phases, 1PPS placed by the host from one capture | pass, spread 0.31 samples (2.55 ns) |
| timebase_reset_sys125 | time base | reset disarms the 1PPS, the time base and sequence restart, a new arm fires on the new time base | pass, 25 of 25 records |
| timebase_reset_sys62 | time base | time base and armed 1PPS run on, TB_CONTROL returns to 0 | pass |
| timebase_reset_smp | time base | counts restart under a running time base | pass |
| fe_spi | front-end SPI | frames of 1, 24 and 32 bits at H = 1 and 5 edge for edge, received words, a write ignored while a frame runs, fe_lock | pass, 7 frames |
| input_stats | blanker | three latched statistics windows against the model | pass |
| blanker_pulses | blanker, cuts | eight overload pulses with the blanker on, channels tracking, two windows | pass, every record matches |
| channel_commands | cuts | a start written into a stopped channel, a command written over an armed one | pass (release set) |
| late_update | cuts (DR-24) | the update for dump 8 held past its boundary, the next on time | pass, every record matches, OVERRUNS 1 (release set) |
| snapshot_tracking | snapshot (DR-04) | 1,024 blocks captured while 24 channels track, read back byte for byte | pass, 4,096 words, 87 refreshes inside the read |
| snapshot_reset_smp | snapshot | ended early with bit 9 after 497 blocks, those blocks read back, a new capture | pass |
| snapshot_reset_sys125 | snapshot | state 1 with bit 11 and nothing written, then a new capture | pass |
| snapshot_reset_sys62 | snapshot | the capture runs on | pass |
| snapshot_reset_qspi | snapshot | the read-back seeks again after the reset | pass |
| sdram_power_up_fast_reference | snapshot | power-up wait with the reference 20 ppm fast | listed miss, 199.996 us against 200 us |

## What the runs found

The SDRAM model first reported eight words of 4,096 wrong in every
snapshot read-back. Each was the last word of a burst that a PRECHARGE
followed. The model ended a read burst one edge too early: a PRECHARGE at
edge p keeps the word of edge p + CL - 1. We fixed the model and added both
sides of that edge to its unit test. The controller was right.

The controller waits exactly 25,000 cycles of clk_sys125 before its
PRECHARGE ALL. That is the part's 200 us only at exactly 125 MHz, so a
reference 12 ppm fast gave 199.998 us in the first snapshot run and 20 ppm
gave 199.996 us. The design specification says every controller count
meets its figure, which the text of the power-up rule does not support with
a fast reference.

The cuts make the top-level testbench about five times slower. On the
blanker's branch a case ran at 14,000 to 17,000 ADC cycles per second; with
the cut channel it runs at 2,000 to 3,300, on the loaded machine. The
suite therefore takes longer than the CI aim, and channel_commands (240 s)
and late_update (347 s) went to the release set.

## make -k test on 8ba3988

| Stage | Result |
|---|---|
| checks, lint, model-test, unit-timebase | pass (44 check tests, 245 model tests, time-base bench at six seeds with two planted faults caught) |
| synth, pack | pass; 61,823 of 83,640 LUT cells and 61,502 flip-flops (73%) |
| crossings | fail: 19 registers fed by the statistics slot RAM. After the blanker's check fix (0d3ffc0, merged in 9d0e01c), `make checks crossings` passes on the same netlist: 46 check tests, 11 clock pairs |
| tb | 27 passed, 5 failed, 1 listed miss. The five failed only on the SDRAM power-up wait, as below, and every record matched; they are listed misses from the next commit |
| four-state | pass, 135,198 checks with no unknown value |
| faults | pass, 3 of 3 caught: the sequencer constant by lint, the queue compare by the testbench (blanker_pulses received no records), the pin by check_pins |

Turning the SDRAM model on in every case made five older cases fail on the
power-up wait, because their references run 5 to 35 ppm fast (199.992 to
199.999 us). It is the same finding as sdram_power_up_fast_reference.

## Shown to fail

- The SDRAM model's unit test (tests/checks/test_pin_models.py) plants 17
  protocol and timing violations and two read-truncation sequences; with the
  tRCD check removed it reports "planted tRCD: NOT CAUGHT".
- With ``sdram_plant=trcd_ns:5`` the snapshot_reset_sys62 case fails on the
  controller's 3-cycle tRCD: "ACTIVE to READ (tRCD) 24.00 ns, the
  specification's minimum is 25.00 ns".
- flip_timebase changes one record word and moves one 1PPS edge by 1 ps;
  both fail the time-base check.
- A host that ignores the vernier spreads the 1PPS over 1.08 samples (8.98
  ns) in twelve power-ups, and pps_placement fails.
- A statistics word raised by one fails stats_check.py.

## Not run

The clock-loss cases, the search hand-off and the first access to the unit
blocks in the first cycle after each reset are not written (README, known
issues). The netlist smoke test was not run with the new probes.

Design review
=============

The plan has two sets of review findings. Each row is a fault shown with a
concrete case, the fix we made, and the test or run that would fail without
the fix. Severity is high where the fault gives wrong measurements with no
flag, medium where it loses data or locks up a port.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - A detection crossing to clk_sys62 and back started the channel up to 3
       samples apart between runs, so no dump after it matched the model.
     - Detections carry their dwell's start count and the channel starts at
       an armed count. Host starts use the same arming.
     - Armed host starts compared bit for bit in every top-level case
       (tests/cases/tb, tests/tb/compare.py), at different clock phases.
       Search hand-off: the unit bench (tests/unit/search) compares the
       detection report and the ten hand-off writes with the model, and the
       model's engine test starts the handed-off channel at its armed count
       (tests/model/test_model_search.py). At the top level
       tests/cases/tb/search_handoff.json hands a detection to a channel
       whose records match the model to carrier lock, and
       search_handoff_phases.json (release set) repeats it at three other
       clock phases with the same records and report.
   * - DR-02
     - high
     - With a coherent ADC clock every 1PPS latch saw the same sample-to-tick
       phase, so the pin edge moved up to 15.7 ns across resets.
     - Vernier over 25 ticks and a half-tick ODDRX1F output. The host places
       the edge from a capture taken after each reset, and the route of the
       Gray bits into their first synchronizer stage is bounded at 3.0 ns.
     - Placement spread over 200 reset phases in the model, 4.33 ns at most
       (tests/model/test_model_timebase.py); capture records and 1PPS pin
       edges of the RTL against the model in the unit bench
       (runs/timebase-bench.md); the route bound in scripts/pnr_report.py,
       tested on good and bad reports (tests/checks). At the top level
       pps_placement.json places the edge within 0.31 samples over eight
       power-ups. Not yet run: a routed image
       with the time base, so the routed delays are not compared between
       seeds.
   * - DR-03
     - medium
     - 100-chip secondary codes flip the pilot prompt; a 4 ms coherent sum of
       +1, -1, -1, +1 is zero.
     - Dumps never span a code period; the loop engine synchronizes to each
       pilot's secondary code and wipes it before combining.
     - Candidate-mask and pilot-agreement tests
       (tests/model/test_model_loop.py); 100-chip secondary codes tracked to
       carrier lock in the loop figures (runs/model-loop-figures.md); the
       loop-engine bench replays the model's secondary case to carrier lock
       (tests/unit/loop); secondary codes in ten top-level cases
       (tests/cases/tb).
   * - DR-04
     - medium
     - Dummy cycles sized for a register read give stale bytes when a snapshot
       read meets a refresh.
     - Snapshot and queue reads come from prefetch FIFOs in the quad-SPI
       domain.
     - Queue: drained under SCLK stalls in tests/cases/tb/host_stalls.json.
       Snapshot: the unit bench reads back captures bit for bit with
       SNAP_READ frames while the controller refreshes every 7.68 us, and
       counts any word that comes back late (tests/unit/snapshot). At the
       top level snapshot_tracking.json reads a capture back with refreshes
       inside the read while 24 channels track, and the release case
       rates_snapshot reads three stretches of the whole 32 MiB capture
       back with 272 refreshes inside the read (runs/rates.md).
   * - DR-05
     - medium
     - At 3 kHz Doppler one TIC interval in about 400 s holds two dumps of a
       channel and the next none; a record per TIC drops a prompt.
     - Dump records per dump tagged with their count, TIC records per TIC,
       queue sized for two dumps per channel per epoch.
     - Dump boundary on a TIC in tests/model/test_model_engine.py. The
       top-level cases use 4,092-chip codes, so every TIC interval holds two
       or three dumps of a channel, and every record is compared with the
       model (tests/cases/tb, for example doppler_ramp.json).
   * - DR-06
     - medium
     - After a 3 ms clock stop an unadvanced counter fired a TIC 300 samples
       after restart, tagged 3 ms early.
     - Hold set asynchronously by the loss declaration, counter and NCOs
       frozen until an armed release.
     - Unit bench tests/unit/clockloss (make clockloss-unit): count and TIC
       checked at every clk_smp edge through 79 stops per run, TICs on the
       multiples of the period after each release (runs/clock-loss.md). At
       the top level adc_stop.json, clock_stop_short.json (a TIC due in the
       gap) and clock_stop_114.json, and clock_stop_5ms.json in the release
       set, check that no TIC falls in the gap and the next one lands on the
       first multiple at or after the release (tests/tb/clockstop_check.py).
   * - DR-07
     - medium
     - A lone clk_smp reset left an asynchronous FIFO's read pointer at 4,000
       and sent stale bytes on; a clk_sys62 reset cleared update toggles.
     - Reset handshake on every crossing, FIFOs emptied on both sides,
       channels ignore updates while the loop engine is in reset.
     - tests/cases/tb/reset_smp.json, reset_sys62.json, reset_sys125.json
       and reset_qspi.json, each in mid-traffic with an access right after
       the release. Snapshot: each lone reset in mid-capture or
       mid-read-back in the unit bench (tests/unit/snapshot).
   * - DR-08
     - medium
     - A reset released on the bursty SCLK decoded the first address byte as
       the command.
     - CS_N high resets the frame logic; the domain reset is released only
       while CS_N is high.
     - tests/cases/tb/reset_qspi.json and the host-port unit bench
       (tests/unit/host/host_port_tb.sv).
   * - DR-09
     - medium
     - Waiting for the sample clock before releasing the host port left the
       status byte at "in reset" while the front end needed SPI setup.
     - Host side leaves reset on PLL lock alone; the sample domain waits for
       its clock and reports idle.
     - tests/cases/tb/power_up.json.
   * - DR-10
     - medium
     - Dump and TIC read-out, about 6,400 LUTs, was in no budget line.
     - Read-out carried in the channel estimate; utilization measured per
       unit.
     - Per-unit utilization in runs/full-image-pnr.md.
   * - DR-11
     - medium
     - Search accumulators in EBR cap the bank at about 35 hypotheses.
     - Active hypotheses in lane registers, EBR for codes and power sums.
     - 190 hypotheses in 19 lanes, derived in the design specification
       (Search bank); RTL at full size compared with the model in
       tests/unit/search; mapped size and timing in runs/ooc-units.md. At
       the top level the detection's start and end counts, the hand-off
       registers 4.5 us after the end count and the channel's start at
       DET_END + HANDOFF_DELAY equal the model (search_handoff.json, and
       search_long_code.json with a 10,230-chip code in the release set).
   * - DR-12
     - medium
     - A gap timed only to clk_smp/8 is off by up to 75 ns, so a kept
       subcarrier lock settles a cycle off.
     - Gap timed from the synchronized counter's changes; subcarrier lock
       cleared when the bound is too wide.
     - Rule in the clock-loss model, tested in
       tests/model/test_model_clockloss.py. The unit bench measures the
       advance error at random phases, worst 1.22 samples against the
       bound of 2.4 (runs/clock-loss.md). The bound exceeds a quarter
       period, so subcarrier lock is cleared at every resume.
   * - DR-13
     - medium
     - With 8-bit carrier tables a 1 ms dump already needs 31 bits; small
       tables overflow 28 bits past 9.9 ms.
     - Table amplitudes and truncation fixed in the specification; the
       largest per-sample product is 447, so 28 bits hold 300,263 samples.
     - Full-scale case at the longest code in
       tests/model/test_model_channel.py and the 16,384-chip case
       tests/cases/tb/code_limit.json.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-14
     - high
     - Shared early, late and quadrature accumulators add two pilots whose
       secondary chips differ in about half the dumps, so early and late
       cancel and the quadrature sum is at full scale.
     - Early and late kept per pilot. The quadrature-subcarrier prompt is
       formed in the loop engine from the two wiped pilot prompts, because a
       quarter-period shift of the eight-phase table is an exact factor of j.
     - Top-level cases with independent secondary codes on the two pilots
       (tests/cases/tb), and the per-pilot accumulators in
       tests/model/test_model_channel.py.
   * - DR-15
     - high
     - A clock returning at 114 MHz is counted as 120 MHz samples until the
       monitor settles, so resume advances every channel 120 samples short.
     - The whole outage is timed in clk_sys125 ticks, from the last good
       sample to the release sample, and converted with the ratio measured
       before the stop (design specification, Clock loss).
     - Unit bench: 20 us stop with the clock back at 114 MHz, advance
       error -0.14 samples (runs/clock-loss.md). At the top level
       clock_stop_114.json lands receiver time 0.80 samples from the pins'
       true time after the same stop, with code lock kept
       (runs/top-level-search-clock-commands.md).
   * - DR-16
     - high
     - A hold freezes the counter that arms actions, so an action due inside
       the gap never fires or fires late, and the release count is never
       reached.
     - The release is armed on a count that runs during the hold; actions
       passed over are cancelled and reported; the next TIC is set from the
       new count.
     - Unit bench: release on held cycles and the first TIC after it, at
       TIC periods of 1,000, 7,919 and 120,000 samples (runs/clock-loss.md).
       The loop engine cancels a start or stop armed at a skipped count
       with a stop and counts it: loop bench resume cases and skip cases at
       V, V+1, R+2 and R+3 with and across the 2^32 wrap (tests/unit/loop),
       and tests/model/test_model_resume.py. At the top level
       clock_stop_short.json has a start armed inside the gap and one
       armed 3,000 samples beyond it, and clock_stop_5ms.json (release set)
       a TIC and a start inside the gap.
   * - DR-17
     - medium
     - A 17 ns gap error is past the 16.3 ns boundary between the subcarrier
       loop's stable points, which lie half a period apart.
     - Subcarrier lock is kept only when the gap bound is below a quarter
       period, 16.3 ns.
     - Bound in tests/model/test_model_clockloss.py; the implementation's
       bound (2.4 samples) is above a quarter period, so the lock is always
       cleared. The loop engine clears it, with its indicator, at every
       interrupted dump (loop bench resume cases, tests/unit/loop).
   * - DR-18
     - high
     - Stops shorter than two monitor windows are never detected, leaving
       receiver time 1.5 us behind with no flag.
     - The synchronized sample counter's advance is compared with elapsed
       ticks all the time; a shortfall beyond crossing jitter is a loss.
     - Unit bench: 40 short stops of 2 to 32 ns per run; every stop from
       24 ns is declared, within 64 ns of the last edge. Stops up to 22.2 ns
       can pass undetected (runs/clock-loss.md).
   * - DR-19
     - medium
     - Paths between clk_sys125 and clk_sys62 were timed as synchronous,
       which nextpnr does not check between two clocks.
     - Every crossing between the two clocks goes through a synchronizer or
       handshake, as for asynchronous clocks, and a check of the routed
       report lists every path between them.
     - scripts/check_crossings.py on the full netlist in every CI run;
       routed delays of the crossings are not yet bounded.

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-20
     - high
     - A lone clk_smp reset emptied the dump buffer on both sides while the
       loop engine had read 1,206 words, part of a frame, so it took the
       next frame's words for the rest of the old one.
     - The buffer shows the reader whole frames only, and a clk_smp reset
       drops only the frame being written. A frame that meets a full buffer
       or a clk_sys62 reset is dropped whole.
     - tests/unit/channel/tb_fifo.sv (lone resets of each side in mid-frame,
       with the reader part-way through a frame) and the channel array's
       lone clk_smp reset case in tests/unit/channel/run.sh.
   * - DR-21
     - medium
     - With the SDRAM controller not built, ``sdram_dq`` was released by a
       constant 'z, which synthesis turned into an undriven output; the
       image would have driven the SDRAM data lines.
     - Each data pad was a BB buffer with its tristate control held high.
       The SDRAM controller now drives the pads (rtl/ecp5/sdram_data_pad.v)
       only in write bursts.
     - The netlist smoke test (make netlist-smoke) failed on the earlier
       netlist, whose harness then required every SDRAM pin idle. The
       harness now fails when ``sdram_dq`` is driven while ``sdram_cs_n`` is
       high, and the four-state run requires a known enable on every DQ pad.
   * - DR-22
     - medium
     - The listed cuts touch only the latch and message bits, so the array
       stays well above the flip-flop budget and the image lands at a
       density where few seeds route.
     - The cuts were made (one update slot, starts written into the stopped
       channel, the advance message) and measured. The array then took about
       2,110 LUT cells and 2,350 flip-flops per channel against the budget's
       1,550 and 1,900, so the budget was not met. The loop engine now
       carries each channel's oscillator state forward, and the TIC latch and
       the cycle counters have left the channel (runs/ooc-units.md, Carried
       oscillator state).
     - Per-channel figures of the array before and after the cuts in
       runs/ooc-units.md. The full image at this size on four seeds is not
       run yet.
   * - DR-23
     - low
     - The planned sign fold was counted at one LUT per accumulator bit,
       448 per channel, but above the operand's 11 bits the operand is sign
       extension, so the fold saves about 11 LUTs per accumulator.
     - The sign and the subcarrier's real and imaginary swap are applied in
       the accumulators' own carry cells (rtl/ecp5/signed_adder_29.v), and
       the swap moves ahead of the subcarrier adders.
     - Per-channel breakdown before and after in runs/ooc-units.md; every
       testbench case compares the accumulators with the model.
   * - DR-24
     - high
     - With one update slot, an update that arrives after its boundary and
       is held for the next one keeps the slot full, so every later update
       misses too and the loops run a dump late.
     - A late update is dropped and counted at once, and the slot stays
       empty for the next one. An update's words are invalid until its
       last word (design specification, Start, stop and updates).
     - Model tests of a late update followed by one in time
       (tests/model/test_model_channel.py) and the channel bench's late
       update (tests/unit/channel). A top-level case with one update delayed
       past its boundary is not written yet.
   * - DR-25
     - medium
     - Cycle counters narrower than two of the longest dumps alias when the
       loop engine misses a dump, for example 56,777 subcarrier cycles read
       as -8,759 by a 16-bit count.
     - The channel keeps no cycle counters. The loop engine counts the wraps
       on 32 bits from the anchor it carries for each channel, moved to every
       dump boundary it sees, so a missed dump only makes the distance from
       the anchor two dumps long, which its 21-bit distance holds. A missed
       dump at whose boundary an update was applied still leaves the carried
       state wrong (design specification, Carried oscillator state).
     - Every TIC record of every testbench case is compared bit for bit with
       the model, whose records are the same as before the change. The loop
       engine's unit bench sends random applied flags and compares every TIC
       record with the model. Two model tests drop one dump frame before the
       carried state sees it: without an update at its boundary every later
       TIC state is unchanged, with one it is wrong
       (tests/model/test_model_carried.py). No testbench case misses a dump,
       because the model never drops a frame at a full latch.
   * - DR-26
     - high
     - A start written into a stopped channel's oscillator registers and
       armed beyond a clock stop would be moved by the clock-loss advance.
     - An advance moves only a running channel. A stopped channel, and one
       waiting on an armed start, ignore it (design specification,
       Advances). The engine does not re-arm a start whose count the loss
       skipped, because its start values describe the signal at that count.
       It cancels the start with a stop and counts an overrun, and a start
       armed at or after R + 3 fires as armed (design specification, Resume
       in the loop engine).
     - Model tests of an advance sent to a stopped and to a waiting channel,
       and of a start inside the gap and one at R + 3
       (tests/model/test_model_resume.py); the loop bench's resume cases
       (tests/unit/loop). The top-level clock-stop case with starts armed
       inside and beyond the gap is not written yet.
   * - DR-27
     - medium
     - A lone clk_smp reset in mid-sweep cleared the bank's sequence number
       with its state, so STATUS read state 0 with number 0 and a host
       waiting for its sweep's final state never saw it. In the first
       clk_sys62 cycle after the reset STATUS could still read the sweeping
       state, because the report crossing's source side was in reset.
     - The sample domain's copy of the number and the source side of the
       report crossing are reset only with the whole chip, so STATUS reads
       idle with the ended sweep's number from the end of the reset (design
       specification, Search bank, Commands and resets).
     - tests/cases/tb/search_reset_smp.json (STATUS 500 samples after the
       reset, then a second sweep from the kept registers), the search unit
       bench's reset_smp case (STATUS in the first clk_sys62 cycle after the
       reset) and the model test of the reset
       (tests/model/test_model_search.py).
   * - DR-28
     - high
     - A lone clk_sys62 reset restarted the bank's START counter while the
       sample domain went on sending its last report. After a sweep
       numbered 1 had ended detected, the next START was numbered 1 again,
       so STATUS read 00000013 (detected, sequence 1) as the new sweep's
       result, and once HANDOFF[8] was set the old detection was handed off
       to the new channel. Right after the START, STATUS also showed state 0
       under the new number, which a host reads as a sweep ended by a
       clk_smp reset.
     - The START counter and the destination side of the report crossing
       take the whole-chip reset of clk_sys62 (rst_sys62_config), so the
       next START takes the next number and STATUS shows the last report
       from the first read after the reset. The flag that a START has been
       written since the reset still clears, so no detection from before it
       is handed off. The sample domain takes a new number together with
       the new sweep's first state (design specification, Search bank,
       Commands and resets).
     - The search unit bench's reset_sys62 case (STATUS in the first
       clk_sys62 cycle after the reset, 64 reads back to back after the
       next START, no hand-off writes after the reset) and the model test
       of the reset (tests/model/test_model_search.py). No top-level case
       has a search sweep across a clk_sys62 reset.

Review of the channel change
----------------------------

The channel change (update slot, starts written into the stopped channel,
advance message) was reviewed by one reader who had only the requirements
and the changed specifications. The reader recomputed every stated bound
and found them correct, and reported the 15 faults below. Where the RTL
already did the right thing and the text was unclear, we fixed the text.
The rows say which faults the loop engine's resume has since decided and
which stay open.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - high
     - An update that reaches a channel while its advance waits empties the
       slot, so the advance never fires and the channel stays 204.6 chips
       behind after a 20 us stop.
     - No RTL change. The channel decides at the first word, from the
       header, whether an advance waits, and then leaves the slot alone and
       counts the update or second advance as an overrun (``slot_refuse`` in
       rtl/channel.sv). The design specification now says so, and the
       interface's meeting requests list the case.
     - Channel bench seed 1 (tests/unit/channel): an update that arrives
       while an advance waits is refused, and the advance fires as in the
       model. With the slot written regardless, the seed fails at frame 15.
       Model test ``test_advance_and_updates_share_the_slot``.
   * - CR-2
     - high
     - An advance crosses whole code periods without a boundary, so after a
       5.3 ms stop the secondary indices are five behind and the pilot
       prompts flip sign.
     - Decided. The engine restarts the secondary search of every pilot
       that has one at the interrupted dump. It knows the whole code
       periods of the advance but not the code phase at A-1, so it cannot
       count the last epoch (design specification, Resume in the loop
       engine).
     - Loop bench resume cases and the clock_stop model case
       (tests/unit/loop), with pilots of 2 to 100 secondary chips; model
       test tests/model/test_model_resume.py.
   * - CR-3
     - high
     - Lock flags cleared at a resume come back at the next dump, so a
       subcarrier settled half a period off reports lock.
     - Decided. Both indicators restart from zero with the flags, and the
       subcarrier word follows the code until both pilots are synchronized
       again, because the secondary search restarts (CR-2). Subcarrier lock
       returns only when its indicator passes T_SUB again.
     - Loop bench resume cases (records and SUB_LI, CARR_LI reads against
       the model). No case shows the lock regained on a live signal at the
       top level.
   * - CR-4
     - high
     - The ratio measured over 2^17 ticks is off by up to 8 x 10^-6, so a 10
       ms stop is converted up to 9.6 samples wrong, far outside one sample.
     - Open. A longer baseline for the ratio is a change of the clock
       monitor, and the longest outage that resumes to one sample is not
       stated yet.
     - None yet. The 20 us stop of the clock-loss bench is off by 0.14
       samples (runs/clock-loss.md).
   * - CR-5
     - medium
     - A held count can match A-3 and fire a command on frozen oscillators,
       and a command whose A-3 the jump skips stays armed for 2^32 samples.
     - The compare and its two register stages already step only on valid
       samples, so held samples never match and a match in flight waits
       through the hold. The design specification now says so, and gives
       the skipped range as V+1 to R+2. The loop engine's resume cancels
       every command armed from V+1 to R+2 with a stop. The model's channel now does what the channel does: a
       command at V+1 to V+3 acts ADVANCE samples late, one at V+4 to R+2
       never.
     - Channel bench (tests/unit/channel) with held cycles carrying A-3 in
       front of every start and stop. With the compare running on held
       cycles all three seeds fail at their first frame. No case covers a
       skipped A-3.
   * - CR-6
     - medium
     - The loop engine takes starts and stops at a frame that a stopped
       channel never writes, so STATE keeps its running and lock bits, and
       a passed second command leaves the engine and channel disagreeing.
     - Partly. STATE bits 0 to 5 also need the channel's own running flag,
       synchronized into clk_sys62, so they clear when a stop takes effect
       in the channel, the host's or the one armed at a clock-loss release.
       A TIC frame of a channel that the loop engine counts as stopped
       writes no record, because the carried state no longer follows it.
       The interface says that a passed command leaves the armed one armed,
       as the channel does. Open: the loop engine still takes a passed
       start or stop that the channel ignored, and event frames from the
       channel would change the dump buffer and the loop engine.
     - Loop bench reset case (tests/unit/loop): STATE of a channel whose
       flag is cleared, and TIC frames after a reset. With the flag left
       out of STATE, or TIC records written for a stopped channel, seed 7
       fails. The channel array bench checks each synchronized flag
       against its channel. Top-level cases reset_sys62_running (TIC
       records of a channel running on after a lone clk_sys62 reset) and
       state_after_stop (STATE after a host stop and after the stop armed
       at a release), which failed on the design before the fix.
   * - CR-7
     - medium
     - A half-cycle update that arrives late is dropped, but the loop engine
       treats the later dumps as stepped, so the carrier stays half a cycle
       off.
     - Open. Confirming the step needs a bit in each frame and a change of
       the loop engine. The resume makes it worse: the advance is computed
       from the engine's words, so a dropped update also puts the advance
       off, with no flag (design specification, Resume in the loop engine).
     - None yet.
   * - CR-8
     - medium
     - An advance whose count passes in the queue behind the crossing is
       only counted as an overrun, and the channel needs a host restart.
     - Decided. The advance is armed 2^16 samples (0.55 ms) after the
       interrupted dump's boundary, above the engine's worst backlog of one
       dump per channel (322 us), so it passes only if the engine falls
       further behind, as it does under overload (design specification,
       Overload). There is no retry. A passed advance is counted as an
       overrun, and the channel tracks on behind until it is restarted.
     - None. No case delays the engine past 2^16 samples.
   * - CR-9
     - medium
     - A clk_sys62 reset during a message could clear the words still to go
       out, so a start with zero words would be armed.
     - No RTL change. The crossing copies the message into clk_smp
       registers at the handshake, and the word sequence is reset by
       clk_smp alone, so a message whose words have started is finished
       from the copy. The crossings table now says so.
     - Crossing bench (tests/unit/channel/tb_xing.sv): a clk_sys62 reset
       after the first word still gives the whole message with its words.
       Also the channel array bench's lone clk_sys62 reset in mid-traffic.
   * - CR-10
     - medium
     - With a TIC period longer than a dump, an epoch holds more records
       than the admission reserves, up to 26,595 words at 10 Hz TICs.
     - Open. A limit on TIC_PERIOD or an admission computed from it is a
       change of the measurement queue.
     - None yet.
   * - CR-11
     - low
     - An update from the old run that arrives late can land in dump 1 or 2
       of a restarted channel.
     - Open, not changed by the resume. It needs the loop engine to drop
       frames of the old run, or a run bit in updates and frames.
     - None yet.
   * - CR-12
     - low
     - STATE already shows running during a restart, so a host can rewrite
       the start registers before the message is built, and a write between
       the message and the begin of the run gives the channel one set and
       the loop engine another.
     - The register block holds a channel's start registers from its CMD
       write until the loop engine has read them, a stop's until its
       message is sent and a start's until its run begins. It refuses
       writes to them meanwhile and refuses a CMD that follows a refused
       write, so no command takes a mixed set. STATE bit 6 shows the hold,
       bit 7 a refused write, and CMD_REFUSED counts both. The model refuses
       the same writes, and CdLi starts from the T_LOSS in force when the run
       begins.
     - Loop-engine bench, commands case (tests/unit/loop, seeds 14 and 15):
       writes and commands that meet a pending start, a write in the bus
       access right after a CMD, a restart whose ARM write is refused. With
       the refusal removed from the register block the case fails. Model
       tests in tests/model/test_model_commands.py. A write in the cycles
       around the begin of a run is not timed by any bench.
   * - CR-13
     - low
     - The 48-bit count wraps after 27.1 days, and an unbounded compare
       then marks a start passed.
     - Partly. The crossing and the channels compare bits 31:0 as a modular
       difference, so the wrap changes none of their judgements, and the
       design specification now says so. TIC placement across the wrap and
       the loop engine's compare are open.
     - None yet for the 48-bit wrap. The array bench wraps the 32-bit count
       (seed 2).
   * - CR-14
     - low
     - After a lone reset of one side, the toggles of the update crossing
       disagree and a held message is sent again.
     - No RTL change. A reset of either side resets both ends of the
       handshake together through a reset synchronizer, so the toggles
       agree and a message not yet copied is dropped. The crossings table
       now says so.
     - Crossing bench (tests/unit/channel/tb_xing.sv): a lone reset of
       each side with both toggles at 1 sends nothing, and the first message
       after it goes through. With each side reset alone, the bench counts
       a replayed message after both resets (6 failures).
   * - CR-15
     - low
     - With no minimum dump length, a 751-sample dump and a 1 ms loop lag
       alias the 8-bit in-time window, and a late update is held 98 dumps.
     - Open. A minimum dump length of 1 ms matches the loop engine's cycle
       budget, but the testbench cases use shorter dumps, so the rule is
       not written yet.
     - None yet.
   * - CR-16
     - medium
     - When the loop engine falls behind, a dump boundary that finds the
       channel's latch unread loses its dump with no flag, and a TIC that
       comes while the previous TIC's frames are still in the channels is
       dropped with its marker, so the host cannot tell a loss from a gap.
     - A lost dump sets flag [7] in the channel's next dump record, and the
       dump index shows how many were lost. A lost TIC is counted in the
       read-out, the marker of the next TIC carries the count, and the
       queue adds it to QUEUE_DROPPED and the marker's dropped field and
       sets the overflow bit. The count is taken as the next TIC passes the
       gate, not when its marker leaves, so a TIC lost while a marker waits
       is not counted before it.
     - Channel bench with a read-out stall over three boundaries (two dumps
       lost, the next flags them); without the flag the case fails at frame
       10. Read-out bench (tests/unit/channel/tb_readout.sv) with its buffer
       held full over nine TICs; counting at the marker's send fails it, and
       so does a marker without the count. Host bench: lost TICs on admitted
       and dropped markers. No top-level case overloads the loop engine.

The reader also listed ambiguities. The RTL decides these, and the
specifications now state them:

- Cc at an update boundary takes the wrap of θ plus the new word alone.
- An update whose last word arrives with the last sample of the dump before
  its target is in time, and one that arrives with the boundary is late.
- Dump 0 ends at the N-th boundary, and start word 4 carries N-1.
- Held samples are not processed at all. Blanked samples are valid and are
  not counted as invalid.
- The first word of a start drops a waiting advance without counting it
  (channel bench seed 3).
- The delay line shifts only on samples of a running channel.
- Overruns are held in the channel until its next frame and counted by the
  loop engine from flag [5]. STATE follows the loop engine, and bits 0 to
  5 also the channel's own running flag.
- The passed-count judgement is a 32-bit modular difference.
- CMD values 0 and 3 are ignored.

Left open: the outage bound for stops shorter than the detection time,
and TIC placement after a TIC_PERIOD change. The discarded dumps at a
resume are now specified (design specification, Resume in the loop
engine). The slot holds eight 32-bit words, and its flip-flops are in the
per-channel figures of runs/ooc-units.md.

Review of the release frame
---------------------------

The clock-loss release became a frame of the dump stream, and the same
round gated STATE with each channel's running flag and took the queue's
reset flush at once. One reader who had no part in the change reviewed it
from the requirements and the changed specifications, worked the cases
through the RTL with a bench of the read-out and 24 stub channels, and
reported the four faults below. Back-to-back stops, stops during a TIC's
read-out, in overload and inside the report queue's hold-back, lone
resets, commands armed at V to R + 3, and the count wraps gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RF-1
     - medium
     - Eight channels of 64-chip codes fill the dump buffer (design
       specification, Overload), a 20 us clock stop comes, and stopped
       channel 9 has a host start armed at V + 50. The release frame waits
       behind about 100 frames and is served about 1 ms after R, so its
       cancelling stop, armed at R + 65536, is marked passed. The channel
       keeps the start armed while the engine counts it stopped, and the
       start fires 2^32 samples later. A start armed at V + 1 to V + 3 has
       already fired at R and runs on.
     - The cancelling stop is armed at R + 2^18 (2.18 ms). That is above the
       1.46 ms a frame can wait in a full dump buffer plus the release over
       24 channels, with 0.70 ms left for host commands (design
       specification, Resume in the loop engine). The advance keeps its
       2^16 (CR-8).
     - Model test tests/model/test_model_resume.py: the stop reaches the
       channel 175,375 samples after R and is not passed, and it fails with
       the stop at R + 65536. The loop bench's resume and skip cases
       compare the stop's count (seven fail at R + 65536). The top-level
       case state_after_stop reads channel 5 still running between R + 2^16
       and R + 2^18 and stopped after R + 2^18 (runs/release-cancel-stop.md).
       No top-level case overloads the engine across a release.
   * - RF-2
     - medium
     - With TIC frames delayed (a TIC in the last 9 valid samples before V,
       or a stalled buffer), the gate reopened 4 cycles after the last TIC
       frame was sent, and a TIC that reached the source 2 cycles later
       rewrote the TIC count before that frame's words 1 and 2 were formed.
       With V = 295,000 on a TIC and ADVANCE = 859, the TIC frame of
       channel 1 carried 296,000 under the marker of 295,000, with no flag.
     - The gate reopens only once the words of the last TIC frame have been
       formed, 10 cycles after its send. The design specification (Dump
       read-out) now says so.
     - Read-out bench (tests/unit/readout), seeds 1 to 8 of 2,000,000
       cycles with random holds, releases and buffer stalls. Every TIC
       frame must carry its marker's count and come from a channel not yet
       seen under that marker. All eight pass. On the read-out of 4a4f531,
       before the fix, seeds 1, 2 and 4 to 8 fail, seed 4 first at channel
       1's TIC frame of 296,000.
   * - RF-3
     - low
     - V and R are both TICs, and a TIC falls in the last nine valid
       samples before V. Its TIC frames move on valid samples only, so they
       leave the channels after R + 8 and take about 150 cycles, and the
       TIC at R meets a closed gate. It is lost and counted, so
       QUEUE_DROPPED and the overflow bit report a loss although no buffer
       overflowed, and that epoch has no TIC records.
     - After a release the gate lets TICs in while earlier TICs are owed,
       up to 16. The channels' TIC latches and the read-out's TIC counts,
       lost counts and TIC sets are queues of 16, and markers and releases
       leave in the order of their events as barriers of one queue, each
       dump tagged with the barriers before it (design specification, Dump
       read-out). A second latch alone was tried first and still lost the
       TIC after a second stop within nine valid samples of R.
     - Top-level case clock_stop_tic_release: five stops 0 to 8 samples
       after a TIC, the next TIC 3 to 35 samples after R, no TIC lost; on
       85eb232 all five are lost. Read-out bench window runs (seeds 11 to
       14) and double-stop runs (21, 22) with no TIC lost unless the buffer
       was short; on the old read-out every window run fails, and the
       two-latch read-out fails the double-stop runs. Channel bench
       tb_tic_latch reads two TICs taken before the first frame and fails
       on one latch (runs/readout-release-window.md).
   * - RF-4
     - low
     - A CMD stop written as a release over 24 running channels begins
       waits for the release program, about 1,750 cycles and about 130
       more for each start it begins, so bit 6 of STATE clears up to about
       100 us after the write, against the 40 us that the interface gave.
     - The interface specification (Channel registers) now gives the
       figure with a release included.
     - None. The figures are estimates from the cycle budget.

Review of the TIC queues and the queue restart
----------------------------------------------

The read-out's TIC gate after a release (RF-3) and the measurement queue's
restart after a lone clk_sys62 reset were changed together. Two readers
with no part in the change reviewed it from the requirements and the
changed specifications, the first the two-latch read-out and the queue,
the second the barrier queue that replaced the latches. Both worked the
cases through the RTL with benches of the read-out and 24 stub channels
and of the host port. Same-cycle marker, release and dump events, TICs no
channel took, channels started and stopped between owed TICs, chained
holds with up to 11 TICs owed, 16 owed and the 17th, buffer stalls with
owed TICs, clk_smp resets inside runs and holds, the 6-bit barrier tags,
a QUEUE_READ shifting out a record across the reset at 50 MHz, a second
lone reset while the first flush is pending, acknowledged or settling,
and a quad-SPI reset meeting a clk_sys62 reset gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TQ-1
     - low
     - Two latches per channel. A TIC falls in the last nine valid
       samples before stop 1, the clock runs fewer than nine valid samples
       after R1 with a TIC among them and stops again, and both TICs wait
       in the stages through hold 2. The TIC on R2 meets two owed TICs and
       is lost with the buffer empty. The real monitor lets the clock stop
       again 1 to 3 samples after a release. The claim that the next stop
       comes only after the monitor has re-armed was wrong, because the
       re-arm delays only the detection.
     - Queues of 16 and the barrier scheduler (RF-3). At most nine TICs
       wait in the stages, and the limit of 12 waiting release reports
       keeps the owed TICs to 13.
     - Read-out bench double-stop runs (seeds 21, 22) and barrier bench
       chained holds (up to 11 owed, no TIC lost with room in the buffer).
       The two-latch read-out fails both.
   * - TQ-2
     - low
     - The host bench still expected the marker before the first frame
       after a lone reset to be dropped, so it failed on the mended queue
       at every seed.
     - That case now expects the marker admitted, with QUEUE_DROPPED 0.
     - Host bench, seeds 1 to 4 (tests/unit/host).
   * - TQ-3
     - low
     - Out of context the read-out alone lost 8 to 22 MHz on a new path
       from the scheduler's done condition through the owed counter's
       carry chain into the gate.
     - The owed TICs are a thermometer code and the gate takes a finished
       TIC one cycle late, so the gate opens 11 cycles after the last TIC
       frame.
     - Channel array out of context (runs/ooc-units.md).
   * - TQ-4
     - low
     - The specifications gave about 150 cycles after R for the frames of
       a TIC held through a stop (24 dumps ahead of its marker take it to
       about 560), kept the overwritten latch as the gate's reason, gave
       no release exception in Overload, and said a QUEUE_READ across the
       reset shifts out zero words, where new records follow once a marker
       is admitted.
     - The design specification (Dump read-out, Overload, Release) and the
       interface specification (Order, Lone clk_sys62 reset) now say so.
     - None, text only.

# chorus-gnss wideband AltBOC tracking engine

This is the production image of our 24-channel wideband AltBOC tracking
engine for the LFE5U-85F-8BG381. Complex 4-bit samples arrive at 120 MS/s on
four LVDS DDR lanes on the left edge, pass a pulse blanker, and fan out to 24
tracking channels and a parallel code-phase search bank. Every carrier, code
and subcarrier loop closes in a time-shared loop engine. A host reads dump
and TIC records from a measurement queue over a quad-SPI port on the right
edge, and reads raw snapshots back from a 32 MiB SDR SDRAM through the same
port. A time base on the 10 MHz reference drives 1PPS and tags events, and a
clock monitor holds the sample domain while the front end stops its clock.
There is no processor in the FPGA.

Each channel wipes off the carrier on two multipliers, each forming two
products at once, removes the eight-phase complex subcarrier of each
sideband, and correlates four code memories of up to 16,384 chips (data and
pilot of E5a and E5b) in 16 accumulators of 28 bits. The loop engine
synchronizes to each pilot's secondary code, runs a PLL (FLL-assisted
during pull-in), a DLL and an SLL with carrier aiding, keeps the lock
indicators of the reference thesis's Figure 8-16, and rejects the false lock
point half a subcarrier period away by comparing the code and subcarrier
delays. It also carries each channel's oscillator state for the TIC records
and resumes every channel after a stop of the ADC clock. The search bank tests 190 half-chip delays of
one code at once, bin after bin, and hands a detection to a channel that
starts at an armed sample count.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | units, clocks, crossings, resets, numeric rules shared by RTL and model, derivations |
| doc/interface.rst | pins, quad-SPI protocol, registers, record formats, outcomes when requests meet |
| doc/pins.rst | pin and bank plan; constraints/pins.lpf is frozen |
| doc/io_timing.rst | timing budgets of the external interfaces, assumed figures marked |
| doc/floorplan.rst | placement regions of the channels, the capture and the system units, and how they are sized |
| doc/design_review.rst | review findings, fixes and the tests or runs that cover them |
| runs/ | run records: full-image place and route, units out of context, unit benches, top-level cases, clock loss and resume, overload, full-length rates, testbench speed, floorplan regions, model loop and acquisition figures, coverage, netlist smoke test, four-state run |

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL; rtl/ecp5/ holds the thin Verilog wrappers around device primitives and the hand-built carry chains |
| constraints/ | frozen pin file and clock constraints |
| model/ | bit-exact Python model (numpy, integer arithmetic), signal generator, loop performance runs |
| tests/model/ | model unit tests |
| tests/tb/ | top-level Verilator testbench against the model, with SDRAM, front-end and event pin models; also run on the synthesized netlist |
| tests/four_state/ | four-state run of the RTL in Icarus Verilog after reset |
| tests/unit/ | unit benches of the channel, dump read-out, loop engine, host port, blanker, search bank, snapshot unit, time base and clock-loss hold |
| tests/checks/ | tests of the project's own checks |
| tests/cases/ | case definitions written by the project |
| tests/faults/ | table of planted faults |
| scripts/, flow/ | checks, synthesis, floorplan generator, place and route, planted faults |

## Build and test

The test command, which CI runs through `.ci/run`:

    make test

It runs three lanes side by side. The synthesis lane synthesizes the whole
design with `synth_ecp5 -nowidelut`, checks every clock crossing in the
netlist and packs it with `nextpnr-ecp5 --pack-only` for the LFE5U-85F
CABGA381 speed 8. The testbench lane builds the top-level testbench, runs
its CI cases against the model and then the planted faults. The short lane
checks the frozen pinout, the clock constraints and every document under
doc/ (docutils), runs the tests of the project's own checks, lints all RTL
with Verilator, runs the model tests and the time-base and clock-loss unit
benches, and runs the RTL in Icarus from power-up to check that no control
output is unknown after its reset. `.ci/run` installs the Debian and Python
packages it uses; yosys (with read_slang), nextpnr-ecp5, ecppack,
Verilator, Icarus Verilog and the Trellis database come with the machine
image, and the run fails if one is missing.

Full-size runs, outside CI:

    make release        # test, unit benches, netlist smoke test, place and route, units out of context, coverage, rates
    make unit           # unit benches of the channel array, dump read-out, loop engine, host port, blanker, search bank, snapshot unit
    make rates          # the whole 32 MiB snapshot with 24 channels tracking, and 24 channels of measurements at 1 ms
    make pnr            # the full image, four seeds side by side, one committed; FLOORPLAN=1 binds the regions
    make ooc            # each unit alone, a third above its clock
    make netlist-smoke  # testbench cases on the synthesized netlist
    make coverage       # line coverage of the testbench, CI and long cases

Results go to `build/`, which is never committed. A stage reruns when the
content of its inputs changes or an output is missing.

## Status

Test figures come from `.ci/run`, which calls `make test`, on a clean
clone of commit a0d723f with an empty HOME: the 129 tests of the project's
own checks, lint, 310 model tests, the time-base and clock-loss unit
benches, synthesis, the crossing check, packing, 51 testbench cases passed
with overload_tics a listed miss (known issue 1), the four-state run and
the 3 planted faults, in 5.8 minutes on the 15-core machine. `make unit`
passes on the same RTL: channel benches 12 of 12, dump read-out 32 runs,
host port at four seeds, loop engine 31 tests, blanker at four seeds with
its planted flag, search bank 7 of 7, snapshot unit 2,317 checks. Line
coverage and the netlist smoke test come from commit c855d45
(runs/coverage.md, runs/netlist-smoke.md). Place and route figures name their run in
runs/full-image-pnr.md and its commit; other rows name their run record and
commit.

### Met

- Every pin of the frozen pinout has its ball, bank and I/O standard, and a
  hash check fails on any change to the pin file (doc/pins.rst). Every unit
  drives its pins: sample lanes, quad-SPI, SDRAM, 1PPS, event inputs,
  front-end SPI and gain.
- Every unit of the design is built at full size and joined to the top
  level: 24 channels, the loop engine, the search bank, the SDRAM snapshot
  controller, the pulse blanker and input statistics, the time base with
  1PPS and event capture, the clock monitor with hold and resume, the
  front-end SPI master and the host port.
- The top-level testbench compares every dump and TIC record, register
  read-backs and the queue's dropped-epoch count with the model bit for bit
  in the CI cases: Doppler ramps, noise, host-port stalls, a 16,384-chip
  code, power-up with no ADC clock, each lone domain reset in mid-traffic
  with an access right after it, the lock sequence to carrier lock, queue
  overflow with irq_n, lane slips, start-register races and overload. Six
  of them flip a record, a register read, a dropped count, a time-base
  record, an acquisition read or a clock-stop read, and must fail, and do.
- Search bank at the top level: a 2,046-chip signal is detected, handed to
  a channel as a start armed at an exact sample count, and the channel
  reaches carrier lock in the same case, every record, report register and
  hand-off register equal to the model (search_handoff); a noise-only sweep
  ends with no detection and the model's peak (search_noise); a sweep runs
  on across a quad-SPI reset, and a sweep ended by a lone clk_smp reset
  reports its own number and the sweep restarted after it equals the model
  (search_reset_smp). The search unit bench checks that no report from
  before a lone clk_sys62 reset is taken for a new sweep or handed off. A
  10,230-chip detection and the hand-off at three other clock phases
  (DR-01) pass in the release set (runs/top-level-search-clock-commands.md).
- Clock loss at the top level: a stop of the ADC clock is declared within
  64 ns of its last edge (the requirement allows 10 us), the sample domain
  is held, 1PPS runs on from the reference, and the loop engine resumes
  every channel without a host reload. It cancels commands whose count the
  stop skipped, advances each tracking channel by the outage and discards
  the interrupted dump (runs/loop-resume.md). The release is a frame of
  the dump stream, so the engine serves it after every frame of the samples
  before the stop, and a start that fired before the stop but sent no frame
  yet resumes with its advance (runs/release-order.md). clock_stop_tic,
  clock_stop_boundary and clock_stop_fresh_start check that every TIC
  record after such a stop equals the channel's own oscillator state, and
  failed on the design before that change. clock_stop_tic_release stops
  the clock five times 0 to 8 samples after a TIC, with the next TIC 3 to
  35 samples after R, and finds a marker for every TIC made and no epoch
  dropped; on commit 85eb232 the five TICs after the releases were lost
  (runs/tic-release-idle-reset-cases.md, runs/readout-release-window.md).
  The read-out bench loses no TIC with four stops within nine valid
  samples and up to five TICs owed, and every TIC frame reads the latch of
  its own TIC while channels start and stop between TICs
  (runs/readout-host-bench-additions.md).
  The cases clock_stop_short
  (1.5 us, a TIC and a start due in the gap, DR-26), clock_stop_114 (20 us,
  the clock back at 114 MHz before it settles, code lock kept) and adc_stop
  pass in CI, and clock_stop_5ms (code lock kept, carrier lock regained by
  four channels) in the release set. After the 5 ms stop, receiver time at
  the release lies 3.0 samples from the pins' true time, inside the
  specification's bound of 12.0.
- Host commands: a CMD takes the start registers as one set. Writes to a
  pending channel's start registers and a CMD over a refused write are
  refused, shown in STATE bits 6 and 7 and counted in CMD_REFUSED
  (command_races, review finding CR-12).
- Overload: a dump lost at an unread latch sets flag [7] in the channel's
  next record, and a TIC lost in the read-out is counted by the next marker
  and in QUEUE_DROPPED. The loop engine never stops under overload; it
  handles frames back to back (overload, runs/loop-overload.md). A
  QUEUE_DROPPED read clears nothing, so a late read loses no drop. After a
  lone clk_sys62 reset with 307 words queued and the host idle past two
  TICs, both epochs are admitted whole (queue_reset_idle_host); the host
  unit bench shows a record being shifted out across the reset intact
  while the writer fills the queue behind it. No word that the port hands
  out after such a reset has been rewritten, also while new epochs are
  written at once or a quad-SPI reset comes up to 300 ns from it.
- False lock: the loop engine compares the code and subcarrier delays and
  slews a subcarrier that settled half a period off. From 200 starts half a
  period off at each of 35, 40 and 45 dB-Hz none declared a false carrier
  lock (95% bound 1.5%), against 56 of 56 before. Carrier lock holds at 35
  dB-Hz in 99.3% of the dumps at 6.9° rms (6.1° thermal theory); lock time
  from a true start is 28 ms median at 40 dB-Hz (runs/model-loop-figures.md,
  model of commit 2200ca0).
- Rates, from `make rates` on commit ef2d135: the whole 32 MiB snapshot
  (0.2796 s) was written at 120.00 MB/s sustained while 24 channels
  tracked, with no SDRAM rule violation, and three stretches (12,288 words)
  read back bit-exact; 24 channels at 1 ms fill the queue at 1.836 MB/s
  (7.3% of the port's 25 MB/s) with no epoch dropped (runs/rates.md).
- Acquisition model figures: detection and false alarm at 40 and 45 dB-Hz
  for 1 to 16 dwells of 10,230 and 16,384 chips, the sweep times over the
  specification's Doppler range, and the loss against theory step by step
  (runs/model-loop-figures.md, Search bank).
- Out of context every unit meets its aim a third above its clock except
  the channel array (known issue 3): loop engine 89.52, 89.13 and 89.25
  MHz at seeds 1 to 3 on commit 3c8e609 (83), blanker 169.7 MHz
  (160), snapshot 174.5 MHz on clk_sys125 (167), time base 177.8 MHz
  (167), front-end SPI 190.8 MHz (83), clock monitor 178.8 MHz (167),
  sample-domain hold 252.2 MHz on the RTL of fd30bcc (160), one channel 203.4 MHz (160), search
  bank 168.24 MHz at seed 1, though seed 2 gives 159.44 and seed 3 174.76
  (runs/ooc-units.md, runs/clock-loss.md, runs/loop-tic-latency.md). On
  commit 6191831 the loop engine's seed 3 passed by 0.04 ns, so its margin
  depends on placement.
- The 1PPS edge is placed within 0.31 samples over eight power-ups (DR-02,
  pps_placement in CI).
- In the four-state Icarus run no control output is unknown after its
  domain's reset (in CI).
- Every crossing in the synthesized netlist ends in a synchronizer or a
  register held by a handshake, and the SDRAM read word crosses only on its
  fixed-phase clock pair (scripts/check_crossings.py, in CI, 12 clock
  pairs).
- Three planted faults, one in the pin constraints, are each caught by a
  check (tests/faults/faults.csv).
- The loop engine handles a dump in at most 838 clk_sys62 cycles against the
  1,302 allowed, and a TIC frame in 75 cycles when its unit is free
  (tests/unit/loop, runs/loop-tic-latency.md).

### Open

The full image does not place and route. On commit c855d45, with every
unit built, it packs at 85% of the LUT cells and 78% of the flip-flops, and
no seed placed in 158 minutes: the static placer's strict legalisation did
not finish on seeds 5 and 6, and the simulated-annealing placer's initial
placement stopped reporting progress at about 62% of its cells on seeds 7
and 8 (runs/full-image-pnr.md, run 10). Runs 8 and 9, at 86% and 80%,
placed no seed or routed none. The last routed image is run 7 (commit
48edeba, before the cuts, the blanker, the search bank, the snapshot unit
and the clock-loss hold): clk_smp 109.85 MHz and clk_sys125 107.42 MHz
against 120 and 125, seed 8 only. The best clk_smp figure is 112.36 MHz
(run 4). The run records trace every miss to density in the channel array.
The release needs every clock met, with hold, on the committed seed and on
one of three others, so it is not met, and the image has no routed timing,
crossing or bitstream figures.

Everything else open is in the known issues below.

## Known issues

Unmet or not built:

1. overload_tics is a listed miss of the testbench (tests/tb/known_misses.txt),
   which stays in CI and is reported as known. Within its 130,000 samples
   no TIC is lost in the dump read-out, because the final QUEUE_DROPPED
   read comes before the loop engine, working through a full dump buffer,
   reaches the markers that would count such losses. The release case
   overload_tics_heavy runs the overload long enough and passes (known
   issue 9). queue_overflow passes with little margin: the four TIC records
   of an epoch leave 78 cycles apart, and the queue reaches IRQ_LEVEL in 2
   of the 5 epochs after count 320,000, so about 26 more cycles per TIC
   frame would make it fail again (runs/loop-tic-latency.md).
2. The image is far past the closure budget's working figure of 65%:
   72,733 of the 83,640 LUT cells (86%) and 66,469 flip-flops (79%), 120
   DP16KD and 58 MULT18X18D in nextpnr's packing of commit a0d723f (71,933
   and 66,459 on 3c8e609, before the read-out's TIC queues, and 71,459 and
   66,041 on c855d45, the image of run 10). The carried oscillator
   state took the TIC latch and cycle counters out of the channel (68,119
   LUT cells on bc5bd32 against 72,161 before), and the search bank shrank
   from 8,355 to 7,108 LUT cells, but the clock-loss resume added 2,751 LUT
   cells to the packed image (runs/loop-resume.md, Size): about 1,300 in
   the loop engine, and most of the rest in the channels' and the update
   crossing's advance path, which synthesis had removed while no advance
   was ever sent. A channel in the array takes about 1,887 LUT cells and
   2,119 flip-flops against the budget's 1,550 and 1,900
   (runs/ooc-units.md). With the resume and the carried state the loop
   engine takes 6,566 LUT4, 783 CCU2C and 2,495 flip-flops out of context
   (commit e74a74c, runs/loop-tic-latency.md) against its budget line of
   3,500 LUTs. Moving the advance into the loop engine, which already
   holds each channel's anchor, is the next cut and is not made.
3. clk_smp has missed 120 MHz in every routed image: 82, 101, 112.36,
   111.19 and 109.85 MHz in runs 2 to 5 and 7, each run fixing the previous
   worst path, and the floorplan of run 6 routed no seed. The images that
   routed were at 72% to 74% of the LUT cells; runs 8 to 10 at 80% to 86%
   did not route. Out of context the channel array reaches 140.9 MHz on
   clk_smp against the 160 MHz aim (commit bc5bd32), on the update
   crossing's passed-count judgement, a 32-bit subtraction and compare into
   the message kind. On the RTL of fd30bcc, with the release frame in the
   read-out, it reaches 149.01 MHz at seed 1 on the same path. With the
   read-out's TIC queues (commit a0d723f) it reaches 135.30, 134.32 and
   137.19 MHz at seeds 1 to 3, seeds 1 and 3 on the same path and seed 2
   from a channel's code memory output (runs/ooc-units.md). clk_sys125
   missed in run 7 on the time base's jump compare (107.42 MHz); commit
   643fb2e shortens it, and no image has routed since.
4. The floorplan (doc/floorplan.rst) binds only block RAMs and
   multipliers. With every cell bound the static placer's spreading stalls
   and the heap placer cannot legalise free carry chains, because the
   channel regions hold 77% to 86% of their flip-flops (runs/floorplan.md).
   With the hard blocks bound no seed routed (run 6), so `make pnr` leaves
   the regions off unless FLOORPLAN=1. At today's size the floorplan has no
   room for the search bank. Its regions find their cells by instance
   name, so a rename that empties a region stops place and route until
   scripts/floorplan.py is rerun.
5. The very-early and very-late correlators of the second release are not
   started.

Weaknesses of built units:

6. Acquisition sensitivity. The search bank as built reaches 90% detection
   at 45 dB-Hz from 9 dwells of 10,230 chips (a 16.5 s sweep) or 5 of
   16,384 chips (37.5 s), at 1% false alarm per sweep; at 40 dB-Hz no
   dwell count up to 16 reaches it (9.3% and 56.5%). Most of the loss
   against theory comes from correlating one pilot code with the four
   products of the thesis's Equation 8-32, which the requirements name. A
   rule with each sideband's own pilot gains 2.8 dB for about 90 LUT sites
   and is carried in the design specification as a proposal, not built
   (runs/model-loop-figures.md, Search bank).
7. Search bank: the bank does not take the blanker's flag, so blanked
   samples enter the search, and a clock-loss advance that passes over ARM
   leaves the sweep armed. Hand-off is meant for even code lengths; with
   an odd length the subcarrier phase is half a period off in every other
   code epoch. HANDOFF_DELAY must be at least 66,560 samples, which keeps
   the start 2^16 samples ahead as the channel registers require, but the
   register takes smaller values without refusal; the cases use 66,560 and
   131,072. The START sequence number now survives lone
   resets of either domain (DR-27, DR-28), but it has 4 bits, so STATUS can
   show an earlier sweep's state under a START's number when 16 or more
   STARTs separate them. Only the search unit bench runs a sweep across a
   lone clk_sys62 reset, because the testbench's system model does not
   apply that reset to the search bank. The two fixes moved 625 flip-flops
   onto the sample domain's whole-chip reset and 313 onto a new clk_sys62
   copy of it, both fabric nets whose routed release delay is unknown
   (runs/search-reset-status.md).
8. Loops. No top-level case reaches the subcarrier slew of the delay check,
   which needs 256 dumps of at least 65,536 samples; the slew is tested in
   the loop bench against the model only. At 35 dB-Hz code lock is the
   limit: from a true start 43 of 200 trials lose code lock within 800
   dumps, and with 0.3 chip of start error 47 of 56 do. The delay check
   must be off for odd code lengths and for dumps shorter than 65,536
   samples. The loop figures come from a float correlation model feeding
   the bit-exact loop engine.
9. Overload. Under sustained overload every update is computed from a dump
   that has waited up to 1.46 ms in the buffer, so the loops cannot follow
   the signal, and the minimum dump length is not decided (CR-15). The
   marker that counts a TIC lost in the read-out reaches the host about 1.3
   ms after the buffer fills, so the release case overload_tics_heavy
   (280,000 samples) checks those losses and overload_tics does not reach
   them (runs/loop-overload.md). The testbench's check of QUEUE_DROPPED
   uses only the markers read before the register; that a marker admitted
   after the read counts at least the value read is not checked. The
   testbench's final register reads keep the host off the queue for about
   120 us, so overload cases also drop whole epochs at admission, which is
   legal and counted. A TIC period longer than a dump can put more records
   in one epoch than the admission reserves (CR-10). A clock-loss release
   under overload can pass a tracking channel's advance, because its
   interrupted dump can wait longer than 2^16 samples (CR-8). The
   cancelling stop at R + 2^18 outlasts that wait (RF-1). Only a model
   test delivers the stop that late, because no top-level case overloads
   the engine across a release. After a lone clk_sys62 reset, admission
   counts 16 words of the old queue until the port's next frame, the rest
   of a record a frame may still shift out, so a marker with more than 285
   new words ahead of it is dropped although QUEUE_LEVEL reads 301 or
   less. The host bench does not catch four faults planted in the queue:
   the resets of its three handshake synchronizers tied off, and admission
   without the link's live bit (runs/readout-host-bench-additions.md).
10. Clock-loss resume. The advance is bounded at 2.4 samples (1.22
    measured in the unit bench), above a quarter subcarrier period (1.955
    samples), so the loop engine clears subcarrier lock at every resume.
    Keeping it needs the time base's vernier at both ends of the outage. For
    the same reason receiver time after a stop is held to that bound, not
    to one sample of the reference, and no check asks for one sample. The 2^17-tick ratio baseline can put a 10 ms
    stop up to 9.6 samples off (CR-4). A late half-cycle update that is
    dropped leaves the engine's words, and so the advance, off with no flag
    (CR-7). An advance whose count passes behind the crossing is only
    counted as an overrun and the channel needs a host restart (CR-8); no
    case delays the engine that far. The read-out keeps up to 16 release
    reports that wait for their release frames, and the sample domain releases no
    hold while 12 wait, so a burst of short stops can hold the sample
    domain longer than the outage. Only the channel array and clock-loss
    unit benches reach that limit, no top-level case does. A release
    over 24 channels can keep a command's STATE bit 6 set for up
    to about 100 us, an estimate from the cycle budget that no bench has
    measured (RF-4). A late update of an old run can land in a restarted
    channel (CR-11).
11. Clock-loss detection: a stop shorter than 24 ns can pass undetected and
    leave receiver time up to 3 samples behind with no flag. A stop that
    ends inside the detection time sets the hold while clk_smp runs, and the
    single register that marks samples invalid may go metastable for that
    edge. A lone clk_sys125 reset during a hold loses the part of the outage
    before it, outages beyond 2^32 samples (35.7 s) are not timed, and the
    crossed sample count may be wrong for one tick at a release, when its
    Gray code changes several bits at once. The statistics count held
    samples and the advance moves the count but not the statistics window.
    The monitor and the hold take 357 LUT4, 214 CCU2C and 783 flip-flops
    against the plan's 500 LUTs.
12. Other findings of the channel-change review that stay open
    (doc/design_review.rst): a start or stop that has passed when it
    reaches the channel, after which the loop engine and the channel
    disagree on the run (CR-6), TIC
    placement and the loop engine's compare across the 48-bit wrap (CR-13).
    The channel judges the update slot at a message's first word and the
    model at its strobe; they differ when an update's words straddle the
    boundary of a pending update or an advance's step, a window of about
    ten samples that the channel bench keeps its traffic out of. A write in
    the cycles around the begin of a run is not timed by any bench. A
    refused write to a start register stalls the loop engine for one cycle,
    which changes no record. The loop bench covers the skipped range of a
    clock stop at its first and last counts, one count outside each, and
    across the 2^32 wrap of the count, but not an ADVANCE of 2^32 - 2 or
    more, where every armed command would be cancelled
    (runs/loop-tic-latency.md). reset_sys62_running checks a running
    channel's TIC records after a lone clk_sys62 reset, and
    state_after_stop reads STATE after a host stop and after the stop that
    the loop engine arms at a clock-loss release (runs/tic-state-running.md).
13. Time base: a write taken in the first two clk_sys62 cycles of a
    clk_sys125 reset is acknowledged, but an arm or capture request in it is
    dropped with the link. A record dropped at the full buffer of four shows
    only as a gap in the sequence numbers. The link's take strobe is decoded
    from two flip-flops that the link reset clears, so at the assertion of a
    clk_sys62 reset a clk_sys125 edge could load a message being cleared; no
    test covers it. The unit bench never makes the sample count jump, so the
    jump flag is checked only in the model tests.
14. Snapshot: two SNAP_CMD writes within about 0.3 us can reach the
    controller as one; the host must read the command count in SNAP_STATUS
    before its next command. An arm during a read-back turns the stream to
    zero words. The rate run reads back 12,288 of the 8,388,608 words and
    runs the ADC at its nominal 120 MHz only.
15. Blanker: the model takes settings written at count 0 as taking effect at
    the first window boundary, which holds when the set-up reaches the
    registers after the sample domain has started, as in every testbench
    case.

Timing analysis and external interfaces:

16. nextpnr-ecp5 analyses neither reset recovery and removal nor I/O timing,
    and its hold check takes the skew of the global clock networks as zero on
    this device. The I/O budgets are worked by hand in doc/io_timing.rst from
    data sheet figures of the -7 column and assumed board figures, all still
    to be checked against the -8 column and the board. The 1.0 ns that the
    1PPS placement budget leaves for differences in clock insertion between
    builds is not checked by any tool, and the routed delays of the 1PPS
    paths cannot be compared between seeds until an image routes.
17. Quad-SPI read data at 50 MHz closes only if the host samples one period
    after the launch (the half-cycle sample shift of quad-SPI controllers),
    which the interface specification requires. A host that samples on the
    next rising edge misses by 3.1 ns.
18. The design captures only a centre-aligned ADC (External interface
    timing, ADC sample lanes).
19. The SDRAM read data is captured in a fabric flip-flop on clk_sdram_rd,
    because nextpnr refuses an I/O cell with an ODDRX1F on clk_sys125 and an
    IDDRX1F on clk_sdram_rd. The route from each DQ ball into that flip-flop
    and on to clk_sys125 is assumed in doc/io_timing.rst until a routed
    image reports it, the DELAYF on each DQ ball stays at 0 taps with no
    register to move it, and this change of the plan has had no design
    review.
20. The front-end SPI does not close with the assumed figures at a half
    period H of 1 or 2 clk_sys62 cycles (MISO setup -18.2 and -2.2 ns,
    External interface timing, Front-end control SPI), and FE_SPI_CONTROL
    takes them without refusal.

Verification gaps:

21. The netlist smoke test simulates at about 240 ADC cycles per second,
    and its Verilator build takes about 80 minutes with 8 jobs, so one
    `make netlist-smoke` needs about three hours. On the netlist of commit
    c855d45 every case of the target passed, including the search hand-off
    and a clock stop with resume, but across three runs of the same build
    rather than one run of the target (runs/netlist-smoke.md). resume_lock
    was not run on the netlist. The lone-reset cases and late_update cannot
    run there, because synthesis merges the CONTROL hold counters and
    late_update forces an internal net. `make netlist-smoke`, `make tb` and
    `make coverage` leave the Verilator build's job count to TB_JOBS in the
    environment, which the Makefile does not export, so the build uses
    every core unless it is set.
22. Line coverage is 96.0% of the design lines (4,592 of 4,783) on commit
    c855d45 against the 90% release target (runs/coverage.md). The figure
    comes from tests/tb/coverage.py on that run's coverage files, because
    `make coverage` stopped at the failing lock_long case. search_front.sv
    stays at 46.4%,
    all of its misses being case items ending in ``return``, which
    Verilator never counts. lock_long failed in that run, on the carried
    state's slower TIC records of commit c855d45, and passes on 9ba637e
    (948 records).
23. The testbench's register snapshots accept the model's state at the
    dump index shown or the one after it, never the state from before a
    frame that the loop engine has not served yet. STATE lags a frame by
    the engine's service time, which the interface specification does not
    bound, so a slower engine fails a correct design, as lock_long did on
    c855d45. STATE bits 0 to 5 may take the value of any model state at
    the same dump index within 12,000 samples of the snapshot, because the
    model does not time a channel's running flag on its way to STATE.
24. The SDRAM pin model does not check tRRD (no figure given), tCK, input
    setup and hold, or the controller rules on A10, column alignment and
    command spacing of reads and writes; bus turnaround is caught only as
    contention on ``sdram_dq``. After each lone reset the cases' first
    access reaches the time-base and snapshot blocks between the first
    cycles and 2.5 us after the release, and no case hits the window in
    which a block refuses accesses. The front-end lock and event inputs
    have no case across a lone clk_smp or quad-SPI reset.
25. Model tests not written independently of their model: the 13 channel
    tests of the single update slot, the advance, the start to a running
    channel and the blank flag, the 15 search tests, the 14 time-base tests,
    the clock-loss bound tests and the carried-state tests came with their
    model changes.
26. The hand-built carry chains are simulated as word adds in the
    testbench, checked against the cells by tests/checks/test_carry_model.py.
27. The crossing check knows a synchronizer by the RTL name on its
    flip-flop's output (sync or meta) and a held register by its exact
    name, so a register that synthesis leaves without an RTL name matches
    neither and fails the check rather than passing (runs/crossing-check.md).
    The routed-report judge bounds the SDRAM read word by its 5.5 ns window
    and each other clock pair by its worst path only. It does not list every
    routed path between clk_sys125 and clk_sys62, as the design
    specification's Clocks paragraph asks of the release run, and it does
    not report the route from each DQ ball into the capture flip-flop. No
    routed image has been judged by either bound yet.

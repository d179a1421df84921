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
synchronizes to each pilot's secondary code, runs an FLL-assisted PLL, a DLL
and an SLL with carrier aiding, and keeps the lock indicators of the
reference thesis's Figure 8-16. The search bank tests 190 half-chip delays of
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
| runs/ | run records: full-image place and route, units out of context, unit benches, top-level unit cases, clock loss, floorplan regions, model loop figures, coverage, netlist smoke test, four-state run |

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL; rtl/ecp5/ holds the thin Verilog wrappers around device primitives and the hand-built carry chains |
| constraints/ | frozen pin file and clock constraints |
| model/ | bit-exact Python model (numpy, integer arithmetic), signal generator, loop performance runs |
| tests/model/ | model unit tests |
| tests/tb/ | top-level Verilator testbench against the model, with SDRAM, front-end and event pin models; also run on the synthesized netlist |
| tests/four_state/ | four-state run of the RTL in Icarus Verilog after reset |
| tests/unit/ | unit benches of the channel, loop engine, host port, blanker, search bank, snapshot unit, time base and clock-loss hold |
| tests/checks/ | tests of the project's own checks |
| tests/cases/ | case definitions written by the project |
| tests/faults/ | table of planted faults |
| scripts/, flow/ | checks, synthesis, floorplan generator, place and route, planted faults |

## Build and test

The test command, which CI runs through `.ci/run`:

    make test

It checks the frozen pinout and the clock constraints, lints all RTL with
Verilator, runs the model unit tests and the time-base and clock-loss unit
benches, synthesizes the whole design with `synth_ecp5 -nowidelut`, checks
every clock crossing in the netlist, packs it with `nextpnr-ecp5
--pack-only` for the LFE5U-85F CABGA381 speed 8, runs the top-level
testbench, runs the RTL in Icarus from power-up and checks that no control
output is unknown after its reset, and runs the planted faults. `.ci/run`
installs the Debian and Python packages it uses; yosys (with read_slang),
nextpnr-ecp5, ecppack, Verilator, Icarus Verilog and the Trellis database
come with the machine image, and the run fails if one is missing.

Full-size runs, outside CI:

    make release        # test, unit benches, netlist smoke test, place and route, units out of context, coverage
    make unit           # unit benches of the channel array, loop engine, host port, blanker, search bank, snapshot unit
    make pnr            # the full image, four seeds side by side, one committed; FLOORPLAN=1 binds the regions
    make ooc            # each unit alone, a third above its clock
    make netlist-smoke  # testbench cases on the synthesized netlist
    make coverage       # line coverage of the testbench, CI and long cases

Results go to `build/`, which is never committed. A stage reruns when the
content of its inputs changes.

## Status

Test figures come from `make test` on commit 955551d: the 57 tests of the
project's own checks, lint, 260 model tests, the time-base and clock-loss
unit benches, synthesis, the crossing check, packing, 32 testbench cases
with adc_stop a listed miss, the four-state run and the 3 planted faults, in
32 minutes on the 15-core machine while place and route ran beside it.
Later commits change documents and unit benches only. `.ci/run` passed on a
clean clone of commit 8b9b8dc with an empty HOME in 29.5 minutes, over the
20-minute aim because the testbench now runs about 6,000 ADC cycles per
second (known issue 22). `make unit` passes on commit 8b9b8dc: channel benches 9 of 9,
host port at four seeds, loop engine 19 tests, blanker at four seeds with
its planted flag, search bank 6 of 6, snapshot unit 2,317 checks. Place and
route figures name their run in runs/full-image-pnr.md and its commit;
other rows name their run record and commit.

### Met

- Every pin of the frozen pinout has its ball, bank and I/O standard, and a
  hash check fails on any change to the pin file (doc/pins.rst). The
  SDRAM, time-base, event, 1PPS and front-end SPI pins are now driven by
  their units.
- The top-level testbench compares every dump and TIC record, register
  read-backs and the queue's dropped-epoch count with the model bit for bit
  in the CI cases: Doppler ramps, noise, host-port stalls, a 16,384-chip
  code, power-up with no ADC clock, each lone domain reset in mid-traffic
  with an access right after it, the lock sequence to carrier lock, queue
  overflow with irq_n and lane slips. Four of them flip a record, a register
  read, a dropped count or a time-base record, and must fail, and do.
- Top-level cases of the new units, written from their specification
  apart from the RTL, pass in CI: time-base capture
  records and 1PPS edges against the time-base rules, the 1PPS placed within
  0.31 samples over eight power-ups (DR-02), front-end SPI frames edge for
  edge, blanker statistics windows against the model with pulses, a
  snapshot read back byte for byte with 87 refreshes inside the read while
  24 channels track (DR-04), and each lone reset of the snapshot and the
  time base. An SDRAM pin model checks the specification's SDRAM figures in
  every case and was seen to fail on a shortened tRCD
  (runs/top-level-unit-cases.md). It found the controller's power-up wait
  exactly 200 us only at a nominal reference, now 202 us.
- A QUEUE_DROPPED read no longer clears anything, so a late READ loses no
  drop, and the overflow status bit follows IRQ_STATUS.
- Out of context every new unit meets its aim a third above its clock
  except the search bank: blanker 169.7 MHz (160), snapshot 174.5 MHz on
  clk_sys125 (167), time base 177.8 MHz (167), front-end SPI 190.8 MHz (83),
  clock monitor 178.8 MHz (167), sample-domain hold 256.4 MHz (160); one
  channel 201.1 MHz (160) (runs/ooc-units.md, runs/clock-loss.md).
- A stop of the ADC clock is declared within 64 ns of its last edge (the
  requirement allows 10 us); the sample domain is held, 1PPS runs on from
  the reference, and on release the sample counter lands within 1.22
  samples of the reference time, for stops of 1.5 us, 20 us returning at 114
  MHz and 5 ms (clock-loss unit bench, in CI, runs/clock-loss.md).
- The search bank matches model/search.py bit for bit in its unit bench,
  with detections, the sweep's peak and the ten hand-off writes, within 33
  samples of the round's end and 1.1 us (runs/ooc-units.md, search bank).
- Line coverage of the testbench was 98.6% of the design's lines against the
  90% release target on commit e9ccf8b, before the new units
  (runs/coverage.md); it has not been measured since.
- In the four-state Icarus run no control output is unknown after its
  domain's reset (commit 955551d, in CI).
- Every crossing in the synthesized netlist ends in a synchronizer or a
  register held by a handshake, and the SDRAM read word crosses only on its
  fixed-phase clock pair (scripts/check_crossings.py, in CI, 12 clock
  pairs).
- Three planted faults, one in the pin constraints, are each caught by a
  check (tests/faults/faults.csv).
- The loop engine handles a dump in at most 823 clk_sys62 cycles against the
  1,302 allowed (tests/unit/loop).
- Loop figures from the model at 45 dB-Hz: 52 of 56 starts reach true carrier
  lock, 72 ms in the median; code jitter 0.15 m, subcarrier 0.09 ns, carrier
  1.7 degrees (runs/model-loop-figures.md, commit a909555).

### Open

The full image with every unit built so far does not place: at 86% of the
LUT cells and 84% of the flip-flops, none of four seeds of the static placer
finished its legalisation in 70 minutes, and the heap placer was still
placing after 38 (runs/full-image-pnr.md, run 8, commit fe422cb). The last
routed image is run 7 (commit 48edeba, before the cuts, the blanker, the
search bank, the snapshot unit and the clock-loss hold): clk_smp 109.85 MHz
and clk_sys125 107.42 MHz against 120 and 125, seed 8 only. The best clk_smp
figure is 112.36 MHz (run 4). The release needs every clock met on the
committed seed and one of three others.

Everything else open is in the known issues below.

## Known issues

Function not yet built or not yet checked at the top level:

1. Clock-loss resume in the loop engine (DR-06, DR-12, DR-15 to DR-18,
   DR-26). Detection, the hold, outage timing, release on held cycles, the
   sample-counter advance and the report registers are built and pass their
   unit bench. The loop engine does not read the report yet, so it sends no
   ADVANCE message, cancels no command whose count was skipped and does not
   discard the interrupted dump: every running channel resumes at the phase
   it had before the stop. The channel side of ADVANCE is built and tested
   in the model and the channel benches only. The top-level case adc_stop,
   whose stops are now declared, is a listed miss
   (tests/tb/known_misses.txt), and no top-level clock-stop case of the test
   plan is written. The advance is accurate to 2.4 samples at worst (1.22
   measured), above a quarter subcarrier period, so subcarrier lock is
   cleared at every resume; keeping it needs the time base's vernier at both
   ends of the outage.
2. Search bank: no top-level case runs a sweep or a hand-off, so DR-01's
   repeat at different clock phases and DR-11's acquisition timed in samples
   are open. The bank does not take the blanker's flag, so blanked samples
   enter the search. A clock-loss advance that passes over ARM leaves the
   sweep armed. Hand-off takes the subcarrier phase from the code phase
   modulo L, which is half a period off in every other epoch when L is odd
   (the E5 codes have 10,230 chips). The bank works about 9.7 dB below
   C·T/N0 at 40 dB-Hz and finds no signal there with ten 1 ms dwells; 9 dB of
   it comes from correlating one code with the four products of the thesis's
   Equation 8-32, which the requirements name (runs/model-loop-figures.md).
3. The loop engine does not reject the false lock point half a subcarrier
   period away (all 56 starts placed there declare carrier lock), and at 35
   dB-Hz the 1 ms PLL does not hold carrier lock. The loop figures come from
   a float correlation model feeding the bit-exact loop engine, with 56 or
   fewer trials per point.
4. The second release's very-early and very-late correlators are not
   started.
5. Full-length rate runs in Verilator (the whole 32 MiB snapshot with every
   channel tracking, measurements at 1 ms) are not made and have no make
   target. The snapshot cases capture 1,024 blocks at most, and the unit
   bench measures 120.1 MB/s sustained over 4,800 samples with the write
   FIFO at 6 of its 34 derived words.
6. Overload cases the specification does not cover: a dump that ends while
   its latch is still unread is lost without a flag, and a TIC that arrives
   while the previous TIC's frames are still owed is dropped.
7. The loop engine builds a start message from the registers when the
   command is served, a few microseconds after the CMD write; a host that
   rewrites the start registers before the channel has started can mix
   values (review finding CR-12 in doc/design_review.rst).

Size and timing:

8. The image does not place (run 8), and clk_smp has missed 120 MHz in
   every routed image: 82, 101, 112.36, 111.19 and 109.85 MHz in runs 2 to
   5 and 7, each run fixing the previous worst path, and run 6's floorplan
   routed no seed. The cause is density: the images that routed were at 72%
   to 74% of the LUT cells, most of their seeds stayed congested, and the
   paths that lost the contest for wires took detours. clk_sys125 missed in
   run 7 on the time base's jump compare (107.42 MHz); commit 643fb2e
   shortens it but has not been routed.
9. The whole image is far past the closure budget's working figure of 65%:
   72,161 of the 83,640 LUT cells (86%) and 70,668 flip-flops (84%) in
   nextpnr's packing of commit fe422cb. The search bank takes about 8,400 LUT cells against
   the 4,000 estimated (its fixed part about 6,200 against 1,900), and the
   channel, after the cuts of runs/ooc-units.md, about 2,110 LUT cells and
   2,350 flip-flops in the array against the budget's 1,550 and 1,900. The
   TIC latch (193 flip-flops) and the cycle counters are not removed, because
   that needs the loop engine to carry each channel's oscillator state
   forward (DR-22, DR-25).
10. Out of context the channel array reaches 136.7 MHz on clk_smp against
    the 160 MHz aim (commit 54fa19e); its worst path is the update
    crossing's passed-count judgement, a 32-bit subtraction and compare into
    the message kind. The search bank reaches 146.9 MHz (commit 0387508),
    limited by the front end's half-chip compare with the bin switch.
11. The floorplan (doc/floorplan.rst) binds only block RAMs and
    multipliers. With every cell bound the static placer's spreading stalls
    and the heap placer cannot legalise free carry chains, because the
    channel regions hold 77% to 86% of their flip-flops (runs/floorplan.md).
    With the hard blocks bound no seed routed (run 6), so `make pnr` leaves
    the regions off unless FLOORPLAN=1. At today's channel size the
    floorplan has no room for the search bank. Its regions find their cells
    by instance name, so a rename that empties a region stops place and
    route until scripts/floorplan.py is rerun.
12. nextpnr-ecp5 analyses neither reset recovery and removal nor I/O timing,
    and its hold check takes the skew of the global clock networks as zero on
    this device. The I/O budgets are worked by hand in doc/io_timing.rst from
    data sheet figures of the -7 column and assumed board figures, all still
    to be checked against the -8 column and the board. The 1.0 ns that the
    1PPS placement budget leaves for differences in clock insertion between
    builds is not checked by any tool.
13. Quad-SPI read data at 50 MHz closes only if the host samples one period
    after the launch (the half-cycle sample shift of quad-SPI controllers),
    which the interface specification requires. A host that samples on the
    next rising edge misses by 3.1 ns.
14. The design captures only a centre-aligned ADC (External interface
    timing, ADC sample lanes).
15. The SDRAM read data is captured in a fabric flip-flop on clk_sdram_rd,
    because nextpnr refuses an I/O cell with an ODDRX1F on clk_sys125 and an
    IDDRX1F on clk_sdram_rd. The route from each DQ ball into that flip-flop
    and on to clk_sys125 is assumed in doc/io_timing.rst until a routed
    image reports it, the DELAYF on each DQ ball stays at 0 taps with no
    register to move it, and this change of the plan has had no design
    review.

Weaknesses of built units:

16. Clock-loss detection: a stop shorter than 24 ns can pass undetected and
    leave receiver time up to 3 samples behind with no flag. A stop that
    ends inside the detection time sets the hold while clk_smp runs, and the
    single register that marks samples invalid may go metastable for that
    edge. A lone clk_sys125 reset during a hold loses the part of the outage
    before it, outages beyond 2^32 samples (35.7 s) are not timed, and the
    crossed sample count may be wrong for one tick at a release, when its
    Gray code changes several bits at once. The hold marks samples invalid
    through the blanker's delay line, but the statistics count held samples
    and the advance moves the count but not the statistics window. The
    monitor and the hold take 357 LUT4, 214 CCU2C and 783 flip-flops
    against the plan's 500 LUTs.
17. Time base: a write taken in the first two clk_sys62 cycles of a
    clk_sys125 reset is acknowledged, but an arm or capture request in it is
    dropped with the link. A record dropped at the full buffer of four shows
    only as a gap in the sequence numbers. The link's take strobe is decoded
    from two flip-flops that the link reset clears, so at the assertion of a
    clk_sys62 reset a clk_sys125 edge could load a message being cleared; no
    test covers it. The unit bench never makes the sample count jump, so the
    jump flag is checked only in the model tests.
18. Snapshot: two SNAP_CMD writes within about 0.3 us can reach the
    controller as one; the host must read the command count in SNAP_STATUS
    before its next command. An arm during a read-back turns the stream to
    zero words.
19. Blanker: the model takes settings written at count 0 as taking effect at
    the first window boundary, which holds when the set-up reaches the
    registers after the sample domain has started, as in every testbench
    case.
20. Faults of the channel-change review that stay open (doc/design_review.rst,
    Review of the channel change): CR-2, CR-3, CR-7, CR-8 and CR-11 need the
    loop engine's resume or frame handling, which is not built; CR-4 needs a
    longer ratio baseline in the clock monitor, because the 2^17-tick ratio
    can put a 10 ms stop up to 9.6 samples off; CR-6 (event frames), CR-10
    (TIC period against the queue admission), CR-12 (pending bit in STATE),
    the 48-bit wrap of CR-13 and the minimum dump length of CR-15 are not
    decided. The channel judges the update slot at a message's first word
    and the model at its strobe; they differ when an update's words straddle
    the boundary of a pending update or an advance's step, a window of about
    ten samples, which the channel bench keeps its traffic out of. Flag [6]
    of the records (samples marked invalid in the interval) is never set.

Verification gaps:

21. The netlist smoke test was last run on the netlist of commit 0d573cf,
    before the new units; it covers two cases (latency at five clock phases
    and doppler_ramp), and cases that force internal signals (late_update)
    or need the CONTROL reset counters cannot run on the netlist. Line
    coverage was last measured on commit e9ccf8b.
22. The top-level testbench runs at about 6,000 ADC cycles per second with
    every unit in (28,000 before the search bank, snapshot and cut channel),
    so late_update and channel_commands run in the release set only. The
    hand-built carry chains are simulated as word adds there, checked
    against the cells by tests/checks/test_carry_model.py.
23. The SDRAM pin model does not check tRRD (no figure given), tCK, input
    setup and hold, or the controller rules on A10, column alignment and
    command spacing of reads and writes; bus turnaround is caught only as
    contention on ``sdram_dq``. The first access to the time-base and
    snapshot blocks in the first cycle after each reset is not timed, and
    the search bank, front-end lock and event inputs have no case across a
    lone clk_smp or quad-SPI reset.
24. Model tests not written independently of their model: the 13 channel
    tests of the single update slot, the advance, the start to a running
    channel and the blank flag, the 15 search tests, the 14 time-base tests
    and the clock-loss bound tests came with their model changes.
25. `make` decides whether to synthesize again from file times, so an RTL
    file saved while a synthesis runs leaves a netlist newer than the edit,
    and the next `make synth` skips it. docutils reports two tables of
    doc/specification.rst (oscillators and resets) as unparsed block quotes.

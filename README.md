# chorus-gnss wideband AltBOC tracking engine

This is the production image of our 24-channel wideband AltBOC tracking
engine for the LFE5U-85F-8BG381. Complex 4-bit samples arrive at 120 MS/s on
four LVDS DDR lanes on the left edge, fan out to 24 tracking channels, and
every carrier, code and subcarrier loop closes in a time-shared loop engine.
A host reads dump and TIC records from a measurement queue over a quad-SPI
port on the right edge. On a host command, 1PPS or event the engine copies raw
samples into a 32 MiB SDR SDRAM, and the host reads them back through the same
port. There is no processor in the FPGA.

Each channel wipes off the carrier on two multipliers, each forming two
products at once, removes the eight-phase complex subcarrier of each
sideband, and correlates four code
memories of up to 16,384 chips (data and pilot of E5a and E5b) in 16
accumulators of 28 bits. The loop engine synchronizes to each pilot's
secondary code, runs an FLL-assisted PLL, a DLL and an SLL with carrier
aiding, and keeps the lock indicators of the reference thesis's Figure 8-16.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | units, clocks, crossings, resets, numeric rules shared by RTL and model, derivations |
| doc/interface.rst | pins, quad-SPI protocol, registers, record formats, outcomes when requests meet |
| doc/pins.rst | pin and bank plan; constraints/pins.lpf is frozen |
| doc/io_timing.rst | timing budgets of the external interfaces, assumed figures marked |
| doc/design_review.rst | review findings, fixes and the tests or runs that cover them |
| runs/ | run records: model loop figures, full-image place and route, out-of-context units, coverage, netlist smoke test, four-state run |

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL; rtl/ecp5/ holds the thin Verilog wrappers around device primitives |
| constraints/ | frozen pin file and clock constraints |
| model/ | bit-exact Python model (numpy, integer arithmetic), signal generator, loop performance runs |
| tests/model/ | model unit tests, written from the specification |
| tests/tb/ | top-level Verilator testbench against the model, also run on the synthesized netlist |
| tests/four_state/ | four-state run of the RTL in Icarus Verilog after reset |
| tests/unit/ | unit benches of the channel, loop engine, host port and snapshot unit |
| tests/checks/ | tests of the project's own checks |
| tests/cases/ | case definitions written by the project |
| tests/faults/ | table of planted faults |
| scripts/, flow/ | checks, synthesis, place and route, planted faults |

## Build and test

The test command, which CI runs through `.ci/run`:

    make test

It checks the frozen pinout and the clock constraints, lints all RTL with
Verilator, runs the model unit tests, synthesizes the whole design with
`synth_ecp5 -nowidelut`, packs it with `nextpnr-ecp5 --pack-only` for the
LFE5U-85F CABGA381 speed 8, runs the top-level testbench, runs the RTL in
Icarus from power-up and checks that no control output is unknown after its
reset, and runs the planted faults. `.ci/run` installs the Debian and
Python packages it uses; yosys (with read_slang), nextpnr-ecp5, ecppack,
Verilator, Icarus Verilog and the Trellis database come with the machine
image, and the run fails if one is missing.

Full-size runs, outside CI:

    make release        # test, netlist smoke test, place and route, units out of context, coverage
    make pnr            # the full image only, four seeds side by side, one committed
    make ooc            # each unit alone, a third above its clock
    make netlist-smoke  # testbench cases on the synthesized netlist (35 to 45 minutes)
    make coverage       # line coverage of the testbench, CI and long cases
    make unit-snapshot  # snapshot unit bench with its SDRAM model (about 8 minutes)

Results go to `build/`, which is never committed. A stage reruns when the
content of its inputs changes.

## Status

Test figures come from `make test` on commit 3da3eb1 (18 testbench cases,
four-state run and planted faults passed) and from a clean run of `.ci/run`
on that commit with an empty HOME (17 minutes on the 15-core machine). This
landing adds the time base, 1PPS, event capture and front-end SPI master;
its own figures name their commit. The full-image place and route of run 5
in runs/full-image-pnr.md is of commit aa297cf, before these units; other
rows name their run record and commit.

### Met

- Every pin of the frozen pinout has its ball, bank and I/O standard, and a
  hash check fails on any change to the pin file (doc/pins.rst).
- The model unit tests (212) pass; they were written from the specification
  by an engineer who did not write the model.
- The top-level testbench compares every dump and TIC record, register
  read-backs and the queue's dropped-epoch count of the RTL with the model
  bit for bit in 18 CI cases: Doppler ramps, noise, host-port stalls, a
  16,384-chip code, power-up with no ADC clock, each lone domain reset in
  mid-traffic with an access right after it, the lock sequence to carrier
  lock, queue overflow with irq_n and lane slips. Three of them flip a
  record, a register read or a dropped count, and must fail, and do.
- Top-level cases of the time base, front-end SPI master, blanker, channel
  cuts and snapshot controller, written from their specification, pass
  against the merged RTL: capture records and 1PPS against the time-base
  rules, the 1PPS placed within 0.31 samples over eight power-ups (DR-02),
  SPI frames edge for edge, statistics windows, a late update (DR-24), and a
  snapshot read back byte for byte with 87 refreshes inside the read while
  24 channels track (DR-04), with each lone reset. An SDRAM pin model checks
  the specification's figures in every case (runs/top-level-unit-cases.md).
- Line coverage of the testbench is 98.6% of the design's lines against the
  90% release target (runs/coverage.md, commit e9ccf8b).
- The same cases pass on the synthesized netlist: every record of
  doppler_ramp matches and the pin-to-count latency is 4 cycles at five
  clock phases (runs/netlist-smoke.md, netlist of 0d573cf).
- In the four-state Icarus run no control output is unknown after its
  domain's reset (runs/four-state.md, commit 0d573cf); it runs in CI.
- The full image routes (runs/full-image-pnr.md, run 5, committed seed 8):
  clk_sys125 202 MHz, clk_sys62 75 MHz and qspi_sclk 119 MHz meet their
  constraints, nextpnr reports no hold violation, every routed crossing is
  below the period of the faster clock it touches, and the bitstream packs.
- The loop engine handles a dump in at most 823 clk_sys62 cycles against the
  1,302 allowed (tests/unit/loop).
- The snapshot unit, alone out of context, meets its targets a third above
  each clock (clk_sys125 174.9 MHz against 167) in 911 LUT4, 152 CCU2C and
  3 DP16KD (runs/ooc-units.md, commit aa89dfd). Its unit bench captures and
  reads back bit for bit through refreshes, flags a FIFO overflow and ends
  each lone domain reset as the interface specification states, with an
  SDRAM model that checks every timing rule (runs/snapshot-unit.md).
- Every crossing in the synthesized netlist ends in a synchronizer or a
  register held by a handshake (scripts/check_crossings.py, in CI). Between
  clk_sys125 and clk_sys62 the only paths are the time-base link's
  synchronizers and held message and record, and the sample count enters
  clk_sys125 only through ``count_sync``.
- Three planted faults, one in the pin constraints, are each caught by a
  check (tests/faults/faults.csv).
- The time base, 1PPS, event capture and front-end SPI master are built
  (rtl/timebase.sv, rtl/fe_spi.sv, commit d7762ab). Their unit bench compares
  every capture record, the 1PPS pin edges, the strobes and the SPI frames
  with model/timebase.py in six drawn scenarios, each with three lone
  clk_sys125 resets, and fails on two planted faults (runs/timebase-bench.md).
  It runs in `make test`.
- Out of context the time base reaches 169.2 MHz on clk_sys125 against 167
  and the SPI master 190.8 MHz against 83 (runs/ooc-units.md, commit
  d7762ab).
- In the model, a 1PPS edge placed from one capture after each of 200
  resets with random clock phases stays within a spread of 4.33 ns, inside
  one sample (tests/model/test_model_timebase.py).
- Loop figures from the model at 45 dB-Hz: 52 of 56 starts reach true carrier
  lock, 72 ms in the median; code jitter 0.15 m, subcarrier 0.09 ns, carrier
  1.7 degrees (runs/model-loop-figures.md, commit a909555).

### Open

clk_smp, the 120 MHz sample clock, misses in the routed image: 111.19 MHz on
the committed seed 8, the only one of eight that routed (run 5), and 112.36
MHz at best on the previous commit (run 4). The release needs every clock met
on the committed seed and one of three others. Everything else open is in
the known issues below.

## Known issues

Units not merged here and tests not written:

1. Parallel code-phase search bank. Its RTL is not merged here, and no
   top-level case of a detection handed off to a channel is written (DR-01,
   DR-11).
2. The snapshot controller, the time base with the front-end SPI master, the
   blanker and the channel cuts are merged here and have top-level cases
   (runs/top-level-unit-cases.md); the listed misses below are theirs.
3. Clock-loss hold and resume (DR-06, DR-12, DR-15 to DR-18, DR-26). The
   hold is not merged here, so none of the specification's clock-loss cases
   (1.5 us, 20 us returning at 114 MHz, 5 ms, a stop with an armed start or
   a TIC inside it) is written; the harness cannot yet return the ADC clock
   at another frequency.
4. The first access to the time-base and snapshot blocks in the first cycle
   after each reset is not timed. The reset scenarios time their first
   accesses against the global registers only.
5. The search bank, the front-end lock and event inputs have no case across
   a lone clk_smp or quad-SPI reset.
6. The netlist smoke test now probes ``capture_count``, ``capture_i`` and
   ``capture_q``. It has not been run with those names.

Missed targets and weaknesses:

7. clk_smp misses 120 MHz in the routed image: 111.19 MHz on seed 8 of
   commit aa297cf, the only one of eight seeds that routed within about 45
   minutes (runs/full-image-pnr.md, run 5). The image needs 72% of the LUTs
   and 76% of the flip-flops, so most seeds stay congested, and on the seeds
   that route the paths that lose the contest for wires take detours. Four
   targeted fixes, one per run, raised the figure from 82 to 112 MHz; the
   last one moved the worst path without raising it, from the update
   crossing (run 4) to the read-out's TIC handling (run 5). Next: shorten the
   channel's boundary and start decision, drop the update staging (item 18),
   and give each channel a region of its own.
8. The channel is larger than the plan's estimate of 1,350 LUTs: alone, out
   of context, it takes 1,322 LUT4, 406 CCU2C and 2,398 flip-flops, and the
   array of 24 with its fan-out, read-out and dump buffer 32,814 LUT4, 9,874
   CCU2C and 61,613 flip-flops (runs/ooc-units.md, commit 4356fa1). One
   channel meets the 160 MHz out-of-context aim at 199 MHz; the array
   reaches 122.1 MHz, limited by a leaf of the sample-valid bit placed far
   from its channel ahead of seven LUTs of boundary and start decision.
9. nextpnr-ecp5 analyses neither reset recovery and removal nor I/O timing,
   and its hold check takes the skew of the global clock networks as zero on
   this device. The I/O budgets are worked by hand in doc/io_timing.rst from
   data sheet figures of the -7 column and assumed board figures, all still
   to be checked against the -8 column and the board.
10. The ADC capture has no hold margin at the reset value of LANEn_DELAY (tap
    0, -0.01 ns in doc/io_timing.rst); the host must set every lane to about
    39 taps before it uses samples. The design captures only a centre-aligned
    ADC.
11. Quad-SPI read data at 50 MHz closes only if the host samples one period
    after the launch (the half-cycle sample shift of quad-SPI controllers),
    which the interface specification now requires. A host that samples on
    the next rising edge misses by 3.1 ns.
12. The loop engine does not reject the false lock point half a subcarrier
    period away (all 56 starts placed there declare carrier lock), and at 35
    dB-Hz the 1 ms PLL does not hold carrier lock. The loop figures come from
    a float correlation model feeding the bit-exact loop engine, with 56 or
    fewer trials per point.
13. A READ of QUEUE_DROPPED that comes back too late still clears it; the
    host should count dropped epochs from the epoch markers.
14. The loop engine builds a start message from the registers when the
    command is served, a few microseconds after the CMD write; a host that
    rewrites the start registers before STATE shows the channel running can
    mix values.
15. A command replaces the armed one at its first message word. If its words
    arrive while held samples delay a command that has just fired, the start
    registers can be overwritten; the window is about nine clk_smp cycles.
    The passed-count margin (64 samples) is judged when the message is copied
    into the sample domain, nine cycles before the channel takes it.
16. The second release's very-early and very-late correlators are not
    started.
17. Overload cases the specification does not cover: a dump that ends while
    its latch is still unread is lost without a flag, and a TIC that arrives
    while the previous TIC's frames are still owed is dropped.
18. An update is staged whole in the channel (128 flip-flops each, 3,072 in
    the array) so that a late update never disturbs the pending one. The
    loop engine cannot send such a sequence, but the specification allows
    it; dropping the rule would save the flip-flops.
19. Full-length rate runs in Verilator (snapshot rate, measurement rate at 1
    ms) are not made; the snapshot cases capture 1,024 blocks at most.
20. The netlist smoke test runs two cases only (latency at five clock phases
    and doppler_ramp); cases that need the CONTROL reset counters, which
    synthesis merges away, cannot run on the netlist.
21. The unit benches of tests/unit (channel array 7 minutes, loop engine,
    host port) are not in CI or in a make target; the channel benches pass on
    commit 4356fa1 (8 of 8), the others were last run before this landing's
    changes. Only the time-base bench runs in `make test`.
22. sdram_power_up_fast_reference is a listed miss. The snapshot controller
    waits exactly 25,000 cycles of clk_sys125 before its PRECHARGE ALL,
    which is the part's assumed 200 us only at exactly 125 MHz. With the
    reference 20 ppm fast the wait is 199.996 us (runs/top-level-unit-cases.md).
    Every case now runs the SDRAM model, so doppler_ramp, host_stalls,
    lock_sequence, reset_smp and reset_sys125, whose references run 5 to 35
    ppm fast, are listed misses for the same reason; their records match.
23. With the cut channel the top-level testbench runs at 2,000 to 3,300 ADC
    cycles per second against 14,000 to 17,000 before, so `make test` takes
    well over the CI aim; channel_commands and late_update run in the release
    set only.
24. late_update makes an update late by forcing the update crossing's
    ready low inside the RTL (``upd_ready``), not from a pin, and the model
    holds the same update (tests/tb/model_late.py). It cannot run on the
    netlist.
25. The SDRAM pin model checks the figures of the specification's SDRAM
    parameters, the initialization sequence, bank states, refresh debt and
    the 984-cycle refresh rule. It does not check tRRD (no figure given),
    tCK, input setup and hold, or the controller rules on A10, column
    alignment and command spacing of reads and writes. Bus turnaround is
    caught only as contention on ``sdram_dq``.
26. No full image with the time base has been placed and routed, so the
    routed delay of the Gray bits into ``count_sync.gray_meta`` has no figure
    yet. scripts/pnr_report.py bounds it at 3.0 ns once routed. The 1.0 ns that
    the placement budget leaves for differences in clock insertion between
    builds is not checked by any tool.
27. A write to the time-base block that is taken in the first two clk_sys62
    cycles of a clk_sys125 reset is acknowledged, but an arm or capture
    request in it is dropped with the link (interface specification). A
    record dropped at the full buffer of four shows only as a gap in the
    sequence numbers; there is no drop counter.
28. The time base meets its out-of-context target by 2.2 MHz (169.2 against
    167 MHz, seed 1 only, runs/ooc-units.md).
29. The take strobe of the time-base link in clk_sys125 is decoded from two
    flip-flops that the link reset clears, while the settings it loads are
    cleared only by the clk_sys125 reset. If the two flip-flops leave reset a
    few hundred picoseconds apart at the assertion of a clk_sys62 reset, a
    clk_sys125 edge in that instant can load a message being cleared. No test
    covers it; the next message restores the settings, but an arm or a
    capture request could be taken from it.

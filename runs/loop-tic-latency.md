# TIC record latency of the carried state

Since the loop engine carries each channel's oscillator state, the top-level
case queue_overflow failed with `irq_n fell 1 times, at least 2 wanted`.
After count 320,000 the host sets IRQ_LEVEL to 32 words, which four TIC
records of 8 words reach only if the host does not read the queue between
the first and the fourth. It polls every 5 us (312 clk_sys62 cycles). The
records of an epoch left 126 cycles apart, so the first and the fourth were
378 cycles apart and a poll always fell between them. Every record matched
the model.

## Cause

We ran the case on a scratch copy of the RTL with a `$display` probe on the
measurement queue's write side, and the loop bench with a probe on the
carried-state unit's busy output. Neither probe is committed. Queue writes
of one epoch, on c855d45:

```
190916 30030000 level 0     marker
191032 2a880501 level 3     TIC, channel 21
191158 21080501 level 0     TIC, channel 2
191284 24880501 level 8     TIC, channel 9
191410 27080509 level 16    TIC, channel 14
```

Of the 126 cycles per TIC frame, the unit's operation took 97. Each of the
three oscillators spent 21 cycles on the serial product D*W, one bit of D
per cycle. The sequencer's own work on a TIC frame (dispatch, the eight
queue words and the release) is about 28 cycles.

A first try cut the serial product to 5 bits of D, which gives wrong
records but the timing of a 5-cycle product. The TIC frames then left 78
cycles apart and irq_n fell 3 times, so a product of that length was
enough.

## Fix

Commit a988083 forms D*W on one 18 x 18 multiplier. D and W are split at
bit 17 and the four partial products are accumulated, the high one first,
in 6 cycles per oscillator including the multiplier's input and output
registers. A TIC or a release also skips the three words of the last
update, which only a dump frame writes back. The records are unchanged.

| Figure | c855d45 | a988083 |
|---|---|---|
| TIC operation, cycles (with an advance settled) | 97 (193) | 49 (100) |
| dump frame operation | 110 (206) | 65 (116) |
| release operation | 110 (206) | 62 (113) |
| TIC frame, unit free | 123 | 75 |
| TIC frame, largest in the unstressed bench cases | 283 | 208 |
| worst dump frame (budget cases) | 838 | 838 |
| releases in the resume budget case | 559 to 864 | 415 to 582 |
| queue_overflow, TIC records apart | 126 | 78 |
| queue_overflow, irq_n falls | 1 | 3 |

The dump's worst case did not move, because the dump frame's operation runs
beside the dump program. The specification's figure was 821 cycles and the
README gives 823, but the loop bench measures 838 on c855d45 as well.

In queue_overflow the queue then reaches the level in two of the five
epochs after count 320,000 (at about counts 360,000 and 396,000, with 35
and 33 words). A level fall needs no poll in the 234 cycles between the
first and the fourth record of an epoch. That holds in about one epoch of
four, so the case passes with little margin.

## Out of context

`scripts/ooc.py --units loop_engine`, 83 MHz aim:

| RTL | Seed | Fmax MHz | LUT4 | CCU2C | FF | MULT18X18D | Worst path |
|---|---|---|---|---|---|---|---|
| c855d45 | 1 | 73.07 | 6,483 | 729 | 2,331 | 1 | carry unit's step counter through the serial product's bit select into a phase |
| c855d45 | 2 | 76.09 | 6,483 | 729 | 2,331 | 1 | register bus command decode into the sequencer's channel decision |
| a988083 | 1 | 75.42 | 6,545 | 719 | 2,391 | 2 | as seed 2 |
| a988083 | 2 | 76.51 | 6,545 | 719 | 2,391 | 2 | register bus command decode through the sequencer's stall into a phase load of the carry unit |
| a988083 | 3 | 74.81 | 6,545 | 719 | 2,391 | 2 | as seed 2 |

The multiplier adds 60 flip-flops for its operands and product, which
yosys keeps in the fabric, and 42 LUT cells (8,385 TRELLIS_COMB against
8,343). The engine missed 83 MHz
before the change and still does. The serial product's bit select, the
worst path of c855d45 on seed 1, is gone.

## Not checked

- The full image was neither packed nor placed with the change.
- Seed 3 of c855d45 was not run.
- overload_tics no longer reaches a TIC lost in the read-out within its
  130,000 samples, because the engine now keeps up longer. A copy of the
  case at 260,000 samples reaches 44 such losses and matches the model.
  The case file was not changed, and the case stays a listed miss with
  that reason.

## Closing 83 MHz out of context

On seed 1 the worst path of 1384c4e (the loop engine's RTL of a988083)
ran from the register block's offset through the start-register compare,
the refused-write test and the configuration-write flag into the
sequencer's stall, then through exec and the carried-state unit's start
into the phase registers:

```
clk-to-q  0.40  0.40 Source registers.offset_TRELLIS_FF_Q_1.Q
   logic  0.18  5.27 Source registers.write_LUT4_A.F
   logic  0.18  6.43 Source sequencer.exec_LUT4_Z.F
   logic  0.18  9.07 Source carry.arriving_bank_LUT4_C_Z_LUT4_Z.F
   setup  0.00 13.26 Source carry.phase_TRELLIS_FF_Q_24.DI
ERROR: Max frequency for clock 'clk_sys62': 75.42 MHz (FAIL at 83.00 MHz)
```

We cut it in four steps, each out of context with `scripts/ooc.py --units
loop_engine` and checked with the loop bench:

- The register block decodes the bus word as it takes it (channel range,
  read-only block, start register) and registers the two flags that the
  sequencer's stall reads. The configuration-write flag no longer leaves
  out a refused write, so such a write holds the sequencer for one cycle
  it did not hold before. This is the only change of behaviour, and it
  moves no record or message.
- The carried-state unit loads the advance message last in its register
  block, so the late start selects the final multiplexer stage. No other
  load of those registers happens while the unit is idle.
- The sequencer takes V + 1 at the release, so that a count's distance
  from the outage is one subtraction from the block RAM's output.
- It also takes ADVANCE + 1 for the serial advance multiplier and the end
  of the skipped range at the release. A command count is then tested
  against both ends of the range in parallel, which gives the same result
  as the old subtraction and compare for every V and ADVANCE, wrap
  included (a scratch check of 300,000 random and edge cases, not
  committed).

| Commit | Seed | Fmax MHz | LUT4 | CCU2C | FF | Worst path |
|---|---|---|---|---|---|---|
| 1384c4e | 1 | 75.42 | 6,545 | 719 | 2,391 | bus offset through the stall and the carry unit's start into a phase |
| d172412 | 1 | 78.35 | 6,436 | 719 | 2,396 | state RAM output through the loss distance and the skip compare |
| 71914c5 with the V + 1 of e74a74c | 1 | 80.96 | 6,424 | 751 | 2,460 | ADVANCE + 1 into the serial advance product |
| 71914c5 with e74a74c less the parallel range test | 1 | 81.53 | 6,546 | 751 | 2,493 | state RAM output through the loss distance and the skip compare |
| e74a74c | 1 | 84.57 | 6,566 | 783 | 2,495 | carry unit's anchor RAM through the settle test into `stepped` |
| e74a74c | 2 | 85.75 | 6,566 | 783 | 2,495 | V into the carry unit's anchor write data |
| e74a74c | 3 | 83.76 | 6,566 | 783 | 2,495 | as seed 1 |

The third and fourth rows were measured on the working tree before the
sequencer's change was committed whole, so they have no commit of their
own. The engine takes 8,550 TRELLIS_COMB cells against 8,385 before. All
three seeds meet 83 MHz with no hold violation, seed 3 by 0.11 ns, whose
slack histogram starts at +109 ps.

The loop bench (`python3 -m pytest -q tests/unit/loop`) passes its 27
tests on every step, and its records, messages and register reads are
identical to those of 1384c4e in every case. Its cycle figures:

| Figure | 1384c4e | e74a74c |
|---|---|---|
| worst dump frame (budget cases) | 838 | 838 |
| TIC frame, unit free | 75 | 75 |
| TIC frame, largest in the bench | 223 | 223 |
| release, worst | 582 | 582 |
| dump frames of all cases, cycles in total | 3,369,368 | 3,369,382 |

The 14 cycles are the refused writes of the command cases, which now hold
the sequencer (stalls seen in those two cases, 24 before and 28 after).

On e74a74c `make lint` is clean, `python3 -m pytest -q tests/model`
passes 303 tests, and the top-level cases lock_sequence, tic_period,
queue_overflow, resume_lock, clock_stop_short, command_races and overload
pass (`TB_WORK=$PWD/build/tb TB_JOBS_CASES=4 bash tests/tb/run_all.sh`
with the seven names, 114 s of cases). In queue_overflow irq_n falls 3
times, as on a988083.

Not checked with these changes:

- the rest of the CI set of top-level cases, the coverage run and the
  netlist smoke test;
- the full image, which was neither packed nor placed;
- the other units out of context, which share no RTL with the change.

Since a4ed259 the loop bench reaches both ends of the skipped range and its
wrap. Four skip cases (seeds 20 to 23, two of them with bus traffic and a
slow queue) each arm starts and stops at exactly V, V + 1, R + 2 and R + 3
of two releases. The first release lies inside one period of the 32-bit
count. The second ends at 2^32 - 1 (skip-end), starts at 0 (skip-start) or
crosses 2^32 (skip-cross, with one more stop at 2^32 - 1 and start at 0,
both inside). The bench expects the cancellations of the specification's
rule, `(count - V - 1) mod 2^32` at most ADVANCE + 2, as the model does.

Each mutant was made as a one-line `sed` edit of the range test in a scratch
copy of the tree under build/, never in the worktree, and run with
`python3 -m pytest -q tests/unit/loop -k "skip or resume"`:

| Mutant of `skip_in_range` | resume 14, 15 and budget | skip-end 20 | skip-start 21 | skip-cross 22, 23 |
|---|---|---|---|---|
| `<` for `<=` at the end, unwrapped branch | pass | fail | fail | fail |
| `<` for `<=` at the end, wrapped branch | pass | pass | pass | fail |
| wrapped branch never taken (`1'b0 ?`) | pass | pass | pass | fail |
| `>` for `>=` at the start, unwrapped branch | pass | fail | fail | fail |

Every failure is a missing stop at R + 65536 or one too many, for example
`227 messages, expected 231` on skip-end with the first mutant. The
unmodified RTL and the model agree at every edge, so there is no finding
against the specification. A new model test checks the model's own range
at the same counts, and fails with `<` at its end or without the mod 2^32.
On a4ed259 the whole loop bench passes 31 tests (137 s) and
`python3 -m pytest -q tests/model` passes 304.

Still not reached are an ADVANCE of 2^32 - 2 or more, at which the
sequencer skips every count, and commands armed 2^31 samples or more
ahead, which the interface does not allow.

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

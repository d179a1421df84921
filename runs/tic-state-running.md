# TIC records and STATE of channels the loop engine does not follow

Two faults had one root. The loop engine learns that a channel starts or
stops only from the channel's frames, and two things leave the engine's
record of a channel and the channel itself apart.

- A lone clk_sys62 reset clears the engine's context of every channel
  while the channels run on in the sample domain. Their dump frames took
  the path of a channel that is not running, but their TIC frames were
  still formed from the carried anchor, which no longer follows the
  channel. The records carried lock flags clear and phases that were not
  the channel's. A start cancelled at a clock-loss release and a stop
  that reached the channel too late leave the same state.
- A stop that takes effect in the channel ends its frames, so the engine,
  which takes a stop at the channel's next frame, never took it. STATE
  kept bit 0 and the lock and sync bits set for ever (review finding
  CR-6).

## Fix

- The sequencer branches a TIC frame of a channel whose context is not
  running to a path that writes the overrun count and releases the frame
  (`B_IDLE_TIC` at the frame's fourth step, after the armed-command
  branch). A TIC frame that is a channel's first frame at or after its
  start's count still takes the start first and is recorded with the
  start's state. The TIC of a running channel takes the same cycles as
  before.
- Each channel exports its stage-0 running flag. The channel array takes
  the 24 flags into clk_sys62 through one `sync_bit` each, and the loop
  engine's register block shows STATE bits 0 to 5 only while the engine's
  context and the channel's flag both show the channel running.
- The model's `LoopChannel.tic_record` returns no record for a channel
  that is not running, and `Engine.registers` masks STATE bits 0 to 5 with
  the model channel's running flag. The testbench's snapshot history now
  records the flag's edges, and bits 0 to 5 of a snapshot may take the
  value of a model state at the same dump index within 12,000 samples, or
  while a command is pending the value from before it.

## Runs

Loop bench, reset case, seed 7, with a TIC frame of each of three channels
after the reset and a TIC frame as the first frame of a restart. With the
new branch's condition forced false, the records after the reset differ,
for example a TIC record where none is due:

```
record 13: got ['0x25082a00', '0xa6bf1d84', '0x59f000c', '0xce8d9bf4', '0x52cd36d9', ...]
           expected ['0x150b0407', '0xa6c66e90', '0xffff000c', ...]
```

With the running flag left out of STATE, the read of a channel whose flag
the bench clears fails:

```
register 0012a0: got 00000807 expected 00000800
```

The existing top-level case lock_sequence stops channel 18 at count
380,000 and reads its registers every 30 us. Built without the flag in
STATE (scratch copy of the RTL, not committed), it fails against the new
model. The reads after the stop:

```
S 18 394773 00000c3f 0000a7c1 15d2f31e ...   without the flag
S 18 394773 00000c00 0000a7c1 15d2f31e ...   with it
```

In the channel array bench, wiring channel c's synchronizer to the flag
of channel c + 1 (scratch copy) gives 10 errors on seed 3, for example
`running flags 800000 on clk_sys62, channels' own flags 000001`.

| Run (commit 12b9e8f) | Result |
|---|---|
| `make model-test` | 308 passed |
| `make checks` | 92 passed, 12 of them the new snapshot checks |
| `make lint` | clean |
| loop bench, `pytest tests/unit/loop` | 31 passed |
| channel and array benches, tests/unit/channel/run.sh | 11 passed, 4 or 6 flag edges per array run |
| `make tb` (CI set) | 43 passed, overload_tics the listed miss, suite 402 s |
| resume_lock, lock_long (coverage set) | passed, 224 and 191 snapshots |
| lock_sequence snapshots | 93 match; without the flag in STATE the read at 394,773 fails |
| `make crossings` | 12 clock pairs, adc_clk to clk_sys62 45 synchronizer stages, none unchecked |
| `make four-state` | passed |

Not run: the rest of `make unit` (host, blanker, search and snapshot
benches, whose sources did not change), the planted faults, coverage,
place and route and the netlist smoke test. No top-level case yet checks
TIC records after a lone clk_sys62 reset, and none reads STATE after a
stop armed at a clock-loss release. The engine still takes a start or
stop that had passed when it reached the channel, which the channel
ignored (CR-6).

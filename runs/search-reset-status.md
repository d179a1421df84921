# Search STATUS after a lone clk_smp reset

search_reset_smp was a listed miss. After a clk_smp reset in mid-sweep,
STATUS read state 0 with sequence number 0, where the interface
specification has STATUS name the sweep whose state it shows. The number
lived in search_core (sweep_sequence) under rst_smp, so the reset cleared
it with the state. The design specification said only that the reset
leaves state idle, and now also says that STATUS shows the ended sweep's
number (Search bank, Commands and resets).

The unit bench found a second fault once it read STATUS in the first
clk_sys62 cycle after the reset. It read 0x12, the sweeping state, because
the report crossing's source side was itself in reset and sent nothing.

## Fix

- sweep_sequence takes the whole-chip reset of the sample domain
  (rst_smp_config) instead of rst_smp.
- The source side of the report crossing takes the same reset, so it sends
  on through a lone clk_smp reset and clk_sys62 sees state idle with the
  kept number before the reset ends.
- model/search.py gains reset_sample_domain, which ends the sweep and gives
  that STATUS view. The search unit bench compares its read after the reset
  with it.

The case file and its expected outcome are unchanged.

## Results

All runs are on commit a105430 unless marked. The "before" column is commit
c855d45 (integC).

| Run | Before | After |
|---|---|---|
| search_reset_smp, STATUS 500 samples after the reset | 00010000, state 0, sequence 0 (listed miss) | 00010010, state 0, sequence 1, pass |
| search_reset_smp, STATUS at count 121,000 | 00030024 | 00030024 |
| unit bench reset_smp, STATUS in the first cycle after the reset | 00000012, fail (commit a6b6b64) | 00000010, pass |
| unit bench, six cases | not run | 6 passed |
| rst_smp flip-flop loads (synthesis) | 5,821 | 5,511 |
| rst_smp_config flip-flop loads (synthesis) | 315 | 625 |
| LUT4 / TRELLIS_FF (synthesis) | 41,581 / 66,041 | 41,577 / 66,041 |

From the acquisition check of search_reset_smp:

```
  12 report registers at count 121000 equal the model
  STATUS at count 121000 reads 00030024 (state 4, sequence 2)
  STATUS at count 500 reads 00010010 (state 0, sequence 1)
  channel 12 not started (STATE 00000000 at count 121000)
```

Also run on a105430, all passing: the top-level cases search_reset_qspi,
search_handoff, search_noise, reset_smp and control_reset_length, the model
tests (302 passed), `make lint`, `make four-state` (135,198 checks with no
unknown value) and `make crossings` (12 clock pairs, every crossing
synchronized or held). `make tb TB_JOBS=2` ran the whole CI set on the same
commit in 929 s: 42 passed and the two listed misses queue_overflow and
overload_tics failed as listed.

## Timing

The change moves 310 flip-flops of the clk_smp domain from rst_smp, which
runs on a global buffer, to rst_smp_config, a fabric net driven by one
reset synchronizer, so that net now has 625 loads. Its release is a clk_smp
path. Place and route was not run, so its routed delay is not known.

## Not run

- Place and route, out-of-context runs and the netlist smoke test.
- The planted faults (`make faults`).
- No case reads STATUS while the clk_smp reset is asserted. It can show the
  sweeping state there for a few cycles.

# Search STATUS and hand-off after a lone clk_sys62 reset

The START counter (start_sequence) was reset by rst_sys62, while the
sample domain kept its last report and went on sending it. A new case of
the search unit bench, reset_sys62, was written from the interface rule
before the fix. A sweep numbered 1 ends detected and is handed off to
channel 7. A lone clk_sys62 reset of 16 cycles follows, then the host
writes every setting again with hand-off to channel 12 and starts a second
sweep on samples without signal. On commit 4215edb it failed. The new
START was numbered 1 again, so STATUS read the old detection (00000013) as
the new sweep's, and because `started` was set and `handled` clear, that
detection was handed off to channel 12 while the new sweep was armed:

```
reset_sys62: 10 hand-off writes after the clk_sys62 reset, first H 001301 0002b817
reset_sys62: 533 of 555 STATUS reads after the new START show sequence 1 with another sweep's state, first 00000013
reset_sys62: final STATUS 00020114 shows a hand-off
```

STATUS read 00000000 in the first cycle after the reset, because the
report crossing's destination was also on rst_sys62.

## Fix

- start_sequence and the destination side of the report crossing take
  rst_sys62_config, a new synchronizer of the whole-chip reset on
  clk_sys62. The next START takes number 2, and STATUS reads the last
  report from the first access after the reset.
- `started`, `handled` and STATUS bits 8 and 9 stay on rst_sys62, so a
  detection reported from before the reset is never handed off.
- search_core takes a start's number with the new sweep's first state
  instead of on the command's arrival. With only the first change the
  case still failed on two reads of 00000020, state 0 under the new
  number, which the clk_smp reset rule reads as a sweep ended by a reset.
- model/search.py gains reset_register_domain, which the unit case uses.

## Results

"Before" is commit 4215edb (the case on the integC RTL). "After" is commit
06e3346.

| Run | Before | After |
|---|---|---|
| unit bench reset_sys62, STATUS in the first cycle after the reset | 00000000 | 00000013 |
| unit bench reset_sys62, STATUS after the new START | 00000013, 00000010, 00000011, 00000111 ... 00020114 | 00000013, 00000010, 00000021 ... 00020024 |
| unit bench reset_sys62, hand-off writes after the reset | 10 (channel 12) | 0 |
| unit bench, all cases | 6 passed (c449eb2), reset_sys62 fails | 7 passed |
| rst_sys62 flip-flop loads (synthesis) | 2,676 | 2,367 |
| rst_sys62_config flip-flop loads (synthesis) | none | 313 |
| LUT4 / TRELLIS_FF (synthesis) | 41,631 / 66,101 | 41,540 / 66,101 |

Also run on 06e3346, all passing: the top-level cases search_handoff,
search_noise, search_reset_smp, search_reset_qspi, reset_sys62 and
control_reset_length, the model tests (303 passed), `make lint` and
`make crossings` (12 clock pairs, every crossing synchronized or held)
and `make four-state` (135,198 checks with no unknown value). The "before"
synthesis figures are of the integC RTL (c449eb2), synthesized with the
same flow script.

## Timing

The 313 loads of rst_sys62_config are on a fabric net driven by one
reset synchronizer. Its release is a clk_sys62 path at 62.5 MHz. Place
and route was not run, so its routed delay is not known.

## Not run

- Place and route, out-of-context runs, the netlist smoke test and the
  planted faults.
- The whole CI testbench set (`make tb`).
- No top-level case runs a search sweep across a lone clk_sys62 reset,
  because the system model does not take that reset for the search bank.

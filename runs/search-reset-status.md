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

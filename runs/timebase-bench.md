# Time-base unit bench

The bench (tests/unit/timebase) runs the time base, the front-end SPI master
and the sample-count crossing in Icarus Verilog, with the testbench's models
of the IDDRX1F and ODDRX1F cells, and compares them with model/timebase.py.
Each scenario draws the phases of clk_sys125, clk_smp and clk_sys62, a
coherent or drifting ADC clock (up to 40 ppm off the 24:25 ratio), event
pulses on both inputs (some pairs inside one window), host requests (some
written twice in a row), three 1PPS arms (one of them late) and three SPI
frames. It ends with three lone clk_sys125 resets: one in mid-capture with a
write during the reset, one with a write requested after the fifth clk_sys62
edge past its end, and one with a capture request after the sixth.

The model is given the true edge times of every clock and pin. From the RTL
it takes only the cycles in which host requests and arms reach clk_sys125,
which depend on the crossing. It then predicts every capture record bit for
bit, the 1PPS pin edges in femtoseconds, the `pps_tick` and `event_tick`
cycles, the SPI pin levels at every clk_sys62 edge of each frame and the
received words. Records that the buffer of four drops are allowed only where
a TB_STATUS read shows the buffer full.

## Commit d7762ab

`make unit-timebase` (tests/unit/timebase/run.sh):

| Scenario | Records | 1PPS firings | Failures |
|---|---|---|---|
| seed 1, coherent | 65 | 21 | 0 |
| seed 2, coherent | 59 | 22 | 0 |
| seed 3, coherent | 53 | 13 | 0 |
| seed 4, drifting | 61 | 20 | 0 |
| seed 5, drifting | 56 | 11 | 0 |
| seed 6, coherent | 57 | 11 | 0 |
| seed 1, vernier summed against the previous count (planted) | 65 | 21 | 65 |
| seed 1, every event tagged on the rising half (planted) | 65 | 21 | 11 |

Both planted faults are one-line changes to a copy of rtl/timebase.sv, and
the run fails unless the bench reports failures for each.

While the bench was written it caught three faults of the bench itself (a
string `case` that Icarus does not support, a forked reset release that read
a variable already overwritten, and buffer overflows from too few record
reads), and none of the RTL. The pin latencies it checks are those of the
cell models, not of the device.

Not run: the top-level testbench cases for these units (specification,
Test plan), a netlist run of the bench, and the four-state run with 1PPS
armed.

## Crossing check on the full netlist

The first synthesis of the full image with the time base (commit d7762ab)
failed `make crossings` with 46 unchecked registers, all of them clk_sys125
sinks of the held message:

```
clk_sys62 -> clk_sys125: 2 synchronizer stages, 0 held-data registers, 46 unchecked
    UNCHECKED time_base.armed from ['time_base.armed_LUT4_B_D_CCU2C_B0_CIN_CCU2C_COUT_S0_LUT4_Z_C']
```

Synthesis had renamed most flip-flops of the packed message after the nets
they feed, so the check could not match them to the held-data list. A `keep`
attribute on the held message and record (commit 48edeba) keeps their names,
and the same check then passes:

```
clk_sys125 -> clk_sys62: 4 synchronizer stages, 1 held-data registers, 0 unchecked
clk_sys62 -> clk_sys125: 2 synchronizer stages, 43 held-data registers, 0 unchecked
check_crossings: 7 clock pairs, every crossing synchronized or held
```

# Crossing check on the full netlist with the host port's waiver removed

The crossing check counted a destination register as held when every
source register of the other domain matched a pattern, and the pattern
`host.*` matched every register of the host port. A netlist of two
flip-flops, `host.registers.irq_status` on clk_sys62 feeding
`host.target.transmit_nibble` on qspi_sclk, passed as held. The full netlist
with the status byte's overflow synchronizer bypassed passed as well.

We replaced `host.*` with the registers that the RTL holds across a
handshake: `host.target.read_address`, `host.target.read_data`, the write
FIFO and queue storage, `host.queue.visible_pointer` and
`host.queue.visible_flush`.

## First run

On the netlist of d7f12ca the narrowed check failed with 54 unchecked
registers, all on clk_sys62 -> qspi_sclk:

```
clk_sys62 -> qspi_sclk: 9 synchronizer stages, 0 held-data registers, 0 fixed-phase registers, 54 unchecked
    UNCHECKED host.target.transmit_nibble from ['host.queue.acknowledge_toggle_LUT4_B_A_TRELLIS_FF_Q (no RTL name, rtl/meas_queue.sv:146.3)', ...
```

None of them was a missing synchronizer. The check named a flip-flop after
its cell, and yosys names a cell after whatever net is left at its output.
After abc9 about a third of the flip-flops (21,485 of 66,214) have no RTL
name on their Q net, so the cell takes the name of a LUT input several cells
away. The bits of `read_data` were called `host.target.hold_stage.meta_...`
and `visible_flush` was called `host.queue.acknowledge_toggle_LUT4_B_A`. The
same naming had counted registers as synchronizer stages because their cell
names began with a synchronizer's name, among them destination registers of
cfg_xing crossings, quad-SPI transmit registers and a time-base register.
With their own names they are all held registers of named sources.

## Fix

- The check names a flip-flop by the nets on its Q that carry an hdlname,
  matches patterns against every such name, and treats a flip-flop without
  one as matching no pattern and no synchronizer.
- The four held registers of the host port are declared with `(* keep *)`,
  so their names survive abc9, as the time base and snapshot prefetch
  already do for theirs.

## Results

| Netlist and check | Result |
|---|---|
| d7f12ca netlist, old check | 12 clock pairs, 0 unchecked |
| d7f12ca netlist, narrowed patterns, cell names | 30 unchecked |
| d7f12ca netlist, narrowed patterns, RTL names | 54 unchecked |
| a660453 netlist (keep), narrowed patterns, RTL names | 12 clock pairs, 0 unchecked |
| a660453 netlist, overflow_stage bypassed, old check | passed |
| a660453 netlist, overflow_stage bypassed, new check | UNCHECKED host.target.transmit_nibble from host.queue_overflow |
| two-flop netlist of the first paragraph, old / new check | passed / failed |
| LUT4 / TRELLIS_FF (synthesis), d7f12ca / a660453 | 41,562 / 41,524 and 66,214 / 66,214 |

On the a660453 netlist the held host registers are the sources of 24
(`read_address`), 30 (`read_data`), 32 (`visible_pointer`) and 64
(`visible_flush`) destination registers. The write FIFO is built from
TRELLIS_DPR16X4 and the queue from DP16KD, which the check handles by their
own rules, so their two patterns match nothing in this netlist.

The bypassed and two-flop netlists were made by hand and are not committed.
`make checks` (80 tests), `make lint` and `make four-state` (135,198 checks
with no unknown value) pass on a660453. The testbench and the planted
faults were not run.

# Line coverage of the top-level testbench

The 14 top-level cases were run on commit eac0412 with Verilator line
coverage, and the per-case files merged:

```
TB_VERILATOR_FLAGS=--coverage-line bash tests/tb/run_all.sh
verilator_coverage --write merged.dat build/tb/runs/*/bench.cfg.coverage.dat
verilator_coverage --annotate annotate --annotate-all merged.dat
```

```
Total coverage (1561/2134) 73.00%
```

The release target is 90%, so it is not met. The total includes the
simulation models of the device primitives. Lines counted as hit per file,
read from the annotated sources:

| File | Lines hit | Share |
|---|---|---|
| loop_sequencer.sv | 538 of 883 | 61% |
| loop_cordic.sv | 26 of 42 | 62% |
| loop_registers.sv | 49 of 66 | 74% |
| global_regs.sv | 59 of 68 | 87% |
| capture.sv | 46 of 52 | 88% |
| channel.sv | 252 of 274 | 92% |
| every other design file | 95% or more | |

Most of the missed lines are in the loop engine's microcode and in register
reads that no case makes. The cases track for a few milliseconds, so the
sequences for secondary synchronization, half-cycle steps and loss of lock
are reached in the loop engine's unit bench (tests/unit/loop), which replays
the model to carrier lock, but not at the top level.

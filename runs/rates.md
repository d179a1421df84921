# Full-length rate runs

`make rates` runs the two cases of the `rates` set in the top-level
Verilator testbench, side by side on one core each, and `make release` calls
it. Both cases track the 24 channels of lock_long (1 ms dumps, 100-chip
secondary codes, 50 to 55 dB-Hz) from their starts at counts 70,000 to
116,000, with every record compared with the bit-exact model as in CI.
tests/tb/rates_check.py then judges the rates from the run's summary and
records.

| Case | Samples | What it shows |
|---|---|---|
| rates_snapshot | 34,400,000 (0.287 s) | a capture of the whole SDRAM, 2,097,152 blocks, armed at count 240,000 while the 24 channels track; three stretches of 4,096 words read back through SNAP_READ (the first words, the middle and the last words of the memory) |
| rates_measurements | 6,200,000 (51.7 ms) | the measurement queue at 1 ms dumps with 24 channels and no snapshot |

The rates check passes a run when:

- the capture wrote every block (SNAP_WRITTEN and the SDRAM model's write
  beats, 8 per block) and ended in state 5, which the harness checks;
- the write beats, from the first to the last, sustain at least 119.88 MB/s
  (0.1% under 120 MB/s);
- every word read back equals the samples of its count;
- every channel dumps every 1 ms to the end of the run and holds code lock in
  its last record;
- no epoch marker counts a dropped epoch, QUEUE_DROPPED reads zero at the
  end, and the queue's bytes over whole epochs stay under the requirement's
  3 MB/s.

The check was seen to fail on a run whose records came from 13 channels
only (the snapshot_tracking case), and tests/checks/test_rates_check.py
feeds it eight bad runs in CI, each failing with its own message.

## Results

Both cases passed in one `make rates` on commit ef2d135, started at 09:16
UTC on the shared 15-core machine at a load of 15 to 28. The target took
7,675 s (2 h 8 min) including the sample generation and the model
comparison, which run in the same worker as their case.

| Figure | rates_snapshot | rates_measurements |
|---|---|---|
| ADC cycles simulated | 34,438,698 (292.5 ms) | 6,238,362 (57.5 ms with the set-up) |
| Harness wall time | 6,827 s (5,044 cycles/s) | 942 s (6,624 cycles/s) |
| Capture | 2,097,152 blocks from count 240,151, state 5 | none |
| Write beats, first to last | 16,777,216 in 279.620 ms | |
| Sustained write rate | 120.00 MB/s, the 0.2796 s depth | |
| SDRAM clocks carrying write data | 48.0% | |
| SDRAM rule violations, longest refresh gap | 0, 7,744 ns | 0, 7,680 ns |
| Read back bit-exact | 12,288 words, 272 refreshes inside the read | |
| Dump records, all matching the model | 6,845 from 24 channels | 1,205 from 24 channels |
| Queue rate over whole epochs | 1.836 MB/s over 283.0 ms | 1.836 MB/s over 48.0 ms |
| Share of the port's 25 MB/s | 7.3% | 7.3% |
| Dropped epochs, overruns | 0, 0 | 0, 0 |
| Code lock, carrier lock at the end | 24, 18 of 24 | 24, 16 of 24 |

From the rates check of rates_snapshot:

```
rates: snapshot 2097152 blocks (0.2796 s) written in 0.2796 s at 120.00 MB/s sustained,
36567264 SDRAM clocks in the run, 12288 words read back bit-exact; 6845 dump records from
24 channels at 1 ms, queue 1.836 MB/s over 283.0 ms against 3 MB/s needed and the port's
25 MB/s (7.3%), 0.524 MB read, no epoch dropped, code lock on every channel at the end,
carrier lock on 18
```

The controller kept pace with the samples for the whole depth while the
channels tracked and the host drained the queue. It wrote one 8-beat burst
per block (2,097,152 WRITE commands, 68,988 row activations), so write data
took 48% of the SDRAM clocks against the 175 MB/s (70%) that the
requirements count as usable. The queue rate agrees with the interface
specification's 459 words per average epoch (1.84 MB/s) and stays well
under the 3 MB/s that the requirements allow for it.

## Not checked

- The write FIFO's fill is not visible at the top level. The snapshot unit
  bench reports a peak of 6 of its 34 words at 120 MB/s (runs/snapshot-unit.md).
- The read-back covers 12,288 of the 8,388,608 words. Reading all of them
  through the 25 MB/s port would take 1.3 s of simulated time.
- The ADC runs at its nominal 120 MHz in both cases, with the reference
  4 ppm fast in rates_snapshot and 3 ppm slow in rates_measurements.

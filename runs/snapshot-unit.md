# Snapshot unit bench

The bench (`make unit-snapshot`, tests/unit/snapshot) runs the snapshot unit
behind the real host port in Icarus, with a quad-SPI host that sends register
frames and SNAP_READ frames at 50 MHz, a sample source whose every byte is a
function of its sample count, and an SDR SDRAM model. The model stores the
memory (1 Mi words, higher addresses alias), returns read bursts at CAS
latency 3 with the data changing 3 ns after the SDRAM clock edge, and checks
the controller rules of the design specification at every edge: the
power-up wait, the initialization order and mode word, tRCD, tRP, tRAS, tRC,
tRFC, tWR, tMRD, one open row, burst spacing and columns, DQM on read and
write bursts, the FPGA's drive on write words, READ-to-WRITE spacing, bus
contention and the refresh interval.

## Commit aa89dfd

Full power-up wait (25,000 cycles), 8.7 ms simulated:

```
capture: 300 bursts in 39864.0 ns, 120.0 MB/s sustained; write FIFO peak 6 words
SDRAM: 1163 writes, 2337 reads, 125 activates, 94 refreshes, longest refresh gap 981 edges,
       3 words masked by a reset, 0 rule errors
read-back: 1079 words checked, 9 frames waited
2317 passed, 0 failed
```

The sequence and what each step requires:

| Step | Pass condition |
|---|---|
| Power-up | state 1 after the wait, reset flag set, one LOAD MODE after at least two REFRESH |
| Capture of 300 blocks at once | SNAP_WRITTEN 300, every SDRAM word equals the samples from SNAP_FIRST on, no flags |
| SNAP_READ from 0, 37 and 1195 | every word equals the expected samples; frames before the stream is ready return status bit 0 clear and zero words |
| Frame cut three nibbles into a word | the next frame at the following address gets that word |
| FIFO stalled 25 us in mid-capture | state 6 with the overflow flag, and every block counted holds the right samples |
| Lone clk_smp reset in mid-capture | state 6 with the sample-reset flag only, blocks counted hold the right samples, the next capture is whole |
| Lone clk_sys62 reset in mid-capture | the capture runs on to 500 whole blocks; SNAP_LENGTH reads its reset value right after |
| Lone clk_sys125 reset in mid-capture | status shows the reset flag, then state 1; the next capture and read-back are whole |
| Lone quad-SPI reset in mid-read-back | the next SNAP_READ seeks and returns the right words |
| Lone clk_sys125 reset in mid-read-back | the next SNAP_READ after state 1 returns the right words |
| Read of 400 words in one frame | 64 us of reading across eight refreshes with no late word |

The write rate is the sample rate, 120 MB/s, because the controller keeps up:
the write FIFO never held more than 6 words against the 34 derived in the
design specification. The longest gap between two REFRESH commands after the
initialization was 981 edges, inside the 984 of rule 8 and the 1,030 across a
lone reset.

## Checks seen to fail

- With WRITE_TO_PRECHARGE set one cycle short (a copy of sdram_ctrl.sv,
  power-up cut to 2,500 cycles, 80 us run) the model reports
  `SDRAM RULE: tWR: 1 edges after the last write word` twice and the bench
  fails.
- Before the model accepted words masked by a reset, the clk_sys125 reset in
  mid-capture made it report `DQM not low on a write data edge`; the rule is
  now that DQM high masks the word, as rule 9 of the specification says.
- A first version of the bench expected samples beyond the end of a 1,200-word
  capture and failed on 4 words, which showed that the comparison is live.

## Not checked here

- The top-level testbench has no SDRAM model, so no top-level case captures
  or reads back a snapshot.
- The sample source is ideal: no clock loss, no hold, no sample-domain
  restart with a gap in the count.
- The full memory depth (2,097,152 blocks, 0.28 s) and the wrap of the
  read-back stream at word 0x7FFFFF are not run; the model keeps 1 Mi words.
- The 1PPS and event triggers are not exercised; the bench arms with trigger
  0 only.

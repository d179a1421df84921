# Lost epochs after a clock-loss release and after a lone clk_sys62 reset

Two top-level cases check epochs that the design loses although nothing
overflowed. Both fail on the RTL of commit 85eb232, as intended, and are
written to pass once the read-out and the queue keep those epochs.

## clock_stop_tic_release

Four channels (2, 5, 8 and 17) run open loop on codes of 301 to 323
chips, with dumps of two epochs (7,060 to 7,580 samples) and TIC_PERIOD
3,698. After the usual
500 us stop before the starts, the ADC clock stops five times, each time
0 to 8 samples after a TIC and for about 26 us, so that the next TIC falls
just after R. The stops are 21 or more periods apart, so every channel has
its advance before the next stop and keeps code lock.

The release falls on the clock monitor's 1 us window grid, so R mod 120
stays fixed (34 to 36 in this case) whatever the stop length. The distance
from R to the next TIC is therefore chosen by the TIC the stop follows, and
the stop length only picks the window. We placed each stop from the first
runs' reports.

| Stop | V | V after its TIC | R | Next TIC after R |
|---|---|---|---|---|
| 1 | 110,948 | 8 | 114,635 | 3 |
| 2 | 188,598 | 0 | 192,274 | 22 |
| 3 | 269,960 | 6 | 273,635 | 17 |
| 4 | 347,616 | 4 | 351,275 | 35 |
| 5 | 432,669 | 3 | 436,356 | 8 |

The clock-stop check now takes two more items. `tic_window` fails unless
each listed stop reached its window, judged from the reported V and R.
`every_tic` asks for a marker at every TIC from count 0 except those due
from V + 1 to R - 1, and for no marker that counts a dropped epoch. The
records are compared with the model, the TIC records with the channels'
oscillators, and the final reads of QUEUE_DROPPED and OVERRUNS must be 0.

On 85eb232 all five TICs after the releases are lost:

```
clockstop: FAILED: stop 1 (26050 ns): first TIC after the release at 118336, expected 114638
no marker of the TIC at 114638 (3 samples after a release), 192296 (21 samples after a release), 273652 (17 samples after a release), 351310 (35 samples after a release), 436364 (8 samples after a release)
markers count dropped epochs: 118336 counts 1, ...
MISMATCH channel 5: record 17 differs (count 110940)
    rtl   type 2; index 6; flags code lock, lower sync, upper sync, missed update; count 110940; chip 64
ERROR at 4100.825 us: final OVERRUNS: READ of 000020 gave 00000003, expected 00000000
```

The first version of the case ran six channels (also 13 and 22). Stop 1
then also set flag [5] in the TIC records of channels 5 and 17 at 110,940
and of channel 8 at the next TIC, on 85eb232 and on the mended RTL alike,
and OVERRUNS read 3. A trace of the channels' update slots showed late
updates, not lost TICs: channel 17 took the update for dump 6 at count
108,085, 601 samples after dump 6 began, and channel 5 at 110,561. Six
channels of 60 us dumps with a TIC every 31 us ask more of the loop engine
than its cycle budget (design specification, Cycle budget), so its backlog
grew until the updates came late. With four channels no update is late,
and on 85eb232 the five TICs after the releases are still lost.

## queue_reset_idle_host

Two channels run open loop with dumps of about 18,300 and 19,000 samples,
so an epoch of TIC_PERIOD 1,000 adds 19 words and a dump record now and
then. The host stops draining the queue at count 92,100, reads QUEUE_LEVEL
and writes CONTROL = 4 as a one-word frame, and then makes no frame until
count 230,684. Both channels run on over the reset.

The reset returns TIC_PERIOD to 120,000, which the sample domain takes at
the TIC at 108,000, so the next TIC comes at 228,000. The model after the
reset is given that write, because the host does not make it. An epoch of
that length holds about 146 words, well inside the admission's room.

A new check, `queue_reset`, judges the run from the host's reads and the
first frame after the reset. It fails unless more than 301 words were
queued at the reset and two TICs came at least 2,000 samples before the
first frame. It then asks for the marker of each of those TICs with no
dropped epoch counted, every dump record of their epochs, and QUEUE_DROPPED
0 on the first read after the quiet.

On 85eb232 the reset met 307 words, and both epochs were dropped:

```
queue_reset: FAILED: no marker of the TIC at 108000, TIC 1 after the reset (markers after the reset: none)
no marker of the TIC at 228000, TIC 2 after the reset (markers after the reset: none)
QUEUE_DROPPED reads 2 after the quiet, 0 expected
307 words queued at the reset at count 107117
no host frame from the reset to count 230718, past the TICs at 108000, 228000
```

The first reads after the quiet gave QUEUE_DROPPED 2 and QUEUE_LEVEL 0
with status byte 0x8b.

## Runs

Commit 85eb232 with the cases and checks of this change, one job each.

| Case | ADC cycles | Wall time | Result |
|---|---|---|---|
| clock_stop_tic_release | 402,274 | 26 s | FAIL, five TICs lost after the releases |
| queue_reset_idle_host | 260,243 | 15 s | FAIL, both epochs after the reset dropped |
| the other CI cases, 7 jobs | | 120 s suite | 49 passed, overload_tics the listed miss |

Both checks were also run on records made from the model, standing in for
a design that keeps the epochs. They pass there, and compare.py passes on
the quiet reset's records built the same way. The new checks have tests of
their own in tests/checks, 18 in all, each failing on one changed input.

## After the mend

On the RTL of 71ffc19 with the tests of 06cb127, `make
tb` with 6 jobs passed 51 cases with overload_tics the listed miss:

    PASS clock_stop_tic_release: 749 records, 397477 ADC cycles in 26.278 s (15126 cycles/s); clockstop: 6 clock stops detected, held and released within the bound; tic_state: 410 TIC records of 4 channel(s) equal the channel state
    PASS queue_reset_idle_host: 161 records, 260258 ADC cycles in 19.147 s (13593 cycles/s); queue_reset: 2 epochs after the reset admitted whole with 307 words queued at it

The queue_reset check first failed on the mended queue with "channel 6: 1
of the 0 dump records of the epoch of the TIC at 228000". The design runs
on past the model's last sample (236,000) while the host makes its final
reads, and channel 6 wrote a dump record at 247,848. An epoch now ends at
the model's last record at most.

## Not run

A TIC exactly at R was aimed at (stop 2 of an earlier run) but the release
stepped 3 samples past it, so no stop reaches a TIC 0 to 2 samples after
R. A reset close before a TIC is not covered. Neither case was run on the
netlist or for coverage.

# Loop model figures

The figures below come from `model/perf.py`, which replaces the channel with a
float correlation-domain model and feeds its dumps, rounded to integers, into
the bit-exact loop engine of `model/loop.py`. Each dump draws its 16
accumulators from the true code, subcarrier and carrier errors, averaged over 16
points inside the dump, with the channel's signal gain and noise. Every command
was run from the repository root on the 15-core machine with 14 worker
processes. Trials use our own random codes, 100-chip random secondary codes on
both pilots (aligned to the same epoch, as the signal generator makes them),
random data symbols, a 1,000 Hz Doppler, noise sigma 4 levels and dump shift 4.

## Correlation model and its check against the channel

The model uses the signal generator's definitions: four unit components sharing
C, the pilot on the quadrature rail, the lower sideband on exp(-j2πψ), C/N0
against N0 = 2σ²/fs. Gains are computed from the tables (`python3 -m model.perf
design`):

| Quantity | Value |
|---|---|
| 4-bit converter gain, output rms (σ = 4) | 0.9998, 4.041 levels |
| carrier table gain | 31.035 |
| subcarrier table gain (complex exponential subcarrier) | 5.247 |
| prompt noise rms per component, 1 ms, shift 4 | 1,829 |
| pilot amplitude / noise per component at 35, 40, 45, 50 dB-Hz | 1.21, 2.16, 3.83, 6.81 |

Noise of early, prompt and late of one pilot is correlated by the chip fraction
they share (0.659 for 4 samples, 0.318 for 8). Codes of different accumulators
are taken as uncorrelated.

We checked the model against `model/channel.py` on samples made with the same
signal definition (`python3 -m model.perf validate --dumps 400` and
`python3 -m model.perf validate --dumps 60 --validate-len 10230`):

| Check | Model | Bit-exact channel |
|---|---|---|
| noise rms, L = 1023, 400 dumps | 9,254 | 9,331 ± 83 |
| noise rms, L = 10230, 60 dumps | 29,263 | 30,597 ± 698 |
| correlation P-E, P-L, E-L, L = 1023 | 0.659, 0.659, 0.318 | 0.677, 0.665, 0.363 (± 0.025) |
| prompt magnitude at 60 dB-Hz, L = 10230 | 1 | 1.002 to 1.016 |
| prompt angle at 60 dB-Hz, L = 10230 | 0 | -0.9° to +1.5° |
| early, late magnitude, L = 10230 | 1 | 1.002 to 1.032 |

The residual differences of the signal terms are of the size of the code
cross-correlation (about 1/√L of the prompt), which the model leaves out. At
L = 1023 they reach 5% and 3°, at L = 10230 about 1.5% and 1.5°.

## Gains and thresholds

One LSB of a carrier or subcarrier word is fs/2^32 = 0.02794 Hz, and of the
code word 0.02794 chip/s. The update from dump k is in force from dump k+2, and
a discriminator sees the mean error over its dump, so the loops are analysed as
discrete loops with that lag (`pll_impulse`, `first_order_impulse` in
`model/perf.py`). Noise bandwidths are Σh²/(2T) of the impulse response.

- PLL. In lock the FLL error equals the change of phase error between dumps, so
  GAIN_FLL·e_freq adds GAIN_FLL·e_phase to F and acts as proportional gain.
  We design the pair as one second-order loop with ζ = 0.8 and ωn = 21 rad/s:
  (GAIN_PLL_P + GAIN_FLL)·fs/2^32 = 2ζωn gives 1,200 and GAIN_PLL_I·fs/2^32 =
  ωn²T gives 16. With the lag the noise bandwidth is 12.5 Hz, the step
  overshoot 19% and the largest pole 0.983.
- FLL. A pull-in set of 1,000 removes 2.8% of the frequency error per dump (36
  ms, about 7 Hz). The PLL proportional gain takes the rest, 200 in the
  pull-in set and 1,200 in the tracking set, so that the locked PLL is the
  same. The tracking set has no FLL term. Its first value of 200 (1.4 Hz,
  near the narrow FLL of the thesis's Table 8-7) held carrier lock only 70% of
  the time at 35 dB-Hz, at 33° rms. There a 1 ms pilot prompt has an SNR
  of about 2 dB, the cross and dot products of two of them are mostly noise,
  and the angle of each noisy pair adds up to 32,768 × GAIN_FLL to F, which
  walks the frequency. The fold at dot < 0 did the same before
  synchronization (14 Hz per fold at 1,000). With the pull-in set kept in
  tracking the carrier held lock 74.6% of the time at 40 dB-Hz, at 44° rms
  (`python3 -m model.perf jitter --cn0 40 --trials 28 --dumps 4000 --settle
  1500 --code-err 0 --freq-err 0 --sub-err 0 --set GAIN_PLL_P=200
  GAIN_FLL=1000`, commit a909555).
- DLL. For small errors e_code = 2^16/(1-δ)·τ with δ = 0.341 chip, reduced by
  the normalisation by pE+pL to a fraction A²R²/(A²R²+2σ²) of that (0.24, 0.50,
  0.76, 0.91 at 35 to 50 dB-Hz). GAIN_DLL = 124 sets 1.0 Hz at 45 dB-Hz (0.32,
  0.66, 1.20 Hz at 35, 40, 50).
- SLL. e_sub has a slope of 2^16 per subcarrier cycle, so GAIN_SLL·fs/2^32 =
  4BL gives 143 for 1.0 Hz.
- Signs. All gains are positive. With the wipe-off by exp(-j2πθ) a positive
  e_phase means the signal leads the oscillator. The lower sideband brought
  down by C+jS turns by -2πe_ψ and the upper one by C-jS turns by +2πe_ψ, so
  z = Pb'·conj(Pa') has the angle 4πe_ψ and a positive e_sub means the signal
  subcarrier leads. The early replica is 4 samples ahead, so pE > pL means the
  code leads. The closed-loop runs below converge with these signs.
- Thresholds are set against the scaled prompt noise σa² = 1829² per
  component, in units of σa²/16 (the indicator is compared after >> 4).
  Noise alone gives CdLi ≈ 4σa², so T_LOSS = 4.5σa²/16 = 940,000. SbLi and
  CrLi are zero on noise and 4A² (5.8σa² at 35 dB-Hz) in lock, so T_SUB =
  T_CARR = 2σa²/16 = 418,000. Other noise levels or shifts need the thresholds
  scaled by the noise power.

In the runs the host emulation starts a channel with `PULL_IN_GAINS` and writes
`DEFAULT_GAINS` two dumps after the first record that reports carrier lock
(`--pull-in`).

## Figures with the delay check and the tracking gains without FLL

These runs were made at commit 2200ca0, one worker process per command and
two commands at a time. The later commits narrow the slew field of SUB_CHECK
and write it in the generator only for dumps of at least 65,536 samples,
which leaves these runs unchanged (their slew word, 4,474, fits both). The
trials write SUB_CHECK for 120,000-sample dumps (n = 1,875, slew word 4,474)
unless `--no-check` is given.

### Cause of the two faults

- False lock. At the false point the subcarrier is half a period off and the
  carrier half a cycle off, and the sideband prompts are exactly those of
  the true point. The DLL forms its powers from each sideband alone, so the
  sign that the half period flips drops out and the code estimate stays
  right. Before this change nothing compared the two estimates, and
  every start placed there declared carrier lock. The loop engine now keeps
  d, the subcarrier phase less 1.5 times the prompt code phase, from the
  start registers and the words it sends. Carrier lock needs |d| below a
  quarter period, and after 256 dumps of subcarrier lock with |d| above it
  the subcarrier is slewed half a period in one dump while the carrier
  steps half a cycle (design specification, Code and subcarrier delay
  check).
- 35 dB-Hz. The FLL term of the tracking gains (GAIN_FLL = 200) kicked the
  integrator on every noisy pair of prompts (Gains and thresholds above).
  The tracking set is now GAIN_PLL_P = 1,200 and GAIN_FLL = 0, the same
  locked PLL without the FLL. The pull-in set is unchanged. Longer coherent
  sums were not needed for carrier lock, so the loop engine still closes
  every loop at every 1 ms dump.

### False lock from a start half a period off

`python3 -m model.perf falselock --cn0 35 40 45 --trials 200 --dumps 800 --code-err 0 --freq-err 0 --sub-err 32.6 --pull-in --workers 1`

A false lock here is carrier lock declared in three dumps in a row while the
subcarrier is more than a quarter period off. The two dumps after a slew are
not counted, because their records already carry the lock that the words in
flight will make true. The bound is one-sided, at 95%, over the trials.

| start | C/N0 dB-Hz | trials | carrier lock declared | false lock, 3 dumps (95% bound) | half a period off at end | true lock at end | code loss | median dumps to loss | median dumps to the true point |
|---|---|---|---|---|---|---|---|---|---|
| sub error 32.6 ns | 35 | 200 | 138 | 0 (1.5%) | 24 | 120 | 39 | 530 | 371 |
| sub error 32.6 ns | 40 | 200 | 200 | 0 (1.5%) | 0 | 200 | 0 | - | 272 |
| sub error 32.6 ns | 45 | 200 | 200 | 0 (1.5%) | 0 | 200 | 0 | - | 267 |

Before the check every such start declared carrier lock at the false point:
56 of 56 at 45 and at 50 dB-Hz (commit a909555, below). At 35 dB-Hz the
24 trials still half a period off after 800 dumps are trials whose code lock
went first, or whose subcarrier lock came late. None of them declares
carrier lock there.

### Cost in lock time

Starts at the true point, with no code, frequency or subcarrier error:

`python3 -m model.perf lock --cn0 35 40 45 --trials 200 --dumps 800 --code-err 0 --freq-err 0 --sub-err 0 --pull-in --workers 1`

| C/N0 dB-Hz | trials | carrier lock declared | true lock at end | lock ms median | lock ms 90% | code loss | wrong secondary sync | subcarrier half period off |
|---|---|---|---|---|---|---|---|---|
| 35 | 200 | 168 | 119 | 137 | 360 | 43 | 22 | 3 |
| 40 | 200 | 200 | 198 | 28 | 100 | 0 | 0 | 0 |
| 45 | 200 | 200 | 200 | 15 | 70 | 0 | 0 | 0 |

The same at 40 dB-Hz without the check (`--no-check`, 56 trials):

| C/N0 dB-Hz | trials | carrier lock declared | true lock at end | lock ms median | lock ms 90% | code loss | wrong secondary sync | subcarrier half period off |
|---|---|---|---|---|---|---|---|---|
| 40 | 56 | 56 | 55 | 24 | 77 | 0 | 0 | 0 |

From the true point the check costs little: 28 ms against 24 ms in the
median at 40 dB-Hz and 100 ms against 77 ms at 90%, from 200 and 56 trials.

Starts with ±0.3 chip, ±100 Hz and ±10 ns of error, as in the earlier runs:

`python3 -m model.perf lock --cn0 35 40 45 --trials 56 --dumps 2000 --pull-in --workers 1`

| C/N0 dB-Hz | trials | carrier lock declared | true lock at end | lock ms median | lock ms 90% | code loss | wrong secondary sync | subcarrier half period off |
|---|---|---|---|---|---|---|---|---|
| 35 | 56 | 9 | 9 | 810 | 1079 | 47 | 10 | 0 |
| 40 | 56 | 55 | 53 | 366 | 590 | 3 | 3 | 0 |
| 45 | 56 | 56 | 56 | 236 | 295 | 0 | 0 | 0 |

The check costs time only where the code error is large. d carries 1.5
times the code error, so carrier lock waits until the DLL is within about
0.17 chip, and the 1 Hz pull-in DLL takes a few hundred milliseconds from 0.3
chip. At 45 dB-Hz the median lock time rises from 72 ms to 236 ms, while all
56 trials end in true lock (52 before), and no trial ends half a period off
at 40 dB-Hz (16 before). A pull-in set with four times the DLL gain takes
the median at 40 dB-Hz from 366 ms to 267 ms:

`python3 -m model.perf lock --cn0 40 --trials 56 --dumps 2000 --pull-in --pull-in-set GAIN_DLL=496 --workers 1`

| C/N0 dB-Hz | trials | carrier lock declared | true lock at end | lock ms median | lock ms 90% | code loss | wrong secondary sync | subcarrier half period off |
|---|---|---|---|---|---|---|---|---|
| 40 | 56 | 56 | 55 | 267 | 506 | 1 | 1 | 0 |

PULL_IN_GAINS keeps GAIN_DLL = 124, because the hand-off case of the search
bank and the testbench cases were set up with it. The pull-in at 35 dB-Hz
fails for another reason. With 0.3 chip of code error the prompt power is
half its peak, CdLi lies only about 1.2 times above T_LOSS, and 47 of 56
trials lose code lock (48 before).

### Tracking threshold and jitter

`python3 -m model.perf jitter --cn0 35 40 45 --trials 28 --dumps 4000 --settle 1500 --code-err 0 --freq-err 0 --sub-err 0 --workers 1`

| C/N0 dB-Hz | trials used | dumps | carrier lock % | code rms chip (theory) | code rms m | code mean chip | sub rms ns (theory) | sub mean ns | carrier rms deg (theory) | carrier mean deg | freq rms Hz |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 35 | 19 of 28 | 47500 | 99.3 | 0.0138 (0.0151) | 0.403 | +0.0005 | 0.425 (0.352) | -0.107 | 6.94 (6.13) | -0.13 | 4.00 |
| 40 | 28 of 28 | 70000 | 100.0 | 0.0081 (0.0090) | 0.238 | +0.0001 | 0.190 (0.168) | -0.095 | 3.21 (3.13) | +0.07 | 1.95 |
| 45 | 28 of 28 | 70000 | 100.0 | 0.0051 (0.0053) | 0.151 | +0.0005 | 0.094 (0.089) | -0.089 | 1.68 (1.70) | +0.05 | 1.02 |

Carrier lock now holds at 35 dB-Hz, 99.3% of the dumps at 6.9° rms against
6.1° of thermal theory (70.2% at 33.4° with the FLL term). So the tracking
threshold of the 1 ms loops is 35 dB-Hz or below, for trials that keep code
lock. The threshold was not searched below 35 dB-Hz. At 35 dB-Hz code lock
itself is the limit: 9 of 28 trials lose it or take a wrong secondary index
within 4,000 dumps, and from a true start 43 of 200 lose code lock within
800 dumps. CdLi lies about 1.5 times above T_LOSS there, so its filter of
gain 1/16 crosses the threshold by noise. At 40 dB-Hz the carrier jitter
falls from 4.4° to 3.2° (theory 3.1°).

### The RTL against the model

The loop engine bench (`python3 -m pytest -q tests/unit/loop`, 21 tests)
passes on commit 0d669b4, with the two 'delay' stimuli of 600 dumps on three
channels, each with two slews in the model, and the worst dump at 804 cycles
of the 1,302 allowed (`tests/unit/loop/loop_bench.py --kind budget --seeds 11
12`). `tests/cases/secondary.json` through the same bench passes over 1,192
dumps. The testbench cases lock_long, lock_sequence, noise and doppler_ramp
pass bit for bit on that commit. Of these only lock_long runs with the check
on (SUB_CHECK 0x117A0753, 1 ms dumps). The dumps of the other three are
shorter than 65,536 samples, so the generator leaves it off. No top-level
case reaches a slew, which needs 256 dumps of at least 65,536 samples, about
17 million samples or 45 minutes of testbench time.

## Figures with the loop rules of the specification, before the delay check

The first runs below (sections Lock time to Rule variants) were made with the
loop rules as first written. They showed four weaknesses, and the
specification took over the four proposed rules (pair, grace, unfolded,
round), negation before the clamp and ``atan2(0, 0) = 0``. The runs in this
section were made at commit a909555, where those rules are the model's
default, with 6 worker processes. The ``--rules`` option of ``model/perf.py``
now repeats the default and changes nothing.

`python3 -m model.perf lock --cn0 35 40 45 50 --trials 56 --dumps 2000 --pull-in --workers 6`

| C/N0 dB-Hz | trials | carrier lock declared | true lock at end | lock ms median | lock ms 90% | code loss | wrong secondary sync | subcarrier half period off |
|---|---|---|---|---|---|---|---|---|
| 35 | 56 | 13 | 1 | 1021 | 1021 | 48 | 10 | 7 |
| 40 | 56 | 55 | 38 | 163 | 377 | 2 | 3 | 16 |
| 45 | 56 | 56 | 52 | 72 | 229 | 0 | 0 | 4 |
| 50 | 56 | 56 | 56 | 60 | 217 | 0 | 0 | 0 |

`python3 -m model.perf jitter --cn0 35 40 45 50 --trials 28 --dumps 4000 --settle 1500 --code-err 0 --freq-err 0 --sub-err 0 --workers 6`

| C/N0 dB-Hz | trials used | dumps | carrier lock % | code rms chip (theory) | code rms m | code mean chip | sub rms ns (theory) | sub mean ns | carrier rms deg (theory) | carrier mean deg | freq rms Hz |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 35 | 18 of 28 | 45000 | 70.2 | 0.0133 (0.0151) | 0.389 | -0.0033 | 0.401 (0.352) | -0.094 | 33.40 (6.13) | -0.19 | 4.42 |
| 40 | 28 of 28 | 70000 | 99.9 | 0.0081 (0.0090) | 0.238 | +0.0001 | 0.192 (0.168) | -0.092 | 4.37 (3.13) | +0.19 | 1.96 |
| 45 | 28 of 28 | 70000 | 100.0 | 0.0051 (0.0053) | 0.151 | +0.0005 | 0.094 (0.089) | -0.089 | 1.68 (1.70) | +0.05 | 1.02 |
| 50 | 28 of 28 | 70000 | 100.0 | 0.0030 (0.0031) | 0.089 | +0.0008 | 0.051 (0.049) | -0.084 | 0.93 (0.95) | +0.03 | 0.57 |

`python3 -m model.perf falselock --cn0 -1 --trials 200 --dumps 500 --pull-in --workers 6`

| start | C/N0 dB-Hz | trials | carrier lock declared | locked at end | code loss | median dumps to loss | sub error at end ns (median) |
|---|---|---|---|---|---|---|---|
| noise only | - | 200 | 0 | 0 | 200 | 30 | -0.7 |

`python3 -m model.perf falselock --cn0 45 50 --trials 56 --dumps 2000 --code-err 0 --freq-err 0 --sub-err 32.6 --pull-in --workers 6`

| start | C/N0 dB-Hz | trials | carrier lock declared | locked at end | code loss | median dumps to loss | sub error at end ns (median) |
|---|---|---|---|---|---|---|---|
| sub error 32.6 ns | 45 | 56 | 56 | 56 | 0 | - | +32.5 |
| sub error 32.6 ns | 50 | 56 | 56 | 56 | 0 | - | +32.5 |

At 45 dB-Hz 52 of 56 trials end in true lock, with carrier lock after 72 ms
in the median, and the jitter matches thermal theory from 40 dB-Hz up. Four
trials at 45 dB-Hz and 16 at 40 dB-Hz still settle half a subcarrier period
off, and every start placed half a period off declares carrier lock there.
That false point gives the same correlations as the true one, so it must be
resolved against the code estimate; the loop engine does not do this yet. At
35 dB-Hz the 1 ms PLL does not hold carrier lock.

## Figures with the first rules

### Lock time

Trials start with ±0.3 chip, ±100 Hz and ±10 ns of subcarrier error, signs
drawn per trial, and run 2,000 dumps. Lock time is the first record with
carrier lock, counted over the trials that end in true lock (code within 0.1
chip, subcarrier within an eighth period, carrier within an eighth cycle, right
secondary index).

`python3 -m model.perf lock --cn0 35 40 45 50 --trials 56 --dumps 2000 --pull-in`

| C/N0 dB-Hz | Carrier lock declared | True lock at end | Lock ms, median | Lock ms, 90% | Code loss | Wrong secondary sync | Subcarrier half period off |
|---|---|---|---|---|---|---|---|
| 35 | 1 of 56 | 0 | - | - | 56 | 13 | 0 |
| 40 | 41 | 1 | 118 | 118 | 22 | 39 | 19 |
| 45 | 56 | 30 | 58 | 251 | 0 | 25 | 15 |
| 50 | 56 | 54 | 60 | 211 | 0 | 2 | 0 |

With the default gains from the start (`python3 -m model.perf lock --cn0 40 45
50 --trials 56 --dumps 2000`) only 14 of 56 trials end in true lock at 45
dB-Hz: the slow FLL lets the subcarrier drift past a quarter period in 25
trials, and 29 synchronize at a wrong index.

Three mechanisms account for nearly every failure:

- Wrong secondary sync. One wrong transition decision usually leaves a single
  wrong candidate rather than an empty mask, and synchronization is never
  checked again. At 45 dB-Hz with a 0.3 chip error the prompt is 0.7 of its
  peak and a dump turns 36° at 100 Hz, so 25 of 56 trials synchronize at a
  wrong index. Such a channel keeps code lock but never holds carrier lock,
  although the indicators pass the thresholds for a few dumps by chance.
- Code loss at the first dumps. CdLi starts exactly at T_LOSS << 4, so a first
  dump whose power is below 16 × T_LOSS ends the channel, and so does any later
  drift back to the threshold. At 35 dB-Hz with a 0.3 chip error the mean
  power is only 1.2 times the threshold.
- Subcarrier half period. Before synchronization the subcarrier follows the
  code correction, and the first-order SLL lags the residual Doppler error, so
  a 10 ns start can pass 16.3 ns and settle 32.6 ns off, with the carrier half
  a cycle off. The indicators cannot see this point (below).

### Tracking jitter

Trials start without error and run 4,000 dumps, statistics over dumps 1,501 to
4,000 of the trials that keep code lock and the right secondary index. Carrier
error is taken against the pilot lock point and wrapped to half a cycle, so a
cycle slip shows as a large rms. Theory is the thermal jitter of each
discriminator through the loop's noise bandwidth.

`python3 -m model.perf jitter --cn0 35 40 45 50 --trials 28 --dumps 4000 --settle 1500 --code-err 0 --freq-err 0 --sub-err 0`

| C/N0 dB-Hz | Trials used | Carrier lock % | Code rms chip (theory) | Code rms m | Code mean chip | Subcarrier rms ns (theory) | Subcarrier mean ns | Carrier rms deg (theory) |
|---|---|---|---|---|---|---|---|---|
| 35 | 1 of 28 | 72.3 | 0.0082 (0.0151) | 0.240 | +0.0380 | 0.230 (0.352) | +0.365 | 33.98 (6.13) |
| 40 | 15 of 28 | 99.9 | 0.0083 (0.0090) | 0.242 | +0.0114 | 0.187 (0.168) | +0.405 | 11.24 (3.13) |
| 45 | 28 of 28 | 100.0 | 0.0052 (0.0053) | 0.151 | +0.0074 | 0.094 (0.089) | +0.364 | 1.69 (1.70) |
| 50 | 28 of 28 | 100.0 | 0.0031 (0.0031) | 0.089 | +0.0065 | 0.051 (0.049) | +0.365 | 0.94 (0.95) |

At 45 and 50 dB-Hz the figures match the thermal theory. At 40 dB-Hz rare
folds of the FLL give carrier slips (11° against 3°), and at 35 dB-Hz the
carrier does not hold. The code and subcarrier means are biases of the
truncating shifts: each `>> 16` and `>> 24` in the word sums takes half an LSB
on average, about -1 LSB of rate in all, which a first-order loop holds as
0.028/K of error (0.007 to 0.011 chip, 0.37 ns).

### False lock

`python3 -m model.perf falselock --cn0 -1 --trials 200 --dumps 500 --pull-in`
starts on noise alone. All 200 trials lose code lock, at the first dump in the
median, and none declares subcarrier or carrier lock.

`python3 -m model.perf falselock --cn0 45 50 --trials 56 --dumps 2000 --code-err 0 --freq-err 0 --sub-err 32.6 --pull-in`
starts half a subcarrier period off:

| C/N0 dB-Hz | Trials | Carrier lock declared | Locked at end | Subcarrier error at end (median) |
|---|---|---|---|---|
| 45 | 56 | 56 | 56 | -32.2 ns |
| 50 | 56 | 56 | 56 | -32.2 ns |

Every trial declares carrier lock at the false point. Half a subcarrier period
with half a carrier cycle gives exactly the same correlations, so no indicator
of the loop engine can reject it. Only the code estimate, which differs from
the subcarrier estimate by 32.6 ns there, can.

### Rule variants

To show what the failures above cost, `model/perf.py` can run the loop with
four rules that the specification does not have (`--rules`):

- pair: the channel turns synchronized only when both pilots found the same
  index; otherwise both masks restart.
- grace: CdLi starts at T_LOSS << 5.
- unfolded: once synchronized the FLL does not fold at dot < 0.
- round: the shifts in the word sums round instead of truncating.

`python3 -m model.perf lock --cn0 35 40 45 50 --trials 56 --dumps 2000 --pull-in --rules pair grace unfolded round`

| C/N0 dB-Hz | True lock at end | Lock ms, median | Lock ms, 90% | Code loss | Wrong secondary sync | Subcarrier half period off |
|---|---|---|---|---|---|---|
| 35 | 4 of 56 | 863 | 1194 | 46 | 6 | 6 |
| 40 | 38 | 182 | 538 | 2 | 3 | 16 |
| 45 | 51 | 68 | 227 | 0 | 0 | 5 |
| 50 | 56 | 60 | 217 | 0 | 0 | 0 |

`python3 -m model.perf jitter --cn0 35 40 45 50 --trials 28 --dumps 4000 --settle 1500 --code-err 0 --freq-err 0 --sub-err 0 --rules pair grace unfolded round`

| C/N0 dB-Hz | Trials used | Carrier lock % | Code rms chip | Code mean chip | Subcarrier rms ns | Subcarrier mean ns | Carrier rms deg |
|---|---|---|---|---|---|---|---|
| 35 | 19 of 28 | 69.9 | 0.0143 | -0.0025 | 0.429 | -0.100 | 33.46 |
| 40 | 28 of 28 | 99.9 | 0.0081 | +0.0001 | 0.192 | -0.092 | 4.37 |
| 45 | 28 of 28 | 100.0 | 0.0051 | +0.0005 | 0.094 | -0.089 | 1.68 |
| 50 | 28 of 28 | 100.0 | 0.0030 | +0.0008 | 0.051 | -0.084 | 0.93 |

With the grace rule noise alone still loses code lock in every trial, after 30
dumps in the median (`python3 -m model.perf falselock --cn0 -1 --trials 200
--dumps 500 --pull-in --rules pair grace unfolded round`).

## Search bank

The bank's rules are in the design specification (Search bank), and
`model/search.py` follows them bit for bit: wipe-off for one bin, the four
products of the thesis's Equation 8-32, half-chip pairs requantized to eight
odd levels, dwells aligned to each hypothesis's code epoch, and
T = sum over dwells of (D0^2 + D1^2 + D2^2 + D3^2) >> 4. The derivation of 19
lanes and 190 hypotheses from the budget is in the specification; the mapped
size is in runs/ooc-units.md.

`python3 -m model.perf search --cn0 50 45 40 --dwells 10` on commit 293868a
runs round 0 of one bin per line. The signal's code epoch starts at
hypothesis 100 (delay 51.0 chips) or between hypotheses 100 and 101 (51.25
chips), 180 Hz from the centre bin. T at the signal is taken as the largest of
hypotheses 99 to 101:

| C/N0 dB-Hz | delay chips | T / median, centre bin | T / largest other, centre bin | T / largest other, +500 Hz bin |
|---|---|---|---|---|
| 50 | 51.0 | 14.12 | 8.52 | 6.75 |
| 50 | 51.25 | 5.95 | 3.37 | 2.89 |
| 45 | 51.0 | 3.54 | 1.98 | 1.64 |
| 45 | 51.25 | 3.42 | 1.98 | 1.87 |
| 40 | 51.0 | 2.06 | 1.31 | 1.09 |
| 40 | 51.25 | 1.73 | 1.02 | 1.01 |

### Hand-off to carrier lock

`tests/model/test_model_search.py::test_handoff_reaches_carrier_lock` runs a
generated case through the bit-exact engine: a 1,024-chip code at 60 dB-Hz,
40 Hz from the centre of three bins (bins 5 kHz wide for a 0.1 ms dwell),
four dwells per round, threshold 80,000, and a channel whose start is the
hand-off, with dumps of ten epochs and the pull-in gains. The sweep detects
hypothesis 1,307 in bin 1 with T = 95,905; the round ended at count 954,924
and the channel starts 131,072 samples later. Its 139 dump records all keep
code and subcarrier lock, carrier lock is first declared at count 2,396,203
(12 ms after the start), and it holds in every one of the last 40 dumps.
With the default gains from the start, the same case on 30,000,000 samples
held carrier lock in 83 of 239 dumps and not at the end. A case with a short
code has wide bins, so a hand-off meant to reach carrier lock needs the
signal near a bin centre and a threshold that the neighbouring bins stay
below, because the bins are swept in order and the first one over the
threshold wins.

### Loss against theory

The earlier version of this section set T/median from the one-trial runs
above against C·T/N0 and found the bank about 9.7 dB short at 40 dB-Hz. We
now measure the loss step by step with `model/acquisition.py`. Its front end
is a float twin of `model/search.py`: every stage can be switched from the
bank's own arithmetic to an ideal one, and with every stage as built it
gives the bank's powers bit for bit
(`tests/model/test_model_acquisition.py`). The twin runs on generated
samples with the generator's signal definition (four unit components sharing
C, random data and secondary signs per epoch, noise of 4 levels rms).

A step is measured as E/v, the signal energy in one dwell's row sums over the
noise variance of one row sum, at the hypothesis nearest the signal. The
noise variance comes from the same noise without the signal. SNR per dwell
is E/(2v), which equals C·T/N0 for a coherent correlation with the whole
signal. All steps run at 55 dB-Hz on the same samples (240 dwells of
L = 10,230), where a pair still sits 15 dB below its noise, so the ratios
hold at 40 dB-Hz. The standard error of a row is 0.05 dB, and a step between
rows is more precise because the rows share their noise.

`python3 -m model.acquisition ladder --ladder-dwells 60 --batches 4` at
commit 0b137bb:

| Step | Row sums | E/v per dwell | SNR per dwell dB | Step dB | T signal / noise mean dB |
|---|---|---|---|---|---|
| theory, C·T/N0 of all four components | 2 | 632.5 | 25.00 | | 25.00 |
| one code (lower pilot) on the lower sideband, ideal stages | 2 | 160.0 | 19.03 | -5.97 | 19.03 |
| 4-bit converter | 2 | 155.8 | 18.92 | -0.11 | 18.92 |
| 64-phase carrier table | 2 | 155.6 | 18.91 | -0.01 | 18.91 |
| eight-phase subcarrier table | 2 | 148.6 | 18.71 | -0.20 | 18.71 |
| four products of Equation 8-32 instead of the lower sideband | 4 | 150.6 | 18.77 | +0.06 | 15.76 |
| pairs requantized to eight levels (the bank as built) | 4 | 144.5 | 18.59 | -0.18 | 15.58 |
| E truncated by >> 4 | 4 | 144.5 | 18.59 | 0.00 | |

The same command measures the straddle of the bank as built, taking the
better of the two hypotheses next to the signal:

| Code offset chip | Carrier offset Hz | E/v per dwell | Loss dB | Theory dB |
|---|---|---|---|---|
| 0 | 0 | 144.5 | 0 | 0 |
| 0.125 | 0 | 113.2 | -1.06 | -1.16 |
| 0.25 | 0 | 81.1 | -2.51 | -2.50 |
| 0 | 125 | 134.0 | -0.33 | -0.22 |
| 0 | 250 | 115.7 | -0.97 | -0.91 |

PAIR_SHIFT 7 is the best step for the bank's rows: 6 and 8 give E/v of
134.6 and 133.6.

The four products do not lower E/v. They halve the signal over noise mean of
T (3 dB) and double the degrees of freedom of its noise, whose spread then
shrinks by √2. What that costs in detection needs the noise law and a
threshold, so the remaining steps are measured in the C/N0 that a sweep
needs to find the signal.

### Detection model and its checks

A sweep is drawn in the correlation domain (`Sweep` in
`model/acquisition.py`). The threshold is set for a false-alarm probability
per sweep, spread over the sweep's cells (17 × 20,460 for L = 10,230,
27 × 32,768 for 16,384) by the chi-square law of T with 4N degrees of
freedom. The signal lies at a random bin and delay of the ±4 kHz range,
with a carrier offset within half a bin and a code offset within half a
chip. Its nearest bin and both neighbours each hold four hypotheses with
signal, their noise correlated by 0.5 between neighbours as the shared half
chips make it. Every other cell is noise. The bins are taken in order and
the first round over the threshold ends the sweep, as in the bank. A
detection counts only on a hypothesis within a chip of the signal, and a
stop on any other cell counts as a wrong cell. E/v per dwell is the ladder's
figure, scaled by C/N0 and by L.

The noise law was checked on the bit-exact bank on noise alone
(`python3 -m model.acquisition noise --dwells 1 4 10 --sweeps 200`, commit
0b137bb, L = 1,023, 409,200 cells per line). The row variance is 10.07 per
chip at σ = 4 levels and PAIR_SHIFT 7, so the noise mean of T is 2.52·N·L.

| N | cells above the chi-square threshold for 1e-1 | for 1e-2 | for 1e-3 | for 1e-4 |
|---|---|---|---|---|
| 1 | 40,919 | 4,076 | 410 | 37 |
| 4 | 40,932 | 4,081 | 396 | 34 |
| 10 | 40,836 | 4,115 | 377 | 41 |
| expected | 40,920 | 4,092 | 409 | 41 |

The threshold of a sweep sits near 3e-8 per cell (1e-8 for 16,384 chips),
which no run reaches, so the false-alarm rate per sweep rests on the
chi-square law beyond 1e-4. The neighbouring cells share noise, so the true
rate is at most the one given.

One round of the bit-exact bank was set against the same round of the
correlation-domain model at the sweep's threshold for N = 10
(`python3 -m model.acquisition round --cn0 41 43 --dwells 10 --trials 400
--reference-energy 144.53 --row-variance 103040`, commit 6d8dece). Each
trial draws a code offset within half a chip and a carrier offset within
half a bin. The run was started with a 45 dB-Hz line as well and stopped
before it finished, to free the machine for the test run.

| C/N0 dB-Hz | Trials | Bit-exact round detects | 95% interval | Model round detects |
|---|---|---|---|---|
| 41 | 400 | 0.062 | 0.043 to 0.091 | 0.069 |
| 43 | 400 | 0.443 | 0.395 to 0.491 | 0.433 |

Whole sweeps of the bit-exact bank fit the machine only with a short code.
With L = 1,023, N = 4 and three bins of 5 kHz (±7.5 kHz), the signal at a
random delay and carrier in that range, the bank's sweep was set against the
model's sweep of the same size (`python3 -m model.acquisition sweep --cn0 53
55 57 --dwells 4 --trials 300 --reference-energy 144.53 --row-variance
103040`, and `--cn0 -1 --trials 400 --false-alarm 0.2` for noise alone,
commit 2683abb). The noise-only line uses a threshold for 20% false alarms
per sweep (3.6e-5 per cell), so that a few hundred sweeps bound it.

| C/N0 dB-Hz | Sweeps | Bit-exact detects | 95% interval | Bit-exact wrong cell | Model detects | Model wrong cell |
|---|---|---|---|---|---|---|
| 53 | 300 | 0.150 | 0.114 to 0.195 | 0.013 | 0.151 | 0.010 |
| 55 | 300 | 0.550 | 0.493 to 0.605 | 0.007 | 0.562 | 0.008 |
| 57 | 300 | 0.953 | 0.923 to 0.972 | 0.000 | 0.947 | 0.005 |
| noise only, 20% per sweep | 400 | | | 0.193 (0.158 to 0.234) | | 0.203 |

### Detection losses

`python3 -m model.acquisition required --lengths 10230 --dwells 1 10
--trials 2000` with the rule and E/v of each line (`--rule theory`, `--rule
lower --reference-energy 160.01`, and so on, `--no-straddle` for the lines
without straddle), commit 0b137bb, gives the C/N0 at which 90% of sweeps
find the signal with 1% false alarms per sweep, L = 10,230:

| Step | N = 1 | N = 10 | Step at N = 10 dB |
|---|---|---|---|
| theory, C·T/N0 of all four components per dwell, no straddle | 43.95 | 35.94 | |
| one code, ideal stages | 49.92 | 41.91 | +5.97 |
| converter, carrier and subcarrier tables | 50.24 | 42.23 | +0.32 |
| four products of Equation 8-32 | 50.55 | 43.11 | +0.88 |
| requantized pairs (the bank as built, on a hypothesis at a bin centre) | 50.73 | 43.29 | +0.18 |
| code and bin straddle (the bank as built) | 51.94 | 44.58 | +1.29 |
| threshold for 0.1% false alarms per sweep instead of 1% | 52.41 | 44.94 | +0.36 |
| threshold for 10% false alarms per sweep | 51.72 | 44.50 | -0.08 |

The line of the bank as built gives the same figures at commit 6d8dece.

The ten dwells are summed after squaring. Taken coherently (`--coherent`,
possible only without data and secondary-code signs) they would need 33.95
dB-Hz in theory, 2.0 dB below the non-coherent sum. The bank gains 7.4 dB
from one dwell to ten, against 10 dB for a coherent sum.

At N = 10 the bank needs 44.6 dB-Hz, 8.6 dB above theory:

- 6.0 dB because the sweep correlates one code, the lower pilot, which
  carries a quarter of C. At 40 dB-Hz its SNR per dwell is 4.0 dB, not 10 dB,
  and 3.6 dB after the front end.
- 0.9 dB because the four products of Equation 8-32 keep the upper-sideband
  direction of the same four sums, which holds no energy of the lower
  pilot. At N = 1 this costs 0.3 dB.
- 0.5 dB in the front end: converter, subcarrier table and eight-level pairs.
- 1.3 dB of code and bin straddle on average over a half chip and a bin.
- The threshold moves the figure by a few tenths of a dB between 0.1% and
  10% false alarms per sweep.

The earlier record counted the four products as a full 3 dB, because it
compared the mean of T and left out the narrower spread of its noise. It also
took the sideband rule below to gain 6 dB, and it gains 2.8 dB. At 40 dB-Hz
and 10 dwells the bank as built finds the signal in 2% of sweeps.

### Detection and false alarm

`python3 -m model.acquisition detection --rule four --reference-energy
144.53 --row-variance 103040 --cn0 40 45 --dwells 1 ... 16 --trials 4000`,
commit 6d8dece, the bank as built, threshold for 1% false alarms per sweep.
THRESHOLD is the register value at σ = 4 levels and PAIR_SHIFT 7, and the
threshold is also given as a multiple of the median of the largest cell of a
noise-only sweep, which the host reads as PEAK_POWER. Detected counts sweeps
that stop on the signal, and a wrong cell counts sweeps that stop on noise
with the signal present. Every detected figure has a 95% interval of at most
±0.016 (Wilson, 4,000 trials).

L = 10,230, 17 bins:

| N | Sweep s | THRESHOLD | Threshold / median noise peak | Detected, 40 dB-Hz | Wrong cell, 40 dB-Hz | Detected, 45 dB-Hz | Wrong cell, 45 dB-Hz |
|---|---|---|---|---|---|---|---|
| 1 | 1.85 | 263,062 | 1.280 | 0.000 | 0.009 | 0.004 | 0.010 |
| 2 | 3.69 | 327,041 | 1.235 | 0.000 | 0.011 | 0.037 | 0.011 |
| 3 | 5.53 | 382,608 | 1.210 | 0.000 | 0.007 | 0.138 | 0.009 |
| 4 | 7.36 | 433,746 | 1.192 | 0.001 | 0.010 | 0.310 | 0.008 |
| 5 | 9.20 | 482,012 | 1.178 | 0.001 | 0.010 | 0.475 | 0.010 |
| 6 | 11.03 | 528,215 | 1.167 | 0.004 | 0.009 | 0.654 | 0.009 |
| 7 | 12.87 | 572,841 | 1.158 | 0.006 | 0.010 | 0.781 | 0.006 |
| 8 | 14.71 | 616,211 | 1.151 | 0.011 | 0.012 | 0.866 | 0.006 |
| 9 | 16.54 | 658,547 | 1.145 | 0.015 | 0.011 | 0.921 | 0.006 |
| 10 | 18.38 | 700,015 | 1.139 | 0.020 | 0.009 | 0.961 | 0.005 |
| 11 | 20.21 | 740,739 | 1.134 | 0.029 | 0.008 | 0.978 | 0.004 |
| 12 | 22.05 | 780,815 | 1.130 | 0.041 | 0.015 | 0.990 | 0.003 |
| 13 | 23.89 | 820,322 | 1.126 | 0.048 | 0.007 | 0.994 | 0.003 |
| 14 | 25.72 | 859,324 | 1.122 | 0.069 | 0.008 | 0.992 | 0.005 |
| 15 | 27.56 | 897,871 | 1.119 | 0.079 | 0.007 | 0.994 | 0.004 |
| 16 | 29.39 | 936,009 | 1.116 | 0.093 | 0.011 | 0.995 | 0.004 |

L = 16,384, 27 bins:

| N | Sweep s | THRESHOLD | Threshold / median noise peak | Detected, 40 dB-Hz | Wrong cell, 40 dB-Hz | Detected, 45 dB-Hz | Wrong cell, 45 dB-Hz |
|---|---|---|---|---|---|---|---|
| 1 | 7.52 | 441,491 | 1.263 | 0.000 | 0.011 | 0.026 | 0.010 |
| 2 | 15.01 | 545,443 | 1.222 | 0.001 | 0.010 | 0.228 | 0.009 |
| 3 | 22.49 | 635,678 | 1.198 | 0.003 | 0.011 | 0.576 | 0.009 |
| 4 | 29.97 | 718,669 | 1.182 | 0.009 | 0.012 | 0.827 | 0.004 |
| 5 | 37.45 | 796,957 | 1.169 | 0.015 | 0.009 | 0.936 | 0.005 |
| 6 | 44.93 | 871,864 | 1.159 | 0.038 | 0.010 | 0.979 | 0.004 |
| 7 | 52.41 | 944,184 | 1.151 | 0.062 | 0.010 | 0.990 | 0.007 |
| 8 | 59.89 | 1,014,441 | 1.144 | 0.102 | 0.010 | 0.995 | 0.004 |
| 9 | 67.37 | 1,083,002 | 1.138 | 0.144 | 0.010 | 0.996 | 0.004 |
| 10 | 74.85 | 1,150,135 | 1.133 | 0.187 | 0.009 | 0.997 | 0.003 |
| 11 | 82.33 | 1,216,045 | 1.128 | 0.239 | 0.010 | 0.995 | 0.005 |
| 12 | 89.81 | 1,280,892 | 1.124 | 0.308 | 0.008 | 0.995 | 0.005 |
| 13 | 97.30 | 1,344,803 | 1.120 | 0.368 | 0.007 | 0.997 | 0.003 |
| 14 | 104.78 | 1,407,882 | 1.117 | 0.410 | 0.007 | 0.996 | 0.004 |
| 15 | 112.26 | 1,470,214 | 1.114 | 0.480 | 0.010 | 0.995 | 0.005 |
| 16 | 119.74 | 1,531,873 | 1.111 | 0.565 | 0.007 | 0.996 | 0.004 |

With the signal present the sweeps stop on noise in 0.3% to 1.5% of trials,
as the 1% threshold sets. A 16,384-chip code holds 2.0 dB more energy per
dwell, so it needs 1.9 dB less C/N0 than a 10,230-chip code at equal N, at
four times the sweep time.

For the choice of N, the bank as built reaches 90% detection at 45 dB-Hz
from N = 9 with 10,230 chips (a 16.5 s sweep) and from N = 5 with 16,384
chips (37.5 s). At 40 dB-Hz no N reaches it: N = 16 finds the signal in
9.3% and 56.5% of sweeps. With the sideband rule below, 40 dB-Hz is reached
with 16,384 chips from N = 10 (92.7%, 74.9 s), and with 10,230 chips N = 16
gives 83.2%.

### Sweep time

A sweep of the ±4 kHz range takes `bins × (2 + R(2NL + 190))` half chips
(`search.sweep_time`), with 17 bins of 108 rounds for L = 10,230 and 27 bins
of 173 rounds for 16,384. A sweep that finds the signal stops early, on
average about halfway.

| N | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 | 16 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| L = 10,230, s | 1.85 | 3.69 | 5.53 | 7.36 | 9.20 | 11.03 | 12.87 | 14.71 | 16.54 | 18.38 | 20.21 | 22.05 | 23.89 | 25.72 | 27.56 | 29.39 |
| L = 16,384, s | 7.52 | 15.01 | 22.49 | 29.97 | 37.45 | 44.93 | 52.41 | 59.89 | 67.37 | 74.85 | 82.33 | 89.81 | 97.30 | 104.78 | 112.26 | 119.74 |

### Rules that would lower the loss

The ladder's command also measures other rules on the same samples, each at
the better of PAIR_SHIFT 7 and 8 (the eight-row rule at 8 only), and
`python3 -m model.acquisition required --lengths 10230 16384 --dwells 1 4 10
16 --trials 2000 --rule RULE --reference-energy E` at commit 6d8dece gives
their C/N0 for 90% detection with straddle and 1% false alarms per sweep:

| Rule | Row sums | E/v per dwell at 55 dB-Hz | L = 10,230, N = 1 / 4 / 10 / 16 | L = 16,384, N = 1 / 4 / 10 / 16 |
|---|---|---|---|---|
| four products of Equation 8-32, lower pilot (as built) | 4 | 144.5 | 51.94 / 47.34 / 44.58 / 43.17 | 50.09 / 45.45 / 42.69 / 41.29 |
| lower sideband, lower pilot | 2 | 139.8 | 51.61 / 46.68 / 43.72 / 42.34 | 49.77 / 44.81 / 41.85 / 40.43 |
| each sideband with its own pilot | 4 | 276.1 | 49.13 / 44.53 / 41.78 / 40.36 | 47.28 / 42.64 / 39.88 / 38.48 |
| each sideband with its data and pilot codes | 8 | 547.4 | 46.83 / 42.36 / 39.75 / 38.52 | 44.95 / 40.46 / 37.85 / 36.61 |

The sideband rule keeps four powers summed, and with the same code on both
sidebands it is exactly twice Equation 8-32 before requantization. It gains
2.8 dB for about 90 LUT sites and no EBR, and the design specification
carries it as a proposal (Search bank, Sideband pilots). Its detection
figures, from the `detection` command above with `--rule sidebands
--reference-energy 276.06` at commit 6d8dece:

| N | L = 10,230, 40 dB-Hz | L = 10,230, 45 dB-Hz | L = 16,384, 40 dB-Hz | L = 16,384, 45 dB-Hz |
|---|---|---|---|---|
| 1 | 0.000 | 0.069 | 0.002 | 0.331 |
| 2 | 0.002 | 0.467 | 0.025 | 0.907 |
| 3 | 0.008 | 0.833 | 0.098 | 0.992 |
| 4 | 0.029 | 0.958 | 0.230 | 0.997 |
| 5 | 0.069 | 0.986 | 0.386 | 0.995 |
| 6 | 0.119 | 0.993 | 0.543 | 0.997 |
| 7 | 0.188 | 0.995 | 0.708 | 0.994 |
| 8 | 0.262 | 0.995 | 0.795 | 0.996 |
| 9 | 0.349 | 0.994 | 0.873 | 0.996 |
| 10 | 0.417 | 0.995 | 0.927 | 0.997 |
| 11 | 0.519 | 0.997 | 0.959 | 0.995 |
| 12 | 0.593 | 0.997 | 0.975 | 0.995 |
| 13 | 0.671 | 0.997 | 0.985 | 0.997 |
| 14 | 0.729 | 0.995 | 0.988 | 0.996 |
| 15 | 0.772 | 0.996 | 0.991 | 0.995 |
| 16 | 0.832 | 0.996 | 0.995 | 0.996 |

The two-row rule gains 0.9 dB and would halve the lanes' sums, but it
drops the four powers that the requirements name. The eight-row rule gains
4.8 dB but needs a second set of lane sums, about 1,900 LUT sites, two EBR
and four multipliers more.

## Clock-loss advance

`model/clockloss.py` converts the outage into a sample advance
D = round(gap × ratio) - 1, with the gap in clk_sys125 ticks from the last
good sample to the release and the ratio in 2^-24 samples per tick. Held
samples lie inside the gap and do not add. Every channel's code, subcarrier
and carrier phase advances by word × D with the channel's own wrap rules.
Carrier lock always clears, the dump that spans the stop is discarded (flag
bit 6), the secondary indices move by the epochs crossed and code lock stays.
Subcarrier lock is kept only while the bound 0.5 sample + 1 tick + gap ×
ratio tolerance stays below a quarter subcarrier period (1.955 samples, 16.3
ns); otherwise SbLi restarts from zero.

`python3 -m model.perf clockloss`, at commit a909555, checks the advance
against the channel run on for D samples:

| Gap ticks | Held | Ratio tolerance (2^-24) | Advance | Bound ns | Keep subcarrier lock | Phases equal |
|---|---|---|---|---|---|---|
| 1,250 | 37 | 0 | 1,199 | 12.17 | yes | yes |
| 125,000 | 3 | 2 | 119,999 | 12.29 | yes | yes |
| 1,250,000 | 100 | 2 | 1,199,999 | 13.41 | yes | yes |
| 5,000,000 | 0 | 2 | 4,799,999 | 17.13 | no | yes |
| 1,250,000 | 0 | 20 | 1,199,999 | 24.58 | no | yes |

## What these figures are not

- They come from the correlation model, not from the bit-exact channel. It
  leaves out code cross-correlation, the one-sample detail of the dump
  boundary, and the carrier and subcarrier table quantization when an
  oscillator word is near zero. The check against the channel covers one
  C/N0, one set of errors and at most 400 dumps.
- Trial counts are small: 56 per point for lock from 0.3 chip, 28 for jitter
  (2,500 dumps each, only a few independent DLL samples per trial), 200 for
  noise alone, for starts half a period off and for true starts. A count of 0
  of 200 bounds a rate to 1.5%, 0 of 56 only to about 5%.
- Noise alone was not run again with the delay check. The check only adds a
  condition to carrier lock, and the tracking gains are written only after
  carrier lock.
- The DLL variant of the pull-in set was run at 40 dB-Hz only, and no C/N0
  below 35 dB-Hz was run.
- The runs with the delay check cover 800 dumps from a half-period start, so
  a second slew after a slip late in a run is not seen. Dumps other than
  1 ms, where n and the slew word differ, are not run.
- No Doppler rate, no data-bit statistics beyond random symbols, no pulses, no
  clock stops in the loop runs, and only 1 ms dumps with 10,230-chip codes.
- The one-trial search rows at the top of Search bank have one code and one
  Doppler offset each. The detection and false-alarm rates come from the
  correlation-domain sweep, calibrated by the float twin and checked against
  bit-exact rounds of L = 10,230 and whole bit-exact sweeps of L = 1,023.
  No whole sweep of a full-length code was run, and the false-alarm rate per
  sweep extrapolates the chi-square law from 1e-4 per cell to about 1e-8.
  The model puts the four hypotheses with signal in one round, where the
  bank splits them when the signal falls on a round boundary (about 2% of
  delays). The figures hold for σ = 4 levels,
  PAIR_SHIFT 7 (8 for the sideband rule) and signals without pulses, Doppler
  rate or a code Doppler error across the dwells.
- After a stop whose bound exceeds a quarter period the SLL runs on from
  wherever the advance left it, so it can settle half a period off. No loop
  run covers this.
- The clock-loss rules are in the design specification, but the RTL does
  not implement them yet. Their loop engine part (discarded dump, secondary
  advance, lock flags) is covered by model unit tests only, not by a
  closed-loop run.

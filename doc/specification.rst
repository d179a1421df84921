Design specification
====================

The engine tracks 24 satellites' wideband AltBOC signals on one
LFE5U-85F-8BG381. Complex samples at 120 MS/s enter on the left edge and fan
out to 24 tracking channels. Each channel wipes off the carrier, removes the
eight-phase complex subcarrier of each sideband and correlates four codes.
A time-shared loop engine on clk_sys62 closes the carrier, code and
subcarrier loops of every channel and writes dump and TIC records into the
measurement queue, which the host drains over quad-SPI. This note fixes the
numbers that the RTL and the bit-exact model share. Registers and record
layouts are in the interface specification.

Notation: ``>>`` is an arithmetic shift right (floor), ``x mod 2^n`` keeps
the low n bits, ``sat16(x)`` clamps to -32768..32767. All arithmetic is on
integers of unbounded width unless a width is given.

Samples
-------

A sample is a pair of 4-bit codes ``(ci, cq)``. The levels are
``I = 2*ci - 15`` and ``Q = 2*cq - 15``. The sample counter ``s`` is 48 bits
in clk_smp and counts from 0 after the sample domain leaves reset. It stands
still while the sample domain is held after a clock loss and then jumps by
the outage (Clock loss). The first TIC is at count 0 and TICs follow
TIC_PERIOD samples apart (default 120,000, 1 ms). A new TIC_PERIOD takes effect after the next TIC, so TICs fall on
multiples of the period as long as it is not changed.

Capture delays each lane by its slip (0 to 3 samples) before the codes are
assembled, so a lane that the board delays by whole samples can be aligned.
The pulse blanker is not built yet. Its flag is carried on the fan-out as
zero and the data path has the latency that the bypassed blanker will have.

Channel
-------

Each channel processes one sample per clk_smp cycle. Its state is three
numerically controlled oscillators (NCOs), a 4-sample early-to-prompt delay
for each code, and 16 accumulators.

Oscillators
~~~~~~~~~~~

========== ========================== ====================================
NCO        State                      Step per sample
========== ========================== ====================================
carrier    phase θ (32 bits), cycles  θ += W_c, signed word;
           Cc (32 bits, signed)       Cc += 1 on a wrap upward, -1 downward
subcarrier phase ψ (32 bits), cycles   ψ += W_s, signed word;
           Cs (32 bits, signed)       Cs as for the carrier
code       chip n (14 bits), fraction φ += W_k, unsigned word; on carry
           φ (32 bits)                n += 1, and n wraps from L-1 to 0
========== ========================== ====================================

The state at sample ``s`` is the one used to process ``s``; the step then
gives the state at ``s+1``. A wrap upward means the unsigned sum of θ and a
non-negative word is below the old θ; a wrap downward means the sum with a
negative word is above it. The code word is below 2^32, so the code advances
at most one chip per sample. The code epoch is the step in which n wraps
from L-1 to 0.

Carrier wipe-off
~~~~~~~~~~~~~~~~

The carrier table index is ``k = θ >> 26`` (6 bits). The table values are
``cos_t[k] = round(31 cos(2π(k+0.5)/64))`` and
``sin_t[k] = round(31 sin(2π(k+0.5)/64))``. The wipe-off multiplies by
``exp(-j2πθ)`` and rounds away three bits::

    BI = (I*cos_t[k] + Q*sin_t[k] + 4) >> 3
    BQ = (Q*cos_t[k] - I*sin_t[k] + 4) >> 3

The largest ``|cos_t| + |sin_t|`` is 44, so the sums lie within ±660 and BI
and BQ within -82..83 (8 bits signed).

Subcarrier
~~~~~~~~~~

The subcarrier table index is ``p = ψ >> 29`` (3 bits), eight phases per
subcarrier period. The table is the subcarrier ``exp(j2π(p+0.5)/8)`` scaled
to integers::

    C = [ 5,  2, -2, -5, -5, -2,  2,  5]
    S = [ 2,  5,  5,  2, -2, -5, -5, -2]

The lower sideband (E5a) sits at -15.345 MHz, so it is brought to baseband by
``(C + jS)``. The upper sideband (E5b) is brought down by ``(C - jS)``::

    ya = (BI*C - BQ*S) + j(BI*S + BQ*C)
    yb = (BI*C + BQ*S) + j(BQ*C - BI*S)

A quarter-period shift of this table is an exact multiplication by ±j, so a
quadrature-subcarrier correlator on one sideband carries no information that
the in-phase one lacks. The quadrature-subcarrier prompt of the thesis's
double estimator is formed in the loop engine from the two pilot prompts
after their secondary chips are removed (see Loop engine).

Codes and correlators
~~~~~~~~~~~~~~~~~~~~~

The four codes are read at chip ``n`` of the sample (the early replica). A
chip bit 0 is +1, a 1 is -1. The prompt chip of a sample is the early chip of
the sample 4 earlier, and the late chip that of the sample 8 earlier, so the
early-late spacing is 8 samples (0.68 chip at 10.23 Mchip/s). The delay line
runs whenever the channel runs.

======= ==================================== =========================
Index   Accumulator                          Sum over the dump of
======= ==================================== =========================
0, 1    lower data prompt (I, Q)             ya * prompt chip, code 0
2, 3    lower pilot prompt                   ya * prompt chip, code 1
4, 5    upper data prompt                    yb * prompt chip, code 2
6, 7    upper pilot prompt                   yb * prompt chip, code 3
8, 9    lower pilot early                    ya * early chip, code 1
10, 11  lower pilot late                     ya * late chip, code 1
12, 13  upper pilot early                    yb * early chip, code 3
14, 15  upper pilot late                     yb * late chip, code 3
======= ==================================== =========================

Early and late are kept for each pilot. Summing the two pilots in the
channel would mix two secondary codes before the loop engine can remove
them, and a dump in which the two secondary chips differ would cancel.

Dumps
~~~~~

If the step at sample w wraps the code, the early replica reads chip 0 at
sample w+1 and the prompt at w+5. Sample w+5 is the boundary: the first
sample of the next dump. With ``N`` epochs per
dump (CODE_CFG), every N-th such boundary ends a dump. At a boundary the 16
accumulators are latched with the boundary's sample count and the channel's
dump index, and restart from the boundary sample.

The largest ``|ya|`` or ``|yb|`` component over all inputs and table entries
is 447, found by enumerating all 16 x 16 x 64 x 8 cases. A 28-bit signed
accumulator therefore cannot wrap within ``floor((2^27-1)/447) = 300,263``
samples. The longest code, 16,384 chips at 10.23 Mchip/s, is 192,188 samples,
so the host must keep ``N*L/W_k`` below that bound (a code rate above 6.55
Mchip/s for the longest code with N = 1).

Start, stop and updates
~~~~~~~~~~~~~~~~~~~~~~~

A start armed at sample A sets the state used for sample A: n, φ, ψ, θ from
the start registers, Cs = Cc = 0, the words from the message, dump index 0.
The interval from A to the first boundary is dump 0. It is partial, so it is
discarded inside the channel and never latched. The first latched dump has
index 1. A stop armed at A makes the channel idle from sample A; a latched
dump not yet read out is still delivered.

The host must arm a start so that the first boundary falls at least 8
samples after A. The delay line is cleared at reset and runs on through idle
periods, so an earlier boundary would correlate chips from before the start.
A start or stop whose count has passed when it reaches the channel is
dropped and counted as an overrun.

An update carries the three words, a carrier phase step Δθ and a target dump
index. It takes effect at the boundary that starts the target dump: the step
made at the boundary sample uses the new words and adds Δθ to the carrier
phase once, without changing the cycle count Cc. The channel holds one
pending update. It is kept while ``(target - index) mod 256`` is 1 to 128,
where index is the current dump's, and a newer update replaces it. The loop engine computes the update from dump k with target k+2.
If an update reaches the channel after its target boundary, it is dropped and
counted as an overrun. It is never applied late.

TIC latch
~~~~~~~~~

At a TIC sample every running channel latches n, φ, ψ, Cs, θ and Cc used for
that sample and the index of the dump holding it.

Loop engine
-----------

The loop engine handles dumps in the order the dump buffer delivers them. For
channel c and dump k (k ≥ 1) it does the steps below, then writes the dump
record and, unless the channel has lost lock, an update with target k+2.

Scaling
~~~~~~~

Each accumulator is scaled by the channel's dump shift S_d:
``a[i] = sat16(A[i] >> S_d)``. If a carrier half-cycle step is pending from
the previous dump, ``a[i] = sat16(-(A[i] >> S_d))`` instead, and the pending
flag clears. Negating before the clamp keeps every ``a[i]`` within 16 bits,
so ``Pc << 7`` stays within the CORDIC's 24-bit input. The
complex prompts are ``Da = a0 + j a1``, ``Pa = a2 + j a3``, ``Db``, ``Pb``,
early and late ``Ea``, ``La``, ``Eb``, ``Lb``.

Secondary codes
~~~~~~~~~~~~~~~

Each pilot x in {a, b} has a secondary sequence ``q_x`` of length ``M_x``
(SEC_CFG). When both lengths are above 1 they must be equal, as for the E5a
and E5b pilots. ``Pprev`` is the pilot's prompt of the previous dump, stored
at every dump. With ``M_x`` of 0 or 1, or with N above 1, the pilot counts as
synchronized with chip +1 and index 0. Otherwise the loop engine keeps a candidate mask
``H_x`` over the index of the current dump, all ones at start. For every dump
after the first handled one it observes a transition::

    t = (Px.re*Pprev.re + Px.im*Pprev.im) < 0

and updates ``H_x[i] = H_x[(i-1) mod M] and ((q_x[i] xor q_x[(i-1) mod M]) == t)``.
One remaining candidate gives that pilot's index. None left sets the mask to
all ones again. The two pilots' sequences start on the same epoch, so when
both pilots have a single candidate and the two indices differ, one of them
followed a wrong transition: both masks return to all ones and both indices
are cleared. Once synchronized the index advances by one per dump and the
chip is ``s_x = +1`` for a 0 and -1 for a 1. Synchronization holds until the
channel is restarted. The data codes' secondary chips are left in the
records for the host.

The channel is synchronized when both pilots are. At the dump where it turns
from not synchronized to synchronized, ``Pc = s_a*Pa + s_b*Pb`` is formed; if ``Pc.re < 0`` the
carrier has settled half a cycle off, so the update carries Δθ = 2^31 and the
half-cycle pending flag is set.

Discriminators
~~~~~~~~~~~~~~

All angles come from one CORDIC, defined exactly below. ``atan2`` returns an
angle in units of 2^-16 cycle as a 16-bit signed value.

* DLL, both pilots non-coherently, insensitive to secondary chips::

      pE = |Ea|^2 + |Eb|^2,  pL = |La|^2 + |Lb|^2
      e_code = sign(pE-pL) * min(32767, floor(|pE-pL| * 2^15 / (pE+pL)))

  with ``e_code = 0`` when ``pE + pL = 0``.
* PLL: when synchronized, ``e_phase = atan2(Pc.im << 7, Pc.re << 7)``, four
  quadrants. Before, a Costas discriminator on the lower pilot: if
  ``Pa.re < 0`` both parts are negated, then
  ``e_phase = atan2(Pa.im << 7, Pa.re << 7)``.
* FLL on the reference prompt R (Pc when synchronized, else Pa) and the
  previous dump's R::

      cross = Rprev.re*R.im - Rprev.im*R.re
      dot   = Rprev.re*R.re + Rprev.im*R.im
      if not synchronized and dot < 0: cross, dot = -cross, -dot
      e_freq = atan2(cross >> 11, dot >> 11)

  The fold at ``dot < 0`` is needed only while the sign of the prompt is
  unknown. Once synchronized it would kick the integrator on every noisy
  dump that turns past 90 degrees. ``e_freq = 0`` for the first dump handled after start. R is taken after
  any negation for a pending half-cycle step, and it is stored as Rprev.
* SLL, only when synchronized: with ``Pa' = s_a*Pa`` and ``Pb' = s_b*Pb``,
  ``z = Pb' * conj(Pa')``, ``e_sub = atan2(z.im >> 9, z.re >> 9) >> 1``. The
  angle of z is twice the subcarrier phase error, so stable points lie half a
  subcarrier period (32.6 ns) apart.

CORDIC
~~~~~~

Inputs x, y are 24-bit signed. If ``x < 0`` then ``x, y = -x, -y`` and
``z = 32768``, else ``z = 0``. For i = 0..15: if ``y >= 0`` then
``x, y, z = x + (y >> i), y - (x >> i), z + T[i]``, else
``x, y, z = x - (y >> i), y + (x >> i), z - T[i]``. The result is
``z mod 2^16`` read as signed. ``atan2(0, 0)`` is 0. ``T[i] = round(atan(2^-i) * 2^16 / 2π)``::

    T = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

x and y stay within 26 bits signed.

Loop filters and aiding
~~~~~~~~~~~~~~~~~~~~~~~

Gains are the channel's signed 16-bit registers. The carrier filter is a
second-order PLL assisted by a first-order FLL term (after the thesis's Table
8-7), with the integrator F of 48 bits signed, cleared at start::

    F   += GAIN_PLL_I*e_phase + GAIN_FLL*e_freq
    W_c  = (CARR_BASE + ((F + GAIN_PLL_P*e_phase) >> 16)) mod 2^32

``dc = W_c - CARR_BASE`` (signed) is the carrier Doppler estimate, which
aids the code and subcarrier loops. The DLL is first order with aiding::

    corr_code = rnd(GAIN_DLL*e_code, 16)
    W_k = (CODE_BASE + rnd(dc*AID_CODE, 24) + corr_code) mod 2^32

The SLL is first order with aiding once synchronized. Before that the
subcarrier follows the code, 1.5 subcarrier cycles per chip::

    synchronized: W_s = SUB_BASE + rnd(dc*AID_SUB, 24) + rnd(GAIN_SLL*e_sub, 16)
    otherwise:    W_s = SUB_BASE + rnd(dc*AID_SUB, 24) + corr_code + (corr_code >> 1)

both mod 2^32, with ``rnd(x, n) = (x + 2^(n-1)) >> n``. Rounding here
removes a steady code bias of about 0.01 chip that truncation gave. At start the words are the base words.

Lock indicators and states
~~~~~~~~~~~~~~~~~~~~~~~~~~

The indicators are first-order filters with gain 1/16 on 36-bit signed
state, after the thesis's Equation 8-33::

    CdLi += (|Pa|^2 + |Pb|^2 - CdLi) >> 4
    SbLi += (4*z.re - SbLi) >> 4            (only when synchronized)
    CrLi += (R.re^2 - R.im^2 - CrLi) >> 4

``4*z.re`` equals ``|Pa'+Pb'|^2 - |Pb'-Pa'|^2``, the in-phase minus the
quadrature-subcarrier power of the combined pilot. At start, CdLi is
``T_LOSS << 5``, twice the loss level, and the others are zero. Figure 8-16
of the thesis starts CdLi at the loss threshold itself, but then one weak
first dump ends the channel.

A start or stop takes effect in the loop engine at the channel's first frame
at or after the armed count. The start message is built from the registers
when the command is served, a few microseconds after the CMD write, so the
host must not rewrite the channel's start registers until STATE shows the
channel running. A channel that counts as synchronized from its first dump
makes no half-cycle check. Once a channel is lost or stopped, its records
and STATE carry lock and sync flags clear and secondary indices 0xFF, and
frames of a channel that is not started are written with flags clear.

The lock sequence follows Figure 8-16 from "Status = Code lock" on. A started
channel has code lock. After each dump's filters: if ``CdLi >> 4`` is below
T_LOSS, the channel loses lock, the loop engine stops sending updates and
the channel runs on with its last words until the host restarts it.
Otherwise subcarrier lock is ``SbLi >> 4 > T_SUB`` and carrier lock is
subcarrier lock and ``CrLi >> 4 > T_CARR``.

Cycle budget
~~~~~~~~~~~~

At 62.5 MHz a channel has 2,604 cycles per millisecond of dumps when 24
channels dump every millisecond. A dump must be handled in at most 1,302
cycles, half of that, so that a backlog after a burst clears within a
millisecond.

Resets
------

Each of clk_smp, clk_sys125, clk_sys62 and the quad-SPI logic has its own
reset, asserted asynchronously and released synchronously to its clock.

========== ======================================== ========================================
Domain     Clears                                   Keeps
========== ======================================== ========================================
clk_smp    sample counter, capture, fan-out, every  code memories, everything on clk_sys62,
           channel (idle), the frame being written  the last clock-loss report
           into the dump buffer, the hold (once the
           monitor has dropped its request)
clk_sys62  loop engine state (every channel          channel register blocks, code memories,
           stopped; dumps and TICs of channels      running channels keep their words and
           still running in the sample domain are   ignore updates until restarted
           written with lock flags clear),
           measurement queue, update crossing,
           global registers
quad-SPI   frame logic, queue read side (the        everything behind the register bus
           queue is emptied); a frame that starts
           during the reset is ignored to its end
clk_sys125 time base, clock monitor (the ratio      everything else; a hold in progress
           returns to 120/125, the loss count to    stays until the monitor releases it
           zero)
========== ======================================== ========================================

clk_sys125, clk_sys62 and the quad-SPI logic leave reset on PLL lock alone,
so the host can program the front end before the sample clock runs. The
quad-SPI reset is released only while ``qspi_cs_n`` is high, so the first
frame after it parses from its first clock.

Clocks
------

========== ============================================ ========== ====================================
Clock      Source                                       Frequency  Drives
========== ============================================ ========== ====================================
clk_smp    ADC clock pair on PCLKT7_0, no PLL           120 MHz    capture, fan-out, channels, dump
                                                                   read-out, write side of the dump
                                                                   buffer
clk_sys125 PLL CLKOP                                    125 MHz    clock monitor, time base, SDRAM
clk_sys62  PLL CLKOS                                    62.5 MHz   loop engine, register bus, queue
                                                                   write side
clk_sdram  PLL CLKOS2, 2 ns after CLKOP                 125 MHz    SDRAM read capture
qspi_sclk  host, on PCLKT2_0                            50 MHz     quad-SPI frame logic, queue read side
========== ============================================ ========== ====================================

The EHXPLLL divides the 10 MHz reference by 2 (CLKI_DIV) to a 5 MHz phase
detector and feeds back from CLKOP through CLKFB_DIV = 25, so CLKOP is 125
MHz. CLKOP_DIV = 4 puts the VCO at 500 MHz, inside the device's 400 to 800
MHz range. CLKOS_DIV = 8 gives 62.5 MHz, and CLKOS2_DIV = 4 with one more
VCO period of coarse phase gives 125 MHz delayed by 2 ns (90 degrees).

clk_sys125 is phase-locked to every second reference edge. A reference
period holds 12.5 periods of clk_sys125, so after a reset the divider may
pick the other reference edge and clk_sys125 can land 4 ns from where it was.
Its phase against the reference therefore repeats across resets within 4 ns,
inside one sample (8.33 ns).

We treat clk_sys125 and clk_sys62 as asynchronous to each other. nextpnr
times paths within one clock only, so a path between the two PLL outputs
would go unchecked. Every signal between them passes a synchronizer or a
handshake, and the release run lists every routed path between the two
clocks to show that each ends in a synchronizer's first stage.

Crossings
---------

=========================== ================== ============================================
Crossing                    Scheme             Reset
=========================== ================== ============================================
dump buffer, clk_smp to     dual-clock FIFO,   a clk_sys62 reset empties both sides; a
clk_sys62                   Gray pointers,     clk_smp reset drops only the frame being
                            write pointer      written, and whole frames are still read
                            shown at frame
                            ends
NCO updates, clk_sys62 to   held message,      ignored by the channels while clk_sys62 is in
clk_smp                     toggle handshake,  reset, except that a message whose words
                            then eight 32-bit  have started is finished; a clk_smp reset
                            words and a strobe drops the message
lane delays and TIC period, held word, toggle  resent after every handshake, so either
clk_sys62 to clk_smp        handshake          side's reset heals within a few cycles
register access, qspi_sclk  held request and   CS_N high clears the frame logic; a request
to clk_sys62 and back       toggles            in flight when clk_sys62 resets is lost and
                                               the status byte says so
measurement queue,          dual-clock FIFO;   either side's reset empties both sides
clk_sys62 to qspi_sclk      Gray read pointer,
                            write pointer held
                            and handed over at
                            record ends
status bits to qspi_sclk    two-flop           --
                            synchronizers
sample clock monitor,       toggle of clk_smp  --
clk_smp to clk_sys125       divided by 8
sample counter, clk_smp to  Gray register, two --
clk_sys125 (count_sync)     stages, binary
                            register
sample-domain reset,        asynchronous set,  --
clk_smp to clk_sys125       release after
                            three stages
hold request, clk_sys125    asynchronous set   see Clock loss, Resets during a loss
to clk_smp                  of the flag and
                            both synchronizer
                            stages
outage in samples,          32-bit Gray code,  a clk_sys125 reset clears it
clk_sys125 to clk_smp       two stages
count at the loss,          held from the      a clk_sys125 reset clears it
clk_sys125 to clk_smp       loss, read after
                            the request has
                            passed two stages
clock-loss reports, clk_smp held word, toggle  resent after every handshake, so either
and clk_sys125 to clk_sys62 handshake          side's reset heals within a few cycles
=========================== ================== ============================================

The dump buffer holds whole frames only. Its reader sees a frame once the
last word is written, so a frame it has started is never cut. A frame that
meets a full buffer, or that a clk_sys62 reset interrupts, is dropped whole
at its last word, and the next frame is written in its place.

Fixed latencies
---------------

The sample captured at the ADC pins is tagged with the sample count a fixed
number of clk_smp cycles later. The IDDRX1F presents both bits of a sample
after the rising edge that follows the falling edge. The lane's slip stage
and the output register follow. With zero slip the count is attached 4
cycles after the rising edge that captures the I bits, and each sample of
slip adds one cycle. No FIFO or training step lies in this path, so the
latency is the same across resets, rebuilds and seeds. The top-level
testbench measures it in every case.

The 1PPS and event latencies belong to the time base, which is not built
yet. The plan for them is a 1PPS from an ODDRX1F in the I/O cell, placed on
half-tick steps (4 ns), and an event input registered in its I/O cell.

Clock loss
----------

The front end stops the ADC clock while it retunes. The clock monitor in
clk_sys125 declares the loss within a few ticks, the sample domain holds
every channel where it stopped, and on release the sample counter jumps by
the outage so that receiver time stays on the reference. 1PPS and the time
base run on clk_sys125 throughout. The loop engine then moves every running
channel's phases by the same number of samples.

The monitor watches the sample counter as count_sync delivers it: a Gray
register in clk_smp, two synchronizer stages and a binary register in
clk_sys125, with a change flag. The synchronized count ``C`` lags the
capture output by one sample. The monitor also divides clk_smp by eight and
counts the toggle's edges in windows of 125 ticks (1 us). 13 to 17 edges
are in range. Four windows in range in a row release the sample domain's
reset after power-up.

Rate ratio
~~~~~~~~~~

The monitor counts the samples by which ``C`` advances over each window of
2^17 ticks (1.049 ms) and keeps ``ratio = samples << 7``, the samples per
tick in units of 2^-24. A window counts only if the monitor was armed for
all of it and the count lies in 106,496..131,071 (101.6 to 125 MHz), so
``ratio`` stays below 2^24. Until the first such window, and after a
clk_sys125 reset, ``ratio`` is 16,106,127 (120/125). A loss freezes it.

The count over a window is off by up to 2 samples (one tick of synchronizer
latency at each end), so ``ratio`` is within 256 units, 15 ppm.

Detection
~~~~~~~~~

The monitor is armed while the sample domain is out of reset, its clock has
been seen in range once, and the monitor has been running normally for at
least 16 ticks. While armed it keeps the shortfall ``q * ratio``, where
``q`` is the number of ticks since ``C`` last changed. A shortfall above 2
samples (``2 << 24``) is a clock loss. Two windows in a row without a
toggle edge are a loss as well.

A running clock always changes ``C`` within two ticks. Two ticks leave an
open interval of 16 ns after the sampling edge, which holds at least one
clk_smp edge above 62.5 MHz, and a metastable Gray bit only delays its
change to the next tick. The shortfall then stays at ``2 * ratio`` or less,
below 2 samples because the ratio is below one, so the check never fires on
a running clock above 62.5 MHz. At 120 MHz it fires after the third tick
without a change. A stop from 24 ns on always leaves three ticks without a
change, so it is declared. A shorter stop may pass, and receiver time then
falls behind by less than 3 samples.

The worst-case detection time, from the last clk_smp edge to the hold flag
in the sample domain, is:

=================================================== =========
Step                                                Ticks
=================================================== =========
Gray register to the first synchronizer edge        up to 1
second stage, binary register and change flag       2
shortfall reset, then 3 ticks without a change      4
hold request register                               1
Total                                               8 (64 ns)
=================================================== =========

The hold request sets the sample domain's flag asynchronously, so the
clk_smp clock plays no part in it. The two-window trigger takes up to 3 us.
Both lie inside the requirement's 10 us.

Hold
~~~~

The loss sets ``hold_request`` in clk_sys125. It sets asynchronously the
sample domain's hold flag and every stage of the hold synchronizer, which
therefore hold even while clk_smp is stopped. The capture's counter block
takes the flag through one register of its own. The first clk_smp edge back
therefore still counts the sample that is already in the capture pipeline,
with the next count. From the second edge on, the sample counter, the next
count and the TIC phase stay frozen, no TIC fires, and every sample leaves
the capture marked invalid. Every channel waits on invalid samples, so its
oscillators, delay lines and accumulators stay as they were. Samples already
in the fan-out when the clock stopped are processed normally once it
returns.

We call ``V`` the count of the last valid sample before the hold. The
register between the flag and the counter keeps a stop that ends during the
detection time from reaching the counter bits in the middle of a cycle. The
flag itself can then rise at any point of a clk_smp cycle. The single
register that turns it into the invalid mark may go metastable, but it has a
whole cycle to settle before the fan-out copies it.

Outage time
~~~~~~~~~~~

At the loss the monitor latches ``B = C + 1``, which is the count of the
sample at the capture output when the clock stopped, and holds it until the
next loss. From the last change of ``C`` it keeps the accumulator::

    acc = 2^23 + K_S * 2^24 + (K_T + q) * ratio,   E = acc >> 24

with ``K_T = 5`` ticks and ``K_S = 9`` samples of fixed latency (below).
``E`` is the outage in samples, rounded, from the last edge before the stop
to the present tick. It changes by at most one per tick because ``ratio``
is below 2^24, so it crosses into clk_smp as a 32-bit Gray code through two
synchronizer stages. The sample domain forms the target count ``B + E``.
Outages up to 2^32 samples (35.7 s) are timed.

The fixed latency is the sum of the stop end (the Gray register, two
synchronizer stages, the binary register, the change flag and the reset of
``q``: 4 ticks, plus the wait for the first sampling edge, 0 to 1 tick) and
the release end (the Gray register of ``E`` one tick, two synchronizer
stages, the binary register and the target register, then the step, the
release and the counter register: 9 clk_smp cycles, plus the wait for the
first sampling edge, 0 to 1 cycle). The two waits average one tick, which
``K_T`` includes. The clk_smp part is counted in samples of the returned
clock, so a clock that returns 5% off frequency puts about 0.5 samples
into the advance.

Release
~~~~~~~

After the loss the monitor counts windows in range again. Four in a row
drop ``hold_request``. The sample domain sees the drop through its hold
synchronizer two clk_smp cycles later and arms the release for 32 held
cycles on. Held cycles are the clk_smp cycles during which the counter
block is frozen. They are counted during the hold, never by the frozen
sample counter.

While it is held and has seen the request through a plain two-stage
synchronizer (so that ``B`` has settled), the counter block steps its next
count and TIC phase towards the target. A step takes three cycles. It
reads the target, then takes the smaller of the distance and the samples
left to the next TIC boundary, then adds it. A step that reaches a TIC
boundary wraps the phase to zero without a TIC and takes a new TIC_PERIOD,
exactly as a TIC would. A step that reaches the target is exact. The
release is the first exact step at or after the armed held cycle. The flag
clears on the next edge, the counter block stays frozen one edge more, and
the edge after that counts the first valid sample with the target count
``R``. The next TIC is therefore the first multiple of the period after
``R``, provided the period was not changed.

The channels must move by ``ADVANCE = R - V - 1`` samples, the counts that
no valid sample carried. The held count ``HELD`` is the number of samples
that left the capture marked invalid.

Accuracy
~~~~~~~~

The advance differs from the true outage times the rate measured before the
stop by at most:

* half a sample of rounding,
* one tick at each end for the synchronizers' sampling edges (1.92
  samples),
* the ratio error over the outage, 2 samples per 2^17 ticks,
* the clk_smp latency at the returned clock's frequency error, 9 cycles.

The bound in units of 2^-24 samples is ``2^23 + 2*ratio + gap*2^8`` for a
returned clock on frequency, at least 2.4 samples (20 ns). That is above a
quarter subcarrier period (16.3 ns), the largest error at which the
subcarrier loop settles back on its own cycle. The loop engine therefore
clears subcarrier lock at every resume. Keeping it would need the 25-tick
vernier of the time base at both ends of the outage.

Resume in the loop engine
~~~~~~~~~~~~~~~~~~~~~~~~~

The sample domain reports ``V``, ``ADVANCE`` and ``HELD`` with a sequence
number, and the monitor reports the gap in ticks from the last change of
``C`` before the stop to its first change after the release, and the
ratio. The model takes ``V``, ``ADVANCE`` and ``HELD`` from the report,
because they are the only values that depend on clock phase.

From the loss until the report the loop engine sends no updates. When the
report arrives it takes each channel in turn and sends at most one message,
armed at ``A = R + 16384`` (0.14 ms after the release), which leaves time
for 24 messages through the update crossing. The channel side of the
advance (its word layout, the update slot it shares, and the rule that a
count the sample counter skips never fires) is fixed in the channel's own
section. A command armed at a count from ``V + 1`` to ``R - 1`` was skipped,
so it would stay armed until bit 31 of the count wraps. The engine decides
from its own copy of each channel's last command:

============================================ ======================================
Channel at the report                        Message at count A
============================================ ======================================
running since a start at or before V,        advance by ADVANCE samples
nothing skipped
running, its stop skipped                    stop (the stop takes effect at A and
                                             counts as an overrun)
waiting on a start that was skipped          stop (cancels the start, which counts
                                             as an overrun)
waiting on a start at or after R             none, the start fires as armed
stopped                                      none
============================================ ======================================

A channel steps at sample A-1 by the advance instead of its words, so to
move it by ``n = ADVANCE`` samples the engine sends ``n + 1`` steps of the
words in force::

    (dφ, carry) = ((n + 1) * W_k) mod 2^32, ((n + 1) * W_k) >> 32
    dn          = carry mod L
    dψ, dCs     = ((n + 1) * W_s) mod 2^32, ((n + 1) * W_s) >> 32
    dθ, dCc     = ((n + 1) * W_c) mod 2^32, ((n + 1) * W_c) >> 32

with the signed words W_s and W_c. The channel's dumps from the loss to the
first boundary after A are discarded in the engine: they hold samples from
before the outage or from before the advance. The first dump that begins
after A is the first one tracked again, which restarts integration at a code
epoch. Carrier and subcarrier lock are cleared, with their indicators. Code
lock is kept while its indicator holds. The carrier reference and each
pilot's previous prompt restart, and a pilot's secondary index moves on by
the code epochs that the outage and the advance passed over.

Resets during a loss
~~~~~~~~~~~~~~~~~~~~

* A clk_smp reset clears the hold flag as soon as the monitor has dropped
  its request, which it does when it sees the reset. The counter restarts
  from zero, no report is made, and the channels are idle.
* A clk_sys125 reset drops the request at once and clears ``B`` and ``E``.
  The target then lies behind the frozen count, so no step is exact and the
  sample domain stays held. The monitor, armed again once the clock has been
  seen in range, finds the frozen counter and declares a new loss. The
  advance then counts only the outage from that point, and receiver time
  falls behind by the rest.
* A clk_sys62 reset leaves the hold alone. The engine has forgotten its
  channels, so it sends no advance.

Snapshot memory
---------------

The SDRAM controller is not built yet. Its budget uses these assumed figures
for a 256-Mbit x16 SDR part at 125 MHz: tRP 20 ns, tRCD 20 ns, tRFC 66 ns,
8,192 refreshes in 64 ms, 512 columns per row (assumed, to be checked
against the chosen part). Sequential writes lose one precharge and activate
(40 ns) per 1 KiB row and one refresh with precharge and activate (106 ns)
every 7.8 us, about 2.3% of the 250 MB/s peak. The longest pause is a row
change that meets a refresh, 146 ns, in which 18 samples arrive. The write
FIFO is one DP16KD (2 KiB), over 100 times that pause, and it also carries
the crossing from clk_smp to clk_sys125.

Quad-SPI timing
---------------

A READ has 10 dummy clocks, 200 ns at 50 MHz, between the last address clock
and the status byte, which must already say whether the word is valid. The request
needs two to three clk_sys62 cycles to cross (up to 48 ns), one cycle to
decode and up to four for the slave's acknowledge (80 ns), and two SCLK edges
to cross back (40 ns), 168 ns in all, which leaves 32 ns. A slower host has
more time. The status
byte's bit 0 tells the host whether the word arrived in time.

Test plan for units not yet built
---------------------------------

These cases go into the top-level testbench with their units. Each is
compared with the model, which already follows the rules above.

============================================ ===================================================
Case                                         Pass condition
============================================ ===================================================
Clock returns at 114 MHz for 20 us, then     advance within the bound of Clock loss, every
settles at 120 MHz                           channel resumes within its code pull-in range
Start armed inside a 5 ms stop; a TIC due    the start is cancelled and reported, the next TIC
inside the stop                              is the first multiple of the period after the
                                             new count, records continue
Stops of 10 us and 10 ms with channels in    subcarrier and carrier lock cleared at the
carrier lock                                 resume and regained; no channel reports lock
                                             half a period off
Stops of 1.5 us, 2.5 us and 10 ms at random  each is detected and marked invalid, receiver
phases of the monitor window                 time stays within one sample of the reference
Many resets with random clock phases, ADC    1PPS edge against sample time moves by less than
clock coherent with the reference            one sample
Acquisition repeated with different          identical dumps after the armed start
reference-clock phases
Full snapshot read back with refreshes       every byte matches, no stale byte
forced into the read
Dump epoch placed to cross a TIC, two dumps  every dump record reaches the host
in one TIC interval
============================================ ===================================================

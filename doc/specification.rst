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
in clk_smp and counts from 0 after the sample domain leaves reset. The first
TIC is at count 0 and TICs follow TIC_PERIOD samples apart (default 120,000,
1 ms). A new TIC_PERIOD takes effect after the next TIC, so TICs fall on
multiples of the period as long as it is not changed.

Capture delays each lane by its slip (0 to 3 samples) before the codes are
assembled, so a lane that the board delays by whole samples can be aligned.
The sample count is attached at the capture. The pulse blanker then delays
each sample, its count and its TIC bit together and adds one flag bit,
``blank``, which travels with the sample on the fan-out. A blanked sample
adds zero to every accumulator of every channel. The oscillators, the code
delay line, dump boundaries and TIC latches treat it like any other sample.

Pulse blanker
~~~~~~~~~~~~~

The blanker looks ahead by ``BLANK_LATENCY = 16`` samples, whether it is
enabled or not, so its latency never changes. A sample ``u`` is a hit when
the blanker is enabled for it and either of its levels reaches the
threshold::

    hit(u) = enable(u) and (|I(u)| >= T(u) or |Q(u)| >= T(u))

T is 0 to 31. A T of 0 or 1 makes every sample a hit, and a T of 16 or more
makes none. The flag of sample ``t`` covers the ``pre`` samples before each
hit and the ``post`` samples after it::

    blank(t)  = enable(t) and (any hit(t..t+pre(t)) or left(t) > 0)
    left(t+1) = post(t)              if hit(t)
                max(left(t) - 1, 0)  otherwise

with ``left = 0`` at the first sample after a reset. ``pre`` is 0 to 16 and
``post`` 0 to 65,535. With settings that do not change, the flagged samples
are exactly the union of ``u-pre .. u+post`` over all hits u. There are no
hits before the first sample after a reset. A disabled blanker passes every
sample unflagged, with the same delay.

Input statistics
~~~~~~~~~~~~~~~~

The statistics cover back-to-back windows of STATS_WINDOW samples (1,000 to
16,777,215, default 120,000, 1 ms). The first window starts at count 0 after
the sample domain leaves reset. For each window the statistics hold:

- the number of samples with each I code and each Q code (16 counts each),
  over every sample of the window, flagged or not, so each set of 16 sums to
  the window length,
- the number of flagged samples,
- the end count, which is the count of the first sample after the window,
- the sequence number, which counts windows from 0 after the sample domain
  leaves reset and wraps at 16 bits.

A complete window is stored in one of eight slots and announced to
clk_sys62 about 40 cycles after its last sample. The host latches the newest
announced window and reads it. The latched slot is never written until the
host latches another, so the host always reads one whole window, however
slowly it reads.

Settings in force
~~~~~~~~~~~~~~~~~

Each window has one set of settings: enable, T, pre, post and its own
length. The sample domain takes them from its copy of the registers at count
0 and at the first sample of every window, so a register write takes effect
at a window boundary and never inside a window. The copy is updated within
40 samples of the write's acknowledge on the register bus. A write
acknowledged at least 40 samples before a boundary therefore takes effect
there, and one acknowledged later takes effect at that boundary or the next.
Hits before the boundary keep their own window's settings. A post window
that a hit starts before the boundary runs on with its old length, but
samples after the boundary are flagged only if the new window enables the
blanker.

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

A channel is either stopped or running. The loop engine changes that, and
the words in force, with messages (see Messages below), each armed at a
sample count A or aimed at a dump index.

A start is written straight into a stopped channel's oscillator registers as
its words arrive: n, φ, ψ, θ, the three words, L and N. Its last word sets
Cs = Cc = 0 and arms the start at A. From sample A the channel runs from
exactly that state, with dump index 0. The interval from A to the first
boundary is dump 0. It is partial, so it is discarded inside the channel
and never latched. The first latched dump has index 1. A stop armed at A
makes the channel idle from sample A. A latched dump not yet read out is
still delivered.

A start that reaches a running channel stops it at its first word, and is
then taken like any other start. The dump in progress is discarded. Records
of that channel between the CMD write and A are not defined, because they
depend on when the message reaches the channel.

The first word of a start or stop disarms the command already armed in the
channel, and the new one is armed only at its last word. A command therefore
never fires with words of two messages, and a command is replaced only by a
later command to the same channel.

The host must arm a start so that the first boundary falls at least 8
samples after A. The delay line is cleared at reset and runs on through idle
periods, so an earlier boundary would correlate chips from before the start.

An update carries the three words, a carrier phase step Δθ and a target dump
index. It takes effect at the boundary that starts the target dump: the step
made at the boundary sample uses the new words and adds Δθ to the carrier
phase once, without changing the cycle count Cc. The loop engine computes
the update from dump k with target k+2.

The channel keeps one update slot. An update's first word empties the slot,
and its words land in it. At its last word the update is in time while
``(target - index) mod 256`` is 1 to 128, where index is the current dump's.
An update in time fills the slot, and a newer update replaces it. An update
that is not in time is dropped at once and counted as an overrun, and the
slot stays empty for the next one, so a late update never delays the update
after it. A start or stop empties the slot when it takes effect. An update
whose last word reaches a stopped channel is ignored.

Advances
~~~~~~~~

An advance moves a running channel's oscillators by a given amount after a
clock loss. It is armed at A and carries dn (0 to L-1), dφ, dψ, dCs, dθ and
dCc. The step made at sample A-1 adds the advance instead of the words in
force::

    φ' = (φ + dφ) mod 2^32        n'  = (n + dn + cφ) mod L
    ψ' = (ψ + dψ) mod 2^32        Cs' = Cs + dCs + cψ
    θ' = (θ + dθ) mod 2^32        Cc' = Cc + dCc + cθ

where cφ, cψ and cθ are 1 when the sum of the phase and its step reaches
2^32 and 0 otherwise. The state used for sample A is therefore the state used
for sample A-1 plus the advance. To move a channel by N samples of the words
in force, the loop engine sends N+1 steps of those words. The words stay in
force after the advance. The advance step ends no code epoch, even where n
passes L-1, but a boundary already found by an earlier step still falls. The
accumulators run on, so the dump that holds A mixes both states and the loop
engine discards it.

The advance shares the update slot. It replaces a pending update, which is
counted as an overrun. From its last word until its step is made, an update
or a further advance that reaches the channel is dropped and counted as an
overrun. A stop that takes effect before A drops the advance. A channel that
is stopped when the advance's last word reaches it, or that waits on an
armed start, ignores the advance and does not count it.

Passed counts
~~~~~~~~~~~~~

The update crossing judges the count of a start, stop or advance when it
takes the message from clk_sys62. If A is less than 64 samples ahead of the
current sample count, the message is marked passed. No channel takes its
words, the armed command stays armed, and the addressed channel counts an
overrun. A passed advance is counted only by a running channel.

A channel fires a start, stop or advance on the sample whose count is
exactly A, so the counts A-3 to A-1 must reach it. A count that the sample
counter skips never fires.

Messages
~~~~~~~~

A message is ``upd_msg_t`` in the loop engine. The update crossing sends it
on the sample domain's message bus as eight 32-bit words with the kind, the
channel and the target beside them. Kinds are 1 update, 2 start, 3 stop and 4
advance. The crossing marks a passed start or stop as kind 0 and a passed
advance as kind 5.

==== ======================= ========================= =========== =====================================
Word Update                  Start                     Stop        Advance
==== ======================= ========================= =========== =====================================
0    ``w_carr``              ``w_carr``                --          ``carr_cycles`` (dCc)
1    ``w_carr + dtheta``     ``arm - 3``               ``arm - 3`` ``arm - 3``
2    ``w_code``              ``w_code``                --          ``sub_cycles`` (dCs)
3    ``w_sub``               ``w_sub``                 --          --
4    --                      [31:28] ``epochs``,       --          [13:0] ``chip`` (dn),
                             [27:14] ``-code_len`` mod             [28:14] ``chip - code_len`` mod
                             2^14, [13:0] ``chip``                 2^15
5    --                      ``cfrac``                 --          ``cfrac`` (dφ)
6    --                      ``sub_phase``             --          ``sub_phase`` (dψ)
7    --                      ``carr_phase``            --          ``carr_phase`` (dθ)
==== ======================= ========================= =========== =====================================

The names are fields of ``upd_msg_t``. An advance sets ``kind``,
``channel``, ``arm`` (A), ``chip``, ``code_len`` (L of the channel),
``cfrac``, ``sub_phase``, ``carr_phase``, ``sub_cycles`` and
``carr_cycles``, and leaves the other fields zero. ``sub_cycles`` and
``carr_cycles`` are signed and used by the advance only. The channel compares
bits 31:0 of A.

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
clk_smp    sample counter, capture, blanker         code memories, everything on clk_sys62,
           look-ahead and post window, the          the sample domain's copy of the lane,
           statistics window in progress, fan-out,  TIC and blanker settings, complete
           every channel (idle), the frame being    statistics windows, words already in
           written into the dump buffer, the        the snapshot write FIFO (they are
           sample side of a snapshot capture (the   written to the SDRAM and counted)
           capture ends)
clk_sys62  loop engine state (every channel          channel register blocks, code memories,
           stopped; dumps and TICs of channels      running channels keep their words and
           still running in the sample domain are   ignore updates until restarted; the
           written with lock flags clear),          time base and an armed 1PPS, which run
           measurement queue, update crossing,      on (the 1PPS takes the reset values of
           global registers, time-base registers    PPS_WIDTH and PPS_PERIOD); the
           and record buffer, both ends of the      statistics window in progress
           time-base link, SPI master (a frame in
           progress stops with ``fe_spi_cs_n``
           high), blanker registers, the latched
           statistics window, snapshot registers
           and their command crossing (a command
           not yet taken is lost)
quad-SPI   frame logic, queue read side (the        everything behind the register bus,
           queue is emptied), snapshot read-back    a capture in progress
           stream (both sides of the prefetch FIFO
           are emptied); a frame that starts
           during the reset is ignored to its end
clk_sys125 time base, 1PPS (disarmed, pin low),     everything else, including the
           capture window and sequence number,      time-base registers and the records
           both ends of the time-base link, clock   waiting in clk_sys62, SDRAM content
           monitor, SDRAM controller (a capture in  (the short initialization keeps the
           progress ends, its status is cleared),   refresh interval), snapshot registers
           both sides of the write and prefetch     on clk_sys62
           FIFOs
========== ======================================== ========================================

clk_sys125, clk_sys62 and the quad-SPI logic leave reset on PLL lock alone,
so the host can program the front end before the sample clock runs. The
quad-SPI reset is released only while ``qspi_cs_n`` is high, so the first
frame after it parses from its first clock.

Blanker and statistics
~~~~~~~~~~~~~~~~~~~~~~

The blanker's registers live on clk_sys62, so they accept writes whenever
the register bus runs, also while the sample domain is in reset or has no
clock. The sample domain's copy of them is reset only with the whole chip.

- A lone clk_smp reset drops the window in progress, which is never
  announced. The sample count restarts at 0 and so do the windows and their
  sequence numbers. The first sample after the reset (count 0) starts a
  window with the settings in the copy, and the look-ahead and post window
  start empty. The latched window stays readable. STATS_NEWEST reports no
  window until the first one after the reset is complete.
- A lone clk_sys62 reset returns the blanker registers to their reset values
  (blanker disabled, window 120,000), which take effect at the next window
  boundary like any write. The window in progress is completed and
  announced. The latched window is cleared, so the count registers read zero
  until the next latch. The newest window is announced again within about
  0.5 us of the release.
- A request in the first clk_sys62 cycle after either reset is answered like
  any other.

Clocks
------

============ ============================================ ========== ====================================
Clock        Source                                       Frequency  Drives
============ ============================================ ========== ====================================
clk_smp      ADC clock pair on PCLKT7_0, no PLL           120 MHz    capture, fan-out, channels, dump
                                                                     read-out, write side of the dump
                                                                     buffer
clk_sys125   PLL CLKOP                                    125 MHz    clock monitor, time base, SDRAM
clk_sys62    PLL CLKOS                                    62.5 MHz   loop engine, register bus, queue
                                                                     write side
clk_sdram_rd PLL CLKOS2, 2 ns after CLKOP                 125 MHz    SDRAM read capture
qspi_sclk    host, on PCLKT2_0                            50 MHz     quad-SPI frame logic, queue read side
============ ============================================ ========== ====================================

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
blanker settings and the    held word, toggle  as for the lane delays; the destination is
latched slot, clk_sys62 to  handshake          reset only with the whole chip
clk_smp
newest statistics window,   held word, toggle  resent after every handshake; the source
clk_smp to clk_sys62        handshake          word has no reset, so a clk_smp reset never
                                               changes it while it is sampled; the first
                                               word after a clk_sys62 reset is discarded
statistics slots, clk_smp   block RAM written  a slot is read only after its announcement,
to clk_sys62                on clk_smp, read   and the latched slot is never written
                            on clk_sys62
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
sample counter, clk_smp to  Gray register,     count 0 after either side's reset until the
clk_sys125                  two-flop           synchronizer has refilled (section Time
                            synchronizer       base and 1PPS)
time-base messages,         held message,      link reset on either side's reset; a
clk_sys62 to clk_sys125     toggle handshake   message in flight is lost, settings are
                                               resent
capture records,            held record,       link reset; a record in flight is lost
clk_sys125 to clk_sys62     toggle handshake
1PPS status bits,           two-flop           --
clk_sys125 to clk_sys62     synchronizers
event inputs, pins to       IDDRX1F in the I/O --
clk_sys125                  cell, two stages
front-end lock and MISO,    two-flop           --
pins to clk_sys62           synchronizers
snapshot samples, clk_smp   dual-clock FIFO,   a clk_sys125 reset empties both sides; a
to clk_sys125               Gray pointers,     clk_smp reset keeps the words written, and
                            every word         the controller writes them
                            committed
snapshot command,           held word, toggle  resent after every handshake; a live bit and
clk_sys62 to clk_sys125     handshake          a command count keep a reset from repeating
                                               or inventing a command
snapshot status,            held word, toggle  resent after every handshake
clk_sys125 to clk_sys62     handshake
capture enable to clk_smp,  two-flop           the controller drops the enable when it sees
busy and overflow back      synchronizers;     the sample side reset, long before that
                            length held while  reset ends
                            enable is high
snapshot prefetch FIFO,     read pointer in    either side's reset resets both ends, so
clk_sys125 to qspi_sclk     Gray; write        the FIFO is empty on both sides and the
                            pointer and stream stream invalid
                            state held and
                            handed over by
                            toggle; seek
                            address held, seek
                            toggle
SDRAM read data,            fixed phase, 6 ns  --
clk_sdram_rd to clk_sys125  from capture to
                            next clk_sys125
                            edge
=========================== ================== ============================================

The dump buffer holds whole frames only. Its reader sees a frame once the
last word is written, so a frame it has started is never cut. A frame that
meets a full buffer, or that a clk_sys62 reset interrupts, is dropped whole
at its last word, and the next frame is written in its place.

Fixed latencies
---------------

Three paths set the relation between the pins and receiver time: ADC pins
to sample count, time-base tick to the 1PPS pin, and event pin to its tag.
Each is a chain of registers with an I/O-cell register at the pin (IDDRX1F
or ODDRX1F), and none holds a FIFO, a training step or a handshake, so its
length in cycles is the same across resets, rebuilds and seeds. The cycle
counts are in the interface specification, section Fixed latencies. The
top-level testbench measures the ADC latency in every case.

The blanker takes the sample with its count and delays both by 18 cycles,
16 for the look-ahead and two for the flag, whether it is enabled or not.
The channels therefore receive each sample 18 cycles later than the count
was attached, but with the same count. The time base takes the count at the
capture, so its relation to the pins is the 4 cycles above.

Time base and 1PPS
------------------

The time base is a 48-bit count T of clk_sys125 ticks. It holds 0 while the
clk_sys125 reset is asserted and in the cycle in which the reset ends, and
it rises by one at every later rising edge of clk_sys125. We write e_n for
the rising edge after which T holds n, and "at T = n" for the clock period
that follows e_n. Half tick 2n starts at e_n and half tick 2n+1 at the
falling edge that follows it. Receiver time stays the sample count. The
time base only relates it to the reference, through captures.

Sample count in clk_sys125
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample counter crosses into clk_sys125 once, through a Gray register in
clk_smp, two synchronizer stages and a binary register (``count_sync``).
Let a_s be the rising edge of clk_smp after which the sample counter holds
s. The Gray register holds s from a_(s+1), and the first synchronizer stage
samples it at every rising edge of clk_sys125. The count seen at T = n is
therefore::

    c(n) = G(e_(n-2)),   G(e) = the largest s with a_(s+1) before e

An edge of clk_smp at the same instant as e counts as after it. In the
device a tick inside the setup and hold window of a Gray change takes either
of the two neighbouring counts, which moves one of the 25 counts of a
capture by one. c(n) is 0 for n below 3, and it restarts from 0 with the
sample counter after a clk_smp reset.

Captures
~~~~~~~~

Four sources trigger a capture: a host request, the 1PPS and the two event
inputs. A trigger is present in one cycle, its trigger cycle, and carries a
tag in half ticks.

============== ======================================= ==========================
Source         Trigger cycle                           Tag
============== ======================================= ==========================
host request   m, the cycle in which the request       2m
               reaches clk_sys125
1PPS           n_p, the firing cycle                   2n_p + h, h the half bit
event input    floor(g/2) + 2                          g, the sampling instant
                                                       at which the edge is seen
============== ======================================= ==========================

A trigger that finds no window open opens one at T0, its trigger cycle. The
window lasts the 25 cycles T0 to T0+24, and every trigger in one of them
joins it. A source that has joined ignores its own later triggers until the
window closes, and every ignored trigger is counted as missed. When the
window closes it forms one record:

* T0 and C0 = c(T0);
* the vernier sum ``V = sum over j = 0..24 of (c(T0+j) - C0)``, kept
  modulo 1024;
* for every source that joined, its offset, tag - 2*T0 (-4 to 49);
* a jump flag, set when ``c(T0+j) - c(T0+j-1)`` is neither 0 nor 1 for some
  j in 1..24, which a sample-domain reset or a counter advance inside the
  window causes (V is then meaningless);
* the window's sequence number, 8 bits, 0 for the first window after a
  clk_sys125 reset and one more for every later window, including windows
  whose record is dropped;
* the number of triggers ignored since the previous window closed,
  saturating at 255.

The record crosses into clk_sys62 and waits in a buffer of four records. A
record that closes while the previous one is still crossing, or that arrives
at a full buffer, is dropped, and the host sees its sequence number missing.

The vernier
~~~~~~~~~~~

When the ADC clock is coherent with the reference, 24 samples span exactly
25 ticks, so the 25 counts of a window see the clk_smp edges at 25 phases
1/25 sample apart. With steady edges a_s = a_0 + s*Ts we define sample time
u as the instant a_0 + u*Ts, so edge a_s is at sample time s. Write the
sample time of e_(T0-2) as C0 + 1 + f with 0 < f <= 1. The tick is 0.96
samples long, and::

    c(T0+j) - C0 = j - 1 + [f > j/25],   V = 275 + ceil(25 f)

so V lies in 276..300 and places f within 1/25 sample. The host takes::

    u0 = C0 + 1 + (V - 275.5) / 25

as the sample time of e_(T0-2), which is within 1/50 sample (0.17 ns). When
the clocks are not coherent the phase walks through the window and the
resolution varies. The host then takes the tick rate from two records far
apart and averages over several captures. model/timebase.py holds both
estimators.

1PPS
~~~~

The host arms the 1PPS with a target tick n_p and a half bit h (PPS_TIME).
At T = n_p the generator fires: ``pps_tick`` is high for that cycle, a 1PPS
trigger is raised, and the pin is high from half tick 2(n_p + 2) + h for W
half ticks (PPS_WIDTH). The tick-to-pin latency is therefore exactly 2
ticks. The target then moves on by PPS_PERIOD ticks, or the generator
disarms when the period is 0. The period is at least 2, because the next
target must be in place before the tick after a firing is compared. A firing while the pin is high starts a new
width from its own first half tick. With W = 0 the generator fires without
a pulse.

An arm reaches clk_sys125 in some cycle m, at most 0.3 us after the write.
If n_p - m, as a 48-bit signed difference, is 0 or negative, the arm is
late: the generator disarms, no pulse is produced, and the late flag stays
set until the next arm. An arm written at least 10 us ahead is never late.

The 1PPS runs from clk_sys125 alone, so it goes on through a stop of the
sample clock and through the reset of any other domain. A clk_sys125 reset
disarms it and drives the pin low.

Placement across resets
~~~~~~~~~~~~~~~~~~~~~~~

The host places the pin edge at receiver time S, a sample time, as follows.
From one record it computes u0. With r the ticks per sample (25/24 when
coherent, otherwise measured from two records), the ideal tick is
``x = T0 - 2 + (S - u0)*r``. The host rounds 2x to the nearest integer H
and arms n_p = floor(H/2) - 2 and h = H mod 2. The pin edge then lies
within a quarter tick (2 ns) plus the vernier error (0.17 ns) of x, shifted
by an offset δ that is fixed in each build. δ is made of the Gray
register's clock-to-output delay, the route of the Gray bits into the first
synchronizer stage, the difference in clock insertion between clk_smp and
clk_sys125, and the ODDRX1F output delay.

* Across resets δ stays the same, so the edge moves by at most
  2 x (2 + 0.17) = 4.33 ns, inside one sample (8.33 ns). A clk_sys125 reset
  is no exception, because the host places the pin again from a capture
  taken after it.
* Across rebuilds and seeds δ changes with the route of the Gray bits.
  scripts/pnr_report.py bounds the routed delay of every Gray bit into its
  first synchronizer stage at 3.0 ns, so the edge moves by at most
  4.33 + 3.0 = 7.33 ns. The remaining 1.0 ns must hold the change in clock
  insertion between builds, which nextpnr does not report for this device.

This is the fix of review finding DR-02, whose failing case moved the edge
by 15.7 ns.

Event inputs
~~~~~~~~~~~~

Each event input enters an IDDRX1F on clk_sys125 in its own I/O cell, which
samples the pin at every half tick: instant 2k at e_k and instant 2k+1 at the
falling edge after it. A rising edge is seen at the first instant g at which
the pin is high after an instant at which it was low, and g is its tag. An
event input is ignored while its enable in TB_CONTROL is clear.
``event_tick[i]`` is high in the trigger cycle of every event of input i that
joins a window. The pin must be seen low at one instant and high at the
next, so a pulse or a gap shorter than a half tick (4 ns) plus the I/O cell's
setup and hold can be missed. Edges of one input closer than 25 ticks (200
ns) fall into one window, and all but the first are counted as missed.

Link between clk_sys62 and clk_sys125
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The time-base registers sit in clk_sys62 and are answered there. One message
at a time crosses to clk_sys125, held in its register while a toggle
handshake runs (three synchronizer stages into clk_sys125, two back). A
message carries the event enables, PPS_WIDTH and PPS_PERIOD every time, and
an arm, a disarm or a capture request when the host has written one since
the previous message left. A write that arrives while a message is crossing
goes with the next one, so capture requests written in that time are merged
into one and the last PPS_TIME_HI write wins. Records cross back to
clk_sys62 the same way, with two stages each way. The third stage gives the
held message two ticks to settle before the lateness of an arm is registered
from it.

Both ends of the link share one reset, asserted by the clk_sys62 reset or the
clk_sys125 reset at once in both domains and released in each by its own
synchronizer. A message or record that is crossing when it asserts is lost.
The first message after it carries the register values of the enables,
width and period, so the time base takes them again; an arm or request that
had not left is dropped. The port sees the link reset through a
synchronizer and refuses accesses while it lasts (interface specification,
Time base, 1PPS and event capture).

Front-end SPI master
--------------------

The SPI master on clk_sys62 sends one frame of L bits (1 to 32) for every
accepted write of FE_SPI_DATA. It uses SPI mode 0, most significant bit
first, with a half period of H clk_sys62 cycles (1 to 256). Edges are
counted from E0, the clk_sys62 edge that ends the bus cycle of the write:

* ``fe_spi_cs_n`` is low from E0 to edge 2HL + H;
* ``fe_spi_sclk`` is high from edge H(2i+1) to edge H(2i+2) for i = 0..L-1;
* ``fe_spi_mosi`` carries data bit L-1-i from edge 2Hi to edge 2H(i+1), and
  is low outside these;
* bit L-1-i of the received word is ``fe_spi_miso`` as the first synchronizer
  stage takes it at edge H(2i+1), the edge that raises SCLK;
* the frame ends at edge 2HL + 2H, where busy clears, done sets and the
  received word replaces the previous one.

``fe_spi_cs_n`` is therefore high for at least H cycles between frames. The
front end must drive MISO within H cycles (16 ns at H = 1) of the falling
edge before the sample, less the board and pad delays. ``fe_lock`` passes a
two-flop synchronizer and is read in FE_SPI_STATUS.

Clock loss
----------

The clock monitor divides clk_smp by eight, synchronizes the toggle into
clk_sys125 and counts edges in 1 us windows. 13 to 17 edges are in range.
Four windows in range in a row release the sample domain's reset after
power-up.

The hold and resume are not built yet. The rules below are fixed now so that
the model and the RTL can follow them.

* Detection. The synchronized sample counter's advance is compared with the
  elapsed clk_sys125 ticks at every tick. A shortfall of more than 2 samples
  against the ratio measured over the last 1 ms is a clock loss, so stops
  shorter than two windows are caught as well. Two empty windows remain a
  second, independent trigger. Either is well inside the 10 us limit.
* Hold. The loss sets the sample domain's hold asynchronously, with every
  stage of its synchronizer set together. From the first edge back the
  sample counter, the TIC and every NCO stay frozen and samples are marked
  invalid.
* Outage time. The outage is timed in clk_sys125 ticks from the last good
  sample before the stop to the sample at which the hold is released, and
  converted to samples with the ratio measured before the stop. Samples that
  arrive during the hold are not counted separately, so a clock that returns
  off frequency cannot shorten the advance.
* Release. The release is armed on a counter of held clk_smp cycles that
  runs during the hold, never on the frozen sample counter.
* Armed actions. After the advance, any armed start, stop or update whose
  count was passed over is cancelled and reported as an overrun. The next
  TIC is the first multiple of the period after the new count.
* Resume. Integration restarts at the next code epoch with carrier lock
  cleared. Subcarrier lock is kept only when the outage bound, the 25-tick
  vernier at both ends, is below a quarter subcarrier period (16.3 ns),
  because the subcarrier loop's stable points lie half a period apart and
  the boundary between them is a quarter period from each.

Snapshot memory
---------------

A snapshot copies raw samples into a 256-Mbit x16 SDR SDRAM at 125 MHz and
the host reads them back through the quad-SPI port. The controller runs on
clk_sys125. Samples cross from clk_smp through a write FIFO, and read-back
words cross to qspi_sclk through a prefetch FIFO. Registers and the SNAP_READ
frame are in the interface specification.

Memory layout
~~~~~~~~~~~~~

A sample is stored as one byte, the I code in bits 7:4 and the Q code in bits
3:0 (both offset binary, as captured). Every capture starts at SDRAM word 0.
Sample ``k`` of a capture is byte ``k`` of the memory: SDRAM word ``k >> 1``
holds samples ``2w`` in bits 15:8 and ``2w+1`` in bits 7:0. The SDRAM word
address ``w`` (24 bits) maps to the part as column ``w[8:0]``, bank
``w[10:9]`` and row ``w[23:11]``. A capture is a whole number of blocks of
16 samples (one burst of 8 SDRAM words), at most 2,097,152 blocks (32 MiB,
0.28 s at 120 MS/s).

SDRAM parameters
~~~~~~~~~~~~~~~~

The controller relies on the figures below. They are assumed data-sheet
figures for a 133 MHz grade part at CAS latency 3 and must be checked
against the chosen part. The controller's cycle counts are in clk_sys125
cycles of 8 ns and every one of them meets its figure.

================ ============================== ============== =================
Symbol           Meaning                        Assumed figure Controller
================ ============================== ============== =================
tCK              clock period at CAS latency 3  7.5 ns min     8 ns
CL               CAS latency                    --             3
BL               burst length, sequential       --             8
tRCD             ACTIVATE to READ or WRITE      20 ns          3 cycles
tRP              PRECHARGE to ACTIVATE or       20 ns          3 cycles
                 REFRESH
tRAS             ACTIVATE to PRECHARGE          44 ns min,     6 cycles min
                                                120 us max
tRC              ACTIVATE to ACTIVATE           66 ns          9 cycles
tRFC             REFRESH to any command         66 ns          9 cycles
tWR              last write word to PRECHARGE   2 clocks       2 cycles
tMRD             LOAD MODE to any command       2 clocks       2 cycles
tREF             every row refreshed            64 ms, 8,192   one REFRESH per
                                                REFRESH        960 cycles
tPU              stable clock and NOP before    200 us         25,000 cycles
                 the first PRECHARGE
--               REFRESH before LOAD MODE       2              8
geometry         rows x banks x columns         8,192 x 4 x    --
                                                512
================ ============================== ============== =================

Controller rules
~~~~~~~~~~~~~~~~

Command, address, DQM and write data leave through I/O-cell registers on the
rising edge of clk_sys125, and ``sdram_clk`` is clk_sys125 inverted, so the
SDRAM takes each of them at the rising edge of ``sdram_clk`` half a period
later. An edge below is such an SDRAM clock edge, and a cycle is 8 ns. These
rules hold at every edge:

1. ``sdram_cs_n`` is low from the start of the power-up wait. An idle edge
   carries NOP (RAS_N, CAS_N and WE_N high) with DQM high.
2. Power-up: ``sdram_cke`` rises with the first edge after the board reset
   and stays high. After 25,000 edges of NOP the controller issues
   PRECHARGE with A10 high, then 8 REFRESH commands, then LOAD MODE with BA
   0 and A = 0x033 (burst length 8, sequential, CAS latency 3, burst write).
   Every step keeps the spacing of the table above.
3. At most one row is open. A row is opened by ACTIVATE and closed by
   PRECHARGE with A10 high (all banks). A REFRESH is issued only with no row
   open.
4. Every READ and WRITE addresses the open row, has A10 low (no auto
   precharge) and a column with A2:A0 zero, and runs its whole burst of 8.
   Two READ or WRITE commands are at least 8 cycles apart.
5. A WRITE's eight words are on ``sdram_dq`` at the WRITE edge and the seven
   edges after it, with DQM low on those edges. The FPGA drives ``sdram_dq``
   on those eight edges and on the edge before and the edge after them, and
   at no other time.
6. DQM is low on the eight edges of every READ burst and on the edge after
   them, which unmasks the words that appear from CL edges after the READ.
   DQM is high on every edge that belongs to no burst.
7. A WRITE never follows a READ by fewer than 12 cycles, so the SDRAM has
   released the bus before the FPGA drives it.
8. REFRESH falls due every 960 cycles (7.68 us, against 7.81 us for 8,192
   rows in 64 ms). The controller ends the burst in progress, closes the row
   and issues the REFRESH within 24 cycles of the due time, so two REFRESH
   commands are never more than 984 cycles apart in normal operation.
9. A lone clk_sys125 reset sets every command to NOP, DQM high and
   ``sdram_dq`` released at its assertion, which masks the rest of a write
   burst that it cuts. ``sdram_cke`` stays high. After the reset the
   controller skips the 25,000-edge wait and issues PRECHARGE with A10
   high, 8 REFRESH and LOAD MODE, as at power-up. A lone reset lasts 32
   cycles, so two REFRESH commands are at most 1,030 cycles apart across it.

Read data is captured from each DQ ball through a DELAYF on clk_sdram_rd,
2 ns after clk_sys125, and taken into clk_sys125 at the next edge of that
clock. The word of CAS latency 3 launched with a READ at one clk_sys125
edge is in the clk_sys125 register five edges later (External interface
timing, SDRAM).

Write rate
~~~~~~~~~~

The samples arrive at 120 MB/s, 60 million SDRAM words per second, or 0.48
words per clk_sys125 cycle. The peak rate of the part at 125 MHz is 250
MB/s. Sequential writes issue a WRITE every 8 cycles within a row. A row
change costs PRECHARGE after tWR, ACTIVATE and tRCD, so the next WRITE comes
15 cycles after the last one instead of 8, 7 cycles lost per row of 512
words. A REFRESH costs PRECHARGE, tRP, REFRESH, tRFC, ACTIVATE and tRCD, so
the next WRITE comes 24 cycles after the last one, 16 cycles lost every 960.
The usable write rate is therefore::

    250 MB/s x 512/519 x 944/960 = 242.5 MB/s

The requirements give about 175 MB/s usable. The controller's arithmetic
stays above that figure, and the write stream takes 49% of the usable rate.

Write FIFO depth
~~~~~~~~~~~~~~~~

The longest pause between two WRITE commands is a REFRESH that falls due
just after a WRITE, 24 cycles (192 ns), in which 11.5 SDRAM words arrive. A
row change cannot add to it, because the REFRESH closes the row and the
ACTIVATE after it opens the next one. Before the FIFO the words also wait
in two eight-word staging halves, and the pointer crossings add about 6
words. The FIFO must therefore hold at least 12 + 16 + 6 = 34 words. It is
one DP16KD of 1,024 words of 16 bits and a tag bit, 30 times that, and it
carries the crossing from clk_smp to clk_sys125 as well.

Overflow cannot happen while the controller runs. It can happen while
clk_sys125 is in reset, because the FIFO then reports full. The sample side
then stops the capture at the first sample it cannot write and flags it, so
a capture never has a gap.

Capture
~~~~~~~

The host arms a capture with SNAP_CMD. The length and trigger source of the
registers at that write are used for the whole capture. The controller
waits for the end of its initialization and of any read burst in flight,
then for the trigger: at once, the next ``pps_tick`` or the next
``event_tick`` of the chosen input (one-cycle clk_sys125 strobes). At the
trigger it raises the capture enable toward clk_smp.

The sample side starts with the first sample at which it sees the
synchronized enable high after a low. It sends the 48-bit count of that
sample through the FIFO as three tagged header words (bits 47:32, 31:16,
15:0) interleaved with the first six sample words. It then sends exactly
``16 x (SNAP_LENGTH + 1)`` samples and stops. The controller writes the
sample words in order from SDRAM word 0, counts whole blocks written and
ends the capture when all have been written. An abort, a lone clk_smp reset
and an overflow end the capture early. The controller then writes every
whole block still in the FIFO, drops a part-block at the end, and reports
the blocks written. Channels keep tracking throughout, because the sample
side only reads the sample bus.

Read-back
~~~~~~~~~

The host reads the memory with SNAP_READ frames at 32-bit word addresses
(0 to 0x7FFFFF). Word ``a`` holds bytes ``4a`` to ``4a+3`` with byte ``4a``
in bits 31:24, so the host receives the samples in order. The controller
keeps a stream of words from one address on in the prefetch FIFO, 1,024
words of 32 bits in two DP16KD, written on clk_sys125 and read on qspi_sclk.
The stream runs on through the end of the memory to word 0.

A frame whose address is the stream's next word and finds at least 64 words
ready sets status bit 0 and shifts out words for as long as the host clocks.
A frame with another address, or one that finds the stream invalid, starts
a seek: the controller stops its reads, lets the bursts in flight land, sets
its write pointer to the reader's pointer and refills from the new address.
Until then frames return status bit 0 clear and zero words. The reader
issues no new seek while one is pending, so every seek is answered before
the next.

The host takes a 32-bit word every 160 ns at 50 MHz, 20 clk_sys125 cycles.
The controller issues a READ burst of 8 SDRAM words, 4 FIFO words, whenever
they fit beside the bursts in flight, so it refills up to 10 times faster
than the host drains. Its longest gap between two READ commands is a REFRESH
(23 cycles), plus the crossing of the read pointer (3 cycles), READ to FIFO
word (7 cycles) and the hand-over of the write pointer to qspi_sclk (about
85 ns), under 310 ns or 2 host words. The 64 words required at the start
of a frame therefore keep the host clear of the SDRAM, refreshes included.
A seek and refill to 64 words take about 1.5 us, so a host retries a frame
with bit 0 clear after about 2 us.

A capture takes the SDRAM from the read-back. An armed capture stops the
prefetch at its next burst boundary and marks the stream invalid, so the
first SNAP_READ after the capture seeks again. A capture and a read-back
never share the SDRAM.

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
Clock returns at 114 MHz for 20 us, then     advance equals the true outage in samples, every
settles at 120 MHz                           channel resumes within its code pull-in range
Start armed inside a 5 ms stop; a TIC due    the start is cancelled and reported, the next TIC
inside the stop                              is the first multiple of the period after the
                                             new count, records continue
Stop whose outage bound is just above and    subcarrier lock kept only below 16.3 ns; no
just below a quarter subcarrier period       channel reports lock half a period off
Stops of 1.5 us, 2.5 us and 10 ms at random  each is detected and marked invalid, receiver
phases of the monitor window                 time stays within one sample of the reference
Many resets with random clock phases, ADC    1PPS edge against sample time moves by less than
clock coherent with the reference            one sample
Event edges at random times on both inputs,  every capture record equals the one
host requests and 1PPS firings, ADC clock    model/timebase.py forms from the true edge
coherent and drifting                        times, bit for bit; the 1PPS pin is high on
                                             exactly the model's half ticks
1PPS armed in the past, armed twice, then    late flag and no pulse; the last arm wins;
disarmed                                     the pin stays low
clk_sys125 reset alone in mid-capture, a     outcomes of the interface specification's
capture request in the first cycle after     table of meeting requests
SPI frames of 1, 24 and 32 bits at H = 1     pin levels and received words equal the
and H = 5 against a front-end model          model's frame, edge for edge
Acquisition repeated with different          identical dumps after the armed start
reference-clock phases
Full snapshot read back with refreshes       every byte matches, no stale byte
forced into the read
Dump epoch placed to cross a TIC, two dumps  every dump record reaches the host
in one TIC interval
============================================ ===================================================

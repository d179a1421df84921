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
the outage (Clock loss). The first TIC is at count 0 and TICs follow TIC_PERIOD
samples apart (default 120,000, 1 ms). The interval that starts at a TIC
takes its period from the sample domain's copy of the register one clk_smp
cycle before the capture counts that TIC, so TICs fall on multiples of the
period as long as it is not changed. The copy is a held word sent by a
toggle handshake that repeats every five clk_sys62 cycles, and it changes 4
to 13 clk_smp cycles after the write's acknowledge while clk_smp runs. A
write acknowledged at least 15 clk_smp cycles before the capture counts a
TIC therefore sets the interval after that TIC, and one acknowledged 5
cycles or fewer before it sets the interval after the next TIC.

Capture delays each lane by its slip (0 to 3 samples) before the codes are
assembled, so a lane that the board delays by whole samples can be aligned.
The sample count is attached at the capture. The pulse blanker then delays
each sample, its count and its TIC bit together and adds one flag bit,
``blank``. Every channel takes a flagged sample as zero.

A blanked sample adds zero to every accumulator of every channel. The
oscillators, the code delay line, dump boundaries and TIC frames treat it
like any other sample. It is a valid sample, so the clock-loss hold and
resume do not concern it. Samples marked invalid during a hold also pass
the blanker like any other sample. Their hits start post windows, and the
look-ahead and these windows flag the valid samples next to them.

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
clk_sys62 within 1 us of its last sample. The host latches the newest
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
for each code, and 16 accumulators. The carrier and subcarrier cycle counts
Cc and Cs below are part of the oscillator state as the records report it,
but the channel does not hold them. The loop engine carries them forward
with the rest of the state (Loop engine, Carried oscillator state).

Oscillators
~~~~~~~~~~~

========== ========================== ====================================
NCO        State                      Step per sample
========== ========================== ====================================
carrier    phase θ (32 bits), cycles  θ += W_c, signed word;
           Cc (32 bits, signed)       Cc += 1 on a wrap upward, -1 downward
subcarrier phase ψ (32 bits), cycles  ψ += W_s, signed word;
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
dump (CODE_CFG), every N-th such boundary ends a dump. Dump 0 also ends at
the N-th boundary after A, so start word 4 carries N-1. At a boundary the 16
accumulators are latched with the boundary's sample count, the channel's
dump index and the applied flag, and restart from the boundary sample. The
applied flag is set when the update due at this boundary, the one whose
target is the dump that the boundary starts, was applied on its step.

The channel has one dump latch, which the read-out empties. A boundary that
finds the latch still unread loses its dump: the accumulators restart as
usual, the index still rises, and a lost flag is set. The next dump that is
latched carries the flag in bit 7 of its frame header and clears it. A
boundary cannot both lose and latch a dump, so no loss falls between the
flag's latch and its clear. A start does not clear the flag, so a loss at
the end of one run is reported with the first dump of the next.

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
its words arrive: n, φ, ψ, θ, the three words, L and N. Its last word arms
the start at A, and Cs = Cc = 0 for sample A. From sample A the channel runs from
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
samples after A. The delay line is cleared at reset and shifts only on
samples of a running channel. After a stop it still holds the last chips of
the old run, so an earlier boundary would correlate chips from before the
start.

An update carries the three words, a carrier phase step Δθ and a target dump
index. It takes effect at the boundary that starts the target dump: the step
made at the boundary sample uses the new words and adds Δθ to the carrier
phase once, without changing the cycle count Cc. On that step Cc takes the
wrap of θ plus the new W_c alone, as if Δθ were zero. The loop engine
computes the update from dump k with target k+2.

The channel keeps one update slot. While the slot holds no waiting
advance, an update's first word empties it and its words land in it. While
an advance waits, the update leaves the slot untouched (see Advances). At
its last word the update is in time while ``(target - index) mod 256`` is 1
to 128, where index is the current dump's. An update whose last word arrives
with the last sample of dump ``target - 1`` is therefore in time, and one
whose last word arrives with the boundary sample is late.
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
2^32 and 0 otherwise. The channel makes the phase and chip steps. The cycle
steps dCs and dCc travel in the message for the loop engine's carried state,
and the channel does not read them. The state used for sample A is therefore the state used
for sample A-1 plus the advance. To move a channel by N samples of the words
in force, the loop engine sends N+1 steps of those words. The words stay in
force after the advance. The advance step ends no code epoch, even where n
passes L-1, but a boundary already found by an earlier step still falls. The
accumulators run on, so the dump that holds A mixes both states and the loop
engine discards it.

The advance shares the update slot. It replaces a pending update, which is
counted as an overrun. From its last word until its step is made, an update
or a further advance that reaches the channel is dropped and counted as an
overrun, and the slot keeps the advance, because the channel decides at
the first word, from the header, whether the slot is free. A stop that
takes effect before A drops the advance, and so does the first word of a
start. Neither counts it as an overrun. A channel that is stopped when the
advance's last word reaches it, or that waits on an armed start, ignores
the advance and does not count it.

Passed counts
~~~~~~~~~~~~~

The update crossing judges the count of a start, stop or advance when it
takes the message from clk_sys62. It forms ``(A - count) mod 2^32`` from
bits 31:0 of both, and the message is marked passed when that difference is
below 64 or at least 2^31. A count more than 2^31 ahead is therefore passed,
and one more than 2^32 ahead is judged on its low 32 bits. Neither the
crossing nor the channels see bits 47:32, so the wrap of the 48-bit count
changes no judgement. No channel takes the words of a passed message, the
armed command stays armed, and the addressed channel counts an overrun. A
passed advance is counted only by a running channel.

A channel fires a start, stop or advance on the sample whose count is
exactly A. It compares the count of each valid sample with A-3 and acts
two valid samples later, on the step of A-1. Held samples are not compared
and do not move the compare's two register stages, so a held count never
matches. A match on one of the last two valid samples before a hold waits
through the hold, and the command then acts on the first or second valid
sample after the release, past A. A count A-3 that the sample counter skips
is never matched, so the command stays armed until the low 32 bits of the
count come round again, 2^32 samples (35.8 s) later, unless a later command
replaces it.

Messages
~~~~~~~~

A message is ``upd_msg_t`` in the loop engine. The update crossing sends it
on the sample domain's message bus as eight 32-bit words with the kind, the
channel and the target beside them. These three lead the first word by one
clk_smp cycle, so each channel decodes them into registers before its
words arrive. Kinds are 1 update, 2 start, 3 stop and 4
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

TIC frames
~~~~~~~~~~

At a TIC sample every running channel sends a TIC frame with the index of
the dump holding that sample and its overrun flag. It latches no oscillator
state. The loop engine forms the record's phases and cycle counts from its
carried state (Loop engine, Carried oscillator state), which gives exactly
the state that the channel used for the TIC sample.

The carried state follows a channel only while the loop engine counts it as
running, so a TIC frame of any other channel writes no record. Its overrun
flag is still counted. Such a channel can run in the sample domain after a
lone clk_sys62 reset, after a start cancelled at a clock-loss release, and
after a stop that reached the channel too late. A start takes effect in the
loop engine at the channel's first frame at or after its count, TIC frames
included, so a TIC frame that comes first begins the run and is recorded
with the start's state.

Dump read-out
~~~~~~~~~~~~~

The read-out sends the channels' dump and TIC frames and one marker frame
per TIC into the dump buffer. It starts a frame only when the buffer has 64
free words, so a frame never meets a full buffer, and frames wait in the
channels' latches while the loop engine is behind.

A TIC enters the sample path only once the words of the last TIC frame of
the previous TIC have been formed, 11 cycles after the read-out sends that
frame to its channel, or after it sends the marker when no channel took
the TIC. Without a clock stop a TIC still owed at the next one means that
frames wait for room in the dump buffer, and that TIC is dropped.

A clock stop is the exception. The channel stages move on valid samples
alone, so the events of a TIC in the last nine valid samples before a stop
wait in the channels through the hold, and its frames are formed only
after ``R``, about 100 cycles after it, or about 560 when every channel
has a dump of the last nine samples ahead of the marker. The first TIC
after ``R`` can reach the source before that, and if the clock stops again
within nine valid samples, so can the first TIC after the next release. The gate therefore also lets a TIC pass while TICs are
owed, up to 16, if a release sample has passed the source since the last
TIC that passed or the TIC falls on the release sample itself. The
channels' TIC latches and the read-out's TIC counts, lost counts and sets
of channels that took each TIC are queues of 16, filled and emptied in TIC
order. At most nine TICs wait in the stages at once, one for each run of
valid samples among the last nine. Each TIC owed behind another needs a
release whose report still waits, so the hold unit's limit of 12 reports
keeps the owed TICs to 13.

A TIC that reaches the gate while it is closed is lost in every channel
alike, and no marker frame is sent for it. This happens only when frames
wait for room in the dump buffer. The read-out counts these TICs, and the
marker frame of the next TIC that passes carries the count of those lost
since the TIC before it, in bits 31:16 of word 2. The count is taken as
that TIC passes the gate, so a TIC lost while its marker still waits for room in the buffer
counts in the marker after it. The TIC count of a lost TIC is not taken, so
the TIC frames still being sent keep the count of their own TIC.

The measurement queue adds each marker frame's count to its dropped-epoch
count, whether or not it admits that marker, and writes the sum into the
marker record (interface specification, Order).

A clock-loss release is placed in the stream like a TIC. The last valid
sample before a hold, V, carries a mark through the same replica as the
TIC, so the mark reaches the read-out with the channels' events of that
sample. Marker and release events are barriers, queued in the order of
their events, and each dump takes the number of barriers before its own
event. In one cycle a marker event comes before a release event, because
its TIC is a sample up to V, and a dump event comes after both, because a
dump event that comes with the mark belongs to a dump whose last sample is
V and whose boundary is the release sample R. The read-out sends:

* a dump once every barrier before it has gone;
* the barrier at the head of the queue once no dump before it waits;
* for a release, a frame of three words (the header with type 4 and length
  3, V and ADVANCE);
* for a TIC, its marker and then the TIC frames of the channels that took
  it, after which the next barrier may go.

Dumps latched before a TIC sample therefore go ahead of its marker, every
dump, TIC and marker frame of a count up to V enters the dump buffer ahead
of that release's frame, and every frame of a count from R on after it.
This holds for frames that wait in the channels' pipelines and latches
through the hold, because they move with the samples.

The read-out queues V and ADVANCE of each release as the release sample
enters the fan-out, up to 16 reports. A mark that is still in the replica
when the next hold begins waits there through that hold, because the
replica moves on valid samples only, so several releases can be
outstanding at once. The hold unit releases no hold while 12 reports wait
(Clock loss, Release). At most 9 marks fit in the replica, one per stage,
and the two event stages behind it hold at most one more, because releases
come at least 32 cycles apart. Reports whose marks wait for valid samples
therefore never reach the limit alone, which would stop the very samples
they wait for. With 16 TICs and 16 releases at most 32 barriers wait, and
six bits number them. The loop engine serves the release at its frame
(Resume in the loop engine). The frame never becomes a record.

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
all ones again. Once synchronized the index advances by one per dump and the
chip is ``s_x = +1`` for a 0 and -1 for a 1.

The channel is synchronized when both pilots are. The two pilots'
sequences start on the same epoch, so while the channel is not yet
synchronized, a dump at which both pilots search and are synchronized (one
of them possibly since an earlier dump) with different indices shows that
one of them followed a wrong transition. Both masks then return to all ones
and both indices are cleared. Once the channel has been synchronized this
check no longer applies, and synchronization holds until the channel is
restarted or a clock-loss resume restarts the search (Interrupted dump).
The data codes' secondary chips are left in the records for the host.

At the dump where the channel turns from not synchronized to synchronized,
``Pc = s_a*Pa + s_b*Pb`` is formed. If ``Pc.re < 0`` the carrier has settled
half a cycle off, so the update carries Δθ = 2^31 and the half-cycle pending
flag is set.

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
* FLL on the reference prompt R (Pc when synchronized, else Pa as scaled,
  without the PLL's Costas fold) and the previous dump's R::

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
A slew of the delay check (Lock indicators and states) adds its slew word to
``W_s`` of that dump only.

Lock indicators and states
~~~~~~~~~~~~~~~~~~~~~~~~~~

The indicators are first-order filters with gain 1/16 on 36-bit signed
state, after the thesis's Equation 8-33::

    CdLi += (|Pa|^2 + |Pb|^2 - CdLi) >> 4
    SbLi += (4*z.re - SbLi) >> 4            (only when synchronized)
    CrLi += (R.re^2 - R.im^2 - CrLi) >> 4

``4*z.re`` equals ``|Pa'+Pb'|^2 - |Pb'-Pa'|^2``, the in-phase minus the
quadrature-subcarrier power of the combined pilot. When a run begins, CdLi
is ``T_LOSS << 5`` with the T_LOSS in force at that moment, twice the loss
level, and the others are zero. Figure 8-16
of the thesis starts CdLi at the loss threshold itself, but then one weak
first dump ends the channel.

A start or stop takes effect in the loop engine at the channel's first frame
at or after the armed count. A start that has fired by the V of a clock-loss
release whose frame comes first takes effect at that release (Resume in the
loop engine, At the release). The engine reads a start's set twice: the ARM
and START words when it sends the message, a few microseconds after the
CMD write, and the set-up words (CODE_CFG, the base words, AID_CODE,
AID_SUB, SEC_CFG and the secondary chips) when the run begins. The register
block therefore refuses writes to a channel's start registers from the CMD
write until the run begins, or for a stop until its message is sent, and a
CMD that follows a refused write is refused as well (interface
specification, Commands and the start registers). A command never mixes
words of two sets. A channel that counts as synchronized from its first dump
makes no half-cycle check. Once a channel is lost or stopped, its records
and STATE carry lock and sync flags clear and secondary indices 0xFF, and
dump frames of a channel that is not started are written with flags clear.

A channel that takes its stop sends no further frame, so the loop engine
keeps its record of the run until the next start. STATE therefore shows the
running, lock and sync bits only while the channel's own running flag is set
as well (Crossings, and interface specification, Channel registers).

The lock sequence follows Figure 8-16 from "Status = Code lock" on. A started
channel has code lock. After each dump's filters: if ``CdLi >> 4`` is below
T_LOSS, the channel loses lock, the loop engine stops sending updates and
the channel runs on with its last words until the host restarts it.
Otherwise subcarrier lock is ``SbLi >> 4 > T_SUB`` and carrier lock is
subcarrier lock, ``CrLi >> 4 > T_CARR`` and agreement of the code and
subcarrier delays (below).

Code and subcarrier delay check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SLL has stable points half a subcarrier period (32.6 ns) apart. At the
false one the carrier also settles half a cycle off, and both sideband
prompts are exactly those of the true point, so no indicator can tell them
apart. The code estimate is unambiguous. Table 8-7 of the thesis keeps it
(τ̂, Equation 8-22) apart from the subcarrier estimate (τ̂*), and the loop
engine compares the two through the channel's own oscillators. It tracks::

    d = ψ - 1.5 * (prompt code phase in chips)   (mod 1 subcarrier cycle)

At the true point d is 1.5 times the code error in chips, and at the false
one it is half a cycle more.

d is kept per channel as 27 bits in units of 2^-27 cycle. At start, with
the early replica at START_CHIP and START_CFRAC and the prompt four code
words behind it::

    d = floor((2*START_SUB - 3*(START_CHIP*2^32 + START_CFRAC) + 12*CODE_BASE) / 64) mod 2^27

with every register read as unsigned. After the words of each dump that
sends an update (slew included)::

    r = 2*W_s - 3*W_k, its low 18 bits read as signed
    d = (d + r * n) mod 2^27

where n = SUB_CHECK[15:0] is the host's figure for the samples per dump
divided by 64. Since ``d`` sums the words sent, it runs two dumps ahead of
the channel. The wrap of r holds while r, slew included, stays within
±2^17, which the slew leaves to a subcarrier word within 2^15 LSB (0.9 kHz)
of 1.5 times the code word. The error from n is at most the relative error
of n times the change of d. A dump judges d before adding its own words,
and the delays agree when the top two bits of d are equal (``|d| < 1/4``
cycle). With n = 0 the delays always agree and nothing below happens.

The DLL converges more slowly than the SLL, so a disagreement is acted on
only after it has lasted. A counter of the channel counts the dumps with
subcarrier lock and disagreeing delays. It clears when the delays agree and
holds over dumps without subcarrier lock, which come and go near the
threshold at low C/N0. At its 256th count it clears and the dump slews the
subcarrier. Its update carries ``W_s + 4*SUB_CHECK[28:16]`` and Δθ = 2^31,
so the subcarrier moves half a period over the dump where the words land
and the carrier steps half a cycle at its start. No dump is negated, because the prompts at
the two points are equal. The half-cycle step at synchronization and the
slew never fall on one dump, since the slew needs subcarrier lock at the
dump before. The host sets ``SUB_CHECK[28:16] = round(2^29 / samples per
dump)``, which fits its 13 bits for dumps of at least 65,536 samples
(0.55 ms). Shorter dumps cannot take the whole slew, so the host leaves the
check off for them.

The check and the slew word are read at every dump, as the gains are. The
host must write SUB_CHECK as 0 for an odd code length. There 1.5*L
subcarrier periods fill one code period, so the subcarrier and the code
phase modulo L swap between the two points in alternate code periods.

A clock-loss resume leaves d and the disagreement count as they are. The
advance moves code and subcarrier by ``n + 1`` steps of the same words, and
the discarded dumps run on them, so the replica's d moves by ``r / 2^33``
cycle per sample over that time while the estimate does not. The tracking
words keep r small, but this error is not bounded by a test. A slew is the
one case where the words in force differ from the tracking words. If the
update of a slew is the one in force at a channel's interrupted dump, the
slewed subcarrier word would stay in force over the whole advance and the
discarded dumps, so the engine drops the channel's code lock at that dump
instead of sending an advance (Resume in the loop engine).

Carried oscillator state
~~~~~~~~~~~~~~~~~~~~~~~~

The loop engine keeps each running channel's oscillator state itself, so the
channel needs no TIC latch and no cycle counters. For every channel it holds
an anchor:

========== ============================================================
Field      Content
========== ============================================================
P          sample count of the anchor, bits 31:0
state      n, φ, ψ, Cs, θ and Cc used for sample P
Δθ         the phase step that the step of sample P adds, 0 if none
words      W_c, W_k and W_s in force from sample P on
L          code length
========== ============================================================

The words change only at dump boundaries, so the state at any sample up to
the next boundary follows from the anchor and the number of samples
``D = (T - P) mod 2^32``. The state used for sample T is::

    x_k = φ + D*W_k             φ' = x_k mod 2^32   n'  = (n + (x_k >> 32)) mod L
    x_s = ψ + D*W_s             ψ' = x_s mod 2^32   Cs' = Cs + (x_s >> 32)
    x_c = θ + g + D*W_c         θ' = x_c mod 2^32   Cc' = Cc + (x_c >> 32) - b

with W_s and W_c signed. For D of 1 or more, ``g = Δθ`` and ``b`` is the
carry of ``((θ + W_c) mod 2^32) + Δθ`` out of 32 bits, and for D = 0 both are
zero. The term ``b`` takes out the wrap that the phase step makes on the
step of sample P, which Cc never counts (Start, stop and updates). Cs' and
Cc' wrap to 32-bit signed values. The loop engine sends Δθ of 0 or 2^31
only, so its unit holds Δθ as one bit h, and ``b`` is then h and bit 31 of
``(θ + W_c) mod 2^32``.

The anchor moves at three points:

* A start that takes effect in the engine, at a frame or at a release, sets
  P = A, n, φ, ψ and θ from the start registers, Cs = Cc = 0, Δθ = 0, the
  base words and L. These are the values of the start message.
* Every dump frame of a running channel, tracked or not, moves the anchor to
  its boundary count B with the state above. If the frame's applied flag is
  set, the words in force become those of the last update that the engine
  sent to the channel, and Δθ its phase step. Otherwise the words stay and
  Δθ = 0. The update due at the boundary of dump k is the one computed
  from dump k-1, which is the last one sent when the engine handles dump k,
  because it handles a channel's frames in order and sends at most one
  update per dump. Dump 0 has no frame, so the carried state would miss an
  update with target 1. The engine never sends one, because its first
  update, from dump 1, has target 3.
* A TIC frame leaves the anchor where it is. Its record takes the state at
  the TIC count. A TIC on a boundary sample comes after that boundary's dump
  frame, so D = 0 and the record gives the anchor itself.

A dump and the TIC in it are at most one dump past the anchor. The first
dump frame after a start follows dump 0, which holds up to N + 1 epochs, and
dump 1, so D stays below three times the 300,263 samples of the longest
dump (Dumps). The engine takes D on 21 bits
(2,097,152 samples, 17.5 ms) and the chip carries ``x_k >> 32`` on 22 bits.
It reduces ``n + (x_k >> 32)`` modulo L by subtracting 256L, 128L, down to
L wherever the difference is not negative, which is exact while the sum is
below 512L. Over two dumps of N epochs the sum stays below (2N + 2)L, at most
34L.

The arithmetic runs in its own unit beside the sequencer, with a RAM of
1,024 words (two DP16KD). A channel has 16 words in the lower half: the
anchor in words 0 to 10, the last update's words in 11 to 13 and the flag of
a waiting advance in 14. The waiting advance itself (A, dn, dφ, dψ, dCs, dθ,
dCc) takes 7 of the channel's 16 words in the upper half.

The unit forms each product ``D*W`` on one 18 x 18 multiplier. D and W are
split at bit 17 into parts of at most 18 signed bits, and the four partial
products are added into a 56-bit accumulator, the high product first. The
three oscillators follow one another. An operation reads 16 words, or 13
for a TIC or a release, which do not need the last update's words. It then
spends 8 cycles on each oscillator (four partial products, the multiplier's
two register stages, one cycle to add the phase and one for the cycles), 9
on the chip and, for a dump frame or a release, 13 on writing the anchor,
the flag and A back. Timing the unit's busy output in the loop bench's
signal, random and resume cases gave:

=================== ============= ==========================
Operation           Cycles        With an advance settled
=================== ============= ==========================
TIC                 49            100
dump frame          65            116
release             62            113
start               5
advance             9
=================== ============= ==========================

Settling a waiting advance costs the state at A - 1, 6 reads that add the
amounts and the chip's reduction. A dump frame's operation runs beside the
dump program, and a TIC record waits for its own. The advance is stored
after the interrupted dump's own operation.

A dump frame that a channel drops at a full latch never reaches the engine,
an overload that the specification leaves open. The next frame's boundary is then two
dumps past the anchor, which is still exact unless an update was applied at
the lost boundary. If one was, the carried state stays wrong until the
channel is started again, and the engine cannot tell, because the applied
flag is lost with its frame.

Clock loss
^^^^^^^^^^

Across a clock loss the carried state follows the resume (Clock loss, Resume
in the loop engine). The sample counter jumps by ADVANCE at the release
while the channel stands still, and the advance at A moves the channel by
ADVANCE samples. Two anchor moves keep the relation exact:

* At the release frame the anchor of every running channel first takes an advance
  armed at or before V + 1, which has stepped, and then moves to the state
  at V + 1 (``D = V + 1 - P``) and takes the count R, because the channel
  makes no step over the counts from V + 1 to R - 1. A Δθ stays with an
  anchor that was already at V + 1. An advance still waiting is handled as
  the channel handles it: one armed at V + 2 or V + 3 moves to A + ADVANCE,
  and one armed from V + 4 to R + 2 never steps.
* At the channel's first frame with a count of A or more the anchor moves to
  the state at A - 1 plus the advance's amounts (dn, dφ, dψ, dCs, dθ, dCc),
  with the chip reduced modulo L, and takes the count A, before the frame's
  own move.

Without these moves D would span the outage, which the 21-bit D does not
hold. The engine takes every advance it sends as stepped. An advance that
reaches the channel too late is dropped there and counted as an overrun,
and the carried state is then wrong by the advance until the channel is
started again.

Cycle budget
~~~~~~~~~~~~

At 62.5 MHz a channel has 2,604 cycles per millisecond of dumps when 24
channels dump every millisecond. A dump must be handled in at most 1,302
cycles, half of that, so that a backlog after a burst clears within a
millisecond. The TIC of the same millisecond counts against the same half.

The dump program takes at most 838 cycles in the loop engine's unit bench
(dump shift 15 with both pilots searching 100-chip codes), of which the
carried state adds 5 for its loads. A TIC frame takes 75 cycles when the
unit is free and 126 when it settles a waiting advance. It takes up to 100
when it follows an idle channel's dump and waits for that frame's operation,
and 208 when it is the frame at which a start takes effect. A channel's dump
and TIC of one millisecond therefore take at most 1,046 cycles.

The TIC frames of one epoch reach the engine back to back. In the top-level
testbench their records leave 78 cycles apart, so the records of four
channels are written within 234 cycles (3.7 us) of the first.

A clock-loss release is served in about 11 cycles per channel, and a
cancelled command adds about 8 cycles and the wait for its stop message in
the update crossing. Every channel still running adds the carried state's
move, about 62 cycles, or 113 with a waiting advance settled, and the
sequencer waits for each before the next channel. A release over 24 running
channels therefore takes about 1,700 cycles (28 us), more than the 1,302 of
a dump. A start that the release finds fired adds the program that begins a
run. This is an estimate from the per-channel figure, because the loop
bench's releases run fewer channels (442 to 611 cycles in its resume budget
case). A release is rare. Outside overload the advance's arming distance
of 2^16 samples covers the backlog a release leaves together with one dump
of every channel (about 350 us), and with every channel's interrupted dump
and a TIC frame added it is still at most about 30,800 cycles (492 us).
The cancelling stop's distance is derived
in Resume in the loop engine. An interrupted dump takes about 194 cycles
and the wait for its advance message, most of them in the serial
multiplier and remainder (33 and 32 cycles per word). Every dump pays 2 cycles to read its
channel's resume word. The loop bench measures these figures
(tests/unit/loop).

Overload
~~~~~~~~

Dumps can come faster than the engine handles them. Eight channels of
64-chip codes dump every 6.25 us, while a dump of a tracking channel takes
624 cycles (10 us) in the overload case. The engine then handles frames
back to back in the order of the dump buffer and never stops.

The read-out starts a frame only while the dump buffer has 64 free words,
so the full buffer holds about 105 dump frames of 19 words. With the four
frame slots that is 109 dumps, 1.46 ms of work at 838 cycles each. A frame
waits that long at most between the read-out and the engine, after its wait
in the channel's latch for room, unless host commands or a clock-loss
release are served in between. STATUS bit 4 stays set while the buffer is
full. A case that checks the losses below must run more than 1.46 ms past
the moment the buffer fills, because the first frames that show them enter
the buffer only then.

Meanwhile the channels and the read-out wait for room. A boundary that
finds the channel's latch still unread is not latched, and a TIC that comes
while frames of the previous TIC are still owed, with no clock-loss release
since, is lost in every channel (Dump read-out).
A lost dump sets flag [7] in the channel's next dump record, whose dump
index skips it, and a lost TIC is counted as a dropped epoch by the next
marker and in QUEUE_DROPPED (Interface specification, meeting requests). Every
update is computed from a dump that has waited in the buffer, so the loops
cannot follow the signal, and the minimum dump length stays open (review
row CR-15).

Search bank
-----------

The search bank looks for one satellite's code over a list of carrier bins.
It sees the samples of the channels' fan-out at the same depth as the
channels, so a sample carries the same count in the bank as in every
channel. A sweep starts at an armed sample count, tests every half-chip
delay of the code in one bin after another, and stops at the first round
whose best power passes the threshold. The detection carries the sample
count at which its dwell started, and the bank can start a channel from it
at an armed count (Hand-off below).

We follow the acquisition of the thesis ("Advanced global navigation
satellite system receiver design", chapter 8, Figure 8-16): the code is
stepped in half chips, the bins are 1/(2T) wide for a dwell of T, and the
test statistic is the sum of the four powers of Equation 8-32. The bank
tests 190 delays at once instead of one.

Bins and oscillators
~~~~~~~~~~~~~~~~~~~~

Bin b (0 to B-1) uses the carrier word ``W_c(b) = CARR_FIRST + b*CARR_STEP``
and the code word ``W_k(b) = CODE_FIRST + b*CODE_STEP``, both mod 2^32. The
host sets the code step to the carrier step times the code-to-carrier
frequency ratio. Every code word must lie between 2^24 and 429,496,729
(2^32/10), so a half chip spans 5 to 128 samples. A bin whose code word is
outside that range ends the sweep with state error.

A bin starts at sample S_b, where both oscillators restart from zero. For a
valid sample n samples after S_b (invalid samples are skipped and do not
count)::

    θ(n)    = n*W_c(b) mod 2^32
    x(n)    = n*W_k(b)                 code phase, 2^-32 chip units
    chip(n) = x(n) >> 32,  f(n) = x(n) mod 2^32
    k(n)    = x(n) >> 31               half chip of the sample
    ψ(n)    = ((chip(n) mod 2) * 2^31 + ((3*f(n)) >> 1)) mod 2^32

ψ is the subcarrier phase, 1.5 subcarrier cycles per chip as in the signal,
counted from the start of the bin rather than within a code period, so it
never jumps at a code epoch. A half-chip step moves the subcarrier by three
quarters of a period, which puts the delays into four phase classes. The
sum of the four powers does not depend on the subcarrier phase, so one
subcarrier serves all four classes and no per-class removal is needed.

Wipe-off and half-chip sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Carrier wipe-off is the channel's: the table index is ``θ >> 26`` and BI,
BQ follow the formulas of Carrier wipe-off above. With ``p = ψ >> 29`` and
the subcarrier table C, S of the channel, each sample gives four products,
the terms of Equation 8-32::

    y0 = BI*C[p]    y1 = BQ*C[p]    y2 = BI*S[p]    y3 = BQ*S[p]

Each lies within ±415. The half-chip sum ``h_r[k]`` adds ``y_r`` over the
valid samples of half chip k. Pair p is ``P_r[p] = h_r[p] + h_r[p+1]``, one
chip of signal starting at half chip p. It is complete at the first sample
of half chip p+2 and lies within ±106,240. Each pair is requantized to
eight odd levels::

    q = min(3, max(-4, P >> PAIR_SHIFT)),   v = 2*q + 1     (-7..7)

With noise of 4 levels rms at the converter a pair has about 200 rms, and
PAIR_SHIFT = 7 sets the step near 0.6 of that, close to the best step of an
eight-level quantizer.

Rounds and hypotheses
~~~~~~~~~~~~~~~~~~~~~

With code length L (64 to 16,384) and N dwells per round (1 to 16), a bin
holds ``R = ceil(2L/190)`` rounds. Round r starts at pair
``Q_r = 2 + r*(2NL + 190)``. The two pairs before round 0 belong to no
hypothesis.
In round r, hypothesis i (0 to 189) says that a code epoch of the signal
begins at half chip ``Q_r + i``. Its chip j of dwell d takes pair
``Q_r + i + 2(dL + j)``, so every dwell covers exactly one code epoch of the
hypothesis and never straddles a data or secondary-code transition. Its
dwell sums and powers are::

    D_r,d(i) = sum over j = 0..L-1 of c(j) * v_r[Q_r + i + 2(dL + j)]
    E_d(i)   = (D_0^2 + D_1^2 + D_2^2 + D_3^2) >> 4
    T(i)     = sum over d = 0..N-1 of E_d(i)

where c(j) is +1 for chip bit 0 and -1 for bit 1 of the selected code. The
dwell sums lie within ±114,688 (18 bits signed), E_d below 2^32 and T
below 2^36. The global hypothesis is ``m = 190*r + i``. Hypotheses with m at
or above 2L repeat delays of round 0 and are left out of detection. The
round's last pair, ``Q_r + 2NL + 187``, is complete at the first sample of
half chip ``Q_r + 2NL + 189``. That sample is the round's end count.

The next round follows at once, and after the last round the next bin
starts at the first sample of half chip ``2 + R*(2NL + 190)``. The
decision on a round is made while the next one already runs. A detection
stops the bank and discards the round in progress.

Detection
~~~~~~~~~

At the end of each round the bank takes the largest T of the valid
hypotheses, the lowest i on a tie. If it is above THRESHOLD the sweep stops
with state detected and reports:

================ ==========================================================
Field            Value
================ ==========================================================
hypothesis       m
bin              b
power            T(i)
start count      sample count of the first sample of half chip Q_r + i, where
                 the hypothesis's first dwell starts
end count        the round's end count
================ ==========================================================

Otherwise the sweep goes on, and after the last round of the last bin it
stops with state done. The bank also keeps the largest valid T of the whole
sweep with its m and b (the first on a tie), so the host can set the
threshold from a noise-only sweep. On noise alone T has a mean of about
``N*L*σv^2/4``, where σv is the rms of v.

The bank does not check T against the noise power itself. The threshold is
the host's, set from the noise peak and the false-alarm rate it accepts. On
noise alone T is ``σD^2/16`` times a chi-square variable with 4N degrees of
freedom, where σD^2 is the variance of one dwell sum, about 10.07·L at 4
levels rms and PAIR_SHIFT 7. A false-alarm probability P per sweep puts the
threshold at the chi-square level exceeded with probability
``1 - (1 - P)^(1/C)`` for the sweep's ``C = B*2L`` valid hypotheses. The
detection rates this gives are in runs/model-loop-figures.md.

Lanes and sizes
~~~~~~~~~~~~~~~

A half chip spans at least 5 samples, so consecutive pairs arrive at least 5
cycles apart. A lane is one adder per product and a distributed RAM of ten
slots. It serves five hypotheses of each parity, one per cycle, in the five
cycles after each pair. Lane l, slot s holds hypotheses ``i = 2u + parity``
with ``u = l + 19s``. A shared register holds one entry per chip offset u
(chip, valid, and the block and dwell flags), so a lane reads its chip from
a fixed tap.

A lane keeps 32-chip block sums of 10 bits, and a block's first chip adds
to zero, so a slot needs no clearing between blocks. At a block end the
block sum
goes to a dwell-sum EBR, where the four 18-bit dwell sums of every
hypothesis are added up. Block ends are the chips j with ``j mod 32 = 31``
and ``j < L-32``, and the last chip of the dwell, so a block holds 32 to 63
chips (at most 441, 10 bits signed). Block ends of consecutive offsets are
at least 32 chips apart, so in every cycle at most one of the 19 lanes ends a
block. At a dwell end the four dwell sums are squared on four multipliers,
and E is added to T in a power EBR. The start count of each half chip of
the round is kept in a small EBR, two rounds deep, so that the report can
name the start of any hypothesis.

The number of hypotheses comes from the budget of 4,000 LUTs, counting the
LUT sites of the mapped cells (a DPR16X4 of 64 bits takes six, a CCU2C two):

============================================ ============== =============
Item                                         LUT sites      Per
============================================ ============== =============
oscillators, wipe-off, products              250            bank
half-chip sums, pairs, requantization        200            bank
chip counters, code reads, shared register   150            bank
block-end multiplexer, 19 to 1               250            bank
dwell-sum adders, squares, power, detection  350            bank
registers, crossings, hand-off               700            bank
ten slots of 4 x 10 bits (10 DPR16X4)        60             lane
four 10-bit adders (20 CCU2C)                40             lane
tap multiplexer, write control               10             lane
============================================ ============== =============

``(4,000 - 1,900) / 110 = 19.1`` gives 19 lanes and 190 hypotheses. These
are estimates, and the out-of-context run records the mapped figures. The
bank uses 8 EBR (four for the code, two for the dwell sums, one for the
powers and one for the start counts) and 8 multipliers (four squares and the
four carrier products).

Sweep time
~~~~~~~~~~

A round lasts 2NL + 190 half chips, one bin ``2 + R*(2NL + 190)``. We take
the Doppler range as ±4 kHz, which covers a MEO satellite seen from a static
receiver at E5 with margin for the reference oscillator. Bins are 1/(2T)
wide, with T one code period at 10.23 Mchip/s:

=========== ========= ======= ====== ======== ============== ==============
Code chips  T         Bin     Bins   Rounds   Sweep, N = 1   Sweep, N = 10
=========== ========= ======= ====== ======== ============== ==============
10,230      1.000 ms  500 Hz  17     108      1.85 s         18.4 s
16,384      1.602 ms  312 Hz  27     173      7.52 s         74.9 s
=========== ========= ======= ====== ======== ============== ==============

The bin counts centre the bins on zero Doppler and reach at least ±4 kHz.

Hand-off
~~~~~~~~

When hand-off is enabled, a detection starts channel HANDOFF_CHANNEL at the
armed count ``A = end count + HANDOFF_DELAY``. The values are those that the
channel's own start registers would take for a signal whose code epoch
begins at the detection's start count S and whose rates are the bin's
words. With ``Δ = A - S`` and ``M = L * 2^32``::

    x           = (W_k(b) * Δ) mod M               prompt code phase at A
    early       = (x + 4*W_k(b)) mod M             the early replica leads by 4 samples
    START_CHIP  = early >> 32
    START_CFRAC = early mod 2^32
    START_SUB   = (((x >> 32) mod 2) * 2^31 + ((3*(x mod 2^32)) >> 1)) mod 2^32
    START_CARR  = (W_c(b) * Δ) mod 2^32
    CARR_BASE   = W_c(b)
    CODE_BASE   = W_k(b)
    SUB_BASE    = (W_k(b) + (W_k(b) >> 1)) mod 2^32
    ARM         = A

The carrier phase of a non-coherent detection is unknown, and the carrier
loop pulls it in from any start. The subcarrier phase follows the code phase
exactly when L is even, as for the E5 codes. With an odd L it is half a
subcarrier period off in every other code epoch, so hand-off is meant for
even L.

The values are computed in clk_sys62 by a serial modular multiplier (one Δ
bit per cycle) and written into the channel's registers through the loop
engine's register port, followed by a start command, exactly as the host
would write them. The loop engine therefore builds its usual start message,
and the channel starts at A whatever the clock phase between the domains.
The writes use only cycles in which the host has no request on the bus.
The host must have set the channel's CODE_CFG (the same L), gains,
thresholds and secondary codes, loaded its code memory, and must not write
that channel's start registers while the sweep runs. The hand-off's writes
are refused like the host's while the channel has a command pending.

HANDOFF_DELAY must keep the start inside the arming distance of the
channel registers (Interface specification, channel registers), at least
2^16 samples ahead of the sample count when the start is written. The
hand-off's writes end about 4.5 us (540 samples) after the round's end
count, so HANDOFF_DELAY must be at least 2^16 + 1,024 = 66,560 samples. The
crossing, the computation and the loop engine's service alone would need
only a few microseconds, but the arming rule is the one the host relies on.
The reset value is 131,072 samples (1.09 ms).

Commands and resets
~~~~~~~~~~~~~~~~~~~

The registers are in clk_sys62. A START write takes a snapshot of the sweep
settings and sends it to the sample domain with a four-phase handshake. A
command written while another is crossing waits for it, and a later write
replaces the waiting one. The bank arms the sweep
for the sample whose count equals ARM. If that count is not between 64 and
2^47 samples ahead when the command arrives, the sweep ends with state
missed. STOP ends a sweep at once and leaves state idle. The state and the
report return to clk_sys62 as one held word with a toggle handshake, resent
all the time. The sample domain takes a start's sequence number together
with its first state (armed, missed or error). The idle state between the
command's arrival and that decision, two clk_smp cycles, still carries the
number of the sweep that the command has ended.

A clk_smp reset ends any sweep and leaves state idle. STATUS then shows
the sequence number of the sweep that the reset ended, because the
interface specification has STATUS name the sweep whose state it reports,
and a host that waits for its sweep's final state must see it end. The
sample domain's copy of the number and the sample side of the report
crossing are therefore reset only with the whole chip, and STATUS reads
idle with that number from the end of the reset. The code memory and the
registers keep their contents. A command still crossing when the
sample domain enters reset is carried out when the reset ends, usually with
state missed because its count has passed.

A clk_sys62 reset returns the registers to their reset values, which
disables hand-off, and drops a command that has not yet crossed. A sweep
already running in the sample domain goes on, and its report is read as
usual. The START counter and the destination side of the report crossing
are reset only with the whole chip (rst_sys62_config). The sample domain
keeps sending its last report through the reset, so a counter that
restarted would give the next START the number of the sweep reported
before the reset, and STATUS would show that sweep's final state under the
new number until the command arrived. A detection reported under it would
also be handed off again. With the kept counter the next START takes the
next number, and STATUS shows the last report from the first read after
the reset. STATUS bits 8 and 9 and the flag that a START has been written
since the reset are cleared by it, so a detection reported from before the
reset is not handed off, even after HANDOFF[8] is set again. A START
dropped by the reset before it crossed still used its number, and that
number is never reported.

Sideband pilots (proposed, not built)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule above correlates one code with all four products. The selected
code (the lower pilot, say) lives only in the lower sideband, which the
products give as ``B*(C + jS)``, so half of the four sums carries the upper
sideband's direction, and the code has no energy there. We propose to form
the rows from the two sidebands and to correlate each with its own code::

    u0 = y0 - y3    u1 = y1 + y2       lower sideband, code CODE_CFG[25:24]
    u2 = y0 + y3    u3 = y1 - y2       upper sideband, code CODE_CFG[27:26]

Half-chip sums, pairs, requantization, lanes, dwell sums and
``T = sum of (D0^2 + D1^2 + D2^2 + D3^2) >> 4`` stay as they are, with the
u rows in place of the y rows. The statistic is still the sum of four
correlation powers, and with the same code in both fields it is exactly
twice the sum of Equation 8-32 before requantization. With the two pilots
selected it holds the energy of both, which share the code epoch, so the
hand-off does not change. Each u lies within ±581, because ``|C| + |S|`` is
at most 7, and a pair within ±148,736. The host sets PAIR_SHIFT to 7 or 8
(the rows carry twice the noise power of the y rows, and both steps measure
within 0.02 dB).

Measured on the bank's float twin and the correlation-domain sweep
(runs/model-loop-figures.md, Rules that would lower the loss), at 1% false
alarms per sweep:

======================================== ============ ============
Figure                                   As built     Proposed
======================================== ============ ============
E/v per dwell at 55 dB-Hz, L = 10,230    144.5        276.1
C/N0 for 90% detection, L = 10,230, N=10 44.6 dB-Hz   41.8 dB-Hz
C/N0 for 90% detection, L = 16,384, N=10 42.7 dB-Hz   39.9 dB-Hz
detected at 40 dB-Hz, L = 10,230, N=16   9.3%         83.2%
detected at 40 dB-Hz, L = 16,384, N=10   18.7%        92.7%
======================================== ============ ============

The estimated cost is about 90 LUT sites and 180 flip-flops, with no EBR
and no multiplier:

============================================================ ============ ==========
Item                                                         LUT sites    Flip-flops
============================================================ ============ ==========
four 11-bit adders after the products (24 CCU2C)             48           44
one more bit in the half-chip sums, pairs and requantizer    20           12
second chip select from the held code word                   10           1
one more bit in the 95 shared-register entries and 19 lanes  0            114
CODE_CFG[27:26] and the command crossing                     10           6
============================================================ ============ ==========

The code memory already holds the four codes in one word, so the second chip
costs no EBR. The change departs from the bit-exact behaviour of
model/search.py, so model, RTL and unit bench would change together. The
requirements name the four powers of Equation 8-32. The proposal keeps them
as four powers and Equation 8-32 as its special case, but it correlates the
upper sideband with a second code, which needs the customer's agreement.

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
           search bank (idle), the sample side of   written to the SDRAM and counted), the
           a snapshot capture (the capture ends),   last clock-loss report, the sequence
           the hold (once the monitor has dropped   number of the last search sweep
           its request)
clk_sys62  loop engine state (every channel         channel register blocks, code memories,
           stopped; dumps of channels still         running channels keep their words and
           running in the sample domain are         ignore updates until restarted, the
           written with lock flags clear and their  statistics window in progress, a
           TICs write no record),                   running search sweep, the search START
           measurement queue, update crossing,      counter and its last report, the time
           global registers, blanker registers,     base and an armed 1PPS, which run on
           the latched statistics window, search    (the 1PPS takes the reset values of
           registers and search command crossing,   PPS_WIDTH and PPS_PERIOD)
           snapshot registers and their command
           crossing (a command not yet taken is
           lost), time-base registers and record
           buffer, both ends of the time-base
           link, SPI master (a frame in progress
           stops with ``fe_spi_cs_n`` high)
quad-SPI   frame logic, queue read side (the        everything behind the register bus,
           queue is emptied), snapshot read-back    a capture in progress
           stream (both sides of the prefetch FIFO
           are emptied); a frame that starts
           during the reset is ignored to its end,
           with ``qspi_io`` released
clk_sys125 time base, 1PPS (disarmed, pin low),     SDRAM content (the short
           capture window and sequence number,      initialization keeps the refresh
           both ends of the time-base link, clock   interval), snapshot registers on
           monitor (the ratio returns to 120/125,   clk_sys62, the time-base registers and
           the loss count to zero), SDRAM           the records waiting in clk_sys62; a
           controller (a capture in progress ends,  hold in progress stays until the
           its status is cleared), both sides of    monitor releases it
           the write and prefetch FIFOs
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
clk_smp      ADC clock pair on PCLKT7_0, no PLL           120 MHz    capture, blanker and statistics,
                                                                     fan-out, channels, search bank, dump
                                                                     read-out, write side of the dump
                                                                     buffer and of the snapshot FIFO
clk_sys125   PLL CLKOP                                    125 MHz    clock monitor, time base, SDRAM
clk_sys62    PLL CLKOS                                    62.5 MHz   loop engine, register bus, queue
                                                                     write side, statistics read side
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
NCO updates, clk_sys62 to   held message,      a reset of either side resets both toggles,
clk_smp                     toggle handshake,  so a message not yet copied is dropped and
                            copy in clk_smp,   none is sent twice; the message is copied
                            then eight 32-bit  into clk_smp registers at the handshake, so
                            words and a strobe one whose words have started is finished
                                               from the copy across a clk_sys62 reset; a
                                               clk_smp reset drops the message
channel running flags,      two-flop           a clk_sys62 reset clears them until two
clk_smp to clk_sys62        synchronizers, one cycles after it, and a clk_smp reset
                            per channel        clears the channels' flags
lane delays and TIC period, held word, toggle  resent after every handshake, so either
clk_sys62 to clk_smp        handshake          side's reset heals within a few cycles
blanker settings and the    held word, toggle  as for the lane delays; the destination is
latched slot, clk_sys62 to  handshake          reset only with the whole chip
clk_smp
newest statistics window,   held word, toggle  resent after every handshake; the source
clk_smp to clk_sys62        handshake          word has no reset, so a clk_smp reset never
                                               changes it while it is sampled; a word is
                                               taken only when two transfers in a row
                                               agree, which covers a clk_sys62 reset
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
search command, clk_sys62   four-phase         either side's reset returns the handshake to
to clk_smp                  handshake, held    idle; a command pending across a clk_smp
                            settings snapshot  reset is carried out after it
search report, clk_smp to   held word, toggle  resent after every handshake; both sides
clk_sys62                   handshake          are reset only with the whole chip, so the
                                               word goes on through a lone reset of
                                               either domain
search code memory,         DP16KD, write port the sample side reads old or new chips at a
clk_sys62 to clk_smp        in clk_sys62, read written address
                            port in clk_smp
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
                            edge, routed delay
                            within the window
                            of External
                            interface timing,
                            SDRAM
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
* a jump flag, set when ``(c(T0+j) - c(T0+j-1)) mod 2^16`` is neither 0 nor
  1 for some j in 1..24, which a sample-domain reset or a counter advance
  inside the window causes (V is then meaningless). Only the low 16 bits
  are compared, so a step by a multiple of 65,536 (or one more) goes
  unflagged;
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
target must be in place before the tick after a firing is compared. A firing
while the pin is high starts a new width from its own first half tick. With
W = 0 the generator fires without a pulse, and a pulse in progress ends at
the firing's first half tick, 2(n_p + 2) + h.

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
cycles on. The release also waits while the dump read-out holds 12 release
reports (Dump read-out), which happens only when the loop engine is far
behind. Held cycles are the clk_smp cycles during which the counter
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
``R``. The next TIC is therefore the first multiple of the period at or
after ``R``, provided the period was not changed.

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

The loop engine serves a release when its release frame reaches it, in the
order of the dump buffer, and takes ``V`` and ``ADVANCE`` from the frame.
The dispatcher serves a host command first, then a frame. Every dump, TIC
and marker frame of a count up to ``V`` reaches the engine before the
release frame, and every frame of a count from ``R`` on after it (Dump
read-out). The frames of the last samples before the stop wait in the
channels and the read-out while the sample domain is held, so they often
reach the engine after the clock has returned, still ahead of the release.
LOSS_FROZEN, LOSS_ADVANCE and LOSS_HELD serve the host only. They can
already hold a later report while an earlier release frame still waits in
the dump buffer.

Frames and updates go on as usual while the sample domain is held. An
update sent to a held channel waits in the update crossing until clk_smp
returns and the engine waits with it. The update still lands in time,
because its target boundary lies after the release.

At the release
^^^^^^^^^^^^^^

At a release the engine takes every channel in turn and decides from its
own context and its copy of the channel's last command. A command is
skipped when ``(count - V - 1) mod 2^32`` is at most ``ADVANCE + 2``, which
covers ``V + 1`` to ``R + 2``. Because the channel compares A-3 on valid
samples only, a command armed at ``V + 1`` to ``V + 3`` acts on one of the
first valid samples after the release, ``ADVANCE`` samples later than
armed, and one armed at ``V + 4`` to ``R + 2`` is never matched. A command
that is not skipped is armed at or before ``V`` when ``(V - count) mod
2^32`` is below 2^31, and at or after ``R + 3`` otherwise.

=============================================== ==============================================
Channel in the engine at the release            Action
=============================================== ==============================================
start or stop armed at a skipped count          stop armed at ``R + 262144``; the engine
                                                drops its copy of the command and counts
                                                one overrun, and a cancelled start leaves
                                                the channel stopped
start armed at or before ``V`` (it has fired)   the run begins as at the channel's first
                                                frame (anchor at ``A``, T_LOSS read now,
                                                STATE bit 6 clear), and the channel is
                                                taken again by the rows below
discarding after an earlier release, its        marked to skip to its next interrupted dump
advance armed at or before ``V + 3``
any other channel still marked from an earlier  code lock cleared, mark dropped
release
running with code lock, no command armed or a   marked for an advance at its interrupted dump
stop armed at or after ``R + 3``
waiting on a start armed at or after ``R + 3``  none, the start fires as armed
running without code lock, or stopped           none
=============================================== ==============================================

The rows are tried in this order, so a channel whose start has just begun
is marked for an advance at its interrupted dump. No frame of its run has
reached the engine, so its first dump frame lies after ``R`` and is the
interrupted dump, and the advance uses the base words.

The overrun of a cancelled command is added to CH_OVERRUNS and OVERRUNS at
the release and sets no record flag.
The stop's first word disarms the skipped command in the channel. A start
armed at ``V + 1`` to ``V + 3`` has already fired there, so that channel runs
from the release to the stop and its frames are handled as those of a
stopped channel. We do not re-arm a cancelled start. Its start values
describe the signal at the skipped count, and the host must issue it again.

The cancelling stop is armed 2^18 samples (2.18 ms) after ``R``, because
the release frame waits in the dump buffer like any other frame. The
longest wait is that of the overload case:

* a full dump buffer ahead of the release frame, 1.46 ms (Overload), which
  is 175,400 samples;
* the release itself over 24 channels, about 1,700 cycles (3,300 samples),
  before the last channel's stop leaves the engine.

That leaves about 83,500 samples (0.70 ms) for host commands served in
between and for the update crossing. A cancelling stop marked passed
(Passed counts) would leave the skipped start armed in the channel for
2^32 samples while the engine counts the channel stopped, and a start
that had already fired would run on. A channel whose stop was skipped
runs until the cancelling stop, 2.18 ms after ``R``.

Interrupted dump
^^^^^^^^^^^^^^^^

The interrupted dump of a marked channel is its first dump whose boundary
``c`` lies after ``V + 1``, that is ``(c - V - 1) mod 2^32`` from 1 to
2^31 - 1. Earlier dumps hold no sample of the outage and are tracked as
usual. The update computed from the dump before the interrupted one has
its target at ``c``, so from ``c`` on the channel steps with the engine's
words, the ones CARR_WORD, CODE_WORD and SUB_WORD show. At the interrupted
dump the engine:

* sends an advance armed at ``A = c + 65536`` that moves the channel by
  ``n = ADVANCE`` samples of those words;
* clears carrier and subcarrier lock and both their indicators, and
  restarts the carrier reference, so the next tracked dump makes no FLL
  step;
* restarts the secondary-code search of each pilot that has one, while a
  pilot without one stays at index 0;
* keeps code lock and its indicator, the carrier integrator and a
  half-cycle negation still pending;
* writes the dump's record with flag [6] and sends no update.

A channel whose last update carried the slew of the delay check is the
exception. At its interrupted dump the engine clears its code lock and its
mark, writes the record with flag [6] and sends neither an advance nor an
update, and the host must restart the channel.

A channel steps at sample A-1 by the advance instead of its words, so to
move it by ``n`` samples the engine sends ``n + 1`` steps of the words in
force::

    (dφ, carry) = ((n + 1) * W_k) mod 2^32, ((n + 1) * W_k) >> 32
    dn          = carry mod L
    dψ, dCs     = ((n + 1) * W_s) mod 2^32, ((n + 1) * W_s) >> 32
    dθ, dCc     = ((n + 1) * W_c) mod 2^32, ((n + 1) * W_c) >> 32

with the signed words W_s and W_c, and dCs and dCc kept to 32 bits.

The engine then discards every dump up to and including the first one
whose boundary is at or after ``A`` (``(c - A) mod 2^32`` below 2^31), with
flag [6] in each record, and tracks the dump after it, which begins at or
after ``A``. The first tracked dump is handled as the first of a run, so
the secondary search and the FLL begin again from it.

A channel still discarding when the next release comes has had its advance
if ``A`` is at or before ``V + 3`` of the new report, so its phases were right
up to the new loss and the words in force are still the engine's. It then
discards every dump up to its next interrupted dump, which is handled as
above with the new ``ADVANCE``.

The advance's arming distance of 2^16 samples (0.55 ms) covers the
engine's worst backlog outside overload, one dump of every channel at 838
cycles each (322 us), ahead of the interrupted dump. Under overload the
interrupted dump can wait 1.46 ms, and its advance then passes (review row
CR-8). The engine learns of the release before any frame of the outage,
so the advance never waits for the report.

The engine restarts the secondary search rather than moving the index by
the epochs that the advance passes over. It knows the whole code periods
in ``carry``, but not the code phase at A-1, so it cannot tell whether the
advance also passed the end of the epoch in progress. Until both pilots
are synchronized again the subcarrier word follows the code, and
subcarrier lock returns only when its indicator, restarted from zero,
passes T_SUB.

TIC records between the release and ``A`` hold the phases before the
advance and carry no flag. The first TIC after the release is the first
multiple of the period at or after ``R``, because the stepper wraps the TIC
phase to zero at a multiple, and a TIC sample with phase zero fires. TICs
due from ``V + 1`` to ``R - 1`` are not made, and neither are their epoch
markers.

Limits of the resume:

* A loss that comes before a channel's interrupted dump, or before its
  advance has fired, clears its code lock at the release, and the host must
  restart the channel. Losses less than one dump plus 2^16 samples apart
  can do this.
* The advance uses the engine's words. If the update due at ``c`` was late
  and dropped, the channel runs on older words and the advance is off by
  ``n + 1`` times their difference, with no flag.
* An advance whose count has passed when it reaches the channel is counted
  as an overrun and not sent again.
* A running channel that has lost code lock gets no advance.

The loop engine's carried state follows the resume with the anchor moves of
Carried oscillator state (Clock loss). It takes the advance's cycle amounts
dCs and dCc at A, because the channel keeps no cycle counts.

Resets during a loss
~~~~~~~~~~~~~~~~~~~~

* A clk_smp reset clears the hold flag as soon as the monitor has dropped
  its request, which it does when it sees the reset. The counter restarts
  from zero, no report is made, and the channels are idle. The reset clears
  the hold's mark in the read-out and any release frame it still owes, so
  the loop engine serves no release for that hold.
* A clk_sys125 reset drops the request at once and clears ``B`` and ``E``.
  The target then lies behind the frozen count, so no step is exact and the
  sample domain stays held. The monitor, armed again once the clock has been
  seen in range, finds the frozen counter and declares a new loss. The
  advance then counts only the outage from that point, and receiver time
  falls behind by the rest.
* A clk_sys62 reset leaves the hold alone. The engine has forgotten its
  channels and their marks, so it sends no advance. A release frame that
  reaches it after the reset finds no running channel.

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
tPU              stable clock and NOP before    200 us         25,250 cycles
                 the first PRECHARGE                           (1% margin for
                                                               the reference)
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
   and stays high. After 25,250 edges of NOP the controller issues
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
   controller skips the 25,250-edge wait and issues PRECHARGE with A10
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
synchronized enable high after a low, two or three clk_smp edges after the
clk_sys125 edge that ends the trigger cycle. It reads the sample bus after
the blanker, which lags the capture's counter by 18 samples (Fixed
latencies), so the first sample lies 15 or 16 counts before the count that
the capture's counter holds at that clk_sys125 edge and can come before the
trigger. SNAP_FIRST gives its exact count. The sample side sends the
48-bit count of that sample through the FIFO as three tagged header words
(bits 47:32, 31:16, 15:0) interleaved with the first six sample words. It
then sends exactly ``16 x (SNAP_LENGTH + 1)`` samples and stops. The controller writes the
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

A READ toggles its request at the rising edge of the last address clock.
The 10 dummy clocks that follow give the request 200 ns at 50 MHz to cross
into clk_sys62 and be answered on the register bus. The answer must reach
the first stage of the SCLK synchronizer by the rising edge of the last
dummy clock, ten clocks after the toggle. The target takes the answer after
the second stage, at the falling edge that launches the low nibble of the
status byte, so the return crossing needs no time inside the 200 ns. Bit 0
of the status byte tells the host whether the word that follows arrived in
time. The budget of this path and its margin are derived in External
interface timing, Quad-SPI host port. A slower host has more time.

Cases of the clock-loss, time-base, search and snapshot units
-------------------------------------------------------------

Each row below is run by a top-level case in tests/cases/tb or a unit bench
under tests/unit. A top-level case passes when its records match the model
and the checks that its file names pass. Cases run in CI unless marked
release (``make coverage``) or rates (``make rates``). The clock-loss and
time-base benches run in CI, the snapshot bench at release (``make unit``).
Where a row is only partly run, the last column says what is missing.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Case
     - Pass condition
     - Run by
   * - Clock stops for 20 us, returns at 114 MHz for 20 us, then settles at
       120 MHz
     - Advance within the bound of Clock loss, Accuracy. Every tracking
       channel keeps code lock after the release.
     - clock_stop_114: the clock returns at 114 MHz for 30 us, and four
       channels keep code lock in every dump after the release. The
       clock-loss bench makes the 20 us stop with 20 us at 114 MHz and
       checks the advance alone.
   * - Start armed inside a 5 ms stop, and a TIC due inside the stop
     - The start is cancelled and counted in CH_OVERRUNS. The next TIC is
       the first multiple of the period at or after R. Records go on and
       match the model.
     - clock_stop_5ms (release). clock_stop_short does the same in a 1.5 us
       stop.
   * - Stops of 10 us and 10 ms with channels in carrier lock
     - Carrier and subcarrier lock cleared at the resume and regained. No
       channel locks half a subcarrier period off.
     - Partly. clock_stop_5ms (release) stops for 5 ms and checks that the
       first dump after the release has both locks clear and that four
       channels regain carrier lock. Subcarrier lock is not checked there.
       resume_lock (release) stops for 20 us with six channels and compares
       their lock flags with the model only. No case stops for 10 us or 10
       ms, and none compares the subcarrier phase after a resume with the
       signal, so a lock half a period off that the model shares would pass.
   * - Stops of 1.5 us, 2.5 us and 10 ms at random phases of the monitor
       window
     - Every stop is declared within 10 us and its samples are marked
       invalid (LOSS_HELD). Receiver time stays within one sample of the
       reference.
     - Partly. The clock-loss bench makes stops of 1.5 us, 5 ms and 100 ns
       and 60 stops of random length from 30 ns to 3 us at random phases,
       at four seeds. clock_stop_short stops for 1.5 us at the top level.
       No bench or case stops for 10 ms. 5 ms is the longest. The checks
       judge receiver time against the bound of Clock loss, Accuracy,
       which is above one sample, so the one-sample condition is neither
       checked nor met.
   * - Power-ups at random clock phases, ADC clock coherent with the
       reference
     - The 1PPS edge against sample time spreads by less than one sample.
     - pps_placement, eight power-ups. The model places the edge over 200 reset phases
       (tests/model/test_model_timebase.py). No run places it again after a
       lone reset within one power-up.
   * - Acquisition repeated at other reference-clock phases
     - Identical detection report and identical records after the armed
       start.
     - search_handoff_phases (release): search_handoff at three other ADC
       and reference phases and reset releases, one with the reference 21
       ppm off.
   * - Signal found by a sweep and handed off to a channel
     - Detection and peak registers equal the model's. The hand-off arms the
       channel at DET_END + HANDOFF_DELAY, and its records match the model
       through carrier lock.
     - search_handoff. search_long_code (release) does the same with a
       10,230-chip code without the carrier-lock check.
   * - Noise only over a whole sweep
     - State done, no hand-off written, channel not started, report and peak
       registers equal the model's.
     - search_noise, with its signal at 0 dB-Hz. search_reset_qspi runs the
       same sweep across a quad-SPI reset.
   * - Event edges at random times on both inputs, host requests and 1PPS
       firings, ADC clock coherent and drifting
     - Every capture record equals the one that model/timebase.py forms
       from the true edge times, bit for bit. The 1PPS pin is high on
       exactly the model's half ticks.
     - The time-base bench, four scenarios coherent and two with the ADC
       clock up to 40 ppm off. timebase_captures runs a coherent clock at
       the top level, against the rules coded in its check.
   * - 1PPS armed in the past, armed twice, then disarmed
     - Late flag and no pulse. The last arm wins. The pin stays low.
     - Partly. The time-base bench arms 50 ticks in the past and reads the
       late flag with no pulse, and each later arm replaces the one in
       force. No bench or case writes PPS_TIME_HI twice before the first
       arm reaches clk_sys125, or disarms the 1PPS, so the pin after a
       disarm is not checked.
   * - clk_sys125 reset alone in mid-capture, a capture request in the
       first cycle after it
     - Outcomes of the table in Interface specification, Meeting requests.
     - The time-base bench resets clk_sys125 150 ns after a capture
       request, refuses an access in the last refused cycle and takes a
       capture request in the first cycle after the reset, against the
       model. timebase_reset_sys125 makes the reset at the top level, with
       a PPS_WIDTH access first after it.
   * - SPI frames of 1, 24 and 32 bits at H = 1 and H = 5 against a
       front-end model
     - Pin levels and received words follow Front-end SPI master, edge for
       edge.
     - fe_spi, seven frames. The time-base bench adds three frames of drawn
       length and H per scenario.
   * - Full snapshot read back with refreshes forced into the read
     - Every word equals the captured samples.
     - Partly. snapshot_tracking reads a 1,024-block capture back whole
       while 24 channels track, and the testbench fails a run in which no
       refresh falls inside a read-back. rates_snapshot (rates) writes the
       whole 32 MiB and reads back three stretches of 4,096 words. The
       snapshot bench reads captures back across refreshes and lone resets.
       No case reads the whole memory back, and no refresh is forced into a
       read.
   * - Dump epochs crossing a TIC, two dumps in one TIC interval
     - Every dump record reaches the host.
     - Every case with 4,092-chip codes and a 1 ms TIC (doppler_ramp, for
       example) has two or three dumps in each TIC interval, and every
       record is compared with the model in number and order. No top-level
       case puts a boundary on a TIC sample. The model's engine test does
       (tests/model/test_model_engine.py).

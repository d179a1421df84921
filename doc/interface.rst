Interface specification
=======================

This note defines what is seen at the pins, on the quad-SPI port, in the
registers and in the measurement queue. It is complete enough to write a host
driver or a testbench from. Numeric behaviour of the channels and the loop
engine is in the design specification, which this note refers to by section.

Pins
----

Balls, banks and I/O standards are in the pin and bank plan. The ports of
``chorus_top`` are:

============== ===== ===== ========== =================================================
Port           Dir   Width Clock      Function
============== ===== ===== ========== =================================================
adc_clk        in    1     --         ADC sample clock, 120 MHz, LVDS
adc_lane       in    4     adc_clk    ADC data, 240 Mb/s DDR, LVDS
ref_clk        in    1     --         10 MHz reference
qspi_sclk      in    1     --         quad-SPI clock, up to 50 MHz, bursts
qspi_cs_n      in    1     async      quad-SPI chip select, low active
qspi_io        inout 4     qspi_sclk  quad-SPI data
irq_n          out   1     clk_sys62  host interrupt, low active
pps_out        out   1     clk_sys125 1PPS
event_in       in    2     async      event inputs, rising edge
fe_spi_sclk    out   1     clk_sys62  front-end SPI clock
fe_spi_cs_n    out   1     clk_sys62  front-end SPI select
fe_spi_mosi    out   1     clk_sys62  front-end SPI data out
fe_spi_miso    in    1     clk_sys62  front-end SPI data in
fe_gain        out   2     clk_sys62  front-end gain select
fe_lock        in    1     async      front-end synthesizer lock
reset_n        in    1     async      board reset, low active
led            out   2     clk_sys62  status LEDs
sdram_clk      out   1     clk_sys125 SDRAM clock, forwarded
sdram_cke      out   1     clk_sys125 SDRAM clock enable
sdram_cs_n     out   1     clk_sys125 SDRAM command
sdram_ras_n    out   1     clk_sys125 SDRAM command
sdram_cas_n    out   1     clk_sys125 SDRAM command
sdram_we_n     out   1     clk_sys125 SDRAM command
sdram_ba       out   2     clk_sys125 SDRAM bank address
sdram_a        out   13    clk_sys125 SDRAM address
sdram_dqm      out   2     clk_sys125 SDRAM byte masks
sdram_dq       inout 16    clk_sys125 SDRAM data
============== ===== ===== ========== =================================================

ADC lanes
~~~~~~~~~

Each lane carries one bit of I on the rising edge of ``adc_clk`` and the same
bit of Q on the falling edge that follows. Lane ``n`` carries bit ``n`` of the
sample codes. A code ``c`` in 0..15 is offset binary and stands for the odd
level ``2c - 15``, so the levels are -15, -13, ..., 13, 15.

Units not yet built
~~~~~~~~~~~~~~~~~~~

While the SDRAM controller, time base and front-end SPI master are not built,
their outputs are held at idle levels: ``sdram_cke`` low, ``sdram_cs_n``,
``sdram_ras_n``, ``sdram_cas_n`` and ``sdram_we_n`` high, ``sdram_dq``
released, ``sdram_clk`` low, ``pps_out`` low, ``fe_spi_cs_n`` high,
``fe_spi_sclk`` and ``fe_spi_mosi`` low. ``fe_gain`` follows the FE_GAIN
register.

Quad-SPI protocol
-----------------

The port is SPI mode 0. The host drives ``qspi_io`` on the falling edge of
``qspi_sclk`` and the target samples on the rising edge. When the target
drives, it changes ``qspi_io`` after a falling edge and the host samples one
full period later, on the next falling edge (the half-cycle sample shift that
quad-SPI host controllers provide). At 50 MHz the target's clock-to-output
delay does not fit in half a period (External interface timing, Quad-SPI
target). Every phase uses all four lines, most significant nibble first. ``qspi_cs_n`` high ends a frame and resets the frame logic, so every
frame parses from its first clock.

A frame is a command byte (2 clocks), a 24-bit word address (6 clocks) and a
command-specific tail:

======= ============= ======================================================================
Command Name          Tail
======= ============= ======================================================================
0x02    WRITE         32-bit words, 8 clocks each, to consecutive word addresses
0x0B    READ          10 dummy clocks, status byte (2 clocks), one 32-bit word (8 clocks)
0x0C    QUEUE_READ    2 dummy clocks, status byte (2 clocks), 32-bit queue words
======= ============= ======================================================================

The host releases ``qspi_io`` after the last address clock of a read. The
target drives from the third dummy clock of READ and from the second dummy
clock of QUEUE_READ, which leaves two clocks of turnaround in READ and one
in QUEUE_READ.

WRITE words are posted to the register bus in order. A word cut short by
``qspi_cs_n`` is dropped. The host may send words back to back at 50 MHz, one
every 160 ns, and the port accepts every one of them while the register bus
is out of reset. A write that arrives while the register bus is in reset is
refused and sets the write-refused status bit.

READ returns the register at the address. The 10 dummy clocks give the read
200 ns at 50 MHz to cross into clk_sys62, read and cross back before the
status byte is sent. The status byte tells whether the word that follows is valid. Clocks
after the word shift out zeros.

Reads wait behind posted writes, so a READ that follows a long write burst
in the same frame or the next can come back with bit 0 of the status byte
clear. The host then repeats the READ. A READ of a read-clear register
clears it even when the word came too late, so the host should take dropped
epochs from the epoch markers rather than from QUEUE_DROPPED.

QUEUE_READ ignores the address. It returns words from the measurement queue,
which the port keeps prefetched in its own clock domain, so no read waits on
the loop engine. Once the queue is empty the port shifts out zero words. A
zero word is never a record header, so the host can stop at the first one.

Status byte
~~~~~~~~~~~

=== ====================================================================
Bit Meaning
=== ====================================================================
7   always 1
6   always 0
5   a write was refused since the last status byte
4   sample domain in hold (clock loss)
3   measurement queue overflow since the last read of QUEUE_DROPPED
2   measurement queue not empty
1   sample domain running (out of reset, clock in range)
0   READ: the word that follows is valid; QUEUE_READ: register bus ready
=== ====================================================================

Bits 7 and 6 let the host tell a driven status byte from a floating bus.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as zero and
must be written as zero. RW registers read back what was written. All
registers reset with clk_sys62 unless the table says otherwise.

Register map
~~~~~~~~~~~~

================= =====================================================
Word addresses    Block
================= =====================================================
0x0000-0x00FF     global registers, answered in the host port
0x0100-0x011F     time base, 1PPS and event capture
0x0120-0x013F     front-end SPI master
0x0140-0x017F     pulse blanker and input statistics
0x0180-0x01FF     snapshot controller
0x0200-0x02FF     search bank
0x1000-0x15FF     channel registers, 64 words per channel
0x10000-0x1BFFF   channel code memories, 2,048 words per channel
0x1C000-0x1C7FF   search bank code memory
================= =====================================================

Every other address reads as zero and ignores writes.

Global registers
~~~~~~~~~~~~~~~~

======= ============== ==== ============ ==================================================
Address Name           Type Reset        Content
======= ============== ==== ============ ==================================================
0x0000  ID             RO   0x43485253   ASCII "CHRS"
0x0001  VERSION        RO   0x00010000   major.minor in 16-bit halves
0x0002  STATUS         RO   --           see below
0x0003  CONTROL        RW   0            see below
0x0004  IRQ_STATUS     W1C  0            [0] queue at or above IRQ_LEVEL, [1] queue overflow
0x0005  IRQ_ENABLE     RW   0            same bits as IRQ_STATUS
0x0006  QUEUE_LEVEL    RO   0            [10:0] words in the measurement queue
0x0007  QUEUE_DROPPED  RC   0            [15:0] epochs dropped since last read (read clears)
0x0008  IRQ_LEVEL      RW   64           [10:0] queue level that raises the interrupt
0x0009  TIC_PERIOD     RW   120000       [23:0] samples between TICs, 1000..16777215
0x000A  FE_GAIN        RW   0            [1:0] drives ``fe_gain``
0x000B  LED            RW   0            [1:0] drives ``led`` when [8] is set, else status
0x0010  LANE0_DELAY    RW   0            [6:0] DELAYF tap 0..63, [9:8] whole-sample slip
0x0011  LANE1_DELAY    RW   0            as LANE0_DELAY
0x0012  LANE2_DELAY    RW   0            as LANE0_DELAY
0x0013  LANE3_DELAY    RW   0            as LANE0_DELAY
0x0018  LOSS_COUNT     RO   0            [15:0] clock losses declared, wrapping (clk_sys125 reset)
0x0019  LOSS_GAP       RO   0            ticks from the last change of the synchronized count
                                         before the last loss to its first change after it
0x001A  LOSS_FROZEN    RO   0            V, the count of the last valid sample before the hold,
                                         bits 31:0
0x001B  LOSS_ADVANCE   RO   0            counts skipped at the release, R - V - 1
0x001C  LOSS_HELD      RO   0            [23:0] samples marked invalid during the hold, [31:24]
                                         release sequence number, wrapping
0x001D  SAMPLE_RATIO   RO   16106127     [23:0] samples per clk_sys125 tick, 2^-24 units
0x0020  OVERRUNS       RO   0            [15:0] loop updates that missed their dump, all channels
======= ============== ==== ============ ==================================================

STATUS: [0] PLL locked, [1] sample domain running, [2] sample domain in hold,
[3] sample domain in reset, [4] loop engine busy with a backlog of more than
one dump per channel.

The clock-loss registers are described in the design specification, section
Clock loss. LOSS_COUNT, LOSS_GAP and SAMPLE_RATIO come from the clock monitor
and LOSS_FROZEN, LOSS_ADVANCE and LOSS_HELD from the sample domain, each
group through its own handshake. They reset with clk_sys125 and with a
system reset respectively, and a lone clk_sys62 reset returns them to the
values in force within a few cycles. The sample domain's three words are
updated together at a release. A host that reads LOSS_HELD, then the other
two, then LOSS_HELD again, and finds the same sequence number twice, has a
consistent set. The hold bit in STATUS and in the
status byte is set from the loss until the release.

CONTROL: writing 1 to a bit starts a lone reset of one domain, which lasts 16
cycles of clk_sys62 and then releases by itself. CONTROL reads back the last
value written. QUEUE_DROPPED saturates at 0xFFFF. When LED bit 8 is clear,
``led`` shows the sample domain running on bit 1 and PLL lock on bit 0. [0] clk_smp domain,
[1] clk_sys125 domain, [2] clk_sys62 domain, [3] quad-SPI domain. What each
reset clears and keeps is in the design specification, section Resets.

The LANE delays take effect in the sample domain two to four clk_smp cycles
after the write. A tap above 63 is written as 63, because a larger tap could
move a bit onto the other clock edge. The slip delays one lane by 0 to 3
whole samples.

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` (0..23) has a block of 64 words at ``0x1000 + 64*c``. Words
are written at any time but take effect only when the channel is started,
except the gains and thresholds, which the loop engine reads at every dump.

====== ============== ==== ===================================================================
Offset Name           Type Content
====== ============== ==== ===================================================================
0x00   CMD            WO   [1:0] 1 = start, 2 = stop, at the count in ARM
0x01   ARM_LO         RW   sample count of the action, bits 31:0
0x02   ARM_HI         RW   [15:0] sample count bits 47:32
0x03   CODE_CFG       RW   [14:0] code length L (1..16384), [19:16] epochs per dump minus 1,
                           [27:24] dump scale shift (0..15)
0x04   CARR_BASE      RW   carrier base word W_c0, signed
0x05   CODE_BASE      RW   code base word W_k0, unsigned
0x06   SUB_BASE       RW   subcarrier base word W_s0, signed
0x07   START_CHIP     RW   [13:0] code chip at the armed count
0x08   START_CFRAC    RW   code chip fraction at the armed count
0x09   START_SUB      RW   subcarrier phase at the armed count
0x0A   START_CARR     RW   carrier phase at the armed count
0x0B   GAIN_PLL_P     RW   [15:0] signed, PLL proportional gain
0x0C   GAIN_PLL_I     RW   [15:0] signed, PLL integral gain
0x0D   GAIN_FLL       RW   [15:0] signed, FLL gain
0x0E   GAIN_DLL       RW   [15:0] signed, DLL gain
0x0F   GAIN_SLL       RW   [15:0] signed, SLL gain
0x10   AID_CODE       RW   [17:0] carrier-to-code aiding ratio, unsigned, 2^-24 units
0x11   AID_SUB        RW   [17:0] carrier-to-subcarrier aiding ratio, unsigned, 2^-24 units
0x12   T_LOSS         RW   signed, code loss threshold
0x13   T_SUB          RW   signed, subcarrier lock threshold
0x14   T_CARR         RW   signed, carrier lock threshold
0x15   SEC_CFG        RW   [6:0] lower pilot secondary length, [14:8] upper pilot secondary length
0x16   SEC_A0..A3     RW   lower pilot secondary chips 0..99, chip j in word 0x16 + j/32, bit j%32
0x1A   SEC_B0..B3     RW   upper pilot secondary chips, same layout at 0x1A
0x20   STATE          RO   [0] running, [1] code lock, [2] subcarrier lock, [3] carrier lock,
                           [4] lower pilot secondary sync, [5] upper pilot secondary sync,
                           [15:8] last dump index
0x21   CARR_WORD      RO   carrier word in force after the last update
0x22   CODE_WORD      RO   code word in force after the last update
0x23   SUB_WORD       RO   subcarrier word in force after the last update
0x24   CODE_LI        RO   code lock indicator, bits 35:4
0x25   SUB_LI         RO   subcarrier lock indicator, bits 35:4
0x26   CARR_LI        RO   carrier lock indicator, bits 35:4
0x27   CH_OVERRUNS    RO   [15:0] overruns of this channel
====== ============== ==== ===================================================================

A start or stop command is armed at a sample count and takes effect exactly
there, whatever the clock phase between the domains. The count must lie
between 2^16 and 2^31 samples after the current sample count, so between 0.55
ms and 17.9 s ahead. A command whose count has already passed when it reaches
the channel is never applied late: the channel stays as it was and its
overrun count rises. A second command written before the first has taken
effect replaces it.

Code memories
~~~~~~~~~~~~~

Each channel holds four codes of up to 16,384 chips: code 0 lower data
(E5a-I), code 1 lower pilot (E5a-Q), code 2 upper data (E5b-I), code 3 upper
pilot (E5b-Q). They are written at word address ``0x10000 + 2048*c + w``.
Word ``w`` holds chips ``8w`` to ``8w+7`` of all four codes: bit ``4j + m`` is
chip ``8w + j`` of code ``m``. A chip bit 0 stands for +1 and 1 for -1. The
memories are write-only from the host. A channel that is running while its
code is written reads old or new chips at the written addresses.

Measurement queue
-----------------

The loop engine writes records into the measurement queue, 1,024 words deep,
and the host drains it with QUEUE_READ. Every record starts with a header
word:

======= ===========================================================
Bits    Field
======= ===========================================================
31:28   type: 1 dump, 2 TIC, 3 epoch marker
27:23   channel (zero in an epoch marker)
22:16   record length in words, header included
15:8    dump index (low 8 bits of the channel's dump count)
7:0     flags
======= ===========================================================

Flags: [0] code lock, [1] subcarrier lock, [2] carrier lock, [3] lower pilot
secondary sync, [4] upper pilot secondary sync, [5] an update missed its dump
since the previous record of this channel, [6] samples marked invalid in this
interval, [7] zero.

Dump record, type 1, 11 words:

==== ===========================================================
Word Content
==== ===========================================================
0    header
1    sample count of the dump boundary, bits 31:0
2    [15:0] sample count bits 47:32, [23:16] lower pilot secondary index,
     [31:24] upper pilot secondary index (0xFF while not synchronized)
3-10 prompts, sign-extended to 32 bits: lower data I, Q; lower pilot I, Q;
     upper data I, Q; upper pilot I, Q
==== ===========================================================

The dump boundary is the first sample of the next dump. Prompts are the
channel's raw accumulators, not scaled and not wiped of secondary chips.

TIC record, type 2, 8 words:

==== ===========================================================
Word Content
==== ===========================================================
0    header (dump index of the dump holding the TIC sample)
1    TIC sample count, bits 31:0
2    [15:0] sample count bits 47:32, [29:16] code chip
3    code chip fraction
4    subcarrier phase
5    subcarrier cycle count
6    carrier phase
7    carrier cycle count
==== ===========================================================

The phases are the numerically controlled oscillator states used for the
TIC sample, before that sample's step. The code phase is the early replica's;
the prompt lags it by 4 samples (design specification, Channel).

Epoch marker, type 3, 3 words: header, TIC sample count bits 31:0, and
[15:0] count bits 47:32 with [31:16] the number of epochs dropped before this
one since reset, wrapping.

Order
~~~~~

An epoch is the run of records from one epoch marker to the next. At each TIC
the loop engine admits the coming epoch only when the queue has room for its
worst case, 723 words (24 channels, two dump records and one TIC record
each, and the marker). Otherwise it drops the whole epoch, marker included,
and counts it. A queue never holds part of an epoch.

Records that the loop engine writes after a clk_sys62 reset and before the
first epoch marker are dropped, and so is the rest of an epoch cut by a
quad-SPI reset; neither is counted as a dropped epoch.

Records of one channel appear in sample order. The order between channels is
free. Within an epoch the marker comes first. A dump record whose boundary
falls at the TIC sample belongs to the epoch before it.

At the shortest dump, 1 ms, an epoch holds 459 words (1.84 kB) on average,
about 1.8 MB/s. The host must drain an epoch within 1 ms of its TIC to lose
nothing, because the queue holds 1,024 words, about 2.2 average epochs, and
the worst-case admission needs 723 free words.

Meeting requests
~~~~~~~~~~~~~~~~

============================================ ===============================================
Case                                         Outcome
============================================ ===============================================
Host writes a channel register while the     The loop engine reads gains and thresholds at
loop engine processes that channel's dump    the start of each dump, so the dump uses the
                                             old or new value as a whole, never a mix
Host writes CMD twice before the first       The second replaces the first
takes effect
Host writes a code word while the channel    The channel reads old or new chips
runs
Two channels dump on the same sample         Both records are written, order free
A TIC and a dump boundary on one sample      The TIC latches the state of the new dump;
                                             the dump record belongs to the earlier epoch
QUEUE_READ while the loop engine writes      The port reads only records already complete
READ of a register while it changes          Old or new value, never a mix of bits
Any access while the target domain is in     Writes refused (status bit 5), reads return
reset                                        status bit 0 clear and a zero word
READ of the clock-loss report during a        The previous release's words or the new
release                                      ones; the sequence number tells which
============================================ ===============================================

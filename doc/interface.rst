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

Idle levels
~~~~~~~~~~~

``pps_out`` is low while the 1PPS is not armed and between pulses. The
front-end SPI pins rest between frames with ``fe_spi_cs_n`` high and
``fe_spi_sclk`` and ``fe_spi_mosi`` low. ``fe_gain`` follows the FE_GAIN
register.

SDRAM pins
~~~~~~~~~~

``sdram_clk`` runs as clk_sys125 inverted from the release of the board
reset. The command, address, DQM and DQ timing at the SDRAM follows the
controller rules of the design specification (Snapshot memory).

Quad-SPI protocol
-----------------

The port is SPI mode 0. The host drives ``qspi_io`` on the falling edge of
``qspi_sclk`` and the target samples on the rising edge. When the target
drives, it changes ``qspi_io`` after a falling edge and the host samples one
full period later, on the next falling edge (the half-cycle sample shift that
quad-SPI host controllers provide). At 50 MHz the target's clock-to-output
delay does not fit in half a period (External interface timing, Quad-SPI
target). Every phase uses all four lines, most significant nibble first.
``qspi_cs_n`` high ends a frame and resets the frame logic, so every frame
parses from its first clock. ``qspi_cs_n`` must stay high for at least 20 ns
between frames.

A frame is a command byte (2 clocks), a 24-bit word address (6 clocks) and a
command-specific tail:

======= ============= ======================================================================
Command Name          Tail
======= ============= ======================================================================
0x02    WRITE         32-bit words, 8 clocks each, to consecutive word addresses
0x0B    READ          10 dummy clocks, status byte (2 clocks), one 32-bit word (8 clocks)
0x0C    QUEUE_READ    2 dummy clocks, status byte (2 clocks), 32-bit queue words
0x0D    SNAP_READ     2 dummy clocks, status byte (2 clocks), 32-bit snapshot memory words
======= ============= ======================================================================

The host releases ``qspi_io`` after the last address clock of a read. The
target drives from the third dummy clock of READ and from the second dummy
clock of QUEUE_READ and SNAP_READ, which leaves two clocks of turnaround in
READ and one in the others.

WRITE words are posted to the register bus in order. A word cut short by
``qspi_cs_n`` is dropped. The host may send words back to back at 50 MHz, one
every 160 ns, and the port accepts every one of them while the register bus
is out of reset. A write that arrives while the register bus is in reset is
refused and sets the write-refused status bit.

READ returns the register at the address. The 10 dummy clocks give the read
200 ns at 50 MHz to cross into clk_sys62 and be answered (Design
specification, Quad-SPI timing). Status bit 0 tells whether the word that
follows is valid. Clocks after the word shift out zeros.

Reads wait behind posted writes, so a READ that follows a long write burst
in the same frame or the next can come back with bit 0 of the status byte
clear. The host then repeats the READ. No register changes when it is read,
so a repeated READ loses nothing.

QUEUE_READ ignores the address. It returns words from the measurement queue,
which the port keeps prefetched in its own clock domain, so no read waits on
the loop engine. A queue word cut short by ``qspi_cs_n`` is sent again as the
first word of the next QUEUE_READ frame. Once the queue is empty the port
shifts out zero words. A zero word is never a record header, so the host can
stop at the first one.

SNAP_READ reads the snapshot memory from the 32-bit word address in the
frame (0 to 0x7FFFFF). Word ``a`` holds samples ``4a`` to ``4a+3`` of the
last capture, sample ``4a`` in bits 31:24, each as the I code in the high
nibble and the Q code in the low nibble. Words come from a prefetch FIFO in
the port's clock domain, so no word waits on the SDRAM. With status bit 0
set, the words that follow start at the frame's address and the host may
clock as many as it likes; the stream runs on through word 0x7FFFFF to word
0. A word cut short by ``qspi_cs_n`` is sent again as the first word of the
next frame at the following address. With bit 0 clear, the port shifts out
zero words and, unless a seek is already pending, starts a seek to the
frame's address. The host repeats the frame after about 2 us until bit 0 is
set. To read on where the last frame ended, the host gives the address of
the first word it has not received. Bit 0 stays clear while the SDRAM
initializes, while a capture is armed or running and while the controller
is in reset.

Status byte
~~~~~~~~~~~

=== ====================================================================
Bit Meaning
=== ====================================================================
7   always 1
6   always 0
5   a write was refused since the last status byte, because the register
    bus or the addressed block was in reset, or the write was lost when the
    register bus reset. A start register or CMD write refused while a
    command is pending does not set it and shows only in STATE bit 7 and
    CMD_REFUSED.
4   sample domain in hold (clock loss)
3   measurement queue overflow not yet cleared in IRQ_STATUS bit 1
2   measurement queue not empty
1   sample domain out of reset, also during a hold (bit 4)
0   READ: the word that follows is valid; QUEUE_READ: register bus ready;
    SNAP_READ: the words that follow start at the frame's address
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
0x0004  IRQ_STATUS     W1C  0            [0] queue at or above IRQ_LEVEL, set in every cycle
                                         in which QUEUE_LEVEL is, so a write of 1 clears it
                                         only once the queue is below; [1] queue overflow
0x0005  IRQ_ENABLE     RW   0            same bits as IRQ_STATUS; ``irq_n`` is low while
                                         IRQ_STATUS & IRQ_ENABLE is nonzero
0x0006  QUEUE_LEVEL    RO   0            [10:0] words in the measurement queue
0x0007  QUEUE_DROPPED  RO   0            [15:0] epochs dropped since the clk_sys62 reset, wrapping
0x0008  IRQ_LEVEL      RW   64           [10:0] queue level that raises the interrupt
0x0009  TIC_PERIOD     RW   120000       [23:0] samples between TICs, 1000..16777215
0x000A  FE_GAIN        RW   0            [1:0] drives ``fe_gain``
0x000B  LED            RW   0            [1:0] drives ``led`` when [8] is set, else status
0x0010  LANE0_DELAY    RW   39           [6:0] DELAYF tap 0..63, [9:8] whole-sample slip
0x0011  LANE1_DELAY    RW   39           as LANE0_DELAY
0x0012  LANE2_DELAY    RW   39           as LANE0_DELAY
0x0013  LANE3_DELAY    RW   39           as LANE0_DELAY
0x0018  LOSS_COUNT     RO   0            [15:0] clock losses declared, wrapping (clk_sys125 reset)
0x0019  LOSS_GAP       RO   0            ticks from the last change of the synchronized count
                                         before the last loss to its first change after it
0x001A  LOSS_FROZEN    RO   0            V, the count of the last valid sample before the hold,
                                         bits 31:0
0x001B  LOSS_ADVANCE   RO   0            counts skipped at the release, R - V - 1
0x001C  LOSS_HELD      RO   0            [23:0] samples marked invalid during the hold, [31:24]
                                         release sequence number, wrapping
0x001D  SAMPLE_RATIO   RO   16106127     [23:0] samples per clk_sys125 tick, 2^-24 units
0x0020  OVERRUNS       RO   0            [15:0] overruns of every channel, as CH_OVERRUNS counts them
0x0021  CMD_REFUSED    RO   0            [15:0] channel register writes and commands refused
                                         because a command was pending, all channels, wrapping
======= ============== ==== ============ ==================================================

STATUS: [0] PLL locked, [1] sample domain out of reset, also during a
clock-loss hold, [2] sample domain in hold, [3] sample domain in reset, [4]
loop engine busy with a backlog of more than one dump per channel. When LED
bit 8 is clear, ``led`` shows STATUS bit 1 on bit 1 and PLL lock on bit 0.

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
cycles of clk_sys62 and then releases by itself: [0] clk_smp domain, [1]
clk_sys125 domain, [2] clk_sys62 domain, [3] quad-SPI domain. CONTROL reads
back the last value written. What each reset clears and keeps is in the
design specification, section Resets.

QUEUE_DROPPED counts the same epochs as the epoch markers (section Order):
epochs dropped at admission and TICs lost in the dump read-out. It rises
when the loop engine handles the marker frame that reports them, so the next
admitted marker carries at least the value read before it. The host takes
the difference between two reads of QUEUE_DROPPED or CMD_REFUSED modulo
2^16, and no read clears either of them.

The sample domain's copy of the LANE delays and TIC_PERIOD changes 4 to 13
clk_smp cycles (33 to 105 ns at 120 MHz) after the write's acknowledge, and
a new tap or slip is applied from the cycle after that (design
specification, Samples). A tap above 63 is written as 63, because a larger
tap could move a bit onto the other clock edge. The slip delays one lane by
0 to 3 whole samples.

Every DELAYF is configured at 39 taps, the centre of the capture budget
(External interface timing, ADC sample lanes), so the capture keeps its hold
margin from power-up without a write. A new tap reloads the delay to 39 and
then steps it up or down, two clk_smp cycles a step. Each lane reloads once
as the sample domain leaves reset, so a move cut short by a reset never
leaves the delay away from its register.

Pulse blanker and input statistics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of the blanker and the statistics are in the design
specification, section Samples. The blanker's settings take effect at the
first window boundary after the write reaches the sample domain, at most 40
samples after its acknowledge.

======= ============== ==== ======== ================================================================
Address Name           Type Reset    Content
======= ============== ==== ======== ================================================================
0x0140  BLANK_CFG      RW   0        [0] blanker enabled, [8:4] threshold T (0..31), [20:16] samples
                                     blanked ahead of a hit, 0..16 (a larger value is written as 16)
0x0141  BLANK_POST     RW   0        [15:0] samples blanked after a hit
0x0142  STATS_WINDOW   RW   120000   [23:0] window length in samples, 1000..16777215 (a smaller value
                                     is written as 1000)
0x0148  STATS_NEWEST   RO   0        [15:0] sequence number of the newest complete window, [16] a
                                     window is complete
0x0149  STATS_LATCH    RO   0        a read latches the newest complete window, if there is one, and
                                     returns [15:0] the latched window's sequence number, [16] a window
                                     is latched
0x014A  STATS_END_LO   RO   0        end count of the latched window, bits 31:0
0x014B  STATS_END_HI   RO   0        [15:0] end count bits 47:32
0x014C  STATS_BLANKED  RO   0        [23:0] flagged samples in the latched window
0x0150  STATS_I0..I15  RO   0        [23:0] samples of the latched window with I code 0..15, one word
                                     per code at 0x0150 + code
0x0160  STATS_Q0..Q15  RO   0        [23:0] the same for the Q codes, at 0x0160 + code
======= ============== ==== ======== ================================================================

The end count is the count of the first sample after the window. Other
words of the block read as zero. While no window is latched, every STATS
word from 0x014A on reads as zero.

To read the statistics, the host reads STATS_LATCH and then the words it
needs, in any order and at any pace. A window that ends meanwhile is stored
in another slot, so the latched one never changes under the host. To find
out whether a new window is ready without latching it, the host reads
STATS_NEWEST. With the default window a new one is complete every
millisecond. The host sets the front-end gain (FE_GAIN) from the I and Q
counts.

Snapshot registers
~~~~~~~~~~~~~~~~~~

The block answers while the SDRAM controller on clk_sys125 is out of reset.
While it is in reset, writes are refused (status bit 5) and reads return
status bit 0 clear. Addresses 0x0187-0x01FF read as zero and ignore writes.

======= ============== ==== ========== ===============================================
Address Name           Type Reset      Content
======= ============== ==== ========== ===============================================
0x0180  SNAP_CMD       WO   --         [1:0] 1 = arm a capture, 2 = abort; other values
                                       do nothing
0x0181  SNAP_TRIGGER   RW   0          [1:0] 0 at once, 1 next 1PPS, 2 next event 0,
                                       3 next event 1
0x0182  SNAP_LENGTH    RW   0x1FFFFF   [20:0] blocks of 16 samples minus 1
0x0183  SNAP_STATUS    RO   --         see below
0x0184  SNAP_WRITTEN   RO   0          [21:0] blocks of 16 samples written by the
                                       current or last capture
0x0185  SNAP_FIRST_LO  RO   0          sample count of the first sample, bits 31:0
0x0186  SNAP_FIRST_HI  RO   0          [15:0] sample count of the first sample, bits
                                       47:32
======= ============== ==== ========== ===============================================

SNAP_STATUS:

======= =================================================================
Bits    Content
======= =================================================================
2:0     state: 0 initializing the SDRAM, 1 idle, 2 armed (waiting for the
        trigger), 3 starting (waiting for the sample domain), 4
        capturing, 5 done, 6 ended early
5:4     count of SNAP_CMD writes received by the controller, modulo 4
8       the capture ended early on a write FIFO overflow
9       the capture ended early on a sample-domain reset
10      the capture was aborted by the host
11      the controller has been reset since its last command (set at
        power-up)
======= =================================================================

The registers on clk_sys62 reach the controller, and its status comes back,
through held words with toggle handshakes, so SNAP_STATUS follows a command
within about 0.3 us. The host compares the command count with the number of
SNAP_CMD writes to know that the status reflects its last one. SNAP_WRITTEN,
SNAP_FIRST_LO and SNAP_FIRST_HI come from one status word, so one read of
each after the state shows done is consistent. SNAP_FIRST is valid from
state 4 on. A capture of ``n`` blocks fills SDRAM words 0 to ``8n - 1``.

An arm is taken only in states 1, 5 and 6 and an abort only in states 2, 3
and 4. An arm written while the SDRAM initializes waits for the end of the
initialization.

Time base, 1PPS and event capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block at ``0x0100`` holds the 1PPS settings and the oldest capture
record. Its rules, the record fields and the host's placement arithmetic
are in the design specification, section Time base and 1PPS. Times are in
clk_sys125 ticks of the time base T, half ticks where stated.

====== ================ ==== =========== ===================================================
Offset Name             Type Reset       Content
====== ================ ==== =========== ===================================================
0x00   TB_STATUS        RO   0           [2:0] records waiting (0 to 4), [8] 1PPS armed,
                                         [9] the last arm was late
0x01   TB_CONTROL       RW   0           [0] event input 0 enable, [1] event input 1 enable
0x02   TB_CAPTURE       WO   --          writing 1 to [0] requests a capture
0x04   PPS_TIME_LO      RW   0           target tick n_p, bits 31:0
0x05   PPS_TIME_HI      RW   0           [15:0] n_p bits 47:32, [16] half bit h, [31]
                                         disarm; every write arms the 1PPS at n_p and h,
                                         or disarms it when [31] is set
0x06   PPS_PERIOD       RW   125000000   ticks from one firing to the next, 0 for one pulse;
                                         a write of 1 is stored as 2
0x07   PPS_WIDTH        RW   25000       [27:0] pulse width in half ticks (100 us), 0 for
                                         no pulse
0x10   CAPTURE_TIME_LO  RO   0           T0 bits 31:0
0x11   CAPTURE_TIME_HI  RO   0           [15:0] T0 bits 47:32, [25:16] vernier sum V,
                                         [30] jump flag, [31] a record is present
0x12   CAPTURE_COUNT_LO RO   0           C0 bits 31:0
0x13   CAPTURE_COUNT_HI RO   0           [15:0] C0 bits 47:32, [23:16] sequence number,
                                         [31:24] missed triggers
0x14   CAPTURE_OFFSETS  RO   0           offsets of the sources, 8-bit signed half ticks
                                         from 2*T0: [7:0] host request, [15:8] 1PPS,
                                         [23:16] event input 0, [31:24] event input 1;
                                         0x80 for a source that did not join. Reading
                                         this word removes the record
====== ================ ==== =========== ===================================================

The host reads a record at 0x10 to 0x13 and then 0x14. The record at the
head of the buffer does not change until 0x14 is read. With no record
present the five words read as zero, and a read of 0x14 changes nothing.

The block answers from clk_sys62 in one cycle. A clk_sys125 reset reaches
the port through a synchronizer. From the second rising edge of clk_sys62
after the reset asserts to the fifth rising edge after it ends, the block
refuses every access (status bit 5 for a write, bit 0 clear for a read). A
request in the clk_sys62 cycle after that fifth edge is taken normally. A
write taken in the first two cycles of the reset changes its register, but
an arm or capture request in it is dropped with the link.

A 1PPS written as PPS_TIME = n_p, h gives a pin that rises at half tick
2(n_p + 2) + h and stays high for PPS_WIDTH half ticks. A PPS_WIDTH larger
than twice PPS_PERIOD keeps the pin high.

Front-end SPI master
~~~~~~~~~~~~~~~~~~~~

The block at ``0x0120`` drives the front-end SPI pins. Frame timing is in the
design specification, section Front-end SPI master.

====== ============== ==== =========== =====================================================
Offset Name           Type Reset       Content
====== ============== ==== =========== =====================================================
0x00   FE_SPI_CONTROL RW   0x0000031F  [4:0] frame length L minus 1 (1 to 32 bits),
                                       [15:8] half period H minus 1, in clk_sys62 cycles;
                                       H must be 3 or more, the smallest that closes the
                                       MISO budget with the assumed figures (External
                                       interface timing, Front-end control SPI)
0x01   FE_SPI_DATA    RW   0           write: the L bits to send in [L-1:0], starting a
                                       frame; read: the L bits received in the last frame,
                                       in [L-1:0], upper bits zero
0x02   FE_SPI_STATUS  RO   0           [0] busy, [1] a frame has ended since the last start,
                                       [2] a write of FE_SPI_DATA was ignored because a frame
                                       was running, [8] ``fe_lock``
====== ============== ==== =========== =====================================================

The reset value gives 32-bit frames at 7.8 MHz. A frame takes its length
and half period from FE_SPI_CONTROL when it starts. Bits 1 and 2 of
FE_SPI_STATUS clear when the next frame starts. ``fe_lock`` is read two to
three clk_sys62 cycles after it changes at the pin.

Fixed latencies
~~~~~~~~~~~~~~~

These counts hold by construction, the same in every reset, build and seed.
e_n is the clk_sys125 edge after which the time base holds n.

=========================== ==============================================================
Path                        Latency
=========================== ==============================================================
ADC pins to sample count    4 clk_smp cycles from the rising edge that captures a sample's
                            I bits to the sample count that tags it, with zero slip; each
                            sample of slip adds one cycle
time-base tick to 1PPS pin  2 ticks: firing at T = n_p, the pin rises at e_(n_p+2), or
                            half a tick later when h is set
event pin to its tag        0: the tag g is the half-tick instant at which the IDDRX1F
                            first sees the pin high, so the edge lies in the half tick
                            before it; the trigger and ``event_tick`` follow at
                            T = floor(g/2) + 2
sample counter to time base 2 ticks: the count seen at T = n is the one the synchronizer
                            took at e_(n-2)
=========================== ==============================================================

The 1PPS and event counts assume the I/O cells as the testbench models them:
the ODDRX1F drives the bit it takes at a rising edge during the high half
after that edge, and the IDDRX1F presents the bits of a rising edge and the
falling edge after it at the next rising edge.

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` (0..23) has a block of 64 words at ``0x1000 + 64*c``. The
gains, thresholds and delay check (GAIN_PLL_P to GAIN_SLL, T_LOSS, T_SUB,
T_CARR, SUB_CHECK) can be written at any time, because the loop engine reads
them at every dump.
Every other writable word is a start register, taken by a start or stop
command as one set (Commands and the start registers below).

====== ============== ==== ===================================================================
Offset Name           Type Content
====== ============== ==== ===================================================================
0x00   CMD            WO   [1:0] 1 = start, 2 = stop, at the count in ARM; 0 and 3 are ignored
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
0x12   T_LOSS         RW   signed, code loss threshold, -2^30 to 2^30 - 1, because the code
                           lock indicator starts at T_LOSS << 5 on 36 bits
0x13   T_SUB          RW   signed, subcarrier lock threshold
0x14   T_CARR         RW   signed, carrier lock threshold
0x15   SEC_CFG        RW   [6:0] lower pilot secondary length, [14:8] upper pilot secondary length
0x16   SEC_A0..A3     RW   lower pilot secondary chips 0..99, chip j in word 0x16 + j/32, bit j%32
0x1A   SEC_B0..B3     RW   upper pilot secondary chips, same layout at 0x1A
0x1E   SUB_CHECK      RW   [15:0] samples per dump / 64 (0 turns the delay check off),
                           [28:16] subcarrier slew word / 4, read at every dump
0x20   STATE          RO   [0] running, [1] code lock, [2] subcarrier lock, [3] carrier lock,
                           [4] lower pilot secondary sync, [5] upper pilot secondary sync,
                           [6] command pending, [7] start register write refused since the
                           last CMD, [15:8] last dump index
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
the channel is never applied late: the channel stays as it was, a command
already armed in it stays armed, and its overrun count rises. A second
command written before the first has taken effect replaces it, unless the
second one's count has passed when it reaches the channel.

STATE bits 0 to 5 combine the loop engine's record of the channel with the
channel's own running flag (design specification, Lock indicators and
states). Bit 0 is set while both show the channel running, and bits 1 to 5
only while bit 0 is set:

- Bit 0 sets when the loop engine takes a start, at the channel's first
  dump or TIC frame at or after the armed count. Without a TIC that frame
  ends dump 1.
- A stop that takes effect in the channel, the host's or the one the loop
  engine arms at a clock-loss release, clears bits 0 to 5 within 0.2 us of
  its armed count while the sample clock runs. Bits 8 to 15 keep the index
  of the last dump.
- A lone clk_smp reset clears bits 0 to 5 of every channel.
- While a start to a running channel is pending (bit 6), bits 0 to 5 are
  not defined. They clear when the start reaches the channel and show the
  old run again from the armed count until the run begins.

The channel holds an overrun until its next dump or TIC
frame, and the loop engine counts flag [5] of the records in CH_OVERRUNS and
OVERRUNS. Passed starts and stops, passed advances to a running channel, late
updates, updates and advances refused while an advance waits, and an update
replaced by an advance are counted. An advance dropped by a stop or by the
first word of a start is not counted, and an overrun of a channel that writes
no further frame is never counted. A start or stop that a clock loss skips is
cancelled at the release and counted there by the loop engine, with no
record flag. A cancelled start that is still pending clears STATE bit 6
there, because the engine's stop takes its place.

A start sent to a running channel restarts it. The channel stops when the
start reaches it, a few microseconds after the CMD write, and starts again
at the armed count. The host should ignore the channel's records between the
CMD write and the armed count, because they depend on when the message
arrives.

Commands and the start registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start registers are ARM_LO, ARM_HI, CODE_CFG, CARR_BASE, CODE_BASE,
SUB_BASE, START_CHIP, START_CFRAC, START_SUB, START_CARR, AID_CODE,
AID_SUB, SEC_CFG, SEC_A0 to SEC_A3 and SEC_B0 to SEC_B3. The loop engine
reads them after the CMD write: a stop's ARM and a start's ARM and START
words when it sends the message, and a start's other words when the run
begins. While it still needs them, the register block keeps them from
changing:

- A CMD write of 1 or 2 sets STATE bit 6 (command pending) in the cycle in
  which the write is taken.
- While bit 6 is set, a write to one of the channel's start registers is
  refused. The word keeps its value, STATE bit 7 is set and CMD_REFUSED
  rises by one.
- For a stop, bit 6 clears once the loop engine has sent the stop message.
  For a start, it clears when the loop engine begins the run, at the
  channel's first dump or TIC frame at or after the armed count, or at a
  clock-loss release whose V is at or after it if that comes first, a few
  cycles after STATE bit 0 is set. Both happen after the engine's last
  read of the set, so a write taken with bit 6 clear never reaches the
  command before it.
- A CMD write of 1 or 2 while bit 7 is set is refused. Nothing is armed,
  a pending command stays as it was, bit 7 clears and CMD_REFUSED rises by
  one. A command therefore never takes a set of which some words were
  refused.
- A CMD accepted while bit 6 is set replaces the pending command with the
  same set: a start is armed again with its own words, and a stop takes
  the count in ARM, which is the pending start's.

The host writes a channel's start registers only while bit 6 is clear, and
CMD last. To change a pending start it writes CMD = 2, which cancels the
start at the start's own count, waits for bit 6 to clear, and then writes
the new set and CMD = 1. A host that reads CMD_REFUSED before and after the
set and the CMD, and finds the same value, knows that the command took
exactly the words written, unless another writer shares the register bus
(the search bank's hand-off).

The loop engine sends a command after the program it is running (at most
1,302 cycles, design specification, Cycle budget) and after the commands
of lower-numbered channels, so a stop clears bit 6 within about 40 us of
the write while the sample domain runs. The 40 us follow from the cycle
budget and one message per channel, and no bench has measured them. A
clock-loss release is one program of about 1,750 cycles over 24 running
channels and about 130 more for each start that it begins, so a command
written as a release begins can keep bit 6 set for up to about 100 us. While it is in reset or its clock
is stopped, the update crossing takes no message. The loop engine then
holds the message it has sent last and sends no further one, so a later
command keeps its bit 6 set until the crossing has taken the message
ahead of it. A start whose count has passed when it reaches a stopped
channel is never begun, and its bit 6 stays set until a stop is written.
Bits 6 and 7 and CMD_REFUSED clear with a clk_sys62 reset. The register
words keep their values through it.

The system model takes a command as sent at its CMD write and a start as
begun at the channel's first frame at or after the armed count. A write to
a start register within 2^14 samples after either instant is judged by the
RTL's timing, so test programs keep such writes outside those windows
unless they read STATE first.

Code memories
~~~~~~~~~~~~~

Each channel holds four codes of up to 16,384 chips: code 0 lower data
(E5a-I), code 1 lower pilot (E5a-Q), code 2 upper data (E5b-I), code 3 upper
pilot (E5b-Q). They are written at word address ``0x10000 + 2048*c + w``.
Word ``w`` holds chips ``8w`` to ``8w+7`` of all four codes: bit ``4j + m`` is
chip ``8w + j`` of code ``m``. A chip bit 0 stands for +1 and 1 for -1. The
memories are write-only from the host. A channel that is running while its
code is written reads old or new chips at the written addresses.

Search bank registers
~~~~~~~~~~~~~~~~~~~~~

The search bank's block starts at 0x0200. The sweep settings are taken when
CONTROL starts a sweep, so writing them during a sweep changes nothing until
the next start. Numeric rules are in the design specification, section
Search bank.

====== =============== ==== ========== ==========================================================
Offset Name            Type Reset      Content
====== =============== ==== ========== ==========================================================
0x00   CONTROL         WO   --         [1:0] 1 = start a sweep at the count in ARM, 2 = stop
0x01   STATUS          RO   0          [2:0] state, [7:4] sequence number of the sweep reported,
                                       [8] hand-off written, [9] hand-off refused,
                                       [21:16] bin under test
0x02   ARM_LO          RW   0          sample count of the sweep start, bits 31:0
0x03   ARM_HI          RW   0          [15:0] sample count bits 47:32
0x04   CODE_CFG        RW   0x00700000 [14:0] code length L (64..16384), [19:16] dwells per round
                                       minus 1, [23:20] PAIR_SHIFT, [25:24] code (0..3)
0x05   BINS            RW   0          [5:0] number of bins minus 1
0x06   CARR_FIRST      RW   0          carrier word of bin 0, signed
0x07   CARR_STEP       RW   0          carrier word step per bin, signed
0x08   CODE_FIRST      RW   0          code word of bin 0, unsigned
0x09   CODE_STEP       RW   0          code word step per bin, signed
0x0A   THRESH_LO       RW   0          detection threshold, bits 31:0
0x0B   THRESH_HI       RW   0          [3:0] detection threshold, bits 35:32
0x0C   HANDOFF         RW   0          [4:0] channel, [8] hand-off enabled
0x0D   HANDOFF_DELAY   RW   131072     [29:0] samples from the round's end count to the start,
                                       at least 66,560
0x10   DET_HYP         RO   0          [14:0] hypothesis m of the detection
0x11   DET_BIN         RO   0          [5:0] bin of the detection
0x12   DET_POWER_LO    RO   0          power T, bits 31:0
0x13   DET_POWER_HI    RO   0          [3:0] power T, bits 35:32
0x14   DET_START_LO    RO   0          start count of the detected hypothesis, bits 31:0
0x15   DET_START_HI    RO   0          [15:0] start count bits 47:32
0x16   DET_END_LO      RO   0          end count of the detecting round, bits 31:0
0x17   DET_END_HI      RO   0          [15:0] end count bits 47:32
0x18   PEAK_HYP        RO   0          [14:0] hypothesis of the largest power of the sweep
0x19   PEAK_BIN        RO   0          [5:0] its bin
0x1A   PEAK_POWER_LO   RO   0          largest power of the sweep, bits 31:0
0x1B   PEAK_POWER_HI   RO   0          [3:0] bits 35:32
====== =============== ==== ========== ==========================================================

States: 0 idle, 1 armed, 2 sweeping, 3 detected, 4 done without detection,
5 missed (the start count had passed), 6 error (a code length or a bin's
code word outside its range). STATUS[21:16] is the bin under test in state
2 and 0 in state 1. In the other states it holds the last bin that the
front end reached, which a lone reset of either domain leaves as it is.
That bin need not belong to the reported sweep (an error in a start's
own settings leaves the previous sweep's bin), so the host takes a
result's bin from DET_BIN or PEAK_BIN. The DET and PEAK registers are valid in
states 3 and 4 and hold the last sweep's values until the next start.
CONTROL reads as zero, and every other offset of the block reads as zero.

Each START write increments a 4-bit sequence number, and STATUS shows the
number of the sweep whose state it reports, so the host can tell a new
report from an old one. The number is cleared only by the whole-chip reset.
A START therefore takes the next number also after a lone reset of either
domain, and STATUS shows no earlier sweep's state under it while fewer than
16 STARTs separate the two. After a
START reaches the sample domain, STATUS shows the ended sweep's number with
state 0 for a few cycles and then the new number with state 1, 5 or 6.
Hand-off is made once per detection, when
HANDOFF[8] is set at the time the detection reaches clk_sys62. STATUS[8]
then shows that the channel's registers and its start command have been
written. A channel number above 23 refuses the hand-off and sets STATUS[9].

Hand-off writes these registers of the channel, in this order, and then CMD
with a start: ARM_LO, ARM_HI, CARR_BASE, CODE_BASE, SUB_BASE, START_CHIP,
START_CFRAC, START_SUB, START_CARR. The host reads them back from the
channel's block as usual. A testbench that follows the hand-off uses this
sequence:

1. Load the channel's code memory and the search code memory with the same
   words, and set the channel's CODE_CFG (same L), gains, thresholds and
   secondary codes.
2. Set the search settings, THRESH, HANDOFF (channel and bit 8) and
   HANDOFF_DELAY (at least 66,560 samples, so that the hand-off's start
   lies 2^16 samples ahead when it is written), and ARM at least 2^16
   samples ahead.
3. Write CONTROL = 1, then read STATUS until the state is 3 to 6 with the
   sequence number of that start.

The signal generator writes this sequence for a case with a search entry and
a channel entry whose start is the hand-off (model/gen.py), and the model's
run of the case takes the hand-off writes at the round's end count.

The sweep starts exactly at ARM. A detection is decided within 64 clk_smp
cycles of the round's end count and hand-off writes the channel within 4
us of it. The channel starts at DET_END + HANDOFF_DELAY exactly. Its first
dump record has the first code epoch boundary after that count.

Search code memory
~~~~~~~~~~~~~~~~~~

The search code memory holds four codes of up to 16,384 chips in the layout
of a channel's code memories, so the host can write the same words: word
``w`` at ``0x1C000 + w`` (w below 2,048) holds chips ``8w`` to ``8w+7``,
bit ``4j + m`` being chip ``8w + j`` of code m. CODE_CFG[25:24] selects the
code that the sweep correlates. The memory is write-only. A sweep that runs
while its code is written reads old or new chips at the written address.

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
secondary sync, [4] upper pilot secondary sync, [5] an overrun since the
previous record of this channel (a late update, or a message dropped as the
design specification's Start, stop and updates describes), [6] a dump
discarded at a clock-loss resume (design specification, Resume in the loop
engine), zero in TIC records, [7] in a dump record, one or more dumps of
this channel lost since its previous dump record, because the channel's
dump latch was still unread at their boundaries (zero in TIC records and
markers).

The dump index rises at every boundary of a running channel, latched or
not, so within one run the number of dumps lost before a record with flag
[7] is its index minus the index of the channel's previous dump record,
minus one, modulo 256. Indices restart at 1 with each start, and a loss at
the end of one run is flagged in the first dump record of the next.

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
the prompt lags it by 4 samples (design specification, Channel). The loop
engine computes every field from the state it carries forward for the
channel (design specification, Carried oscillator state), so the record is
the same as a latch of the channel's own registers would give. A channel
that the loop engine does not count as running writes no TIC record
(design specification, TIC frames).

Epoch marker, type 3, 3 words: header, TIC sample count bits 31:0, and
[15:0] count bits 47:32 with [31:16] the number of epochs dropped before this
one since the clk_sys62 reset, wrapping. Both epochs dropped at admission
and TICs lost in the dump read-out count (section Order).

Order
~~~~~

An epoch is the run of records from one epoch marker to the next. At each TIC
the loop engine admits the coming epoch only when the queue has room for its
worst case, 723 words (24 channels, two dump records and one TIC record
each, and the marker). Otherwise it drops the whole epoch, marker included,
and counts it. A queue never holds part of an epoch.

Records that the loop engine writes after a clk_sys62 reset and before the
first epoch marker are dropped, and so is the rest of an epoch cut by a
quad-SPI reset; neither is counted as a dropped epoch. A channel that still
runs in the sample domain after a clk_sys62 reset writes dump records with
flags clear and no TIC records until it is started again.

When the loop engine falls behind, frames wait in the dump buffer and in
the channels. Two losses can follow, and both are reported:

- A channel has one dump latch. A boundary that finds it still unread is
  not latched, and the channel's next dump record carries flag [7].
- The dump read-out admits a TIC only once every frame of the previous TIC
  has left the channels and its words have been formed, or once a
  clock-loss release has come since that TIC and fewer than 16 TICs are
  owed (design specification, Dump read-out). A TIC that comes earlier is lost in every channel alike, and
  no marker or TIC record is written for it. The marker frame of the next
  TIC that passes carries the number of TICs lost since the TIC before it,
  and the loop engine adds it to the dropped count, so QUEUE_DROPPED and
  the next admitted marker count each lost TIC as a dropped epoch and
  IRQ_STATUS bit 1 is set. The dump records of the lost TIC's interval
  follow the previous marker, in the earlier epoch.

The read-out starts a frame only with 64 free words in the dump buffer, so
no frame meets a full buffer. A record dropped with its epoch at admission
takes its flags with it, and the dump index still shows the gap in the
next record that is admitted.

Records of one channel appear in sample order. The order between channels is
free. Within an epoch the marker comes first. A dump record whose boundary
falls at the TIC sample belongs to the epoch before it.

At the shortest dump, 1 ms, an epoch holds 459 words (1.84 kB) on average,
about 1.8 MB/s. The host must drain an epoch within 1 ms of its TIC to lose
nothing, because the queue holds 1,024 words, about 2.2 average epochs, and
the worst-case admission needs 723 free words.

Lone clk_sys62 reset
~~~~~~~~~~~~~~~~~~~~

A lone clk_sys62 reset empties the queue. From the first access after the
reset, QUEUE_LEVEL reads 0 and status bit 2 is clear until the first epoch
marker admitted after the reset. Until then QUEUE_READ shifts out zero words,
and after it whole records that start with that marker's header.

- A record that a QUEUE_READ ended inside before the reset is never
  continued, so the host discards the words it holds of it.
- A QUEUE_READ that is shifting out a record when the reset reaches the port
  finishes that record in the same frame and then shifts out zero words
  until the first marker admitted after the reset. If the frame ends first,
  the rest of the record is dropped.
- The port takes the reset on SCLK edges, so it does so in the host's first
  frame after the reset, whatever its command. Until then admission counts
  16 words of the old queue, or all of it if it held fewer. They cover the
  rest of a record that a frame may still shift out (up to 11 words), the
  word fetched ahead, and the words shifted while the reset crosses into
  SCLK, so the queue starts again 16 words past the reader.

Meeting requests
~~~~~~~~~~~~~~~~

============================================ ===============================================
Case                                         Outcome
============================================ ===============================================
Host writes a channel register while the     The loop engine reads gains and thresholds at
loop engine processes that channel's dump    the start of each dump, so the dump uses the
                                             old or new value as a whole, never a mix
Host writes CMD twice before the first       The second replaces the first with the same
takes effect                                 set. The first is disarmed when the second
                                             reaches the channel and never fires with any
                                             of its words
Host writes a start register while STATE     Refused: the word keeps its value, STATE bit
bit 6 of its channel is set                  7 is set, CMD_REFUSED rises
Host writes CMD = 1 or 2 while STATE bit 7   Refused: nothing is armed, a pending command
is set                                       stays, bit 7 clears, CMD_REFUSED rises
Start register write while the loop engine   Refused, because bit 6 clears only after the
reads the set                                engine's last read of the set
Gain or threshold written while a command    Taken; the dumps of the running channel use
is pending                                   it, and T_LOSS sets the code lock indicator
                                             of the run that begins
Host writes CMD start to a running channel   The channel stops when the start reaches it and
                                             starts at the armed count; records between the
                                             CMD write and that count, and STATE bits 0 to 5
                                             while bit 6 is set, are not defined
Update for dump k+2 reaches the channel      Dropped and counted at once (flag [5] in the
after the boundary of dump k+2               next record, CH_OVERRUNS); the next update
                                             lands normally
Loop engine sends an advance to a stopped    Ignored, not counted
channel or one waiting on an armed start
Update or second advance reaches a channel   Dropped and counted; the slot keeps the
whose advance waits for its count            advance, which fires at its count
Start reaches a channel whose advance waits  The start's first word drops the advance,
                                             which is not counted
Second command whose count has passed        The first stays armed and fires; the second
reaches the channel                          is counted as an overrun
Host writes a code word while the channel    The channel reads old or new chips
runs
Two channels dump on the same sample         Both records are written, order free
Boundary while the channel's dump latch is   The dump is lost; flag [7] in the channel's
still unread                                 next dump record, and the dump index skips it
TIC while frames of the previous TIC are     The TIC is lost in every channel; the next
still in the channels or the read-out        marker counts it as a dropped epoch, with
                                             QUEUE_DROPPED and IRQ_STATUS bit 1
TIC lost while the marker of the TIC before  Counted by the next marker, which follows
it waits for room in the dump buffer         the lost TIC
Dumps come faster than the loop engine       The engine handles every frame it gets in
handles them                                 buffer order, without a pause. A frame waits
                                             up to 1.46 ms behind the read-out, and STATUS
                                             bit 4 stays set (design specification,
                                             Overload)
A TIC and a dump boundary on one sample      The TIC record gives the state of the new dump;
                                             the dump record belongs to the earlier epoch
QUEUE_READ while the loop engine writes      The port reads only records already complete
READ of a register while it changes          Old or new value, never a mix of bits
Blanker setting or STATS_WINDOW written       Takes effect at the next window boundary, or
in mid-window                                the one after it when the write is acknowledged
                                             within 40 samples of the boundary; a window
                                             never mixes two settings
STATS_LATCH read while a window ends         The latch takes the older or the newer window,
                                             each whole; reads that follow return the
                                             latched window only
STATS word read while no window is latched   Zero
Lone clk_smp reset in mid-window             The window is dropped, counts and windows
                                             restart at 0, the latched window stays
Lone clk_sys62 reset in mid-window           Blanker registers reset, the latch is cleared,
                                             the window completes and is announced
Blanker write while the sample domain is in  Accepted; the sample domain takes it at count
reset or has no clock                        0 or at the next boundary
Any access while the target domain is in     Writes refused (status bit 5), reads return
reset                                        status bit 0 clear and a zero word
Host request and a hand-off write in the     The host request goes first; hand-off writes
same cycle                                   use only cycles without a host request
Host writes a start register of the          Not allowed: a write between the hand-off's
hand-off channel while the sweep runs        writes and its CMD joins the start, and one
                                             after the CMD is refused
Hand-off to a channel whose STATE bit 6 is   Its writes and its CMD are refused and
set                                          counted in CMD_REFUSED; search STATUS bit 8
                                             still shows the hand-off written
CONTROL start while a sweep runs             The running sweep ends when the new command
                                             reaches the sample domain, and the new one is
                                             armed
A detection while HANDOFF[8] is clear        No hand-off; setting the bit later does not
                                             hand off that detection
Lone clk_smp reset while a sweep is armed    The sweep ends. From the end of the reset
or running                                   STATUS shows state 0 with that sweep's
                                             sequence number. The registers keep their
                                             values, and a START after the reset sweeps
                                             as usual
Lone clk_sys62 reset                         The registers take their reset values and a
                                             START not yet crossed is dropped. From the
                                             first access after the reset STATUS shows
                                             the last report with bits 8 and 9 clear. The
                                             next START takes the next sequence number,
                                             and no detection reported before it is
                                             handed off
SNAP_CMD arm while a capture is armed or     Ignored, the command count still rises
running, abort while none is
SNAP_CMD twice within about 0.3 us           The controller may see only the second; the
                                             command count tells
SNAP_LENGTH or SNAP_TRIGGER written while    The capture uses the values of its arm
a capture is armed or running
SNAP_READ while a capture is armed or        Status bit 0 clear, zero words, no seek
running, or while the SDRAM initializes      taken until the capture ends
SNAP_READ at another address while a seek    Status bit 0 clear, zero words; the pending
is pending                                   seek is finished first, the next frame seeks
                                             again
Arm while a SNAP_READ frame is streaming     The frame's words stay valid while the FIFO
                                             holds them, then turn to zero words; the
                                             host must not arm during a read-back
Trigger strobe in the cycle the arm is       The capture starts at the next strobe
taken
============================================ ===============================================

Resets during a snapshot
~~~~~~~~~~~~~~~~~~~~~~~~

Each domain's lone reset, in the middle of a capture or a read-back, ends
as follows. In every case the first access after the reset works as
written here.

========== ============================================ ==============================================
Domain     Mid-capture                                  Mid-read-back
========== ============================================ ==============================================
clk_smp    The capture ends early with status bit 9.    No effect.
           Whole blocks already in the write FIFO are
           written and counted. A new arm after the
           reset captures normally.
clk_sys125 The capture ends. SNAP_STATUS shows state 0  The frame in progress turns to zero words.
           and bit 11, then state 1, and SNAP_WRITTEN   Frames return status bit 0 clear until the
           and SNAP_FIRST read zero. Register accesses  first SNAP_READ after the reset has seeked
           are refused until the reset ends. The SDRAM  and refilled.
           keeps its content.
clk_sys62  The capture runs on. SNAP_TRIGGER and        No effect.
           SNAP_LENGTH return to their reset values; a
           SNAP_CMD not yet taken is lost. The status
           reads correctly from the first access after
           the reset.
quad-SPI   The capture runs on.                         The frame ends at the reset. The prefetch
                                                        FIFO is emptied on both sides; the first
                                                        SNAP_READ after the reset seeks.
========== ============================================ ==============================================

Time base and front-end SPI master:

============================================ ===============================================
Case                                         Outcome
============================================ ===============================================
Host request, event or 1PPS while a capture  The trigger joins the open window with its own
window is open                               tag; the record holds every source that joined
Second edge of one event input in the same   Not recorded; counted in the missed field of
window                                       the next record
1PPS armed for a tick the time base has      Late: no pulse, no trigger, the 1PPS disarms
already reached                              and TB_STATUS bit 9 stays set until the next arm
PPS_TIME_HI written while the 1PPS is armed  The new target replaces the old one; a pulse
                                             already on the pin keeps its width
PPS_TIME_HI or TB_CAPTURE written twice      The last arm wins; the requests make one
before the first reaches clk_sys125          capture
Capture record arrives at a full buffer      Dropped; its sequence number is missing
clk_sys125 reset alone, in mid-capture       The open window and its record are lost; the
                                             time base and the sequence number restart from
                                             0; the 1PPS disarms and the pin goes low within
                                             one tick; records already in the buffer stay
Access in the first cycle after the          Taken normally; a capture request is served
clk_sys125 reset ends, as the port sees it   on the new time base, an arm must name a tick
(after the fifth clk_sys62 edge)             of the new time base
clk_sys62 reset alone                        Registers return to their reset values and the
                                             buffer empties; the time base runs on, an armed
                                             1PPS keeps its target and takes the reset width
                                             and period
FE_SPI_DATA written while a frame runs       Ignored; FE_SPI_STATUS bit 2 is set
FE_SPI_CONTROL written while a frame runs    Applies from the next frame
clk_sys62 reset in mid-frame                 The frame stops at once: ``fe_spi_cs_n`` high,
                                             ``fe_spi_sclk`` and ``fe_spi_mosi`` low
READ of the clock-loss report during a        The previous release's words or the new
release                                      ones; the sequence number tells which
Clock-loss release while a start or stop is  The command is cancelled: the loop engine arms
armed at a count from V + 1 to R + 2         a stop at R + 262144, counts an overrun, and a
                                             cancelled start leaves STATE bit 0 clear
Clock-loss release while a start is armed    The start fires as armed, unmoved
at or after R + 3
Clock-loss release while a start is armed    The run begins at the release, and the channel
at or before V and none of its run's frames  is advanced like a running channel with code
has reached the loop engine                  lock
Clock-loss release of a running channel      Its records carry flag [6] from its first dump
with code lock                               after V + 1 to its first dump at or after the
                                             advance, carrier and subcarrier lock are clear
                                             and the secondary search restarts; code lock
                                             and the run go on
Host CMD start to a channel that waits for   The start ends the resume; the new run is
its clock-loss advance                       not advanced
============================================ ===============================================

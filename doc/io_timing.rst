External interface timing
=========================

nextpnr-ecp5 times paths between registers inside the device and stops at the
I/O cells, so no tool report covers a path that starts or ends at a ball. We
therefore work the budget of every timed interface of the LFE5U-85F-8BG381 by
hand. Each table below lists the terms of one budget with their value and
source and ends with the margin. A negative margin means that the interface
does not close as it is built. All times are in nanoseconds, and board
flight is taken at 6.7 ps/mm.

Sources
-------

Three kinds of figure are used.

- Data sheet. The ECP5 and ECP5-5G Family Data Sheet, table External
  Switching Characteristics. The ADC uses its generic DDR rows. From its
  general I/O pin rows (primary clock, no PLL) we use the -7 column (tCO
  6.1 ns, tH 3.0 ns). The slower grade's limits are conservative for the -8
  part, and the -8 figures must be read into this note before release.
- Timing model. The Trellis timing database for speed grade 8, which is what
  nextpnr-ecp5 uses. These are design values, not guaranteed limits. The
  figures used are the LVCMOS33 output buffer (1.82 to 2.19), its tristate
  path (2.11 to 2.54), the LVCMOS33 input buffer (0.92 to 0.97), ODDRX1F
  clock to output (0.74), IDDRX1F setup and hold (0.31 and 0.20) and the
  I/O input register's setup and hold (0.32 and 0.26).
- Assumed. Board, ADC, host, front-end and SDRAM figures, and device figures
  that no document gives. Every one is marked in the tables and must be
  replaced by the chosen part's figure or checked on the first board.

The DELAYF step is 25 ps over 128 steps in the vendor's simulation library.
No guaranteed step is published, so we allow ±25 % over process, voltage and
temperature (assumed). nextpnr-ecp5 encodes the vendor's named delay modes as
tap counts, 39 taps for SCLK_CENTERED and 59 for SCLK_ZEROHOLD. We use these
counts to tie the data sheet's DDR figures to a tap setting.

Margins
-------

================================ ============================== ========= ========
Interface                        Path                           Setup     Hold
================================ ============================== ========= ========
ADC lanes                        IDDRX1F, tap 39 (reset value)  0.96      0.96
Quad-SPI                         host to FPGA, rising edge      1.7       5.8
Quad-SPI                         FPGA to host, next rising      -3.1      10.0
                                 (not used)
Quad-SPI                         FPGA to host, one period       7.9       1.0
                                 (specified)
Quad-SPI                         READ dummy clocks              53        --
Front-end SPI, H = 4 (reset)     MOSI and CS_N                  52.0      52.0
Front-end SPI, H = 4 (reset)     MISO                           29.8      66.8
SDRAM                            command, address, write data   1.63      2.33
SDRAM                            read data, fabric register,    0.59      0.58
                                 0 taps, worst route
SDRAM                            read word, clk_sdram_rd to     2.0       1.6
                                 clk_sys125
================================ ============================== ========= ========

Three paths do not close as plain settings would have them. The quad-SPI
read data misses by 3.1 ns if the host samples on the next rising edge, so
the interface specification has it sample one period after the launch. The
front-end SPI misses MISO setup at a half period H of 1 or 2 clk_sys62
cycles, which FE_SPI_CONTROL accepts. The SDRAM read capture closes only
narrowly without an input delay. Each is taken up in its section.

ADC sample lanes
----------------

The ADC clock pair enters on PCLKT7_0 and drives a primary clock directly,
with no PLL. Each data pair passes through a DELAYF into an IDDRX1F in its
own I/O cell, clocked by that primary clock. The rising edge takes the I bit
and the falling edge the Q bit of the same sample. The DELAYF and the IDDRX1F
both sit in the I/O cell, so no fabric route lies in the capture path.

The interface specification places each bit on its clock edge. We read this
as a centre-aligned source, with every clock edge in the middle of its bit at
the balls. An edge-aligned source cannot be captured by this design. Its bit
centre lies 2.08 ns from the clock edge, which needs about 122 taps against
the 63 that LANEn_DELAY allows, and the clock plan rules out a PLL phase
shift on the sample clock.

The data valid window at the FPGA balls, for a bit period of 4.167 ns:

=================================================== ======== =========
Term                                                Value    Source
=================================================== ======== =========
Bit period at 240 Mb/s                              4.167    derived
ADC clock-to-data skew, ±0.35 at the ADC balls      -0.70    assumed
Board skew of any data pair to the clock, ±0.10     -0.20    assumed
ADC clock duty-cycle error at the falling edge      -0.20    assumed
Jitter and crosstalk, ±0.05                         -0.10    assumed
Valid window at the balls                           2.967
=================================================== ======== =========

The board skew figure stands for ±15 mm of length mismatch between the clock
pair and any data pair. The capture requirement and the margins at the
nominal tap:

=================================================== ======== ==========================================
Term                                                Value    Source
=================================================== ======== ==========================================
Setup at the balls, tSU_GDDRX1_centered             0.52     data sheet, GDDRX1_RX.SCLK.Centered,
                                                             PCLK pin for clock input
Hold at the balls, tHO_GDDRX1_centered              0.52     data sheet, same row
Tap at which these figures hold                     39       SCLK_CENTERED tap count, equivalence
                                                             assumed
Slack, valid window less setup and hold             1.927    derived
Setup margin at 39 taps                             0.96     derived
Hold margin at 39 taps                              0.96     derived
=================================================== ======== ==========================================

Each tap above 39 delays the data by 25 ps and so moves the sampling point
25 ps earlier in the bit at the balls. It takes that from the setup margin
and adds it to the hold margin.

====== ======= ============= ============
Tap    Delay   Setup margin  Hold margin
====== ======= ============= ============
0      0       1.94          -0.01
20     0.50    1.44          0.49
39     0.98    0.96          0.96
50     1.25    0.69          1.24
63     1.58    0.36          1.56
====== ======= ============= ============

The valid window spans 119 taps. With nominal steps every setting from 1 to
77 taps passes, and with the step anywhere within ±25 % every setting from 9
to 63. The ceiling of 63 that the register enforces costs nothing and keeps
at least 0.21 ns of setup margin at the longest step. A bit would move onto
the neighbouring clock edge only near 122 taps.

Tap 0 would leave -0.01 ns of hold margin. Every DELAYF is therefore
configured at 39 taps, LANEn_DELAY resets to 39, and a reload returns the
delay to 39, so the capture closes from power-up and after every reset
without a write from the host. This is the capture hold risk that the plan
names. Without a PLL the clock reaches the IDDRX1F about 1 ns after the
data, and only the DELAYF taps give that time back.

Each lane has its own tap because part of the skew is static and differs
from lane to lane:

- the board trace of each pair,
- the ADC's lane-to-lane skew,
- the clock tree to each lane's I/O cell (lanes 0 to 2 sit in the clock's
  DQS group at rows 35 to 38, lane 3 in the next group at row 20).

An eye scan against the ADC test pattern finds the passing taps of each lane
and sets its centre, which removes the static part of the skew terms. The
budget above does not count on a scan. The slip field of LANEn_DELAY moves a
lane by whole samples and plays no part in the sub-sample budget.

Quad-SPI host port
------------------

SCLK enters on PCLKT2_0 and drives a primary clock. The RTL samples
``qspi_io`` and decodes the frame in fabric flip-flops on the rising edge,
and drives ``qspi_io`` and its enable from fabric flip-flops on the falling
edge. ``qspi_cs_n`` high resets the frame logic asynchronously. No quad-SPI
flip-flop sits in an I/O cell. The packer report of the current netlist lists
six I/O logic cells in use, the four ADC lanes and the two ODDRX1F outputs.
The route from each ball to its flip-flop is set by placement and is not
reported, so it enters the budget as an assumed figure.

Host and board figures, all assumed:

=================================================== ===================
Figure                                              Value
=================================================== ===================
SCLK                                                50 MHz, duty 45 to
                                                    55 %
Shortest SCLK phase                                 9.0
Host output valid after SCLK falling                3.0 max
Host output hold after SCLK falling                 0 min
Host input setup and hold                           2.0 and 1.0
CS_N low to the first SCLK rising edge              10 min
Host output disable after SCLK falling              8.0 max
Earliest host drive after CS_N rises                20
CS_N high between frames                            20 min
Board flight, each way (75 mm)                      0 to 0.5
Skew of any IO line to SCLK                         ±0.2
=================================================== ===================

FPGA figures:

=================================================== ======== ==========================================
Figure                                              Value    Source
=================================================== ======== ==========================================
Clock to output from the SCLK ball, I/O register    6.1      data sheet, tCO, -7 column
Fabric flip-flop and route, over the I/O register   2.0      assumed
LVCMOS33 fast slew, 10 pF, over reference load      1.0      assumed
Clock to output, maximum                            9.1      sum of the three above
Clock to output, minimum                            2.0      assumed, output buffer alone is 1.82 in
                                                             the timing model
Ball to first flip-flop, including setup            4.1      input buffer 0.97 (timing model), route
                                                             3.0 and setup 0.1 (assumed)
Clock insertion from the SCLK ball                  0        taken as zero for setup, conservative
Hold at the ball                                    3.0      data sheet, tH of the I/O register, -7
                                                             column, bound for fabric flip-flops
=================================================== ======== ==========================================

The hold figure of the I/O register bounds the fabric flip-flops as well,
because the fabric route adds more delay to the data than to the clock
(assumed).

Host to FPGA. The host launches on the falling edge and the target samples on
the next rising edge.

=================================================== ======== ========
Term                                                Setup    Hold
=================================================== ======== ========
Shortest SCLK phase                                 9.0      9.0
Host output valid or hold                           -3.0     0
Skew of IO to SCLK                                  -0.2     -0.2
FPGA requirement at the ball                        -4.1     -3.0
Margin                                              1.7      5.8
=================================================== ======== ========

FPGA to host. The target launches after the falling edge. A host that
sampled on the next rising edge, as plain SPI mode 0 does, would see this
budget. The SCLK flight to the FPGA and the data flight back both count.

=================================================== ======== ========
Term                                                Setup    Hold
=================================================== ======== ========
Shortest SCLK phase                                 9.0      9.0
SCLK flight, host to FPGA                           -0.5     0
FPGA clock to output                                -9.1     2.0
Data flight, FPGA to host                           -0.5     0
Host input setup or hold                            -2.0     -1.0
Margin                                              -3.1     10.0
=================================================== ======== ========

Half-period sampling does not close at 50 MHz. Moving the output flip-flops
into I/O cells saves about 2 ns and still leaves -1.1 ns. Either of these
closes it:

- The host samples one full period after the launch, on the falling edge
  that launches the next nibble. Many quad-SPI controllers offer this as a
  half-clock sample shift. The setup margin is then 20.0 - 0.5 - 9.1 - 0.5 -
  2.0 = 7.9 ns and the hold margin 2.0 - 1.0 = 1.0 ns.
- SCLK is limited to 37 MHz, where the shortest phase at 45 % duty reaches
  the 12.1 ns that the path needs.

The interface specification takes the first: the host samples one full
period after the launch, which keeps 50 MHz.

Chip select. A falling ``qspi_cs_n`` releases the asynchronous reset of the
frame logic, which must recover before the first rising edge. The path is
the input buffer (0.97), the OR with the domain reset and its route to about
150 reset pins (4.0, assumed) and the recovery time (0.3, assumed). Against
the host's 10 ns this leaves 10 - 0.2 - 0.97 - 4.0 - 0.3 = 4.5 ns. A rising
``qspi_cs_n`` clears the output enable through the same route, and the balls
release within 0.97 + 4.0 + 0.5 + 2.54 = 8.0 ns, which is 12.0 ns inside the
host's 20 ns.

Bus turnaround. The host releases ``qspi_io`` after the falling edge that
ends the last address clock. The target enables its outputs at the falling
edge before the third dummy clock of READ, two clocks later, and before the
second dummy clock of QUEUE_READ, one clock later.

=================================================== ======== ===========
Term                                                READ     QUEUE_READ
=================================================== ======== ===========
Clocks between release and enable                   40.0     20.0
SCLK flight, minimum                                0        0
FPGA clock to output, minimum                       2.0      2.0
Host output disable                                 -8.0     -8.0
Margin before contention                            34.0     14.0
=================================================== ======== ===========

Dummy clocks. The request of a READ toggles at the rising edge of the last
address clock. Its answer must reach the first stage of the SCLK
synchronizer by the rising edge ten clocks later. The status byte's low
nibble is launched at the falling edge after the second stage, and it tells
the host whether the word is valid. The clk_sys62 count comes from the RTL
of the target and the bus master, with 16 ns a cycle.

=================================================== ======== ==========================================
Term                                                Value    Source
=================================================== ======== ==========================================
Window, ten SCLK periods at 50 MHz                  200      interface specification
Request toggle into clk_sys62, worst phase          -48      RTL, three cycles
Pending flag                                        -16      RTL, one cycle
Bus request sent                                    -16      RTL, one cycle
Channel registers, request, respond, acknowledge    -48      RTL, three cycles
Answer token registered                             -16      RTL, one cycle
Route into the SCLK synchronizer and setup          -3       assumed
Margin                                              53
=================================================== ======== ==========================================

The channel registers are the slowest slave on the register bus. The global
registers acknowledge in one cycle, which leaves 85 ns. A READ that waits
behind posted writes takes longer and returns with status bit 0 clear, as
the interface specification describes. That is the protocol at work, not a
timing fault.

Front-end control SPI
---------------------

The master (design specification, Front-end SPI master) runs on clk_sys62 in
mode 0 with a half period of H clk_sys62 cycles, 16H ns. H is FE_SPI_CONTROL
[15:8] plus one, 1 to 256, and resets to 4 (7.8 MHz). Fabric flip-flops on
clk_sys62 drive ``fe_spi_sclk``, ``fe_spi_mosi`` and ``fe_spi_cs_n``. MOSI
changes with SCLK falling, so it is set up half a period before the rising
edge that the front end samples on and held half a period after it. CS_N falls
half a period before the first rising edge and rises half a period after the
last falling edge. ``fe_spi_miso`` enters a two-flop synchronizer, and its
first stage takes the bit at the clk_sys62 edge that raises SCLK, half a
period after the falling edge that launched it. The next falling edge comes
half a period after that capture. The front-end part is not chosen, so its
figures are assumed.

=================================================== ======== ==========================================
Figure                                              Value    Source
=================================================== ======== ==========================================
Half SCLK period                                    16H      design specification
Skew of MOSI or CS_N to SCLK at the balls           ±2.0     assumed
Front-end setup and hold                            10, 10   assumed
Front-end SCLK falling to MISO valid                20 max   assumed
Front-end MISO hold after SCLK falling              0 min    assumed
Front-end SCLK                                      20 MHz   assumed
                                                    max
FPGA clock to output, maximum and minimum           9.1, 2.0 as for quad-SPI
Ball to first flip-flop, including setup            4.1      as for quad-SPI
Board flight, each way                              0 to 0.5 assumed
=================================================== ======== ==========================================

=================================================== ============ ============
Term                                                Setup        Hold
=================================================== ============ ============
MOSI and CS_N: half SCLK period                     16H          16H
MOSI and CS_N: output skew                          -2.0         -2.0
MOSI and CS_N: front-end requirement                -10.0        -10.0
MOSI and CS_N: margin                               16H - 12.0   16H - 12.0
MISO: half SCLK period                              16H          16H
MISO: FPGA clock to output of SCLK                  -9.1         2.0
MISO: flights, both ways                            -1.0         0
MISO: front end to MISO valid or hold               -20.0        0
MISO: ball to flip-flop, including setup            -4.1         0.92
MISO: fabric hold                                   --           -0.1
MISO: margin                                        16H - 34.2   16H + 2.8
=================================================== ============ ============

The launch of SCLK and the capture of MISO use the same clk_sys62 network,
so its insertion delay cancels in the MISO budget.

=== ========= ============ ============ ============
H   SCLK      MOSI, CS_N   MISO setup   MISO hold
=== ========= ============ ============ ============
1   31.3 MHz  4.0          -18.2        18.8
2   15.6 MHz  20.0         -2.2         34.8
3   10.4 MHz  36.0         13.8         50.8
4   7.8 MHz   52.0         29.8         66.8
=== ========= ============ ============ ============

H = 1 and H = 2 do not close, because MISO misses setup, and H = 1 also
runs SCLK above the front end's 20 MHz. H = 3 is the smallest half period
that closes with the assumed figures, and the interface specification asks
for at least that (Front-end SPI master). FE_SPI_CONTROL takes H = 1 and 2
without refusal.

SDRAM
-----

The budget uses the part figures that the design specification's snapshot
memory section assumes, and these further figures for a 256-Mbit x16 SDR
part at CAS latency 3, all assumed:

=================================================== ========
Figure                                              Value
=================================================== ========
Access time from clock, tAC                         5.4 max
Output hold from clock, tOH                         2.7 min
Input setup, tIS (command, address, data)           1.5
Input hold, tIH                                     0.8
Output high-impedance time, tHZ                     5.4 max
Board flight, each way                              0.3 to
                                                    0.5
Skew between primary clock networks and edges       ±0.3
clk_sdram_rd jitter against clk_sys125              ±0.1
=================================================== ========

The plan the budget rests on:

- ``sdram_clk`` leaves through its ODDRX1F with D0 low and D1 high, so its
  rising edge comes half a period after the clk_sys125 edge that launches
  command, address and data.
- Every command, address, DQM and DQ output is registered in its I/O cell on
  the rising edge of clk_sys125, by an ODDRX1F with both inputs equal. No
  fabric route lies in these paths.
- DQ read data passes a DELAYF at 0 taps and is captured in a fabric
  flip-flop on clk_sdram_rd, 2 ns after clk_sys125.

A clock forwarded in phase with clk_sys125 would leave the command hold
1.7 ns short, which is why the forwarded clock is inverted. The
command and address balls are on the right edge and the clock on the left,
so the skew between the two edges counts.

Command, address and write data. Times are from the clk_sys125 edge that
launches the word. The clock leaves at 4.0 + 0.74 + 1.82 to 2.19 = 6.56 to
6.93 and reaches the SDRAM at 6.86 to 7.43. The word leaves at 2.56 to 2.93
and reaches the SDRAM at 2.86 to 3.43.

=================================================== ======== ========
Term                                                Setup    Hold
=================================================== ======== ========
SDRAM clock edge, earliest or latest                6.86     -7.43
Word arrives, latest, or next word, earliest        -3.43    10.86
Clock network skew between edges                    -0.3     -0.3
SDRAM tIS or tIH                                    -1.5     -0.8
Margin                                              1.63     2.33
=================================================== ======== ========

Read data. Times are from the clk_sys125 edge that launches the READ. The
SDRAM takes the command at 6.86 to 7.43, starts the word tAC after its edge
two clocks later and holds it until tOH after the edge three clocks later.

=================================================== ========= ===========
Term                                                New word  Old word
                                                    latest    earliest
=================================================== ========= ===========
SDRAM edge                                          23.43     30.86
tAC or tOH                                          5.4       2.7
Flight back                                         0.5       0.3
LVCMOS33 input buffer                               0.97      0.92
Word at the IDDRX1F                                 30.30     34.78
=================================================== ========= ===========

=================================================== ======== ========
Term                                                Setup    Hold
=================================================== ======== ========
Capture, clk_sdram_rd edge (2 + 4 x 8)              34.0     -34.0
Word at the IDDRX1F, new latest or old earliest     -30.30   34.78
Clock network skew and PLL jitter                   -0.4     -0.4
IDDRX1F setup or hold                               -0.31    -0.20
Margin                                              2.99     0.18
=================================================== ======== ========

The window at the IDDRX1F is 4.48 ns wide, but the 2 ns phase puts the
capture edge near its end, so the hold margin is only 0.18 ns there.

The plan was an IDDRX1F on clk_sdram_rd in each DQ ball's I/O cell, beside
the ODDRX1F on clk_sys125 that launches write data. An ECP5 I/O logic cell
has one clock for its input and output registers, and nextpnr-ecp5 stops
with "IOLOGIC has conflicting clocks" on that pair. Write data keeps its
I/O-cell register, because its setup margin depends on it. Read data
instead passes the DELAYF, left at 0 taps, to a fabric flip-flop on
clk_sdram_rd. The route from the I/O cell to that flip-flop, R, delays the
word and widens the hold margin by the same amount it takes from setup.
With R between 0.5 and 2.4 ns (assumed until the routed image reports it)
and a fabric setup and hold of 0.2 and 0.0 ns in place of the IDDRX1F's:

=================================================== ======== ========
Term                                                Setup    Hold
=================================================== ======== ========
Margin at the IDDRX1F, no input delay               2.99     0.18
IDDRX1F setup or hold replaced by the fabric's      +0.11    +0.20
Route R, 2.4 or 0.5                                 -2.4     +0.5
LVCMOS33 input buffer to the fabric instead of the  -0.11    -0.30
I/O cell, assumed
Margin                                              0.59     0.58
=================================================== ======== ========

The DELAYF stays in the path so that a board that needs more hold can get
up to 63 taps from a later register without a change of the pinout. The
captured word reaches clk_sys125 at the next edge, 40 ns after the launch,
five cycles after the READ command. The route R into the capture flip-flop
must be read from the routed image.

Read word to clk_sys125. ``read_phase_word`` takes the captured word at the
next clk_sys125 edge, 6.0 ns after the clk_sdram_rd edge that captured it.
nextpnr times paths within one clock only, so it does not judge this
transfer. Its report still gives the longest routed delay of the clock pair
(clock to output, route and the timing model's setup), and we bound that
figure as follows:

=================================================== ======== ==========================================
Term                                                Value    Source
=================================================== ======== ==========================================
clk_sdram_rd edge to the next clk_sys125 edge       6.0      PLL phase, design specification
Clock network skew and PLL jitter                   -0.4     assumed, as for the read data
Setup of ``read_phase_word``                        -0.1     assumed
Routed delay allowed for the clock pair             5.5      derived
Clock to output                                     -0.5     assumed
Route                                               -3.0     assumed
Setup margin with the assumed figures               2.0      derived
=================================================== ======== ==========================================

The reported delay already contains the model's setup. We subtract the
assumed 0.1 ns as well, because the model's figures are design values and
not guaranteed limits. The release run fails a seed whose report gives this
pair more than 5.5 ns, or does not list the pair at all. Hold is not at
risk, because the next word leaves clk_sdram_rd 2.0 ns after the clk_sys125
edge that takes the current one. With the 0.4 ns of clock terms, no route
and the fabric hold of 0.0 ns it still arrives with 1.6 ns of margin.

Bus turnaround. The SDRAM releases DQ within tHZ after the edge that takes
the last read word, by 7.43 + 5.4 = 12.83 after that edge's clk_sys125
reference. The FPGA's first write word reaches the SDRAM at least
0.74 + 2.11 + 0.3 = 3.15 after its launch edge. The first write word must
meet the SDRAM two clocks after the edge of the last read word, with one
idle clock between them, which leaves 16 + 3.15 - 12.83 = 6.3 ns. With no
idle clock the two drivers overlap by 1.7 ns.

1PPS and event inputs
---------------------

The time base (design specification, Time base and 1PPS) drives 1PPS and
samples the event inputs through DDR registers in their I/O cells on
clk_sys125, so no fabric route lies at the balls and only the sampling
uncertainty is budgeted here. Their fixed latencies are a matter for the
testbench, not for this note.

1PPS leaves through an ODDRX1F on clk_sys125, on half-tick steps of 4 ns,
placed by the host at the nearest half tick of the receiver second.

=================================================== ======== ==========================================
Term                                                Value    Source
=================================================== ======== ==========================================
Placement grid, half of a 4 ns step                 ±2.0     design specification
Vernier resolution of sample-to-tick phase          ±0.17    design specification (0.33 step)
ODDRX1F and LVCMOS33 output spread                  ±0.19    timing model (1.82 to 2.19)
Placement against receiver time                     ±2.4     derived
One sample                                          8.33     limit across resets
=================================================== ======== ==========================================

Each event input enters an IDDRX1F on clk_sys125, which samples the pin at
both edges, and its two outputs pass a second stage in the fabric. The
IDDRX1F is the first synchronizer stage, so an edge inside its aperture
resolves to one half tick or the next and adds no error beyond the half
tick.

=================================================== ======== ==========================================
Term                                                Value    Source
=================================================== ======== ==========================================
Sampling grid, half a clk_sys125 tick               0 to 4.0 design specification, Event inputs
Aperture of the IDDRX1F                             0.51     timing model (0.31 + 0.20)
Input buffer spread                                 0.05     timing model (0.92 to 0.97)
Conversion to sample time, vernier                  ±0.17    design specification
Event tag against the event edge, peak to peak      4.9      derived
=================================================== ======== ==========================================

An event pulse or gap shorter than half a tick plus the aperture, 4.5 ns,
can be missed.

Other pins
----------

The remaining pins have no timing budget.

=================================== ================================================
Pins                                Reason
=================================== ================================================
``ref_clk``                         PLL reference input, no data path
``reset_n``, ``fe_lock``            asynchronous inputs, taken through synchronizers
``irq_n``, ``led``, ``fe_gain``     register outputs on clk_sys62, read as levels
                                    with no clock at the far end
=================================== ================================================

Open points
-----------

These budgets are hand calculations. No I/O timing analysis was run, and no
figure here is measured. Before release:

- the -8 column of the data sheet's general I/O rows replaces the -7 figures,
- the ADC, host, front-end and SDRAM figures are replaced by the chosen
  parts' data sheets,
- the first board confirms the 25 ps step and the 39-tap centre with an eye
  scan on each lane,
- the routed design reports the quad-SPI ball-to-flip-flop routes against
  the assumed 3.0 ns, the SDRAM capture route R against 0.5 to 2.4 ns, and
  the read word's transfer to clk_sys125 within its window.

Not closed:

- Quad-SPI read data at 50 MHz with sampling on the next rising edge, -3.1
  ns. It closes with a one-period sample point or at 37 MHz.
- Front-end SPI MISO setup at H = 1 and 2, -18.2 and -2.2 ns. It closes
  from H = 3.

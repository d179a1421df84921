Pin and bank plan
=================

The engine uses 70 of the 205 balls of the LFE5U-85F-8BG381 (CABGA381 package). The ADC clock pair and the four ADC data pairs enter bank 7 on the upper left edge. The SDRAM takes the lower halves of both side edges, with data, masks and the forwarded clock in bank 6 on the left and address and command in bank 3 on the right. The reference clock, the host quad-SPI port and the front-end control share bank 2 on the upper right edge. Banks 0, 1 and 8 carry no design signal.

The pinout is held in ``constraints/pins.lpf`` as ``LOCATE COMP`` and ``IOBUF PORT`` lines only. Clock constraints live in the timing constraints, never in the pin file. The board is fabricated from this file, so its content is frozen (see `Freeze rule`_).

Ball positions, banks and special functions are taken from the Trellis device database for the LFE5U-85F, package CABGA381. Row numbers below are that database's die rows, which run from 0 at the top edge to 95 at the bottom edge. A ball is in the lower half of its edge when its row is greater than 47.

Banks
-----

=====  ============  =====  ======  ====  =====  =============================================
Bank   Edge          VCCIO  Bonded  Used  Spare  Signals
=====  ============  =====  ======  ====  =====  =============================================
7      left, upper   2.5 V  32      10    22     ADC clock and four data pairs (LVDS)
6      left, lower   3.3 V  33      19    14     SDRAM DQ[15:0], DQM[1:0], forwarded clock
3      right, lower  3.3 V  33      20    13     SDRAM A[12:0], BA[1:0], CS_N, RAS_N, CAS_N, WE_N, CKE
2      right, upper  3.3 V  34      21    13     reference clock, quad-SPI, IRQ_N, 1PPS, events, front end, RESET_N, LEDs
0      top           3.3 V  27      0     27     none
1      top           3.3 V  33      0     33     none
8      bottom        3.3 V  13      0     13     configuration flash only
=====  ============  =====  ======  ====  =====  =============================================

Every used bank holds a single I/O standard, so no bank mixes VCCIO requirements. Bank 8 keeps its configuration function after power-up.

Bank arithmetic
---------------

The design needs 70 balls:

- 10 for the five LVDS inputs (clock and four data pairs, each a true and a complement ball),
- 39 for the x16 SDR SDRAM (16 DQ, 2 DQM, clock, 13 address, 2 bank address, CS_N, RAS_N, CAS_N, WE_N and CKE),
- 21 for the reference clock, the host port, timing and front-end control, reset and LEDs.

The board places the SDRAM below the FPGA, but this package bonds no general-purpose bank on its bottom edge. The only bottom bank is bank 8, whose 13 balls are the configuration interface (SPI flash data, chip selects, ``WRITEN`` and ``DOUT``). The nearest balls to the memory are therefore the lower halves of the two side edges.

Neither lower half can hold the memory alone. Bank 6 and bank 3 bond 33 balls each. In each of them four clock-capable balls sit at row 47, which is still in the upper half, and a further five are dual-purpose (two GR_PCLK inputs, one VREF and a GPLL input pair). That leaves 24 plain balls between rows 50 and 92 on each side, against 39 SDRAM signals. We split the SDRAM by function. DQ, DQM and the forwarded clock take 19 of the 24 plain balls in bank 6, so read data and the clock it is timed against stay on one edge. Address and command take 20 of the 24 in bank 3. Bank 7 cannot take SDRAM signals because it runs at 2.5 V for the LVDS inputs, and bank 2 is needed for the host and front end.

Bank 2 bonds 34 balls. Nine of them have a special function, and two of those (a GPLL input and a primary clock input) are used for that function. The other 19 signals use 19 of its 25 plain balls.

Ports
-----

LVDS ports are single ports in the RTL. The table gives the true ball first and the complement ball second, and nextpnr places the complement from the true ball. Settings not listed are the tool defaults.

============  ======  =======  ====  =====  ===  ========  =========================================
Port          Dir     Ball     Bank  Edge   Row  IO_TYPE   Notes
============  ======  =======  ====  =====  ===  ========  =========================================
adc_clk       input   F2 / E2  7     left   44   LVDS      PCLKT7_0 / PCLKC7_0, 100 ohm differential
adc_lane[0]   input   D2 / E1  7     left   38   LVDS      100 ohm differential
adc_lane[1]   input   C1 / D1  7     left   38   LVDS      100 ohm differential
adc_lane[2]   input   A2 / B1  7     left   35   LVDS      100 ohm differential
adc_lane[3]   input   F4 / E3  7     left   20   LVDS      100 ohm differential
sdram_clk     output  M3       6     left   86   LVCMOS33  fast slew
sdram_dq[0]   inout   P2       6     left   92   LVCMOS33  fast slew
sdram_dq[1]   inout   P1       6     left   92   LVCMOS33  fast slew
sdram_dq[2]   inout   N1       6     left   89   LVCMOS33  fast slew
sdram_dq[3]   inout   L1       6     left   89   LVCMOS33  fast slew
sdram_dq[4]   inout   M1       6     left   89   LVCMOS33  fast slew
sdram_dq[5]   inout   N2       6     left   89   LVCMOS33  fast slew
sdram_dq[6]   inout   L2       6     left   86   LVCMOS33  fast slew
sdram_dq[7]   inout   L3       6     left   86   LVCMOS33  fast slew
sdram_dq[8]   inout   P5       6     left   83   LVCMOS33  fast slew
sdram_dq[9]   inout   N4       6     left   83   LVCMOS33  fast slew
sdram_dq[10]  inout   N5       6     left   83   LVCMOS33  fast slew
sdram_dq[11]  inout   M4       6     left   83   LVCMOS33  fast slew
sdram_dq[12]  inout   L5       6     left   56   LVCMOS33  fast slew
sdram_dq[13]  inout   L4       6     left   56   LVCMOS33  fast slew
sdram_dq[14]  inout   K4       6     left   56   LVCMOS33  fast slew
sdram_dq[15]  inout   K1       6     left   53   LVCMOS33  fast slew
sdram_dqm[0]  output  N3       6     left   86   LVCMOS33  fast slew
sdram_dqm[1]  output  M5       6     left   77   LVCMOS33  fast slew
sdram_a[0]    output  N16      3     right  53   LVCMOS33  fast slew
sdram_a[1]    output  M17      3     right  53   LVCMOS33  fast slew
sdram_a[2]    output  N18      3     right  53   LVCMOS33  fast slew
sdram_a[3]    output  P17      3     right  53   LVCMOS33  fast slew
sdram_a[4]    output  N17      3     right  56   LVCMOS33  fast slew
sdram_a[5]    output  R16      3     right  56   LVCMOS33  fast slew
sdram_a[6]    output  R17      3     right  56   LVCMOS33  fast slew
sdram_a[7]    output  N19      3     right  83   LVCMOS33  fast slew
sdram_a[8]    output  N20      3     right  83   LVCMOS33  fast slew
sdram_a[9]    output  P19      3     right  83   LVCMOS33  fast slew
sdram_a[10]   output  P18      3     right  83   LVCMOS33  fast slew
sdram_a[11]   output  P20      3     right  86   LVCMOS33  fast slew
sdram_a[12]   output  R20      3     right  86   LVCMOS33  fast slew
sdram_ba[0]   output  T20      3     right  86   LVCMOS33  fast slew
sdram_ba[1]   output  U20      3     right  86   LVCMOS33  fast slew
sdram_cs_n    output  T19      3     right  89   LVCMOS33  fast slew
sdram_ras_n   output  R18      3     right  89   LVCMOS33  fast slew
sdram_cas_n   output  U19      3     right  89   LVCMOS33  fast slew
sdram_we_n    output  T18      3     right  89   LVCMOS33  fast slew
sdram_cke     output  U18      3     right  92   LVCMOS33  fast slew
ref_clk       input   C18      2     right  11   LVCMOS33  URC_GPLL0T_IN
qspi_sclk     input   J20      2     right  44   LVCMOS33  PCLKT2_0
qspi_cs_n     input   K18      2     right  41   LVCMOS33  pull-up
qspi_io[0]    inout   H20      2     right  41   LVCMOS33  fast slew
qspi_io[1]    inout   G20      2     right  38   LVCMOS33  fast slew
qspi_io[2]    inout   F20      2     right  38   LVCMOS33  fast slew
qspi_io[3]    inout   F19      2     right  38   LVCMOS33  fast slew
irq_n         output  E20      2     right  38   LVCMOS33
pps_out       output  E19      2     right  35   LVCMOS33
event_in[0]   input   D19      2     right  35   LVCMOS33
event_in[1]   input   C20      2     right  35   LVCMOS33
fe_spi_sclk   output  K16      2     right  29   LVCMOS33
fe_spi_cs_n   output  K17      2     right  29   LVCMOS33
fe_spi_mosi   output  J16      2     right  20   LVCMOS33
fe_spi_miso   input   J17      2     right  20   LVCMOS33
fe_gain[0]    output  H16      2     right  17   LVCMOS33
fe_gain[1]    output  H17      2     right  20   LVCMOS33
fe_lock       input   H18      2     right  20   LVCMOS33
reset_n       input   F16      2     right  11   LVCMOS33  pull-up
led[0]        output  E17      2     right  14   LVCMOS33
led[1]        output  E18      2     right  14   LVCMOS33
============  ======  =======  ====  =====  ===  ========  =========================================

Placement
---------

ADC inputs
   The ADC clock is on PCLKT7_0 (F2, complement E2) and drives a primary clock directly, with no PLL. Three data pairs sit in the clock's own DQS group (rows 35 to 44) and the fourth in the neighbouring group at row 20, which is the closest plain pair left. The other pairs of the clock's group carry PCLKT7_1, GR_PCLK7_0/1 or VREF1_7, and we keep data off them. Every data pair is an A/B or C/D pair with its true ball on PIO A or C, as the differential input buffer requires. Each lane is captured by an IDDRX1F behind a DELAYF in its own I/O cell, so the lane's distance from the clock ball adds no fabric route.

SDRAM
   The forwarded clock (M3, row 86) sits in the middle of the DQ balls. The low byte and DQM0 take rows 86 to 92 and the high byte and DQM1 take rows 53 to 83. Address and command run from row 53 to row 92 on the right edge. Every SDRAM ball has ``SLEWRATE=FAST`` for the 125 MHz bus (8 ns period). The quad-SPI data lines get the same setting for the host's read-back at 50 MHz.

Clock inputs
   The 10 MHz reference is on URC_GPLL0T_IN (C18), the dedicated input of the upper right PLL. The quad-SPI clock is on PCLKT2_0 (J20) and reaches a primary clock directly. The complement balls of both (D17, K20) are left unconnected.

Pull-ups
   ``qspi_cs_n`` and ``reset_n`` have ``PULLMODE=UP``. The quad-SPI target then stays deselected and the engine stays out of reset when nothing drives these pins.

Special-function balls
   Apart from the three clock balls above, no used ball has a special function in the device database, and no configuration ball is used. Ten used balls are DQS strobe positions (H20, K16, K17, M1, M5, M17, N2, N16, R18, T19). They behave as plain I/O because the design builds no DQS interface.

Spare balls
   Unused plain balls are D18, E16, F17, F18, G16 and G18 in bank 2, L17, M18, T16 and U17 in bank 3, H1, J1, J5, K2 and K3 in bank 6, and 15 balls in bank 7 at 2.5 V. Special-function balls in the used banks are left unconnected.

Freeze rule
-----------

The board is fabricated from this pinout, so ``constraints/pins.lpf`` never changes. ``scripts/check_pins.py`` runs in CI and fails on any of the following:

- the SHA-256 of the file differs from the frozen value held in the script,
- a line is neither a ``LOCATE COMP`` nor an ``IOBUF PORT`` line, or a port is located twice,
- a port has no ``LOCATE`` or no ``IOBUF`` with ``IO_TYPE``, its ``IO_TYPE`` differs from the table above, or a required ``DIFFRESISTOR=100`` or ``PULLMODE=UP`` is missing,
- a ball is not bonded in CABGA381, sits in another bank than the table gives, or is used twice (complement balls included),
- an SDRAM ball has a row number of 47 or less,
- ``adc_clk``, ``ref_clk`` or ``qspi_sclk`` is not on PCLKT7_0, URC_GPLL0T_IN or PCLKT2_0, or another port is on a ball with a special function,
- with ``--top``, a port of ``chorus_top`` has no ``LOCATE`` and ``IO_TYPE``, or a ``LOCATE`` names no port of ``chorus_top``.

The device database is read from ``$TRELLIS_DB`` (default ``/usr/local/share/trellis/database``), and a missing database fails the check. The option ``--no-hash`` exists only for the tests, which break edited copies of the file to show that each of the other rules fails. The hash constant is never edited to make a changed file pass. A pin that must move is a board change and goes through the design review before the file and the hash are touched.

===============================
beadwork-rnic Pin and Bank Plan
===============================

1 Bank Plan
===========

The LFE5U-85F in the CABGA554 package has 259 user I/O pins in eight banks.
Each SRAM channel takes the two banks of one side of the die, with its
forwarded clock, so that the clock and the signals it times leave from the
same edge. The two PHYs sit on the two top banks at 2.5 V, and the
configuration flash and the board controller share the 3.3 V bottom banks.

The banks are used as follows.

====== ====== ====== =========================================================
Bank   Side   VCCIO  Interface
====== ====== ====== =========================================================
0      top    2.5 V  PHY 0 RGMII, reset and interrupt, 25 MHz reference
1      top    2.5 V  PHY 1 RGMII, reset and interrupt, MDC and MDIO
2, 3   right  1.8 V  SRAM channel 1
4      bottom 3.3 V  management SPI, interrupt, power fail, board reset, LEDs
6, 7   left   1.8 V  SRAM channel 0
8      bottom 3.3 V  configuration flash
====== ====== ====== =========================================================

The 25 MHz reference enters on A2, the ULC_GPLL1T_IN pin, which reaches the
upper-left PLL without fabric routing. PLL A is placed there, so the SRAM
and transmit clocks have the cleaner reference path. PLL B takes the
lower-left PLL and receives the reference through the clock network.

Each RXC enters on the PCLKT0_0 or PCLKT1_0 pin of its PHY's bank and drives
a primary clock. The other eleven RGMII pins of a PHY sit in the same bank
beside it.

Within an SRAM channel, the address and control pins fill the upper bank of
the side and the four byte lanes (eight data bits, a parity bit and the byte
write strobe each) fill the lower bank. The SRAM clock sits on the last row
of the upper bank, next to the first byte lane. The PLL reference pins and
the VREF pins of the SRAM banks are left free.

The flash keeps the pins it uses for configuration (SN/CSN, D0/MOSI,
D1/MISO and D2 as write protect). Its clock is the dedicated MCLK pin, which
user logic reaches only through the USRMCLK cell, and it has no entry in
the pin table.

2 I/O Cells
===========

The core sees only single-rate signals. The I/O cell used for each group of
pins is listed below.

======================== ============ ===================== ===================================
Pins                     Cell         Clock                 Use
======================== ============ ===================== ===================================
RXD, RX_CTL              IDDRX1F      ``rx_clk[n]``         rising and falling samples
TXD, TX_CTL              ODDRX1F      ``tx_clk``            rising and falling values
TXC                      ODDRX1F      ``tx_clk_shifted``    D0 = 1, D1 = 0
SRAM address, control    ODDRX1F      ``sram_clk``          D0 = D1, output register
SRAM clock               ODDRX1F      ``sram_clk``          D0 = 0, D1 = 1, inverted copy
SRAM DQ output           ODDRX1F, BB  ``sram_clk``          D0 = D1, output register
SRAM DQ drive enable     OFS1P3DX     ``sram_clk``          tristate register, one per pin
SRAM DQ input            fabric flop  ``sram_capture_clk``  read data capture
MDIO                     BB           none                  drive enable from the core
Flash clock              USRMCLK      none                  USRMCLKTS tied low
======================== ============ ===================== ===================================

An ECP5 I/O cell has one clock for its input and output registers. The DQ
pins already use that clock for ``sram_clk``, so the read data is captured
in fabric flops clocked by ``sram_capture_clk``. Before placement
``flow/place_capture.py`` binds each capture flop to the logic column beside
its pad (column 2 on the left edge, column 124 on the right), in the pad's
row and in the slice of the pad's letter. The ninth bit of each byte lane
is not read and has no capture flop. The routed delay from pad to flop is
part of the SRAM read budget (beadwork-rnic Interface Timing Budgets,
section 3.3), and the release flow checks it on every read input.

The DQ drive enable is one OFS1P3DX per pin, kept apart in synthesis. Each
packs into the tristate register of its I/O cell, and the bus turns around
on the same edge as the data.

3 Pin Assignment Rules
======================

``flow/pinplan.py`` reads the hand-written table ``constraints/pins.csv``
and checks each row against the Trellis I/O database of the device before
it writes ``constraints/pins.lpf`` and the table in section 4. It rejects the
table when any of the following rules is broken.

- The pin exists in the CABGA554 package and no pin or port appears twice.
- The I/O type matches the VCCIO of the pin's bank (LVCMOS25 at 2.5 V,
  LVCMOS18 at 1.8 V, LVCMOS33 at 3.3 V).
- Each RXC is on a PCLKT pin, and every pin of that PHY is in the same bank.
- The reference is on a true-side GPLL input.
- Every pin of an SRAM channel, its clock included, is on one side.
- The flash pins are on SN/CSN, D0/MOSI, D1/MISO and D2.

After synthesis the same script compares the table with the top-level ports
of the netlist, so a port without a pin, or a pin for a port that no longer
exists, stops the flow.

4 Pin Table
===========

.. pin-table-begin

The design uses 180 of the 259 user I/O pins. The use of each bank is listed below.

==== ====== ===== ==== =========
Bank Side   VCCIO Used Available
==== ====== ===== ==== =========
0    top    2.5 V 15   32
1    top    2.5 V 16   40
2    right  1.8 V 28   32
3    right  1.8 V 40   48
4    bottom 3.3 V 9    14
6    left   1.8 V 40   48
7    left   1.8 V 28   32
8    bottom 3.3 V 4    13
All               180  259
==== ====== ===== ==== =========

The port bits are placed as follows, grouped by interface.

================= ==== ==== ====== ============= ======== ========================================
Port              Pin  Bank Site   Function      I/O type Notes
================= ==== ==== ====== ============= ======== ========================================
``clk_ref_25``    A2   0    PT4A   ULC_GPLL1T_IN LVCMOS25 reference to PLL A through ULC_GPLL1T_IN
``rgmii0_rxc``    A12  0    PT65A  PCLKT0_0      LVCMOS25 receive clock on PCLKT0_0
``rgmii0_rx_ctl`` A13  0    PT65B  PCLKC0_0      LVCMOS25
``rgmii0_rxd[0]`` E11  0    PT63A  PCLKT0_1      LVCMOS25
``rgmii0_rxd[1]`` D11  0    PT63B  PCLKC0_1      LVCMOS25
``rgmii0_rxd[2]`` C11  0    PT60A  GR_PCLK0_1    LVCMOS25
``rgmii0_rxd[3]`` B11  0    PT60B  GR_PCLK0_0    LVCMOS25
``rgmii0_txc``    A10  0    PT58A                LVCMOS25 copy of tx_clk_shifted
``rgmii0_tx_ctl`` A11  0    PT58B                LVCMOS25
``rgmii0_txd[0]`` C10  0    PT56A                LVCMOS25
``rgmii0_txd[1]`` B10  0    PT56B                LVCMOS25
``rgmii0_txd[2]`` E10  0    PT54A                LVCMOS25
``rgmii0_txd[3]`` D10  0    PT54B                LVCMOS25
``phy0_reset_n``  D9   0    PT51A                LVCMOS25
``phy0_int_n``    C9   0    PT51B                LVCMOS25
``rgmii1_rxc``    D13  1    PT71A  PCLKT1_0      LVCMOS25 receive clock on PCLKT1_0
``rgmii1_rx_ctl`` D14  1    PT71B  PCLKC1_0      LVCMOS25
``rgmii1_rxd[0]`` E13  1    PT69A  PCLKT1_1      LVCMOS25
``rgmii1_rxd[1]`` E14  1    PT69B  PCLKC1_1      LVCMOS25
``rgmii1_rxd[2]`` C13  1    PT74A  GR_PCLK1_0    LVCMOS25
``rgmii1_rxd[3]`` C14  1    PT74B  GR_PCLK1_1    LVCMOS25
``rgmii1_txc``    B13  1    PT76A                LVCMOS25 copy of tx_clk_shifted
``rgmii1_tx_ctl`` B14  1    PT76B                LVCMOS25
``rgmii1_txd[0]`` A14  1    PT78A                LVCMOS25
``rgmii1_txd[1]`` A15  1    PT78B                LVCMOS25
``rgmii1_txd[2]`` D16  1    PT80A                LVCMOS25
``rgmii1_txd[3]`` E16  1    PT80B                LVCMOS25
``phy1_reset_n``  B16  1    PT83A                LVCMOS25
``phy1_int_n``    C16  1    PT83B                LVCMOS25
``mdc``           A16  1    PT85A                LVCMOS25 shared by both PHYs
``mdio``          A17  1    PT85B                LVCMOS25 shared by both PHYs
``sram0_a[0]``    C4   7    PL11C                LVCMOS18
``sram0_a[1]``    C3   7    PL11D                LVCMOS18
``sram0_a[2]``    D4   7    PL14A                LVCMOS18
``sram0_a[3]``    D3   7    PL14B                LVCMOS18
``sram0_a[4]``    B1   7    PL14C                LVCMOS18
``sram0_a[5]``    B3   7    PL14D                LVCMOS18
``sram0_a[6]``    D2   7    PL17A                LVCMOS18
``sram0_a[7]``    E1   7    PL17B                LVCMOS18
``sram0_a[8]``    E3   7    PL17C                LVCMOS18
``sram0_a[9]``    D1   7    PL17D                LVCMOS18
``sram0_a[10]``   F2   7    PL20A                LVCMOS18
``sram0_a[11]``   F1   7    PL20B                LVCMOS18
``sram0_a[12]``   E4   7    PL20C                LVCMOS18
``sram0_a[13]``   F3   7    PL20D                LVCMOS18
``sram0_a[14]``   F5   7    PL35A                LVCMOS18
``sram0_a[15]``   F4   7    PL35B                LVCMOS18
``sram0_a[16]``   H6   7    PL35D                LVCMOS18
``sram0_a[17]``   J6   7    PL38A                LVCMOS18
``sram0_a[18]``   K6   7    PL38B                LVCMOS18
``sram0_a[19]``   H4   7    PL38C                LVCMOS18
``sram0_a[20]``   L5   7    PL38D                LVCMOS18
``sram0_ce_n``    K5   7    PL41A  GR_PCLK7_1    LVCMOS18
``sram0_we_n``    J4   7    PL41B                LVCMOS18
``sram0_oe_n``    M6   7    PL41C  GR_PCLK7_0    LVCMOS18
``sram0_adv``     M4   7    PL41D                LVCMOS18
``sram0_clk``     K4   7    PL44A  PCLKT7_1      LVCMOS18 inverted copy of sram_clk
``sram0_cen_n``   L4   7    PL44B  PCLKC7_1      LVCMOS18
``sram0_zz``      N6   7    PL44C  PCLKT7_0      LVCMOS18
``sram0_dq[0]``   H3   6    PL47A  PCLKT6_1      LVCMOS18 byte lane 0
``sram0_dq[1]``   J3   6    PL47B  PCLKC6_1      LVCMOS18 byte lane 0
``sram0_dq[2]``   H2   6    PL47C  PCLKT6_0      LVCMOS18 byte lane 0
``sram0_dq[3]``   H1   6    PL47D  PCLKC6_0      LVCMOS18 byte lane 0
``sram0_dq[4]``   K2   6    PL50A  GR_PCLK6_0    LVCMOS18 byte lane 0
``sram0_dq[5]``   J1   6    PL50B                LVCMOS18 byte lane 0
``sram0_dq[6]``   K3   6    PL50C  GR_PCLK6_1    LVCMOS18 byte lane 0
``sram0_dq[7]``   L3   6    PL50D                LVCMOS18 byte lane 0
``sram0_dq[8]``   L2   6    PL53A                LVCMOS18 byte lane 0 parity bit
``sram0_bw_n[0]`` M1   6    PL53B                LVCMOS18 byte lane 0
``sram0_dq[9]``   K1   6    PL53C                LVCMOS18 byte lane 1
``sram0_dq[10]``  L1   6    PL53D                LVCMOS18 byte lane 1
``sram0_dq[11]``  N1   6    PL56A                LVCMOS18 byte lane 1
``sram0_dq[12]``  N3   6    PL56C                LVCMOS18 byte lane 1
``sram0_dq[13]``  M3   6    PL56D                LVCMOS18 byte lane 1
``sram0_dq[14]``  P4   6    PL71A                LVCMOS18 byte lane 1
``sram0_dq[15]``  P5   6    PL71B                LVCMOS18 byte lane 1
``sram0_dq[16]``  P6   6    PL71C                LVCMOS18 byte lane 1
``sram0_dq[17]``  N4   6    PL71D                LVCMOS18 byte lane 1 parity bit
``sram0_bw_n[1]`` R4   6    PL74A                LVCMOS18 byte lane 1
``sram0_dq[18]``  T5   6    PL74B                LVCMOS18 byte lane 2
``sram0_dq[19]``  R6   6    PL74C                LVCMOS18 byte lane 2
``sram0_dq[20]``  T4   6    PL74D                LVCMOS18 byte lane 2
``sram0_dq[21]``  V4   6    PL77A                LVCMOS18 byte lane 2
``sram0_dq[22]``  U5   6    PL77B                LVCMOS18 byte lane 2
``sram0_dq[23]``  U6   6    PL77C                LVCMOS18 byte lane 2
``sram0_dq[24]``  U4   6    PL77D                LVCMOS18 byte lane 2
``sram0_dq[25]``  W4   6    PL80A                LVCMOS18 byte lane 2
``sram0_dq[26]``  V6   6    PL80B                LVCMOS18 byte lane 2 parity bit
``sram0_bw_n[2]`` W5   6    PL80C                LVCMOS18 byte lane 2
``sram0_dq[27]``  W6   6    PL80D                LVCMOS18 byte lane 3
``sram0_dq[28]``  T3   6    PL83A                LVCMOS18 byte lane 3
``sram0_dq[29]``  U3   6    PL83B                LVCMOS18 byte lane 3
``sram0_dq[30]``  R3   6    PL83C                LVCMOS18 byte lane 3
``sram0_dq[31]``  P3   6    PL83D                LVCMOS18 byte lane 3
``sram0_dq[32]``  P2   6    PL86A                LVCMOS18 byte lane 3
``sram0_dq[33]``  P1   6    PL86B                LVCMOS18 byte lane 3
``sram0_dq[34]``  T2   6    PL86C                LVCMOS18 byte lane 3
``sram0_dq[35]``  R1   6    PL86D                LVCMOS18 byte lane 3 parity bit
``sram0_bw_n[3]`` V1   6    PL89A                LVCMOS18 byte lane 3
``sram1_a[0]``    C23  2    PR11C                LVCMOS18
``sram1_a[1]``    C24  2    PR11D                LVCMOS18
``sram1_a[2]``    D23  2    PR14A                LVCMOS18
``sram1_a[3]``    D24  2    PR14B                LVCMOS18
``sram1_a[4]``    B26  2    PR14C                LVCMOS18
``sram1_a[5]``    B24  2    PR14D                LVCMOS18
``sram1_a[6]``    D25  2    PR17A                LVCMOS18
``sram1_a[7]``    E26  2    PR17B                LVCMOS18
``sram1_a[8]``    E24  2    PR17C                LVCMOS18
``sram1_a[9]``    D26  2    PR17D                LVCMOS18
``sram1_a[10]``   F25  2    PR20A                LVCMOS18
``sram1_a[11]``   F26  2    PR20B                LVCMOS18
``sram1_a[12]``   E23  2    PR20C                LVCMOS18
``sram1_a[13]``   F24  2    PR20D                LVCMOS18
``sram1_a[14]``   F22  2    PR35A                LVCMOS18
``sram1_a[15]``   F23  2    PR35B                LVCMOS18
``sram1_a[16]``   H21  2    PR35D                LVCMOS18
``sram1_a[17]``   J21  2    PR38A                LVCMOS18
``sram1_a[18]``   K21  2    PR38B                LVCMOS18
``sram1_a[19]``   H23  2    PR38C                LVCMOS18
``sram1_a[20]``   L22  2    PR38D                LVCMOS18
``sram1_ce_n``    K22  2    PR41A  GR_PCLK2_1    LVCMOS18
``sram1_we_n``    J23  2    PR41B                LVCMOS18
``sram1_oe_n``    M21  2    PR41C  GR_PCLK2_0    LVCMOS18
``sram1_adv``     M23  2    PR41D                LVCMOS18
``sram1_clk``     K23  2    PR44A  PCLKT2_1      LVCMOS18 inverted copy of sram_clk
``sram1_cen_n``   L23  2    PR44B  PCLKC2_1      LVCMOS18
``sram1_zz``      N21  2    PR44C  PCLKT2_0      LVCMOS18
``sram1_dq[0]``   H24  3    PR47A  PCLKT3_1      LVCMOS18 byte lane 0
``sram1_dq[1]``   J24  3    PR47B  PCLKC3_1      LVCMOS18 byte lane 0
``sram1_dq[2]``   H25  3    PR47C  PCLKT3_0      LVCMOS18 byte lane 0
``sram1_dq[3]``   H26  3    PR47D  PCLKC3_0      LVCMOS18 byte lane 0
``sram1_dq[4]``   K25  3    PR50A  GR_PCLK3_0    LVCMOS18 byte lane 0
``sram1_dq[5]``   J26  3    PR50B                LVCMOS18 byte lane 0
``sram1_dq[6]``   K24  3    PR50C  GR_PCLK3_1    LVCMOS18 byte lane 0
``sram1_dq[7]``   L24  3    PR50D                LVCMOS18 byte lane 0
``sram1_dq[8]``   L25  3    PR53A                LVCMOS18 byte lane 0 parity bit
``sram1_bw_n[0]`` M26  3    PR53B                LVCMOS18 byte lane 0
``sram1_dq[9]``   K26  3    PR53C                LVCMOS18 byte lane 1
``sram1_dq[10]``  L26  3    PR53D                LVCMOS18 byte lane 1
``sram1_dq[11]``  N26  3    PR56A                LVCMOS18 byte lane 1
``sram1_dq[12]``  N24  3    PR56C                LVCMOS18 byte lane 1
``sram1_dq[13]``  M24  3    PR56D                LVCMOS18 byte lane 1
``sram1_dq[14]``  P23  3    PR71A                LVCMOS18 byte lane 1
``sram1_dq[15]``  P22  3    PR71B                LVCMOS18 byte lane 1
``sram1_dq[16]``  P21  3    PR71C                LVCMOS18 byte lane 1
``sram1_dq[17]``  N23  3    PR71D                LVCMOS18 byte lane 1 parity bit
``sram1_bw_n[1]`` R23  3    PR74A                LVCMOS18 byte lane 1
``sram1_dq[18]``  T22  3    PR74B                LVCMOS18 byte lane 2
``sram1_dq[19]``  R21  3    PR74C                LVCMOS18 byte lane 2
``sram1_dq[20]``  T23  3    PR74D                LVCMOS18 byte lane 2
``sram1_dq[21]``  V23  3    PR77A                LVCMOS18 byte lane 2
``sram1_dq[22]``  U22  3    PR77B                LVCMOS18 byte lane 2
``sram1_dq[23]``  U21  3    PR77C                LVCMOS18 byte lane 2
``sram1_dq[24]``  U23  3    PR77D                LVCMOS18 byte lane 2
``sram1_dq[25]``  W23  3    PR80A                LVCMOS18 byte lane 2
``sram1_dq[26]``  V21  3    PR80B                LVCMOS18 byte lane 2 parity bit
``sram1_bw_n[2]`` W22  3    PR80C                LVCMOS18 byte lane 2
``sram1_dq[27]``  W21  3    PR80D                LVCMOS18 byte lane 3
``sram1_dq[28]``  T24  3    PR83A                LVCMOS18 byte lane 3
``sram1_dq[29]``  U24  3    PR83B                LVCMOS18 byte lane 3
``sram1_dq[30]``  R24  3    PR83C                LVCMOS18 byte lane 3
``sram1_dq[31]``  P24  3    PR83D                LVCMOS18 byte lane 3
``sram1_dq[32]``  P25  3    PR86A                LVCMOS18 byte lane 3
``sram1_dq[33]``  P26  3    PR86B                LVCMOS18 byte lane 3
``sram1_dq[34]``  T25  3    PR86C                LVCMOS18 byte lane 3
``sram1_dq[35]``  R26  3    PR86D                LVCMOS18 byte lane 3 parity bit
``sram1_bw_n[3]`` V26  3    PR89A                LVCMOS18 byte lane 3
``flash_cs_n``    AB2  8    PB13A  SN/CSN        LVCMOS33 SN/CSN
``flash_mosi``    AE2  8    PB11B  D0/MOSI/IO0   LVCMOS33 D0/MOSI
``flash_miso``    AD2  8    PB11A  D1/MISO/IO1   LVCMOS33 D1/MISO
``flash_wp_n``    AF2  8    PB9B   D2/IO2        LVCMOS33 D2 as write protect
``mgmt_sck``      AA22 4    PB107A               LVCMOS33 sampled by core_clk
``mgmt_cs_n``     AA23 4    PB107B               LVCMOS33
``mgmt_mosi``     AB24 4    PB110A               LVCMOS33
``mgmt_miso``     AA24 4    PB110B               LVCMOS33
``mgmt_int_n``    AB25 4    PB112A               LVCMOS33
``power_fail_n``  AA25 4    PB112B               LVCMOS33 from the supervisor
``board_reset_n`` AE25 4    PB114A               LVCMOS33
``led[0]``        AD25 4    PB114B               LVCMOS33
``led[1]``        AF25 4    PB116A               LVCMOS33
================= ==== ==== ====== ============= ======== ========================================

.. pin-table-end

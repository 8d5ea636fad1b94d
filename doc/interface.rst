=========
Interface
=========

Top-level ports
===============

The image has 181 signal pins on ngauruhoe_top. The pinout is committed and
never changes. Pair partners share a bank. Frame data does not cross the
device, and only lookups and verdicts travel between the lanes at the sides
and the flow engine at the top.

====  ===========  =====  ==================================================================
Bank  Side         VCCIO  Contents
====  ===========  =====  ==================================================================
7     left upper   2.5 V  ports 0 and 1
6     left lower   2.5 V  ports 2 and 3, left MDIO, PHY reset and interrupt
2     right upper  2.5 V  ports 4 and 5
3     right lower  2.5 V  ports 6 and 7, right MDIO, PHY reset and interrupt
0, 1  top          2.5 V  SRAM, ref_clk
8     bottom       3.3 V  configuration flash, management SPI and its interrupt
4     bottom       3.3 V  board reset
====  ===========  =====  ==================================================================

Every RXC is on a PCLK input of its bank, and ref_clk is on a GPLL input. The
management SPI uses pins D4 to D7 and CS1N of bank 8, which master SPI
configuration leaves free after configuration, and it does not contend with
the flash on D0 to D3. All outputs to the PHYs and the SRAM use fast slew. The
SRAM pins use 65 of the 72 pins of the two top banks.

The site function is given in parentheses where the package has one. Vector
ports are listed per bit.

===============  =============  ==================  ====  ===========================  ===================================
Port             Dir            Site                Bank  I/O standard                 Function
===============  =============  ==================  ====  ===========================  ===================================
ref_clk          in             A2 (ULC_GPLL1T_IN)  0     LVCMOS25                     25 MHz reference of PLL A and PLL B
rgmii_rxc[0]     in             N6 (PCLKT7_0)       7     LVCMOS25                     RXC of port 0
rgmii_rx_ctl[0]  in             N5 (PCLKC7_0)       7     LVCMOS25                     RX_CTL of port 0
rgmii_rxd[0]     in             M6 (GR_PCLK7_0)     7     LVCMOS25                     RXD[0] of port 0
rgmii_rxd[1]     in             M4                  7     LVCMOS25                     RXD[1] of port 0
rgmii_rxd[2]     in             K5 (GR_PCLK7_1)     7     LVCMOS25                     RXD[2] of port 0
rgmii_rxd[3]     in             J4                  7     LVCMOS25                     RXD[3] of port 0
rgmii_txc[0]     out            F5                  7     LVCMOS25 fast slew           TXC of port 0
rgmii_tx_ctl[0]  out            F4                  7     LVCMOS25 fast slew           TX_CTL of port 0
rgmii_txd[0]     out            H5 (VREF1_7)        7     LVCMOS25 fast slew           TXD[0] of port 0
rgmii_txd[1]     out            H6                  7     LVCMOS25 fast slew           TXD[1] of port 0
rgmii_txd[2]     out            F2                  7     LVCMOS25 fast slew           TXD[2] of port 0
rgmii_txd[3]     out            F1                  7     LVCMOS25 fast slew           TXD[3] of port 0
rgmii_rxc[1]     in             K4 (PCLKT7_1)       7     LVCMOS25                     RXC of port 1
rgmii_rx_ctl[1]  in             L4 (PCLKC7_1)       7     LVCMOS25                     RX_CTL of port 1
rgmii_rxd[4]     in             J6                  7     LVCMOS25                     RXD[0] of port 1
rgmii_rxd[5]     in             K6                  7     LVCMOS25                     RXD[1] of port 1
rgmii_rxd[6]     in             H4                  7     LVCMOS25                     RXD[2] of port 1
rgmii_rxd[7]     in             L5                  7     LVCMOS25                     RXD[3] of port 1
rgmii_txc[1]     out            E4                  7     LVCMOS25 fast slew           TXC of port 1
rgmii_tx_ctl[1]  out            F3                  7     LVCMOS25 fast slew           TX_CTL of port 1
rgmii_txd[4]     out            D2                  7     LVCMOS25 fast slew           TXD[0] of port 1
rgmii_txd[5]     out            E1                  7     LVCMOS25 fast slew           TXD[1] of port 1
rgmii_txd[6]     out            E3                  7     LVCMOS25 fast slew           TXD[2] of port 1
rgmii_txd[7]     out            D1                  7     LVCMOS25 fast slew           TXD[3] of port 1
rgmii_rxc[2]     in             H2 (PCLKT6_0)       6     LVCMOS25                     RXC of port 2
rgmii_rx_ctl[2]  in             H1 (PCLKC6_0)       6     LVCMOS25                     RX_CTL of port 2
rgmii_rxd[8]     in             K2 (GR_PCLK6_0)     6     LVCMOS25                     RXD[0] of port 2
rgmii_rxd[9]     in             J1                  6     LVCMOS25                     RXD[1] of port 2
rgmii_rxd[10]    in             K3 (GR_PCLK6_1)     6     LVCMOS25                     RXD[2] of port 2
rgmii_rxd[11]    in             L3                  6     LVCMOS25                     RXD[3] of port 2
rgmii_txc[2]     out            N1                  6     LVCMOS25 fast slew           TXC of port 2
rgmii_tx_ctl[2]  out            N2 (VREF1_6)        6     LVCMOS25 fast slew           TX_CTL of port 2
rgmii_txd[8]     out            N3                  6     LVCMOS25 fast slew           TXD[0] of port 2
rgmii_txd[9]     out            M3                  6     LVCMOS25 fast slew           TXD[1] of port 2
rgmii_txd[10]    out            P4                  6     LVCMOS25 fast slew           TXD[2] of port 2
rgmii_txd[11]    out            P5                  6     LVCMOS25 fast slew           TXD[3] of port 2
rgmii_rxc[3]     in             H3 (PCLKT6_1)       6     LVCMOS25                     RXC of port 3
rgmii_rx_ctl[3]  in             J3 (PCLKC6_1)       6     LVCMOS25                     RX_CTL of port 3
rgmii_rxd[12]    in             L2                  6     LVCMOS25                     RXD[0] of port 3
rgmii_rxd[13]    in             M1                  6     LVCMOS25                     RXD[1] of port 3
rgmii_rxd[14]    in             K1                  6     LVCMOS25                     RXD[2] of port 3
rgmii_rxd[15]    in             L1                  6     LVCMOS25                     RXD[3] of port 3
rgmii_txc[3]     out            P6                  6     LVCMOS25 fast slew           TXC of port 3
rgmii_tx_ctl[3]  out            N4                  6     LVCMOS25 fast slew           TX_CTL of port 3
rgmii_txd[12]    out            R4                  6     LVCMOS25 fast slew           TXD[0] of port 3
rgmii_txd[13]    out            T5                  6     LVCMOS25 fast slew           TXD[1] of port 3
rgmii_txd[14]    out            R6                  6     LVCMOS25 fast slew           TXD[2] of port 3
rgmii_txd[15]    out            T4                  6     LVCMOS25 fast slew           TXD[3] of port 3
rgmii_rxc[4]     in             N21 (PCLKT2_0)      2     LVCMOS25                     RXC of port 4
rgmii_rx_ctl[4]  in             N22 (PCLKC2_0)      2     LVCMOS25                     RX_CTL of port 4
rgmii_rxd[16]    in             M21 (GR_PCLK2_0)    2     LVCMOS25                     RXD[0] of port 4
rgmii_rxd[17]    in             M23                 2     LVCMOS25                     RXD[1] of port 4
rgmii_rxd[18]    in             K22 (GR_PCLK2_1)    2     LVCMOS25                     RXD[2] of port 4
rgmii_rxd[19]    in             J23                 2     LVCMOS25                     RXD[3] of port 4
rgmii_txc[4]     out            F22                 2     LVCMOS25 fast slew           TXC of port 4
rgmii_tx_ctl[4]  out            F23                 2     LVCMOS25 fast slew           TX_CTL of port 4
rgmii_txd[16]    out            H22 (VREF1_2)       2     LVCMOS25 fast slew           TXD[0] of port 4
rgmii_txd[17]    out            H21                 2     LVCMOS25 fast slew           TXD[1] of port 4
rgmii_txd[18]    out            F25                 2     LVCMOS25 fast slew           TXD[2] of port 4
rgmii_txd[19]    out            F26                 2     LVCMOS25 fast slew           TXD[3] of port 4
rgmii_rxc[5]     in             K23 (PCLKT2_1)      2     LVCMOS25                     RXC of port 5
rgmii_rx_ctl[5]  in             L23 (PCLKC2_1)      2     LVCMOS25                     RX_CTL of port 5
rgmii_rxd[20]    in             J21                 2     LVCMOS25                     RXD[0] of port 5
rgmii_rxd[21]    in             K21                 2     LVCMOS25                     RXD[1] of port 5
rgmii_rxd[22]    in             H23                 2     LVCMOS25                     RXD[2] of port 5
rgmii_rxd[23]    in             L22                 2     LVCMOS25                     RXD[3] of port 5
rgmii_txc[5]     out            E23                 2     LVCMOS25 fast slew           TXC of port 5
rgmii_tx_ctl[5]  out            F24                 2     LVCMOS25 fast slew           TX_CTL of port 5
rgmii_txd[20]    out            D25                 2     LVCMOS25 fast slew           TXD[0] of port 5
rgmii_txd[21]    out            E26                 2     LVCMOS25 fast slew           TXD[1] of port 5
rgmii_txd[22]    out            E24                 2     LVCMOS25 fast slew           TXD[2] of port 5
rgmii_txd[23]    out            D26                 2     LVCMOS25 fast slew           TXD[3] of port 5
rgmii_rxc[6]     in             H25 (PCLKT3_0)      3     LVCMOS25                     RXC of port 6
rgmii_rx_ctl[6]  in             H26 (PCLKC3_0)      3     LVCMOS25                     RX_CTL of port 6
rgmii_rxd[24]    in             K25 (GR_PCLK3_0)    3     LVCMOS25                     RXD[0] of port 6
rgmii_rxd[25]    in             J26                 3     LVCMOS25                     RXD[1] of port 6
rgmii_rxd[26]    in             K24 (GR_PCLK3_1)    3     LVCMOS25                     RXD[2] of port 6
rgmii_rxd[27]    in             L24                 3     LVCMOS25                     RXD[3] of port 6
rgmii_txc[6]     out            N26                 3     LVCMOS25 fast slew           TXC of port 6
rgmii_tx_ctl[6]  out            N25 (VREF1_3)       3     LVCMOS25 fast slew           TX_CTL of port 6
rgmii_txd[24]    out            N24                 3     LVCMOS25 fast slew           TXD[0] of port 6
rgmii_txd[25]    out            M24                 3     LVCMOS25 fast slew           TXD[1] of port 6
rgmii_txd[26]    out            P23                 3     LVCMOS25 fast slew           TXD[2] of port 6
rgmii_txd[27]    out            P22                 3     LVCMOS25 fast slew           TXD[3] of port 6
rgmii_rxc[7]     in             H24 (PCLKT3_1)      3     LVCMOS25                     RXC of port 7
rgmii_rx_ctl[7]  in             J24 (PCLKC3_1)      3     LVCMOS25                     RX_CTL of port 7
rgmii_rxd[28]    in             L25                 3     LVCMOS25                     RXD[0] of port 7
rgmii_rxd[29]    in             M26                 3     LVCMOS25                     RXD[1] of port 7
rgmii_rxd[30]    in             K26                 3     LVCMOS25                     RXD[2] of port 7
rgmii_rxd[31]    in             L26                 3     LVCMOS25                     RXD[3] of port 7
rgmii_txc[7]     out            P21                 3     LVCMOS25 fast slew           TXC of port 7
rgmii_tx_ctl[7]  out            N23                 3     LVCMOS25 fast slew           TX_CTL of port 7
rgmii_txd[28]    out            R23                 3     LVCMOS25 fast slew           TXD[0] of port 7
rgmii_txd[29]    out            T22                 3     LVCMOS25 fast slew           TXD[1] of port 7
rgmii_txd[30]    out            R21                 3     LVCMOS25 fast slew           TXD[2] of port 7
rgmii_txd[31]    out            T23                 3     LVCMOS25 fast slew           TXD[3] of port 7
phy_mdc[0]       out            V4                  6     LVCMOS25 fast slew           MDC, left (ports 0 to 3)
phy_mdio[0]      inout          U5                  6     LVCMOS25 fast slew, pull-up  MDIO, left (ports 0 to 3)
phy_reset_n[0]   out            U6                  6     LVCMOS25                     PHY reset, left (ports 0 to 3)
phy_int_n[0]     in             U4                  6     LVCMOS25 pull-up             PHY interrupt, left (ports 0 to 3)
phy_mdc[1]       out            V23                 3     LVCMOS25 fast slew           MDC, right (ports 4 to 7)
phy_mdio[1]      inout          U22                 3     LVCMOS25 fast slew, pull-up  MDIO, right (ports 4 to 7)
phy_reset_n[1]   out            U21                 3     LVCMOS25                     PHY reset, right (ports 4 to 7)
phy_int_n[1]     in             U23                 3     LVCMOS25 pull-up             PHY interrupt, right (ports 4 to 7)
sram_a[0]        out            B4                  0     LVCMOS25 fast slew           SRAM A0
sram_a[1]        out            A4                  0     LVCMOS25 fast slew           SRAM A1
sram_a[2]        out            D5                  0     LVCMOS25 fast slew           SRAM A2
sram_a[3]        out            C5                  0     LVCMOS25 fast slew           SRAM A3
sram_a[4]        out            E6                  0     LVCMOS25 fast slew           SRAM A4
sram_a[5]        out            D6                  0     LVCMOS25 fast slew           SRAM A5
sram_a[6]        out            C6                  0     LVCMOS25 fast slew           SRAM A6
sram_a[7]        out            B6                  0     LVCMOS25 fast slew           SRAM A7
sram_a[8]        out            A5                  0     LVCMOS25 fast slew           SRAM A8
sram_a[9]        out            A6                  0     LVCMOS25 fast slew           SRAM A9
sram_a[10]       out            A8                  0     LVCMOS25 fast slew           SRAM A10
sram_a[11]       out            A9                  0     LVCMOS25 fast slew           SRAM A11
sram_a[12]       out            B8                  0     LVCMOS25 fast slew           SRAM A12
sram_a[13]       out            C8                  0     LVCMOS25 fast slew           SRAM A13
sram_a[14]       out            E8                  0     LVCMOS25 fast slew           SRAM A14
sram_a[15]       out            D8                  0     LVCMOS25 fast slew           SRAM A15
sram_a[16]       out            D9                  0     LVCMOS25 fast slew           SRAM A16
sram_a[17]       out            C9                  0     LVCMOS25 fast slew           SRAM A17
sram_a[18]       out            E10                 0     LVCMOS25 fast slew           SRAM A18
sram_dq[0]       inout          E14 (PCLKC1_1)      1     LVCMOS25 fast slew           SRAM DQ0
sram_dq[1]       inout          D13 (PCLKT1_0)      1     LVCMOS25 fast slew           SRAM DQ1
sram_dq[2]       inout          D14 (PCLKC1_0)      1     LVCMOS25 fast slew           SRAM DQ2
sram_dq[3]       inout          C13 (GR_PCLK1_0)    1     LVCMOS25 fast slew           SRAM DQ3
sram_dq[4]       inout          C14 (GR_PCLK1_1)    1     LVCMOS25 fast slew           SRAM DQ4
sram_dq[5]       inout          B13                 1     LVCMOS25 fast slew           SRAM DQ5
sram_dq[6]       inout          B14                 1     LVCMOS25 fast slew           SRAM DQ6
sram_dq[7]       inout          A14                 1     LVCMOS25 fast slew           SRAM DQ7
sram_dq[8]       inout          A15                 1     LVCMOS25 fast slew           SRAM DQ8
sram_dq[9]       inout          D16                 1     LVCMOS25 fast slew           SRAM DQ9
sram_dq[10]      inout          E16                 1     LVCMOS25 fast slew           SRAM DQ10
sram_dq[11]      inout          B16                 1     LVCMOS25 fast slew           SRAM DQ11
sram_dq[12]      inout          C16                 1     LVCMOS25 fast slew           SRAM DQ12
sram_dq[13]      inout          A16                 1     LVCMOS25 fast slew           SRAM DQ13
sram_dq[14]      inout          A17                 1     LVCMOS25 fast slew           SRAM DQ14
sram_dq[15]      inout          B17                 1     LVCMOS25 fast slew           SRAM DQ15
sram_dq[16]      inout          C17                 1     LVCMOS25 fast slew           SRAM DQ16
sram_dq[17]      inout          D17                 1     LVCMOS25 fast slew           SRAM DQ17
sram_dq[18]      inout          E17                 1     LVCMOS25 fast slew           SRAM DQ18
sram_dq[19]      inout          C18                 1     LVCMOS25 fast slew           SRAM DQ19
sram_dq[20]      inout          D18                 1     LVCMOS25 fast slew           SRAM DQ20
sram_dq[21]      inout          E19                 1     LVCMOS25 fast slew           SRAM DQ21
sram_dq[22]      inout          D19                 1     LVCMOS25 fast slew           SRAM DQ22
sram_dq[23]      inout          C19                 1     LVCMOS25 fast slew           SRAM DQ23
sram_dq[24]      inout          B19                 1     LVCMOS25 fast slew           SRAM DQ24
sram_dq[25]      inout          A18                 1     LVCMOS25 fast slew           SRAM DQ25
sram_dq[26]      inout          A19                 1     LVCMOS25 fast slew           SRAM DQ26
sram_dq[27]      inout          A21                 1     LVCMOS25 fast slew           SRAM DQ27
sram_dq[28]      inout          A22                 1     LVCMOS25 fast slew           SRAM DQ28
sram_dq[29]      inout          B21                 1     LVCMOS25 fast slew           SRAM DQ29
sram_dq[30]      inout          C21                 1     LVCMOS25 fast slew           SRAM DQ30
sram_dq[31]      inout          D21                 1     LVCMOS25 fast slew           SRAM DQ31
sram_dq[32]      inout          E21                 1     LVCMOS25 fast slew           SRAM DQ32
sram_dq[33]      inout          C22                 1     LVCMOS25 fast slew           SRAM DQ33
sram_dq[34]      inout          D22                 1     LVCMOS25 fast slew           SRAM DQ34
sram_dq[35]      inout          A23                 1     LVCMOS25 fast slew           SRAM DQ35
sram_bw_n[0]     out            C11 (GR_PCLK0_1)    0     LVCMOS25 fast slew           SRAM BW0#
sram_bw_n[1]     out            B11 (GR_PCLK0_0)    0     LVCMOS25 fast slew           SRAM BW1#
sram_bw_n[2]     out            E11 (PCLKT0_1)      0     LVCMOS25 fast slew           SRAM BW2#
sram_bw_n[3]     out            D11 (PCLKC0_1)      0     LVCMOS25 fast slew           SRAM BW3#
sram_clk         out            E13 (PCLKT1_1)      1     LVCMOS25 fast slew           SRAM CLK, forwarded sram_clk
sram_cen_n       out            D10                 0     LVCMOS25 fast slew           SRAM CEN# (clock enable)
sram_ce_n        out            C10                 0     LVCMOS25 fast slew           SRAM CE# (chip enable)
sram_adv_ld_n    out            B10                 0     LVCMOS25 fast slew           SRAM ADV/LD#
sram_we_n        out            A10                 0     LVCMOS25 fast slew           SRAM WE#
sram_oe_n        out            A11                 0     LVCMOS25 fast slew           SRAM OE#
flash_cs_n       out            AB2 (SN/CSN)        8     LVCMOS33                     configuration flash CS#
flash_d[0]       inout          AE2 (D0/MOSI/IO0)   8     LVCMOS33 pull-up             configuration flash D0
flash_d[1]       inout          AD2 (D1/MISO/IO1)   8     LVCMOS33 pull-up             configuration flash D1
flash_d[2]       inout          AF2 (D2/IO2)        8     LVCMOS33 pull-up             configuration flash D2
flash_d[3]       inout          AE1 (D3/IO3)        8     LVCMOS33 pull-up             configuration flash D3
spi_mosi         in             AD1 (D4/MOSI2/IO4)  8     LVCMOS33                     management SPI MOSI
spi_miso         out, tristate  AC1 (D5/MISO2/IO5)  8     LVCMOS33                     management SPI MISO
spi_sck          in             AB1 (D6/IO6)        8     LVCMOS33                     management SPI SCK
spi_cs_n         in             AA1 (D7/IO7)        8     LVCMOS33 pull-up             management SPI CS#
mgmt_int_n       out            AC2 (CS1N)          8     LVCMOS33                     management interrupt
board_reset_n    in             AA22                4     LVCMOS33 pull-up             board reset
===============  =============  ==================  ====  ===========================  ===================================

ngauruhoe_chip
==============

ngauruhoe_top holds the PLLs and instantiates ngauruhoe_chip, which holds
everything else, including the I/O primitives (IDDRX1F, ODDRX1F, DELAYG, BB
and USRMCLK) and the reset synchronizers. The testbench drives ngauruhoe_chip
with its own clocks, and the PLLs are not simulated.

ngauruhoe_chip has every top-level port above with the same name, direction
and width except ref_clk, and the inputs below.

=============  =====  ==============================================================
Port           Dir    Function
=============  =====  ==============================================================
core_clk       in     75 MHz from PLL A
tx_clk         in     125 MHz from PLL A
sram_clk_int   in     133.33 MHz from PLL B (sram_clk is the SRAM CLK output pin)
pll_a_locked   in     lock of PLL A, asynchronous
pll_b_locked   in     lock of PLL B, asynchronous
=============  =====  ==============================================================

board_reset_n, pll_a_locked and pll_b_locked are asynchronous, and the
reset synchronizers inside ngauruhoe_chip turn them into the domain resets. No
port on the boundary carries a divided clock.

Lane-to-engine link
===================

Each lane n has its own link to the engine, all in core_clk.

=================  =======  ======  ===============================================================
Signal             Width    From    Function
=================  =======  ======  ===============================================================
link_valid         1        lane    a flit is offered
link_data          32       lane    the flit
link_ready         1        engine  the engine takes the flit in this cycle
verdict_valid      1        engine  a verdict is delivered in this cycle, no backpressure
verdict            12       engine  verdict_t
lane_epoch         2        lane    current epoch of the lane, a level
=================  =======  ======  ===============================================================

A flit moves in a cycle in which link_valid and link_ready are both high. A
lane keeps link_valid and link_data steady until the flit moves.

Messages
--------

A lookup (MSG_LOOKUP) is a header flit followed by four key flits. An end
status (MSG_END) is a header flit only. The flits of one message are sent back
to back in order, and messages of one lane are not interleaved.

The header flit is link_header_t.

=======  ==========  ===============================================================
Bits     Field       Content
=======  ==========  ===============================================================
31:30    kind        1 lookup, 2 end status (0 and 3 unused)
29:28    epoch       the lane's epoch when the frame started
27:21    tag         descriptor index of the frame
20       side        side of the port for a lookup (0 inside, 1 outside), 1 good or 0 bad for an end status
19:16    tcp_flags   {RST, FIN, SYN, ACK}, zero unless TCP, zero in an end status
15:8     icmp_type   ICMP type, zero unless ICMP, zero in an end status
7:0      reserved    zero
=======  ==========  ===============================================================

The key flits follow the header of a lookup in this order.

=====  ===========================
Flit   Content
=====  ===========================
1      key[31:0]
2      key[63:32]
3      key[95:64]
4      {10'b0, key[117:96]}
=====  ===========================

Rules of the link:

- A frame sends at most one lookup and, if it sent one, exactly one end
  status, after the lookup. Other traffic and malformed frames send nothing.
- A lane sends a frame's end status before the lookup of its next frame. The
  engine relies on this, because a lookup that goes round behind a hold of an
  earlier frame of its lane keeps one of the lane's two verdict places until
  that frame's end status has been applied.
- A lookup carries the frame's key in the frame's own epoch. If the lane is
  reset before the end status, the end status is not sent, and the epoch
  change stands for it.
- Every lookup of the current epoch gets exactly one verdict. The verdict can
  come before or after the end status.
- At line rate a lane offers at most six flits per 50 core cycles (a 64-byte
  frame with preamble and gap takes 50.4 cycles), and the engine takes one
  flit per cycle when ready.
- link_ready stays low while the engine is in reset, while the filter is
  cleared and during an sram_clk reset takeover.

Verdict
-------

The verdict word is verdict_t.

=====  ======  =========================================
Bits   Field   Content
=====  ======  =========================================
11:5   tag     tag of the lookup
4:3    epoch   epoch of the lookup
2:0    code    verdict code
=====  ======  =========================================

====  ===============  ==========================================================
Code  Name             Meaning
====  ===============  ==========================================================
0     V_FWD_HIT        established flow, permit (established egress class)
1     V_FWD_NEW        released by an insert or a reclassification, permit
2     V_DROP_DENY      rule or zone-pair default deny, or a deny record
3     V_DROP_CAP       pending share, pending or attachment table, or unestablished cap full
4     V_DROP_RST       answered by an sram_clk reset takeover or a FLUSH
5     V_DROP_ABANDON   insert abandoned, every attached frame ended bad
6     V_DROP_NOSTATE   TCP miss that is not a plain SYN
====  ===============  ==========================================================

The lane ignores a verdict whose epoch differs from lane_epoch, and the engine
sends none for an old epoch.

SRAM commands
=============

The engine sends sram_cmd_t to the SRAM controller through an asynchronous
FIFO. The controller carries out commands in order.

========  =======  ==================================================================
Bits      Field    Content
========  =======  ==================================================================
164       write    1 write, 0 read
163:160   words    word mask, bit w selects word w of the slot
159:144   slot     {bucket, position}
143:0     data     write data, word w in bits 36w+35:36w
========  =======  ==================================================================

A command takes one SRAM cycle for each selected word, in word order, at
address {slot, w}. A read command returns one 144-bit record through the
return FIFO, in command order, with unselected words zero. A write command
returns nothing.

On the SRAM pins, every cycle loads a new address (sram_adv_ld_n low, no
bursts), sram_cen_n is held low, sram_bw_n[3:0] are all low on writes and
sram_oe_n is held low outside reset. An idle cycle deselects the SRAM
(sram_ce_n high). Read data for an address registered at SRAM clock edge k is
driven after edge k+1 and is valid at edge k+2. Write data for an address
registered at edge k is registered by the SRAM at edge k+2. The controller
inserts one idle cycle at every change between reads and writes in either
direction.

Management SPI
==============

The host is the SPI master, in mode 0 (SCK idle low, data sampled on the rising
edge), MSB first.

=====================  =======  ==================================================
Field                  Bits     Content
=====================  =======  ==================================================
command                8        0x02 write, 0x03 read
address                16       byte address of a 32-bit register, word-aligned
turnaround (reads)     8        ignored on MOSI, zero on MISO
data                   32       write data on MOSI, or read data on MISO
=====================  =======  ==================================================

A write is 56 SCK periods and a read 64. A transfer starts at a falling edge of
spi_cs_n and ends when spi_cs_n rises.

- A write is applied when its 32nd data bit has been received. A write cut
  short by spi_cs_n rising is discarded.
- A read is issued on the register bus when the last address bit has been
  received, and its side effect (the POP of EXPORT_DATA) happens then even if
  the transfer is cut short. The register bus returns read data within 48
  core cycles, well inside the turnaround byte.
- A command byte other than 0x02 and 0x03 makes the rest of the transfer
  ignored, with zeros on MISO.
- SCK periods after the data bits are ignored.
- spi_miso is driven only while spi_cs_n is low in an accepted transfer, and
  is not driven otherwise.

The slave samples the pins in core_clk, so the host must meet the timing below
(derived in the timing budgets).

========================================================  ==========  ==========
Host timing                                               Min         Max
========================================================  ==========  ==========
SCK frequency                                                         10 MHz
SCK high time, SCK low time                               40 ns
spi_cs_n falling to the first SCK rising edge             40 ns
last SCK falling edge to spi_cs_n rising                  40 ns
spi_cs_n high between transfers                           100 ns
MOSI stable before an SCK rising edge                     10 ns
MOSI stable after an SCK rising edge                      30 ns
========================================================  ==========  ==========

========================================================  ==========  ==========
Slave timing                                              Min         Max
========================================================  ==========  ==========
MISO change after an SCK rising edge                      29 ns       48 ns
MISO released after spi_cs_n rising                                   48 ns
========================================================  ==========  ==========

MISO changes once after every SCK rising edge, not at the falling edge, and
holds each bit until the next rising edge.

Register bus
------------

The SPI slave drives the register bus (reg_req_t) in core_clk. A request is
held with req until ack, and read data is valid with ack. A write has taken
effect by the cycle of its ack.

=====  =====  ==================
Bits   Field  Content
=====  =====  ==================
48     write  1 write, 0 read
47:32  addr   byte address
31:0   wdata  write data
=====  =====  ==================

Export record
-------------

A record in the export FIFO is read as five words of EXPORT_DATA, and the
fifth read removes it. A read of an empty FIFO returns zero.

=====  ===================================================
Read   Content
=====  ===================================================
0      record[31:0]
1      record[63:32]
2      record[95:64]
3      record[127:96]
4      {14'b0, reason[1:0], record[143:128]}
=====  ===================================================

The reason is 0 for a flow deleted by aging (EXP_AGED) and 1 for a flow
deleted by a TCP RST (EXP_RST).

MDIO
----

Each MDIO master sends clause 22 frames (preamble of 32 ones, start, opcode,
PHY address, register address, turnaround, 16 data bits) on MDC = core_clk /
32. MDIO is driven on the falling edge of MDC and sampled before its rising
edge.

Where requests meet
===================

The engine orders operations by the cycle in which they pass its match stage
(match order). Where two requests from different lanes reach arbitration in
the same cycle, their order is free (round robin), and each outcome below
holds for either order unless it says otherwise. An outcome is what the ports
and registers show: verdict codes, the frames sent, the record left in the
table (as seen by later lookups and export records) and the counters.

Two first packets of one flow on one port
-----------------------------------------

Frames A and B of an unknown flow arrive on port n in that order. A's lookup
misses and makes a pending entry owned by port n. B's lookup attaches to it.
When the classification is known and A or B has ended good, one record is
inserted with A's side as opener. Both get the same verdict (V_FWD_NEW,
V_DROP_DENY or V_DROP_CAP), A before B, and they leave port n XOR 1 in arrival
order. If both end bad, both get V_DROP_ABANDON and nothing is inserted. One
pending entry and one PENDING_SHARE unit are used. If B is a TCP frame that is
not a plain SYN, it does not attach and gets V_DROP_NOSTATE at once.

Frames of two flows on one port
-------------------------------

Frames A and B of two different flows arrive on port n in that order. If their
keys differ in bucket_1 or fingerprint, B's verdict is delivered as soon as it
is decided, and when A's lookup met a false positive or a busy slot, or missed,
B can leave port n XOR 1 before A. Their order is free. If both keys have the
same bucket_1 and fingerprint, B's verdict is delivered after A's, as for two
frames of one flow. Frames of one flow always leave in arrival order.

Two first packets of one flow on both ports of a pair
-----------------------------------------------------

Frame A on port 2p and frame B on port 2p + 1 have the same normalized key.
Which reaches the match stage first is free. The first makes the pending entry
(its side becomes the opener, it is classified in its own direction, and the
share of its port is used). The second attaches. Both get the same verdict, and
one record is inserted with the first frame's side as opener and state NEW.
The second frame does not move the flow to EST. The next frame from the
answering side after the insert does. A TCP SYN-ACK as the second frame gets
V_DROP_NOSTATE. If the port of the first frame already owns PENDING_SHARE pending
entries, that frame gets V_DROP_CAP and the second makes the entry on its own
port's share, so the two frames get different verdicts.

New flows from several ports against a full table
--------------------------------------------------

Misses of new flows from all ports meet on the 64 pending entries and the 64
attachments. In match order, each miss that needs an entry or an attachment
takes one if one is free in its decision cycle. Otherwise it gets V_DROP_CAP
at once, counted in CAP_DROPS and in DROP_CAP of its port, and makes no entry.
An attachment is freed only when the release sends its frame's verdict, so a
frame can be refused in the cycles just after its flow's entry or another
entry has resolved. Which frames of a flood are refused thus depends on
timing, but a frame is refused only when its decision cycle has no room, and
no lookup waits at arbitration for room. Lookups that
need no room (hits, deny records seen from the opener's side, TCP frames that
are not a plain SYN) and end status messages are answered as when the tables
have room.

A lookup against a move
-----------------------

A lookup of flow F while F is moved from slot s to slot d gets the same
verdict as if it had passed the match stage wholly before or wholly after the
move. It is a hit exactly once. It is not a miss and makes no pending entry.
Its last_seen refresh is kept in the record at d. If the lookup reaches the
match stage after the move has locked s and d, it takes the record image from
the in-flight table, or waits in the replay queue and re-enters at the filter
read. HITS counts it once and MISSES not at all.

A delete against a move
-----------------------

A delete of F (aging or TCP RST) and a move of F from s to d are ordered at the
match stage. If the delete passes first, F is deleted and exported once, the
move's re-check finds the source changed, and the move is abandoned and the
path searched again. F does not reappear at d. If the move passes first, the
delete waits until the move has cleared s and then deletes F at d. Either way
F is deleted and exported once, and a later frame of F misses. An age check
that visits s after the move finds s empty and F is aged when the sweep
reaches d, at most one tick late.

A delete against an insert
--------------------------

An insert of key K and a delete of a different entry in one of K's buckets are
ordered at the match stage, and the insert sees the slot free only if the
delete passed first. A delete of K itself cannot race its insert, since K is
not in the table until its fingerprint is visible. A TCP RST frame of K that
arrives while K is pending misses, gets V_DROP_NOSTATE, and deletes nothing.
The insert completes. An age check that visits the insert's slot sees the slot
empty until the fingerprint is visible, and the complete record after.

A lookup against the insert of its own flow
-------------------------------------------

A lookup of key K while K is pending is decided at the match stage against the
visibility event of K's insert. A lookup decided before the fingerprint is
written misses and attaches to K's pending entry. A lookup decided after it
finds the fingerprint. While the insert still holds its in-flight entry,
because frames attached to it are being released, such a lookup is handed
over as a miss and attaches at the tail of the list. Either way the frame
gets the insert's verdict (V_FWD_NEW, V_DROP_DENY or V_DROP_CAP) after every
frame attached before it, and no second pending entry or record is made. Once
the in-flight entry is freed, a lookup of K hits (V_FWD_HIT).

Two inserts, or an insert and an age check
------------------------------------------

These never meet. The maintenance unit runs one operation at a time, an
insert with its path search and all its moves, or an age check, in the order
of its queue. An insert whose bucket has only slots busy with other
operations retries, and a move whose destination has been taken by the time
it passes the match stage starts the search again.

An age check against a held or busy slot
----------------------------------------

An age check that meets a slot held by a state event or in use by another
operation is dropped. The flow is checked by the next sweep, so it is aged at
most one tick late. A lookup that passes the match stage before an age check
of its slot refreshes last_seen first, and the age check then finds the flow
live.

A lookup during a state-event hold
----------------------------------

Lookups of a slot held by a state event get their verdict at once from the
in-flight image (V_FWD_HIT), and their last_seen refresh is applied at once.
A lookup that is itself a state event is applied after the earlier events of
the slot have resolved, with its next state computed from the state then. If
the holding frame carries an RST and ends good, the flow is deleted and a
later queued event finds no record and does nothing. If the holding frame ends
bad, nothing changes and the queued events apply in match order. Two state
events of one flow from one port whose lookups are decided out of frame order,
because the older lookup went round after a false positive or a busy slot, take
effect in either order.

A classifier commit during a classification
-------------------------------------------

The classification in progress finishes on the copy it started with. The
commit takes effect between classifications, and CLASSIFIER_STATUS.ACTIVE
changes then. A pending entry keeps the verdict of its classification even if
it is inserted after the commit. Host writes and reads reach the inactive copy
only and do not change a classification. A second commit before the first
has taken effect is applied after it.

A register write during traffic
-------------------------------

A register write takes effect in one core cycle, by the cycle of its ack, and
the operations after that cycle see the new value.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Register
     - Takes effect
   * - ZONE_PAIR_PERMIT, PORT_CONTROL.ZONE
     - for classifications that start after the write. LO and HI are written
       separately, and each half covers its own zone pairs.
   * - OTHER_PERMIT
     - for frames whose decision is made after the write
   * - PORT_CONTROL.ENABLE
     - 0 resets lane n at once (epoch change), 1 lets the next frame in
   * - TIMEOUT_*
     - at the next age check of each flow
   * - UNEST_CAP
     - at the next insert or reclassification decision
   * - PENDING_SHARE
     - when the next pending entry is made. Entries already pending are kept.
   * - LATENCY_LIMIT, HOLD_LIMIT
     - at the next check of each waiting frame
   * - TICK_DIV
     - from the next tick
   * - HASH_SEED_LO, HASH_SEED_HI
     - at the next filter clear only
   * - CONTROL.FLUSH
     - as an sram_clk reset takeover. The FLUSH handshake resets the SRAM controller and both SRAM
       FIFOs, with the SRAM pins as in reset, and STATUS.SRAM_RESET stays clear.

Counters read while they count return a value at most one statistics scan old.

Host requests against hardware updates
--------------------------------------

Host requests never meet each other. The SPI slave issues one register
request at a time and waits for its ack, so the order of host requests is the
order of the SPI transfers. Where a host request meets the hardware on one
register, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Register
     - Outcome
   * - counters (statistics, port counters, EXPORT_LOST, HITS[r])
     - Read-only. No read or write clears a counter, and no register is
       cleared by a read. A read returns the count at most one statistics scan
       old (under 3 µs), and two reads of one counter never go backwards,
       modulo 2\ :sup:`32`.
   * - HITS[r] read while rule r is counted
     - The read waits off the write-back cycle of the increment, so it returns
       the count before or after that increment, and no increment is lost.
   * - IRQ_STATUS, write of 1 in the cycle its source sets the bit
     - The bit stays set. A level source (EXPORT, PHY) sets its bit again in
       the next cycle while its condition holds.
   * - MDIOn_COMMAND, MDIOn_DATA while BUSY
     - The write is ignored.
   * - MDIOn_DATA written in the cycle a read frame ends
     - The read result is kept and the host's data is lost.
   * - EXPORT_DATA read in the cycle a record is completed
     - Both take place. The fifth read of a record removes only that record.
   * - HASH_SEED_LO, HASH_SEED_HI
     - The seed is taken at the start of each filter clear. A clear that
       starts between the two writes uses one new and one old half, so both
       are written before FLUSH.
   * - CONTROL.FLUSH during a filter clear
     - The clear starts again and takes the seed then.
   * - CONTROL.FLUSH during an sram_clk takeover or a running flush
     - It merges with it, and one filter clear follows.
   * - PORT_CONTROL.ENABLE set while its lane's receive FIFO is discarded
     - The enable takes effect once both FIFO pointers have been reset.

A full export FIFO
------------------

A delete never waits. When the FIFO holds 204 records, the record of the
delete is dropped and EXPORT_LOST is incremented. The delete itself and the lookups behind it go on as usual. A record
becomes readable only when it is complete, and the host's five reads always
return one whole record.

An epoch change with outstanding requests
-----------------------------------------

Every request of the old epoch is treated as a frame that ended bad. State
events held by it are released without a state change. Its attachments are
released, and a pending entry all of whose frames have now ended bad is
abandoned once its classification is known, its frames on other lanes getting
V_DROP_ABANDON. Until then a first frame of the flow from another lane attaches
to it and takes the classification made for the entry's opener. A pending entry
with a frame of another lane still able to end good stays, and its insert
keeps the opener it was made with. A last_seen refresh already made is kept. A
partly received message is dropped. No verdict is sent with the old epoch, and
the lane ignores any that was already on its way.

An sram_clk reset with outstanding lookups
------------------------------------------

Arbitration stops and link_ready goes low on every lane. Every lookup past
arbitration and every frame attached to a pending entry gets V_DROP_RST,
counted in RESET_DROPS and in DROP_RESET of its port. Held events, inserts,
moves and deletes under way are dropped. End status messages for these frames
are accepted after arbitration resumes and ignored. After the filter clear the
table is empty, and the first lookup is a miss.

A frame from the non-opener side of a deny record
-------------------------------------------------

The frame is handled as a miss that is classified afresh from its own side.
A TCP frame that is not a plain SYN gets V_DROP_NOSTATE. Otherwise a permit
answer replaces the record's permit bit, rule and opener (state NEW) once an
attached frame ends good, and the frames get V_FWD_NEW, unless the new
opener's port is at UNEST_CAP, when they get V_DROP_CAP and the record stays.
A deny answer leaves the record as it was and the frames get V_DROP_DENY.
Frames from the opener's side still get V_DROP_DENY at once while the key is
pending.

Other meeting points
--------------------

- Two lookups of one established flow from different lanes get V_FWD_HIT each.
  Their order is free and last_seen ends at the later tick.
- An age check and a lookup of one slot are ordered at the match stage. A
  lookup first refreshes last_seen, so the age check finds the flow live.
- A filter write on port B and a read of the same bucket on port A in flight
  return the written value.
- A full SRAM command FIFO stops arbitration until it has room. No request is
  lost.
- A FLUSH during traffic answers like an sram_clk reset takeover (V_DROP_RST).
- Rule writes while the classifier scans reach the inactive copy only.
- New flows from several ports wait for the classifier, which takes them
  round robin. Their order across ports is free, and each is classified on
  the copy that is active when its classification starts.
- A state write and a later read of one slot reach the SRAM in command order,
  and the read returns the written words. The engine does not issue such a
  read while the write is pending, because the in-flight image serves it.
- A verdict and the end status of one frame can pass each other on the link.
  The frame's outcome does not depend on their order.
- RXC loss on port n while port n XOR 1 sends a frame of lane n does not cut
  that frame. Only the frame being received on port n is ended, as bad.

.. include:: registers.rst

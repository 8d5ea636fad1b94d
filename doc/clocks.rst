=====================
Clock and reset plan
=====================

The image has one oscillator input, eight receive clocks from the PHYs and two
PLLs. PLL A makes the transmit clock and the core clock, and PLL B makes the
SRAM clock alone. Every transfer between two of these clocks is asynchronous
and passes one of the synchronizers listed in the specification, section
Clock-domain crossings. No logic runs on a divided clock.

PLLs
====

Both PLLs take ref_clk from pin A2 (ULC_GPLL1T_IN) and feed back from CLKOP.
Their sites are fixed by BEL attributes in ngauruhoe_top.

======  =================  ========  =========  ==========  =============================  ======================
PLL     Site               CLKI_DIV  CLKFB_DIV  VCO         CLKOP                          CLKOS
======  =================  ========  =========  ==========  =============================  ======================
A       X1/Y4/EHXPLL_UL    1         5          750 MHz     ÷ 6, 125 MHz, tx_clk           ÷ 10, 75 MHz, core_clk
B       X125/Y4/EHXPLL_UR  3         16         533.3 MHz   ÷ 4, 133.33 MHz, sram_clk_int  not used
======  =================  ========  =========  ==========  =============================  ======================

The VCO is ref_clk ÷ CLKI_DIV × CLKFB_DIV × CLKOP_DIV. No VCO frequency in the
400 to 800 MHz range divides to all of 75, 125 and 133.33 MHz, so sram_clk has
its own PLL. PLL A sits at the upper left, where ref_clk reaches it on the
dedicated input. PLL B sits at the upper right, next to the SRAM pins of bank 1.

Clocks
======

The design uses 11 of the 16 primary clocks. Each clock net below carries a
FREQUENCY constraint in constraints/ngauruhoe.lpf.

=============  ==========  =====================================  ====================================================
Clock net      Frequency   Source                                 Logic
=============  ==========  =====================================  ====================================================
ref_clk        25 MHz      pin A2, GPLL input                     PLL A and PLL B only
rgmii_rxc[n]   125 MHz     RXC of port n on the PCLK pin of its   receive MAC n, write side of receive FIFO n,
                           bank (N6, K4, H2, H3, N21, K23, H25,   RXC activity divider
                           H24 for n = 0 to 7)
tx_clk         125 MHz     PLL A CLKOP                            eight transmit MACs, read sides of the transmit
                                                                  FIFOs, TXC and TXD output DDR cells
core_clk       75 MHz      PLL A CLKOS                            lanes, flow engine, classifier, management, SPI,
                                                                  MDIO, SRAM FIFO core halves
sram_clk_int   133.33 MHz  PLL B CLKOP                            SRAM controller, SRAM I/O registers, SRAM FIFO
                                                                  sram halves
=============  ==========  =====================================  ====================================================

rgmii_rxc[n] is free to drift against the others. The receive clock of each
port keeps to its own bank and its own lane, and its frequency is checked in
core_clk by the RXC activity monitor (loss after 10 µs without an edge).

Clocks that leave the device are made in their own clock by registers, so no
clock net drives a pin directly.

================  ==============================================================
Output            Made by
================  ==============================================================
rgmii_txc[n]      ODDRX1F in tx_clk, D0 = 1, D1 = 0, edge-aligned with TXD
sram_clk          ODDRX1F in sram_clk_int, D0 = 0, D1 = 1, so the SRAM clock is
                  inverted and samples half a period after the outputs change
phy_mdc[1:0]      register output in core_clk, core_clk ÷ 32 (2.34 MHz)
CCLK (flash)      USRMCLK, from the register FLASH_CONTROL.SCK in core_clk
================  ==============================================================

The aging tick is an enable in core_clk every TICK_DIV cycles, not a clock.

Resets
======

Each reset is asserted asynchronously and released synchronously in its own
clock by a two-flop reset synchronizer (reset_sync). Every lane has its own
synchronizers for core_clk and tx_clk, so no reset net crosses the die.

The sram_clk reset in core_clk is the exception. The engine keeps running
through it and samples sram_ready, sram_cmd_ready and the return FIFO's
output, so that reset is taken from a two-flop copy (sram_reset_copy) and
asserted on a core_clk edge. The output of sram_reset_to_core, which rises
asynchronously, feeds only those two flops.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - Reset
     - Clock
     - Asserted by
     - Released
     - Resets
   * - global
     - core_clk
     - board_reset_n low or pll_a_locked low, through core_reset_sync and the lanes' core_reset_sync
     - two core_clk edges after both are high
     - every core_clk register, then a filter clear of 16,384 cycles before the link is ready
   * - tx_clk
     - tx_clk
     - the same sources, through each lane's tx_reset_sync, and the lane's core_clk reset through core_into_tx
     - two tx_clk edges after its sources end
     - transmit MAC n, read side of transmit FIFO n
   * - sram_clk
     - sram_clk_int
     - board_reset_n low, pll_a_locked low or pll_b_locked low, through sram_reset_sync, and a FLUSH
       handshake from core_clk
     - two sram_clk edges after its sources end
     - SRAM controller, I/O registers (deselected), sram halves of both SRAM FIFOs
   * - sram_clk in core_clk
     - core_clk
     - the sram_clk reset, through sram_reset_to_core and the two flops of sram_reset_copy, two or three core_clk edges after it
     - four core_clk edges after the sram_clk reset ends
     - core halves of both SRAM FIFOs, then the takeover below
   * - rx_clk[n]
     - rgmii_rxc[n]
     - rx_hold of lane n in core_clk (global reset, RXC loss, port n disabled), through rx_reset_sync
     - two RXC edges after rx_hold ends, once RXC has run for 100 µs
     - receive MAC n, write side of receive FIFO n
   * - lane n
     - core_clk
     - PORT_CONTROL.ENABLE of port n low, registered in core_clk
     - synchronously, on the cycle after ENABLE is set again
     - lane n, its ring and its store buffer, and a change of its epoch

What each reset does alone
--------------------------

- The global reset and the tx_clk reset have the same sources, so the tx_clk
  reset never occurs alone. The global reset clears every register except
  the PLLs, HASH_SEED, the classifier rule copies and the choice of active
  copy, and ends with a filter clear.
- An sram_clk reset alone (PLL B unlock) is taken over in core_clk. Arbitration
  stops, every outstanding lookup and attached frame gets V_DROP_RST, both
  halves of both SRAM FIFOs are reset together, the filter is cleared and
  arbitration resumes. STATUS.SRAM_RESET is set meanwhile.
- An rx_clk[n] reset alone (RXC loss) ends the frame in progress, which is
  marked bad. Frames already stored keep their verdicts and are sent.
- A lane reset alone (port disable) discards the lane's frames, changes its
  epoch and holds receive MAC n in reset. The partner port's frame in flight
  from this lane is finished with TX_ER.

The specification, section Resets, gives the order of each of these and the
first cycle after each reset ends.

Resets sampled as data
----------------------

A reset synchronizer's output rises at any point of its clock cycle. A flop
that takes it on its reset pin, or whose next state it fixes through logic
(a synchronous reset), ends in the same state whichever edge saw the rise.
Any other flop or memory that samples it keeps a value that depends on that
edge. Two such cells, or one that also reads another cell that sampled the
reset, can therefore disagree. An example is a flop that registers the reset
and a second flop that finds the rising edge from the reset and that copy. A
rising edge must instead be found from a copy synchronized by two flops.

scripts/reset_data_check.py checks this on the synthesized netlist
(``make reset-data-check``). It follows the output of every reset_sync
through LUTs and carry chains to the clocked inputs it reaches, evaluates the
LUTs with the reset asserted, and sorts every cell reached.

.. list-table::
   :header-rows: 1

   * - Use
     - Cell
   * - reset
     - the reset reaches only the flop's reset pin, or the same reset also clears the flop asynchronously
   * - synchronous reset or enable
     - with the reset asserted the flop's enable is on and its D input is fixed, its synchronous reset is
       active, or every write and clock enable of a memory is fixed
   * - data
     - any other, including a flop whose enable the reset turns off, so that it holds whatever it had
       at the edge

The check fails on a synchronizer output with two data uses, or with one data
use that also reads the output of a cell that takes the same reset as a
synchronous reset or enable, and on a cell type that it cannot pass. ``make reset-data-check-negative`` runs it on a copy of
the netlist in which two synchronizer outputs each drive the clock enable of
two flops without reset, one pair loading and one holding while the reset is
asserted, and on the rising edge found from the reset itself
(tests/cases/reset_edge_pair.sv). Each of these must fail. The same edge found
from a synchronized copy, beside a counter that the reset clears
synchronously (tests/cases/reset_edge_copy.sv), must pass. The check does not
judge whether a held value still matters after the reset.

Reset at power-up
-----------------

1. The PLLs lock. Until both locks are high the global and sram_clk resets
   are asserted.
2. The global reset ends two core_clk edges after board_reset_n and
   pll_a_locked are both high, and the sram_clk reset two sram_clk edges after
   pll_b_locked is high too.
3. The filter clear runs for 16,384 core_clk cycles (218 µs). STATUS.FILTER_READY
   is then set and link_ready rises on every lane.
4. A port forwards frames once its RXC has run for 100 µs and its
   PORT_CONTROL.ENABLE is set (set for every port by the reset value).

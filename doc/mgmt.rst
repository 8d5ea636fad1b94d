Management unit
===============

The management unit (module ``mgmt``) runs in core_clk and connects the host to
the rest of the card. A host frame on the management SPI is decoded by
``spi_slave`` and turned into one register bus access by
``mgmt_register_master``. The register file ``mgmt_register_file`` holds the
configuration and status registers and forwards the classifier window to the
classifier. The unit also contains the statistics counters, the flow export
FIFO, two MDIO masters, the aging tick, the interrupt output and the bit-banged
port to the configuration flash. The register map is in :doc:`registers`.

Host interface
--------------

The SPI slave works in mode 0 with the most significant bit first. A write
frame carries the command byte 0x02, a 16-bit byte address and 32 data bits. A
read frame carries the command byte 0x03, the address, one turnaround byte and
32 data bits, which the host samples on the rising edges of SCK. Any other
command byte makes the slave ignore the rest of the frame. A write takes effect
only when all 32 data bits have arrived before CS# rises. The two low address
bits are ignored.

SCK, CS# and MOSI pass through two-stage synchronizers, and every SCK edge is
seen in core_clk about three cycles after it happens. The slave moves MISO just
after it has seen the rising edge on which the host sampled the previous bit.
MISO is driven only while CS# is low, since the output enable is gated by the
CS# pin itself. The figures below hold at SCK up to 10 MHz.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - SCK high and low time, minimum
     - 27 ns (two core cycles)
   * - CS# fall to first SCK rise, minimum
     - 27 ns
   * - last SCK fall to CS# rise, minimum
     - 27 ns
   * - CS# high between frames, minimum
     - 27 ns
   * - MISO change after SCK rise, maximum
     - 4 core cycles (53 ns) plus the output delay
   * - register access time available to a read
     - 8 SCK periods (60 core cycles at 10 MHz)

Which frame is taken at the end of a reset is given in the specification,
section First cycle after reset. A reset in the middle of a frame discards the
frame.

Register bus
------------

The register bus runs in core_clk. The master presents ``reg_req_t`` together
with ``req`` and holds both until ``ack``. Read data is valid in the cycle of
``ack``. The master lowers ``req`` in the cycle after ``ack``, so a slave must
not take ``req`` as a new access in its own ``ack`` cycle. The SPI slave has at
most one access outstanding, and a frame that completes while the previous
access still waits for ``ack`` is dropped.

Accesses to CLASSIFIER_STATUS, to the rule window (0x1000 to 0x4FFF) and to the
hit counters (0x5000 to 0x57FF) are forwarded to the classifier port
(``classifier_req``, ``classifier_valid``, ``classifier_ack``,
``classifier_rdata``) one cycle later. A read at 10 MHz leaves the classifier 48
core cycles from ``classifier_valid`` to ``classifier_ack``. A later answer
still completes the access, but the host then reads zero. A write of 1 to
CLASSIFIER_COMMIT is handled in the unit and gives a one-cycle pulse on
``classifier_commit``.

Statistics
----------

The unit counts the 21 fields of ``lane_events_t`` for each of the eight lanes
(``rx_bytes`` and ``tx_bytes`` are added when ``rx_frame`` and ``tx_frame`` are
set) and the 13 fields of ``engine_events_t``, 181 counters in all. Lane
counter k sits at total 32n + k of lane n in the order of the port registers,
so the ``tx_underrun`` strobe takes item 20 after the two byte counts. The
32-bit totals are kept in one EBR. Each event first increments a free-running
pending counter in logic (8 bits for a strobe, 13 bits for a byte count). A
scan visits one pending counter per cycle and adds the difference between it
and the low bits of its total, so a scan takes 181 cycles. A host read of a
counter stops the scan for three cycles, and an SPI read lasts over 480 cycles,
so at most one read falls in a scan. A pending counter therefore gains at most
184 between two flushes, a strobe asserted on every cycle is counted exactly,
and a total lags its events by at most 186 cycles (2.5 µs). The byte counters
are exact while a lane reports under 8,192 bytes within 184 cycles, which a lane
cannot exceed at 1 Gb/s. After a core reset the first scan writes every total
afresh, and host reads of counters wait until it has finished.
EXPORT_LOST also counts records that arrive with ``export_valid`` while
``export_full`` is set, added to the ``export_lost`` strobe of the engine.

Flow export
-----------

The export FIFO holds up to 204 records. A record (``export_t``, 146 bits) is
written whole in the cycle it arrives, into one row of a RAM of 256 rows in five
EBRs, so records offered on consecutive cycles are all taken while there is
room. ``export_full`` is set only while the FIFO holds 204 records. A record
that arrives while ``export_full`` is set is dropped and counted. The host reads
a record with five reads of EXPORT_DATA.

.. list-table::
   :header-rows: 1

   * - Read
     - Bits
   * - 1
     - record[31:0]
   * - 2
     - record[63:32]
   * - 3
     - record[95:64]
   * - 4
     - record[127:96]
   * - 5
     - reason in [17:16], record[143:128] in [15:0]

Every read of EXPORT_DATA advances the FIFO, also when the host raises CS#
before the data bits, so a host must never abort such a frame. A read of an
empty FIFO returns zero and advances nothing. The SPI drains about 30,000
records per second, far below the delete rate, so export is best effort.

PHY management
--------------

Each side has its own MDIO master (index 0 left, 1 right). MDC runs at 75 MHz /
32 = 2.34 MHz only while a frame is in progress and is low for 16 cycles and
high for 16. A write to MDIOn_COMMAND starts a clause 22 frame with a 32-bit
preamble. A read takes the data from MDIOn_DATA once BUSY is clear. Writes to
either register are ignored while BUSY is set.

The master changes MDIO one core cycle after MDC falls, which gives the PHY 200
ns of setup and 227 ns of hold. Read data passes a two-stage synchronizer and
is sampled three cycles before MDC rises. This accepts a PHY output delay of up
to 387 ns after the previous MDC rise, above the 300 ns allowed by IEEE 802.3
clause 22.

``phy_reset_n`` is asserted while the core is in reset and afterwards follows
PHY_CONTROL.RESET. ``phy_int_n`` is synchronized and shown in PHY_CONTROL.INT.

Configuration flash
-------------------

FLASH_CONTROL drives the flash directly. CS# and D0 leave from registers, SCK
reaches the dedicated CCLK pin through the USRMCLK primitive, D2 (WP#) and D3
(HOLD#) are driven high, and D1 is synchronized and readable. The host makes
each SCK edge with its own write, so one flash clock takes two SPI frames.

Aging tick
----------

The tick generator pulses ``tick`` once every TICK_DIV core cycles and
increments ``now`` (11 bits, wrapping) in the same cycle. The default of
75,000,000 gives one tick per second. TICK_DIV values 0 and 1 give a tick on
every cycle. A smaller value written while the counter is past it takes effect
at once with a tick in the next cycle.

Interrupts
----------

``mgmt_int_n`` is asserted (low) two cycles after any bit is set in both
IRQ_STATUS and IRQ_ENABLE. Link changes, insert failures and the start of an
sram_clk reset set their bits on an edge. The export and PHY bits follow a
level and are set again while their cause remains.

Default limits
--------------

LATENCY_LIMIT bounds the time an established frame waits in the store buffer.
It defaults to 126 cycles, the 150 core cycles of the 2 µs budget less the
fixed path of 24 cycles through the MACs and the lane, which the specification
derives from the measured path (section Latency).

HOLD_LIMIT defaults to 60 µs, which is 4,500 core cycles. It must stay below
the time in which line rate fills the store buffer (specification, section
Budgets, Hold limit).

Other defaults are chosen so that the card forwards safely without host set-up.
Every port is enabled, inside ports are in zone 0 and outside ports in zone 1,
only new flows from zone 0 to zone 1 are permitted by the zone-pair default, and
other traffic is dropped. PENDING_SHARE defaults to 3, the largest share whose
classifier wait fits inside HOLD_LIMIT under new flows on every port.

Clocks
------

``ngauruhoe_top`` contains the two PLLs and instantiates ``ngauruhoe_chip``. The
PLL settings below keep the VCO within 400 to 800 MHz and the phase detector
above 3.125 MHz (ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK PLL
Timing). Both PLLs feed back from CLKOP.

.. list-table::
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - Phase detector
     - VCO
     - Outputs
   * - A
     - 1
     - 5
     - 25 MHz
     - 125 MHz x 6 = 750 MHz
     - CLKOP / 6 = 125 MHz (tx_clk), CLKOS / 10 = 75 MHz (core_clk)
   * - B
     - 3
     - 16
     - 8.33 MHz
     - 133.33 MHz x 4 = 533.3 MHz
     - CLKOP / 4 = 133.33 MHz (sram_clk_int)

PLL A is placed at the upper left PLL, whose dedicated input is the ref_clk
pin, and PLL B at the upper right PLL near the SRAM pins. The nets core_clk,
tx_clk and sram_clk_int carry the FREQUENCY constraints of the LPF. The chip
takes the SRAM clock on its port ``sram_clk_int``, because ``sram_clk`` is the
name of the clock pin to the SRAM.

Verification
------------

``make mgmt-test`` checks that the generated register files match
``scripts/regmap.py``, lints the unit with Verilator ``-Wall`` and
``read_slang``, and runs the unit testbench ``tb/unit/mgmt/mgmt_tb.cpp``. The
testbench drives every access through the SPI pins at 10 MHz and checks MISO
setup (15 ns at the host's sampling edge) and that MISO is never driven while
CS# is high.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - spi_registers
     - reset values, write and read back of every RW register, configuration outputs, write-only seed kept through a core reset, status inputs, bad and short frames, flush and commit pulses
   * - spi_reset_mid_transfer
     - a core reset inside a frame whose tail is a valid write frame changes nothing, and the next frame works
   * - spi_first_cycle
     - writes and a read whose CS# falls in the first cycle after a reset, at four phases
   * - mdio
     - writes and reads on both buses against a clause 22 PHY model with output delays of 0 and 22 core cycles, MDC period and duty, no contention
   * - export
     - FIFO full at 204 records, EXPORT_LOST including the engine strobe, data order over five reads, empty reads
   * - export_back_to_back
     - a record offered on every cycle from empty is taken until 204 are held and the next is refused, one record read makes room for exactly one more, EXPORT_LOST counts each refusal, every record taken reads back in order
   * - counters
     - all 180 counters against random events, a strobe held for 150 cycles, TX_UNDERRUNS of one port with its strobe held for 600 cycles, lookups on every cycle, reads during traffic, clearing by reset
   * - tick
     - tick period, now, TICK_DIV 0 and 1, default
   * - irq
     - edge and level sources, enable, write 1 to clear, mgmt_int_n
   * - classifier
     - forwarding of the window with a random latency, request held until ack, nothing forwarded outside the window
   * - flash_phy
     - flash pins, CCLK through USRMCLK, D1, PHY reset during and after a core reset

``make mgmt-plant`` builds the testbench once for each fault listed in
``tb/unit/mgmt/mutants.txt`` and passes only if every fault fails the test
named with it. It takes about ten CPU minutes and is not part of
``mgmt-test``.

``make mgmt-pnr`` synthesizes the unit alone and places and routes it out of
context at 100 MHz. The run on commit 1ef3921 gave the figures below (Yosys 0.69,
``synth_ecp5 -nowidelut``, nextpnr-ecp5 on LFE5U-85F grade 7).

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
   * - LUT4
     - 2,594
   * - CCU2C
     - 883
   * - logic cells placed (TRELLIS_COMB)
     - 5,174
   * - flip-flops
     - 3,041
   * - DP16KD
     - 6
   * - Fmax of core_clk
     - 102.7 MHz

Seeds 2 and 3 gave 106.6 and 103.3 MHz. The critical path runs from the
statistics EBR output through the difference of a flush to the write
register. The statistics block accounts for about 3,200 of the LUTs, mostly the
180 pending counters and the scan multiplexer. The export FIFO takes five of
the six EBRs. The estimate for aging, statistics,
export and the register bus was 3,000 LUTs.

Ports
-----

All ports of ``mgmt`` are in core_clk except the SPI, MDIO, flash, PHY interrupt
and PLL lock inputs, which are synchronized inside. ``rst`` is asserted
asynchronously and released in step with core_clk.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width or type
     - Use
   * - clk, rst
     - in
     - 1
     - core_clk and its reset
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - 1
     - host SPI
   * - spi_miso, spi_miso_oe
     - out
     - 1
     - MISO and its output enable
   * - mgmt_int_n
     - out
     - 1
     - interrupt to the host, low active
   * - phy_mdc, phy_mdio_o, phy_mdio_oe
     - out
     - 2
     - MDIO buses
   * - phy_mdio_i
     - in
     - 2
     - MDIO buses
   * - phy_reset_n
     - out
     - 2
     - PHY resets, low active
   * - phy_int_n
     - in
     - 2
     - PHY interrupts, low active
   * - flash_cs_n
     - out
     - 1
     - flash chip select
   * - flash_d_o, flash_d_oe
     - out
     - 4
     - flash data pins, D1 is never driven
   * - flash_d1_i
     - in
     - 1
     - flash D1
   * - pll_a_locked, pll_b_locked
     - in
     - 1
     - PLL locks, shown in STATUS
   * - lane_cfg
     - out
     - lane_cfg_t [7:0]
     - per-port configuration
   * - lane_events
     - in
     - lane_events_t [7:0]
     - per-port event strobes
   * - link_up
     - in
     - [7:0]
     - link state per port
   * - lane_epoch
     - in
     - [7:0][1:0]
     - lane epoch per port
   * - engine_cfg
     - out
     - engine_cfg_t
     - flow engine configuration
   * - tick, now
     - out
     - 1, 11
     - aging tick and current tick
   * - flush
     - out
     - 1
     - one-cycle pulse from CONTROL.FLUSH
   * - engine_events
     - in
     - engine_events_t
     - engine event strobes
   * - export_record, export_valid
     - in
     - export_t, 1
     - record to export
   * - export_full
     - out
     - 1
     - export FIFO cannot take a record
   * - filter_ready, sram_reset_active
     - in
     - 1
     - engine status
   * - flows_in_use
     - in
     - 17
     - occupied slots
   * - classifier_req, classifier_valid
     - out
     - reg_req_t, 1
     - classifier register port
   * - classifier_ack, classifier_rdata
     - in
     - 1, 32
     - classifier register port
   * - classifier_commit
     - out
     - 1
     - one-cycle pulse from CLASSIFIER_COMMIT

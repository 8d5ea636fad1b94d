=====================
Top-level testbench
=====================

Structure
=========

The testbench drives ngauruhoe_chip, compiled by Verilator, from a C++ harness.
The PLLs are not simulated. Every clock of the chip and of the board is driven
from one event scheduler with picosecond resolution, so each clock has its own
period, offset and drift, and the crossings in the chip see clocks that really
slide against each other. The harness evaluates the chip once per time step
and then lets every pin model look at the outputs.

The expected fate of every frame comes from the bit-exact flow model (library
``model-lib``). The harness gives the model each lookup when the frame's key
bytes and the four bytes after them have crossed the RGMII pins, which is when
the lane can send it, and each end status when the frame ends, in
the order these happen on the wire, so the model sees the same sequence of
lookups and end statuses as the flow engine does.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/top/sim.hpp``
     - scheduler, clocks with offset and drift, random source, check counting
   * - ``tb/top/rgmii.cpp``
     - PHY model per port, transmitting into the chip and receiving from it
   * - ``tb/top/sram.cpp``
     - NoBL pipelined SRAM, 512K x 36
   * - ``tb/top/spi.cpp``
     - management SPI host
   * - ``tb/top/frames.cpp``
     - frame generator and FCS
   * - ``tb/top/scoreboard.cpp``
     - fate of every frame, output checks, counter expectations
   * - ``tb/top/bench.cpp``
     - chip binding, power-up, register access, resets
   * - ``tb/top/observe_rtl.cpp``, ``tb/top/observe.vlt``
     - decisions of the match stage with the room of each, one-cycle engine only (``observe_none.cpp`` elsewhere)
   * - ``tb/top/observe_pipe.cpp``, ``tb/top/observe_pipe.vlt``
     - the order and order_room streams of the pipelined engine, which drive the model in that build
   * - ``PassProbe`` in ``observe_rtl.cpp`` and ``observe_pipe_rtl.cpp``
     - every pass of a lane lookup through the match stage with its lane, key and replay bit, read
       only while a case watches it, RTL builds only
   * - ``tb/top/observe_lanes.cpp``, ``tb/top/observe_lanes.vlt``
     - latency drops and descriptor stamps of the lanes, RTL builds only
   * - ``tb/top/cases.cpp``
     - the named cases
   * - ``tb/top/cases_preload.cpp``
     - the case over a preloaded table
   * - ``tb/top/backdoor_rtl.cpp``, ``tb/top/backdoor.vlt``
     - direct access to the filter blocks and the flow count, RTL builds only (``backdoor_none.cpp`` elsewhere)
   * - ``tb/top/selftest.cpp``
     - checks of the pin models that need no chip
   * - ``tb/top/chip_ports.py``
     - port-only ngauruhoe_chip, generated from the pin table, to build the harness before the RTL exists

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Offset
   * - core_clk
     - 75 MHz
     - ``--core-ppm``, default 0
   * - tx_clk
     - 125 MHz
     - ``--tx-ppm``, default 0
   * - sram_clk_int
     - 133.33 MHz
     - ``--sram-ppm``, default 0
   * - RXC of port n
     - 125 MHz
     - drawn from the seed within +/-80 ppm, or ``--rx-ppm n=PPM``, plus a sine drift of 20 ppm (``--drift``) with a period of 150 to 400 us

Each edge time is accumulated in double precision and rounded to the
picosecond, so an offset of 1 ppm is kept on average although one half period
moves by less than a picosecond. The receive clocks start at random phases.

A case can set its own clock offsets and drift before power-up (the
``configure`` entry of its ``Case``), and these then replace the options
above. The line-rate cases of `Lane rate and latency bound`_ do so. Between
rounds of traffic such a case stops every receive clock and starts it again 4
to 12 ns later, which gives each port a new phase against core_clk and tx_clk
without a short pulse and far below the RXC loss time.

Pin models
==========

RGMII PHY
---------

Towards the chip, the PHY model sends preamble (seven bytes), SFD, the frame
with its FCS and at least 12 idle bytes. RX_CTL carries RX_DV on the rising
edge of RXC and RX_DV XOR RX_ER on the falling edge. Idle cycles carry in-band
status 0xD (link up, 1000 Mb/s, full duplex), so a MAC that samples RXD without
RX_DV is caught. In a zero-delay simulation the data of the PHY-side delay is
modelled by changing RXD and RX_CTL together with RXC, which the chip's input
registers then capture as centred data.

A frame can carry RX_ER on a chosen byte, a bad FCS, any length (runts,
giants and 9,018-byte jumbo frames included), a longer gap, or a stop of RXC at
a chosen byte for a chosen time. While RXC is stopped the pin holds low, the
rest of the frame is discarded and the queue resumes with idle bytes.

From the chip, the model samples TX_CTL and TXD 2 ns after each TXC edge, as a
PHY with its own delay does. The transmit pins are judged from 0.1 us after
power-up, while the reset is still held. Before that they show the random
start values that Verilator gives every register, which an ECP5 never shows
because configuration sets each one. The model checks the following for every
port:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``txc_period``
     - every TXC period is the tx_clk period within 3 ps, unless TXC has stopped
   * - ``tx_alignment``
     - TX_CTL and TXD change only in the time step of a TXC edge
   * - ``tx_er_idle``
     - TX_ER is never asserted without TX_EN
   * - ``tx_preamble``
     - seven preamble bytes and the SFD
   * - ``tx_gap``
     - at least 12 idle bytes between frames

SRAM
----

The SRAM model registers address and controls at the rising edge of the SRAM
CLK pin, using the values the chip drove before that edge. Read data of an
address registered at edge k is driven after edge k+1 and is valid at edge k+2.
Write data for edge k is taken at edge k+2. CEN# high freezes the part, CE#
high deselects it, ADV/LD# high continues a linear burst on A[1:0], OE# gates
the outputs, and BW#[n] enables DQ[9n+8:9n]. Memory starts with random
contents.

The output timing is that of a 200 MHz part and is assumed. The simulation
has no I/O or board delay, while the capture cycle of the read data is chosen
for the delays of the hardware. The SRAM timing budget places the SRAM clock
edge 6.955 ns after the internal edge and adds 0.5 ns of board and about
0.94 ns of input buffer on the way back. In the simulation SRAM CLK rises
3.75 ns after the edge, so every change that the model makes on DQ is delayed
by a further 4.6 ns. Without this delay every record read returns the next
cycle's bus value.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - clock to output valid (tCO)
     - 3.0 ns
   * - output hold (tDOH)
     - 1.3 ns
   * - clock to low-Z (tCLZ)
     - 1.3 ns
   * - clock to high-Z (tCHZ)
     - 3.0 ns

Between tCLZ and tCO the model drives a random value, so a capture that comes
too early reads wrong data. A bus that nobody drives reads a fresh random value
every cycle.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``sram_contention``
     - the chip drives DQ in a cycle in which the SRAM drives read data
   * - ``sram_write_undriven``
     - a byte lane of a write is not driven at the edge that takes it. Within 100 ns after the end
       of a board reset, a PLL A unlock or a PLL B unlock, each of which resets sram_clk and stops
       the SRAM clock, the word is marked unwritten instead, because the stopped clock can leave a
       write between its address and its data
   * - ``sram_read_unwritten``
     - a read returns a byte lane that was never written, the two-state equivalent of reading X
   * - ``sram_reserved``
     - a write to words 4 to 7 of a slot

Contention is judged per cycle. Whether the turnaround inside a cycle is long
enough (tCHZ against the chip's output enable delay) is a matter for the SRAM
interface timing budget. An sram_clk reset may cut a write between its address
and its data. While PLL B is unlocked, such a byte lane is not flagged but is
marked unwritten, so a later read of it still fails ``sram_read_unwritten``.

Management SPI
--------------

The host runs mode 0 at 10 MHz, MSB first. CS# falls one SCK period before the
first rising edge, rises half a period after the last falling edge and stays
high for two periods. MISO is sampled just before each rising edge. Register
names and addresses come from ``tb/include/ngh_regs.h``. Every configuration
write that has a readable register is read back.

Scoreboard
==========

Every frame carries a 32-bit identifier after a two-byte marker in its payload.
A frame leaving the chip is found by its exact bytes, FCS included. Failing
that, it is found by its identifier, and the first differing byte is reported.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``out_unknown``
     - the frame was never sent into the chip
   * - ``out_content``
     - bytes differ from the frame sent
   * - ``out_port``
     - the frame left by a port other than the partner of its ingress port
   * - ``out_duplicate``
     - the frame left twice
   * - ``out_order``
     - a frame left before an earlier frame of its flow that must be forwarded, or after a later one
   * - ``out_bad_frame``
     - a frame that arrived bad left without TX_ER
   * - ``out_abort``, ``out_abort_fcs``, ``out_abort_bytes``
     - a frame with TX_ER arrived bad, has no valid FCS and matches the frame sent up to its end
   * - ``latency``
     - an established frame (V_FWD_HIT) leaves its first byte at most 2 us after its last byte arrived
       (``--latency-ns``)
   * - ``latency_drop_release``
     - in a case that allows it (``stalls``, ``release_line_rate``, ``release_same_hash``, ``flood_all_ports``,
       ``insert_rate``, the insert phase of ``preload_95``, ``cx_insert_visible``, ``cx_read_behind_write``), an
       established frame that was not sent was dropped at the latency
       limit, counted in DROP_LATENCY, at a moment when a released frame of its lane held the egress wire, from
       320 ns before its preamble (the fixed paths of the latency budget) to its last byte. The moment is read
       from the RTL (see `Fates that depend on timing`_), and every such frame must have exactly one drop
   * - ``latency_measured``
     - the latency was taken on every established frame of the line-rate traffic that was sent
   * - ``rate_offered``
     - each port received its line-rate frames at no less than the rate floor (``--rate-floor``, 1,487,946
       frames/s, which is 64-byte line rate at 125 MHz less 100 ppm)
   * - ``rate_forwarded``, ``rate_total``
     - each partner port, and the eight together, sent them at no less than the rate floor reduced by the
       latency bound over the span of the traffic
   * - ``rate_lost``
     - a port lost no line-rate frame, or no more than its clock surplus allows (see below)
   * - ``insert_count``, ``insert_rate``
     - INSERTS rose by at least 2,000 (100 without ``--full``) in the window and by at least 500,000 a second
       (``--insert-floor``)
   * - ``sram_budget``
     - reads, writes and turnaround cycles at the SRAM pins fill at most 70 % of its cycles in the window
       (``--sram-ceiling``)
   * - ``hold_limit``
     - every frame leaves its first byte at most HOLD_LIMIT (4,500 core cycles) and 1 us after its 64th byte arrived
   * - ``fate_forwarded``, ``fate_lost``
     - the frame was sent exactly when the model forwards it
   * - ``fate_cut_through``
     - a long frame marked by its case ended bad after cut-through had started, so it must leave with TX_ER
   * - ``fate_underrun``
     - a frame marked by its case stopped on the wire after cut-through had started, so it must leave cut
       short with TX_ER on its last byte alone
   * - ``counter``
     - each lane counter lies within the range that the frames give it
   * - ``engine_counter``
     - INSERTS, MOVES, RST_DELETES and FLOWS_IN_USE equal the model's figures, and in cases whose every lookup
       has a fate the model can place, LOOKUPS, HITS, MISSES, FALSE_POSITIVES, INSERT_FAILS and AGE_DELETES as well
   * - ``export_record``
     - the records read from EXPORT_DATA equal the model's export records as a multiset
   * - ``aging_now``
     - NOW equals the model's tick count after every tick the testbench gives

A flow for ordering is the ingress port and the normalized key, or the ingress
port alone for other traffic.

The latency check applies to frames whose model verdict is V_FWD_HIT. A case
can mark frames that may still find their flow pending in the chip, where the
model has already inserted it, and those frames are held only to the hold
limit. A disable of port n makes every unsent frame of lane n loose, because
the lane reset discards the store buffer. During a board reset or a PLL A
unlock, a frame that leaves short and unmarked is accepted when it is a prefix
of a loose frame of the partner port, since the reset cuts the transmission.
A preamble that the reset cuts before its SFD is accepted in the same window.

Counters are read after every frame has settled and after a 4 us wait for the
statistics scan. Each counter gets a range. A frame whose fate is certain
raises both ends of the range of its counter, and a frame that can take
several fates raises only the upper end of each. A bad frame may be counted in
DROP_BAD or under its verdict. TX_FRAMES and TX_ABORTS of port n count the
frames that lane n stored and sent out of port n XOR 1, as the lane document
states (see `Known failures`_ for the wording of the specification).
A frame that leaves with TX_ER on its last byte alone was cut short by a
transmit underrun, and it raises both ends of TX_UNDERRUNS of the port it left
by, or only the upper end if it is loose. A frame that ended bad carries TX_ER
on its four FCS bytes instead.

Fates that depend on timing
---------------------------

Some fates depend on timing that the model cannot see. A frame that arrived
within a reset window (from shortly before the reset to the end of recovery)
is loose: it may be forwarded or dropped, but if it is forwarded it must be
intact, on the partner port, not duplicated and in order. Under overload, a
frame with a forward verdict may be dropped at the latency or hold limit or for
lack of buffer. The latency bound is then checked on every frame that is sent,
and the drop counters must cover every frame that was not sent. A port that
stores frames released by inserts while it receives at line rate is judged as
overload, because a released frame takes wire time that the egress never wins
back. A delete and a move of one flow may pass the match stage in either
order, and the model inserts at the end status without the classifier's delay,
so in the race cases MOVES may differ from the model's by one for each round,
and each round makes at most one move.

Whether a miss finds room in the pending table, the attachment table and its
port's share depends on timing as well, because the chip keeps an entry until
its insert is visible and an attachment until the release has answered its
frame, while the model inserts at the end status. A case that calls
``set_room_from_chip(true)``, or any case run with ``--room-from-chip``, makes
these fates predicted instead of loose. The harness then reads the match
stage of the RTL build before every rising core_clk edge through the signals
that ``tb/top/observe.vlt`` makes public: the decision strobe and its context,
the key of the lookup that entered the match stage with its context, and the
room of the pending table, the attachment table and the shares. A lookup is
decided in the cycle before the strobe names its context, and it belongs to
the oldest undecided frame of that lane with the same key. A lane's newer
lookup can be decided before its older one, so the frame just ahead of the
decided one stays undecided, and only frames further ahead are taken as never
having reached the engine. A frame whose lookup would attach or make an entry
(``FlowEngine::needs_room``) is held back at the pins and given to the model
at that decision, with the room of that cycle, and its end status follows it.
Other lookups still enter the model at the pins. A frame held back whose
lookup the chip never decided has no fate and fails the case, unless its port
is judged as overload. The netlist and port-only builds cannot see the match
stage, and a case that asks for the room there fails on ``room_from_chip``.

The drop of an established frame at the latency limit is not seen at the pins
either, and since a frame can be dropped while it is still being received, its
moment is not bounded by the frame's own last byte. A case that calls
``set_release_drops(true)`` therefore reads each lane's egress before every
rising core_clk edge, through ``tb/top/observe_lanes.vlt``: the cycle in which the ring
applies a latency drop (eev_done and eev_ok with kind EEV_LATENCY), and the
descriptor, whose 64th-byte stamp was written in a cycle that raised stamp_we
with open_idx. The frame is the one of that lane whose 64th byte (or last
byte, if shorter) came in last before that stamp, which is unambiguous
because frames of one port are at least 672 ns apart. A drop that matches no
frame, a dropped frame that was sent or dropped twice, and a frame that was
not sent without a drop each fail ``latency_drop_release``. A sent frame
marked as possibly released counts as a released frame for this check, because
the chip may have released it where the model found its flow.

The netlist and port-only builds cannot see the egress. With
``--drops-to DIR`` the RTL build writes the drops of such a case to
``DIR/<case>.drops``, headed by the case, the seed, the run length and the start, and with
``--drops-from DIR`` another build hands each of them to the scoreboard at the
core_clk edge at which the RTL saw it. Every check above then runs on that
build's own pins and counters, and only the moment of each drop is taken from
the RTL, so a build that drops the same frames a few cycles apart still passes.
A record for another case, seed or length, or a line that is not a drop, fails
``latency_drop_release``, and a case without a record fails that check as before.

With the flooded SYNs of ``new_flow_flood`` judged instead of loose, the case
failed on 75 checks (``fate_lost`` and a drain time-out) with the room from
the model's own counts and passed with ``--room-from-chip``, seed 1, on
commit dd55def with that one line of the case changed. The committed case
keeps them loose.

Rates
-----

A rate runs from the first to the last frame on a wire, taken at the end of
each frame coming in and at the start of each frame going out, as (frames - 1)
over the span. The receive side is exact, because the PHY model sends back to
back. A frame may leave up to the latency bound after it arrived, so the
forwarded rate is held to the floor multiplied by one less the bound over the
span, which is 1,487,651 frames/s for 10 ms. The total is the sum of the eight
ports.

A receive clock faster than tx_clk brings a surplus frame now and then, which
the egress drops at the latency limit once its backlog reaches it. Such a port
is judged as overload, and it may lose its surplus over the run (frames times
the largest difference in ppm, rounded up) and one frame more. Every other
port must lose none.

SRAM load is taken between two marks away from the start and the end of the
traffic. A cycle is busy when the part registers a read or a write, or when it
is the idle cycle of a read-to-write or write-to-read turnaround.

Aging and export
----------------

The testbench gives the chip one aging tick at a time. It writes TICK_DIV with
3,000, which is below the running count, so the divider wraps at once, and
then writes 0xFFFFFFFF before the short period can end. The model takes the
tick and runs its whole sweep at the moment of the first write. Ticks are at
least 45 us apart, so the count always exceeds 3,000 when the next one is
given. Without traffic the sweep reads one bucket in about four core cycles
(the age check of bucket 637 was read 34.3 us after its tick), so it takes
about 0.88 ms, and the testbench waits 1 ms after a tick (``--sweep-us``).
Under line-rate traffic the sweep takes longer, and ``export_loss`` waits for
AGE_DELETES instead. The cases keep traffic away from flows whose age is at
its timeout while a sweep runs, except where the race is the point of the
case.

The model keeps every export record. Records read from EXPORT_DATA are
compared with it as a multiset of reason, key and state. last_seen is compared
for aged records only, because an RST export carries the image that its lookup
read.

Preloaded table
---------------

Filling the table to 95 % load (62,259 flows) through frames would take about
0.12 s of simulated time at 500,000 inserts a second, so ``preload_95`` loads
it directly once the filter clear has ended. The model places the flows with
its own insert, path search and moves, and the testbench copies the result
into the chip:

- each slot's fingerprint into the filter blocks,
- words 0 to 3 of each occupied slot into the SRAM model, in the record layout
  of the model,
- the flow count of ``match_stage`` that FLOWS_IN_USE reads.

In simulation the filter is not built from DP16KD cells. ``filter_array``
declares one behavioural array (``block``) of 16,384 bits per fingerprint bit
and slot position, indexed by bucket, and synthesis maps the 48 arrays onto
block RAM. Bit b of the fingerprint in position p of bucket k is therefore
element k of array ``g_position[p].g_bit[b]``. ``tb/top/backdoor.vlt`` makes
these arrays and the flow count writable from the harness (``public_flat_rw``),
and ``tb/top/backdoor_pipe.vlt`` does the same for the pipelined engine, whose
flow count is ``flows`` of ``match_loop``. Only ``tb-build`` and ``tb-coverage``
read these files, beside the observe files, and compile ``backdoor_rtl.cpp``. The netlist and port-only builds compile
``backdoor_none.cpp`` instead, so a case that needs the backdoor fails there
on ``backdoor``. No RTL is changed.

The chip fills its hash tables from HASH_SEED at the filter clear. No case
writes HASH_SEED, so the chip and the model both hash with its reset value,
and the load is written after STATUS.FILTER_READY, when the clear can no
longer overwrite it. The load counts as good only after the checks below, each
seen to fail on a planted fault (see the full-length run record).

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``table_image``
     - every flow of the model is in the chip exactly once, in one of its two buckets, with its fingerprint in
       the filter blocks and its record in words 0 to 3 of the SRAM model, and no other slot holds a
       fingerprint. After the load every flow must also be in the model's own slot.
   * - ``backdoor``
     - FLOWS_IN_USE, read over SPI, equals the model's count after the load, and every one of 512 lookups
       of preloaded flows (4,096 with ``--full``) hits, counted by HITS over SPI

In the one-cycle build the placement at the end of the case may differ from
the model's. The chip inserts after its classification and the maintenance
queue, several microseconds after the frame's end where the model inserts,
and at 95 % load an insert whose path search runs after a later delete can
find another path. Where a flow ended in another slot, MOVES, INSERT_FAILS
and FALSE_POSITIVES are printed beside the model's figures, and INSERTS,
RST_DELETES, LOOKUPS, HITS, MISSES, AGE_DELETES and FLOWS_IN_USE, which do not
depend on placement, must still equal the model's. Otherwise every engine
counter must. In the pipelined build the model follows the engine's placement
(see Placement under Pipelined engine), so every flow must be in the model's
slot at the end and every engine counter must equal the model's.

Cases
=====

Each case starts from a fresh chip: clocks running, PLLs locked after 0.2 us,
board reset released at 1 us, the ID register read, and STATUS.FILTER_READY
polled until set. The registers keep their reset values unless the case
changes them, and the model mirrors every value written.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Covers
   * - ``line_rate_short``
     - 64-byte frames back to back on all eight ports over 24 established UDP and TCP flows, 150 a port
       (15,000, or 10.08 ms, with ``--full``), rates, latency and SRAM load measured
     - line rate, drifting receive clocks
   * - ``mixed``
     - sizes from 64 to 1,518 bytes, TCP, UDP with a VLAN tag, ICMP echo and others, IPv4 options, fragments, other traffic of nine kinds, one frame too short for its key, judged as overload because ICMP errors open new flows at line rate
     - key extraction, other-traffic defaults, malformed frames
   * - ``key_before_fcs``
     - 17 frames from the inside ports, each of a new flow with IPv4 options, cut to 64 to 68 bytes. In
       12 the key would need an FCS byte: a SYN with IHL 9 (its flags in each of the four FCS bytes in
       turn), with IHL 10 in 68 bytes and tagged with IHL 8, UDP with IHL 11 (the outside port) and an
       ICMP echo with IHL 11 (the identifier). In the other 5 the last key byte is the byte before the FCS.
       LOOKUPS, MISSES and INSERTS must equal the model's
     - no FCS byte is a key byte, such frames are malformed and send no lookup
   * - ``other_long_options``
     - GRE with IHL 12 and with IHL 15, UDP with MF set and IHL 15 (64 bytes each) and TCP with fragment
       offset 1 and IHL 13 (68 bytes), each on both ports of its own pair. The NOP options reach the FCS or
       run past the end of the frame. With OTHER_PERMIT clear every port's DROP_OTHER and RX_FRAMES must
       rise by one and RX_MALFORMED, TX_FRAMES, DROP_DENY, DROP_BUFFER and DROP_BAD must not, and no frame
       may leave. With both zones permitted the eight frames must leave unchanged by the partner ports and
       TX_FRAMES must rise by one in place of DROP_OTHER. These figures are read over SPI and checked by the
       case itself, so a rule that the model shares with the lane cannot hide a fault
     - other traffic is decided at the IPv4 protocol byte, whatever its options
   * - ``stalls``
     - random idle gaps, RXC paused for 3 us between frames, new flows whose frames are held, the room of
       their misses taken from the chip. Every established frame sent must meet 2 us, and every one dropped
       must pass ``latency_drop_release``
     - stalls below the RXC loss time, latency drops behind released frames
   * - ``release_line_rate``
     - one inside port receives 64-byte frames back to back with its receive clock 50 ppm below tx_clk, a
       1,000-byte and then a 64-byte released frame in each run of 130 frames (2 runs, 10 with ``--full``),
       checked as ``stalls`` is
     - a released frame must leave before the hold limit while its port receives back to back
   * - ``release_same_hash``
     - the same port, a 1,000-byte released frame on the wire while a 64-byte frame of a new flow and then an
       established frame of another flow with the same 6-bit lane flow hash come in, checked as ``stalls`` is
     - an established frame that waits behind a released frame of its flow hash keeps the 2 us bound
   * - ``bad_fcs``, ``rx_er``, ``runts``, ``giants``
     - the fault on every third frame, on established and new flows, one inside port in turn opening a new flow every fourth round (below the classifier's rate), inside ports judged as overload
     - receive errors and their counters
   * - ``cut_through_bad_fcs``
     - 1,518-byte frames of an established flow with a bad FCS, and with RX_ER at byte 1,200
     - bad end of a cut-through frame
   * - ``event_bad_fcs``, ``event_jumbo``
     - RST, FIN, SYN and the first frame of a new flow, each on a bad-FCS or 9,018-byte frame, then good frames of the same flows
     - bad frames must not change the flow table
   * - ``move_same_position``
     - fills a bucket and the newcomer's alternate bucket, so the insert moves the flow at position 0 to position 0 of its alternate bucket while that flow is looked up back to back from both of its ports
     - a move cannot swap fingerprints in one cycle
   * - ``delete_races_move``
     - the same setup with TCP, a RST of the flow to be moved sent 2.25 us after the newcomer's SYN, where its lookup meets the move, and up to 0.6 us either side of it (0.3 us before it and at it in the smoke run), then frames of the deleted flow
     - a delete racing a move, in either order
   * - ``shared_fingerprint``
     - two flows with the same bucket and fingerprint, the first moved by an insert while both are looked up back to back
     - retry after a false-positive match
   * - ``rxc_stop_partner``
     - RXC stopped for 15 us inside a frame while the partner port still sends two stored 1,518-byte frames
     - receive clock loss must not cut stored frames
   * - ``deny_then_inside``
     - UDP and TCP flows denied from the outside, then opened from the inside and answered
     - a deny record opened from the other side
   * - ``disable_fin_hold``
     - port disabled while it receives a 1,518-byte FIN, the partner sending on the same flow
     - FIN hold released by the epoch change
   * - ``long_fin_other_direction``
     - a 1,518-byte FIN with 20 frames of the other direction in flight
     - frames of a held slot get their verdicts at once
   * - ``release_order``
     - a new flow's frames among established traffic on one port
     - a released frame leaves before a later established frame of its flow
   * - ``rx_fifo_stale``
     - receive FIFO reset by RXC loss and by port disable inside a 1,518-byte frame, then frames of the same flow
     - no stale words after a receive FIFO reset, and the frame cut through before RXC stops leaves by a
       transmit underrun counted in TX_UNDERRUNS
   * - ``reset_core``
     - board reset for 1 us during traffic on all ports, an SPI read started at release, relearning, counters from a new baseline
     - core_clk reset alone
   * - ``reset_tx``
     - PLL A unlock for 1 us during traffic
     - tx_clk reset (with core_clk, see below)
   * - ``reset_sram``
     - PLL B unlock for 2 us during traffic on all ports, then relearning 125 us after the filter is ready
     - sram_clk reset takeover
   * - ``reset_rx``
     - RXC stopped for 14 us on one port during traffic, 200 frames queued behind it (every port with ``--full``)
     - rx_clk reset alone, rejoin within 1 ms
   * - ``reset_lane``
     - port disabled and enabled during traffic, 20 frames queued behind it
     - lane reset alone
   * - ``reset_spi``
     - board reset inside an SPI transfer whose tail would write OTHER_PERMIT if decoded, then other traffic and new flows
     - SPI transfer straddling a reset
   * - ``aging``
     - timeouts of one and two ticks, new, deny, closing and established flows of every protocol, two ticks with
       half the established flows refreshed between them, export records read back, then frames of every flow
     - aging per state, export records, EXPORT_LOST without loss
   * - ``export_loss``
     - 300 unestablished flows (700 with ``--full``) aged in one sweep while 64-byte frames of established flows
       run at line rate on every port and the host reads EXPORT_DATA as fast as the SPI allows
     - export is best effort, EXPORT_LOST, lookups never stall (review finding 4)
   * - ``export_back_to_back``
     - 12 rounds, each with an RST from the inside ports of two established TCP flows on two pairs, the
       second sent 0 to 11 half core cycles after the first. The case prints how far apart the two
       frames ended and fails its setup beyond 13 half cycles. The host reads nothing until the end
     - RST_DELETES 24, 24 records waiting and equal to the model's, EXPORT_LOST 0, because the FIFO
       takes every record while it holds fewer than 204
   * - ``new_flow_flood``
     - UNEST_CAP of 64, 400 SYNs of fresh flows back to back on port 0 (2,000 with ``--full``), established traffic
       at line rate on the seven other ports and a new flow on every inside port every 40 frames
     - a flood fills only its own port's share, the other ports keep their rate and still insert (review finding 10)
   * - ``flood_all_ports``
     - both directions permitted, two UDP flows a pair opened first, then 64-byte frames with a 16-byte gap on
       all eight ports, 600 frames a port with a TCP SYN of a new flow in every 10th frame and 300 with one in
       every 4th frame sent twice (5,000 and 3,000 with ``--full``). Established frames are judged exactly,
       and every one dropped must pass ``latency_drop_release``. Flood frames are loose, take the room of their
       misses from the chip, and the second SYN of a flow may be released with the first. Every unsent one must
       show in DROP_CAP of its port, DROP_BUFFER must not rise, and INSERTS plus INSERT_FAILS must equal the
       flood flows with a frame sent, counted once every flood frame has its verdict and every one forwarded
       has left (within 200 us of the drain)
     - new-flow floods on every port do not hold back established traffic (review finding 25)
   * - ``insert_rate``
     - 64-byte frames with a 16-byte gap (95 % of line rate) on all eight ports, every 20th frame the first of a
       new UDP flow (568,000 a second), 600 frames a port (8,000 with ``--full``), both directions permitted,
       INSERTS read over SPI at both ends of a window. Every established frame dropped must pass
       ``latency_drop_release``
     - 500,000 inserts a second, SRAM load, latency drops behind released frames
   * - ``preload_95``
     - the table preloaded to 95 % load and checked, then 64-byte frames back to back on all eight ports,
       each of a preloaded flow drawn at random (150 a port, 15,000 or 10.08 ms with ``--full``), then 400
       frames a port (8,000) at 95 % of line rate in which every 20 frames each port sends one RST of a
       preloaded flow and, 4.2 to 9.1 us later, the first frame of a new UDP flow (568,000 inserts and as
       many deletes a second). Rule 0 permits everything, so that a classification takes a few cycles.
       Rates, latency, SRAM load, inserts and moves are measured, and the table is compared with the
       model's at the end. Every established frame dropped in the insert phase must pass
       ``latency_drop_release``
     - line rate and insert rate at 95 % load, moves by the path search (review finding 7)
   * - ``classifier_rules``
     - six rules written over SPI and read back in the inactive copy, one of them invalid, probes for every rule
       and for the defaults, then a second copy that permits DNS, HITS of every rule
     - rule matching, both copies, commit, hit counters
   * - ``cx_lookup_move`` to ``cx_read_behind_write``
     - the nine cases of ``tests/cases/protocol_counterexamples.md``, see below
     - the protocol models' counterexamples
   * - ``lane_rate_rx_fast``
     - one established UDP flow a pair, then 100 64-byte frames back to back on every port, in 8 rounds (32
       with ``--full``) with new receive phases each. Every RXC at +100 ppm, and core_clk, tx_clk and
       sram_clk at -100 ppm. A round may lose one frame in all
     - line rate in the clock corner that has a surplus frame
   * - ``lane_rate_tx_fast``
     - the same with every RXC at -100 ppm and the reference at +100 ppm. No frame may be lost
     - line rate when tx_clk is the faster clock
   * - ``lane_rate_new_flows``
     - nominal clocks, one established UDP flow a pair, 150 64-byte frames back to back on every port (100.8
       us) in 8 rounds (32 with ``--full``), every twelfth frame of an inside port the first frame of a new
       flow (500,000 a second in all). An outside port must lose no frame, and an inside port's established
       frames are checked as in ``stalls``
     - line rate with inserts, latency drops only behind released frames
   * - ``lane_rate_false_positive``
     - nominal clocks, a flow at position 1 of its primary bucket behind an older flow with the same bucket
       and fingerprint, then 150 64-byte frames of it back to back on its inside port. FALSE_POSITIVES must
       rise by one for each frame that reached the engine, and no frame may be lost
     - line rate on a lane whose every lookup goes round
   * - ``latency_limit_step``
     - nominal clocks, a lone 64-byte frame of an established flow on an idle card, repeated with
       LATENCY_LIMIT lowered by one cycle from its default until the frame is dropped. Each kept frame must
       leave within LATENCY_LIMIT + 24 core cycles, and DROP_LATENCY must rise by exactly one
     - the fixed receive and transmit paths of the latency budget
   * - ``cadence_event_rate``
     - every port at 64-byte line rate, each frame the first from the answering side of its own
       unestablished UDP flow, so that every lookup takes a hold until its end status. Every frame must be
       forwarded and every flow must become established
     - a lane's holds at line rate
   * - ``cadence_event_false_positive``
     - the same with every flow at position 1 behind another flow of its bucket and fingerprint, in rounds
       with new receive phases, each ending with one frame of an established flow on every port that must be
       forwarded
     - two holds of one lane at once, the in-flight room and the end statuses that free it
   * - ``cadence_fin_rst_order``
     - port 1 sends the SYN of a new flow whose bucket and fingerprint equal those of a flow that port 0
       opened shortly before, then a FIN and an RST of an established flow from its answering side, with
       port 0's SYN swept across the RST. The RST must export the flow in FIN_ANSWER
     - a lane's state changes of one flow in frame order behind an older lookup that goes round
   * - ``lookup_meets_move_commit``, ``rst_meets_move_commit``
     - the first answer of an unestablished UDP flow, or the RST of an established TCP flow, swept across the
       move that a newcomer's insert makes of that flow, a fresh flow for every offset (see `Meetings with a
       move`_)
     - a lookup and a delete against a move
   * - ``flush_pending_frame``
     - CONTROL.FLUSH while the first frame of a new flow waits for the classifier, then 200 64-byte frames
       back to back on the same port
     - a FLUSH during traffic
   * - ``cadence_event_rate``
     - nominal clocks, 48 one-way UDP flows a port opened from the partner port, then the first frame from
       the answering side of each, 64-byte frames back to back on all eight ports, so every lookup is a state
       event
     - line rate when every frame holds its slot until its end status
   * - ``cadence_event_false_positive``
     - as ``cadence_event_rate`` with every watched flow at position 1 behind a flow of the same bucket and
       fingerprint, 24 frames a port in 8 rounds (24 with ``--full``) from fresh receive phases. The burst is
       loose, and one frame of an established flow on every port after each round must be forwarded
     - two undecided lookups a lane, each taking a hold
   * - ``cadence_fin_rst_order``
     - port 1 sends the SYN of a new flow whose bucket and fingerprint equal those of a flow that port 0
       opened 0 to 570 ns before, then a FIN and an RST of an established flow from its answering side, 20
       trials (60 with ``--full``). Port 1 is judged as overload, and the export records must equal the model's
     - a state change that goes round behind the lane's older lookup, and the RST behind it
   * - ``cadence_fin_partner_rst``
     - as ``cadence_fin_rst_order`` with the SYN 200 ns after port 0's and the RST sent from port 0, 1.35 to
       3.25 us after the SYN
     - the same state change against an RST of the partner port
   * - ``cadence_fin_meets_answer``
     - port 0 opens a TCP flow with a SYN. Port 1 sends the SYN of a new flow whose bucket and fingerprint
       equal those of a flow that port 0 opened 200 ns before, then the SYN-ACK of the watched flow, and
       port 0 sends a FIN of it 0.7 us after port 1's SYN plus 100 ns a trial, 20 trials (60 with
       ``--full``). An RST from port 0 on an idle card exports each watched flow, and the records must
       equal the model's. Port 1's end statuses follow its colliding SYN's decision, so the SYN-ACK's change
       is pending until after the later of the SYN-ACK's lookup and the SYN's last pass. A FIN that passes
       the match stage more than 600 ns after that must leave the flow in FIN_OPENER (row EST, FIN from the
       opener, after row NEW, any frame from the answerer). The case reads every pass of the match stage, and
       with the one-cycle engine fails unless at least one FIN passed while the change was pending
     - an opener's FIN that meets the answerer's pending change from NEW to EST
   * - ``cadence_partner_wait``
     - one-way flows are opened for ports 0, 2 and 3. In each of 3 trials (8 with ``--full``) ports 2 to 7
       fill their pending shares with new UDP flows and port 0 its share with SYNs, the last of which
       collides with a SYN from port 1. Port 1 then sends a FIN of an established flow, port 0 a FIN of the
       same flow 1.5 us later, and ports 0, 2 and 3 the first answering frames of 16 one-way flows each.
       Every frame must get the model's fate, and the exports and counters must equal the model's
     - a lane's later state changes of other flows behind a change that meets the partner's hold
   * - ``cadence_rst_long_fin``
     - port 0 sends a 1,518-byte FIN of an established TCP flow, port 1 an RST of it 1.5 to 2.7 us later and
       then 16 64-byte frames of an established UDP flow back to back, 4 rounds (12 with ``--full``)
     - a long FIN of one direction does not stall the other direction's other flows
   * - ``cadence_rst_long_fin``
     - The frames of the UDP flow after the RST are not forwarded in round 0 (seeds 1 and 2, commit 8a72ea7).
       Main forwards all 92 frames, at worst 855 ns after their last byte.
     - The RST's delete goes round behind the FIN's hold, and while it does, match_stage's older_reset
       sends every later lookup of port 1 round, whatever its flow, for the rest of the FIN frame.
   * - ``cadence_fin_partner_rst``
     - 8 of 20 RST exports carry EST where the model has FIN_ANSWER with the one-cycle engine (seed 1).
       The pipelined engine exports FIN_ANSWER in every trial.
     - The FIN is answered ahead of the lane's older SYN, and its state change goes round. The partner
       port's RST, which passed the match stage later, is not held back by the lane order of port 1, takes
       the hold and deletes the flow first.

In every reset case the traffic runs at line rate through the reset, so the
first accesses after the reset ends come from frames that are already queued.
Only the frames of the port whose domain was reset are loose in ``reset_rx``
and ``reset_lane``. Every other port must lose nothing.

Protocol counterexamples
------------------------

The pins give no view of the engine's grant and match cycles, so each
counterexample is placed from what the pins do show. The age check of a slot
reads the record, and a first tick without traffic whose sweep leaves the
watched flow alive measures the time from the tick to that read. The second
tick then expires the flow, and the frame that must meet the age check is sent
so that its lookup (0.8 us after the frame starts) or its insert (1.5 us after
the frame ends) falls on the measured time. Races with moves are placed by the
offset between the stream of lookups and the newcomer's first frame. With
``--full`` every such case repeats over a range of offsets. Whether a given
offset hit the window of a few cycles is not observed.

.. list-table::
   :header-rows: 1

   * - Case
     - Placement
     - Checks beyond the scoreboard
   * - ``cx_lookup_move``
     - 80 lookups of the moving flow from both ports, the newcomer 2 and 4 us after the first (1 to 8 us with
       ``--full``)
     - every lookup hits, LOOKUPS, HITS and MISSES equal the model, one move
   * - ``cx_age_races_move``
     - victim unestablished at position 0 with its alternate bucket later in sweep order, the newcomer's insert
       on the measured age check of the victim's bucket
     - victim exported once as aged, a later ACK gets V_DROP_NOSTATE and a SYN inserts it again, at most one move a round
   * - ``cx_epoch_hold``
     - a 1,518-byte ACK from the answerer holds the slot, the port is disabled 2 us into it, then ACK and RST from
       the opener
     - the RST deletes the flow, its export, the same key inserted again from the other side
   * - ``cx_rst_waits_age``
     - an established TCP flow expires at the second tick, its RST looked up at the measured age check, a SYN from
       the outside 1.5 us later
     - the first record exported exactly once (aged or RST) and the one opened again from the outside as often as in the model, AGE_DELETES + RST_DELETES, the new flow has opener 1 and is answered
   * - ``cx_lane_order``
     - the flow sits behind a flow with the same fingerprint whose 1,518-byte state event holds its slot, eight
       pairs of back-to-back frames during the hold
     - order within the flow, every frame hits within 2 us
   * - ``cx_retry_old_image``
     - (a) one lookup of the victim, behind its false positive, at the measured age check, (b) 60 lookups while the
       flow moves from the alternate bucket next to its false positive
     - (a) exported at most once, INSERTS and AGE_DELETES within one, FLOWS_IN_USE exact, (b) one move
   * - ``cx_move_fp_order``
     - as ``cx_lookup_move`` with two entries in the alternate bucket, so the move goes to position 2
     - every lookup hits, one move
   * - ``cx_insert_visible``
     - a new flow from both ports 300 ns apart, then 40 frames from both ports at a growing offset
     - one insert, all frames forwarded in order
   * - ``cx_read_behind_write``
     - fresh flows looked up from both ports 700 ns after their first frame, with line-rate traffic keeping the SRAM
       queue busy, then every flow aged out
     - the export records carry both sides' updates (state, opener, last_seen)

Lane rate and latency bound
---------------------------

The four ``lane_rate_*`` cases and ``latency_limit_step`` hold the chip to the
specification's Clock tolerance, Latency and Latency behind a released frame.
Each sets its clocks before power-up, so ``--rx-ppm``, ``--tx-ppm``,
``--core-ppm``, ``--sram-ppm`` and ``--drift`` have no effect on them. core_clk,
tx_clk and sram_clk always take the same offset, since all three come from
the reference.

A receive clock 100 ppm fast against a tx_clk 100 ppm slow brings 0.02
surplus frames in a run of 100 frames a port, so ``lane_rate_rx_fast`` allows
one lost frame in a round of 800, and ``lane_rate_tx_fast`` none. A frame
counts as lost when it did not leave or left with TX_ER. Every port of
``lane_rate_rx_fast`` is judged as overload, so that the drop counters cover
the frame that may be lost, and the count of a round is checked by
``rate_lost``. The rounds differ only in the phases of the receive clocks,
which come from the seed. In ``lane_rate_new_flows`` the outside lanes store
no released frame, so ``rate_lost`` allows them no loss at all, while a drop
on an inside lane must pass ``latency_drop_release``.

``latency_limit_step`` measures each kept frame from the last FCS nibble on
RXD to the first destination address nibble on TXD. The PHY model ends a
frame at the RXC edge that carries the low nibble of its last byte, 4 ns
before the last nibble, and the sink stamps a frame 6 ns after the TXC edge of
its first preamble nibble, 58 ns before the first destination address nibble.
The bound is LATENCY_LIMIT + 24 core cycles (2 us at the default of 126).
The case stops at the first limit at which the frame is dropped, so the step
above it is the one at which the frame was just kept.

No separate scoreboard check of the 2 us bound was added. The ``latency``
check already holds every frame with V_FWD_HIT that is sent in any case to
``--latency-ns`` (2 us), from the RXC edge of its last byte to the end of its
first destination address byte out, which is 10 ns longer than the nibble
figure above, so the check is slightly stricter than the rule. Released
frames and loose frames are exempt from it.

Meetings with a move
--------------------

``lookup_meets_move_commit`` and ``rst_meets_move_commit`` place the frame of
a moving flow against the move itself. Every round has its own moving flow at
position 0 of a full bucket, with an empty alternate bucket, and its own
newcomer, whose primary bucket is that full bucket and whose alternate bucket
is full as well. The newcomer's path search therefore visits the moving flow
first and moves it to position 0 of its alternate bucket. The moving flows are
inserted by their own frames, so that their records and the unestablished
counts are the chip's own. The other entries of the full buckets are placed by
the model and written through the backdoor (see `Preloaded table`_), once the
chip's filter and records have been found equal to the model's. Filling the
buckets with frames would take about 0.5 ms of simulated time a round.

The first round sends the moving flow's frame after the move and measures the
time from the end of the newcomer's first frame to the move's copy, which is
the first write of the destination slot at the SRAM pins. Each later round
ends the frame a set time before the copy that this predicts, from 400 ns to
0 in steps of 4 ns for the answer and 8 ns for the RST (half as much with
``--full``). The time is taken again from the copy that the round shows, and
the case prints the range covered, the largest difference from the set time
and the times of the rounds that failed. With seed 1 on commits 61a52a5,
cdede4a and bd0ae58 the pipelined engine passes every round of both cases. On
bd0ae58 the answer rounds ended 3 to 403 ns before the copy, at most 23 ns
from their set times, and the RST rounds 25 to 429 ns before it, at most 30
ns from theirs.

Whichever of the frame and the move passes the match stage first, the outcome
is the same. After every round the fingerprints of both buckets of the moving
flow, and words 0 to 3 of every occupied slot in them, must equal the model's
(``meeting_record``).

.. list-table::
   :header-rows: 1

   * - Case
     - Moving flow and frame
     - Further checks
   * - ``lookup_meets_move_commit``
     - UDP flow opened from the inside alone, so it is NEW, then its first answer from the outside. A tick is given
       before the fillers are written, so the answer refreshes last_seen to a later tick than the insert.
     - the model holds the flow EST with the current tick at the destination, engine counters and lookup
       counters equal the model's
   * - ``rst_meets_move_commit``
     - established TCP flow, then an RST from the inside and an ACK from the outside
     - the ACK is not sent (``meeting_delete``), every moving flow is exported exactly once, the export records
       equal the model's, MOVES may be one a round below the model's

FLUSH with a pending frame
--------------------------

``flush_pending_frame`` opens a UDP flow on port 0, measures an SPI write
transfer and then starts the write of CONTROL.FLUSH so that it completes about
0.7 us after the first frame of a new UDP flow on port 0 has ended. An insert
is made visible about 5 us after its miss, so the frame is still attached to
its pending entry when the flush takes effect. The frame must not be sent, and
RESET_DROPS and DROP_RESET of port 0 must each rise by one (``flush_drop``).
STATUS is polled until FILTER_READY is set again, and neither
STATUS.SRAM_RESET nor IRQ_STATUS.SRAM_RESET may be seen, because both belong to
the sram_clk reset (``flush_status``). The flush empties the table, so the flow
is learned again before 200 64-byte frames follow back to back on port 0.
Frames that hit behind its released frames could otherwise pass the latency
limit. All 200 must be sent and DROP_BUFFER must not rise (``flush_traffic``).

The one-cycle build's model inserts at the end status, so the pending frame is
loose there and only these checks judge it, and the model is flushed when the
write completes. In the pipelined build the observer flushes the model at the
engine's flush, and the model's V_DROP_RST for the frame must come from the
engine. ``flush_status`` was seen to fail once, on a copy of the case that
unlocks PLL B for 2 us after the FLUSH write, which was not committed.

A FLUSH with no command outstanding must leave the SRAM idle. The pins show a
stray command only when it reaches them before the sram_clk side enters reset,
so the sram_ctrl unit testbench (make engine-units-sram) flushes with its
command FIFO drained at eight pointer values and fails on any issue before the
next command.

Pipelined engine
================

The chip uses the pipelined engine. ``make tb-smoke`` builds the harness in
``build/tb_pipe`` with PIPELINED_ENGINE defined, so that ngauruhoe_chip
instantiates flow_engine_pipe, and ``make tb-smoke ENGINE=onecycle`` builds it in
``build/tb`` with flow_engine. The cases, pin models and scoreboard
are unchanged, and so is every check at the pins. What changes is the way the
model is driven.

Match order
-----------

The model's FlowEngine runs with ``EngineConfig::pipelined``. It no longer
takes a lookup when the key crosses the pins and an end status when the frame
ends. ``tb/top/observe_pipe.cpp`` reads the engine before every rising
core_clk edge, through the signals that ``tb/top/observe_pipe.vlt`` makes
public, and gives the model every call in the engine's match order, as the
engine's own testbench does (the engine document, section Pipelined engine).
A lane lookup arrives at M1, ORDER_LOOKUP decides it with the room of the next
order_room record, ORDER_END applies the end status, ORDER_VISIBLE and EV_CLOSED
resolve and close an insert, ORDER_COMMIT moves or ages a flow, ORDER_EPOCH resets the
lane once the new-flow unit has taken its EV_EPOCH, an offer taken by
maintenance reserves its key, and takeover_start resets the SRAM side. Each
verdict that the engine sends to a lane is queued behind the order records and
compared with the model's.

The model abandons a pending entry only when the engine does. The new-flow unit
chooses an abandon only while no miss of the entry is on its way from N1 to N3,
keeps a miss pushed in the cycle of the choice off the entry and shows the
abandon in release_go in the next cycle. The observer therefore reads release_go's abandons (valid, not visible, code
V_DROP_ABANDON), takes the key from the pending entry's fields and gives the
model abandon(key) between the order records of the cycle before the choice and
those of the choice. Every record is held eight cycles before it is applied, so
that an abandon still finds its place, and ``abandon_order`` fails if the
records of the choice were applied already. A bad end status reaches the model
at its ORDER_END, and the model refuses an abandon of an entry with a frame that
has not ended bad. The end of a sweep is queued in the same way, and a tick that
comes before it is applied applies the records up to it first.

The scoreboard still needs the frame of each lookup. A lane's tag is the index
of the frame's descriptor, which the lane stamps at the 64th byte (stamp_we
with open_idx, or at the end of a shorter frame). A lookup at M1 waits until
its descriptor has a stamp newer than the lane's previous lookup, and belongs
to the last frame of that port with the same key whose key and the four bytes
after it crossed the pins before the stamp. Frames that the lane lost before
the engine, such as those of a port that has not yet rejoined, are passed over
this way, and they keep no fate. In the smoke run on commit 908d171 every stamp
came before its lookup reached M1, at most 317 ns after the four bytes behind
the key, except in reset_lane (1,095 ns) and in mixed, where a frame whose IPv4
options carry its key past the 64th byte is stamped before its key arrives.
The key of the next frame of a port comes at least 592 ns after the 64th byte
of the one before.

Every frame is keyed from its bytes ahead of the FCS, runts included, as the
model parses it. A lookup that the lane makes from a key running into the
FCS therefore matches no frame and fails ``order_pick``.

Placement
---------

The model places no flow and moves no entry by its own search in this build.
The engine searches a filter that later inserts and deletes change under it,
so at 95 % load its paths and slots drift from those of the model's search,
and the model would soon search a table that is no longer the chip's. The
observer therefore gives the model the engine's placement:

- a move at its ORDER_COMMIT with a fingerprint written, from the slot that
  port B clears in the next cycle to the slot written with the record,
- an insert in the slot of its ORDER_VISIBLE (Placement::Slot), and a replace
  only in the slot of the record it replaces,
- a list released without an insert as a failed path search
  (Placement::Failed), so that INSERT_FAILS is the engine's.

The model refuses a move from an empty slot, into a full one or outside the
alternate bucket of the source's fingerprint, and an insert into a full slot
or outside both buckets of its key. A refusal, or a move whose fingerprint
differs from the source's, fails ``order_placement``. A failed path search
fails ``insert_fail`` where the table, as the engine holds it at the release,
has a free position in either bucket or a path of at most three moves to one.
A delete during the search can open such a place legally, and no case has
shown one. The shortest path and the lowest free position of the emptier
bucket are not checked in this build. The engine testbench's reference path
search checks them on its path cases.

Differences
-----------

.. list-table::
   :header-rows: 1

   * - Point
     - One-cycle build
     - Pipelined build
   * - room of a miss
     - from the model's counts, or from the match stage with ``--room-from-chip``
     - always from order_room, so ``--room-from-chip`` changes nothing
   * - end status
     - the frame's fate on the wire
     - ORDER_END, which must equal the fate on the wire (``order_end``)
   * - port disable
     - lane reset of the model at the register write
     - at the engine's EV_EPOCH
   * - PLL B unlock
     - SRAM reset of the model at the unlock
     - at takeover_start
   * - insert slot and moves
     - the model's own insert and path search
     - the engine's, checked on the model's table (``order_placement``)
   * - aging tick
     - the model sweeps at the tick
     - the model ages at each ORDER_COMMIT. A copy of the model sweeps at the tick, and once the
       chip's sweep has ended (age_sweep's busy low and the maintenance register empty, since the
       last age checks are still there when busy falls) every flow that the copy expired must be
       gone unless a lookup has refreshed it (``aging_sweep``)
   * - wait for a sweep
     - ``--sweep-us``
     - ``--sweep-us``, then until the chip's sweep ends, at most four times as long
   * - drain
     - until every frame that must leave has left
     - the same, and until every good keyed frame that is not loose has a verdict, because the model
       decides a lookup only when the engine does

The tick's new time is counted before TICK_DIV is written, because in this
build the model takes the chip's time with each decision. Assertions in the RTL
are enabled when the board reset is first released, in both builds, since they
cannot hold over the random start values of Verilator. Two cases keep their
misses within a port's pending share, because the pipelined engine holds a
pending entry until its insert is visible: ``classifier_rules`` drains after
every three probes, and ``export_loss`` waits for the model's pending entries
to be inserted. Both builds run the cases this way.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``order_pick``
     - every lookup at M1 belongs to a frame sent to its port, with the flags and ICMP type sent, and is
       picked once
   * - ``order_decision``
     - every picked lookup is decided once, as the model decides it (own verdict, miss or handover, and
       the same code), never where the model's order rules send it round
   * - ``order_room``
     - every miss and handover has its room record, for the same frame, within 64 cycles
   * - ``order_end``
     - an end status is applied once, after its own lookup is decided, with the fate of the frame on
       the wire
   * - ``order_visible``, ``order_close``, ``order_fields``
     - an insert made visible resolves exactly one ready key of the model, and every EV_CLOSED names a
       visible insert
   * - ``order_epoch``
     - the new-flow unit takes EV_EPOCH within 64 cycles of its order record
   * - ``verdict``, ``verdict_epoch``
     - every lookup gets exactly one verdict, equal to the model's and of the lane's epoch
   * - ``abandon_order``, ``release``
     - the engine abandons no entry that the model still holds open, and releases no list that the
       model would insert
   * - ``abandon_good``
     - no frame that ends good is answered with V_DROP_ABANDON, whichever of the two comes first
   * - ``order_placement``, ``insert_fail``
     - every move and insert slot is allowed on the table as the engine holds it (see Placement), and a
       failed path search leaves no place for the flow
   * - ``aging``, ``aging_sweep``
     - every age commit expires a flow that the model holds and expires, and see above
   * - ``order_delete``
     - the delete commit of an RST applied by its update pass (marked by match_loop's M2 in the cycle
       before its order record) finds the flow already deleted in the model
   * - ``model``
     - no model call is refused

``tb-plant`` in this build also runs ``deny_then_inside`` with
``--plant-order verdict``, which changes the code of the fifth verdict read from
the engine and must fail on ``verdict``, and ``aging`` with
``--plant-order commit``, which keeps the first age commit from the model and
must fail on ``aging_sweep``. ``bad_fcs`` with ``--plant-order abandon`` drops
the first abandon read from release_go and must fail on ``abandon_order``.
``preload_95`` with ``--plant-order move`` gives the model the first move with
its destination in the next bucket and must fail on ``order_placement``.

Each case prints the order stream's figures: lookups, decisions, handovers,
verdicts, moves, age commits, closes and abandons, the sweeps and the longest in cycles,
the cycles from a miss to its insert becoming visible, and for every lane the
mean cycles from pick to decision and from pick to end status. When a verdict
or age commit disagrees, or an insert is made visible more than HOLD_LIMIT
cycles after its miss, the history of the flow is printed with the cycle of
each step.

The per-port counts of unestablished flows and pending entries are not
compared with the model's.

Order record
------------

The order stream takes the engine one core_clk cycle at a time, as an
OrderCycle (``tb/top/order_cycle.hpp``). A cycle holds the lane epochs, NOW, the
takeover control state and the sweep's busy flag, and whatever the engine
showed in it: the order and order_room records, the event pushes, the port B
write, the first pass of a lane lookup at M1, the verdicts, the offers and
abandons of the new-flow unit, a delete commit in M2 and the descriptor stamps
of the lanes. In the RTL build ``tb/top/observe_pipe_rtl.cpp`` fills it from
the signals of ``observe_pipe.vlt`` and ``observe_lanes.vlt`` and decodes the
packed fields with ``pipe_fields.hpp``. A change of those internal names or
layouts is therefore made in these files only, and the rest of the order
stream and every record already written stay valid.

With ``--orders-to DIR`` the RTL build writes each case's cycles to
``DIR/<case>.orders``. The first line names the case, the seed, the run
length and ``zero start`` if the run was given ``--zero-start``, as in a drop
record. Every cycle that differs from an idle one takes a
line with its core_clk edge number, its time in ps and one token for each item
(``tb/top/order_record.cpp`` lists them), and the last line gives the edge and
time at which the case ended. With ``--orders-from DIR`` a build takes every
cycle from the record instead of the engine, so the order stream and the model
run exactly as in the RTL run. ``order_record`` fails on a record for another
case, seed or length, on a line that cannot be read, on a line whose edge the
run reaches at another time, on a run that ends at another edge than the
recorded one, and in a build that cannot read the engine and was given no
record.

On replay, the order stream's checks judge the recorded streams against the
model once more, so they say nothing of the build that replays them. That
build is judged by the checks at its own pins and counters, against the
verdicts of the model driven from the record, and by the keys that the order
stream reads from its SRAM. Each case that fails prints ``failed checks:`` with
the count of every check name that failed, so that a planted fault can be
judged at the pins even when more than 40 failures come before.

Running
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make tb-selftest``
     - pin model checks without the chip, then the same with planted faults, which must fail
   * - ``make tb-ports``
     - builds the harness against the port-only chip
   * - ``make tb-build``
     - ``build/tb/tb_top`` from the RTL, fails if ``rtl/top/ngauruhoe_chip.sv`` is missing
   * - ``make tb-smoke``
     - self-test, ``tb-plant``, then the cases in ``tests/cases/tb_smoke.txt``, eight at a time (``TB_CASE_JOBS``)
   * - ``make tb-plant``
     - ``line_rate_short`` with one corrupted byte in the fifth frame received, which must fail on ``out_content``
   * - ``make tb-full``
     - every case in ``tests/cases/tb_full.txt`` with ``--full``, then ``line_rate_short`` with tx_clk at +100 ppm,
       and with every RXC at +100 ppm and tx_clk, core_clk and sram_clk at -100 ppm (a slow reference), each run
       even when an earlier one failed
   * - ``make tb-coverage``
     - the smoke cases on a build with ``--coverage-line``, then line coverage per RTL file and overall in
       ``build/tb/coverage/coverage.txt``
   * - ``make icarus-xcheck``
     - the four-state run below, compiled by Icarus (``iverilog -g2012``) and run by ``vvp``
   * - ``make icarus-xcheck-negative``
     - the same run on a copy of ``ngauruhoe_chip.sv`` with TX_CTL unconnected, which must fail
   * - ``make netlist-smoke``
     - the cases in ``tests/cases/netlist_smoke.txt`` on the synthesized ngauruhoe_chip, described below,
       in ``build/netlist-pipelined``, or in ``build/netlist`` with ``ENGINE=onecycle``
   * - ``make netlist-plant``
     - ``line_rate_short`` on a copy of that netlist with one transmit bit stuck low, which must fail
   * - ``make tb-smoke ENGINE=onecycle``
     - the same with flow_engine in ``build/tb`` and the known misses of
       ``tests/cases/tb_known_failures.txt``; without it, the chip's flow_engine_pipe in ``build/tb_pipe``
       with the four planted faults of the order stream and the known misses of
       ``tests/cases/tb_pipe_known_failures.txt``. ``tb-build``, ``tb-plant``, ``tb-full`` and
       ``tb-coverage`` take ``ENGINE=onecycle`` as well

``tb/top/run_cases.py`` runs each case in a process of its own, prints the
reports in list order, and closes with ``N passed, N failed`` over all cases.
It exits non-zero on any failure, and a case that gives no result within its
wall-time limit fails.

``build/tb/tb_top`` takes ``--case NAME`` (repeatable), ``--cases FILE``,
``--list``, ``--seed N``, ``--full``, ``--plant-error``, ``--rx-ppm n=PPM``,
``--tx-ppm PPM``, ``--core-ppm PPM``, ``--sram-ppm PPM``, ``--drift PPM``, ``--limit-us US``,
``--sweep-us US``, ``--latency-ns NS``, ``--rate-floor PPS``, ``--insert-floor PER_S``,
``--sram-ceiling FRACTION``, ``--coverage-dir DIR``, ``--room-from-chip``, ``--zero-start``, ``--drops-to DIR``,
``--drops-from DIR`` and, in the pipelined build, ``--plant-order`` with ``verdict``, ``commit``, ``abandon`` or
``move``, ``--orders-to DIR`` or ``--orders-from DIR``. Each case ends with a
line of its checks, frames, worst and mean latency and SRAM use, and the run ends with
``N passed, N failed``. The exit status is non-zero on any failure. A case
fails when any check fails, when it makes no check or sends no frame, when a
wait passes its time-out, and when the simulated time passes the case limit
(5 ms, or 200 ms with ``--full``).

Four-state run
--------------

Verilator gives every bit a value of 0 or 1, so an unknown that reaches a pin
is never seen there. ``tb/icarus/tb_chip_xcheck.sv`` therefore runs
ngauruhoe_chip in Icarus, where every register starts as X and only a reset
or a write makes it known. The primitive models of ``tb/prims`` are used, as
in the Verilator build.

The testbench drives core_clk at 75 MHz, tx_clk at 125 MHz, sram_clk_int at
133.33 MHz and the eight RXC at 125 MHz, each receive clock with its own
offset between -95 and +90 ppm and its own phase. RXD and RX_CTL change 1 ns
after each RXC edge, which puts them in the middle of the window. Idle bytes
carry in-band status 0xDD. SPI CS# stays high, MDIO and flash data are pulled
up, and the PHY interrupts are inactive. The PLL lock and board reset inputs
are unknown until 0.1 ns and then low, so that every reset synchronizer sees
an asserting edge before the first clock edge, as at power-on. Icarus runs an
asynchronous reset only on its edge, and an input held low from time zero
would leave the synchronizers unknown up to their first clock edge, where
registers that sample the reset (the classifier's active copy) would keep the
unknown. The PLL lock inputs rise at 0.2 us and the board reset is released
at 1 us.

At 240 us, once the filter clear has ended, the inside port of every pair
receives three 64-byte UDP frames of one flow and then two frames of a second
flow from the same host. The eight new flows meet in the classifier and the
pending table. At 260 us the outside port of every pair receives two answers
of its first flow. A pipelined SRAM model answers reads two enabled SRAM CLK
edges after the address and takes write data at the same distance, with the
byte write enables sampled at the address edge. Read data arrives 4.6 ns plus
a clock-to-output of 3.0 ns after the edge, as in the Verilator harness, and
the bus carries X from low-Z until the data is valid, so a capture outside the
valid window shows up as unknown read data.

From 0.5 us, while the reset is still held, until the end at 300 us, every
output below is sampled once per nanosecond. A sample fails if it is X or Z.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - RGMII TXC and TX_CTL, all eight ports
     - always
   * - RGMII TXD of a port
     - while its TX_CTL is high
   * - SRAM CLK, CEN#, CE#, ADV/LD#, WE#, OE#, BW#
     - always
   * - SRAM A
     - while CE# is low
   * - SRAM DQ output enables (the pad tristate inputs)
     - always
   * - SRAM DQ
     - while every output enable is on
   * - MDC, PHY reset, MDIO output enables
     - always
   * - MDIO
     - while its output enable is on
   * - flash CS#, flash data output enables
     - always
   * - flash data
     - while its output enable is on
   * - SPI MISO output enable, management interrupt
     - always
   * - SPI MISO
     - while its output enable is on

At the end the run also requires exactly five frames out of every outside
port and two out of every inside port, so that a run in which a flow never
moved, or a frame left twice, cannot pass. It prints ``xcheck: N passed, N failed`` over all samples
and ends with ``$fatal`` on any failure. ``+run_us=N`` ends the run early and
``+progress`` prints the counts every 10 us. The compile uses ``-Wimplicit``,
and any implicit net fails the build before the run.

The run checks unknowns at the pins only. It does not check that frames are
forwarded correctly, internal state that never reaches a pin, a reset of one
domain alone, or a receive clock loss. The SPI is never used, so MISO is only
checked for its output enable. Icarus makes an ``always_comb`` block that
selects a constant part of a vector sensitive to the whole vector, which can
only add evaluations.

On commit 15fe8ea no output was unknown in 10,200,036 samples from 0.5 us to
300 us, with either engine. Every inside port sent two frames and every
outside port five, and the SRAM model counted 32 word reads and 44 word
writes. The negative run reported TX_CTL of every port as unknown from the
first sample and failed, as it must.

The first runs forwarded nothing, although the Verilator build forwards the
same traffic. Four faults of the Icarus run were behind it, none of them a
fault of the device.

.. list-table::
   :header-rows: 1

   * - Fault
     - Effect in the run
     - Fix
   * - ``OP_LOOKUP`` in the port connection of the hash in ``flow_engine``
       became an implicit one-bit net in Icarus
     - every lookup probed bucket 0 with fingerprint 0, which matches an empty
       slot, and hit an all-zero deny record
     - the expression drives a signal first, and ``-Wimplicit`` guards the rule
   * - ``assembly.key[31:0]`` in ``link_rx`` was written at bit 0 of the key
     - every key reached the engine as zero
     - the key is assembled in a variable of its own type
   * - the reset inputs were low from time zero
     - the classifier's active copy was unknown, so no classification ended
     - the inputs fall from unknown at 0.1 ns
   * - the SRAM model took the byte write enables one edge after the address
     - the last word of a write sequence was lost, so the state word read back
       as zero and the answers were judged as a deny record
     - the enables are taken at the address edge

Two further faults showed up once frames moved. In ``match_stage`` the
in-flight write counts had no reset, so their difference stayed unknown in
four-state simulation and a slot stayed busy after its insert. On the device
any power-up value works, because the count is copied at each allocation. The
counts are now cleared with the in-flight table. The maintenance block also
read the arbiter's take, which made Icarus re-run the two blocks without end
at 242.5 us, so ``age_take`` is now a separate assignment. Last, the check of
RGMII TXD reported unknown data while the pins were known, because Icarus
finds an indexed part-select unknown in ``$isunknown``. The nibble is copied
out first.

Icarus 13 rejects some SystemVerilog that Verilator and Yosys accept, so the
RTL avoids the following:

- named assignment patterns (``'{kind: ...}``), which are written positionally;
- an assignment pattern as an operand of ``?:``, which is assigned to a signal first;
- a field of an unpacked array element (``memory[index].field``), which is copied out first;
- two variable selects in a row on a packed array (``table[row][column]``,
  ``table[row][3:0]``, ``word.field[index]``), where the row is copied out first
  or the loop is a generate loop;
- ``?:`` between enumeration values assigned to an enumeration, which is an
  ``if`` instead;
- an element of a packed array of enumerations, which loses its type;
- a continuous and a procedural assignment to two elements of one packed array;
- a name from a package imported with ``::*`` inside a port connection
  (``.in_valid(kind == OP_LOOKUP)``), for which Icarus declares an implicit
  one-bit net that hides the package name in the whole module, so the
  expression drives a signal first;
- a select within a structure member that is itself a structure
  (``request.key[31:0]``), which Icarus reads and writes from bit 0 of the member
  without a warning, so the member goes through a variable of its own type;
- an ``always_comb`` block that reads a signal derived from its own outputs in
  another block, such as a request and its grant, because Icarus passes on each
  default assignment and re-runs both blocks without end. The signal that
  closes the loop is a separate continuous assignment.

Netlist smoke test
------------------

``make netlist-smoke`` runs the harness against the synthesized ngauruhoe_chip
instead of the RTL. Yosys reads the RTL and synthesizes ngauruhoe_chip with
the settings of the whole-design synthesis in ``flow/flow.mk`` (``read_slang``
with the same blackbox files, ABC9's own equivalence check off,
``synth_ecp5 -nowidelut``) and writes the flat netlist with
``write_verilog -noattr``.
Every file of the target goes to ``build/netlist-pipelined``, or to
``build/netlist`` for the chip with the one-cycle engine
(``ENGINE=onecycle``), so that the builds of both engines can be kept.
Verilator then compiles the harness sources against that netlist, with the
flags of ``tb-build``. The cases of ``tests/cases/netlist_smoke.txt`` run
through ``tb/top/run_cases.py`` with seed 1, nine at a time
(``NET_CASE_JOBS``), with the known misses of the engine's list. After them
``line_rate_short`` with ``--plant-error`` must fail on ``out_content``. The
target ends with the runner's ``N passed, N failed`` line.

The harness reads and drives the chip's ports only and reads no internal
signal, so every check of a case runs on the netlist as it does on the RTL.
The one-cycle netlist harness is built with ``observe_none.cpp``, so two things
that only the RTL build can see (`Fates that depend on timing`_) are handled
apart. A case that asks for the room of a miss fails there. The moments of the
latency drops are recorded by the RTL build (``make netlist-record``), which
runs the same cases with the same seed first (``record`` in the build folder),
and the netlist run replays them. The target fails if that RTL run fails.
Both runs start at zero (see below), because with the RTL's random start the
pipelined engine took an insert offer of ``cx_insert_visible`` two cycles
later than the netlist, and its record no longer fitted the netlist.

The pipelined netlist harness is built with ``observe_pipe.cpp`` and
``observe_pipe_pins.cpp`` instead, and needs the engine's match order as well.
The RTL run therefore records each case's order stream beside its drops
(`Order record`_), and the netlist run of the case, with the same seed and
stimulus, runs the model from that record. Every frame the netlist forwards or
drops, and every counter it reports, is then judged against the model's
verdicts in the RTL's order. A netlist that departs from that order is caught
wherever the departure changes a frame, a counter or an SRAM record. A second
plant follows the planted byte. A copy of the order record of
``line_rate_short`` gives the first miss that found a free pending entry none,
so the model answers the flow's first frame with V_DROP_CAP, and the case run
from that copy must fail on ``fate_forwarded``, because the netlist forwarded
the frame.

The cell models are read from the installed Yosys (``yosys-config --datdir``)
at build time, except where the installed model is missing or Verilator
rejects it.

.. list-table::
   :header-rows: 1

   * - Cells in the netlist of commit f3544bc
     - Model
   * - LUT4 (75,258), TRELLIS_FF (41,685), TRELLIS_DPR16X4 (3,364)
     - ``ecp5/common_sim.vh`` of the installed Yosys, read with ``NO_INCLUDES``
   * - CCU2C (4,071)
     - ``ecp5/ccu2c_sim.vh`` of the installed Yosys
   * - one tristate buffer on SPI MISO (``$_TBUF_``)
     - ``simcells.v`` of the installed Yosys
   * - TRELLIS_IO (42, the bidirectional pads)
     - ``tb/netlist/TRELLIS_IO.v``
   * - DP16KD (124)
     - ``tb/netlist/DP16KD.v``
   * - MULT18X18D (1)
     - ``tb/netlist/MULT18X18D.v``
   * - IDDRX1F (40), ODDRX1F (49), DELAYG (76), USRMCLK (1)
     - ``tb/prims``, as in the RTL build

The installed TRELLIS_IO tests its T input against ``1'bz``, and Verilator
takes T as a tristate port for that and rejects it at the top level. The build
therefore reads a copy of ``common_sim.vh`` in ``cells`` of the build folder with
that one module cut out, and fails if the cut does not remove exactly one
module. The installed ``cells_sim.v`` declares DP16KD as a blackbox only. The
model in ``tb/netlist`` covers the shapes that synthesis uses (16K x 1, 2K x 9
and 1K x 18 with both ports of one width, and 512 x 36 written on port A and
read on port B), the three write modes, both reset modes and the output
register, and stops the simulation on any other configuration or on initial
contents. The MULT18X18D model covers the unregistered configuration only. That cell
came from the part select ``image_1[FP_W*filter_write_position +: FP_W]`` of
``rtl/engine/flow_engine.sv`` in commit f3544bc, which Yosys mapped to a DSP
block. The RTL has had no product since commit e8dd16b, so later netlists
have no MULT18X18D. IDDRX1F and
ODDRX1F take a GSR parameter, which the netlist sets and which has no effect.

The run leaves the following out.

- Timing is not checked. The netlist is not placed, the ``specify`` blocks of
  the cell models are ignored and every DELAYG is zero.
- The random start of the RTL build is not repeated. Every flip-flop of the
  netlist starts at its set or reset value and every memory at zero, as after
  configuration. The RTL run that makes the record is given ``--zero-start``,
  which starts every register and memory without a reset at zero as well,
  and so is the netlist run.
- The PLLs are not simulated, since they lie outside ngauruhoe_chip.
- Only the listed cases run, because a case takes about 20 times as long as
  on the RTL. The three known misses of ``tb_known_failures.txt`` are not
  listed.
- With the pipelined engine the order in which the netlist takes its
  operations is not observed. A netlist that makes the same decisions a few
  cycles later than the RTL passes, as long as its frames still meet the
  latency bound.

``make netlist-plant`` makes a copy of the netlist in which D0 of the ODDRX1F
of port 0's TXD[0] is tied low, builds a second harness against it and runs
``line_rate_short``, with a record that the RTL makes for that case alone,
which must fail on an output or fate check. It is not part of
``netlist-smoke``, since it takes a second build.

``make netlist-smoke`` of the pipelined chip on commit fb8dbbf, with the
netlist of the RTL of commit ecf2cf1, passed 17 of 17 cases with
``NET_CASE_JOBS=2``, and both plants were caught. Every case line equals that
of the RTL run that made the record, less the wall time. The 17 netlist cases
took 2,290 s of case time against 243 s on the RTL. On commit 381e1c3, the
merge with the timing work on the engine, the chip synthesized again passed
17 of 17 in the same way.

``make netlist-smoke`` on a clean worktree of commit aeeb818, after the
tables of the flow engine and the lanes moved into block and distributed
RAM, took 32 min from synthesis to the last case: 17 passed, 0 failed,
and the planted byte was caught (``out_content`` on frame 2, byte 30). On
commit 7e4d924 it had taken 42 min 34 s with the same result. The first run, on the netlist of commit f3544bc with the steps
timed one by one, on the 15-core build machine, which other jobs shared (load
average 5 to 21):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - synthesis of ngauruhoe_chip (124,714 cells)
     - 18 min 51 s
     - 2.6 GB
   * - Verilator, 274 C++ files
     - 9 min 34 s
     - 5.2 GB
   * - C++ compile and link, 15 jobs, ``-O2`` and ``-O1`` as in ``tb-build``
     - 13 min 15 s
     - under 0.5 GB a job
   * - 17 cases, nine at a time, and the planted byte
     - 14 min 40 s
     - 34 MB a case

All 17 cases passed and the planted byte was caught (``out_content`` on
frame 2, byte 30). ``make netlist-plant`` failed as it must. Port 0 sent
frames without an SFD from 268.3 us on (``tx_preamble``, ``out_unknown``),
and 322 checks failed. Its second harness build took 31 min 43 s with six
compile jobs, and the case 6 min 37 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Frames in
     - Worst latency (ns)
     - Simulated (ms)
     - Wall (s)
   * - ``reset_core``
     - passed
     - 88
     - 1,353
     - 4.62
     - 880
   * - ``aging``
     - passed
     - 70
     - 909
     - 4.05
     - 727
   * - ``classifier_rules``
     - passed
     - 56
     - 831
     - 2.66
     - 368
   * - ``reset_spi``
     - passed
     - 48
     - 876
     - 2.54
     - 351
   * - ``line_rate_short``
     - passed
     - 1,248
     - 1,330
     - 1.41
     - 197
   * - ``mixed``
     - passed
     - 281
     - 1,919
     - 1.73
     - 233
   * - ``bad_fcs``
     - passed
     - 112
     - 1,093
     - 1.29
     - 173
   * - ``deny_then_inside``
     - passed
     - 14
     - 797
     - 0.56
     - 77
   * - ``reset_sram``
     - passed
     - 1,152
     - 1,283
     - 1.65
     - 223
   * - ``reset_lane``
     - passed
     - 692
     - 1,658
     - 1.33
     - 177
   * - ``reset_rx``
     - passed
     - 872
     - 1,319
     - 1.47
     - 226
   * - ``move_same_position``
     - passed
     - 141
     - 843
     - 1.66
     - 347
   * - ``new_flow_flood``
     - passed
     - 3,216
     - 1,683
     - 1.69
     - 364
   * - ``cx_insert_visible``
     - passed
     - 126
     - 0
     - 1.30
     - 271
   * - ``cut_through_bad_fcs``
     - passed
     - 15
     - 805
     - 0.56
     - 84
   * - ``release_order``
     - passed
     - 96
     - 1,421
     - 0.76
     - 215
   * - ``rxc_stop_partner``
     - passed
     - 15
     - 753
     - 0.65
     - 202

Results
=======

``make tb-smoke`` with seed 1 on the tree of commit e80bbe2 ran eight cases at
a time on the shared 15-core build machine. The planted byte was caught, and
35 of the 38 cases passed. The other three are the listed known failures.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Failed checks
     - Frames in
     - Worst latency (ns)
     - Simulated (ms)
     - Wall (s)
   * - ``line_rate_short``
     - passed
     - 0
     - 1,248
     - 1,330
     - 1.41
     - 27
   * - ``mixed``
     - passed
     - 0
     - 281
     - 1,919
     - 1.73
     - 31
   * - ``stalls``
     - failed
     - 35
     - 224
     - 1,918
     - 2.78
     - 65
   * - ``bad_fcs``
     - passed
     - 0
     - 112
     - 1,149
     - 1.28
     - 22
   * - ``rx_er``
     - passed
     - 0
     - 112
     - 1,565
     - 1.28
     - 23
   * - ``runts``
     - passed
     - 0
     - 112
     - 1,565
     - 1.28
     - 20
   * - ``giants``
     - passed
     - 0
     - 112
     - 1,547
     - 1.34
     - 25
   * - ``cut_through_bad_fcs``
     - passed
     - 0
     - 15
     - 805
     - 0.56
     - 11
   * - ``event_bad_fcs``
     - passed
     - 0
     - 13
     - 788
     - 0.56
     - 12
   * - ``event_jumbo``
     - passed
     - 0
     - 13
     - 788
     - 0.85
     - 14
   * - ``deny_then_inside``
     - passed
     - 0
     - 14
     - 797
     - 0.56
     - 11
   * - ``long_fin_other_direction``
     - passed
     - 0
     - 25
     - 793
     - 0.55
     - 10
   * - ``release_order``
     - passed
     - 0
     - 96
     - 1,421
     - 0.76
     - 13
   * - ``disable_fin_hold``
     - passed
     - 0
     - 32
     - 1,609
     - 0.45
     - 6
   * - ``move_same_position``
     - passed
     - 0
     - 141
     - 843
     - 1.66
     - 32
   * - ``delete_races_move``
     - passed
     - 0
     - 188
     - 805
     - 2.52
     - 46
   * - ``shared_fingerprint``
     - failed
     - 87
     - 181
     - 2,094
     - 2.04
     - 40
   * - ``rxc_stop_partner``
     - passed
     - 0
     - 15
     - 753
     - 0.65
     - 12
   * - ``rx_fifo_stale``
     - passed
     - 0
     - 24
     - 729
     - 0.58
     - 8
   * - ``reset_lane``
     - passed
     - 0
     - 692
     - 1,658
     - 1.33
     - 21
   * - ``reset_rx``
     - passed
     - 0
     - 872
     - 1,319
     - 1.47
     - 25
   * - ``reset_sram``
     - passed
     - 0
     - 1,152
     - 1,283
     - 1.65
     - 31
   * - ``reset_core``
     - passed
     - 0
     - 88
     - 1,353
     - 4.62
     - 86
   * - ``reset_tx``
     - passed
     - 0
     - 88
     - 1,353
     - 4.62
     - 88
   * - ``reset_spi``
     - passed
     - 0
     - 48
     - 876
     - 2.54
     - 55
   * - ``aging``
     - passed
     - 0
     - 70
     - 909
     - 4.05
     - 77
   * - ``export_loss``
     - passed
     - 0
     - 12,380
     - 1,365
     - 3.20
     - 88
   * - ``new_flow_flood``
     - passed
     - 0
     - 3,216
     - 1,683
     - 1.69
     - 36
   * - ``classifier_rules``
     - passed
     - 0
     - 56
     - 831
     - 2.66
     - 46
   * - ``cx_lookup_move``
     - passed
     - 0
     - 286
     - 767
     - 2.15
     - 42
   * - ``cx_age_races_move``
     - passed
     - 0
     - 91
     - 791
     - 3.97
     - 68
   * - ``cx_epoch_hold``
     - passed
     - 0
     - 7
     - 794
     - 1.39
     - 28
   * - ``cx_rst_waits_age``
     - passed
     - 0
     - 7
     - 785
     - 3.38
     - 58
   * - ``cx_lane_order``
     - passed
     - 0
     - 22
     - 1,050
     - 1.32
     - 27
   * - ``cx_retry_old_image``
     - failed
     - 42
     - 132
     - 2,075
     - 4.50
     - 65
   * - ``cx_move_fp_order``
     - passed
     - 0
     - 147
     - 981
     - 1.75
     - 30
   * - ``cx_insert_visible``
     - passed
     - 0
     - 126
     - 0
     - 1.30
     - 22
   * - ``cx_read_behind_write``
     - passed
     - 0
     - 288
     - 1,146
     - 2.78
     - 43

Pipelined engine
----------------

``make tb-smoke ENGINE=pipelined TB_JOBS=2 TB_CASE_JOBS=2`` with seed 1 on
commit cb368e4 ran two cases at a time. This commit places the model's abandon
at the engine's choice and contains main with the ready queue of the new-flow
unit. The planted byte, the changed verdict, the withheld age commit and the
dropped abandon were caught, and all 42 cases passed, so this build has no
known failure left. Eight cases gave the model 16 abandons between them. The
same target on commit 36b6e2d, which adds main's four-state fixes of the
record path and verdict places, gave the same result.

The same target on commit 40aeecc, the abandon placement before the merge of
the ready queue, passed 41 cases. ``preload_95`` failed there as it did on the
base, with frame 4321 of port 0 dropped at the hold limit. The cases
``bad_fcs``, ``rx_er``, ``runts``, ``giants``, ``event_bad_fcs``,
``event_jumbo`` and ``rxc_stop_partner`` passed on both commits. On main at
3a4d4db, where the observer defers the bad end statuses of waiting frames
instead, each of the seven fails on ``abandon_order`` at the engine's first
abandon, and ``event_bad_fcs``, ``event_jumbo`` and ``rxc_stop_partner`` also
on ``verdict`` (V_DROP_ABANDON where the model gives V_FWD_NEW, or a verdict
that the model never gives).

In ``mixed`` the largest stamp delay in the order stream's figures wraps
below zero on both main and cb368e4, and in ``reset_lane`` it is 1,135 ns
against at most 352 ns in the other cases. A negative delay belongs to a lookup
whose frame was found only among frames keyed after the stamp. The delay is a
figure, not a check, and neither case has been traced.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Failed checks
     - Frames in
     - Worst latency (ns)
     - Simulated (ms)
     - Wall (s)
   * - ``line_rate_short``
     - passed
     - 0
     - 1,248
     - 1,099
     - 1.48
     - 10
   * - ``mixed``
     - passed
     - 0
     - 281
     - 916
     - 1.80
     - 13
   * - ``stalls``
     - passed
     - 0
     - 224
     - 1,511
     - 1.45
     - 10
   * - ``release_line_rate``
     - passed
     - 0
     - 276
     - 1,925
     - 1.52
     - 11
   * - ``release_same_hash``
     - passed
     - 0
     - 104
     - 1,926
     - 1.40
     - 10
   * - ``bad_fcs``
     - passed
     - 0
     - 112
     - 1,269
     - 1.34
     - 12
   * - ``rx_er``
     - passed
     - 0
     - 112
     - 1,006
     - 1.34
     - 9
   * - ``runts``
     - passed
     - 0
     - 112
     - 938
     - 1.34
     - 13
   * - ``giants``
     - passed
     - 0
     - 112
     - 938
     - 1.40
     - 10
   * - ``cut_through_bad_fcs``
     - passed
     - 0
     - 15
     - 933
     - 0.58
     - 6
   * - ``event_bad_fcs``
     - passed
     - 0
     - 13
     - 916
     - 0.59
     - 6
   * - ``event_jumbo``
     - passed
     - 0
     - 13
     - 916
     - 0.87
     - 8
   * - ``deny_then_inside``
     - passed
     - 0
     - 14
     - 917
     - 0.58
     - 6
   * - ``long_fin_other_direction``
     - passed
     - 0
     - 25
     - 916
     - 0.57
     - 4
   * - ``release_order``
     - passed
     - 0
     - 96
     - 1,510
     - 0.78
     - 6
   * - ``disable_fin_hold``
     - passed
     - 0
     - 32
     - 929
     - 0.46
     - 3
   * - ``move_same_position``
     - passed
     - 0
     - 141
     - 884
     - 1.74
     - 12
   * - ``delete_races_move``
     - passed
     - 0
     - 188
     - 919
     - 2.61
     - 17
   * - ``shared_fingerprint``
     - passed
     - 0
     - 181
     - 1,306
     - 1.74
     - 11
   * - ``rxc_stop_partner``
     - passed
     - 0
     - 15
     - 848
     - 0.67
     - 4
   * - ``rx_fifo_stale``
     - passed
     - 0
     - 24
     - 833
     - 0.59
     - 4
   * - ``reset_lane``
     - passed
     - 0
     - 692
     - 1,085
     - 1.39
     - 9
   * - ``reset_rx``
     - passed
     - 0
     - 872
     - 1,043
     - 1.52
     - 10
   * - ``reset_sram``
     - passed
     - 0
     - 1,152
     - 1,083
     - 1.71
     - 11
   * - ``reset_core``
     - passed
     - 0
     - 88
     - 1,067
     - 4.86
     - 30
   * - ``reset_tx``
     - passed
     - 0
     - 88
     - 1,067
     - 4.86
     - 31
   * - ``reset_spi``
     - passed
     - 0
     - 48
     - 981
     - 2.66
     - 17
   * - ``aging``
     - passed
     - 0
     - 70
     - 1,015
     - 4.12
     - 25
   * - ``export_loss``
     - passed
     - 0
     - 12,380
     - 1,134
     - 3.24
     - 24
   * - ``new_flow_flood``
     - passed
     - 0
     - 3,216
     - 1,739
     - 1.75
     - 13
   * - ``flood_all_ports``
     - passed
     - 0
     - 7,216
     - 1,829
     - 2.49
     - 17
   * - ``preload_95``
     - passed
     - 0
     - 4,912
     - 1,853
     - 1.95
     - 13
   * - ``classifier_rules``
     - passed
     - 0
     - 56
     - 891
     - 2.79
     - 18
   * - ``cx_lookup_move``
     - passed
     - 0
     - 286
     - 887
     - 2.24
     - 15
   * - ``cx_age_races_move``
     - passed
     - 0
     - 91
     - 919
     - 4.05
     - 25
   * - ``cx_epoch_hold``
     - passed
     - 0
     - 7
     - 931
     - 1.45
     - 9
   * - ``cx_rst_waits_age``
     - passed
     - 0
     - 7
     - 912
     - 3.43
     - 24
   * - ``cx_lane_order``
     - passed
     - 0
     - 22
     - 1,234
     - 1.39
     - 9
   * - ``cx_retry_old_image``
     - passed
     - 0
     - 132
     - 1,330
     - 3.88
     - 31
   * - ``cx_move_fp_order``
     - passed
     - 0
     - 147
     - 894
     - 1.82
     - 12
   * - ``cx_insert_visible``
     - passed
     - 0
     - 126
     - 0
     - 1.35
     - 8
   * - ``cx_read_behind_write``
     - passed
     - 0
     - 288
     - 962
     - 2.83
     - 27

In ``line_rate_short`` on commit cb368e4 every lane's lookup is decided 30.1
to 31.0 cycles after its pick on average and its end status is applied 41.1 to
42.0 cycles after it, against 50.4 cycles a frame. V_FWD_HIT reaches the lane
582 ns after the last byte of a 64-byte frame on average and 730 ns at worst. The worst
latency is 1,099 ns, against 1,389 ns with the one-cycle engine.

The runs of ``make tb-full`` that matter most for the switch were made alone on
commit 22fb802 with seed 1 (``build/tb_pipe/tb_top --case line_rate_short
--full`` and the two clock corners of the target), two at a time. Every lookup's
verdict equalled the model's, and each run passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames in
     - Lost
     - Out a port (Mpps, floor 1.487651)
     - Worst / mean latency (ns)
     - SRAM busy
     - Wall (s)
   * - ``line_rate_short``, receive clocks from the seed, tx_clk nominal
     - 120,048
     - none
     - 1.487965 to 1.488089
     - 1,760 / 1,145
     - 48.4 %
     - 528
   * - tx_clk +100 ppm
     - 120,048
     - none
     - 1.487977 to 1.488129
     - 1,474 / 1,027
     - 48.4 %
     - 354
   * - RXC +100 ppm, reference -100 ppm
     - 120,048
     - 2 a port, of 4 allowed
     - 1.487913 to 1.487941
     - 1,997 / 1,573
     - 43.9 %
     - 286

The one-cycle engine gave 1,975 / 1,275, 1,666 / 1,157 and 1,976 / 1,592 ns in
the same three runs. With the pipelined engine V_FWD_HIT reaches the lane 524
to 584 ns after the last byte of a 64-byte frame on average and 743 ns at
worst, and each lane's end status is applied 40.7 to 42.1 cycles after its
pick on average, so a lane keeps up with a frame every 50.4 cycles.

``preload_95 --full`` on commit ea2fc4f failed on 64 checks in 175 s of wall
time for 18.27 ms of simulated time. The load and the line-rate phase were
clean, and the failures all come from the insert phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - Figure
   * - load check
     - 4,096 of 4,096 sampled lookups hit, filter and 62,259 records equal to the model
   * - line rate, 15,000 frames a port
     - out 1.487963 to 1.488062 Mpps a port, 11.904015 Mpps in all (floor 11.901206), one frame lost on
       ports 2 and 3 of the two that their clock surplus allows, SRAM 51.9 % busy
   * - inserts, 8,000 frames a port at 95 % of line rate
     - 3,165 inserts and 3,158 RST deletes in 5.59 ms, 565,977 inserts/s, 3,734 moves (1.180 an insert),
       SRAM 53.2 % busy
   * - whole case
     - MOVES 3,773 against the model's 3,770, INSERT_FAILS 3 against 4, FALSE_POSITIVES 143 against 143
   * - whole case
     - 188,066 verdicts, each equal to the model's, worst latency 2,275 ns, mean 1,389 ns, V_FWD_HIT at the
       lane 580 ns after the last byte on average and 1,196 ns at worst
   * - inserts
     - made visible 365 cycles after their miss on average, 7,108 at worst

From 11.25 ms on, new flows of ports 5 to 7 wait for maintenance for up to 95 us
(one was taken after 57 other offers and 72 moves), and their frames are not
sent. While they wait, later frames of ports 6 and 7 never reach the engine
(``fate_unknown``, 23 printed), established frames are not sent (``fate_lost``,
four printed) and others leave 2,009 to 2,275 ns after their last byte (five
printed, and the printing stops after the first failures). This is
the fault of ``preload_95`` in `Known failures`_. At cycle 1,177,923 the engine
made an insert visible in slot 0x05cff for which the model's own path search
had failed (``order_visible``, then ``model`` at its close), because 63 flows
then sat in other slots than in the model's table.

With the new-flow unit's ready queue the case failed only on that insert and
on five established frames dropped behind released frames. The model now
follows the engine's placement (see Placement), the insert phase judges such
drops, and ``preload_95 --full`` passes on commit e4e3b26 with every flow in
the model's slot at the end. ``make tb-full ENGINE=pipelined`` then failed
``export_loss`` and ``flood_all_ports`` on two timing assumptions of the
testbench, the end of a sweep and the count of flood flows, which commit
42e780a mends. The runs are recorded in runs/preload-pipelined.md and
runs/tb-full.md.

Lane rate and latency results
-----------------------------

The five cases were run alone on commit 60280c1, two at a time, with seeds 1
to 4 on both builds (``run_cases.py --seed N`` on the list of the five).
The four rate cases fail on the one-cycle engine and pass on the pipelined
one with every seed, except ``lane_rate_rx_fast``, which passes on the
one-cycle engine with seed 2. A figure for the one-cycle engine is the worst
round of the case, lost frames in a round of 800 for the two corners and
established frames lost on outside ports in a round for the new flows.

.. list-table::
   :header-rows: 1

   * - Case
     - One-cycle, seeds 1 / 2 / 3 / 4
     - Pipelined, seeds 1 to 4
   * - ``lane_rate_rx_fast`` (1 allowed)
     - 8 / 1 / 29 / 32 lost, worst latency 2,056 / 1,993 / 2,104 / 2,113 ns
     - none lost, worst 1,059 to 1,065 ns
   * - ``lane_rate_tx_fast`` (none allowed)
     - 32 / 35 / 8 / 88 lost, worst 2,088 to 2,109 ns
     - none lost, worst 1,049 to 1,053 ns
   * - ``lane_rate_new_flows`` (none on outside ports)
     - 5 / 7 / 13 / 30 lost
     - none lost on any port, worst 1,762 to 1,766 ns
   * - ``lane_rate_false_positive`` (none allowed)
     - 137 of 150 lost
     - none lost, 150 false positives, worst 1,285 to 1,291 ns
   * - ``latency_limit_step`` (limit + 24)
     - just kept at 26, limit + 31.2 / 30.5 / 30.7 / 30.7 cycles
     - just kept at 33 / 31 / 31 / 31, limit + 30.2 / 30.7 / 30.9 / 30.9 cycles

The one-cycle figures above are from before that engine had two undecided
lookups a lane. On the merge 44c5503, which has them, the four rate cases
pass with seeds 1 to 4: no frame is lost in any round, the worst latency is
1,186 to 1,193 ns in ``lane_rate_rx_fast``, 1,177 to 1,186 ns in
``lane_rate_tx_fast``, 1,670 to 1,701 ns in ``lane_rate_new_flows``, and
``lane_rate_false_positive`` counts 150 false positives at worst 1,171 to
1,174 ns. ``latency_limit_step`` keeps the frame at LATENCY_LIMIT 28 there,
at most limit + 30.6 cycles (seed 1).

On the one-cycle engine a lone frame leaves about 57 core cycles after its
last FCS nibble whatever the limit, and 60 to 64 on the pipelined engine.
The ``latency`` check failed in ``shared_fingerprint`` (2,067 ns) and
``cx_retry_old_image`` (2,071 ns) on that one-cycle build with seed 1. Both
pass on the merge 44c5503 (worst 1,362 and 1,826 ns), where ``make tb-smoke
TB_JOBS=2 TB_CASE_JOBS=2`` passed 46 of 47 cases with ``latency_limit_step``
as the one listed miss. ``tb-full`` with these cases was not run.

``make tb-smoke TB_JOBS=2 TB_CASE_JOBS=2`` on the merge 66621f6, which holds
these cases, passed 40 of 47 cases with the seven listed misses, and with
``ENGINE=pipelined`` 46 of 47 with ``latency_limit_step`` as its one listed
miss. The planted faults of both builds were caught. The five cases gave the
same figures with seed 1 on commit 77ef3b5.

Since the lane counts an idle wire as 11 cycles of backlog (commit 11f0173),
``latency_limit_step`` passes on both engines. With seeds 1 to 3 on commit
bd515f3 the just-kept frame left at most limit + 19.2, 20.5 and 20.7 cycles on
the one-cycle engine and + 18.0, 20.7 and 20.9 on the pipelined engine.

Coverage
--------

``make tb-coverage`` runs the same cases on a build with Verilator
``--coverage-line`` and merges the points with ``verilator_coverage
--write-info``. A line counts when one of its coverage points was reached,
and the figure is taken over the lines that carry points (3,381 in the RTL).
On commit 64508b4 the smoke run reaches 95.0 %, against the release target of
90 %.

.. list-table::
   :header-rows: 1

   * - File
     - Lines with points
     - Reached
     - Percent
   * - ``rtl/classifier/classifier.sv``
     - 90
     - 89
     - 98.9 %
   * - ``rtl/engine/flow_engine.sv``
     - 98
     - 94
     - 95.9 %
   * - ``rtl/engine/match_stage.sv``
     - 851
     - 812
     - 95.4 %
   * - ``rtl/engine/path_search.sv``
     - 127
     - 125
     - 98.4 %
   * - ``rtl/lane/desc_ring.sv``
     - 216
     - 209
     - 96.8 %
   * - ``rtl/lane/lane_egress.sv``
     - 234
     - 226
     - 96.6 %
   * - ``rtl/lane/lane_ingress.sv``
     - 121
     - 113
     - 93.4 %
   * - ``rtl/lane/lane_parser.sv``
     - 129
     - 124
     - 96.1 %
   * - ``rtl/lane/rgmii_rx.sv``
     - 99
     - 90
     - 90.9 %
   * - ``rtl/lane/rgmii_tx.sv``
     - 119
     - 118
     - 99.2 %
   * - ``rtl/lane/rx_path.sv``
     - 65
     - 55
     - 84.6 %
   * - ``rtl/lane/tx_path.sv``
     - 35
     - 33
     - 94.3 %
   * - ``rtl/mgmt/mdio_master.sv``
     - 41
     - 18
     - 43.9 %
   * - ``rtl/mgmt/mgmt_register_file.sv``
     - 239
     - 189
     - 79.1 %
   * - every other file of ``rtl/``
     - 917
     - 917
     - 100 %
   * - overall
     - 3,381
     - 3,212
     - 95.0 %

Of the 169 lines not reached, most are register reads that no case makes
(MDIO, IRQ, PORT_STATUS, the limits) and the MDIO master, rare paths of the
match stage (for example a held state change that must wait for a second
queued write), and port disables that fall into the receive FIFO's drain
states.

With ``ENGINE=pipelined`` on commit e4e3b26 the 56 smoke cases, all passing
in the coverage build, reach 96.7 % of 5,183 lines. The target took 29 min
52 s with its build, running one case at a time. match_loop, record_path,
engine_front, sram_queues and verdict_places are reached in full. Of the
other engine units, new_flow_unit misses 14 of 575 lines, maintenance 8 of
137, flow_walks 3 of 268, flow_engine_pipe 3 of 46 and path_search 1 of
149. The lowest files are those of the one-cycle figures: mdio_master
(43.9 %), mgmt_register_file (80.8 %) and rx_path (84.6 %).

Known failures
==============

With the one-cycle engine three cases of the smoke list fail and are listed:
``cadence_fin_partner_rst`` (design review row 67, see above),
``cadence_partner_wait`` and ``cadence_fin_meets_answer``. With the pipelined
engine every smoke case passes. The figures are from seed 1.

In ``cadence_partner_wait`` port 0's answering frames of one-way flows, sent
back to back while the pending shares of every port are full, are dropped
(DROP_BUFFER, DROP_LATENCY) or left unsent, 13 a trial. Whether this is a
design fault or overload outside the specification was not settled.

In ``cadence_fin_meets_answer`` the SYN-ACK passes the match stage at about
1.48 us, and its change goes round behind the colliding SYN until that SYN is
decided at 2.7 to 3.0 us. The FINs of trials 0 to 9 pass meanwhile, are
judged on NEW, as the State events rule gives, and their flows are exported
in EST. Trials 10 to 19 export FIN_OPENER. The model takes the SYN-ACK's end at
the pins and exports trials 1 to 19 in FIN_OPENER, so ``export_record`` fails
for trials 1 to 9.

With the pipelined engine the colliding SYN is decided at its first pass,
about 820 ns, as V_DROP_CAP for the pending entry of the other key, nothing
waits, and the case passes. Trials 0 to 3, whose FIN passes 27 to 320 ns after
the SYN-ACK, within its hold, export EST as the model does, and trials 4 to 19
FIN_OPENER.

With the pipelined engine ``lookup_meets_move_commit``,
``rst_meets_move_commit`` and ``flush_pending_frame`` failed on commit 99ad315
and passed with the one-cycle engine. In 15 of 101 lookup rounds, with the
answer ending 145 to 192 ns before the move's copy at the SRAM pins, the
record at the destination kept state NEW and the last_seen of the insert, and
in 8 of 51 RST rounds (208 to 254 ns) the flow stayed at the destination and
a later ACK was forwarded. A compare job decided on the source's in-flight
entry before the move commit was answered after it on the cleared source slot.
Since commit baf5e96 the move commit marks its source entry and such a job
goes round. The FLUSH left the pending frame without a verdict (118 of the 200
later frames sent, 82 in DROP_BUFFER), because it set takeover from
sram_lost, and since commit 84c2093 it runs the takeover walk. The case then
failed ``sram_read_unwritten`` on both engines, a stale entry of the SRAM
command FIFO issued at the FLUSH (runs/flush-command-fifo.md), which commit
a49bf6f mends.

``make tb-smoke TB_JOBS=2 TB_CASE_JOBS=2`` with seed 1 on commit 18b3684, the
merge with main's lane-rate cases, passed 43 cases, with the seven known
misses of the one-cycle list.

``other_long_options`` failed on commit 7da29c0 with both engines (seed 1).
Each of its eight frames raised RX_MALFORMED instead of DROP_OTHER, and with
OTHER_PERMIT set none was forwarded. The scoreboard found no fault there,
because the model also decided these frames at the end of the options. With
the model of commit 4a49012 and the lane parser of 7da29c0 the scoreboard
failed as well (``counter`` and ``fate_lost``). With the parser of commit
4a49012 the case passes on both engines.

With ``--full`` (seed 1, commit 99ad315) ``flush_pending_frame`` failed as in
the smoke run, and the one-cycle engine passed it. On commits 61a52a5,
cdede4a and bd0ae58 the pipelined engine passes all 201 lookup rounds and all
101 RST rounds of the meeting cases with ``--full``, at most 23 ns from the set
times.

With the pipelined engine no case of the smoke list failed on commit cb368e4.
Of the cases added since, ``latency_limit_step`` failed there as with the
one-cycle engine, just kept at LATENCY_LIMIT 33 and leaving 30.2 core cycles
more than the limit (seed 1, commit 60280c1), and passes on both engines since
the lane counts an idle wire as 11 cycles of backlog (commit 11f0173).
``key_before_fcs`` and ``export_back_to_back`` failed for the same faults as
with the one-cycle engine (13 records and EXPORT_LOST 11), and ``runts`` failed
on ``order_pick`` because the lane looked up runts whose key runs into their
FCS. On commit 19b326f, the merge with main's meeting cases, ``make tb-smoke``
passed 43 of 52 cases with its nine listed misses, and ``make tb-smoke
ENGINE=pipelined`` passed 45 with its seven, each with the planted faults
caught. With seeds 2 and 3 ``export_back_to_back`` kept 12 of 24 records as
well, because mgmt_export_fifo reported full during the five cycles in which
it wrote a record. On commit 4c36184, where the FIFO takes a whole record in
one cycle, the case keeps 24 of 24 records with EXPORT_LOST 0 on both engines
(seed 1), and it is no longer listed. On commit 6368938, where the lane waits
for the four bytes behind a key, ``key_before_fcs`` passes on both engines and
``runts`` with the pipelined engine, and neither is listed. On commit
bd0ae58, where the meeting cases have left the list as well, ``make tb-smoke
ENGINE=pipelined`` passed 51 of 52 cases with ``flush_pending_frame`` its one
listed miss and the planted faults caught. The cases below failed for faults of the engine on earlier commits and pass since the ready
queue of the new-flow unit (``preload_95``), the lookup that meets an age or
delete lock
(``cx_rst_waits_age``) and main's lane egress changes (``flood_all_ports``).
Cycles are core_clk cycles from power-up, counted by the order stream, with
seed 1 on commit 22fb802.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Seen
     - Cause
   * - ``preload_95``
     - Frame 4321 of port 0, the first of a new UDP flow, ends good and is decided as a miss at cycle
       59,080 (787.4 us). Maintenance takes its pending entry at cycle 63,587, after 31 other offers and
       48 moves, and the insert is visible at 63,719. The frame's verdict reaches the lane 62.3 us after
       its last byte, past HOLD_LIMIT, and the frame is dropped (DROP_HOLD 1 on port 0).
     - new_flow_unit offers the lowest ready pending entry, not the oldest. At 568,000 inserts a second
       and 95 % load, with 1.2 moves an insert, maintenance takes an offer about every 140 cycles, so a
       ready entry with a high index can wait for tens of microseconds.
   * - ``cx_rst_waits_age``
     - The RST lookup of the watched flow is picked at cycle 107,237 and decided as a hit at 107,254 with
       NOW 2, which refreshes its last_seen. The age commit of its slot (0x01c58) follows at 107,263 and
       deletes the flow. The model with the pipelined rules keeps it (check ``aging``).
     - The age check's expiry does not take in the refresh of a hit decided between its record read and
       its commit, although a lookup refreshes the last-seen time at once. Whether the record path's
       decision or the commit's pass in the match loop misses it is not traced.
   * - ``flood_all_ports``
     - Up to commit a280834, frame 7087 of port 6 left 2,240 ns after its last byte (1,134.6 us), although
       its verdict reached the lane 611 ns after it.
     - Passes from commit f48d603 on, with main's lane egress changes.

Not covered
===========

The following are not covered by the testbench.

- tx_clk has no reset source of its own. ``reset_tx`` uses PLL A unlock, which
  resets core_clk at the same time.
- The first access after a reset is not aimed at the exact first cycle in
  which the chip's synchronized reset ends, because that cycle is not visible
  on the pins. Continuous traffic makes an access land within one frame time
  of it.
- The protocol counterexamples are placed from pin-visible timing, and whether
  each offset met its window of a few cycles is not observed.
- HASH_SEED, the release 2 key and the interrupt output are exercised by no
  case.
- The PHY management buses and the configuration flash have no models. MDIO
  and flash data read back as pulled-up ones.
- The export FIFO is never read to empty after a loss, because 204 records
  take about 7 ms of SPI reads.
- With the pipelined engine 170 of the RTL's 5,183 lines are reached by no
  smoke case (commit e4e3b26), most of them in mdio_master (23 lines) and
  mgmt_register_file (46).

Lane core
=========

The lane core (module ``lane_core``) runs in core_clk and handles the frames
that arrive on one port. It writes each frame into its own store buffer,
extracts the flow key, talks to the flow engine over the lane link and sends
the frame to the transmit path of the partner port once a verdict allows it.
Lane n therefore feeds the transmit path of port n XOR 1. The egress lives in
the ingress lane because the store buffer is then written and read in one
lane, and only the words that leave for the wire cross to the partner's
transmit path.

========================  ===================================================
Block                     Function
========================  ===================================================
``lane_ingress``          input register, parser, store buffer writes, events
``lane_parser``           key extraction, other traffic, flow hash
``store_buffer``          2,048 × 36 words in four EBRs, two-cycle read
``desc_ring``             128 descriptors, verdicts, age pointers, ring clear
``link_tx``               message and key queues, flit serializer
``lane_egress``           candidate search, store buffer reads, output queue
========================  ===================================================

Ports
-----

==============  ======  =========  ===========================================
Port            Width   Direction  Function
==============  ======  =========  ===========================================
clk             1       in         core_clk
rst_n           1       in         core reset, asynchronous assertion
cfg             41      in         lane_cfg_t from the register file
rx_valid        1       in         a receive word is offered
rx_word         36      in         rx_word_t, data or status
rx_ready        1       out        the lane takes the word, driven from a flop
tx_valid        1       out        a word for the partner's transmit path
tx_word         36      out        rx_word_t, data or the transmit status word
tx_ready        1       in         the transmit path takes the word
link_valid      1       out        lane link flit offered
link_data       32      out        the flit
link_ready      1       in         the engine takes the flit
verdict_valid   1       in         verdict in this cycle, no backpressure
verdict         12      in         verdict_t
lane_epoch      2       out        current epoch, a level
events          41      out        lane_events_t strobes, one cycle each
==============  ======  =========  ===========================================

Receive side
------------

A word is taken when rx_valid and rx_ready are both high. It goes into an
input register (stage 1). The parser works on the word in stage 1, so its
outputs line up with the word one cycle later (stage 2). Stage 2 allocates the
descriptor at the first data word, writes the store buffer, pushes link
messages and raises fate events. Stage 2 never stalls. The only backpressure is
rx_ready, which is a flop and is therefore computed one cycle ahead.

The parser takes each field from its word and finds the class of the frame,
keyed or other traffic, at the last byte that the class needs. A keyed frame
is found at its last key byte: the TCP flags, the UDP destination port, the
ICMP identifier, or the ICMP type for a type without an identifier. A fragment
or a protocol other than TCP, UDP and ICMP is found at the IPv4 protocol byte
(header byte 9), ahead of any options, and the model decides it there too. The last
four bytes of every frame are its FCS, so the class stands only once the four
bytes after that byte have arrived. They end in the same byte lane of the next
data word, and the parser raises key_done or other_found with that word in
stage 2. A frame whose status word comes first is malformed (see `Counting`_).

Every lookup therefore leaves one data word (32 ns at 1 Gb/s) after the word
of its last key byte. The verdict of a 64-byte frame comes after its last byte
even when the key ends well ahead of the FCS (byte 47 of 64 for TCP behind a
20-byte IPv4 header), so the word adds to the established latency of every
64-byte frame. The smoke run of line_rate_short
(seed 1) gave these figures before and after the change.

=====================================================  ===============  ===============
line_rate_short, 1,224 established 64-byte frames      commit d120001   commit 908d171
=====================================================  ===============  ===============
one-cycle engine, latency mean and worst (ns)          1,183 and 1,389  1,217 and 1,407
pipelined engine, latency mean and worst (ns)          1,068 and 1,099  1,090 and 1,115
pipelined engine, verdict after the last byte (ns)     582 and 730      614 and 754
=====================================================  ===============  ===============

When rx_ready is decided, four words can still reach stage 2: the words in
stage 2 and stage 1, the word taken in this cycle and the word that the new
rx_ready lets in. Each of them can raise a fate event, as a run of status words
of aborted frames does. rx_ready is set for the next cycle only when the ring
clear has finished and the fate event queue (8 entries and its head register)
holds at most 4 events.

The lane never holds its input back for the engine link. A frame left in the
receive FIFO ages where neither limit can see it, and the engine takes no flit
for 16,384 cycles (218 µs) while it clears its filter. A lookup is pushed only
when the message queue (4 entries) holds at most 2 messages and the key queue
(2 entries) at most 1 key, which leaves room for the lookup and its own end
status. Lookups and end statuses of one lane alternate, so this test at the
lookup is exact. A frame whose lookup finds no room is cut like a frame that
runs out of buffer (see `Counting`_) and sends nothing on the link. With the
engine running, the queues absorb a link stall of about two frame times.

The store buffer holds 2,048 words. Buffer room is registered from the write
pointer and the start of the oldest frame, both one write old. The room flag
therefore asks for one spare word more than an exact count would
(``used <= 2045``), and one frame in the buffer can never exceed 2,046 data
words plus its status word. A 1,522-byte frame takes 382 words, and five of
them still fit. The start of the oldest frame is a register. While the ring is
empty it holds the write pointer, which is where the next frame will start.
The start address table has one read port, which the egress takes while a
frame it wants to send waits for its grant. The register then keeps an older
start, which only makes the room check more cautious.

Ring
----

The descriptor ring holds 128 frames in arrival order. The descriptor index is
the tag of the frame's link messages. Descriptors and buffer space are freed in
arrival order, when the oldest descriptor is done and is not the frame still
being received. A descriptor whose frame sent a lookup is freed only after its
verdict, so a tag is never reused while a verdict for it can still come. After
a lane reset the ring clears its 128 descriptors in 128 cycles, and rx_ready
stays low until it has finished.

Each descriptor has a state, kept with a generation bit.

=========  ==================================================================
State      Meaning
=========  ==================================================================
D_WAIT     no verdict or class yet
D_ENDED    ended good, verdict still due
D_EST      established (V_FWD_HIT) or other traffic that its zone permits
D_REL      released by an insert (V_FWD_NEW)
D_DROP     dropped before the end status, with its cause
D_SEND     being sent
D_DONE     finished, can be freed
D_DEAD     dropped while its verdict is still due
=========  ==================================================================

A drop verdict (V_DROP_DENY, V_DROP_CAP, V_DROP_RST, V_DROP_NOSTATE) is
counted only once the frame has ended, because a frame that ends bad counts in
drop_bad whatever its verdict. A verdict that arrives before the end status
moves the descriptor to D_DROP and keeps the cause in three bits beside the
state. A latency drop of a frame still being received does the same with its
own cause (see `Age limits`_). Every keyed frame and every permitted frame of other traffic that ends good
raises a fate event, which counts the kept cause or moves D_WAIT to D_ENDED,
so a later drop verdict is counted at once. The order of the two is the order in which they pass the event port.
Other traffic that its zone denies is counted in drop_other at a good end
status, and malformed frames likewise in rx_malformed.

A verdict for a descriptor that the hold pointer has passed is ignored. The
frame is dropped and counted in drop_hold, whatever the verdict says.

Verdicts, ingress fate events and egress requests share one port into the
ring. Verdicts have priority because they cannot wait, ingress events come
next and the egress last. The port has two stages. The select stage grants a
request, decodes it into at most three rules (a set of states and the state
they move to), and reads the descriptor with the write of the request ahead of it
forwarded. The apply stage looks the state up in the rules and writes the
result. The egress gets its answer one cycle after its grant. A verdict counts
only if its epoch equals lane_epoch and its tag is a live descriptor, which is
checked when the verdict is registered.

Descriptor storage
~~~~~~~~~~~~~~~~~~

The two stamps of every descriptor sit in one EBR. The other descriptor
memories are read in the cycle in which their address is known, and their
result is used in that cycle, so they stay in distributed RAM. An EBR would
need the address a cycle earlier, and its output arrives 5 ns after the clock.

==================  ============  ===========  ========================================
Memory              Words × bits  Kind         Read
==================  ============  ===========  ========================================
stamps              256 × 21      EBR          age pointer of the next cycle
state               128 × 7       distributed  event port select stage
release flags       128 × 2       distributed  entry behind the tail, a cycle ahead
frame start         128 × 12      distributed  oldest frame or egress take
flow hash           128 × 6       distributed  event port
banked flow hash    8 × 16 × 6    distributed  sweep group
candidate rows      16 × 16       distributed  sweep group and event port
released counts     64 × 8        distributed  two ports, one of them read-modify-write
==================  ============  ===========  ========================================

The state feeds the apply stage of the event port in the cycle after its read,
and the apply stage writes it back in that cycle, so an EBR output would lengthen
the port's loop by a cycle. The frame start feeds the buffer room comparison
and the first store buffer read in the cycle after its address is chosen. Moved
to an EBR it brought the lane down to 80 to 86 MHz. The counts are read,
changed and written in one cycle. The queues of the link, the event queue and the output queue hold
4 to 8 entries and are read without a clock.

The release flags repeat the generation bit and whether the state is D_DONE.
The flags of the descriptor behind the tail are read ahead into a register,
with the write of the event port forwarded, so the release decision starts
from flops. The candidate bits (established, released) are kept in rows of
eight descriptors. A change reads its row and writes it back, and the ring
clear sets every row to zero. The flow hash of a lookup is written a cycle after
the lookup is pushed, which no verdict or event of the frame can overtake.

Link
----

A keyed frame pushes a lookup (header and key) at key_done and an end status
when its status word arrives. The header queue holds 4 messages in
distributed RAM and the key queue 2 keys in flops. The serializer loads the
next message into five flit registers while the last flit of the previous one
moves, so messages go back to back. The serializer runs on the core reset
only. A message that has started when the lane is reset is finished, because
the engine counts flits, and its epoch tells the engine to drop it.

Egress
------

The egress searches the ring for the oldest established and the oldest
released frame. A sweep starts at the oldest descriptor and looks at eight
descriptors per cycle, so a full ring takes 16 or 17 cycles. A frame still
being received is skipped until its 64th byte is in the buffer. If a verdict or
event makes a new candidate during a sweep, the sweep starts again.

The sweep result is decided in this order:

1. an established frame older than the latency pointer is dropped, unless
   same-flow ordering blocks it and no released frame holds the wire,
2. a released frame older than the hold pointer is dropped,
3. nothing is taken while the wire backlog exceeds 32 cycles,
4. the released frame is sent if the released class has waited RELEASE_WAIT,
   unless an older established frame has its flow hash,
5. the established frame is sent, unless same-flow ordering blocks it,
6. the released frame is sent.

The transmit FIFO of the partner port holds 512 words, about 16 µs of wire
time, and tx_ready only reports that it is full. A frame handed over early
would therefore wait in it where neither limit sees it, and a later
established frame would queue behind it. The egress keeps its own count of
the wire backlog instead. Each word that enters the output queue adds its
bytes at 5 bytes per 3 core cycles, exact because tx_clk and core_clk come
from one PLL, and each status word adds 12 cycles for the gap and the next
preamble. The count falls by one every cycle. A frame is taken only when the
count is at most 32 cycles, which covers the sweep and the read pipeline, so
the wire does not idle between frames and the choice is made as late as
possible. The count also enters both age compares (see `Age limits`_).

While a released frame is on the wire the egress raises release_wire, which
changes the latency age (see `Age limits`_). The signal is taken from the
backlog count. It rises once the backlog ahead of the released frame's first
word has drained, and falls 16 cycles (RELEASE_MARGIN) before the count says
that the frame's last byte has left. The time between is the release window.
The count runs ahead of the pins by the transmit path and never behind. While
the released frame is sent, a frame's age plus the backlog stays constant, so
the latency pointer passes a frame in the window as soon as its 64th byte is
in, or not at all. The egress drops it in its first sweep after the frame's
verdict, so the drop falls while the released frame is on the wire unless the
verdict comes after the window. Two released frames back to back close the
window early, between the end of the first and the start of the second.

Every descriptor keeps a 6-bit flow hash, the XOR fold of its normalized key.
The ring counts the released descriptors of each hash value. An established
frame is blocked when the count of its hash is not
zero and the oldest released frame is older than it. A second pass then sweeps from the oldest
descriptor up to the established frame for a released frame of the same hash,
comparing eight hashes per cycle from a copy of the hashes banked by the low
index bits, and sends the first one found. The established frame is sent if
none is found. A hash collision can only delay an established frame, never
reorder a flow.

An established frame that waits in this way keeps the latency limit. Once
the latency pointer has passed it, it is dropped at once if a released frame
holds the wire, and otherwise when it is next to go, which is right after the
second pass has taken the released frame of its hash, so the drop falls while
that frame holds the wire. The first hits of a new flow behind a long release
burst are therefore dropped, and so is a frame of another flow whose hash
collides. An earlier version marked such a frame held and gave it the hold
limit, and in the top-level case stalls a frame of another flow left 3,182 ns
after its last byte.

Released frames of other flows go ahead of an established frame only when the
released class has waited RELEASE_WAIT (512) cycles. The wait is counted
while the last choice saw a released frame, and starts again at zero whenever
a released frame leaves that state in the ring, whether it is taken, dropped at
the hold limit or ends bad. The ring raises release_gone for it two cycles
after the event, well before the next choice. At most one released frame in
512 cycles therefore goes ahead of established frames. A port that receives
back to back while the egress is behind never leaves the wire free, because
an established frame is ready each time the backlog falls to 32 cycles, and
without the wait the released frame stayed until the hold limit dropped it.
RELEASE_WAIT must be a power of two, because its top bit is the flag.

The wait passes established frames of other flow hashes only. When the oldest
established frame is older than the released frame, the second pass runs with
the classes swapped. It sweeps from the oldest descriptor up to the released
frame for an established frame of the released frame's hash and sends the
first one found, or the released frame if none is found. The wait stays run
out, so the released frame goes at the next choice that finds no such frame.
This keeps a flow in order when it is deleted by an RST and opened again by
the next frame, which then leaves behind the RST. An established frame that
is past the latency pointer when the pass ends is dropped first.

A frame is read from the store buffer cut-through. The first word is read in
the cycle in which the ring answers the take, and the read is dropped if the
take failed. Words pass through an output queue of 4 words and an output
register to tx_valid. The store buffer read takes two cycles, because the EBR
output is followed by a fabric register.

The word after the last data word is a status word (kind 1) whose bit 0 is 1
for a frame that ended bad or overflowed the buffer, and 0 for a good frame.
All other data bits are zero. tx_path finishes a frame with a bad status word
with TX_ER and an inverted FCS. The output register is reset by the core reset
only. A lane reset while a frame is open sends a bad status word, so the
partner port never hangs on half a frame.

The transmit MAC in tx_path keeps a look-ahead queue of four words behind the
transmit FIFO. Whether the byte being sent is the last of its word, and
whether the queue is empty or full, are flops set a cycle ahead, so the pop
that shifts the queue is two LUTs from flops. The bytes on the wire keep their
cycle timing, with a gap of exactly 12 bytes between back-to-back frames.
runs/short-paths.md gives the levels and the timing of tx_path alone
(make ooc-unit UNIT=tx_path).

Age limits
----------

A frame is stamped twice with a free-running 21-bit cycle count: when its
64th byte is written, or its status word if it is shorter, and when its status
word is written. The hold age counts from the first stamp and the latency age
from the second. The latency budget of the specification is 2 µs from the
last byte in to the first byte out. LATENCY_LIMIT (126 cycles) is derived from
it for a 64-byte frame, whose 64th byte is its last. Counted from the 64th
byte, it would also drop longer frames that still meet the 2 µs, so a frame
still being received is not passed by the latency pointer.

In the release window the latency age counts from the 64th byte as well,
and the latency pointer may pass a frame still being received once its 64th
byte is in. A long frame whose first bytes came in behind a released frame
would otherwise meet its own limit and carry the delay to the short frames
behind it, which then miss the limit after the released frame has left. The
specification derives the rule (Latency behind a released frame). A latency
drop of a frame still being received moves it to D_DROP with its own cause,
and the frame is counted at its end status, in drop_latency or in drop_bad if
it ends bad. Its end event is queued in the cycle in which open_valid falls,
so it always reaches the ring after the drop.

Two pointers, the latency pointer and the hold pointer, walk the ring in
arrival order. A pointer passes a descriptor once its age plus the wire
backlog exceeds LATENCY_LIMIT or HOLD_LIMIT. The sum is the age the frame will
have when it reaches the wire if it is taken now, and it never falls while the
frame waits, because the backlog falls by one cycle per cycle. A backlog under
11 cycles counts as 11 (IDLE_WAIT), because a frame taken onto an idle wire
still needs the take and the store buffer read (6 cycles) and its preamble
(5 cycles), which the count holds only for a frame queued behind another. The
two pointers read their stamps on alternate cycles, and each compares in the
cycle after its read. Stamps rise in ring order, so every descriptor behind a
pointer is over its limit. A descriptor passed in the release window stays
behind the latency pointer after the window.

The stamp EBR holds the 64th-byte stamps at {0, index} and the end stamps at
{1, index}. A pointer's stamp is read with the value the pointer takes in the
next cycle, and the EBR output is registered. The latency pointer reads the
stamp that release_wire chooses in its read cycle, and a compare of a
64th-byte stamp counts only if release_wire is still high at the compare. The
EBR returns no defined word for an address it writes in the same cycle, so a
stamp written then is forwarded into the register. A frame shorter than 64 bytes writes both stamps
at its status word. Its end stamp is written in the next cycle, which never
carries a stamp, and is forwarded until then. The compare is one carry chain,
because the limit less the next ahead value is registered a cycle before.
A new LATENCY_LIMIT or HOLD_LIMIT therefore takes effect one cycle after
lane_cfg_t changes.

==================================  ===========================================================
Descriptor behind the pointer       Result
==================================  ===========================================================
established, latency pointer        drop_latency when it is next
same, behind a released frame       drop_latency at once while a released frame holds the wire
same, still being received          drop_latency or drop_bad at its end
released, hold pointer              drop_hold when it is next
no verdict yet, hold pointer        drop_hold when the verdict arrives
==================================  ===========================================================

Counting
--------

Every frame that enters the lane is counted exactly once in one fate counter
of lane_events_t, in addition to the receive counters of its status word.

==================  ==========================================================
Counter             Frames
==================  ==========================================================
tx_frame            sent with a good status word
tx_abort            sent with a bad status word, including a lane reset cut
drop_deny           V_DROP_DENY, and a verdict code outside the list
drop_cap            V_DROP_CAP
drop_reset          V_DROP_RST
drop_nostate        V_DROP_NOSTATE
drop_bad            ended bad before sending started, whatever its class or
                    verdict, or V_DROP_ABANDON
drop_buffer         no descriptor or buffer room at the start, buffer full,
                    or no room on the link for its lookup
drop_other          other traffic denied by the zone (other_permit 0)
drop_latency        established frame behind the latency pointer, at its end
                    status if it was still being received
drop_hold           released frame behind the hold pointer, or a frame
                    whose verdict came after the hold pointer passed it
rx_malformed        ended good before its class stood
==================  ==========================================================

rx_frame and rx_bytes count every status word, good or bad, with the length
it carries. The lane core leaves tx_underrun at zero. ngauruhoe_chip takes it
from the transmit path of the port, which raises it in core_clk for a frame
that the MAC cut short because the transmit FIFO ran dry. Such a frame is also
counted in tx_frame or tx_abort by its status word.

A frame that runs out of buffer or link room in its middle keeps the words
written so far and its status word is written with the spare bit set. If it
sent a lookup, its end status goes to the engine as bad. It is counted in
drop_buffer, or in drop_bad if it also ends bad. A frame that finds no
descriptor or no room at its first word is not written at all and is counted
at its status word, in drop_bad if that is bad. A status word without data
words is counted in drop_bad or rx_malformed. A runt is counted in drop_bad
whatever its class, since the class counts only at a good end.

Resets
------

======================  ======================================================
Reset                   Effect
======================  ======================================================
rst_n low               the whole lane, epoch 0, serializer and output register
cfg.enable low          the lane reset: input, parser, ring, queues, egress
======================  ======================================================

The lane reset follows cfg.enable one cycle later. lane_epoch is incremented
when cfg.enable falls, so the engine can drop what is left of the old epoch.
While the lane is in reset and during the ring clear after it, rx_ready is low.
It rises at most 132 cycles after the reset ends (128 for the clear, the rest
for the reset and ready registers). The testbench resets the lane both ways in
the middle of a frame, with the next frame already waiting at the input, and
checks that rx_ready stays low through the clear, rises within that bound and
that the waiting frame is sent.

Timing
------

The lane closes at 100 MHz out of context, a third above core_clk, which the
full device takes back in routing. The figures come from ``make lane-ooc``,
which synthesizes lane_core with the options of the full image
(``synth_ecp5 -nowidelut``) and routes it with
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100``
on seeds 1 to 4 side by side. The earlier rows are kept for comparison. The
rows with default synthesis options repeat the first measurement of the lane,
which did not use ``-nowidelut``.

=========  ==============  ======  ============  =====  =====
Version    Synthesis       Seed    Fmax (MHz)    LUTs   FFs
=========  ==============  ======  ============  =====  =====
first      ``-nowidelut``  1 to 6  51.4 to 55.2  3,677  960
second     ``-nowidelut``  1       108.6         3,396  1,358
second     ``-nowidelut``  2       112.7         3,396  1,358
second     ``-nowidelut``  3       102.4         3,396  1,358
second     ``-nowidelut``  4       104.0         3,396  1,358
third      ``-nowidelut``  1       102.5         4,665  1,617
third      ``-nowidelut``  2       99.9          4,665  1,617
third      ``-nowidelut``  3       102.9         4,665  1,617
third      ``-nowidelut``  4       104.1         4,665  1,617
fourth     ``-nowidelut``  1       105.7         3,405  1,315
fourth     ``-nowidelut``  2       113.4         3,405  1,315
fourth     ``-nowidelut``  3       110.9         3,405  1,315
fourth     ``-nowidelut``  4       111.0         3,405  1,315
fifth      ``-nowidelut``  1       111.6         3,536  1,349
fifth      ``-nowidelut``  2       107.5         3,536  1,349
fifth      ``-nowidelut``  3       108.9         3,536  1,349
fifth      ``-nowidelut``  4       109.7         3,536  1,349
sixth      ``-nowidelut``  1       110.3         3,334  1,356
sixth      ``-nowidelut``  2       110.1         3,334  1,356
sixth      ``-nowidelut``  3       103.6         3,334  1,356
sixth      ``-nowidelut``  4       108.2         3,334  1,356
seventh    ``-nowidelut``  1       111.7         3,400  1,387
seventh    ``-nowidelut``  2       112.0         3,400  1,387
seventh    ``-nowidelut``  3       108.9         3,400  1,387
seventh    ``-nowidelut``  4       105.9         3,400  1,387
this       ``-nowidelut``  1       111.9         3,425  1,393
this       ``-nowidelut``  2       109.8         3,425  1,393
this       ``-nowidelut``  3       108.9         3,425  1,393
this       ``-nowidelut``  4       106.5         3,425  1,393
first      default         1       59.6          3,802  960
second     default         1       114.0         3,548  1,358
=========  ==============  ======  ============  =====  =====

LUTs are the TRELLIS_COMB cells of the nextpnr report, which include the
distributed RAM. No hold violation was reported on any seed. This version
holds the parser's class until the four bytes after its last byte are in, 25
LUTs and 6 flip-flops more, and meets 100 MHz on all four seeds (``make -j2
lane-ooc`` with ``LANE_SEEDS`` 1 2 and then 3 4, commit 908d171). The check
sits in flops beside the parser phase. Kept as a fourth phase, it fed the
class decisions of the next word through one more LUT level, and the lane
reached 98.0 and 100.8 MHz on seeds 1 and 2. The seventh version added the
same-flow pass for a released frame past its wait and the restart of the
wait, 66 LUTs and 31 flip-flops, and met 100 MHz on all four seeds (``make
lane-ooc`` with ``LANE_SEEDS`` set to one seed at a time, commit f726f57). No worst path runs through the new pass, and lane_egress routed
alone reaches 123 MHz on seed 1, limited by the wire backlog count. The sixth
version dropped the held marks with their candidate bits and added the release
wait, 202 LUTs fewer and 7 flip-flops more, and met 100 MHz on all four seeds
(``make -j2 lane-ooc`` with ``LANE_SEEDS`` 1 2 and then 3 4, commit
65e248c). The fifth version added the release window and the choice of stamp
for the latency pointer, 131 LUTs and 34 flip-flops, and met 100 MHz on all
four seeds (``make -j3 lane-ooc`` on commit 3c44d00). The fourth version met it
as well. It moved the stamps into one EBR and the candidate bits into
distributed RAM rows, and it read the release flags of the tail a cycle
ahead (see `Descriptor storage`_). Rerun with the same tools
just before that change, the third version reached 105.5, 99.7, 104.0 and
100.9 MHz on seeds 1 to 4 with 4,655 LUTs. Synthesized alone, the lane had
these cells before and after it:

=================  ======  =====
Cell               before  after
=================  ======  =====
LUT4               2,623   1,887
CCU2C              200     213
TRELLIS_DPR16X4    245     153
TRELLIS_FF         1,617   1,315
DP16KD             4       5
=================  ======  =====

A first attempt put the stamps and a copy of the frame starts into two EBRs
and closed at 80 to 86 MHz, on the EBR output feeding the buffer room
comparison. With the starts back in distributed RAM and the stamps in one EBR,
the lane reached 83 to 91 MHz, limited by the age compare and the tail release,
both feeding the next stamp address. The compare then became a single carry
chain against a registered limit, and the tail release starts from a register.
The flow hash write from the parser's key is registered as well, which was the
worst remaining path on one seed.

The third version misses 100 MHz on seed 2 by 0.02 ns and meets it on the
other three. It adds the wire backlog count, the end stamps, the drop causes,
a third rule in the event port, the held candidate bits and the banked flow
hashes, about 1,270 LUTs and 260 flip-flops. Two paths had to be cut to get
there. The backlog increment of a word is registered before it is added, and
the late flags of the sweep result are registered, so every sweep now passes
the check state. The same-flow pass reads a group in one cycle and compares
its hashes in the next.

The first version lost its time on one path from the ring tail through the
start address read, the buffer room comparison and rx_ready into every parser
register. rx_ready is now a flop, the parser reads the input register, buffer
room and ring room are registered, the verdict live check sits in the verdict
register, and the key queue is in flops. The next limits were the ring event
port, which read, decoded and wrote a descriptor in one cycle, and the store
buffer EBR, whose output without its register takes 5 ns. The event port now
has a select and an apply stage, and the buffer output is registered.

The extra stages cost cut-through latency. In the cut-through test (a word
every fourth cycle) the first word of a frame leaves 15 cycles after its 16th
word was taken in ``make lane-test`` on commit 1c966be and on this version.
It was 13 cycles when the check state was made part of every sweep, 11 cycles
before that and 9 cycles in the first version. The first word is read
speculatively so that the buffer register costs nothing.

=============
Specification
=============

Function
========

The card forwards Ethernet frames between the two ports of each of four port
pairs. Port n belongs to pair n/2. Its side is n mod 2, where side 0 is the
inside port and side 1 the outside port, and its partner is port n XOR 1. A
port forwards only to its partner, and only after a verdict for the frame's
flow.

A frame is written into the store buffer of the lane of its ingress port. The
lane extracts the flow key while the frame arrives and sends it to the flow
engine, which returns a verdict. The partner port starts sending the frame as
soon as the verdict allows it, which for a long frame is before its last byte
has arrived. A frame of an unknown flow is judged by the new-flow classifier,
and the flow is then inserted into the flow table with that verdict. Frames
that are not IPv4 TCP, UDP or ICMP (other traffic) take the default action of
the ingress port's zone, decided in the lane without a lookup.

The flow table has two parts. The filter is on chip and holds a 12-bit
fingerprint for each of 65,536 slots (16,384 buckets of four). The SRAM holds
one 144-bit record per slot. A lookup reads the filter, and only slots whose
fingerprint matches select records to read from the SRAM. A lookup therefore
reads one record in the normal case.

Every port has a zone (PORT_CONTROL.ZONE, three bits). After reset the zone of
a port is its side.

Flow key
========

Key extraction
--------------

The parser reads the frame from its destination address. The lane and the
model apply the same rules.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame
     - Treatment
   * - ethertype 0x0800
     - IPv4 header follows at byte 14
   * - ethertype 0x8100, then 0x0800
     - tagged once, VLAN ID = TCI[11:0], IPv4 header at byte 18
   * - outer 0x88A8, a second tag (0x8100 or 0x88A8 inside the first), any other ethertype
     - other traffic
   * - IPv4 version other than 4, or IHL below 5
     - other traffic
   * - MF set or fragment offset not zero
     - other traffic
   * - IP protocol other than 1, 6 and 17
     - other traffic
   * - TCP (6)
     - ports at L4 bytes 0 to 3, flags at L4 byte 13
   * - UDP (17)
     - ports at L4 bytes 0 to 3
   * - ICMP (1)
     - type at L4 byte 0, identifier at L4 bytes 4 and 5 for type classes 1 to 4

IPv4 options are skipped (L4 starts at 4 × IHL bytes after the IPv4 header).
The header checksum and the total length are not checked. A fragment or another
IP protocol is other traffic as soon as the protocol byte (IPv4 byte 9) has
arrived, so its decision never needs the options.

A frame that ends before the bytes needed for its decision have arrived is
malformed. The FCS is no part of the headers, so a frame whose key would need
one of its last four bytes is malformed. It is dropped, counted in RX_MALFORMED, and sends no lookup. It
does not take a default action.

TCP flags are passed on as tcp_flags = {RST, FIN, SYN, ACK}.

ICMP has no ports. The type selects a type class, and the key carries the
identifier and the class.

.. list-table::
   :header-rows: 1

   * - ICMP types
     - Class
     - inside_port
     - outside_port
   * - 0, 8 (echo)
     - 1
     - identifier
     - 1
   * - 13, 14 (timestamp)
     - 2
     - identifier
     - 2
   * - 15, 16 (information)
     - 3
     - identifier
     - 3
   * - 17, 18 (address mask)
     - 4
     - identifier
     - 4
   * - every other type
     - 0
     - 0
     - 0

Normalization
-------------

The key is normalized by the side of the ingress port, because both
directions of a flow must find one record. For a frame from an inside port,
the inside address and port are the frame's source fields and the outside
address and port its destination fields. For a frame from an outside port it is the other
way round. The ICMP fields are the same in both directions. The pair field is
the ingress port's pair, and the protocol field is the IP protocol.

Key layout
----------

The key is flow_key_t of ngh_pkg, 118 bits.

========  ============  =====================================
Bits      Field         Content
========  ============  =====================================
1:0       pair          ingress port / 2
9:2       protocol      IP protocol (1, 6 or 17)
41:10     inside_addr   IPv4 address of the inside host
73:42     outside_addr  IPv4 address of the outside host
89:74     inside_port   port of the inside host, or ICMP identifier
105:90    outside_port  port of the outside host, or ICMP type class
117:106   vlan          zero in release 1, VLAN ID in release 2
========  ============  =====================================

Flow hash
=========

The hash is keyed tabulation over the 30 nibbles of the key. Nibble n is
key[4n+3:4n], where nibble 29 carries key bits 117 and 116 and two zero bits.
Each nibble value v selects entry T[n][v] of a table of 16 entries of 26 bits.

.. code-block:: text

   h  = T[0][nibble 0] ^ T[1][nibble 1] ^ ... ^ T[29][nibble 29]
   i1 = h[13:0]
   f  = h[25:14], and f = 0 becomes f = 1
   i2 = i1 ^ g(f)

Zero marks an empty slot, which is why a fingerprint of zero becomes one. g is
a fixed XOR matrix from 12 to 14 bits of rank 12. g(f) is not zero for any
f other than zero, and i2 differs from i1.

The 480 table entries are filled from a 64-bit seed. Entry e = 16n + v is:

.. code-block:: text

   a = seed[31:0] ^ e
   b = seed[63:32] ^ C0
   for r = 0 to 15:
       a = a + b                      (mod 2^32)
       b = rotl32(b, 13) ^ a
       a = rotl32(a, 16) + K[r]       (mod 2^32)
   T = (a ^ b) & 0x3FFFFFF

Sixteen rounds are needed because with fewer the entries of one seed stay
correlated, and keys that differ in only a few nibbles (sequential client ports,
for example) then share (i1, f) far more often than random keys.

C0, K[0] to K[15], g and the default seed come from scripts/gen_hash.py, which
uses a fixed generator seed and writes rtl/pkg/ngh_hash_pkg.sv and
model/include/hash_consts.hpp. One pipelined copy of the hash serves all eight
lanes at the engine input.

The seed is written through HASH_SEED_LO and HASH_SEED_HI. These registers are
not cleared by a core reset and hold the generated default after
configuration. A new seed takes effect at the next filter clear (core reset,
sram_clk reset takeover, or CONTROL.FLUSH). The table fill runs one mixer round
per core cycle during the clear. It takes 7,920 cycles after the cycle that
loads the seed, so the hash is ready 7,921 cycles after the fill starts, well
inside the 16,384 cycles of the clear.

The seed keeps an outside sender from choosing keys that share a bucket pair
and fingerprint. With a fixed linear hash such keys can be computed, and 64 of
them make every lookup read eight records (32 SRAM words).

Filter
======

The filter holds 16,384 buckets of four 12-bit fingerprints in 48 DP16KD
blocks, each configured 16K × 1. Slot position p (0 to 3) has its own 12
blocks, which are addressed by the bucket index. A write of one slot leaves
the other three slots of its bucket untouched. Port A reads and port B writes,
one bucket address per cycle on each port.

A read takes two cycles (address register and output register). A write issued
on port B while a read of the same bucket is under way is forwarded into the
read result. The filter read of a lookup reads i1 and i2 on port A in two
consecutive cycles. Lookups have priority on port A, and the path search of an
insert uses only port A cycles that lookups leave free. A full table slows
inserts but not lookups.

A filter clear writes zero to every bucket address on port B in 16,384 core
cycles (218.5 µs). No lookup is accepted until the clear has finished, which
STATUS.FILTER_READY shows.

SRAM map and record
===================

Address
-------

The SRAM word address (sram_a[18:0]) is {slot[15:0], word[2:0]}, and the slot
index is {bucket[13:0], position[1:0]}. Every slot owns eight words. Words 0 to
3 hold the record and words 4 to 7 are reserved and are not written.

=============  =================================
sram_a bits    Content
=============  =================================
18:5           bucket
4:3            position within the bucket
2:0            word within the slot
=============  =================================

Record
------

A record is flow_record_t of ngh_pkg, 144 bits: the key in bits 117:0 and the
flow state in bits 143:118. Word w of the slot is record[36w+35:36w], carried
on sram_dq[35:0].

=====  ===========  =====================================================
Word   Record bits  Content
=====  ===========  =====================================================
0      35:0         pair, protocol, inside_addr[25:0]
1      71:36        inside_addr[31:26], outside_addr[29:0]
2      107:72       outside_addr[31:30], inside_port, outside_port, vlan[1:0]
3      143:108      vlan[11:2], flow state
=====  ===========  =====================================================

Word 3 holds the whole flow state. A state update therefore writes word 3
alone (word mask 4'b1000), rewriting vlan[11:2] from the record image. Words 0
to 2 are written only by inserts and moves.

The flow state is flow_state_t, 26 bits.

===========  ============  ==========  =========================================
State bits   Record bits   Field       Content
===========  ============  ==========  =========================================
0            118           permit      1 permit record, 0 deny record
10:1         128:119       rule        rule index, or {1, 3'b0, in_zone, out_zone} for a zone-pair default
13:11        131:129       tcp_state   NEW 0, EST 1, FIN_OPENER 2, FIN_ANSWER 3, CLOSING 4
14           132           opener      side that opened the flow, 0 inside, 1 outside
25:15        143:133       last_seen   aging tick of the last refresh, modulo 2048
===========  ============  ==========  =========================================

tcp_state is also used for UDP and ICMP, which use only NEW and EST.

SRAM controller
---------------

The SRAM controller takes commands (sram_cmd_t) from core_clk through an
asynchronous FIFO and returns one 144-bit record per read command through
another. It executes commands in order, one SRAM cycle per selected word in
word order, and inserts one idle cycle at every change from reads to writes
and from writes to reads. The engine queues writes and issues them in groups
of eight words to save turnarounds. Addresses, controls and write data leave
from output registers, the SRAM clock is forwarded through ODDRX1F, and read
data is captured in input registers behind delay elements.

Per-flow packet and byte counters are not kept, because reading and writing
them would need six words per packet (95 M words/s).

Flow engine
===========

Operations
----------

Every operation on the flow table passes through one pipeline in core_clk.

============  ====================  ==================================================
Operation     Source                Effect
============  ====================  ==================================================
lookup        lane                  finds the record, refreshes it, returns the verdict
insert        pending entry         places a record and its fingerprint, releases the waiting frames
move          insert path search    relocates one entry to its alternate bucket
delete        TCP RST, aging        clears the fingerprint and queues an export record
age check     aging sweep           reads the state of one slot and deletes the flow if it has expired
============  ====================  ==================================================

The stages are arbitration, hash and alternate bucket, filter read, match, SRAM
access, key compare and state update. Arbitration serves the eight lanes round
robin and gives maintenance operations (inserts, moves, deletes, age checks) a
guaranteed share of the slots.

Match stage and ordering
------------------------

The match stage is the single point of order. Operations are ordered by the
cycle in which they pass it (match order), and an operation sees exactly the
filter writes and table changes of the operations that passed before it. Every
outcome stated in this document is that of applying the operations one at a
time in match order, with the exceptions for end status given under
`Table changes and end status`_. Misses are decided only in the match stage.

The rules are those of the pipelined engine, whose match loop decides in its
second stage (M2) and whose record path decides in its own stage (RW) between
two M2 cycles. Both count as passing the match stage. The one-cycle engine
(ENGINE=onecycle) follows the same rules, and where its rule differs, one
sentence says how.

The match stage compares the eight fingerprints of the two buckets with f and
checks two tables.

The in-flight table holds every slot that an operation is reading, writing or
moving, with the latest record image of each. An operation that meets a busy
slot either takes the forwarded image or waits in a replay queue. It does not
read the SRAM behind a pending write. A lookup of a slot held by a state event
takes its verdict at once from the image, and only its own state change waits
(see `State events`_).

The pending-new-flow table holds each key that has missed and is being
classified or inserted. A miss whose key is already pending attaches to that
entry instead of starting a second insert. A pending entry is freed when the
new-flow unit takes the visibility event of its insert. That event is queued
behind every miss decided before the fingerprint write, and a lookup decided
after the write sees the fingerprint, so no operation can miss both. The
one-cycle engine frees the entry in the cycle of the fingerprint write itself,
which is the same place in match order.

An operation that goes round again re-enters at the filter read. This applies
to operations leaving the replay queue and to lookups whose fingerprint matched
a slot whose record key differs (a false positive). It thus acts on no filter
image older than its own return. A slot that an operation has excluded after a
false positive stays excluded only while it has not been written since.

A lookup reads the records of matching slots one at a time, primary bucket
positions 0 to 3 first and then alternate positions 0 to 3, and stops at the
first record whose key equals its own. When every matching record differs, the
lookup is a miss.

The protocol models settle 32 rules of the engine, listed in the protocol
models document (section Rules settled by the models). Rules 1 to 18 were
settled for the single-cycle match stage and rules 19 to 32 for the engine
split into the front, the match loop, the record path and the new-flow unit.
The engine follows all of them. These correct faults that the models found in
the plan:

- A lane may have two undecided lookups, each holding one of the lane's two
  verdict places. Verdicts of lookups with the same bucket_1 and fingerprint
  are delivered in arrival order, and a verdict of another pair is delivered
  as soon as it is decided. A first frame that goes round and then misses has
  its verdict only after classification, up to 3,360 cycles at the full
  pending share, so holding an established frame of another flow behind it
  would break the latency limit of 150 cycles. An end status is granted only
  after its own lookup is decided. While the lane's
  older lookup is undecided, its newer lookup goes round instead of deciding
  a miss, a miss with replace or a handover, so its event follows the older
  one's. A lookup whose slot is held by a frame of its own lane goes round
  until that frame's end status has been applied, because that end status may
  delete the flow. Otherwise a later frame of the flow could take V_FWD_HIT
  and leave before the older one, and an end status could overtake its
  lookup. The one-cycle engine follows the same rules.
- A delete of a slot cancels the state changes waiting on it, and a move
  carries them to its destination. Otherwise an RST waiting behind an age
  check could delete a newer flow inserted later under the same key.
- A slot stays in the in-flight table until its last queued write has been
  issued to the SRAM command FIFO, which the controller executes strictly in
  order. A read can therefore never pass a grouped write of its slot.
- An insert keeps LOCK_INSERT until every frame attached or handed over to
  it has been delivered, including handovers still on their way through the
  event queue. A lookup of the flow therefore hits only after every frame
  released by the insert. Otherwise a handover arrives after its entry is
  gone, or the lane's next frame of the flow hits and leaves before it. The
  one-cycle engine takes no such lock and lets the lookup hit, but holds back
  the verdicts of decided lookups while a release walk is queued or under way.
- A fingerprint write on port B reaches the compare of every operation that
  is decided after it. A write that an operation's M1 compare missed would let
  the operation decide a miss that reaches the event queue behind the
  visibility event, and the flow would be inserted twice.

Two more were decided while the models were written: a pending entry is never
freed while its classification is outstanding, and after a lane's epoch
changes a good end status of the old epoch no longer starts an insert.

Lookup
------

A lookup carries the key, the side s of the ingress port, the tcp_flags and
the ICMP type. The outcome depends on the record found.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Found
     - Outcome
   * - permit record
     - verdict V_FWD_HIT. last_seen is set to the current tick at once. A state event holds the slot (see `State events`_).
   * - deny record, s equals opener
     - verdict V_DROP_DENY. last_seen is set to the current tick at once. The record does not become established.
   * - deny record, s differs from opener
     - treated as a miss that is classified afresh from side s (see `Deny records`_)
   * - permit record, or deny record with s equal to opener, whose insert still holds LOCK_INSERT
     - handed over. The frame attaches at the tail of the insert's frames and takes their verdict after them, without the miss rules, a refresh of last_seen or a state event. The one-cycle engine decides it by the first two rows instead.
   * - nothing
     - miss, as below

A miss is handled in this order:

1. A TCP frame without SYN, or with SYN and ACK, or with RST, creates no flow
   and gets V_DROP_NOSTATE.
2. If the key is pending and an attachment is free, the frame attaches to the
   pending entry.
3. If the key is pending with no attachment free, or a pending entry of
   another key has the same i1 and fp, or the ingress port already owns
   PENDING_SHARE pending entries, or the pending table or the attachment
   table is full, the frame gets V_DROP_CAP. PENDING_COLLIDE counts the frames
   refused for another key's entry. The one-cycle engine searches the pending
   table by key, so it makes a second entry for such a frame and never counts
   PENDING_COLLIDE.
4. Otherwise a pending entry is made for the key, owned by the ingress port,
   and the classifier judges the frame.

The pending table has 64 entries, which is eight ports at a share of 8, and
the attachment table has 64 entries. The default share is 3 (see `Hold
limit`_), so at most 24 of the pending entries are in use at once. Every
frame that waits on a pending entry holds an attachment, the frame that made
the entry included. A pending entry is freed when it is resolved, and each of
its attachments when the release sends that frame's verdict, one frame a
cycle in attach order.

Room in both tables is judged at the match stage, in the cycle in which the
miss is decided, against the entries in use in that cycle. Arbitration never
waits for room. A full table therefore costs only the frames that need an
entry or an attachment while it is full, and lookups of established flows and
end status messages are granted as usual. A grant that waited for room would
hold back every lane whenever the ports' shares together fill the tables, as a
flood of new flows on all eight ports does.

Insert
------

A pending entry is resolved when its classification is known and one of its
attached frames has ended good. The record made from it has last_seen set to
the current tick, opener set to the side of the frame that made the entry,
tcp_state NEW, and the rule and permit bit from the classifier. Deny records
are inserted like permit records.

If the unestablished count of the opener's port has reached UNEST_CAP,
nothing is inserted and every attached frame gets V_DROP_CAP. Otherwise the record is
inserted, and every attached frame gets V_FWD_NEW for a permit record or
V_DROP_DENY for a deny record, in the order the frames attached. If every
attached frame ends bad, the entry is abandoned and every attached frame gets
V_DROP_ABANDON.

An entry is abandoned only once its classification is known and every frame
attached to it has ended bad, so V_DROP_ABANDON never reaches a frame that has
not ended or that ended good. Until the classifier answers, which can take up
to 1,120 × PENDING_SHARE cycles (see `Classifier`_), the entry stays even if
every frame has ended bad. A first frame of the flow that misses meanwhile,
from either port, attaches to it and takes the entry's classification, which
was made from the side of the frame that made the entry.

The abandon takes its place in match order a few cycles after the later of the
classifier's answer and the last bad end, where the new-flow unit's scan picks
the entry. A miss of the key decided before that place attaches to the entry,
which then waits for the new frame's end status. A miss decided after it finds
no entry and makes a new one, owned by its own port and classified from its own
side. The specification leaves the place free within those few cycles, and
the flow engine document gives the engine's rule (section Releases). The bit-exact
model abandons an entry only when told to, so that its testbench can place the
abandon where the engine made it.

An insert writes the record to the SRAM before its fingerprint becomes
visible. It takes the lowest free position of whichever of its two buckets has
more free positions, and of the primary bucket when both have the same number.
Keeping the two buckets even this way cut the insert failures at 95 % load in
the full-size model run from 1,134 to 720 in 6.0 M inserts.

When both buckets are full, a breadth-first path search over the filter finds
the shortest chain of moves to a free slot, at most three moves deep. The
search starts from the eight entries of the two buckets (primary positions
first). Each visited entry costs one port A read of its alternate bucket, and
the first entry whose alternate bucket has a free position ends the search. A
failed search reads 2 + 8 + 32 + 128 = 170 buckets. The moves are carried out
from the free end backwards, each to the lowest free position of its
destination bucket. Every entry stays findable throughout.

If no path exists, the insert fails. The attached frames still take the
classifier's verdict (V_FWD_NEW or V_DROP_DENY), INSERT_FAILS counts the
failure and IRQ_STATUS.INSERT_FAIL is set. Later frames of the flow miss and
are classified again.

Move
----

A move of an entry from source slot to destination slot proceeds as follows.

1. It locks both slots and waits until the operations in flight on the source
   have finished.
2. At the match stage it checks that the source still holds the same
   fingerprint and the destination is still empty. If not, it abandons the
   path, and the insert searches again.
3. It copies the record (SRAM read of the source, write of the destination).
4. It sets the destination fingerprint, and clears the source fingerprint in
   the next cycle.
5. It releases both locks once the source is clear.

The two fingerprint writes take two cycles because source and destination can
have the same position, and then both fall in the same 12 blocks, whose port B
takes one address per cycle. Because the destination is set first, a lookup
always finds the entry in one of the two slots. Both slots stay locked until
the source is clear, and no lookup sees the entry twice. The re-check in step
2 keeps a move from bringing back an entry that a delete removed while the
move waited.

Delete
------

A delete resolves its slot by key like a lookup (an RST delete) or by slot (an
age check). It holds the slot locked until the fingerprint is cleared. A
delete racing a move finds the entry wherever it is. It then queues an export
record (see `Flow export`_) and lowers the unestablished count if the record
was unestablished.

Table changes and end status
----------------------------

The flow table changes only for frames that end good. There are three
exceptions to plain match order, all of them safe:

- A lookup refreshes last_seen at once, whatever the end status, since a wrong
  refresh only delays aging.
- A state event holds its slot until the end status of its frame arrives.
- An insert waits for a good end status of an attached frame.

State events
------------

A lookup that finds a permit record computes the next state from the record
as last written. If the next state differs from the current one, or the frame
is a TCP RST, the lookup is a state event. The event holds the slot until the
lane reports the end status of the frame. A good end writes the new state, or
deletes the flow for an RST. A bad end changes nothing more.

Other lookups of a held slot get their verdict at once from the in-flight
image. Their last_seen refresh is applied at once. If such a lookup is itself a
state event, its state change waits until the earlier events of the slot have
resolved, and the next state is then computed from the state at that time.
Moves, deletes and age checks of a held slot wait until the hold ends.

A frame handed over to an insert makes no state event (see `Lookup`_). A
SYN-ACK that meets LOCK_INSERT therefore takes V_FWD_NEW, not V_DROP_NOSTATE,
and a flow whose answering side sends only while the lock is held stays NEW
until its next frame from that side. In the one-cycle engine such a frame
hits and makes its state event.

A held slot keeps a 1,518-byte frame's flow locked for about 11.7 µs (the
lookup is sent near byte 54, and 1,464 more bytes take 11.7 µs). Answering
other lookups from the image keeps frames of the other direction from waiting
that long.

TCP state machine
=================

Side s is the side of the frame. The answerer is the side that differs from
the opener.

================  ===============================  ================
State             Frame                            Next
================  ===============================  ================
any               RST from either side              flow deleted
NEW               any frame from the answerer       EST
EST               FIN from the opener               FIN_OPENER
EST               FIN from the answerer             FIN_ANSWER
FIN_OPENER        FIN from the answerer             CLOSING
FIN_ANSWER        FIN from the opener               CLOSING
================  ===============================  ================

Every other combination leaves the state as it is and is no event. A UDP or
ICMP flow moves from NEW to EST on its first frame from the answerer and has no
other events. A deny record has no events.

A TCP flow is created only by a frame with SYN set and ACK and RST clear. A
flow that ends with FIN in both directions stays in CLOSING until it ages out.

Aging
=====

The management block gives a tick every TICK_DIV core cycles (default
75,000,000, one second) and the tick counter now[10:0]. The aging sweep visits
every slot once per tick in index order and issues an age check for each
occupied one. A tick that comes during a sweep starts the next sweep when this
one ends, so a TICK_DIV shorter than a sweep ages flows late. An age check reads the whole record (words 0 to 3). The flow has expired
when (now − last_seen) mod 2048 ≥ timeout, and it is then deleted and
exported.

===================================  ================  ==========
Record                               Register          Default
===================================  ================  ==========
NEW (any protocol), or deny          TIMEOUT_UNEST     30
EST, UDP or ICMP                     TIMEOUT_EST       120
EST, FIN_OPENER, FIN_ANSWER, TCP     TIMEOUT_TCP       1800
CLOSING                              TIMEOUT_CLOSING   10
===================================  ================  ==========

Timeouts are in ticks and at most 2047. A change of a timeout register applies
from the next age check of each flow. An age check that meets a held or busy
slot is dropped, and the next sweep checks the flow again. An entry that moves
during a sweep can be missed by that sweep, which delays its aging by one tick,
or visited twice, which is harmless.

Unestablished flows
===================

A flow is unestablished while its record is in state NEW (any protocol) or is
a deny record. Each is counted against its opener's port, 2 × pair + opener.
No insert is made while the opener's port has UNEST_CAP unestablished flows
(default 4,096), and the frames get V_DROP_CAP. Unestablished flows have a
short timeout of their own (TIMEOUT_UNEST). A flood of new flows on one port
therefore cannot fill the table for the others.

The pending share limits the outstanding new flows of each port (PENDING_SHARE,
default 3) and is checked when a pending entry is made, together with the
room in the pending and attachment tables (see `Lookup`_). The classifier takes
pending entries from the ports round robin.

Deny records
============

A deny record blocks its flow only from its opener's side. Frames from the
opener's side are dropped (V_DROP_DENY) and refresh last_seen. A frame from the
other side is a miss that is classified afresh from that side. A host that was
the target of a denied flow can then still open a permitted flow with the same
key.

Such a frame follows the miss rules (a TCP frame that is not a plain SYN gets
V_DROP_NOSTATE). Its pending entry resolves like an insert.

- A permit answer replaces the record's permit bit, rule and opener (state NEW,
  last_seen the current tick) once an attached frame has ended good. The flow
  is counted unestablished on the new opener's port and no longer on the old
  one's. The frames get V_FWD_NEW. If the new opener's port has reached
  UNEST_CAP, the record is left alone and the frames get V_DROP_CAP.
- A deny answer leaves the record alone and the frames get V_DROP_DENY.

While the key is pending, frames from the deny record's opener side still hit
the record and get V_DROP_DENY at once. Without this rule, a denied packet
from outside (UDP to inside host H, port 4000) would make a deny record that
later drops H's own permitted packets from port 4000 until it ages out.

A frame from the other side of a deny record whose insert still holds
LOCK_INSERT is such a miss with replace, not a handover, and a permitted
replace waits until the lock is released. The deny record rule therefore holds
from the first frame after the insert. The one-cycle engine holds no lock
after an insert, and its replace waits only while the slot is busy.

New-flow classifier
===================

Rules
-----

The classifier holds 512 rules. A rule is eight 32-bit words, word k of rule r
at byte address RULE_BASE + 32r + 4k.

=====  ========  ============================================================
Word   Bits      Field
=====  ========  ============================================================
0      0         valid
0      1         permit
0      4:2       in_zone
0      5         any in_zone
0      8:6       out_zone
0      9         any out_zone
0      17:10     protocol
0      18        any protocol
1      31:0      source address
2      5:0       source prefix length, 0 to 32 (larger values act as 32)
2      13:8      destination prefix length, 0 to 32
3      31:0      destination address
4      15:0      source port low
4      31:16     source port high
5      15:0      destination port low, or lowest ICMP type in bits 7:0
5      31:16     destination port high, or highest ICMP type in bits 23:16
6, 7   31:0      reserved, written as zero
=====  ========  ============================================================

Unlisted bits are written as zero.

Matching
--------

The classifier judges the frame in its own direction, not the normalized key.
Source and destination are the frame's own, in_zone is the zone of the ingress
port and out_zone the zone of its partner. A rule matches when all of these
hold:

- it is valid
- in_zone matches or any in_zone is set, and likewise out_zone and protocol
- the top source-prefix-length bits of the source address equal those of the
  rule, and likewise for the destination
- for protocol 1, the ICMP type lies in [word 5 bits 7:0, word 5 bits 23:16]
  and the source range is not checked
- for other protocols, source port and destination port lie in their
  inclusive ranges

The first valid matching rule (lowest index) decides permit or deny, and the
record's rule field is its index. With no match, the zone-pair default
decides. It is bit in_zone × 8 + out_zone of ZONE_PAIR_PERMIT (HI holds in_zone
4 to 7), and the rule field is {1, 3'b0, in_zone, out_zone}.

At least four rules are compared per core cycle, and a scan of all 512 rules
takes at most 140 cycles including its overhead. HITS[r] counts the
classifications decided by rule r.

Two copies
----------

The rules are kept in two copies. The host reads and writes the inactive copy
only. A write of 1 to CLASSIFIER_COMMIT swaps the copies between
classifications, and a classification in progress finishes on the copy it
started with. CLASSIFIER_STATUS.ACTIVE shows the copy in use. Nothing is copied
at a commit. After a commit the host writes into the copy that was active
before. A core reset keeps both copies and the active copy, and clears the hit
counters.

Counters
========

Every counter is 32 bits wide and wraps. Port block n counts events of port n.
RX and DROP counters count frames received on port n, and the TX counters
count frames transmitted on port n (which came from port n XOR 1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Counts
   * - RX_FRAMES, RX_BYTES
     - every frame received, good or bad, and the bytes kept including the FCS, 1,522 for a giant
   * - RX_FCS_ERRORS, RX_ERRORS, RX_RUNTS, RX_GIANTS, RX_OVERRUNS
     - frames ended bad for each reason of the receive status. A frame with several receive errors is
       counted for the first of overrun, RX_ER, giant, runt and FCS. A frame cut by RXC loss (RX_ABORT)
       counts in RX_FRAMES and in no error counter.
   * - RX_MALFORMED
     - frames that ended good before their key was complete
   * - TX_FRAMES, TX_BYTES
     - frames sent with a good status word, and their bytes
   * - TX_ABORTS
     - frames ended with TX_ER and an inverted FCS
   * - TX_UNDERRUNS
     - frames cut short on the wire because the transmit FIFO ran dry, also counted in TX_FRAMES or TX_ABORTS
       by their status word
   * - DROP_DENY, DROP_CAP, DROP_RESET, DROP_NOSTATE
     - frames dropped by verdict V_DROP_DENY, V_DROP_CAP, V_DROP_RST, V_DROP_NOSTATE
   * - DROP_OTHER
     - other traffic dropped by the zone default
   * - DROP_LATENCY, DROP_HOLD
     - frames dropped at the latency limit or the hold limit
   * - DROP_BUFFER
     - frames dropped because the ring, the store buffer or the link queue had no room
   * - DROP_BAD
     - frames that ended bad before they started, whatever their verdict

A frame is counted in at most one DROP counter. A V_DROP_ABANDON verdict only
reaches frames that ended bad, which DROP_BAD counts. The engine counters
(LOOKUPS to PENDING_COLLIDE) count the fields of engine_events_t. A counter
can lag its events by one statistics scan.

Lane
====

Receive
-------

The receive MAC captures RGMII with IDDRX1F in rx_clk. It removes the
preamble, checks the FCS and the length, and packs bytes into 36-bit words
(rx_word_t, first byte in bits 7:0) followed by a status word. A frame longer
than 1,522 bytes is cut there and ends with status RX_GIANT, which keeps it
from overrunning the buffer. A frame under 64 bytes ends with RX_RUNT. Frame
lengths include the FCS.

The receive FIFO (one EBR, 512 × 36) carries the words to core_clk. There the
frame is written into the store buffer (2,048 × 36, four EBRs) in arrival
order, while the parser extracts the key.

Ring and link
-------------

The ring holds 128 descriptors in arrival order. The descriptor index is the
tag of the frame's messages. Buffer space and descriptors are freed in arrival
order. A frame that finds no free descriptor at its start, or runs out of
store buffer before its end, is dropped and counted in DROP_BUFFER.

A keyed frame sends a lookup when its key is complete and an end status when
it ends (good for RX_GOOD, bad otherwise). Verdicts can return out of order,
since a hit returns sooner than a miss. A descriptor that sent a lookup is
freed only after its verdict has arrived. A tag is thus not reused while a
verdict for it can still come.

Egress
------

The egress of lane n sends lane n's frames out of port n XOR 1. It chooses
among frames whose verdict is known, in two classes, each oldest first:

1. established frames (V_FWD_HIT, and other traffic that its zone permits)
2. released frames (V_FWD_NEW)

A frame still waiting for its verdict does not block a frame of either class.
A port that receives back to back while its egress is behind always has an
established frame ready when the wire frees, so the released class is given
the wire once it has waited RELEASE_WAIT (512 cycles, 6.8 µs). The wait is
counted from the first choice that saw a released frame, and again from each
released frame taken. The established frames that then cannot meet 2 µs are
dropped while the released frame holds the wire (see `Latency behind a
released frame`_).

Each descriptor keeps a flow hash of the normalized key, computed in the lane.
Before an established frame is sent, every older released frame with the same
flow hash is sent first. Frames of one flow therefore leave in arrival order.
Every frame of a pending flow waits on the same pending entry and is released
in arrival order, and a later frame of the flow can hit only after the insert.

A frame with a forward verdict is sent cut-through once 64 bytes of it are in
the store buffer, or once it has ended if shorter. A frame that ends bad
before it has started is dropped and counted in DROP_BAD. One that ends bad
while it is being sent is finished with TX_ER and an inverted FCS and counted
in TX_ABORTS.

The latency age of an established frame counts core cycles from the moment
its last byte is written into the store buffer, since the 2 µs budget runs
from the last byte in. The egress adds the backlog of the transmit FIFO (5
bytes in 3 core cycles, 12 cycles a frame), and at least 11 cycles while the
wire is idle (see `Latency`_), so the limit is judged at the wire. An
established frame whose latency age passes LATENCY_LIMIT before it starts is
dropped and counted in DROP_LATENCY. While a released frame holds
the wire, the latency age counts from the 64th byte instead, and a frame can
be dropped while it is still being received (see `Latency behind a released
frame`_). The hold age counts from the
64th byte (or the last byte, if the frame is shorter). A released frame, or a
frame still waiting for its verdict, whose hold age passes HOLD_LIMIT before
it starts is dropped and counted in DROP_HOLD, and a verdict that arrives for
it later is ignored. An established frame that waits for older released
frames of its flow hash keeps the latency limit. If it cannot meet it, it is
dropped, at once while a released frame holds the wire and otherwise as soon
as the released frames of its hash have been taken. The flow hash has 6 bits,
so such a frame can belong to another flow, and the 2 µs bound must hold for
it all the same.
These limits bound the latency at line rate, when the egress has lost time to
released frames or to clock tolerance that it cannot win back at full load.

Transmit
--------

The transmit FIFO of each port (one EBR) carries words to tx_clk. The transmit
MAC sends preamble, SFD, the frame with its received FCS, and a gap of 12
bytes, through ODDRX1F. TXC leaves edge-aligned with the data, and the PHY adds
the delay.

If the transmit FIFO runs dry inside a frame, which happens when a cut-through
frame stops arriving, the MAC sends one byte with TX_ER, ends the frame and
discards its remaining words up to the status word. TX_UNDERRUNS of the port
counts the frame. The MAC reports every frame it ends (good, aborted or cut
short) through a toggle that crosses to core_clk with the outcome held beside
it, so an event is never lost or counted twice unless a reset of the transmit
path falls on it.

Management
==========

SPI and register bus
--------------------

The management SPI is a slave in mode 0, MSB first, at up to 10 MHz, sampled
in core_clk. A transfer is a command byte (0x02 write, 0x03 read), a 16-bit
byte address, on reads one turnaround byte, and 32 data bits. The frame and its
timing are given in the interface document. The SPI slave is the master of the
register bus, a core_clk request held until it is acknowledged.

Flow export
-----------

Every delete queues a 146-bit export record (reason and record, export_t) in
the export FIFO, which holds 204 records and takes a whole record in any cycle
while it holds fewer. A record takes five reads of EXPORT_DATA, and the SPI
drains at most about 30,000 records per second, far below a delete rate of up
to 500,000 per second. Export is therefore best effort. A delete never waits
for the FIFO. When the FIFO is full, the record is dropped and EXPORT_LOST
counts it. An age-check delete exports the record that its age check read. An
RST delete takes the record from the image its lookup read.

PHY management and flash
------------------------

Two MDIO masters (clause 22) serve the PHYs of the left side (ports 0 to 3) and
the right side (ports 4 to 7). MDC is core_clk / 32, 2.34 MHz, made by a
counter and sent from a core_clk register. phy_reset_n and phy_int_n of each
side are reached through PHY_CONTROL. The configuration flash is driven by
FLASH_CONTROL, with its clock reaching CCLK through USRMCLK.

mgmt_int_n is asserted while any enabled bit of IRQ_STATUS is set.

Clocks
======

=============  ====================  ===============================  ===============================================
Clock          Frequency             Source                           Logic
=============  ====================  ===============================  ===============================================
ref_clk        25 MHz                oscillator, GPLL input A2        PLL reference only
rx_clk[0:7]    125 MHz, free         RXC of each PHY, PCLK pin        receive MAC, write side of the receive FIFO
tx_clk         125 MHz               PLL A, VCO 750 MHz / 6           transmit MACs, read side of the transmit FIFOs
core_clk       75 MHz                PLL A, VCO 750 MHz / 10          lanes, engine, classifier, management
sram_clk       133.33 MHz            PLL B, 25 / 3 × 16, VCO 533.3    SRAM controller and SRAM I/O registers
=============  ====================  ===============================  ===============================================

PLL B makes sram_clk alone, because no VCO frequency in the 400 to 800 MHz
range divides to all of 75, 125 and 133.33 MHz. The design uses 11 of the 16
primary clocks. In the top the PLL outputs are the nets core_clk, tx_clk and
sram_clk_int, which carry the FREQUENCY constraints.

Every transfer between two clock nets is asynchronous, even core_clk to tx_clk
from the same PLL, because their edges come within 2.67 ns of each other. No
logic runs on a divided clock. MDC and the aging tick are made in core_clk,
MDC as a register output and the tick as an enable.

Resets
======

Reset domains
-------------

Each reset is asserted asynchronously and released synchronously in its own
clock by a reset synchronizer in ngauruhoe_chip.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Reset
     - Asserted by
     - Logic reset
   * - global
     - board_reset_n low, pll_a_locked low
     - every domain below, then a filter clear
   * - sram_clk
     - global, pll_b_locked low
     - SRAM controller and its FIFO halves, taken over in core_clk
   * - tx_clk
     - global
     - transmit MACs, read sides of the transmit FIFOs
   * - rx_clk[n]
     - global, RXC loss, port n disabled
     - receive MAC n, write side of its receive FIFO
   * - lane n in core_clk
     - global, port n disabled
     - lane n, its ring and its store buffer

A receive clock is lost when core_clk sees no RXC edge for 10 µs. The port
rejoins after RXC has run at 125 MHz for 100 µs, well inside the 1 ms allowed.

A reset of one domain alone
---------------------------

The core_clk and tx_clk resets never occur alone, because their only sources
also reset every other domain. The global reset clears everything except the
PLLs, HASH_SEED, the classifier rule copies and the choice of active copy, and
ends with a filter clear.

An sram_clk reset alone (PLL B unlock) is taken over in core_clk.

1. Arbitration stops. No lane flit is accepted and no maintenance operation
   starts.
2. Every outstanding lookup and every frame attached to a pending entry gets
   V_DROP_RST, counted in RESET_DROPS. Holds are released without a state
   change, and pending entries, inserts, moves and deletes under way are
   dropped.
3. Both halves of the command FIFO and of the return FIFO are reset together.
   The core halves are held in reset until the sram_clk reset has been released
   and acknowledged back into core_clk.
4. The filter is cleared (the table fill runs again from HASH_SEED) and the
   unestablished counts are set to zero. The clear starts with step 3 and may
   run while the sram_clk reset lasts. Step 5 waits for both.
5. Arbitration resumes.

STATUS.SRAM_RESET is set from step 1 to step 5 and STATUS.FILTER_READY is clear
until step 5. The SRAM contents are not cleared, since no fingerprint points to
them. Flows are learned again from their next frames. A TCP connection that was
open at the takeover is not learned again, because a TCP miss without a plain
SYN creates no flow, and its frames are dropped as V_DROP_NOSTATE until the
hosts reconnect.

An rx_clk[n] reset alone (RXC loss) ends only the frame in progress, which is
marked bad (RX_ABORT). Frames already in the receive FIFO or the store buffer
keep their verdicts and are sent. A pulled cable therefore does not cut a
frame that the partner port is sending, which a flush of the store buffer
would do, since a frame takes up to 12.3 µs to send and RXC loss is declared
after 10 µs.

A lane reset alone (port n disabled) discards lane n's frames. It resets the
ring and the store buffer, changes the lane's epoch, holds receive MAC n in
reset, and drains and resets the receive FIFO as below. A frame of lane n that
port n XOR 1 is sending is finished with TX_ER and an inverted FCS. The
transmit MAC of port n keeps sending the frames of lane n XOR 1. To stop a
pair in both directions, both ports are disabled.

Receive FIFO reset
------------------

On RXC loss with the port enabled, the receive FIFO is emptied and reset in
this order.

1. Writes stop at a word boundary, or have already stopped because RXC is
   gone. The write pointer is not reset yet.
2. The core side drains the FIFO into the lane up to the last synchronized
   write pointer and marks the open frame bad (RX_ABORT).
3. Both pointers are reset together. The write side reset is asserted
   asynchronously from core_clk and needs no RXC.
4. The write side is released synchronously in rx_clk once RXC runs again
   (after 100 µs of RXC). Its release is acknowledged back into core_clk, and
   only then does the core side read again.

A port disable resets the lane, so the words queued for it are discarded
instead. The write side is held in reset at once, and the read side is cleared
once that reset has been seen in core_clk, without waiting for the lane's
rx_ready. No word of a frame from before the disable is offered after the port
is enabled again. An enable that arrives while the discard is running waits
until both pointers have been reset.

Resetting only the write pointer would leave the core side's copy of it at the
old value, and old words between the two pointers would reappear as frames.

No transfer during reset
------------------------

No port accepts a transfer while the logic behind it is in reset.

========================  ===============================================================
Port                      While its logic is in reset
========================  ===============================================================
RGMII receive             RX_CTL and RXD are ignored
RGMII transmit            TX_CTL low (idle)
SRAM                      sram_ce_n, sram_we_n and sram_oe_n high, sram_dq not driven
lane-to-engine link       link_ready low from the engine, link_valid low from the lane
verdicts                  a lane in reset ignores verdict_valid
SPI                       spi_miso not driven, spi_sck and spi_mosi ignored
MDIO                      phy_mdc low, phy_mdio not driven
register bus              no request is issued
========================  ===============================================================

First cycle after reset
-----------------------

A request in the first cycle after a reset ends is handled as follows.

- After the global reset, the register bus accepts a request from the first
  core cycle. The link stays not ready until the filter clear has ended
  (16,384 cycles). The receive MAC accepts the first frame whose start
  (RX_CTL rising after idle) is seen after the reset ended, and ignores a frame
  already under way.
- The SPI slave's synchronizers keep sampling through the reset, and a falling
  edge of CS# counts only after CS# has been seen high. A transfer whose CS#
  falls in the last two core cycles of the reset or later is taken, and one
  whose CS# was already low is ignored whole.
- After an sram_clk reset, the first lookup accepted after STATUS.FILTER_READY
  is set finds an empty table and is handled as a miss.
- After an rx_clk[n] reset or a port enable, the first frame accepted is the
  first whose start is seen after the write side was released.
- After a lane reset, the lane's first message carries the new epoch.

Epoch
-----

Every lane request carries the epoch of its lane (two bits), which changes each
time the lane is reset in core_clk. When the engine sees a lane's epoch
change, it treats every outstanding request of the old epoch as a frame that
ended bad. That releases slot holds without a state change and releases the
frame's pending attachments. A pending entry whose every frame has now ended
bad is abandoned once its classification is known (see `Insert`_), and until
then a first frame of the flow from the partner port attaches to it. The
engine drops a partly received message of the old epoch
and sends no verdict for an old epoch. The lane ignores a verdict whose epoch
differs from its own. A lane in reset therefore does not stall the engine or the
other lanes.

The epoch wraps after four changes. A port disable or enable takes one SPI
write (56 SCK periods, at least 5.6 µs), and four changes take far longer than
any request stays in the engine pipeline.

Clock-domain crossings
======================

Every path between two clock nets is one of the crossings below. A crossing
with a bound must have a routed delay, from the clock edge at its source
register to the input of its first synchronizer flop, below that bound.
For a Gray-coded pointer the bound is the shorter of the two clock periods,
so that at most one bit is in transition at any sampling edge. Each Gray bit
goes from its register to the first flop without logic between them.

.. list-table::
   :header-rows: 1
   :widths: 34 8 40 18

   * - Crossing
     - Count
     - Synchronizer
     - Bound on routed delay
   * - receive FIFO, rx_clk[n] to core_clk
     - 8
     - write pointer in Gray code, two flops
     - 8 ns
   * - receive FIFO, core_clk to rx_clk[n]
     - 8
     - read pointer in Gray code, two flops
     - 8 ns
   * - RXC activity, rx_clk[n] to core_clk
     - 8
     - bit 3 of a free-running RXC divider, two flops, edge detect
     - none
   * - receive reset request, core_clk to rx_clk[n]
     - 8
     - rx_hold asserts a reset synchronizer asynchronously, released in rx_clk
     - none
   * - receive reset release, rx_clk[n] to core_clk
     - 8
     - two flops
     - none
   * - transmit FIFO, core_clk to tx_clk
     - 8
     - write pointer in Gray code, two flops
     - 8 ns
   * - transmit FIFO, tx_clk to core_clk
     - 8
     - read pointer in Gray code, two flops
     - 8 ns
   * - transmit frame event toggle, tx_clk to core_clk
     - 8
     - toggle flop, two flops, edge detect
     - none
   * - transmit frame outcome held beside the toggle, tx_clk to core_clk
     - 8
     - outcome held from the toggle until the next frame ends, sampled after the detected edge
     - 13.3 ns
   * - lane reset into tx_clk, core_clk to tx_clk
     - 8
     - reset synchronizer, asserted asynchronously
     - none
   * - tx_clk reset seen in core_clk, tx_clk to core_clk
     - 8
     - two flops
     - none
   * - SRAM command FIFO, core_clk to sram_clk
     - 1
     - write pointer in Gray code, two flops
     - 7.5 ns
   * - SRAM command FIFO, sram_clk to core_clk
     - 1
     - read pointer in Gray code, two flops
     - 7.5 ns
   * - SRAM command FIFO words, core_clk to sram_clk
     - 1
     - distributed RAM read behind the synchronized write pointer
     - none
   * - SRAM return FIFO, sram_clk to core_clk
     - 1
     - write pointer in Gray code, two flops
     - 7.5 ns
   * - SRAM return FIFO, core_clk to sram_clk
     - 1
     - read pointer in Gray code, two flops
     - 7.5 ns
   * - SRAM return FIFO words, sram_clk to core_clk
     - 1
     - distributed RAM read behind the synchronized write pointer
     - none
   * - SRAM FIFO reset request, core_clk to sram_clk
     - 1
     - request flop, two flops
     - none
   * - SRAM FIFO reset acknowledge, sram_clk to core_clk
     - 1
     - two flops
     - none
   * - sram_clk reset into core_clk
     - 1
     - reset synchronizer, asserted asynchronously, whose output only two flops sample; every core_clk user takes their copy
     - none
   * - pll_a_locked, pll_b_locked, board_reset_n
     - 3
     - reset synchronizers in each clock, two flops into core_clk for STATUS
     - none
   * - spi_cs_n, spi_sck, spi_mosi
     - 3
     - two flops in core_clk, one sample chain for all three
     - none, oversampled
   * - phy_mdio input, phy_int_n[1:0], flash_d[1]
     - 4
     - two flops in core_clk
     - none

The receive and transmit FIFOs hold their words in an EBR written in one clock
and read in the other, so their words cross inside the EBR and no routed path
of theirs crosses. The SRAM FIFOs hold their words in distributed RAM, which is
read without a clock, and a word is written before the pointer that announces
it moves. Neither needs a bound of its own.

The held transmit outcome changes at most once in 20 tx_clk cycles and is
read one core_clk cycle after the toggle edge has passed two flops, so a
routed delay under one core_clk period cannot be sampled in transition.

scripts/cdc_report.py finds every path between two clock nets in a routed
netlist, matches it to a row above by its source and first flop, and fails on
a path that matches no row, a row that has no path, logic that merges bits
of another clock before a Gray or single-bit synchronizer, and a delay over
the bound. It takes the delays from the SDF that nextpnr writes for the
routed netlist. make full runs it on every seed.

Budgets
=======

SRAM cycles
-----------

Eight ports of 64-byte frames give 8 × 10\ :sup:`9` / (84 × 8) = 11.905 Mpps.
The budget takes 500,000 inserts per second at 95 % load and counts one SRAM
cycle per word. A miss reads no record. Writes are queued and issued in groups
of eight words, and each group costs two idle cycles, one at the read-to-write
turnaround and one at the write-to-read turnaround (see the timing budgets).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Use
     - M cycles/s
   * - record reads, (11.905 − 0.5) M lookups × 4 words
     - 45.62
   * - last_seen refreshes, 11.405 M × 1 word (word 3)
     - 11.41
   * - state events, about 4 per new flow, 2.0 M × 1 word (estimate)
     - 2.00
   * - inserts, 0.5 M × 4 words
     - 2.00
   * - moves, 1.4 per insert (estimate), 0.7 M × 8 words
     - 5.60
   * - age checks, 62,259 flows × 4 words, false positives 11.9 M × 0.19 % × 4 words
     - 0.34
   * - idle cycles, (11.41 + 2.0 + 2.0 + 2.8) M written words / 8 × 2
     - 4.55
   * - total, of 133.33 M available
     - 71.5 (53.6 %)

The false-positive rate is about 8 × 0.95 / 4,095 = 0.19 % of lookups (eight
slots at 95 % load against a 12-bit fingerprint). A move costs 4 + 4 words and
one idle cycle (4 / 8 × 2), 9 cycles in all. The budget reaches 70 % of the SRAM
(93.3 M cycles/s) at (93.3 − 71.5) / (0.5 × 9) = 4.8 more moves per insert,
about 6.2 in all. The figure of 1.4 moves per insert is an estimate and is
replaced by the model's full-size run at 95 % load. Without the filter, every
lookup would read all eight slots, 11.905 M × 32 = 381 M words/s.

Filter port A
-------------

Each lookup reads two buckets: 11.905 M × 2 = 23.8 M of the 75 M port A reads
per second. The 51.2 M left serve the path search, the age sweep (16,384 reads
per tick) and operations that re-enter at the filter read. A failed search
reads 170 buckets, which allows at most 51.2 M / 170 = 301,000 failed searches
per second. The average reads per insert at each load come from the model's full-size
run.

Classifier
----------

512 rules at four per cycle take 128 cycles, and 12 cycles of overhead give
140. The classifier therefore sustains 75 M / 140 = 535,714 new flows per
second in the worst case. It serves the ports round robin, so while every
port has a flow waiting, each port gets one classification in 8 × 140 = 1,120
cycles, and the s-th pending entry of a port waits up to 1,120 × s cycles for
its answer. `Hold limit`_ bounds s.

Latency
-------

An established flow may add at most 2 µs (150 core cycles) from the last byte
of a frame in to its first byte out, counted from the last FCS nibble on RXD
to the first destination address nibble on TXD. LATENCY_LIMIT bounds the age
of a frame, from its end stamp in the store buffer, at the moment it can reach
the wire. The age therefore counts the transmit backlog ahead of the frame,
and at least 11 cycles while the wire is idle: a frame taken onto an idle wire
still needs the take and the store buffer read (6 cycles) and its preamble
(5 cycles), which the backlog holds only for a frame queued behind another.
The rest of the path is fixed and taken as 24 cycles, so a kept established
frame leaves within LATENCY_LIMIT + 24 cycles of its last byte, and
LATENCY_LIMIT defaults to 150 − 24 = 126 cycles. Below 9 cycles the bound is
33 cycles whatever the limit, because a 64-byte frame whose verdict came
before its end is taken at its 64th byte, before its age is first compared.

The fixed path was measured in the lane path testbench, which runs rx_path,
lane_core and tx_path at the clocks of the chip with a stub engine. A lone
64-byte frame is sent again and again while LATENCY_LIMIT is lowered one cycle
at a time until the frame is dropped, with the verdict zero to seven cycles
after the end status. The table gives each step of the frame kept at the
lowest limit, over 48 runs of 16 sets of clock phases in each of three
corners (nominal, receive clock 100 ppm fast with core_clk and tx_clk 100 ppm
slow, and the reverse).

=====================================================================  ============
Step of a lone 64-byte frame on an idle wire                           core cycles
=====================================================================  ============
receive MAC, last FCS nibble to the status word in the receive FIFO    4.05
receive FIFO crossing into the lane                                    5.0 to 6.4
lane input stages to the end stamp                                     2
take, after the age first passes the limit                             3 to 5
store buffer read and output queue to the transmit FIFO                4
transmit FIFO crossing                                                 3.0 to 3.6
transmit MAC to the first preamble nibble on TXD                       2.4 to 3.0
preamble and SFD                                                       4.8
counted in the age while the wire is idle                              −11
total beyond LATENCY_LIMIT                                             18.0 to 21.0
=====================================================================  ============

The take comes 3 to 5 cycles after the age first passes the limit, because
the age is compared on alternate cycles, the result passes two registers
before the egress decides, and the ring applies the take two cycles after the
decision. Behind a frame on the wire the age counts the backlog, which runs
ahead of the pins by the transmit path. A 64-byte frame queued behind a
300-byte frame left 21.0 to 23.1 cycles after its lowest kept limit, and in
bursts of eight frames back to back, with verdicts up to 40 cycles after
their end, no kept frame left more than 23.2 cycles after its limit. The 24
cycles cover these figures, and the 0.8 cycle left covers core_clk 100 ppm
slow, which stretches 150 cycles by 0.2 ns.

The engine's share is an estimate of 0.7 µs for a 64-byte frame in the worst
case: key flits, arbitration behind seven lanes, hash, two filter reads, match,
the SRAM round trip through both FIFOs behind a write group, key compare and
verdict. The worst established latency and the drops at the limit come from the
full-length Verilator run at line rate.

Latency behind a released frame
-------------------------------

A released frame has waited for its insert, so it is sent from the store
buffer after its last byte has arrived. A frame of L bytes then holds the
egress for (L + 20) × 8 ns, preamble and gap included, and every frame that
arrives on the ingress port meanwhile waits. No egress order avoids this. At
line rate the ingress brings bytes as fast as the wire takes them, and whether
a frame that starts to arrive will still be arriving when the released frame
leaves is not known when the released frame starts. The 2 µs bound stays for
every established frame that is forwarded. An established frame that cannot
meet it is dropped, and the drop must fall while a released frame holds the
wire.

Let frame k start on the wire at s\ :sub:`k`, its first byte having come in
at a\ :sub:`k`. For two frames sent back to back, s\ :sub:`k+1` = s\ :sub:`k`
\+ (L\ :sub:`k` + 20) × 8 ns, and the ingress gives a\ :sub:`k+1` ≥
a\ :sub:`k` + (L\ :sub:`k` + 20) × 8 ns, so s\ :sub:`k+1` − a\ :sub:`k+1` ≤
s\ :sub:`k` − a\ :sub:`k`. The delay behind the first byte never grows along a
run of frames, apart from clock tolerance. A 64-byte frame right behind a long
one starts as far behind its first byte as the long one did, which is that
delay less 512 ns after its last byte. A long frame whose first
bytes came in while a released frame held the wire therefore passes the delay
that the released frame caused to the frames behind it, after the released
frame has left.

The top-level case stalls (seed 1) shows it. Released frame 90 (1,435 bytes)
held the wire of port 1 from 304.3 to 315.8 µs. Established frame 105 (1,489
bytes) came in from 307.2 to 319.1 µs and could start at 315.9 µs, 8.7 µs
behind its first byte but 3.2 µs ahead of its last, so it met 2 µs itself.
Frame 113 (64 bytes) followed it at 319.3 µs and could not start before 328.0
µs, 8.2 µs after its last byte. Its last byte came after frame 90 had left the
wire, so neither sending nor dropping it met the rule.

While a released frame holds the wire, an established frame is therefore
judged from its 64th byte, and is dropped when its 64th byte is older than
LATENCY_LIMIT at the moment the wire can take it, though it may still be
arriving. A frame that is kept starts within LATENCY_LIMIT of its 64th byte,
and by the inequality above so does every frame behind it until the next
released frame. Since no frame ends before its 64th byte, each of them meets
the 2 µs. Outside a released frame the age counts from the last byte, as
above. The limit then drops frames only for clock tolerance (see `Clock
tolerance`_) or a verdict later than the limit. The 64th-byte stamp of a
64-byte frame is written one or two cycles before its end stamp, so behind a
released frame such a frame is judged up to 27 ns earlier than elsewhere.

The cost is a long frame that would have met 2 µs itself and is dropped
because its 64th byte came in more than LATENCY_LIMIT before the released
frame leaves, whether or not a frame follows it. In the stalls case of seed 1
these are frame 105 and frame 187 (814 bytes, behind a 263-byte released
frame). Three other rules were weighed:

- Released frames in arrival order among established frames. The released
  frame still holds the wire for (L + 20) × 8 ns, and the established frames
  behind it wait as long.
- A released frame only while the ingress port is idle. No frame was arriving
  on port 0 when frame 90 started, and frame 105 began to arrive 3 µs later.
- The latency age from the last byte for every frame, the first design. It
  keeps frame 105, and frames 113 and 121 are dropped 4.7 and 5.2 µs after
  frame 90 left the wire. With seed 1 on commit 69fe3ca, 4 of 7 latency drops
  fell outside a released frame.

An established frame whose flow hash has an older released frame in the ring
waits for it, as a later frame of a new flow must wait for the flow's released
frames. It is judged by the latency limit like any other established frame. In
the stalls case (seed 1) frame 535 of a new flow on port 6 was released while
released frame 519 (923 bytes) held the wire, and established frame 551 of
another flow with the same 6-bit flow hash came in behind it. An earlier lane
held such a frame to the hold limit, and frame 551 left 3,182 ns after its last
byte. It is now dropped at 492.04 µs, while frame 519 holds the wire.

A released frame waits for a free wire for at most RELEASE_WAIT. While a port
receives back to back, its egress stays as far behind as the last released
frame put it, so an established frame is ready whenever the wire frees. In
the same run port 6 received back to back from 496 to 562 µs, and frame 584 of
a new flow, released at 499.7 µs, was dropped at the hold limit at 555.5 µs.
The wait costs the established frames that arrive while the released frame is
sent and cannot meet 2 µs, which are dropped in its window as above.

The wait never takes a released frame past an older established frame of the
same 6-bit flow hash, because frames of one flow leave in arrival order. A
flow deleted by an RST or a FIN close and opened again by the next frame
gives this case, with the RST established and the reopening SYN
released behind it. The older frame goes first and the released frame follows
it. The wait starts again whenever a released frame is taken, dropped at the
hold limit or ends bad, so a released frame that follows a dropped one waits
its own RELEASE_WAIT.

Store buffer
------------

The store buffer holds 2,048 words of four bytes. A 1,522-byte frame takes 381
data words and one status word, 382 in all, and five of them (1,910 words)
fit. A 64-byte frame takes 17 words. 120 of them fit, and the store buffer
fills before the 128-descriptor ring. At line rate with 64-byte frames it
fills in 120 × 672 ns = 80.6 µs behind a frame that cannot leave. With frames
of any length it fills in no less than 8,192 × 8 ns = 65.5 µs (4,915 cycles),
because the status word of a frame (4 bytes) takes less room than its
preamble and gap take on the wire (20 bytes).

Cut-through at 64 bytes is safe because the transmit side drains no faster
than the receive side fills, apart from clock tolerance. With tx_clk 200 ppm
faster than RXC, a 1,522-byte frame drains 1,522 × 200 × 10\ :sup:`-6` = 0.3
bytes ahead, far less than the 64 bytes buffered.

Hold limit
----------

Buffer space is freed in arrival order, so a frame that cannot leave holds
back the space of every frame behind it. A frame with a verdict leaves, or is
dropped, at most HOLD_LIMIT after its 64th byte. A frame that still waits for
its verdict keeps its descriptor and its space until the verdict arrives, even
past HOLD_LIMIT, because the verdict is matched to its descriptor. Both waits
must end before line rate fills the store buffer, or established frames behind
them are lost to DROP_BUFFER:

- HOLD_LIMIT must stay below the 4,915 cycles (65.5 µs) of the store buffer,
  with room for the drop itself. It defaults to 4,500 cycles (60 µs).
- The longest wait for a new flow's verdict must stay below HOLD_LIMIT, so
  that a frame that got a pending entry is not lost at the hold limit. With
  new flows on all eight ports, the classifier wait is 1,120 × PENDING_SHARE
  cycles. PENDING_SHARE defaults to 3, which gives 3,360 cycles (44.8 µs) and
  leaves 1,140 cycles (15.2 µs) for the insert, the release and the egress. A
  share of 4 would leave 20 cycles. Of the 1,140 cycles the egress takes at
  most RELEASE_WAIT (512 cycles) and the wire time of the frame ahead, when
  the entry has one frame, because the frames of the earlier entries were
  answered at least 1,120 cycles before. Each further frame attached to the
  same entry can wait RELEASE_WAIT more while the port receives back to back,
  so a burst of frames of one new flow can still reach the hold limit. An
  older established frame with the released frame's flow hash also goes
  first and adds its wire time, up to 923 cycles for a frame of 1,518 bytes.

A share of 8 with a hold limit of 7,500 cycles (100 µs) broke both bounds.
Under a flood on every port each share stayed full, new-flow frames waited up
to 8,960 cycles (119 µs) for their verdicts, and every port lost established
frames to DROP_BUFFER. A lower hold limit alone does not help, because the
frames that block the buffer have no verdict yet.

The smaller share costs bursts of new flows on one port. While the other
ports are quiet, a port gets a classification every 140 cycles at worst, about
one per three 64-byte frame times, so of eight first frames back to back about
five get a pending entry and three get V_DROP_CAP. With new flows on every
port, the frames refused are new-flow frames, never established ones.

Clock tolerance
---------------

Clock tolerance sets the line-rate limit. A receive clock 100 ppm fast and
tx_clk 100 ppm slow give one surplus 64-byte frame in every 5,000, which the
latency limit drops. The rate at which no frame is lost is therefore 99.98 % of
line rate in that corner, and full line rate whenever tx_clk is not the slower
clock.

Resources
---------

The figures are the plan's estimates. Measured figures come from the
full-size synthesis run, and Fmax from the full-size place and route run.

==================================================  =====  ======  ====
Unit                                                Count  LUTs    EBRs
==================================================  =====  ======  ====
RGMII MAC, store buffer, counters                   8      16,000  48
Header parser, key extract                          8      9,600   0
Hash and filter probe                               1      3,000   48
SRAM controller, key compare, state update          1      4,000   4
Insert, delete and move engine                      1      4,500   4
New-flow classifier                                 1      6,000   24
Verdict and egress                                  8      6,400   0
Aging, statistics, flow export, register bus        1      3,000   8
Total (of 83,640 LUTs and 208 EBRs)                        52,500  136
==================================================  =====  ======  ====

Each lane uses six EBRs: the receive FIFO, four for the store buffer and the
transmit FIFO. The SRAM controller's four EBRs cannot hold its two FIFOs in
EBR at their full width (165-bit commands and 144-bit records need five and
four EBRs at 36 bits), so shallow FIFOs in distributed RAM are expected there.
The keyed hash keeps its 480 table entries as 15 byte tables in 15 EBRs, one
per key byte, because 30 nibble tables read in every cycle cost about 1,900
logic cells in distributed RAM.

Release 2
=========

Release 2 puts the VLAN ID of a tagged frame into key bits 117:106. An
untagged frame carries zero there in both releases. The field already has its
place in the key, the hash input and the record, so the record layout, the
SRAM map, the pins and the clocks stay as they are. RELEASE reads 2. The
parser, hash and compare units grow by under a tenth, and the image is closed
again on the same pins and clocks.

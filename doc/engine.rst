===========
Flow engine
===========

The flow engine (flow_engine in rtl/engine) runs in core_clk. Lane messages
are deserialized per lane, granted by one arbiter, hashed once, and read from
the filter on port A before they reach the match stage. The SRAM, the
classifier, the lanes' verdicts and the export FIFO are reached through queues
of the engine's own.

Structure
=========

=================  ================  =============================================================
Module             Instances         Function
=================  ================  =============================================================
link_rx            8                 flit assembly, a lookup head and an end status queue per lane,
                                     epoch tracking
lane_arbiter       1                 round robin over the lanes, maintenance and replay
flow_hash          1                 keyed tabulation hash, table fill from the seed
filter_array       1                 48 blocks of 16K × 1, port A reads, port B writes
path_search        1                 breadth-first move search of an insert, on idle port A cycles
age_sweep          1                 walks every bucket once per tick on idle port A cycles
sram_port          1                 in-order command queue and the tags of outstanding reads
pending_classify   1                 classifier requests per port, round robin, in-order results
verdict_places     1                 two verdict places per lane, delivered in order within a flow
verdict_return     1                 one verdict per lane and cycle, old epochs dropped
match_stage        1                 protocol tables, decisions, maintenance sequence, takeover walk
=================  ================  =============================================================

engine_pkg holds the internal types: the deserialized lane request
(lane_request_t), the operation that travels down the pipeline (op_t), the
owner of an SRAM read (read_tag_t) and a verdict addressed to a lane
(lane_verdict_t).

Pipeline
========

Every operation is granted by lane_arbiter and passes the same stages at fixed
distances from its grant cycle g.

=======  =========================================================================
Cycle    Stage
=======  =========================================================================
g        grant, at most one in two cycles
g+1      issue register, key into flow_hash
g+4      hash result, port A read of bucket_1
g+5      port A read of bucket_2
g+6      bucket_1 image registered
g+7      match stage, bucket_2 image straight from the filter's output register
=======  =========================================================================

A lane lookup takes bucket_1 = i1, bucket_2 = i2 and fp = f from the hash.
Maintenance operations and replays carry their own buckets and fingerprint
and pass the hash stages unchanged, so every operation reaches port A and the
match stage at the same distance from its grant. An end status (OP_END) reads
nothing and leaves both of its port A cycles idle.

One grant in two cycles gives each operation exactly two port A cycles and
gives the match stage two cycles per operation. The grant rate of 37.5 M/s
covers the 11.9 M lookups and 11.9 M end statuses per second of eight ports at
line rate, with 13.7 M/s left for maintenance and replays.

Lane link
=========

Each link_rx assembles one message at a time: a header flit and four key flits
for MSG_LOOKUP, a header alone for MSG_END. A header of kind 0 or 3 is dropped
alone. A complete message moves into the request head, which arbitration
takes. link_ready is low while a complete message waits for the head, so a
lane loses one cycle per message, against six flits in 50 cycles at line rate.
link_ready is also low whenever the engine is not running.

Both engines place link_rx with END_DEPTH 4, which keeps end statuses in a
queue of four beside the request head, so the request head holds only
lookups. An end status that completes while a lookup waits in the head is
not offered until that lookup has been taken. A lane's lookups therefore
stay in link order, its end statuses stay in link order and no end status
passes its own lookup, while a lookup of a later frame can pass the end
status of an earlier one.

A message is always taken whole, because the lane finishes a started message
across its own reset. A message whose header epoch differs from lane_epoch
when it completes is dropped, a head of an old epoch is dropped in the cycle
the epoch changes, and no head is offered in that cycle.
epoch_change[n] is asserted for one cycle on every change of lane_epoch[n].

Arbitration
===========

lane_arbiter serves ten sources round robin: lanes 0 to 7, the maintenance
queue and the replay queue. Maintenance and replays therefore get at least one
grant in ten while they wait. The maintenance queue takes operations of the
insert path ahead of age checks. Nothing is granted unless the SRAM command
queue has room for eight more commands and eight more reads.

A lane requests when its end status is offered and end_ready is set, or when
its lookup is offered with a free verdict place (place_free) and a free
context. An end status needs room in the match stage's queues only, not in
the in-flight table, because it takes no entry and it is what ends the holds
that fill the table (engine case hold-room). When both qualify the end status is granted, because it belongs to
the older frame. end_ready is low while a verdict place of the lane waits for
the decision of the lookup whose tag the end head holds, so an end status is
granted only after its own lookup is decided. A lane can therefore have two
undecided lookups.

Hash
====

flow_hash keeps the 30 nibble tables of the keyed tabulation hash as 15 byte
tables, each in one block RAM of 256 words by 26 bits. The word of table m at
byte value {h, l} holds T[2m][l] XOR T[2m+1][h], so key byte m (bits 8m to
8m+7) reads both of its nibbles at once. The last table is indexed by the six
key bits 112 to 117 and uses a quarter of its words. The key addresses the
RAMs in the cycle of in_valid, the 15 words are XORed in the next cycle, and
the fingerprint and i2 are formed in the third, so the result keeps the
latency of three cycles shown under Pipeline.

The fill runs one mixer round per cycle. For each table the 16 values
T[2m+1][h] are mixed into a ring of registers. Each value T[2m][l] is then
mixed while the previous one is written against all 16 ring values, one word
per cycle as the ring turns, and a last pass writes l = 15. That is 33 passes
of 16 cycles per table and 7,920 cycles after the cycle that loads the seed,
so the hash is ready 7,921 cycles after the fill starts, inside the filter
clear. The RAMs are not read while the fill runs, so no read meets a write.

Port A
======

Port A belongs to the operations in cycles g+4 and g+5 of a grant that reads
the filter. Every other port A cycle while the engine runs is idle and is given
to path_search or age_sweep. When both ask, they alternate. Each read's owner
is kept for two cycles, and the result goes back to its owner:
bucket images to the match stage, rd_valid and rd_data to path_search or
age_sweep.

Port B carries the fingerprint writes of the match stage, and the clear.
A port B write in the cycle of a read, or in the cycle after it, is
forwarded into the read's result. filter_array registers the write of the
read cycle and compares it with the registered read bucket in the next
cycle, beside the write of that cycle, so the read address drives only the
blocks.

Start, flush and takeover
=========================

=============  =======================================================================  ================
State          Action                                                                   Next
=============  =======================================================================  ================
CTRL_START     one cycle: filter clear, hash table fill, queues emptied                 CTRL_CLEAR
CTRL_CLEAR     waits for the filter (16,385 cycles), the hash (7,921) and sram_ready    CTRL_RUN
CTRL_RUN       operations are granted, link_ready follows the lane heads                CTRL_STOP
CTRL_STOP      no grants, waits until the pipeline is empty and answered                CTRL_START
=============  =======================================================================  ================

A core reset starts in CTRL_START. In CTRL_RUN, sram_lost (an sram_clk reset
seen by sram_ctrl) or a flush pulse leads to CTRL_STOP. A flush in CTRL_CLEAR
restarts the clear, so that the new seed is used.

sram_flush is pulsed in CTRL_START after a takeover or a flush, and in
CTRL_CLEAR whenever sram_lost is set. sram_ctrl then resets both halves of both
FIFOs together, clears sram_lost and, from the next cycle, holds sram_ready
low until the reset has been handed over to sram_clk. The core half of the command FIFO enters reset
only once the acknowledge shows the sram_clk half held, and takes no command
meanwhile. A write pointer that dropped to zero under a running read half would
make the FIFO look full of stale entries, and the SRAM would execute them. The engine empties its own command queue and
read tags in the same cycle, so no record is paired with the wrong read. Note
that a FLUSH command resets the FIFOs too, which the interface description
does not require. A flush that kept them would have to wait for every
outstanding read to return, and after the filter clear no record in the SRAM
is reachable anyway.

sram_cmd_ready is a flop, set while the command FIFO has room for two more
commands, gated only by sram_ctrl's own reset state. Neither it nor
sram_ready decodes the flush input, so no path runs from the engine through
sram_ctrl and back. A command handed over in the cycle of sram_flush is
dropped with the FIFO contents, as the engine clears its queues in that
cycle. One handed over in the cycle an sram_clk reset first shows is dropped
as well, and the takeover answers every outstanding read.

============================  =========================================================
Output                        Meaning
============================  =========================================================
filter_ready                  CTRL_RUN
sram_reset_active             from sram_lost until CTRL_RUN after a takeover
link_ready[n]                 CTRL_RUN and room in lane n's assembly
============================  =========================================================

SRAM port
=========

sram_port keeps a command queue of 16 entries, so sram_cmd_valid and sram_cmd
come from the queue head. Its sources are served by fixed priority, lowest
first, and a read is taken only while one of 32 read tags is free. A source
passed over for a full tag queue does not block a write of a higher source.
Each read leaves its read_tag_t (owner kind, table entries, slot) in the tag
queue, and every record from sram_ctrl is paired with the oldest tag.
sram_resp_ready is always high. A record that comes with no read outstanding
is dropped.

Records that return while the engine is not running are dropped.

sram_ctrl moves commands from its clock-crossing FIFO into a ring of two
entries and issues one SRAM word per sram_clk cycle, so single-word commands
go out back to back. The FIFO keeps its empty flag and the free place in its
two read registers as flops, which makes the fetch enable of the command-wide
stage register one LUT from flops. In sram_ctrl the issue decision is two
LUTs deep and the pop three, and the count of outstanding reads takes the
issue through a flop. runs/short-paths.md gives the levels and the timing of
the unit alone (make ooc-unit UNIT=sram_ctrl).

Classifier requests
===================

pending_classify stores a classify_req_t for each pending entry (64) in block
RAM and appends the entry's number to the list of its port. Each list has a
head and a tail register, and all eight are linked through one successor
table of 64 numbers in distributed RAM. They can share it because an entry
waits in at most one list, since it is freed only after its result. The
ports are served round robin, one request at a time into a single output
register, and up to four requests may be outstanding at the classifier.
Results come back in order and carry the entry number. After a clear, requests still at the classifier
are answered and their results are dropped, because the classifier itself is
not reset. Both round robin picks, the first waiting port under the mask and
the first waiting port overall, are formed from prefix ORs of the waiting
flags together with their head numbers and next masks, and the choice between
them is made last.

The request is made in the frame's own direction: a frame from an inside port
(side 0) has the inside fields as source, a frame from an outside port the
outside fields. ICMP requests carry zero ports and the ICMP type. in_zone is
the zone of the ingress port and out_zone that of its partner, from
cfg.port_zone.

Verdicts
========

Each lane has two verdict places in verdict_places, the unit of the pipelined
engine (see `Verdict places as built`_). A lane lookup takes a place at its
grant and keeps it until its verdict is delivered, or until its lookup is
decided without a verdict of its own. The match stage writes every verdict of
a lookup decision into the lookup's place: V_FWD_HIT, V_DROP_DENY,
V_DROP_NOSTATE and V_DROP_CAP, and V_DROP_RST from the takeover walk. A
lookup that attaches or opens a pending entry, and one dropped for an old
epoch, gives its place up. The places of a lane are offered oldest first, and
a newer place of another bucket_1 or fp may go ahead of an older place that
has no verdict yet. The place waits behind its older lookup's own verdict
from the release walk when that lookup misses after the newer one of the same
flow was answered (model rule 37). The places are not offered while a release
walk is queued or under way (see `Rules settled here`_).

verdict_return takes verdicts from 11 sources, at most one per lane and cycle
with the lowest source first: source 1 is the release walk and the takeover
walk over the attachments, sources 2 to 9 are the lanes' places, and sources
0 and 10 stay idle in this engine. A verdict whose epoch differs from the
lane's current lane_epoch is taken and dropped, so no verdict of an old epoch
leaves the engine. verdict_valid and verdict are registered.

Aging
=====

A tick while the engine runs starts a sweep of age_sweep over buckets 0 to
16,383. Each bucket is read once on an idle port A cycle, and one age check
(OP_AGE with the slot's bucket in both bucket fields, its position and its
fingerprint) is offered to the maintenance queue for every occupied position,
in index order. A tick that comes during a sweep starts the next sweep when
this one ends. A clear abandons the sweep. Under full lane load an empty table
was swept in 98,928 cycles, 1.3 ms of the one-second tick.

Ports
=====

All ports are in core_clk.

=====================  ======  ======================  =========================================
Port                   Dir     Type                    Function
=====================  ======  ======================  =========================================
clk                    in      1                       core_clk
rst                    in      1                       core reset, asynchronous assertion
link_valid             in      [7:0]                   lane flit offered
link_data              in      [7:0][31:0]             lane flit
link_ready             out     [7:0]                   flit taken
verdict_valid          out     [7:0]                   verdict delivered, no backpressure
verdict                out     verdict_t [7:0]         tag, epoch, code
lane_epoch             in      [7:0][1:0]              current lane epoch, a level
classify_valid         out     1                       classifier request
classify_req           out     classify_req_t          the frame's own direction and zones
classify_ready         in      1                       request taken
classify_resp_valid    in      1                       result, in request order
classify_resp          in      classify_resp_t         permit and rule
cfg                    in      engine_cfg_t            seed, zones, caps, timeouts
tick                   in      1                       aging tick
now                    in      [10:0]                  tick counter
flush                  in      1                       pulse, clear with the seed from cfg
events                 out     engine_events_t         strobes for the statistics
export_valid           out     1                       export record
export_data            out     export_t                reason and record
export_full            in      1                       export FIFO full
filter_ready           out     1                       engine running
flows_in_use           out     [16:0]                  occupied slots
sram_reset_active      out     1                       sram_clk reset takeover under way
sram_cmd_valid         out     1                       SRAM command
sram_cmd               out     sram_cmd_t              write, word mask, slot, data
sram_cmd_ready         in      1                       command taken
sram_resp_valid        in      1                       record of the oldest read
sram_resp              in      [143:0]                 record
sram_resp_ready        out     1                       record taken, always high
sram_flush             out     1                       pulse, reset both halves of both SRAM FIFOs
sram_ready             in      1                       SRAM controller out of reset
sram_lost              in      1                       an sram_clk reset has been seen
=====================  ======  ======================  =========================================

These are the ports with which ngauruhoe_chip instantiates the engine.

Match stage
===========

match_stage holds the protocol tables and decides every operation in the
cycle it reaches the match stage (g+7), from registered table state and the
two bucket images. Because operations come at most one in two cycles, SRAM
records are handled in the cycles between, so each table has one writer per
cycle. The rules are those of the protocol models, and the numbered rules of
the model document are cited below as model rules.

=================  =======  ======================================================================
Table              Entries  Content
=================  =======  ======================================================================
contexts           16       one per lane lookup from its grant until it is decided and updated, with
                            its verdict place and the earlier contexts of its lane
in-flight          16       slot, lock, queued writes, record image, holder of a state-event hold
pending            64       key, buckets, fingerprint, opener port and side, classification,
                            attached frames as a list with open and good counts
attachments        64       frame (lane, tag, epoch), its end status, next in the list
=================  =======  ======================================================================

======================  ============================================================
In-flight lock          Set by
======================  ============================================================
LOCK_READ               a lookup reading the record of a slot that was not busy
LOCK_HOLD               a state event, until the end status of its frame
LOCK_MOVE               a move, on source and destination, until the source is clear
LOCK_DELETE             an age check, or a delete waiting for its filter write
LOCK_INSERT             an insert or a permitted reclassification
======================  ============================================================

A slot is busy while it has an in-flight entry. The entry leaves the table
in the first cycle in which it has no lock, no queued write and no parked
lookup (see below). A decision in that cycle can still hold the slot or lock
it for an RST's delete, and the entry then stays with its image, because a
lookup that met a locked entry without an image would park for a read that
never comes (engine case pair-wake-order). A write
counts as performed once sram_port has taken it, because sram_port and
sram_ctrl keep every later read behind it (model rule 18). The engine does
not group state writes, so no write is held back behind a read.

A lookup takes the first candidate, primary positions 0 to 3 and then
alternate 0 to 3, whose fingerprint equals f and which its context has not
excluded. With no candidate it is a miss. A candidate that is not busy is
locked and read (all four words), and the key is compared when the record
returns. A returned record becomes the slot's image whether or not it has
the lookup's key, because no operation writes a slot while it is read. A
busy candidate whose image is not known parks the lookup on the entry, since
every entry without an image has its read outstanding. That record wakes the
lookup, which goes round, and the entry stays in the table with its image
until the lookup's next pass. Woken lookups enter the replay queue one a
cycle, in cycles in which no decision sends one round. Going round at once
instead made a lookup read the record again and send the next lookup round
in turn, so under a fingerprint shared by flows of several busy lanes the
replays filled the grants (engine case shared-rate). The grant room counts
the in-flight entries without those kept only by parked lookups, because
those lookups need a replay grant to let their entries go. A known image with
another key excludes the slot and sends it round. A known image with the lookup's key decides the lookup at once (model rule
3): the refresh and any state change are applied to the image and queued as
a write of word 3 when the slot has no lock other than a hold and fewer than
two queued writes. Otherwise the update goes round with the lookup, which is
already answered. A state event takes the slot's hold, or waits behind an
existing hold, and is applied when the slot is free (model rules 4 and 5).
An exclusion ends when its slot is written on port B, a delete of a waited
slot cancels the wait, and a move's source clear moves it to the destination.

A lane has up to two undecided lookups, one per verdict place, and an end
status is granted only after its own lookup is decided (model rule 2). A
lookup is decided in its first pass unless its slot is being read by another
operation or it meets a false positive. A context records at its grant the
other contexts of its lane that are in use, which are the lane's older
lookups, and a context leaves every such record when it is freed. The order
rules of the model apply to a lookup that is not yet answered:

- While an older lookup of the lane is undecided, a lookup goes round instead
  of a miss or a miss with replace, because a miss gives no verdict from its
  place (model rule 34). A hit or a deny is written into its place.
- A lookup whose candidate is held by a frame of its own lane, or locked for
  the delete that such a frame's RST made, goes round (model rule 35). The
  in-flight entry keeps the holder's lane, tag and epoch for this, and marks
  a delete that came from an RST.
- A lookup goes round while an older RST of its lane is undecided or its state
  change waits behind a lock (model rule 36).
- While an older lookup of the lane is undecided, or has a state change that
  goes round, an answered lookup takes no hold and applies no state change,
  and both go round (model rule 35). This keeps a lane's state changes of
  one flow in frame order, as the pipelined engine's hold queue does (engine
  cases lane-event-order and event-order).

The order of state changes is kept within a lane only. A change that goes
round behind its lane's older lookup holds nothing, so a later event of the
flow from the partner port can take the hold or delete the flow first, and
the export record then carries the older state (design review row 67).
Engine cases partner-order, partner-hold, moved-order and
partner-reset-verdict show this and are listed. Keeping the order of answers
across lanes makes the partner's event wait as long as the lane's older
lookup, which can be a classification, and each waiting change keeps its
context and its lane's end status place meanwhile. Engine cases
partner-reset-wait and partner-contexts measure what such a wait costs the
frames of other flows and lanes.

A miss follows the specification's order. The pending table is searched by
i1 and f, and a miss that finds another key with the same i1 and f goes round
until that entry is resolved, so one search result is always unique. A new
entry queues a classifier request. An entry is freed only when it is
resolved (model rule 7): its fingerprint becomes visible, a deny record is
replaced, a reclassification is denied, the insert fails, the unestablished
cap stops it, or it is abandoned. Its frames are then answered from the list
in attach order, one a cycle.

Maintenance runs one operation at a time: an insert with its path search
and moves, or an age check. An insert takes the clear, non-busy slot of the
bucket with more such slots, the primary on a tie, writes the whole record,
and sets the fingerprint in a later cycle in which the pending entry is freed.
With only busy clear slots it retries, and with both buckets full it starts
path_search and carries out the moves it returns. A move re-checks the source
fingerprint and the clear destination at the match stage, reads the source,
writes the destination, sets the destination fingerprint and clears the
source in the next port B cycle. A changed source or destination starts the
search again. An age check locks its slot only when the slot has no in-flight
entry, reads the whole record and deletes the flow if it has expired.

Port B writes come from one queue, one a cycle, and are driven in the same
cycle as the table changes that go with them, so a pending entry is freed in
the cycle its fingerprint is written.

Table structure
---------------

The main sequence is one clocked block with the reset and the clear in one
branch. A table written deep in its decision tree would pass through a
multiplexer of its full width at every level of that tree, so no table is
written there. The match and the SRAM record handling only fill write ports
with blocking assignments, and the ports are applied once, right after the
record handling, so the later sections still override them as before. The
lookup being decided, by the match or by its returned record, goes through
one instance of the decision and at most one miss in a cycle, because the
match and the record handling never act in the same cycle.

==================================  ======================  ============================
Fields                              Port                    Writes per cycle
==================================  ======================  ============================
ctx_stage, ctx_answered,            decided context         1 context, checked by an
ctx_event, ctx_refreshed,                                   assertion
ctx_target, ctx_ended, ctx_good,
ctx_excluded
fl_valid, fl_slot, fl_lock,         allocation              2 (a move takes two entries)
fl_done, fl_image_valid
fl_lock                             lock change             1
fl_hold_lane, fl_hold_tag,          hold                    1
fl_hold_epoch, fl_hold_side,
fl_hold_flags
fl_reset                            RST delete              1
fl_users, ctx_parked, ctx_user      park and pass           1 each, both at the match
fl_issued                           SRAM write              1, held by an assertion
pv_valid, pv_classified,            new entry at pv_next    1
pv_reserved, pv_replace, pv_i1,
pv_fp, pv_port, pv_key, pv_fields
at_valid, at_removed, at_ended,     attachment              1
at_good, at_lane, at_tag,
at_epoch, at_frame, at_next,
pv_head, pv_tail
at_ended, at_good                   end status              1
pv_frames, pv_any_good,             frame count             1 entry, held by an assertion
pv_settled
record images                       record image            2 (a move writes both entries)
ctx_placed, place outputs           verdict place           1, held by an assertion
read, replay and step queues        push                    1 each, held by an assertion
release queue, pv_valid             release                 5 (see below)
unest, port_pending                 count change            every change of the cycle
==================================  ======================  ============================

The fields that are written at one place and read at a few indices are kept
in distributed RAM: the lookup's key in its context, the key, port, rule,
frame counts and attachment list ends of a pending entry, and the frame and
successor of an attachment. The fields that only the maintenance sequence
reads (key, both buckets, fingerprint, port and side) are held again in
block RAM, which is read at the entry chosen for an insert in the cycle it is
chosen, so they are valid from the first cycle of the insert. The record
images are kept in two banks, one per write port, with a flag per entry that
names the bank written last. A lookup's candidate and an end status's hold
share one read port of the images. The other fields are flip-flops, because
they are searched in parallel: the pending table by bucket and fingerprint,
the attachments by frame and the in-flight table by slot. Each of these
searches finds at most one entry, so the numbers of the hits are ORed, and
assertions check that no second hit exists.

A pending entry counts its open frames (attached, no end status yet) and its
good frames. One entry's counts change in a cycle: by an attachment, by an
end status, which never comes in the same cycle because it is itself a
match, or by a removal of the epoch walk. The walk waits for a cycle in
which neither of the others changes a count. Two flags per entry in
flip-flops, any good frame and settled (no open and no good frame), serve
the insert scan and the abandon checks.

A move is one filter step item, carried out in two cycles: the destination
fingerprint is set, then the source is cleared.

An entry can be released by the classifier answer, by the match or the
record handling, by the filter write step, by the maintenance sequencer and
by the epoch walk, all in one cycle. The releases of a cycle take
consecutive places in the release queue in that order. The queue is held in
eight columns of distributed RAM by the low bits of its place, so each column
takes at most one release in a cycle. The column writes are registered and
land a cycle later, and a head whose write is still in those registers is
taken from them.

The unestablished counts and the per-port pending counts take every change
of the cycle, so two changes of one count in a cycle are never lost.

The fields a lane lookup brings (lane, tag, epoch, side, flags, ICMP type,
buckets, fingerprint and key) are captured by a clocked block of their own
in the lookup's first pass, because nothing else writes them. The lane is
captured at the grant as well, because the contexts granted after it in the
same lane record it as older before it reaches the match stage.

The verdict place outputs (place_write_valid, place_write_place,
place_verdict and place_release) are registered, so a place changes a cycle
after the decision. A lookup's own verdict from the release walk comes at
least two cycles after its place is given up, so verdict_places has marked a
held-back place before that verdict can answer it. The registered strobe
decided and decided_context name the lookup decided at the last edge, which
the testbenches follow.

Rules settled here
------------------

- An age check that meets a busy slot is dropped, and the flow is checked
  again by the next sweep. The C++ model repeats it when the hold ends.
- An age check always reads the whole record, because its image serves the
  lookups that meet its lock. The export record is taken from that image, so
  no separate read exists, and a full export FIFO only counts export_lost.
- An RST delete exports the image of the held slot.
- The verdict places are not offered while a release walk is queued or
  under way. A lookup that hits a flow in the cycles after its insert became
  visible would otherwise reach its lane before the V_FWD_NEW of the frames
  attached earlier. The lane marks a hit as held only when released frames of
  its flow hash are already in the ring, so such a hit would be judged against
  the latency limit while it waits behind them, and on an idle wire it could
  leave first. The walk takes one cycle per attached frame. During a takeover
  the verdicts are not held back, because the takeover walk answers every
  attachment itself.
- The epoch walk removes the old epoch's attachments one a cycle, and no
  request is granted and no insert is started while it runs. It waits in a
  cycle in which an attachment or an end status changes a frame count.
- Between walks the walk's place keeps turning without holding grants back,
  and removes any attachment of an old epoch that it meets. A lane whose
  epoch changes during a walk joins it at the walk's place, so its
  attachments at lower places are removed this way. Walking such a lane again
  at once kept the walk running in the engine testbench's epoch case, whose
  lanes change epoch every 1,000 cycles, and starved the lanes.
- A pending entry has a two-bit generation, counted up whenever the entry is
  taken, and an attachment keeps the generation of its entry. The
  attachments of a released entry stay valid until its release walk reaches
  them, and by then the entry may have been taken again, so an end status or
  a removal changes the counts only while the generations agree.
- A frame attached in the cycle its entry is released is the tail of the
  released list.
- During a takeover, lookups that reach the match stage are left to the
  takeover walk, which answers every undecided context through its verdict
  place, and every attachment on the walk's source, with V_DROP_RST. A
  context of an old epoch gives its place up instead. The stop ends only when
  the places have delivered every verdict. A lane lookup granted in the last cycles of CTRL_RUN
  reaches the match stage after the stop, so its context still takes the
  lane, tag and epoch there. Otherwise the walk would answer with the fields
  of the context's previous lookup, and the lookup itself would get no
  verdict. Messages still in link_rx wait for CTRL_RUN and are decided
  normally.

Not built or not checked
------------------------

- Paths of one, two and three moves, a failed search, and a move re-check
  that finds the source or the destination changed have run as directed
  cases. A destination filled between the search and the move cannot be
  made by traffic, because the insert owns maintenance until it is done, so
  move-dest-filled writes that flow through the filter and SRAM backdoor.
- Counterexamples 2, 4, 6, 7 and 8 of the protocol counterexample cases have
  no directed case yet. Case 1 runs in the move case, case 3 in epoch-hold,
  case 5 in lane-order, and the rule of case 9 is held by an assertion.
  Review findings 1 (move order), 2 (delete against a move), 3 (retry across
  a move), 8 (takeover) and 10 (new-flow flood) are covered by the move,
  delete-races-move, moved-retry, flows-takeover and new-flow-flood cases.
- Only one maintenance operation is in flight at a time. An insert with three
  moves takes about four SRAM round trips.
- The engine relies on the lane sending its lookups and end statuses
  alternately. A lookup that goes round behind a hold of its own lane keeps a
  verdict place, and with three frames open a later lookup waiting for a
  place would keep the holder's end status behind it on the link.
- The engine testbench follows the engine's decisions, so it cannot see a
  newer lookup decided against the order rules. The top-level testbench,
  which drives the model in arrival order, can.
- State writes are not grouped, so the SRAM has a turnaround for almost every
  lookup.

Verification
============

make engine-test lints the engine with Verilator and Yosys read_slang, runs the
queue testbench (blocks_tb.cpp on engine_blocks.sv) and the engine testbench
(engine_tb.cpp). Both are Verilator C++ testbenches built in build/engine, the
second with the model sources and with assertions on. The model's FlowHash is
the reference for i1, i2 and f, and its FlowEngine for every verdict. The engine testbench drives the eight links with random gaps, models
sram_ctrl at its core_clk ports (in-order records, random latency and
backpressure, sram_lost, flush and ready) and the classifier (one request at a
time, answers from the model's Classifier after 8 to 140 cycles).
ENGINE_CASES, a comma-separated list of case names, runs those cases alone.
A check listed in tb/unit/engine/known_failures.txt, with its reason, is a
known miss: its failures are printed and the run still passes. A listed check
that passes is reported as stale, so that the list is corrected.

The model's FlowEngine is driven in the engine's match order. A lookup enters
it in the cycle the engine decides it, which the testbench sees as the
decision strobe with the lookup's context, and an end status in the cycle the
match stage takes it. A lane's newer lookup can enter the model before its
older one. The random flow cases send each lane's lookups and end statuses
alternately, as the lane does.
The model inserts at the good end status itself, so the end statuses of frames
waiting on a pending entry are given to the model when the engine's insert
becomes visible, or its reclassification rewrites the record, or the engine
answers the frame. The random flow cases send no TCP RST, because the model
applies a waiting RST at the holder's end status while the engine applies it
when the slot is next free, and a lookup in between is legally ordered either
way. RST deletes are covered by the directed cases.

=======================  ==============================================================================
Check                    Rule
=======================  ==============================================================================
reset                    link_ready and filter_ready low for the 16,385-cycle clear, running 16,385 to
                         16,401 cycles after reset, a flit offered since reset taken in the first cycle
order                    per lane, the messages at the match stage equal those sent, in order
hash                     i1, i2 and f of every lookup equal the model's FlowHash for the current seed
image                    both bucket images of every lookup and age check equal the filter, cleared or
                         preloaded with 3 % of the slots occupied
age-op                   with a preloaded filter, one age check per occupied slot in index order, with
                         its fingerprint
spacing                  no two operations at the match stage in consecutive cycles
port-a                   no idle-cycle grant while an operation reads port A
fairness                 with every lane saturated, lane grants differ by at most 2 over 28,000 cycles
throughput               one operation every two cycles under saturation
epoch                    no message issued with an old epoch, every message whose epoch stayed current
                         1,000 cycles after sending seen, lookups in order and end statuses in order
sweep                    one tick reads each of 16,384 buckets once under full lane load
takeover, flush          arbitration stops within 2 cycles, link_ready low for the clear, one FIFO
                         reset, sram_reset_active for a takeover only, no message lost, new seed used
takeover-win             a lane lookup granted 0 to 11 cycles before sram_lost gets exactly one
                         verdict (V_DROP_RST while it is still in the pipeline), and no verdict
                         carries a tag that was not sent
port-*                   sram_port: order, priority, tags and records through an in-order SRAM, and a
                         queue level of 16 reached
classify-*               one result per entry with its own answer, per-port order, round robin,
                         no result after a clear
verdict-*                one verdict per lane and cycle, lowest source first, old epochs dropped
sweep-*                  every occupied slot once per sweep in index order with its fingerprint,
                         a tick during a sweep kept, an abort obeyed
verdict                  every lookup gets exactly one verdict, equal to the model's
flows                    flows_in_use equals the model's flow count at the end of each case
unest                    every port's unestablished count equals the model's at the end of each
                         flow case
drains                   after the traffic no in-flight entry, pending entry, attachment, context,
                         verdict place or maintenance operation is left
unique                   no key is in two occupied slots (filter and SRAM contents)
release-attach           a second frame of a new flow reaching the match stage at each of 140 offsets
                         around its entry's release by the insert gets exactly one verdict and leaves
                         no entry behind
cap-attach               the same around a release by an unestablished cap of 0
partial-walk             a lane whose epoch changes 0 to 300 cycles after another lane's leaves no
                         pending entry or attachment behind
epoch-hold               a hold is released by its lane's epoch change, and a later RST deletes
lane-order               two lookups of one flow on one lane, the first meeting a false positive, are
                         answered in order
move                     with both buckets of a new flow full, the flow is inserted after one move,
                         40 lookups of the moving flow during it all hit, and all 9 flows are found
aging                    each tick deletes what the model's sweep deletes, every flow is exported
attach-full              a miss decided with all 64 attachments in use gets V_DROP_CAP, every other
                         frame gets exactly one verdict (V_FWD_NEW), the table reaches 64, every flow
                         is inserted and nothing is left
entry-reuse              Y gets no verdict before its own end, V_FWD_NEW after a good end and
                         V_DROP_ABANDON after a bad one, every frame of X, Z and W gets exactly one
                         verdict, no entry or attachment is left, and in each variant a stale end
                         status or removal meets Y's entry at one offset at least
path-two,                every lookup of a moving flow is a hit exactly once (HITS counts each once,
path-three               MISSES only the new flow), in every cycle each moving flow's fingerprint is in
                         one of its slots, or in two while both hold move locks, each moving flow is
                         looked up while moves hold locks, the moves equal the reference path and
                         every flow ends where it puts it
move-dest-filled         the move finds its destination filled, the insert searches again and moves
                         the entry to the next position, and both flows are found
insert-no-path           both waiting frames get the classifier's verdict, INSERT_FAIL counts once per
                         insert, the search reads the 170 buckets of the reference, later frames miss
                         and are classified again (V_DROP_DENY), and the filter is not written
delete-races-move        deleted first: a move finds the source changed, the search runs again, no
                         move is made; moved first: one move, and the RST meets the move's lock in one
                         run at least; either way one export record of the RST, the flow not found
                         and a later frame V_DROP_NOSTATE, the new flow where the flow was
moved-retry              the lookup of F is a hit once, no pending entry is made for it, F, G and the
                         new flow (state NEW) end in their expected slots, and the lookup goes round
                         across the move at one offset at least
new-flow-flood           ports 1 to 7 get V_FWD_HIT for every established frame, and V_FWD_NEW within
                         the hold limit (7,500 cycles) for every new flow, which is then found; port
                         0 never passes its pending share or UNEST_CAP, inserts exactly 32 flows and
                         gets V_DROP_CAP for the rest
flood-latency            every established lookup of ports 1 to 7 during the flood is answered within
                         the latency limit of 126 cycles
shared-rate              every frame of lanes 0, 1, 6 and 7 gets V_FWD_HIT within 126 cycles, with at
                         least one false positive for every two frames, and no lane has more than 12
                         flits waiting
hold-room                every frame of eight lanes at line rate, each the first from the answering side
                         of its own flow behind a false positive, gets V_FWD_HIT and moves its flow to
                         EST, for lanes 0 to 3 cycles apart and SRAM latencies of 14 to 24 cycles
                         (passes since commit 64c18c6)
event-order              an RST of the answering side after the opener's FIN hold ends exports the flow
                         in CLOSING, because the answering FIN that met the hold passed first (fails on
                         main, passes since commit 64c18c6)
lane-event-order         a FIN answered ahead of its lane's older ACK, which goes round on one to three
                         false positives, reaches FIN_ANSWER before the lane's RST deletes the flow, 300
                         offsets (passes since commit 64c18c6)
partner-order            the same with the RST from the opener's lane, judged by which lookup passed the
                         match stage first (a listed known miss)
partner-hold             the answering FIN behind a colliding SYN, then the opener's FIN, which takes
                         the hold when nothing holds it back, and the opener's RST; the export must
                         carry the state of the three events in decision order, CLOSING here, in
                         24 runs (a listed known miss)
lane-wake-order          a FIN and an RST of one flow and lane both parked on another lane's read, the
                         RST woken first; exactly one RST export, at FIN_ANSWER or EST, since the order
                         of the two changes is free, and the flow deleted
pair-wake-order          the same on both ports of a pair, both RSTs answered ahead of both FINs; every
                         frame one verdict, every context and in-flight entry freed, one RST export
partner-reset-wait       lane 0's RST and a second RST of a flow whose answering FIN waits on lane 1
                         behind a colliding SYN (classifier latency 300 and 1,100), then 20 ACKs of
                         lane 0's own flows; each must get its verdict within 126 cycles
moved-order              a FIN of a flow that is being moved, decided in every cycle around the
                         move's source clear, and an RST from either lane; the export must carry
                         the state of the two events in decision order (a listed known miss)
partner-contexts         on two pairs, five flows closed from both sides behind the outside lane's
                         colliding SYN while lanes 4 to 7 send established frames; their verdicts
                         within 126 cycles, and every closed flow in CLOSING
partner-reset-verdict    an RST of lane 0 that ends good while lane 1's FIN of the flow waits, then
                         lane 1's ACK of the flow; export at FIN_ANSWER and V_DROP_NOSTATE for the
                         ACK (a listed known miss)
partner-wait             a lane's FIN that meets the partner's FIN of the same flow, held behind a
                         colliding SYN, must not hold back the lane's later changes of other flows;
                         the frames of six other lanes must get their verdicts within 126 cycles
held-move                a FIN behind its lane's SYN that goes round on another key's pending entry,
                         whose insert must move the FIN's flow; every frame must get its verdict
held-replace             the same with a reclassified deny record whose replace meets the FIN's slot
held-room                four lanes with four such FINs each; the grant room must not close
held-lane                the lane's next frames of the FIN's flow and of other flows behind such a SYN
                         must get their verdicts within 126 cycles at classifier latencies of 200 to
                         300 cycles, held-lane-long at 350 to 450 (a listed known miss)
place-order              a newer lookup of a lone flow is delivered ahead of the lane's older lookup on
                         three false positives, because their pairs differ
collide-lane             a new flow sharing its pair with three live flows holds both of its lane's
                         places through classification (a listed known miss)
assertions               no SRAM read behind a queued write of its slot, no hold of an old epoch,
                         no slot twice in the in-flight table, at most one SRAM write queued a cycle,
                         no held or RST-locked slot without its image
=======================  ==============================================================================

=================  ======  ========  ==========================================================
Case               Lanes   Cycles    Lookups, verdicts
=================  ======  ========  ==========================================================
flows-permit       8       60,000    7,955, 7,955: 7,824 HIT, 56 NEW, 3 ABANDON, 72 NOSTATE
flows-deny         8       60,000    7,964: 7,692 HIT, 66 NEW, 111 DENY, 3 ABANDON, 92 NOSTATE
flows-epoch        8       60,000    8,005 lookups, 8,001 verdicts, lane resets at 2e-4 a cycle
flows-takeover     8       40,000    3,077 seen by the model, 7 V_DROP_RST, sram_clk reset
epoch-hold         2       directed  counterexample 3
aging              2       directed  12 flows, timeouts 3, 5, 8 and 2 ticks
move               3       directed  8 preloaded flows, one new flow, one move
lane-order         1       directed  counterexample 5, two keys sharing i1 and f
takeover-win       1       directed  12 takeovers, 24 lookups, 6 V_DROP_RST
attach-full        8       directed  76 frames, 64 attachments at most, 12 decided with all in use
                                     and given V_DROP_CAP, 8 false positives
entry-reuse        4       directed  22 offsets a variant, Y took X's entry at 20, a stale end
                                     status met it at 8 (bad end) and 8 (good end), a removal at 5
path-two           5       directed  2 moves, 127 lookups of the moving flows, 8 and 7 of them
                                     while moves held locks
path-three         7       directed  3 moves, 180 lookups, 5, 5 and 8 while moves held locks
move-dest-filled   3       directed  2 searches, 1 move, the filled destination found once
insert-no-path     2       directed  680 flows in 170 buckets, 170 buckets read, 2 insert failures
delete-races-move  3       directed  1 run deleted first, 6 moved first, the RST met the move's
                                     lock in all 6
moved-retry        2       directed  31 offsets, the lookup went round across the move at 16
new-flow-flood     8       45,000    2,721 flood frames: 32 NEW, 2,689 CAP; worst established
                                     latency 86 cycles with the flood, 61 without
shared-rate        4       10,000    800 frames, 400 false positives, worst latency 102 cycles,
                                     at most 5 flits waiting on a lane
=================  ======  ========  ==========================================================

The figures of the flow cases and of attach-full to shared-rate are from
make engine-test on commit 9d9aed6.

Each flow case uses 24 flows over the four pairs, TCP, UDP and ICMP, TCP
frames of SYN, SYN and ACK, ACK and FIN, 92 % good end statuses. flows-deny
and the later cases keep the default ZONE_PAIR_PERMIT, so outside frames make
deny records and inside frames reclassify them.

The room of a miss depends on timing the model cannot see, because the engine
frees a pending entry at its insert and an attachment when the release walk
reaches it. The testbench therefore reads pv_room, at_room and port_pending
before the edge of every decision and gives them to the model, which refuses
a frame when either its own count or that room is full. The 13 V_DROP_CAP of
flows-deny are misses decided while the attachment table, the pending table
or a share was full. With the sampled room replaced by full room in a copy of
the testbench, flows-deny failed on 6 checks (the engine's V_DROP_CAP against
the model's V_FWD_NEW, and verdicts after it) on the commit that took the room
out of the grant.

The directed cases from attach-full on are judged by their own rules, not by
the model. Their table contents are written
through the filter and SRAM backdoor. A key with a chosen primary bucket and
fingerprint is found with the model's hash tables: the hash is the XOR of one
table entry per key nibble, so seven nibbles of inside_addr are solved by
meeting in the middle (four from a table of all their values, three by
search). A reference path search over the testbench's copy of the filter,
written from the specification's search order, predicts the path of every
path case, and the engine must move exactly the entries on it. The cases
use the fixed latencies of release-attach (SRAM 16 cycles, classifier 20),
except delete-races-move (SRAM 30 cycles) and new-flow-flood (random).

=================  ==============================================================================
Case               Layout and stimulus
=================  ==============================================================================
attach-full        the classifier takes no request while eight lanes open one flow each and
                   attach 60 frames, then eight new flows that each read a resident with the same
                   bucket and fingerprint first, then one plain new flow a lane
entry-reuse        X's frames are attached at indices that the release walk reaches last, X is
                   inserted, and a new flow Y is sent 0 to 63 cycles (step 3) after X's good end,
                   followed by a stale end status (bad or good) of X's last frame or by an epoch
                   change of X's lane
path-two,          the new flow's buckets and every bucket up to one or two moves away are full,
path-three         and both lanes of each moving flow's pair look it up back to back
move-dest-filled   a one-move path, and a flow written into the move's destination when the
                   search ends
insert-no-path     the new flow's buckets and the 168 buckets within three moves are full (680
                   flows), two SYNs of the new flow wait on the insert, and two more follow the
                   failure with the zone pair denied
delete-races-move  an RST holds the moving flow's slot before the move, or is sent 0 to 15 cycles
                   (step 3) after the move locks
moved-retry        F and G share bucket pair and fingerprint, G is first in F's candidate order,
                   an insert moves F, and F's lookup is sent 0 to 90 cycles (step 3) after the
                   insert's SYN
new-flow-flood     port 0 sends new flows as fast as its lane takes them, ports 1 to 7 one frame
                   in 50 cycles, every 40th a new flow, UNEST_CAP 32; 15,000 cycles without the
                   flood, then 30,000 with it
shared-rate        two UDP flows of pair 0 and two of pair 3 share i1 and fp, the second of each
                   in position 1 so that its lookups read the first's record first; lanes 0, 1, 6
                   and 7 send the two flows of their pair alternately, one frame in 50 cycles,
                   200 frames each
=================  ==============================================================================

make engine-plant plants each fault below in a copy of the tree and passes only
if the named check reports it (an assertion stops the simulation with
%Error). All 37 were caught in the last run of the whole set (PLANT_JOBS=2
make engine-plant on commit 11f1ebd). The set now has 39. lookup-without-place
and end-before-decision, which replace lane-not-blocked, and
slot-leaves-with-write on its rewritten line were caught when run alone on
commit 342ab95 (PLANT_ONLY with PLANT_JOBS=1), and the whole set was not run
again after the two-lookup change. end-before-decision is reported by the
verdict check, because an end status taken before its lookup is decided finds
nothing to end, so the frame's insert never happens.
attach-without-room also removes the assertion that an attachment is free
when one is taken, so that attach-full itself must report the overwritten
frame. PLANT_DIR selects the folder for the planted copies, PLANT_JOBS the
number of copies built at once and PLANT_ONLY a comma-separated list of
plants to run alone.

======================  ===============================================  ======================
Fault                   Change                                           Check
======================  ===============================================  ======================
key-flit-swap           halves of the second key flit swapped            order
old-epoch-kept          a completed message of an old epoch kept         epoch
grant-every-cycle       a grant in every cycle                           spacing
pointer-stuck           round robin pointer never moves                  fairness
hash-buckets-crossed    bucket_1 taken from i2                           hash
image-2-from-image-1    bucket_2 image taken from the bucket_1 register  image
age-position-constant   age checks all given position 0                  age-op
port-a-second-read      idle grant in the bucket_2 read cycle            port-a
run-before-clear        running before the filter clear ends             reset
lost-ignored            sram_lost does not stop arbitration              takeover
flush-keeps-fifos       no FIFO reset after a flush                      takeover
sweep-short             sweep ends one bucket early                      sweep
sweep-fp-neighbour      age check given the neighbour's fingerprint      sweep-fp
tag-from-tail           record paired with the newest tag                port-response
highest-source-first    sram_port priority reversed                      port-priority
classify-pointer-stuck  classifier ports served from port 0 always       classify-round-robin
classify-dead-answer    result of a request from before a clear kept     classify-result
verdict-old-epoch       verdict of an old epoch delivered                verdict-delivery
verdict-lane-shared     two sources take one lane in a cycle             verdict-priority
image-1-no-merge        bucket_1 image misses the write of its capture   image
                        cycle
pending-freed-at-       pending entry freed when the insert reserves     assertion
reserve                 its slot
hold-kept-at-epoch      hold kept across its lane's epoch change         assertion
slot-leaves-with-write  in-flight entry leaves with a write queued       assertion
lookup-without-place    a lane lookup granted with no free verdict       assertion
                        place
end-before-decision     an end status granted before its own lookup is   verdict
                        decided
no-state-event          a state event takes no hold                      epoch-hold
entry-without-room      a new entry made with the pending or attachment  assertion
                        table full
write-pushed-twice      two SRAM writes queued by one lookup             assertion
fields-lost-stopping    lookup fields not kept while stopping            takeover-win
unest-step-down         filter write step lowers the count it raises     unest
attach-without-room     a miss with no attachment free takes one         attach-full
end-generation-ignored  an end status changes the counts of a reused     entry-reuse
                        entry
removal-generation-     an epoch walk removal changes the counts of a    entry-reuse
ignored                 reused entry
move-clears-source-     a move clears the source before it sets the      path-three
first                   destination
insert-fail-uncounted   no insert_fail event for a failed search         insert-no-path
move-destination-       the move re-check ignores the destination        move-dest-filled
unchecked
move-source-unchecked   the move re-check ignores the source             delete-races-move
replay-first-image      a replay matches the filter images of its        moved-retry
                        lookup's first pass
pending-share-ignored   a new pending entry ignores PENDING_SHARE        new-flow-flood
======================  ===============================================  ======================

Timing
======

tb/unit/engine/ooc.sh (make engine-ooc) synthesizes flow_engine alone with
the chip's synthesis flow (read_slang with the ECP5 cell black boxes,
synth_ecp5 -nowidelut), then places and routes seeds 1 and 2 side by side out
of context with nextpnr-ecp5 (static placer) at 100 MHz, a third above
core_clk. OUT selects the output folder.

flow/flow.mk (make ooc-engine, part of make full) does the same with ABC9's
own equivalence check switched off.

The engine alone maps to 26,726 LUT4, 475 CCU2C, 692 TRELLIS_DPR16X4,
13,458 flip-flops and 74 EBR in 5.4 minutes, and packs into 32,254 logic
cells (make full on commit 81f5912). Before the match stage's tables moved
into RAM it mapped to 44,390 LUT4 and 1,326 TRELLIS_DPR16X4. Placed alone at
100 MHz it reaches 11.19 MHz on seed 1 and 11.76 MHz on seed 2. The worst
path runs through 73 cells, 16.8 ns of logic and 72.5 ns of routing, from the
head of the returned records through the context of the record's lookup, the
pending search, the pending key, the miss and its attachment, the frame
counts, an abandon and its release into port_pending::

   clk-to-q  0.46  0.46 Source protocol.return_head_TRELLIS_FF_Q.Q
   ...
   setup     0.00 89.33 Source protocol.port_pending_TRELLIS_FF_Q_20.DI
   16.83 ns logic, 72.50 ns routing
   Max frequency for clock 'clk': 11.19 MHz (FAIL at 100.00 MHz)

The match stage still decides an operation and applies every table change
of it in one cycle, and a decision chains the searches and the reads they
select. Moving the tables into RAM took the image onto the device but left
the chain as long as before. The decision has to be pipelined over the two
cycles that each operation has: the searches and the reads they select in
the first cycle, from registered operation and record fields, and the table
changes in the second, with a forward of the second cycle's changes to the
next operation's searches. Halving both tables was examined and rejected,
because with a per-port share of four it drops bursts of new flows and
stalls every lane on a full attachment table (doc/design_review.rst).

Every unit of rtl/engine is also timed alone from flow/ooc.mk. make
ooc-<unit> (for example make ooc-lane_arbiter) synthesizes the unit with the
chip's flow and places and routes seeds 1 and 2 side by side at 100 MHz with
the static placer. make ooc-units does this for all eleven units, two jobs at a
time, and writes build/ooc-units/summary.md. The unit is synthesized inside a
wrapper generated by scripts/ooc_wrap.py, which puts a register on every data
input and output, so paths between a port and a register are timed as well.
Without it a unit whose registers all face its ports, such as verdict_return,
has no path to time. clk and rst are not registered. scripts/ooc_report.py
fails when a seed is below 100 MHz or when a report, a log line or a cell count
is missing, and make ooc-negative shows it rejecting a 2,000 MHz target, a cut
log and a missing report.

LUT4, CCU2C, DPR16X4, FF and EBR are the unit's own cells after synth_ecp5
-nowidelut, with the wrapper's registers left out of FF. TRELLIS_COMB is from
nextpnr-ecp5's packer and holds no wrapper cells. The figures are from make
ooc-units on commit 018e8ae.

=================  ======  =====  =======  ======  ===  ============  ======  ======
Unit               LUT4    CCU2C  DPR16X4  FF      EBR  TRELLIS_COMB  Seed 1  Seed 2
=================  ======  =====  =======  ======  ===  ============  ======  ======
flow_hash          529     32     0        659     15   603           101.5   110.7
filter_array       183     7      0        96      48   203           125.4   129.4
lane_arbiter       1,561   0      0        209     0    1,562         105.0   111.3
link_rx            21      0      0        289     0    22            280.3   276.9
pending_classify   523     0      66       391     4    921           124.6   116.7
path_search        612     19     3        507     2    698           114.7   116.3
age_sweep          98      7      0        69      0    118           245.2   265.3
sram_port          264     18     56       193     0    662           116.8   117.4
verdict_return     156     0      0        104     0    157           240.9   216.3
match_stage        22,893  396    623      7,727   5    27,785        11.7    12.1
flow_engine        26,614  475    748      13,469  74   32,478        10.8    11.7
=================  ======  =====  =======  ======  ===  ============  ======  ======

Fmax is in MHz. Every unit but match_stage and flow_engine reaches 100 MHz on
both seeds. Those two miss for the one-cycle decision described above, and the
worst path of each runs from the returned record or the operation at the match
stage into port_pending through 71 to 78 logic cells.

Before the changes below, lane_arbiter reached 85.4 and 90.5 MHz and
pending_classify 90.4 and 90.1 MHz with the same flow (commit 6c9c7e4). In
lane_arbiter the worst path ran through 11 LUT levels, from the requests
through the round robin pick and the encoded winner into the mux on the lane
number and the 198-bit issue_op. In pending_classify it ran through 10 levels,
from the round robin pick through the head number of the picked port into the
successor table and back into the head registers.

Both units now keep a mask of the sources after the last winner instead of a
pointer, so the round robin needs no compare, and the first request under the
mask and the first request overall are picked side by side. lane_arbiter
selects the operation by an and-or under the one-hot pick. This costs 286
more LUT4 than the mux on the lane number but takes the worst path to 8
levels. pending_classify keeps one copy of the successor table described under
Classifier requests for each port, written alike and read at that port's own
head. The next head of the port served is therefore read from a register and
not behind the pick. Yosys merges eight reads of one table back into one read,
so the copies are separate arrays. They cost 56 more TRELLIS_DPR16X4 and 420
more logic cells. Neither unit changes what it does at its ports. make
engine-classify-cosim runs pending_classify beside its previous form on two
million cycles of random inputs and fails on any difference at the outputs.

The distributed RAM of the other units is kept small, because each
TRELLIS_DPR16X4 costs about seven logic cells after packing. The hash tables,
the classifier requests and the path search records are in block RAM, and
only tables read asynchronously in the cycle that decides the next access
stay in distributed RAM: the successor tables of pending_classify and the
child masks of path_search. sram_port keeps its 16-entry command queue in
distributed RAM (42 TRELLIS_DPR16X4), because sram_cmd comes straight from
the queue head, and its 32 read tags too (14), which would otherwise take an
EBR of their own. The 78 TRELLIS_DPR16X4 of sram_ctrl are the two 16-entry
FIFOs between the clocks.

Pipelined engine
================

This part describes the engine as it will be split into units joined by
in-order queues, so that no core_clk path exceeds about eight LUT levels. It
will replace the sections Pipeline, Match stage and Table structure when the
RTL follows. The RTL still implements the one-cycle match stage described
above. The units of this part exist as port lists in flow_engine_pipe and
its unit files (see `Ports of the new units`_), and make lint-pipe checks
them.

Units
-----

=================  ==============================================================  =====================================================
Unit               Holds                                                           Decides
=================  ==============================================================  =====================================================
front              link_rx heads, lane_arbiter, flow_hash, port A, op carry        which operation enters, one pick in two cycles
match loop         in-flight table, contexts, exclusions, filter port B            miss, read, compare, wait, go round, lock, reserve
record path        read tags, compare queue, close queue, key compare              hit, false positive, age expiry, move copy, handover
new-flow unit      event queue, pending table, attachments, handover nodes         attach, create, collide, abandon, insert offer
maintenance        path search, age sweep, one maintenance operation               moves, inserts, replaces, age checks and their commits
counters, walks    unestablished and pending counts, release table, walks          cap and share flags, releases, closes, walks
verdicts           verdict_return, two verdict places per lane                     the order in which a lane receives its verdicts
=================  ==============================================================  =====================================================

The front picks an operation only in an odd core cycle and selects it in the
next, so the second match stage of every operation falls in an even cycle and
the record path writes the in-flight table only in odd cycles. The pick rate
stays at one in two cycles.

Every cycle below is counted from the pick cycle g of its operation, and for
the record path from the cycle R0 in which a record or a job enters it.

============  =========  ===============================================================================
Cycle         Unit       Stage
============  =========  ===============================================================================
g (odd)       front      F0: pick, one-hot winner registered, context reserved for a lane lookup
g+1           front      F1: operation selected under the registered winner, source taken
g+2           front      issue register, key into flow_hash, context fields written
g+5, g+6      front      port A reads of bucket_1 and bucket_2
g+7           front      bucket_1 image registered with the port B write of g+7 merged
g+8           match      M1: candidates, write merge, exclusions, in-flight search, hold search
g+9 (even)    match      M2: decision, in-flight and context writes at the end of the cycle
g+10          match      M3: queue pushes, port B write, second port B write in g+11
R0 (even)     record     record, job or close job taken, key RAM reads issued
R0+1          record     R1: record and both keys registered, 118-bit compare to 30 partial terms
R0+2          record     R2: compare completed, state event and expiry from word 3
R0+3 (odd)    record     RW: decision, in-flight and context writes at the end of the cycle
R0+4          record     pushes of RW (SRAM write, event, replay, maintenance commit)
R0+5          verdicts   verdict at the lane, if its place is next
============  =========  ===============================================================================

The record path takes one input in two cycles, which matches the pick rate,
because every operation issues at most one read or one compare job.

Front
-----

The front is the chain from link_rx to the bucket images. lane_arbiter keeps
its round robin state as a mask of the sources after the last winner, finds
the first request under the mask beside the first request overall, and
selects the operation by an and-or under the one-hot winner. In one cycle
this reaches 105.0 and 111.3 MHz alone on seeds 1 and 2, through eight LUT
levels (make ooc-units on commit 018e8ae). The request terms of the grant
rule add about three levels in front of the pick, which that margin does not
cover, so the pick and the select take a cycle each:

- F0 forms the requests from registered terms, picks, and registers the
  one-hot winner.
- F1 selects the operation by the and-or under the registered winner into
  the issue register, takes the winner's head and moves the mask.

A head stays unchanged from F0 to F1, because link_rx, the maintenance
register and the replay queue change a head only when it is taken. A head
that link_rx drops for an epoch change in F1 is still selected and is
dropped at M2 as an old epoch. For a replay the context RAM is read at the
replay head's context number in every cycle, so the context fields (buckets,
fingerprint, lane, tag, epoch, side, flags, ICMP type) are ready in F1, and
the replay enters the hash stages at g+2 like a lookup and skips the hash.

The sources are served round robin: lanes 0 to 7, the maintenance register
and the replay queue. A lane lookup is requested only while the lane has a
free verdict place and a context is free. A lane end status is requested only
when the lookup of its own frame is decided, so a lookup of a later frame can
pass the end status of an earlier one in link_rx (see `Lane cadence`_). An
epoch operation (OP_EPOCH) of a lane whose epoch changed is picked ahead of
every other source, one per epoch change.

The ports of the front are given under `Ports of the new units`_.

Front as built
~~~~~~~~~~~~~~

engine_front follows this section. Each lane offers two heads, because
flow_engine_pipe places link_rx with END_DEPTH 4: the request head, which
holds only lookups, and the oldest entry of a queue of up to four end
statuses. An end status that completes while a lookup waits in the request
head is marked as behind it and is not offered until that lookup has been
taken. A lane's lookups therefore stay in link order, its end statuses stay
in link order, and no end status passes its own lookup, while a lookup of a
later frame can pass an end status that waits. flow_engine keeps END_DEPTH 0,
in which the request head carries both kinds as before.

F0 requests a lane when its end status is offered with end_ready, or its
lookup with a free verdict place and a free context. When both qualify, the
end status is picked, because it belongs to the older frame. The choice is
registered with the winner (winner_end), and F1 takes either the request head
(request_take) or the end head (end_take). end_ready comes from
verdict_places (see `Verdict places as built`_). A lane therefore has up to
two undecided lookups. The op of an end status carries only its tag, epoch
and good flag. OP_EPOCH is picked without the room terms, because it pushes
only its event.

An end status of an old epoch leaves the queue unoffered, one a cycle. One
that F1 takes in the cycle its epoch changes is still selected and is dropped
at M2 as an old epoch, as the request head is.

The replay queue keeps its head in a register, so replay_context comes from
a flip-flop and the match loop's hash select has the cycle to itself. The
queue is not part of the front's idle, because the takeover answers the
contexts that wait in it. The context key RAM (4 EBR) and the context field
RAM (1 EBR) share one registered read port, addressed by the replay head in
odd cycles and by context_read_entry in even ones. A maintenance operation
carries its buckets, fingerprint and key in the op, and its kind is
pipe_op_kind_t PO_INSERT plus maintenance_kind_t.

The port A select terms op_read_1, op_read_2 and hashed_5 are decoded from
carry_op[2] and registered a cycle ahead, so the address of the 48 filter
blocks comes from registers through the select alone, and the search and sweep
grants through two levels. The round robin, the epoch pick and the next mask
are formed from prefix ORs, in which each source looks at the sources below it
directly, and the mask is enabled by a registered copy of the grant
(winner_any). The pick (F0) is 7 LUT levels deep, into winner_end, and the
select (F1) 5. The port A address is 5 levels deep, from op_read_1 through
the sweep grant and the select (logic_levels.py on the unit alone, commit
1319191). The unit testbench (make pipe-front-test, tb/unit/pipe_front)
checks the grant rule with both heads, the round robin against a model of the
mask, the F1 takes, the hash, the context RAMs, port A with the path search
and age sweep, and the op and both images at M1 against a model of the
filter. Its model of link_rx keeps up to five messages per lane in link
order. It checks that every end status leaves in link order and only after
its own lookup is decided (end-order), and fails unless a lookup has been
taken past an undecided end status (lookup-passes-end) and into a lane whose
other place is in use (two-places). It checks each lane lookup's bucket_1 and
fp with its lane and place at g+6 (place-flow). The verdict_places testbench
gives every take one of four flows, and fails unless a newer verdict of
another flow has been delivered past an older place without a verdict
(other-flow-ahead). make pipe-front-plant plants 21 faults in copies of the
three units and fails unless each unit testbench reports its own.

Out of context at 100 MHz, with the wrapper of flow/ooc.mk and the static
placer (make ooc-engine_front, ooc-verdict_places and ooc-sram_queues):

===============  ======  =====  =======  =====  ===  ============  ======  ======  ======  ======
Unit             LUT4    CCU2C  DPR16X4  FF     EBR  TRELLIS_COMB  Seed 1  Seed 2  Levels  Commit
===============  ======  =====  =======  =====  ===  ============  ======  ======  ======  ======
engine_front     1,655   6      4        1,418  5    1,701         116.8   113.2   7       9d12b70
verdict_places   1,608   0      0        748    0    1,610         130.0   129.6   8       d14980b
sram_queues      999     41     50       930    5    1,435         128.8   130.8   7       0665910
===============  ======  =====  =======  =====  ===  ============  ======  ======  ======  ======

Fmax is in MHz, and Levels is the deepest path of scripts/logic_levels.py
in LUT4 levels. With one undecided lookup per lane, engine_front reached
127.5 and 129.0 MHz with 1,543 LUT4 and verdict_places 168.8 and 159.4 MHz
with 977 LUT4 (commits 0665910 and b8de70a). Before the flow of each place
was kept, verdict_places had 1,536 LUT4 and 324 FF at 130.6 and 135.0 MHz
(commit 9d12b70). The second head adds the end
status select and winner_end to engine_front. verdict_places grows by the tag
compares of end_ready and of the held-back places. Its deepest paths end in
end_ready and, through a held-back place's answer and the older pointer, in
place_older_undecided. The worst timed path of engine_front runs from the
context key RAM's output into the op carry through 4 levels, and that of
sram_queues on seed 2 from an EBR output through 2 to 3 levels, where the
block's clock-to-output time dominates. Before the change to registered
room and group terms, sram_queues reached 97.1 and 91.8 MHz through 17 and 18
levels (commit 17fcfa1), from the queue pointers through the read count into
read_room.

Match loop
----------

The match loop is the single point of order. The match order of an operation
is the cycle of its M2, and the record path results are ordered by their RW
cycle, which lies between two M2 cycles. Every operation sees exactly the
filter writes and table changes of the operations and RW results ordered
before it.

M1 (g+8) reads only registers and the two images, and registers its results
per candidate. The eight candidates are primary positions 0 to 3 and then
alternate positions 0 to 3.

=================  ====  ===============================================================================
M1 result          Bits  Content
=================  ====  ===============================================================================
usable             8     merged fingerprint equals fp, and the candidate is not excluded
clear              8     merged fingerprint is zero
busy               8     the slot has an in-flight entry
flight             8×5   number of that entry
lock               8×3   lock of that entry (flight_lock_t)
hold               8     the entry is held by a state event
own_lane_hold      8     the holder is a frame of the operation's own lane
image_known        8     the entry's image is known
writes_full        8     the entry has two queued writes
hold_hit           1     end status: an entry holds the frame (lane, tag, epoch)
hold_flight        5     number of that entry
wait_hit           5     end status: valid and number of the context whose update waits
epoch_holds        32    epoch operation: entries held by the lane with an old epoch
named              32    every entry that a result above names, kept in the table until M2 is done
=================  ====  ===============================================================================

The merged fingerprint of a candidate is that of the youngest write that
falls on it among the first and second port B writes of the operation in M3,
or else the image. Because only M3 writes port B, and the images already
contain every port B write up to g+7, these two writes are the only ones an
operation in M1 can have missed. The same compare ends an exclusion whose slot
either write falls on, since the context's own clear of a write in g+8 lands
only at the end of g+8.

M2 (g+9) picks the first usable candidate and decides. A lookup looks only at
its first usable candidate. These rules keep a lane's frames in arrival order
now that a lane may have two undecided lookups (model rules 34 to 36):

- A lane's newer lookup goes round, instead of taking a decision that sends
  no verdict of its own (a miss, a miss with replace or a handover), while the
  lane's older lookup is undecided. Its event then follows the older
  lookup's event in the event queue.
- A lookup whose candidate is held by a frame of its own lane goes round, so
  it never passes the end status of that frame, which may delete the flow.
  The end status is not held back by it. A newer lookup takes no hold while
  the lane's older lookup is undecided, and its state change goes round
  instead, so a hold of the own lane is always older. Otherwise the older
  lookup would meet the newer frame's hold and go round for ever, while the
  newer end status waits behind the older one.
- While the lane's older frame is an RST whose lookup is undecided, the
  newer lookup goes round, and while its delete goes round behind a lock,
  a newer lookup with the RST's bucket_1 and fp goes round. A per-lane flag
  (rst_open) is set when a lookup with RST passes M2 to a read or a compare
  job, and cleared when that lookup is decided with nothing left to apply,
  or its delete is applied or dropped. The flag keeps the RST's bucket_1 and
  fp. Until the RST is decided, a bit per verdict place (rst_wait) sends the
  lane's newer lookup round whatever its flow. Without them the newer frame
  hits a flow that the older RST then deletes. Lookups of other flows are
  decided while the delete waits, because the RST has no part in their
  order, and bucket_1 with fp is the flow identity that both the match loop
  and verdict_places have, a superset of the key.

All apply in RW as well. A lookup that goes round is granted again through
the replay queue.

======================================  ======================================================================
M2 input                                Decision
======================================  ======================================================================
lookup, no usable candidate             miss: EV_MISS, lane's lookup decided, context and place freed
lookup, candidate free                  in-flight entry taken (LOCK_READ), SRAM read in M3, tag
lookup, candidate busy                  compare job in M3, users of the entry counted up
lookup, candidate held by its own lane  round again
lookup of an old epoch                  dropped, context and place freed
update (answered lookup, round again)   as a lookup, but no verdict is sent again and a miss drops it.
                                        A delete commit pass clears the slot its context locked.
end status, hold found, good            hold released, word 3 written or the flow deleted (RST)
end status, hold found, bad             hold released, nothing written
end status, waiting update found        ended and good set in that context (model rule 4)
end status, neither                     EV_END to the new-flow unit
insert, clear and free position         entry taken (LOCK_INSERT, image known, release entry), SRAM write,
                                        fingerprint set, EV_VISIBLE
insert, only busy clear positions       retry through the maintenance register
insert, both buckets full               path search started
replace                                 as a lookup with the maintenance register's exclusions: free gives
                                        LOCK_REPLACE and a read, busy a retry, none an insert
move                                    source fingerprint unchanged, destination clear, neither busy: two
                                        entries (LOCK_MOVE), source read. A busy slot gives a retry, a
                                        changed one abandons the path and searches again.
age check                               slot not busy and fingerprint unchanged: LOCK_AGE and read. Otherwise
                                        dropped until the next sweep.
move commit, age commit                 destination set and source cleared, or slot cleared, locks released,
                                        the entry of the cleared slot marked cleared
epoch                                   every hold of the lane's old epoch released as ended bad, EV_EPOCH
======================================  ======================================================================

M2 writes the in-flight table, the context and the exclusions at the end of
g+9, so the next operation, whose M1 is g+10, searches a table that holds the
change. The RW result of g+10 is written at the end of g+10, after that
search, and is forwarded into the next operation's M2 (see `Forwarding`_).

M3 (g+10) pushes at most one entry into each of the SRAM read queue, the SRAM
write queue, the compare queue and the event queue, and no verdict. It drives
port B with the first fingerprint write and, for a move commit, drives the
second in g+11. An even cycle never carries an M3 write, so the second write
has port B to itself.

In-flight table
~~~~~~~~~~~~~~~

The table has 32 entries. It holds every slot that an operation reads,
writes, holds or moves. An entry leaves only at the end of an even cycle, and
only if at the start of that cycle it has no lock, no hold, no queued write
and no user, and the named mask of the M1 results that this cycle's M2 uses
does not name it. An entry found by M1 is therefore still valid in the M2
that acts on it, and RW and sram_port, which lower the counts in other
cycles, never free an entry themselves. A queued write counts as performed
once sram_port has moved it into the in-order command FIFO of sram_ctrl
(model rule 18). Writes wait in sram_port to be grouped, so a refreshed slot
stays in the table for about eight lookups, and 16 entries, enough for the
reads, would not hold them as well. A move's destination takes its own copy
of the key and pair in the even cycle after the move record's RW, so the
source and destination entries leave independently.

=================  ====  ====================================================================  ==========
Field              Bits  Content                                                               Store
=================  ====  ====================================================================  ==========
valid              1     entry in use                                                          FF
slot               16    {bucket, position}, searched by M1, the position one-hot in the FF    FF, DPR
lock               3     flight_lock_t (FL_READ is written LOCK_READ in this part, and so on)  FF
image_known        1     key and word 3 are valid                                              FF
cleared            1     a commit has cleared the slot, set in its M2 until the entry leaves   FF
word_3             36    vlan[11:2] and the flow state, written as a whole                     DPR
writes             2     queued SRAM writes not yet in the command FIFO, a counter             FF
pair               2     port pair of the key, for the unestablished counts                    DPR
users              5     compare jobs that name the entry, at most 18                          FF
hold               1     a state event holds the slot                                          FF
hold_frame         12    lane, tag and epoch of the holder, searched by M1                     FF, DPR
hold_next          4     next tcp_state and remove, computed when the hold was taken           DPR
pending            8     pending entry and generation of an insert or replace                  DPR
release_entry      2     release table entry of an insert or replace                           DPR
key                118   the record's key                                                      4 EBR
=================  ====  ====================================================================  ==========

writes counts up in M2 or RW and down when sram_port moves a write of the
entry into the command FIFO, and users counts up in M2 and down in RW, so
each is a counter with two inputs rather than a field with a third writer.
DPR is distributed RAM, with one copy for every address at which the field
is read, and a searched field keeps its flip-flops beside the copy. Every
copy takes one write a cycle. M2 and RW each write the whole of word_3, M2 in
even cycles and RW in odd ones, so no read-modify-write is needed. RW writes
word_3 of a move's source and destination in the same cycle, so the
destination's word waits in a register for the next cycle without another
write, and reads of that entry take it from the register meanwhile.

The key never changes while the entry exists, because a slot gets a new key
only through an insert or move, and neither takes a busy slot. The key RAM
therefore has one writer a cycle (M2 in even cycles, RW in odd cycles, and
the key copy of a move's destination in the even cycle after its RW) and one
reader (R0). No M2 writes a key in that cycle, because the move holds the
maintenance register, and the record path still holds RW's key then. R0 never
reads an entry whose key is written in the same cycle, so the RAM has no
read-during-write bypass.

Contexts
~~~~~~~~

There are 32 contexts. A lane lookup takes one at its pick and frees it when
it is decided and its update is done. Two undecided lookups per lane take 16,
and the rest serve answered lookups whose update waits behind a move or
delete lock (model rule 3).

=================  ====  ============================================================  ==========
Field              Bits  Content                                                       Store
=================  ====  ============================================================  ==========
stage              2     free, in the pipe, waiting for a record or job, round again   FF
frame              12    lane, tag and epoch, searched by M1 for an end status         FF
ended, good        2     end status of a lookup whose update waits                     FF
excluded           8     candidates excluded after a false positive                    FF
target             4     candidate of a waiting state change, and valid                FF
answered           1     the verdict has been sent                                     FF
place              1     the lane's verdict place that the lookup holds                FF
hash               40    bucket_1 and bucket_2, compared with every port B write, fp   FF
job                8     candidate and entry of the last read or compare job           DPR
fields             26    lane, tag, epoch, side, flags, ICMP type, place (front)       1 EBR
key                118   the lookup's key (front)                                      4 EBR
=================  ====  ============================================================  ==========

An exclusion is cleared by any port B write of its slot. The write is
compared with every context's buckets in the cycle it is driven, from the M3
register, and the clear is registered at the end of that cycle. An M1 in the
same cycle sees the write through its merge. A waiting state change compares
its target with every port B write in the same way: a clear by a delete or
age commit cancels it (model rule 5), and the source clear of a move commit
moves the target to the destination. The target is kept as a candidate
number and compared through the same bucket compares as the exclusions. A
move takes a flow to its other bucket, because g(f) is never zero, so the
moved target is the other bucket at the destination's position.

Match loop RTL
~~~~~~~~~~~~~~

rtl/engine/match_loop.sv follows the stages above, with more of the work in
M1. M1 picks the first usable candidate, the fallback that the design gives
for M2, and registers the checks of a move or age check at the positions of
the maintenance register, the entry of the hold that an end status finds,
and the entry of a delete or age commit. M2 decides each row from these
registers and reads word 3, the slot and the next state of the held or
committed entry from the RAM copies. Every flip-flop field of the in-flight
table takes its data from one bus a cycle under a write enable per entry. M2
writes the fields of a new entry into the first free entry (and a move's
destination into the second) whatever it decides, because a free entry is
read nowhere. Only the valid bits are reset.

The slot is written later. The slot of an entry that M2 takes goes into its
flip-flops and RAM copies at the end of the odd cycle after, from a register,
and a move destination's slot at the end of the even cycle after that, when
no M2 writes. M1 in the odd cycle finds the new entry by comparing the
registered slot with both buckets. It does not search the destination, which
only a maintenance operation could need, and the move holds the maintenance
register, as an assertion checks. The insert position therefore drives one
register rather than the slot flip-flops of all 32 entries.

The decision reaches the flip-flops one cycle late, so that it drives a few
registers rather than the enables of every entry and context. The valid bit
of a taken entry, the users and writes that M2 counts up, the holds it
releases, and the stage, candidate, entry and target it writes into its
context are registered at the end of M2 and applied at the end of the odd
cycle after. RW writes in that same cycle, and its write of a hold or a
context stage wins, because in the design it comes later. The readers in
that cycle take the late values as listed under `Forwarding`_. No operation
of the same context can be in M1 in that cycle. The holds that M2 releases
are registered as one bit per entry (late_hold_clear), so that the held flag
that M1 searches is one LUT from flip-flops. An RST lookup that M2 sends to
a read or a compare job likewise takes rst_open in the odd cycle after, from
registered copies of its lane, place, tag, context, bucket_1 and fp. The M1
of that cycle cannot tell the difference, because the new flag is not yet
decided, and the RST's own end status is not granted before its lookup is
decided, which an assertion checks.

M1's bucket compares (the in-flight search and the pending entry) and the
contexts' port B compares are built from kept two-bit
compares and two kept halves, and the end status search compares the
holder's lane, tag and epoch in kept pairs, with its match per entry kept.
Synthesis maps the unit for its deepest path and lets the shorter ones grow
to it, and without these nets it had built each compare as a chain of five
or six LUTs. m2_wrote is formed from three kept parts, so that hold_found
enters at its last LUT.

Port B is driven from one register, which holds the first write in M3 and
the second in the cycle after. context_free and context_next are registered
in three steps: the free contexts without the one taken in the cycle, their
lowest and highest, and then the highest if the front takes the lowest in
that cycle or the one before. The front takes at
most one context in two cycles, which an assertion checks. The entries in
use are counted from four registered partial counts. flight_room is exact in
the even cycles, in which the front uses it, and flights_over_half may lag
by one cycle.

The RTL settles these points, which the design leaves open:

- The match loop keeps for each lane which verdict places hold an undecided
  lookup and which of the two is older. A place becomes undecided at the
  first M2 of its lookup and decided at its miss or drop in M2, or by RW
  through the input place_decided_record. M1 reads this state, so a decision
  of the older lookup by RW in the M1 cycle is not seen, and the newer lookup
  goes round once more.
- A hold that RW takes in the M1 cycle of a lookup is not forwarded into that
  lookup's M2, which then makes a compare job. RW's row for a job held by its
  own lane sends the job round.
- An end status takes a hold that RW took in its M1 cycle from RW's
  registered write, word 3 included. RW must therefore write word 3 with every
  hold it takes, which an assertion checks in simulation. A good end always
  writes word 3 or deletes, because a hold is taken only for a change and
  the state of a held slot cannot change until the hold ends.
- An RST applied by an end status clears the slot in M3 and pushes an export
  job, which keeps the entry in the table as a user until RW has read its key.
- A context keeps the candidate and the in-flight entry of its last read or
  compare job. A delete commit clears that slot and unlocks that entry. The
  slot is also the target of the context's waiting change. A clear of it by
  a delete or age commit or by an RST marks the context dead, and an update
  of a dead context is dropped in M2. RW reads the mark through
  context_status and sends a compare job of a dead context round, and the
  mark is cleared when the context makes its next read or compare job.
- The M2 of a move commit marks the source entry as moved, and the entry
  keeps the mark until it leaves. A compare job made on the source before the
  commit names an entry that no longer holds the flow, and RW sends it round
  to find the flow at the destination. The job counts as a user of the
  entry, so the entry and its mark stay until the job's RW. A job whose R2
  falls in the commit's own M2 cycle sees the commit through m2_wrote
  instead.
- A replace that finds no usable candidate is decided as an insert in the
  same M2.
- A move's destination copies the key and pair of RW's key write in the even
  cycle after, so it never reads its source's key word, and the source may
  leave first. An assertion checks that the key is still RW's in that cycle.
- An exclusion that RW sets in the cycle of a port B write of the same slot
  is not set, because RW compared a record read before that write.
- rst_open is cleared one cycle after RW decides its lookup, unless that
  decision took a hold or sent the update round. It then stays until the
  RST's end status at M2 finds the hold or nothing. If the end status finds
  the update still waiting, it stays until that update's context is free,
  which is after the delete commit or the drop. A lookup that was already
  older than the RST when RW decided it is spared (rst_behind), because the
  RST's delete waits for that lookup. An epoch operation clears the flag of
  its lane, and update passes never go round by it. M1 compares the
  lookup's bucket_1 and fp with the pair kept at the RST's capture, which
  is held in distributed RAM (rst_flow_id) and read at the lookup's lane.
- The buckets and fp of each context are kept twice, in flip-flops for the
  port B compares and in distributed RAM for the replay head.
- The match loop takes bucket_1, bucket_2 and fp of a maintenance operation
  from match_op, with a move's source at position in bucket_1 and its
  destination at position_2 in bucket_2.

make pipe-match-test runs the unit testbench (tb/unit/pipe_match), which
drives the match loop cycle by cycle through the rows of the M2 table, the
merge of both port B writes, exclusions, waiting targets, the leave rule and
the room outputs, and fails on any mismatch or RTL assertion. make
pipe-match-plant plants 18 faults in copies of the RTL, and each must make
a named check fail. It plants two more in copies of the testbench (a key
changed before its copy, a maintenance operation right after a move), and
the RTL's assertions must report each. All 20 are caught on commit 110b210,
the merge of fbe46c0 with main.

Alone, the match loop reaches the 100 MHz that every unit must reach out of
context, and misses the 105 MHz set for it on seed 1 (see `Size of the match
loop`_). The figures are from make ooc-match_loop (synth_ecp5 -nowidelut,
nextpnr-ecp5 --out-of-context --placer static at 100 MHz) on each commit
that changed the RTL's timing. The levels are those of nextpnr's worst path
on each seed, and FF leaves out the port registers of the wrapper.

=======  ============  ============  ======  =====  ==========  =================================================
Commit   Seed 1 (MHz)  Seed 2 (MHz)  LUT4    FF     Levels      Change
=======  ============  ============  ======  =====  ==========  =================================================
60d07d3  44.35         49.30         21,695  7,661  15, 15      first version, decision as an enumeration
7417e37  57.13         55.41         17,995  7,692  13, 13      one flag per row, one write bus per table field
b376770  59.44         62.61         19,001  7,760  10, 10      merge compares beside each other, hold fields in M1
a6b8d5e  73.54         74.74         16,513  7,542  11, 11      first usable candidate in M1, replay hash in DPR
3ed1ff3  70.32         63.14         16,534  7,568  10, 11      move, age and commit checks in M1
527d21e  80.53         71.26         17,064  7,569  8, 9        free entries by prefix terms, kept enable nets
80bba84  76.42         73.71         17,057  7,576  8, 8        fields of a new entry written before the decision
740e3a9  81.33         77.70         17,015  7,588  9, 8        free context registered in two steps
f7117fc  76.98         84.71         17,252  7,615  8, 9        port B from one register
88e65a3  82.60         71.62         17,082  7,647  8, 8        free context in three steps, move busy by position
a38c71b  73.70         70.00         17,332  7,652  8, 7        starting point of the rows below
44f117d  79.50         82.38         13,585  5,893  10, 9       entry fields read at one entry in DPR copies
b3b929d  80.30         81.76         14,026  5,711  14, 14      valid, count and hold writes one cycle late
e56f980  84.39         81.63         14,368  5,732  8, 8        entries in use counted in two steps
e307c7e  83.82         81.23         14,451  5,733  8, 8        merge of m2_wrote
3811b15  82.44         86.62         14,249  5,756  8, 10       context writes one cycle late
0024765  91.87         91.48         14,499  5,756  9, 9        held slot from two RAM copies, m2_wrote by number
d1cca5a  89.26         92.93         14,577  5,756  10, 10      merge of pipe-int, m2_wrote without free entries
9663f8e  91.54         89.20         14,803  5,921  9, 9        rst_open and rst_wait
=======  ============  ============  ======  =====  ==========  =================================================

The loop between M2 and the next M1 spans the whole table: M1 gathers the
slots of 32 entries for 8 candidates, and M2 used to drive enables and data
into about 100 flip-flops of each entry and into 32 contexts, so its nets
crossed the unit. On f7117fc the worst paths had 8 or 9 LUT levels with 2.1
to 2.3 ns of logic and 9.5 to 10.9 ns of routing. By the names of the nets
they drive in the netlist of 7417e37, about 2,500 LUT4 were the 32:1 reads
of flight_read and about 1,400 the search per candidate.

Two changes took most of that load off. The fields that are read at one
entry at a time moved into distributed RAM copies, which removed about 3,700
LUT4 and 1,750 flip-flops for 82 more DPR16X4 (44f117d). The decision then reached the entries
and contexts only through the late registers (b3b929d, 3811b15), and the
reads of the held entry moved behind registered addresses (0024765). Seed 1
of 0024765 has between 1 and 182 endpoints with negative slack by nextpnr's
slack histogram, against 1,941 to 2,744 on a38c71b.

The unit still misses 100 MHz, with about 14,500 LUT4 against 6,400 in the
estimate. The worst path of 0024765 on seed 1 runs from m2_busy through the
insert position (the free counts of both buckets compared) into the write
data of the slot copy, 9 levels with 2.1 ns of logic and 8.8 ns of routing.
On seed 2 it runs from match_op through the bucket compares of M1's search
into m2_busy, 9 levels with 2.7 ns of logic and 8.2 ns of routing. Routing
still takes three quarters of each path. scripts/logic_levels.py finds 9
levels at most in the netlist of 0024765, into the exclusions of the
contexts (the port B compare and RW's exclusion) and into the free-context
search, so the limit of eight levels is not met either. On d1cca5a, after
the merge with pipe-int, the worst paths run from m2_op through the hold
frame compare and the held entry's reads into port_b_bucket and into the
write data of the word 3 copy, 10 levels on both seeds.

Size of the match loop
~~~~~~~~~~~~~~~~~~~~~~

scripts/lut_groups.py shares the LUT4s of the synthesized unit among the
registers, RAM copies and output ports that they drive. A LUT4 whose cone
reaches several of them is split evenly, so the shares add up to the count.
tb/unit/pipe_match/lut_classes.txt gathers the registers into the classes
below. The netlists are those of make ooc-match_loop on the two commits.

==============================================  =======  =======  =================================================
Class                                           d1cca5a  ccecd6a  Largest items on d1cca5a
==============================================  =======  =======  =================================================
M1 in-flight search                             2,213    2,567    bucket compares of 32 entries, busy, entry and
                                                                  own-lane hold per candidate
M1 candidates and merge                         537      482      fingerprint compares, merge, exclusions, first
end status and epoch searches                   892      781      context frame compare (472), hold frame compare
context port B compares, exclusions, targets    3,478    2,025    exclusions (1,625), 16-bit targets (1,434)
context state and status                        733      698      stage, flags, context_status
free entries, free contexts, room               383      414      prefix terms, counts
entry flip-flops                                3,941    1,390    valid (1,047) and partner (911) with their 32:1
                                                                  reads of the move destination, users, writes
RAM copies and the record path's read           1,073    948      flight_read, key RAM bypass (118), write muxes
M2 decision, late registers, M3 and outputs     1,327    1,225    M3 commands and events, m2_wrote, counts
total                                           14,577   10,531
==============================================  =======  =======  =================================================

The changes below were each checked by make pipe-match-test and make
pipe-engine-test (PIPE_JOBS=2) before their run, and make pipe-match-plant
ran on 4b46de2 and ccecd6a:

- A waiting change keeps its target as a candidate number (4 bits rather
  than 17), compared through the bucket compares that the exclusions use.
- A move's destination takes its own copy of the key and pair, so the rule
  that a source leaves only after its destination, with a 32:1 read of the
  destination's valid bit in every entry, and the key_entry RAM are gone.
- lock and image_known take one bus a cycle, and the key RAM has no
  read-during-write bypass.
- The pair moved into RAM copies. The two reads of the held slot had been
  merged by synthesis into one read at a muxed address, so the copy read at
  RW's entry is now a memory of its own.
- The slot of a new entry is written one cycle late from a register, as
  described above, which takes the insert position off the slot flip-flops.
- RW's new hold is compared with the end status's frame in the M1 cycle.
- M1's busy, entry and own-lane hold per candidate are OR reductions of the
  hits, which synthesis no longer folds into the set input of m2_busy.
- A good end status writes word 3 back for a delete too, unchanged, so the
  write enable of the word 3 copy does not wait for the held entry's remove
  bit.
- Each entry keeps its position one-hot beside its bucket, so a hit of M1's
  search is a two-input term.
- The lock enable of a committed entry is decoded in M2 from the registered
  entry number, rather than from a one-hot register behind the context's
  32:1 read in M1.

Move and age busy from the candidates' busy flags (d20583c) saved about 90
LUT4 but put a level on M1's worst path, so de1e469 compares them directly
again. 0d06568 costs about 500 LUT4 more than de1e469 in the M1 search
classes, which synthesis builds larger with the pending compare of the new
entry, and buys 5 MHz on both seeds. Two further changes were tried on
4b46de2 and reverted. Without the keep on the bucket compares of M1 the unit
had 23 LUT4 fewer and reached 97.13 and 94.20 MHz, slower on the two seeds
together. A named mask of the bucket search alone, which is enough because a
held entry cannot leave, gave the same LUT4 count. On 7ff5414, decoding the
committed entry in M2 instead of registering it one-hot and clearing the late
word 3 without its entry compare saved 53 LUT4 and 32 flip-flops but reached
98.13 and 89.62 MHz, with the word 3 write enable on seed 2's worst path. The
decode alone went in again on ccecd6a, once that write enable was shorter.

The figures below are from make ooc-match_loop on each commit, with FF
leaving out the port registers of the wrapper.

=======  ============  ============  ======  =====  =======  ===  ======  ===============================================
Commit   Seed 1 (MHz)  Seed 2 (MHz)  LUT4    FF     DPR16X4  EBR  Levels  Change
=======  ============  ============  ======  =====  =======  ===  ======  ===============================================
d1cca5a  89.26         92.93         14,577  5,756  122      4    10, 10  starting point
a8a60ca  92.40         91.35         13,162  5,312  122      4    8, 8    waiting target as a candidate
33d5289  97.13         90.42         11,268  5,121  114      4    9, 8    key copy of the move destination
c77e565  93.03         95.87         11,010  4,878  114      4    8, 8    one bus for lock and image, no key bypass
d20583c  89.70         87.15         10,686  4,812  128      4    10, 9   pair in RAM, second held slot copy
de1e469  88.12         88.16         10,000  4,812  128      4    8, 8    destination slot written late
0d06568  93.41         93.27         10,523  4,852  128      4    8, 8    new entry's slot written late, pending compare
4b46de2  95.95         98.39         10,557  4,839  128      4    8, 8    RW's hold compared in the M1 cycle
7ff5414  100.42        96.20         10,561  4,839  128      4    9, 7    M1 per candidate as OR reductions
0b382e2  95.21         103.09        10,565  4,839  128      4    9, 9    word 3 written back on a delete
ba5ce42  102.26        97.48         10,500  4,903  128      4    8, 7    one-hot position beside the bucket
ccecd6a  100.10        101.84        10,531  4,871  128      4    9, 8    committed entry decoded in M2
520bc1d  97.20         90.92         11,069  5,036  128      4    6, 6    merge of main with rst_open and rst_wait
d14980b  100.82        96.14         11,183  5,244  128      4    9, 8    rst_open by the RST's bucket_1 and fp
d120001  94.96         94.62         11,553  5,244  128      4    8, 8    main with the age and delete lock rows
baf5e96  92.53         93.66         11,262  5,276  128      4    7, 7    moved mark of a move commit's source entry
=======  ============  ============  ======  =====  =======  ===  ======  ===============================================

On ccecd6a the unit reaches 100 MHz on both seeds, with little margin, and
misses the estimate of 6,400 LUT4. The worst path of seed 1 runs from
match_op through the bucket compares of M1's search into m2_own_hold, 9
levels with 2.3 ns of logic and 7.7 ns of routing. That of seed 2 runs from
port_b_bucket through a context's bucket compare into an exclusion, 8 levels
with 2.1 ns of logic and 7.7 ns of routing. scripts/logic_levels.py finds 9
levels at most in its netlist, at 256 endpoints: the exclusions (the port B
bucket compares, which synthesis builds as chains), M1's candidate results,
the free-entry search and port_b_bucket. The limit of eight levels is
therefore not met. Synthesis maps for the deepest path and then lets shorter
paths grow to it to save area, so these counts move together. The context
port B compares, the M1 search and the entry counters are most of what is
left. They follow from searching 32 entries and 32 contexts in one cycle,
which the design requires.

The merge with rst_open and rst_wait (520bc1d) adds about 540 LUT4 and 165
flip-flops, all in the class of M2's decision and late registers, and both
seeds miss 100 MHz again. Their worst paths run from match_op to
m2_lookup_dropped through 6 levels with 1.7 ns of logic and 8.6 to 9.3 ns of
routing, so the operation's fields now reach too far across the unit. No
change after the merge was tried.

The moved mark (baf5e96) adds 32 flip-flops and a bit to the 32:1 read of
the record path's entry. Its worst paths run from m2_own_hold and m2_first
into the enable of rst_context, 7 levels with 1.9 ns of logic and 8.5 to 8.9
ns of routing, and do not pass through the mark. On seeds 3 and 4 the unit
reaches 95.72 and 95.82 MHz, against 94.95 and 95.34 MHz for d120001, so the
change lies within the spread between seeds. scripts/logic_levels.py finds 9
levels at most on both commits.

The unit must reach 105 MHz alone, because it loses more inside the whole
engine. On baf5e96, 304 endpoints of seed 1 are over 9.52 ns. About 250 of
them are the enables of rst_context, rst_tag, rst_fp, rst_bucket and
rst_place, which the capture of a new RST drove straight from take_read and
take_job. The others are M1's results (m2_own_hold, m2_hold_flight, m2_busy,
m2_flight, m2_first), reached through bucket and frame compares that
synthesis had built as chains of five or six LUTs. The steps below took them
off in turn. The figures are from the synthesis and nextpnr runs of make
ooc-match_loop on each commit, with nextpnr's --detailed-timing-report added
to list the arrival at every endpoint. make ooc-match_loop itself gives the
same figures for fbe46c0 on its merge with main (110b210):

=======  ======  ======  ======  =====  =======  ===  ============  ======  ================================================
Commit   Seed 1  Seed 2  LUT4    FF     DPR16X4  EBR  TRELLIS_COMB  Levels  Change
=======  ======  ======  ======  =====  =======  ===  ============  ======  ================================================
baf5e96  92.53   93.66   11,262  5,276  128      4    12,746        9       starting point
405b533  100.42  94.80   11,238  5,277  128      4    12,722        9       RST capture one cycle late
5aeafb8  100.41  100.95  10,334  5,276  128      4    11,818        9       compares in kept parts, late hold clear by entry
fbe46c0  103.69  106.78  9,893   4,812  139      4    11,443        8       job fields and RST flow in distributed RAM
=======  ======  ======  ======  =====  =======  ===  ============  ======  ================================================

Seeds are in MHz, and Levels is the deepest path of scripts/logic_levels.py.
On fbe46c0 one endpoint of seed 1 misses 105 MHz: m2_lookup_dropped at 9.64
ns, from match_op through the 8:1 read of lane_epoch, 6 levels with 1.7 ns
of logic and 7.9 ns of routing. Seed 2 has no endpoint over 9.52 ns. The
LUT4 shares of lut_groups.py fall most in the M1 search (2,504 to 1,834),
the context port B compares (2,050 to 1,727) and M2's late registers (2,003
to 1,618), and the flip-flops by 464, chiefly from the 256 of the job fields
and the 208 of the RST flows.

Three further versions were built on fbe46c0 and not kept, because each
placed differently and moved the worst endpoint rather than removing it:

- The dead mark and the exclusions read through a kept decode of the
  context number, and m2_wrote's wait read through a kept decode of
  context_status_entry: 96.22 and 92.27 MHz, 9,920 LUT4.
- The old epoch and the dead mark registered apart and joined in M2: 104.65
  and 106.11 MHz, 9,848 LUT4, with m2_hold_flight at 9.56 ns on seed 1 and
  9 levels into context_lowest, lane_older and m2_first.
- That, with the write merge and image compares in kept pairs and the hold
  encodes from kept quads: 98.80 and 103.75 MHz, 9,833 LUT4, with an M2 path
  from m2_end into port_b_valid at 10.12 ns on seed 1.

Record path
-----------

The record path has three inputs. Records come from sram_ctrl in command
order, each paired with the oldest read tag. Lookup and export jobs come from
the compare queue, which only M3 pushes, and close jobs from the close queue
of the release walk. A close job is taken first, because at most four wait
and each frees a lock that later lookups need. Records and jobs are taken in
the order of their pushes. A job carries the read tag write pointer of its
push (tag_mark), and a record goes ahead of the head job only while its tag
was pushed before that job, or while the head job waits for its entry's
image. A stream of later reads therefore never holds a ready job back.

Every entry with an unknown image has exactly one read outstanding
(LOCK_READ, MOVE, AGE or REPLACE), pushed before any job that waits for it,
so a head job waits at most until that record has passed RW. Every record
makes its entry's image known, whatever RW decides for its operation, so
jobs that name the entry can complete.

R1 and R2 compare the 118-bit key of the record or image with the context's
key, as 30 four-bit partial terms registered in R1 and ANDed in R2. R2 also
computes the state event (state_event of engine_pkg) and the age expiry from
word 3. For a job, word 3 is read in R2 from the in-flight entry.

RW decides. A verdict goes into the verdict place of its lookup. The order
rules of M2 (newer lookup, own lane's hold, older RST) apply to every row
that they name.

=======================  ==========================  ===============================================================
Input                    Condition                   Result
=======================  ==========================  ===============================================================
lookup record            key equal, permit           V_FWD_HIT, image known, last_seen written to word 3 and queued,
                                                     a state event takes the hold, LOCK_READ released
lookup record or job     key equal, deny, opener     V_DROP_DENY, last_seen refreshed as for a permit record
lookup record or job     key equal, deny, other      EV_MISS with replace and the slot, whatever the lock (deny
                         side                        record rule). Under LOCK_INSERT or LOCK_REPLACE the replace
                                                     waits for the lock (model rule 13).
lookup record or job     key differs                 candidate excluded, lookup round again (replay), lock released
lookup job               key equal, held by its own  round again
                         lane
lookup job               key equal, permit, no lock  verdict at once from word 3. last_seen is refreshed and queued
                         (hold or queued writes      if fewer than two writes are queued, else it goes round. A
                         only), not cleared          state event takes the hold if none is held and the lane's
                                                     older lookup is decided, else goes round.
lookup job               key equal, not answered,    round again, to be decided after the commit clears the slot
                         age or delete lock, or the
                         slot cleared by a delete
                         or a move
lookup job               key equal, permit, move,    verdict at once, the update goes round with the lookup
                         delete, age or replace
                         lock
lookup job               key equal, answered, slot   the update goes round, and is dropped in M2 after a delete
                         cleared by a delete or a
                         move
lookup job               key equal, LOCK_INSERT,     EV_HANDOVER and the handover count of the insert's release
                         permit, or deny from the    entry raised: the frame attaches at the tail of the insert's
                         opener's side               frames and takes their verdict, with no state event
age record               expired                     LOCK_DELETE, export record, age commit to maintenance
age record               live                        lock released
move record              always                      image known in both entries, destination write queued,
                                                     move commit to maintenance
replace record           key equal                   word 3 rewritten and queued, LOCK_INSERT, EV_VISIBLE
replace record           key differs                 candidate excluded in the maintenance register, retry
export job               always                      export record of the deleted flow from the key and word 3
close job                handover count zero         LOCK_INSERT released, EV_CLOSED
close job                handovers outstanding       nothing, the walk pushes another close job later
any                      old epoch                   dropped, lock or users released, no verdict
=======================  ==========================  ===============================================================

An update that is applied in RW, with its frame already ended good, writes
word 3 there. If it is an RST, RW takes LOCK_DELETE instead and sends the
context round once more as a delete commit, because only M3 writes port B.

A lookup job that has not been answered goes round without a verdict when its
entry holds LOCK_AGE or LOCK_DELETE, or when a delete has cleared its slot
since the job was made. The flow is then already deleted in match order, by
the expiry that RW decided from the record or by an RST applied at its end
status, so the lookup misses once the commit has cleared the slot. A verdict at
once would refresh last_seen on an image that the commit then clears, and the
flow would be deleted after a hit that the order places ahead of its expiry.

A move commit whose M2 falls between the M2 of a job and its R2 has moved the
flow to the destination and released the source's lock, so the job's entry
no longer holds the flow. The lookup goes round as well and is decided at the
destination. Had it been answered from the source, its refresh and its state
change or RST would have been applied to the cleared source, and the flow at
the destination would keep its old state. The update of an answered lookup
goes round whole when a delete or a move has cleared its slot since the job
was made, so no refresh, hold or delete falls on the cleared slot. After a
delete M2 drops it, and after a move it is applied at the destination.

R2 registers the entry's fields (word 3, lock, hold, writes) in a cycle in
which an M2 may write them. A job whose entry was written by the M2 of its R2
cycle is answered from permit and opener alone, which cannot have changed,
because they change only by a replace, and a replace takes a slot with no
in-flight entry. Its whole update (refresh and state event) goes round and is
computed again from the record then (model rule 4). It queues no write, so
the limit of two queued writes per entry holds.

RW never waits, which keeps that rule sufficient. Its verdict goes into a
verdict place that its lookup has held since its pick, its event into the
event queue, which always has room, its write into the SRAM write queue,
which cannot overflow, and its replay into the replay queue, which has a
place for every context (see `Queues`_). The fields R2 registered can
therefore have been changed only by the M2 of the R2 cycle. RW pushes in
R0+4 (an even cycle), so its pushes never meet those of M3 (odd cycles).

Record path RTL
~~~~~~~~~~~~~~~

record_path holds the compare queue (16 jobs) and the close queue (4 jobs)
and the four stage registers R1, R2, RW and the R0+4 push register. It takes
an input only while the engine runs. The head job of the compare queue is kept
in a register, loaded by a push into an empty queue or from the queue RAM at
a take. Its tag mark is compared with the read tag pointer in the odd cycle
before a take and registered, because jobs are pushed only in odd cycles and
tags and jobs are taken only in even ones, so neither side of the compare
changes before the take. The push register of R0+4 holds only what RW
decides (kinds, codes, the write's slot and word 3, the event's pending
entry and release entry). The key, the context fields, the hash and the
entry's fields of an event, a write and an export are read from the RW
registers, which hold until the end of R0+4 because an input is taken only
in every other cycle. Its idle output covers the stages and
the pushes but not the queues, because a job can wait for a record that a
lost sram_clk never delivers, and sram_flush empties the queues.

A head job is taken as soon as every read pushed before it has been taken.
It does not wait for its entry's image. The record of that read has then
been taken at least one R0 earlier, and its RW writes the entry at the end of
R0+1 of the job, before the job's R2 reads the entry. The one write the job
can miss is RW's key RAM write in that same cycle, which lands after the
job's key RAM read, so R1 takes the key from the RW register when RW writes
the entry that the job's key_entry names. The entry compare is made in R0
against the input then in R2, which is the input in RW one cycle later. The key RAM is written for every
record, not only for a lookup record, because jobs on an age, move or
replace entry compare against it. A compare job carries the entry's
key_entry, because the address is needed in R0. The match loop sets it to the
entry itself, since a move destination has its own copy of the key.

The entry and context addresses are driven in R2 and held in RW. The fields
are registered at the end of R2. The M2 of the R2 cycle can still write the
entry or context that an input of the record path names, and every such
write changes the hold, the lock or ended (an end status releases the hold
or marks ended, an epoch operation releases holds, a commit releases a
lock). The match loop sets m2_wrote at the end of that M2 cycle when it
writes the hold or lock of the entry at flight_read_entry or marks ended for
the context at context_status_entry, so RW reads one register instead of
reading the entry and context again. The lookup is then answered from permit
and opener and its whole update goes round. The check applies to lookup
records as well, because an update pass that read the SRAM can have its end
status marked in its R2 cycle. Reading the fields again in RW put the match
loop's 32-way read in front of RW's decision and the table enables it
drives, the worst routed path of make ooc-flow_engine_pipe on both seeds at
commit a38c71b.

A context has no refreshed flag. An update that goes round refreshes
last_seen again on its next pass, which costs a word 3 write within the
limit of two queued writes. With two writes queued the whole update goes
round, the state event included, so a hold is taken only together with a
write. An update pass that meets a deny record from
the other side or LOCK_INSERT is dropped without an event, as a miss drops
it in M2. The order rule for a newer lookup reads place_older_undecided of
verdict_places, sampled in R1 and registered, and the EV_MISS of a deny record
met from the other side takes its buckets and fp from the match loop's
context hash, read with context_status. A sample taken too early can only
send a lookup round once more, because a lookup that is decided stays
decided.

Every row of the table above that depends on neither m2_wrote nor the state
event is decided in R2 and registered with the stage valid: the lookup rows
(differs, own lane's hold, order rule, deny record from the other side,
handover, answer, verdict) and the maintenance, export and close rows. So are
the terms of the update that come from the entry, the context and the order
rule (answer without a lock, a hold or an older undecided lookup, neither of
them and no end status, neither of them and ended good). RW then
only combines these with m2_wrote and the registered state event, and the
word 3 written back to the table selects each field by its own term. The
expiry is computed from the record's word 3 alone, since only an age record
uses it, and the protocol is compared with 6 in R1.

compare_room is registered in every cycle. Both results, with and without a
job taken, are formed before the take rule is known, so the rule stays off
the adder. A clear empties both queues and sets it.

The testbench (make pipe-record-test) drives the unit cycle by cycle against
a model of the table above. It checks the take order, every RW output in
R0+3, every push in R0+4, compare_room in every cycle and idle, and fails
unless each row, the key forward, the stop, the clear and a full compare
queue are reached, and it runs a clear and a reset in mid-traffic with work
in the cycles right after each. Its jobs meet entries that a move commit has
marked and contexts that a delete has marked dead, answered or not. Three
seeds of 20,000 inputs and eight seeds of 100,000 inputs pass on commit
baf5e96. make pipe-record-plant plants 23 faults in copies of the unit and
requires the simulation to fail on each. All 23 are caught (commit 3da3444).

Out of context (make ooc-record_path, 100 MHz target, placer static):

=======  =====  ========  ====  ===  =======  ====  ===================================================
Commit   Seed   Fmax MHz  LUT4  FF   DPR16X4  CCU2  Worst path
=======  =====  ========  ====  ===  =======  ====  ===================================================
a7da9d6  1      155.86    872   850  9        23    5 cells, close queue tail into the R1 enable
a7da9d6  2      159.29    872   850  9        23    5 cells, R2 nibble terms into the handover row
d120001  1      160.51    879   850  9        23    12 cells, R2 word 3 through the expiry carry chain
d120001  2      165.92    879   850  9        23    5 cells, R2 nibble terms into the miss row
baf5e96  1      160.49    871   850  9        23    5 cells, close queue tail into the R1 enable
baf5e96  2      143.84    871   850  9        23    5 cells, close queue tail into the R1 enable
=======  =====  ========  ====  ===  =======  ====  ===================================================

baf5e96 adds the moved term to the job rows, and no worst path passes through
it. scripts/logic_levels.py gives 5 LUT4 levels as the deepest path on d120001
and on baf5e96, from the close queue through the take into the context read
address. Before the registered queue head and R2 rows the unit reached 124.18
and 126.02 MHz with 902 LUT4 and 919 flip-flops (commit 9d6d254), through 7
levels from the flight_read port register through the RW check of the M2 write
to the context and entry writes.

Verdicts
--------

Each lane has two verdict places, one for each lookup it may have
undecided. A lane lookup takes a place at its pick, and RW writes the verdict
of a hit, a deny or a drop into it. verdict_return serves each lane from one
source a cycle, in this order: the N3 register, the release walk register,
the place of the lane's older lookup, the place of its newer lookup and the
takeover walk. When both lookups of a lane have the same bucket_1 and fp,
the newer place is delivered only once the older lookup is decided and its
own place has been delivered or freed. A verdict written while the lane's
older lookup was undecided is marked ahead. If the older lookup of the same
bucket_1 and fp is then decided as a miss, its place stays taken, without a
verdict, until N3 or the release walk delivers the older frame's verdict,
and only then is the ahead verdict delivered (model rule 37). Otherwise
another lane's RST or an age check that deletes the flow between the two
decisions lets the newer frame of the flow leave while the older waits for
its insert. The wait follows only a false positive or a busy image of the
older lookup that ends in a miss.

A newer verdict of another bucket_1 or fp is delivered as soon as it is
written, ahead of an older place that has no verdict yet. The lane takes
verdicts by tag, and the order that matters is that of the frames of one
flow. An established frame behind a first frame therefore keeps its own
decision time, where it would otherwise wait for the first frame's two
passes, or for its classification when those passes end in a miss.

A place is freed when its verdict is delivered, when its lookup is decided
without a verdict of its own (a miss or a miss with replace, whose verdict
comes later from N3 or a release walk), or when its lookup is dropped for an
old epoch. A handed-over lookup keeps its place until the release walk has
delivered its verdict, so at most 16 handovers are outstanding.

Verdict places as built
~~~~~~~~~~~~~~~~~~~~~~~

A place is free, waiting for its decision, decided without a verdict (a
handed-over lookup, or an older miss held back) or ready with a verdict. A
pointer per lane names the older place. One place per lane is offered
(source 2 plus the lane): the older place, or the newer one when it is ready,
the older is not and the two places differ in bucket_1 or fp.

The front gives each lane lookup's bucket_1 and fp with its lane and place at
g+6 (place_flow_valid), from the hash of its first pass, and verdict_places
keeps them per place. The two places of a lane are compared into a
registered same_flow bit a cycle later, at g+7, which is before the earliest
release of the older lookup at M2 and keeps the compare off the release
path. A place taken again keeps the previous pair until g+6, and cannot be
ready before then.

A verdict written while the other place holds the lane's older lookup
undecided is marked ahead. When that older lookup is then released without a
verdict of its own and same_flow is set, its place is held back as decided
instead of freed, and the older pointer stays on it. The held-back place is freed when the N3
register or the walk register delivers a verdict with its lane, tag and
epoch, or once its epoch is no longer the lane's, and only then is the ahead
verdict offered.

place_free, place_next and end_ready are registered from the state of the
cycle and the take of F1 in it. A take is therefore seen by the next pick, and
a free or a decision one cycle later, which can only delay a pick. end_ready
is low while a place of the lane waits for the decision of a lookup whose tag
is end_tag_next, or a lookup with that tag takes a place in the same cycle.
end_tag_next is the tag that link_rx's end head holds in the next cycle,
which is the one the next pick sees.

The takeover walk visits the 16 places one a cycle from takeover_start and
answers each waiting place with V_DROP_RST on source 10, counted as
reset_drop. Its offer is registered a cycle before it is given, and an older
ready place of the same lane goes first because its source comes first. The
walk takes the tag and epoch of each lookup from place_take_tag and
place_take_epoch, which the front gives with the take. A place decided for a
handover is freed by the walks' answer of its node. idle counts ready places
and the walk, not waiting places, because the takeover walk answers those
after the pipe has drained. place_older_undecided tells RW that a lane's other place holds an
older lookup still undecided.

New-flow unit
-------------

The new-flow unit takes one event a cycle from the head of the event queue
through three stages.

=====  ============================================================================================
Stage  Work
=====  ============================================================================================
N1     pending search by (i1, fp) over 64 entries in FF, attachment number read by frame from EBR,
       release table search by (pending, generation), all registered
N2     bypass of the entry created in the last cycle, create decision (no match, miss rules 1 and
       3, share and room), pending key read from EBR at the matching entry
       attachment check of an end status (frame, valid, not ended)
N3     key compare, attach or collide, list append, frame counts, classifier request, end status
=====  ============================================================================================

A miss whose (i1, fp) matches a pending entry with another key gets
V_DROP_CAP, counted as PENDING_COLLIDE. A miss that has left the match loop
can no longer go round without letting its own end status pass it.

The pending table keeps in flip-flops only what is searched or scanned: valid,
i1 and fp (27 bits each), and the flags classified, any good, settled,
replace and ready. The generation and the classifier's answer (rule and
permit) are only read at one index, so they are kept in distributed RAM, with
one copy for each address they are read at. Key, both buckets, fingerprint,
port, side and the replace flag are in block RAM (5 EBR). The attachments
are not searched. Every miss in N3 writes the number of the next free
attachment into a frame lookup RAM at its lane and tag (1 EBR, 1,024 × 6),
and an end status reads its number there. Each attachment keeps the frame it
was taken for, its entry, generation and successor in distributed RAM, and
its valid, ended and good flags in flip-flops. Each entry's list head and
tail are in distributed RAM.

The generation RAM and the frame lookup are read before they are written,
because a creation stores the old generation plus one and an end status may
carry a frame that never missed. Both start at zero from configuration, and
so does the attachments' frame RAM. Initial blocks set them, and Yosys carries
the zeros into the INITVAL of the TRELLIS_DPR16X4 and DP16KD cells, which the
device loads with the bitstream. The global reset does not clear them. Any
known value serves, since a generation only has to differ from the copies
taken before the entry was reused, and a looked-up number only counts when
its attachment is valid and holds the frame. The other RAMs of the unit are
read for an entry only after its creation, classification or attachment has
written them.

The share check in N2 uses two registered flags per port, at its share and
one below it, and adds the entry created by the previous N2, which the flags
do not contain yet. A creation's delta is registered in the next cycle and
the flags from count plus delta in the cycle after, so every earlier creation
is in them. A port one below its share therefore takes no second entry in
the next cycle.

An entry whose classification is known and which has a good frame is ready.
The unit offers the ready entries to maintenance in the order they became
ready, each when the maintenance register has been empty for two cycles, so
the insert of a new flow waits only for the entries that were ready before
it. The offer comes after the UNEST_CAP check of the entry's
opener's port (see `Counters and walks`_). The two cycles let the cap flags
take in the increase of the operation that emptied the register. An entry at
the cap is released with V_DROP_CAP without an insert. The offer reads the
entry's fields from block RAM, so it never waits on the event queue and the
event queue never waits on it.

Releases
~~~~~~~~

A list is released by EV_VISIBLE or an abandon in N3, by a denied
reclassification, by the unestablished cap at the offer and by a failed
insert. Releases are made one a cycle, N3's first, and a release of another
source waits in a register of its own. A release frees its pending entry and
its share in the cycle it is made, and takes the list's tail two cycles
later, at the end of the N3 cycle of the last event whose N1 could still find
the entry. Every frame that matched the entry is therefore in the list
before its tail is taken, which extends the rule for a frame attached in the
release cycle to the two cycles after it. A freed entry is not created again
before its tail has been taken.

An abandon must not gather frames that way, because they would take
V_DROP_ABANDON before their own end status. It is therefore chosen only while
no miss that matched the entry is in N1, N2 or N3, and a miss pushed in the
cycle of the choice is kept off the entry in its N1, which falls in the cycle
the release is made. That miss makes a new entry. Every frame of an abandoned list has thus ended bad
before the choice.

EV_VISIBLE moves its list into the release table entry that its insert or
replace reserved at its pick. An entry holds the pending number, generation,
head, tail, code, in-flight entry, walk state, a handover count and a close
flag. Lists released for another reason (denied reclassification, cap,
abandon, failed insert) need no close and wait in a list queue of 64
entries, one per pending entry at most.

The release walk takes one frame a cycle. EV_HANDOVER appends its frame to
the list that its (pending, generation) names, also after the walk has
passed the old tail, and the walk continues with it. N3 never answers a
handover itself, so a handed-over frame never leaves ahead of a frame
released before it. A handed-over frame takes one of 16 handover nodes, kept
apart from the 64 attachments so that the miss rules and V_DROP_CAP keep
their limits, and returns it when the walk delivers its verdict. The nodes
are never searched, because the end status of a handed-over frame changes
nothing, and they are kept in distributed RAM. Since a handed-over lookup
keeps its verdict place until then, at most 16 nodes are in use and a
handover always finds one.

The handover count of a release entry is raised by RW for every EV_HANDOVER
of its insert and lowered by the walk for every handed-over frame it
delivers. When the walk has delivered the tail, the count is zero and no
close job is outstanding, the walk pushes a close job into the close queue.
RW releases LOCK_INSERT only if the count is still zero, and otherwise drops
the job, so the walk pushes another after the last handed-over frame. A
lookup of the flow can therefore hit only after every frame attached or
handed over to the insert has been delivered. EV_CLOSED frees the release
table entry.

As built
~~~~~~~~

new_flow_unit follows the stages above with these additions, each made for
timing or for a case the text leaves open.

- The event queue is a single register, because it is popped in every cycle
  that holds an event.
- The pending table is compared with an event in the cycle it is pushed.
  N1 then adds the entry created at the end of that cycle and removes the
  entry released at its end, and encodes the match for the key read from
  the field RAM. The field RAM (key, both buckets, fingerprint, port, side,
  replace, 5 EBR) has one read port, which the offer uses in cycles without
  a miss in N1. It has no collision logic, because a read that meets a
  write of its address is never used: an offer read in the cycle its entry
  is created is dropped, and a miss on the entry created in N2 takes the
  bypass.
- The frame lookup is read with an event in the cycle it is pushed. A miss
  in N3 of that cycle writes the same word too late for the read, so its
  number is forwarded when lane and tag agree, and N1 finds an attachment
  taken by the N3 just ahead. N2 reads the attachment's frame and flags at
  that number, so the ends and marks of N1's cycle are in its ended flag.
- Entry and attachment numbers that were never used are handed out by a
  counter, and freed ones come back through queues. The next free entry
  and the next free attachment wait in registers with their one-hot, so an
  entry is free for N2 two cycles after its tail is taken, one cycle later
  than the text requires, and an attachment two cycles after the walk
  frees it.
- A new entry takes its attachment in its own N3, one cycle after the N3 of
  the event ahead. N2 therefore creates an entry only while the next free
  attachment is in its register and, when that N3 may take it, another
  number is behind it. That second term is registered on the assumption
  that the register takes a number in every cycle, so it can only refuse an
  entry that two free attachments would have allowed.
- Frame counts are read in N3, or by a queued epoch removal in a cycle in
  which N3 leaves them alone, and are changed and written in the next
  cycle, with a forward of the last change. The any good and settled flags
  follow a cycle later.
- The release of a cycle is chosen a cycle before it is made, so the release
  of EV_VISIBLE is made in the cycle after its N3. Frames attached by N3 in
  the cycle of the choice are in the released list as well, and a handover
  in the cycle of the release or the two after it joins the list before its
  tail is taken and gets no handover_append.
- Denied reclassifications and abandoned entries are found by one scan that
  takes a group of eight entries a cycle. The flags are registered, the
  group's flags are registered with the group number, and the lowest of them
  gives the pick, which carries whether its entry was denied. An entry that
  is both denied and abandoned is denied. The scan stays on a group while it
  finds an entry there and moves to the next group otherwise, so an entry is
  found within eight cycles of its flag plus one cycle for every entry found
  ahead of it. The first step leaves out the entries released in its cycle
  and the one before, entries whose frame counts are being changed or were
  changed without leaving them settled, the entry being picked and the last
  pick, so entries of one group are released in consecutive cycles. The pick
  is checked in the cycle before it against the release and the count step
  of that cycle, and in its own cycle against the release and the count step
  that N3 or a removal starts. The count step that N3 may start is taken
  from its registered take terms, so a miss that neither attaches nor
  creates holds back no pick.
- An abandon pick also waits while a miss that matched its entry is in N1,
  N2 or N3. The misses bound for N2 and N3 are compared with the pick a
  cycle ahead, and the miss in N1 in the pick's own cycle. The abandon
  chosen in a cycle is registered as the pick's group and one-hot, and
  clears the hit of the miss in the next N1, which was pushed in the cycle
  of the choice. At most one entry matches, so the hit alone is cleared.
- A pick held back by a count step, by a miss of its entry in N2 or N3 or by
  the release of EV_VISIBLE sends the scan back to the pick's group, and the
  entry is picked again three cycles later instead of after a round of the
  groups. A pick held back by a miss in N1 alone waits for the next round,
  which keeps that compare off the scan group.
- Failed inserts and entries at the cap wait in a register each. A failed
  insert leaves its register when its release is made, a cycle after the
  choice, which keeps the release choice off the register's enable.
- Ready entries join a ready queue of 64 entry numbers in distributed RAM,
  whose head waits in a register. The lowest ready entry without a place is
  found in two registered steps, the lowest flag of each group of eight and
  then the lowest group, and joins at the tail, so entries that become ready
  in the same cycle join lowest first, one every three cycles. A queued flag
  for each entry keeps it to one place. A head that is no longer ready is
  dropped in the same cycle, and its entry joins again once it is ready.
  An entry held for an epoch removal away from the head keeps its place,
  and so does a released entry created again before its old place reaches
  the head. The head's fields are loaded from the field RAM. The loaded
  entry is checked
  against its ready flag and copied into the offer register, which drives
  offer. Whether the held offer stays open (not taken, no entry waiting at
  the cap) is registered with it as offer_ready, and offer_valid adds the
  release of its own cycle, running, the takeover and the UNEST_CAP flag of
  the entry's port, read through a registered one-hot of the port. An entry
  is therefore offered at the earliest seven cycles after it becomes ready,
  and never after its release has been made.
- An entry whose port is at its cap is released with V_DROP_CAP in a cycle
  with offer_take while it is the offered entry. Maintenance must therefore
  assert offer_take whenever its register has been empty for two cycles,
  also while offer_valid is low. The offer carries last_seen zero, and M2
  sets it.
- An epoch mark is registered with the frame's state before it, and the
  removal is queued (64 places). An entry that has lost a good frame is not
  offered until the queue is empty and the flags are written, so a removed
  frame never starts an insert.
- An end status whose attachment is freed by the walk while the status is
  in N1 or N2 is dropped, as its frame has been answered. The free of N1 is
  registered and compared in N2. The attachment found in N2 has not ended,
  and N3 adds the end statuses and marks of N2's cycle, compared there with
  registered copies. The walk frees only attachments that it has read in
  use, so a free returns its number without reading the valid flag (an
  assertion checks it).
- The entry name of a new attachment is written into the name RAMs in the
  cycle after its N3. An end status or a mark reads it two cycles after
  that N3 at the earliest.
- The lowest free handover node waits in a register. It is searched twice
  from the registered flags, with and without the node that N3 takes, in
  groups of four and then the lowest group, and the take selects at the
  end. A node freed by the walk is offered two cycles later, long before
  the lookup whose verdict place it frees can be handed over again.
- A handover after the tail of a released list writes the successor of that
  tail only while the walk has not freed it. The walk takes a later node
  from handover_append.
- The tail that N3 appends to is read in N2 and registered, at the matched
  entry or the handover's window entry, with the tail written in N2's cycle
  forwarded, so the successor RAM's write address comes from a register. A
  created entry appends nothing, so its tail is not read.
- idle is low while the deny and abandon scan has found an entry, outside a
  takeover, rather than while a release of it is being checked. It idles the
  same during the takeover, which is the only use of it.
- The permit of an EV_VISIBLE is read from its RAM in N2, and that of a
  failed insert when the failure arrives, and both are kept up to date with
  the classifier's writes, so that no RAM read lies on the release choice.
- Every register is reset synchronously together with the clear, as in the
  match loop. The flip-flop's own set and reset input then takes both, which
  saves a LUT4 input on each of the roughly 700 flags.
- A collision is given on pending_collide, a strobe beside engine_events_t,
  until the register map has PENDING_COLLIDE. order_room is given from N3,
  with the attachment term that the decision used.

The ready queue costs 483 LUT4 and 371 flip-flops. make ooc-new_flow_unit
on 0c8aed0 gives 8,444 LUT4 and 5,794 flip-flops at 100.52 and 100.58 MHz
(seeds 1 and 2), against 7,961 LUT4 and 5,423 flip-flops of 6234713. The
worst paths of both seeds lie outside the queue, from the share flags into
the free entry queue's output register (8 levels) and from n3_entry into
the successor RAM's write enable (9 levels). Two other forms missed the
target. Reading the queued flags through a 64-way compare at the join
(3a025b7) gave 8,335 LUT4 at 94.59 and 96.78 MHz, and dropping the head on
the ready flags of its own cycle (44acec0) put the flag product on the head
load, at 96.96 and 98.48 MHz. The margin of the unit is therefore small.

make pipe-newflow-test lints the unit and runs its testbench on three
seeds. The testbench drives the unit's inputs cycle by cycle, plays the
classifier, maintenance and the walks, and checks the unit against a model
of the tables above: the N3 verdicts and their cycle, the room terms, the
classifier requests, the offers, every release against the state that
allows it, every released list as the walks read it, handover appends and
links, the pending deltas, the outputs at N1, the takeover and the clear.
The offer order is checked against the unit's own ready flags. An entry may
be taken ahead of one that became ready earlier only by the join delay of
four cycles plus three for each ready flag that rose from 192 cycles before
the older entry's rise. A directed case sends a late end status of a released frame to N1 in the
cycle the walk frees its attachment, with a miss that needs an attachment
right behind it, and another pushes a good end status in the cycle its miss
is in N3. It fails on any mismatch and on any of its 41 table rows not met.
make pipe-newflow-plant plants fifteen faults in copies of the unit and
fails unless the testbench catches each. One of them, the end status
kept when its attachment is freed in N1, is listed as equivalent, because a
freed attachment is taken again three cycles after its free at the
earliest, when that end status has passed N3.

The unit alone reaches its 100 MHz target on both seeds (make
ooc-new_flow_unit, with the wrapper's port registers). Commit a38c71b is the
design before the changes of this section's timing bullets, the figures of
34d6da9 were repeated on the merge 10d58e1, which leaves the unit as it is,
c2a3bc2 is the unit after the changes described under `Size`_, and 6234713
adds the abandon rule of `Releases`_ to it:

=======  ====  ========  =====  =====  =====  ===  =======  ===========================================
Commit   Seed  Fmax MHz  LUT4   CCU2C  FF     EBR  DPR16X4  Worst path
=======  ====  ========  =====  =====  =====  ===  =======  ===========================================
a38c71b  1     87.21     9,467  159    5,100  5    140      63 levels, 4.55 ns logic, 6.91 ns routing
a38c71b  2     83.88     9,467  159    5,100  5    140      10 levels, 2.54 ns logic, 9.38 ns routing
34d6da9  1     101.08    9,825  55     5,814  5    140      10 levels, 2.73 ns logic, 7.16 ns routing
34d6da9  2     103.76    9,825  55     5,814  5    140      4 levels, 5.88 ns logic, 3.76 ns routing
c2a3bc2  1     103.33    7,803  55     5,410  5    168      9 levels, 2.66 ns logic, 7.02 ns routing
c2a3bc2  2     105.40    7,803  55     5,410  5    168      7 levels, 1.92 ns logic, 7.57 ns routing
6234713  1     101.84    7,961  55     5,423  5    168      8 levels, 2.45 ns logic, 7.37 ns routing
6234713  2     101.82    7,961  55     5,423  5    168      8 levels, 2.12 ns logic, 7.70 ns routing
=======  ====  ========  =====  =====  =====  ===  =======  ===========================================

On a38c71b the worst path of seed 1 ran through the 64-bit carry chain that
finds the lowest denied entry into its pick, and that of seed 2 from the
loaded offer's ready flag through offer_valid and offer_take into the
reserved flags. scripts/logic_levels.py found 10 LUT4 levels, from the end
status's attachment number into the attachment flags. The searches for the
lowest entry now take two registered steps, the offer is a register, the
scan picks are checked a cycle ahead, and N1, N2 and N3 take one-hots and
compares that were formed from registers a cycle earlier. The 10 levels of
seed 1 on 34d6da9 count each carry cell of the frame count adder that runs
from the count forward into the settled flag, and the path of seed 2 starts
at the field RAM output, whose clock-to-output delay is most of its 5.88 ns
of logic. scripts/logic_levels.py finds 9 LUT4 levels at 29 endpoints and 8
or fewer at every other: the free handover node found after a take (11),
the release and count masks of the abandon and deny scans (17) and the field
RAM address of a miss (1). Routing is still about four fifths of the paths
that follow, which are the create decision and the attachment take into the
per-entry flags.

The margin is small against the spread between runs. The intermediate
commits moved between 79.00 and 102.54 MHz for changes that shortened a
path, and two later variants of the free node search (e7359ed, 1f0102b)
removed its nine-level paths only to move others to nine, and missed on one
seed (99.76 and 96.18 MHz). Selecting the compare of the created key after
the field RAM compare (1ab0017) put the block RAM output on the worst path at
87.00 and 88.83 MHz, so the select stays ahead of the compare. The first RTL
reached 46.45 and 47.33 MHz with 11,422 LUT4.

Size
~~~~

On 34d6da9 the unit took 9,825 LUT4 against the 3,400 of its estimate.
scripts/attribute_cells.py shares every LUT4 and carry cell of the
out-of-context netlist equally between the register, RAM and output groups
that its output reaches, and tb/unit/pipe_newflow/cell_groups.txt gathers
the groups into the parts of the unit. make pipe-newflow-cells prints the
table from the netlist of make ooc-new_flow_unit. The before column is the
netlist of 1c966be, whose unit is that of 34d6da9, and the after column that
of c2a3bc2. Flip-flops leave out the wrapper's 1,141 port registers, which
the report above counts by another rule, and a part's LUT4 include the logic
in front of its outputs.

=======================================  ===========  ==========  =========  =
Part                                     LUT4 before  LUT4 after  FF before  FF after
=======================================  ===========  ==========  =========  ========
pending search by (i1, fp)               2,229        2,257       1,937      1,937
pending, attachment and node flags       2,061        1,393       769        656
attachment search by frame               1,225        1,054       920        920
deny and abandon scan                    1,157        386         466        169
frame counts and epoch removals          709          493         95         100
ready scan and offer                     670          515         286        287
releases, lists and the walks' port      652          736         69         156
free entry and attachment numbers        235          232         162        189
event register, N2 and N3                230          228         562        564
key compare                              215          215         22         22
generation and answer RAMs               163          19          128        1
classifier requests                      159          159         0          0
per-port shares and counts               67           41          11         9
field RAM and its outputs                53           51          193        193
other                                    0            22          0          13
total                                    9,825        7,803       5,620      5,216
=======================================  ===========  ==========  =========  ========

Four changes made the unit smaller, each checked with make
pipe-newflow-test and make pipe-engine-test (figures out of context):

- The generation and the classifier's answer are read from distributed RAM
  instead of through 64-way multiplexers of flip-flops (c836880, 919 LUT4
  fewer for 24 DPR16X4 more).
- Denied and abandoned entries are found by one scan (e2a9a41) that takes a
  group of eight a cycle (952ebb8), in place of two priority picks over all
  64 entries (about 790 LUT4 and 300 FF fewer).
- The end or mark of the attachment found in N1 is compared by attachment
  number rather than through 64 one-hot terms (a944c4d, 88 LUT4 fewer
  together with the registered permits).
- Every register is reset synchronously with the clear (d2e74eb, 220 LUT4
  fewer), which the flip-flop's own reset input then takes.

Only the group scan changes what is seen at the ports. A denied or
abandoned entry may be released up to eight cycles later than before and in
another order, well inside the testbench's limit of 32 cycles, and the
listed release-kinds difference of make pipe-engine-test fell from 8 to 4
verdicts.

Four attempts were reverted because they made nothing smaller (figures of
the unit synthesized alone). Comparing the attachments with the match loop's
port alone, since only the match loop pushes end statuses, gave 38 LUT4
more. Registering one-hots of the count and release pipelines instead of
decoding them gave 4 LUT4 fewer for 116 flip-flops more. Comparing the key of
the entry created last in N1 instead of in N2 gave 134 LUT4 more. A ready
scan by groups of eight, like the deny and abandon scan, gave 2 LUT4 fewer,
and an entry at the cap then waited past the testbench's release limit.

The two searches in the push cycle are now 42 % of the unit. A 26-bit
compare of a pending entry takes about 30 LUT4, where 18 would do, because
synthesis merges the push select into every compared bit. The same 64
compares against one registered operand map to 21 LUT4 an entry in this
flow. Forming the select once with a keep attribute, in a module of its own
(which read_slang flattens) or with a zero default that gives it too many
inputs for the compare's LUT4 changed the count by less than 2 % either way
and left the compares merged, so the searches stay as the design has them.
Most of the remaining distance to the estimate is in the two searches and
the per-entry flags.

Timing moved with every step. The key compare in N3 reaches the attachment
take and the successor write, and four intermediate commits missed 100 MHz
on one seed on that path (95.52, 98.15, 97.08 and 95.28 MHz), until the
append and creation terms were registered apart (0dd559c) and the successor
address was chosen by the handover alone (c2a3bc2). ANDing the key parts into two halves
in N2 instead put the field RAM's 5.05 ns clock-to-output ahead of six LUT4
levels and reached 91.27 and 89.37 MHz (e83f5b4, reverted). With the
synchronous reset, synthesis moved the no-free-node case of the handover
node search onto the flip-flops' reset input behind the whole search, 11
levels at 94.26 MHz on d2e74eb, so that search is written as gates
(cc63231). scripts/logic_levels.py finds 9 LUT4 levels at 50 endpoints on
c2a3bc2, against 29 on 34d6da9, and 8 or fewer at every other: the release
choice (10), the failed and cap candidates (18), the free attachment and
successor writes (12), the scan group (3) and single endpoints of the count
step, the field RAM address and n2_ended, and the free node (4).

The rows of 1c966be repeat those of 34d6da9. Over the steps the logic cells
that the image fills (TRELLIS_COMB, which counts the LUT4, carry and
distributed RAM cells) fell from 10,833 to 8,979.

=======  ====  ========  =====  =====  =======  ============
Commit   Seed  Fmax MHz  LUT4   FF     DPR16X4  TRELLIS_COMB
=======  ====  ========  =====  =====  =======  ============
1c966be  1     101.08    9,825  5,814  140      10,833
1c966be  2     103.76    9,825  5,814  140      10,833
c836880  1     105.36    8,906  5,692  164      10,058
c836880  2     95.52     8,906  5,692  164      10,058
e2a9a41  1     109.05    8,696  5,533  164      9,848
e2a9a41  2     104.36    8,696  5,533  164      9,848
a944c4d  1     102.03    8,608  5,534  168      9,784
a944c4d  2     103.02    8,608  5,534  168      9,784
952ebb8  1     105.08    8,027  5,396  168      9,203
952ebb8  2     98.15     8,027  5,396  168      9,203
d2e74eb  1     106.96    7,807  5,408  168      8,983
d2e74eb  2     94.26     7,807  5,408  168      8,983
cc63231  1     100.93    7,864  5,408  168      9,040
cc63231  2     97.08     7,864  5,408  168      9,040
e83f5b4  1     91.27     7,834  5,402  168      9,010
e83f5b4  2     89.37     7,834  5,402  168      9,010
0dd559c  1     95.28     7,784  5,410  168      8,960
0dd559c  2     105.23    7,784  5,410  168      8,960
c2a3bc2  1     103.33    7,803  5,410  168      8,979
c2a3bc2  2     105.40    7,803  5,410  168      8,979
=======  ====  ========  =====  =====  =======  ============

Every row has 55 CCU2C and 5 EBR. Against the estimate's 9 EBR and 102
DPR16X4 the unit uses 4 EBR fewer and 66 DPR16X4 more. The RAMs that are
read in the cycle they are addressed (attachments, lists, free and removal
queues) are distributed RAM, and the generation RAM has a copy for each of
its six read addresses.

The abandon rule of `Releases`_ adds its terms between the scan pick and
release_go, the path that every release takes. On the unit with 64-entry
scans its first form, with every compare in the check, reached 96.30 and
96.85 MHz (26a5d00), and with the misses bound for N2 and N3 compared a
cycle ahead 99.77 and 97.87 MHz with 10,103 LUT4 (19ac234).

On the group scan the rule first failed the release limit of make
pipe-newflow-test on seed 2, 33 cycles against 32. The pick of entry 0 was
held back twice by a count step and once by EV_VISIBLE, and lost a round of
the groups each time. The count step term held entry 0 for every miss in N3
that matched nothing, because such a miss carries entry number 0. The scan
now goes back to the group of a held pick, and the count step term takes
N3's take terms. The forms run on the group scan were these:

==============================================================  ========  ========  =====
Form                                                            Seed 1    Seed 2    LUT4
==============================================================  ========  ========  =====
N1 miss cleared in every entry, return with every term          99.09     103.83    8,014
hit cleared once by the pick's group, return with every term    101.95    99.68     7,977
hit cleared once, return a cycle later                          101.06    92.29     7,987
hit cleared once, return without the N1 compare                 101.84    101.82    7,961
==============================================================  ========  ========  =====

The first row is the merge 0de49fe, the last is 6234713, and the two middle
rows were runs of the working tree. The first and third missed on paths
that the rule does not touch, the key compare into the list tails and the
free attachment write, so the spread between placements is of the size of
the margin. The second missed from early_match through the N1 compare into
the scan group, which the last form leaves out. The same logic with the
register of the chosen abandon written after the cap check instead of
before it synthesized to 7,952 LUT4 and reached 97.28 and 99.21 MHz, both
from pick_group through the N1 compare and the abandon check into the
failed insert's register. The order of 6234713 is therefore kept. Against
c2a3bc2 the rule costs the unit 158 LUT4 and 13 flip-flops.

With main's Icarus forms of the unit merged (e16dc94) the unit synthesizes
to 8,000 LUT4 and misses its target again, at 91.48 and 98.99 MHz. The worst
path of seed 1 runs from the key compare into the tail RAM (6 levels, 8.89
ns routing) and that of seed 2 from pick_group into the failed insert's
register, as on 19071b9. The abandon check into the failed and cap
candidates is the path to shorten next.

Frame lookup and 105 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

The unit must reach 105 MHz alone, so that every path of the engine that
starts or ends in it can. On main at ecf2cf1 (the unit of 0c8aed0 with the
generation RAM's initial zeros) make ooc-new_flow_unit UNIT_FREQ=105 gave
102.59 and 95.85 MHz. The worst path of seed 1 ran from early_match through
the abandon check into the enable of the failed insert's register, and that
of seed 2 from the key parts through the append into the successor RAM's
write enable. scripts/logic_levels.py found 9 levels at 30 endpoints.

scripts/attribute_cells.py put 1,947 LUT4 on early_match and 820 on
attach_early, the push-cycle compares of the two searches, with 768
flip-flops of attachment frames behind the second. An end status needs
the attachment of one frame, which the design reads at one index, so the
attachment search was replaced by the frame lookup described above. The
pending search stays, because its (i1, fp) is the one field the design
keeps searched. These changes were made, in this order:

=======  ===============================================================================
Commit   Change
=======  ===============================================================================
4b1a481  field RAM without collision logic (no_rw_check), the attachment free without the
         valid flag's 64-way read, the ends and marks of N1's cycle compared in N2, the
         failed insert's register cleared by its release instead of its grant
d649ee5  free node search from registered flags in groups of four, offer_ready and the
         registered port one-hot of offer_valid
3a6e986  frame lookup in block RAM in place of the attachment search
5cdbe56  merge of main at a45da90, with the reset of the ready queue's head (59f3a5a)
fe1eaac  N3's list tail read in N2, idle from the scan's registered find
=======  ===============================================================================

make ooc-new_flow_unit UNIT_FREQ=105, seeds 1 and 2 (FF without the
wrapper's port registers, levels of scripts/logic_levels.py):

=======  ======  ======  =====  =====  =======  ===  ============  ======
Commit   Seed 1  Seed 2  LUT4   FF     DPR16X4  EBR  TRELLIS_COMB  Levels
=======  ======  ======  =====  =====  =======  ===  ============  ======
ecf2cf1  102.59  95.85   8,414  5,794  176      5    9,662         9
4b1a481  104.30  100.83  8,159  5,609  176      5    9,407         9
d649ee5  106.32  107.00  8,173  5,614  176      5    9,421         8
3a6e986  110.96  107.30  7,364  4,783  188      6    8,684         8
5cdbe56  101.32  104.71  7,402  4,783  188      6    8,722         8
fe1eaac  106.96  106.52  7,387  4,789  188      6    8,707         8
=======  ======  ======  =====  =====  =======  ===  ============  ======

Every row has 63 CCU2C. The reset of the head, one line, moved the unit by
up to 9.6 MHz on one seed, which is the spread between placements of nearly
the same logic. On 5cdbe56 both worst paths ran into the list RAMs' write
enables, from n3_entry through the tail read into the successor address and
from the key parts into the tail RAM. On fe1eaac the worst path of seed 1
runs from the replace flags into offer_ready and that of seed 2 from N3
into count_step_valid (8 levels each, routing 77 % of each), and the
8-level endpoints are chiefly the ready queue's head one-hot and the
candidate at the cap.

In the engine alone (make ooc-flow_engine_pipe on 5cdbe56, 76.28 and 75.19
MHz, with both worst paths in the front), scripts/logic_levels.py finds 10
levels on paths that start in the new-flow unit: from its verdict register
through verdict_return, verdict_places and link_rx into the front, from its
offer through maintenance into the path search, the front and the match
loop (four levels in the unit), from the handover node flags into node_free,
and from N3 through the tail read into the tail RAM, which fe1eaac takes
off. The paths from the unit's idle through the engine's drained term into
the walks take 9 levels, and no path that starts or ends in the walks takes
more. nextpnr reports only the worst path of each clock, so whether every
path through these units reaches 105 MHz inside the engine was not measured.

Two other forms were reverted. Registering the N1 abandon term in the push
cycle, from the compares that feed early_match, gave 10 levels and 430 LUT4
more, because synthesis copied the compares for the group select.
Comparing the attachment frames in N1 against the registered head, before
the frame lookup, gave 177 LUT4 more, because synthesis merged the compare
into every bit of the encode.

The unit is still 3,987 LUT4 above its estimate on fe1eaac. On 3a6e986 the
pending search by (i1, fp) took 2,283 LUT4 and 1,937 flip-flops, since its
compare against the push select costs about 30 LUT4 an entry, and the
per-entry flags 1,386 LUT4.

Maintenance
-----------

Maintenance holds one operation at a time in the maintenance register:
an insert or replace with its path search and moves, or an age check. It
offers the register to the front and takes it back for a retry or a commit.
An insert or replace is picked only with a free release table entry, which
the pick reserves.

==================  ================================================================================
Operation           Passes through the front
==================  ================================================================================
insert              one, or a retry while only busy clear positions exist
replace             one, a retry after a false positive with the candidate excluded
move                two: lock and read, then commit after the record has been copied
age check           one, and a commit when the record has expired
==================  ================================================================================

The path search and age sweep are the current units. Their port A reads use
the cycles that operations leave free. A failed search releases the entry's
frames with the classifier's verdict through the release walk and counts
INSERT_FAILS.

The register is empty, offered, in flight (picked, waiting for maint_result),
locked (waiting for maint_commit) or searching. A ready entry of the new-flow
unit, or else an age check, is taken at the earliest in the second cycle
after the result that emptied the register, and no ready entry is taken
while epoch_walking is asserted. The register does not change from the pick to its
maint_result, and a locked operation keeps its key, state and in-flight
entries until maint_commit. The insert's own buckets and fingerprint are kept
beside the register while it carries the moves of a path.

The register is kept in two parts, so that offer_valid and epoch_walking do
not reach the enables of the whole entry. While the register is empty, every
cycle in which an entry may be taken loads the offer into the entry, the age
slot and fingerprint beside it, and the offer's buckets and fingerprint as the
insert's own. Only the state, age_held and age_entry depend on which one is
taken. age_held makes the age check the register's content for one cycle,
after which its fields are in the entry. The key, state, pending and
generation, which no result changes, are written only by a load and read as
zero for a whole age check (age_entry). maint_entry is therefore defined only
while maint_valid is asserted, and search_i1 and search_i2 only while a
search runs.

=====================  ======================  ===================================================
Register               Result                  Next
=====================  ======================  ===================================================
any                    MR_RETRY                offered again unchanged
insert, replace        MR_DONE                 empty, release_commit
insert, replace        MR_SEARCH               path search of the insert's buckets, then the
                                               moves from move 0 (the free end), or the insert
                                               again at depth 0, or insert_failed and empty
replace, move, age     MR_COMMIT_PENDING       locked, with the in-flight entries of the result
move                   MR_ABANDON              path search again
age check              MR_ABANDON              empty, the check is dropped
move commit            MR_DONE                 the next move, or the insert after the last one
age commit             MR_DONE                 empty
move                   MC_COMMIT               move commit offered
age check              MC_COMMIT, MC_DONE      age commit offered, or empty (record live)
replace                MC_RETRY, MC_DONE       offered with the candidate excluded, or empty and
                                               release_commit
=====================  ======================  ===================================================

While an insert or replace is offered, maint_entry carries release_next as
its release entry, and the entry is latched at the pick. A port B write on a
candidate slot of a replace ends that exclusion in any state, as the M1
merge does. flush_writes is asserted while a move commit is offered or in
flight. The unit is idle unless an operation is in flight or locked, so a
takeover never waits on a register that the front no longer picks.

Counters and walks
------------------

The unestablished count of each port and its pending count change by
registered deltas, applied one cycle after the decision that makes them. The
cap and share flags are registered from count plus delta. Every increase of
an unestablished count comes from an insert or replace, and only one
maintenance operation is in flight, so the count seen by the next cap check
already includes the last increase. Decreases may lag by two cycles, which
can only refuse an insert that would just have fitted.

The release walk, the epoch walk and the takeover walk read the attachment
RAMs one entry a cycle. The epoch walk starts from EV_EPOCH and marks every
attachment of the lane's old epoch as ended bad, as now.

The counts are 16 bits (unestablished) and 8 bits (pending) per port. The
deltas are applied at the end of the cycle in which they are given, and
unest_at_cap, at_share and below_share (count + 1 at or above the share) are
registered from the new count, so they include a delta from the next cycle
on. A clear sets the counts to zero and the flags to their values at zero.

A release table entry is free, reserved or active. release_free and
release_next are registered, and release_next names the reserved entry while
there is one, else the lowest free entry, so a retried insert is picked again
with its own entry. release_commit, given by maintenance in the cycle of the
result that makes the insert or replace visible, makes the reserved entry
active before the front registers its room for the next pick. An insert that
fails leaves its reservation to the next insert. release_start of a visible
list makes the entry active in any case, and EV_CLOSED frees it.

The walks share the attachment RAMs' second read port, one read a cycle from
a registered node number. A list is read from its head, following the
successors, to its tail. A new list is chosen only after a cycle without a
list read, which the epoch walk uses, in this order: the takeover walk, an
epoch pass, release entries (lowest first) and the list queue. Each read
goes into a verdict buffer of two, so a read never waits on
walk_verdict_ready in its own cycle, and walk_free follows a delivery by one
cycle. Verdicts of an old epoch are delivered too, and verdict_return drops
them. A list of 40 frames is delivered within 44 cycles.

The buffer's first place is always its head, so walk_verdict leaves from
flip-flops, and the buffered flags that the close rule reads are registered
from the buffer's contents after each cycle. The list queue keeps its head
list and its waiting flag in registers, loaded from the queue RAM when the
source choice takes the head, so the choice of the next source reads no RAM.

A handed-over node appended after the walk has read the old tail is taken
from handover_append itself, also in the cycle of that read. The new-flow
unit must therefore write the successor of the old tail only while that node
is in use: a tail that has been delivered and freed may already belong to
another list. A handover must not be appended before its list's
release_start, which an assertion checks, so a handover that reaches N3
between the release and its release_start belongs in the list's tail.

A close job is chosen in an odd cycle and pushed in the next even one, for
the lowest active entry whose list is delivered, whose handover count is zero
and which has no close job outstanding. A handover raised while a close job
is outstanding makes RW refuse that job, so the entry may push again once its
count is back to zero, and not before 15 cycles after the first push. The
record path takes a close job at the first even cycle after the one ahead of
it and decides it three cycles later, so the refused job has left the close
queue by then, and the queue never holds two jobs of one entry.

The epoch walk reads attachments 0 to 63 in turn whenever the port is free.
An attachment in use whose epoch differs from its lane's, and which has not
ended bad, is marked one cycle after its read. epoch_start gives the walk a
pass of 64 reads ahead of the lists, which begins when the list being read
ends. The new-flow unit applies a mark only while the node still holds a
frame of an old epoch, because the node may have been freed and taken again
between the read and the mark. epoch_walking is asserted from the cycle of
epoch_start until four cycles after the pass's last read, and maintenance
takes no offer while it is asserted. A good end of an old epoch's frame
therefore starts no insert after EV_EPOCH (model rule 17), although the marks
land one by one.

At takeover_start the list reads stop, the buffer drains, four cycles let
the last frees land, and then all 80 nodes are read. Every node in use gets
V_DROP_RST, a handover node with its place. Contexts and verdict places are
answered by verdict_places. No close job is pushed after takeover_start. The
walk ends within 90 cycles at a ready of one, and idle is then asserted.

Both units are tested alone by make pipe-walks-test. The flow_walks
testbench acts as the new-flow unit, the record path and verdict_places: it
builds lists in a model of the attachment RAMs, raises handovers in odd
cycles and appends them four cycles later, takes close jobs at R0 and
refuses them when the count it read at R0 + 2 is not zero. It compares the
flags and handover counts with reference counts in every cycle and checks
the order, code and place of every delivery, the free after it, every close
job, every epoch mark and the takeover. The maintenance testbench drives the
front, M2, RW, the path search and the age sweep as the protocol allows and
compares every output with a cycle model of the register, and it fails
unless each row of the table above has been taken. make pipe-walks-plant
plants 22 faults in copies of both units. 21 are caught, and one is shown
equivalent under the record path's timing (a refused close pushed again
without the 15-cycle wait).

Out of context, make ooc-flow_walks on commit 849dbb2 and make
ooc-maintenance on commit 4c3e1ca:

===========  ====  ========  =====  =====  =======  ===  ==========================================
Unit         Seed  Fmax MHz  LUT4   CCU2C  DPR16X4  FF   Worst path, LUT4 levels (logic_levels.py)
===========  ====  ========  =====  =====  =======  ===  ==========================================
flow_walks   1     119.86    1,153  295    20       528  7, from the release_next register
flow_walks   2     117.45    1,153  295    20       528  as seed 1
maintenance  1     147.60    568    0      0        282  7, offer_valid through offer_take into the
                                                         register
maintenance  2     147.86    568    0      0        282  as seed 1
===========  ====  ========  =====  =====  =======  ===  ==========================================

The slowest routed path of flow_walks is the pending count plus its delta
into the share flags, two carry chains in a row. Before the registered
buffer head, list head and buffered flags, flow_walks reached 121.88 and
122.19 MHz with 1,128 LUT4 and 507 flip-flops (commit 4c3e1ca), and its
deepest path ran through 8 levels from the verdict buffer state into the
close choice.

Forwarding
----------

Each forward below closes a gap between a write and a later reader that has
already started. A path not listed here reads a registered table that
already holds every earlier change.

=============================  ==============================  =======================================================
Write                          Reader                          Forward
=============================  ==============================  =======================================================
port B writes of g+5 to g+7    bucket images of the operation  filter_array forwards the read cycle and the next, and
                               picked at g                     the bucket_1 register merges g+7 (as now)
first and second port B write  M1 of the next operation        merged per candidate, youngest first. The same compare
of the operation in M3                                         ends an exclusion of the written slot.
RW write of an odd cycle t     M2 in t+1, whose M1 searched    entry number compared with each candidate's entry. RW's
                               the table before the write      lock, hold, holder's lane, image_known, users and writes
                                                               replace the M1 copy.
hold taken or context changed  end status in M2 at t+1         RW's hold frame and context number compared with the
by RW in t                                                     end status, so a hold taken in t is found
late M2 write of the table,    M1, the free search and         applied at the end of t+1. A taken entry counts as in
even cycle t: valid of a       flight_read in t+1              use, a released hold as released, and flight_read adds
taken entry, users and                                         the raised counts. m2_wrote takes the releases from
writes up, holds released                                      M2's own terms in t.
late M2 write of its context   context_status and M1 in        applied at the end of t+1. context_status takes the
in t: stage, candidate,        t+1                             stage from the register. An end status whose M1
entry, target                                                  matched a context freed in t is checked again in M2.
RW word 3 of a move's          every read of word 3            held in a register until a cycle without another word
destination in t                                               3 write. Reads of that entry take it from there.
slot of an entry taken by M2   M1 in t+1                       the registered slot compared with both buckets. A
in t                                                           move's destination is written at the end of t+2 and
                                                               is not searched in t+1.
M2 write of an even cycle t    RW in t+1, whose job read       none. The job is answered from permit and opener, and
                               the entry in R2 at t            its whole update goes round (see Record path).
entry leaving                  M2 of the same cycle            none needed. An entry leaves only at the end of an M2
                                                               cycle that does not name it.
port B write                   contexts and maintenance        exclusions and waiting-change targets compared in the
                               register                        cycle of the write and cleared at its end. M1 in that
                                                               cycle covers it by the merge.
entry created in N2 at t       N2 of the next event at t+1     (i1, fp), key, number and port of the last entry
                                                               created, also added to the share check
release in cycle r             N3 at r+1 and r+2               none needed. The tail is taken at the end of r+2.
list append in N3              N3 of the next event            none needed. List tail and frame counts are read and
                                                               written in N3 itself.
EV_HANDOVER append             release walk at the old tail    the walk takes the new successor from the append
count deltas                   cap and share checks            flags registered from count plus delta
=============================  ==============================  =======================================================

Queues
------

The depths follow from the number of pushes that can be outstanding. An
operation pushes in M3, ten cycles after its pick, so when a pick is made
five earlier operations and the new one may still push: P = 6.

====================  ===================  ====  ======  =============================================================
Queue                 Entry                Bits  Depth   Derivation
====================  ===================  ====  ======  =============================================================
event queue           event_entry_t        219   2       at most one push a cycle (M3 in odd cycles, RW in even ones)
                                                         and one pop in every cycle, because the new-flow unit never
                                                         waits. At most one entry waits at the start of a cycle and
                                                         one more is written in it. Registers.
maintenance register  maintenance_entry_t  220   1       one maintenance operation is in flight at a time
replay queue          replay_entry_t       7     32      one entry per context at most (32 contexts), never full
SRAM read queue       sram_cmd_t           165   16      pushed only by M3, the gate keeps P places, DPR as now
SRAM write queue      sram_cmd_t, entry    170   64      every queued write is counted in its in-flight entry (at
                                                         most 2 each, 32 entries), so it cannot overflow. 5 EBR.
read tags             pipe_read_tag_t      16    32      pushed only by M3, the gate keeps P places, DPR as now
compare queue         compare_job_t        27    16      pushed only by M3, the gate keeps P places
close queue           close_job_t          7     4       one job per release table entry at most
record FIFO           record               144   16      sram_ctrl's own. It issues a read only with room for its
                                                         record.
verdict registers     lane_verdict_t       15    1 each  N3, then the release walk, served ahead of the places
verdict places        lane_verdict_t       15    2/lane  one per lane lookup from its pick to its delivery
classifier requests   classify_req_t       83    64      one per pending entry, per-port lists (as now)
release table         flip-flops           49    4       reserved at the pick of an insert or replace
release list queue    6-bit entry          6     64      one per pending entry, a list is released once
handover nodes        frame and successor  20    16      one per verdict place, distributed RAM
====================  ===================  ====  ======  =============================================================

The event queue entry carries every field that any event needs, so a miss
brings its key to the new-flow unit and no context outlives its decision.
The entries (event_entry_t, maintenance_entry_t, replay_entry_t,
compare_job_t, close_job_t, pipe_read_tag_t) are given field by field in
engine_pkg.

SRAM queues as built
~~~~~~~~~~~~~~~~~~~~

sram_queues keeps the read queue and the read tags in distributed RAM and
the write queue in 5 EBR with two prefetched heads, and drives sram_ctrl
from an output register. Reads are moved first. A write group starts one
cycle after the queued writes reach eight words, or while flush_writes or
flights_over_half is set, and from then on holds the reads back until it has
moved eight words or the write queue is empty. A flush term keeps the group
going. Writes also move whenever no read waits. write_moved is strobed in the
cycle after the command FIFO takes the write. read_room and tag_room are
registered in every cycle from the counts after it, which is exact in the
even cycles.

The queue RAMs have no start value and are not cleared by the reset. Their
heads are read while a queue is empty (the read tag goes unknown in a
four-state run once the last tag is taken), but the counts, which the reset
and clear set to zero, gate every use of what is read.

Grant rule
----------

An operation is picked in an odd cycle only while all of these hold:

- the engine runs,
- the SRAM read queue, the read tags and the compare queue each have at
  least P free places,
- the in-flight table has at least P + 1 free entries (a move takes two),
- for a lane lookup, a context and one of the lane's verdict places are free,
- for a lane end status, the lookup of its frame is decided,
- for an insert or replace, a release table entry is free.

The room terms are registered in the even cycle before the pick. That cycle
carries no M3 push, so the registered queue room is exact, and the entries
that its M2 takes belong to one of the P operations. Neither the event queue
nor RW has a term, because neither can run out of room.

The new-flow unit never waits on the maintenance register, because a ready
entry stays in the pending table until the register is empty. The
maintenance register waits on the front, the front on queue room, and every
queue drains without waiting on the front or the maintenance register. The
compare queue head waits for a record, and the record path never waits,
because RW never does. No cycle of waits exists. The SRAM writes have a
queue of their own for this reason. With one command queue, RW could wait
for command room while sram_ctrl waits for record FIFO room that only RW
frees.

Reads may pass queued writes of other slots (the pipeline model allows it),
and no read is issued for a slot with a queued write, because the slot stays
in the in-flight table. sram_queues moves writes into the command FIFO in
groups of eight words, or when no read waits, when a move commit waits for
its destination write, or when more than 16 in-flight entries are in use.

Timelines
---------

The SRAM round trip S runs from the M3 push to the record at sram_resp. R0 is
the first even cycle in which the record path takes the record or job.

================  ===============  ====================================================================================
Case              Cycle            Action
================  ===============  ====================================================================================
lookup hit        g                pick, context c and verdict place v
                  g+9              M2: candidate k free, entry e LOCK_READ
                  g+10             M3: read of the slot, tag (lookup, c, e)
                  g+10+S           record at sram_resp
                  R0 to R0+2       keys equal in R2, state event from word 3
                  R0+3             RW: verdict into v, e image known, last_seen queued, hold or lock released
                  R0+4             word 3 write pushed, the lane may request its end status
                  R0+5             verdict at the lane if v is its older place
false positive    R0+3             RW: keys differ, k excluded in c, LOCK_READ released
                  R0+4             replay pushed, picked at g' in the next odd cycle with room
                  g'+8             M1: k excluded unless written since, next candidate or miss
insert            g                pick, release entry r reserved
                  g+9              M2: position chosen, e LOCK_INSERT with key and word 3, unestablished delta
                  g+10             M3: 4-word write, port B sets the fingerprint, EV_VISIBLE
                  N3 of the event  p freed, its tail taken two cycles later, walk in r, one frame a cycle
                  tail delivered   close job with the handover count zero, RW releases LOCK_INSERT, EV_CLOSED
handover          R0+3             RW: e LOCK_INSERT, handover count of r raised, place kept
                  R0+4             EV_HANDOVER pushed
                  N3               frame appended at the tail of r's list on a handover node
                  walk             verdict delivered, count lowered, node and place freed
move              g+9              M2: source fp unchanged, destination clear, neither busy: s, d LOCK_MOVE
                  g+10             M3: read of s
                  R0+3             RW: image known in s and d, destination write queued, commit to maintenance
                  g'+9             M2 of the commit: destination write in the command FIFO (else retry), locks released
                  g'+10, g'+11     port B sets d, then clears s
deny, other side  R0+3             RW: keys equal, deny record, side differs from opener: lock released, lane decided
                  R0+4             EV_MISS with replace and the slot
                  N3               miss rules, entry p with replace, classifier request from the frame's side
                  later            permit and a good frame: replace operation, read, RW rewrites word 3,
                                   LOCK_INSERT, EV_VISIBLE, walk, close
held slot lookup  g+9              M2: candidate busy with a hold of another lane, users of e counted up
                  g+10             M3: compare job
                  g+11 (R0)        job taken, no older record or job waiting
                  g+14 (RW)        verdict from word 3, refresh queued, its own state event goes round
                  g+16             verdict at the lane
================  ===============  ====================================================================================

Lane cadence
------------

A 64-byte frame takes 50.4 core cycles, and the lane must have its lookup and
its end status granted within that time on average. With one undecided lookup
per lane the frame takes W + D + W, where W is the wait for a pick and D the
time from the pick of the lookup to its decision.

================================================  ===================================
Term                                              Core cycles
================================================  ===================================
pick to M3                                        10
S: queue 1, FIFO crossing 3, read 5.3, return 3,  14 typical, 22 behind a whole write
part of a write group 2                           group of 10 SRAM cycles
R0 wait, R1, R2, RW, push                         5
D of a hit read from the SRAM                     29 typical, 37 worst
D of a false positive (two passes and a W)        64 typical, 92 worst
W at 70 % grant load over 10 sources              about 4, 18 at most
================================================  ===================================

The grant load is 16 lane grants and about 1.7 maintenance grants (inserts,
two passes per move, age checks and their commits) in the 25.2 pick cycles
of a frame time, 70 %. The table gives W + D + W = 37 cycles typical, 13
spare, and 73 at the worst figures. The one-cycle engine ran a lookup and an
end status in about 40 cycles in the engine testbench, whose SRAM model is
slower than the typical S above. With the 7 cycles the pipeline adds to D
(see `Latency`_) that measured figure becomes 47, which leaves 3 of 50
cycles spare, less than a tenth. The measured figure is the one that counts
until the full-length run gives the real one. A lane that meets a false
positive on every frame (the shared_fingerprint and cx_retry_old_image known
failures) needs about 4 + 64 + 4 = 72 cycles and falls behind in either case.

Reading every matching slot in one pass would fix the false positive case,
but it takes up to eight in-flight entries and reads in one M2. Two
undecided lookups per lane are chosen instead. A lookup holds one of the
lane's verdict places from its pick until its verdict is delivered, two
cycles after RW, or until its miss is decided, and a lookup of a later frame
may pass the end status of an earlier frame in link_rx. The lane then needs
max(2W + 2, (W + D + 2) / 2) cycles per frame: about 18 for hits, (4 + 64 +
2) / 2 = 35 for a false positive on every frame, and (18 + 92 + 2) / 2 = 56
at the worst figures, which exceed 50 only while they last. The order rules
of M2 add passes only while the lane's older lookup is undecided or its own
frame holds the slot. Model rule 2 is changed for this and passes the message
model, and engine_front and verdict_places are built to it (see `Front as
built`_).

The engine testbench measures the cadence in the cases line-rate,
shared-fingerprint, tenth-spare and tenth-spare-shared (make pipe-engine-test
with PIPE_JOBS=2). The last two offer a frame every 45.4 cycles on every lane,
a tenth over line rate, so a lane that keeps up with them has a tenth of the
frame time spare. Pick to end is the mean time from a lookup's pick to its
end status at M2, the figure of the check cadence-spare. It is the decision
time plus the pick of the end status and the nine cycles to M2, so it hardly
changes, but with two undecided lookups it no longer bounds a lane. Cycles a
frame is the mean interval between a lane's end statuses. One lookup is
commit 1c966be, and two lookups is commit 9d12b70, with the tenth-spare cases
of that commit's testbench run on both.

==================  ======  ============  ===============  ============  ===================
Case                Lane    Pick to end,  Cycles a frame,  Pick to end,  Cycles a frame,
                            one lookup    one lookup       two lookups   two lookups
==================  ======  ============  ===============  ============  ===================
line-rate           0 to 7  50.2 to 50.7  50.4 (50.4)      49.6 to 50.1  50.4 (50.4)
shared-fingerprint  0       92.5          89.0 (50.4)      94.0          50.4 (50.4)
shared-fingerprint  1 to 7  49.0 to 51.4  50.4 (50.4)      49.9 to 51.2  50.4 (50.4)
tenth-spare         0 to 7  51.3 to 51.7  49.1 (45.4)      49.8 to 51.9  45.3 to 45.4 (45.4)
tenth-spare-shared  0       93.8          90.6 (45.4)      92.2          46.3 (45.4)
tenth-spare-shared  1 to 7  51.5 to 51.7  48.6 (45.4)      50.3 to 50.8  45.3 to 45.4 (45.4)
==================  ======  ============  ===============  ============  ===================

The offered interval is given in parentheses. With one undecided lookup a
lane ran out at 48.6 to 49.1 cycles a frame, 1.3 to 1.8 cycles or under 4 %
spare. With two, every lane keeps up with a tenth over line rate, and a lane
whose every frame meets a false positive keeps line rate and ends a frame
every 46.3 cycles at most, a spare of 4.1 cycles (8 %) that is short of a
tenth. That lane's two passes take 80.2 to 82.3 cycles from pick to decision
against the 64 typical of the table above, because the testbench's SRAM takes
12 to 30 cycles and nine commands in ten. cadence-spare and
tenth-spare-shared stay listed as known misses with these figures.

The full-length run must measure, per lane at line rate with 64-byte frames
on all eight ports: the distribution of D and W, the cycles with link_ready
low, the ring fill, DROP_LATENCY and the worst established latency, and the
same with one flow pair that shares a bucket pair and fingerprint on one
lane.

Epoch change
------------

An epoch change of lane n requests OP_EPOCH, which is picked ahead of the
other sources. Its M1 finds every in-flight entry held by lane n with an
epoch that differs from lane_epoch[n], and its M2 releases those holds as
ended bad, all in one cycle. Its M3 pushes EV_EPOCH, and the new-flow unit
starts the epoch walk, which marks every attachment of lane n with an old
epoch as ended bad (model rule 17). Requests of the old epoch that are still
in the front, the compare queue, the replay queue or the record path are
dropped when they reach M2 or RW, each freeing its verdict place. No hold is
taken for them after the epoch operation, because RW compares with
lane_epoch. link_rx drops its heads of the old epoch as now. As before, a
lane must not change its epoch four times while a request of it is in the
engine. The longest stay is a lookup that goes round behind a move or delete
lock, a few microseconds, against 22 µs for four port writes.

sram_clk takeover
-----------------

====  ====================================================================================
Step  Action
====  ====================================================================================
1     sram_lost or a flush stops picks. F1 to M3 are empty within 11 cycles.
2     The record path, the read tags, the SRAM read and write queues, the compare queue
      and the close queue are emptied, and sram_flush resets both FIFOs as now. Verdict
      registers and places are delivered, not emptied.
3     The new-flow unit takes the rest of the event queue in takeover mode. EV_MISS and
      EV_HANDOVER are answered with V_DROP_RST, and the other events are dropped.
4     The takeover walk answers every context that is not answered, every attachment
      not yet released and every handover node in use with V_DROP_RST, one a cycle
      (112 cycles at most). A lane's newer place is delivered after its older lookup
      of the same bucket_1 and fp has been answered.
5     Pending entries, attachments, handover nodes, the release table, the in-flight
      table, contexts, the replay queue, the maintenance register and the path search
      are cleared, the age sweep is abandoned, and the unestablished and pending counts
      and their deltas are set to zero.
6     CTRL_START: filter clear and hash fill, then CTRL_RUN.
====  ====================================================================================

Classifier answers to requests made before step 5 are dropped by their
generation, as now. No insert of the old table can be picked after step 5,
because the maintenance register and the ready flags are cleared with it.

A flush runs the same steps (takeover is set for both), with two differences
kept by sram_takeover. The SRAM still answers the reads in flight, so step 2
waits for them to return and drops no read tag, and sram_reset_active stays
low, so STATUS.SRAM_RESET and its interrupt show only an sram_clk reset. An
sram_clk reset during a flush sets sram_takeover, and step 2 then empties the
queues as above.

Ports of the new units
----------------------

The units are placed in flow_engine_pipe, which keeps the ports and the
start, clear and takeover control of flow_engine, with the flush as above. Until it replaces
flow_engine the units are left out of the chip's sources and are checked by
make lint-pipe alone. The kept units link_rx, flow_hash, filter_array,
path_search, age_sweep, pending_classify and verdict_return are placed in
flow_engine_pipe unchanged, and lane_arbiter and sram_port are not used by it
(engine_front and sram_queues take their work).

One register, odd_cycle, is shared by every unit. It is 1 in the pick cycles
and is cleared with the tables, so g, M3 and RW fall in cycles with odd_cycle
set, and F1, M2, R0 and the RW pushes in cycles with it clear. A strobe in
the tables below is valid in the cycle given, and the receiver acts at the
end of that cycle unless the row says otherwise. A valid strobe and its data
are given in one row.

Every unit also has clk, rst, a clear input and an idle output. clear is the
filter clear start (clear_start) for every unit except record_path and
sram_queues, which are cleared by sram_flush. Units that need them take
running, lane_epoch, cfg and now as flow_engine's match stage does, and give
an engine_events_t of their own, ORed in the top. The takeover is started
by the top once the front, match loop, record path, SRAM queues and new-flow
unit report idle, by one cycle of takeover_start.

Storage
~~~~~~~

=====================  ==============  =========================  ==========================  =========================
RAM or queue           Unit            Written                    Read                        Parity
=====================  ==============  =========================  ==========================  =========================
context key RAM        front           front at g+2               front at F0 (replay head),  writes odd, reads by
(4 EBR)                                                           record path at R0           parity: front odd,
                                                                                              record path even
context field RAM      front           front at g+2               as the context key RAM      as the context key RAM
(1 EBR)
in-flight key RAM      match loop      M2, record path at RW      record path at R0           writes: M2 even, RW odd.
(4 EBR)                                                                                       Read even.
pending field RAM      new-flow unit   N3 (create, classifier     N2 (key), offer             any cycle, one writer
(5 EBR)                                answer)
attachment RAMs        new-flow unit   N3 (append), epoch walk    N3, walks (second port)     any cycle. The walks'
(DPR), handover                        mark, walk frees                                       marks and frees are
nodes (DPR)                                                                                   written by the new-flow
                                                                                              unit's own write port.
event queue (2)        new-flow unit   M3 odd, RW pushes even     N1, every cycle             one push a cycle
replay queue (32)      front           M3 odd, RW pushes even     F1                          one push a cycle
compare queue (16)     record path     M3 odd                     R0 even
close queue (4)        record path     walks, even                R0 even
read tags (32)         sram_queues     M3 odd                     R0 even
SRAM read queue (16)   sram_queues     M3 odd                     sram_ctrl command FIFO
SRAM write queue (64)  sram_queues     M3 odd, RW pushes even     sram_ctrl command FIFO
release table,         walks           front F1 (reserve), N3     walks
list queue (64)                        (release_start)
=====================  ==============  =========================  ==========================  =========================

Front ports
~~~~~~~~~~~

engine_front replaces lane_arbiter and the front of flow_engine. Its op
carries the context number and the verdict place (pipe_op_t), and a replay
takes its key from the context key RAM, its buckets and fp from replay_hash.

===========================================  =====================  ===  ===========  ==========================================
Port                                         Width or type          Dir  Cycle        Meaning
===========================================  =====================  ===  ===========  ==========================================
request_valid, request                       8, lane_request_t×8    in   any          link_rx request heads (lookups)
end_valid, end_request                       8, lane_request_t×8    in   any          link_rx end heads (tag, epoch, good)
request_take, end_take                       8, 8                   out  F1           request head or end head taken
epoch_change                                 8                      in   any          OP_EPOCH request of the lane
maint_valid, maint_entry                     1, maintenance_entry   in   any          maintenance register, still until its
                                                                                      maint_result
maint_take                                   1                      out  F1           register taken
replay_push_match, replay_match              1, replay_entry_t      in   M3 (odd)     replay queue push
replay_push_record, replay_record            1, replay_entry_t      in   R0+4 (even)  replay queue push
context_free, context_next                   1, 5                   in   F0           a context is free after the picks of
                                                                                      the last two cycles, and its number
context_take, context_take_number            1, 5                   out  F1           context reserved by a lane lookup
replay_context                               5                      out  F0           context of the replay head
replay_hash                                  context_hash_t         in   F0           its buckets and fp, same cycle
place_free, place_next                       8, 8                   in   even         per lane a verdict place is free, and
                                                                                      which one
place_take, place_take_lane                  1, 3                   out  F1           a lane lookup takes place_next
place_flow_valid, _lane, _place, _bucket,    1, 3, 1, 14, 12        out  g+6          bucket_1 and fp of a lane lookup's
_fp                                                                                   place, from the hash, registered
end_ready                                    8                      in   even         the lookup of the end head's frame is
                                                                                      decided
release_free                                 1                      in   even         a release table entry is free
release_take                                 1                      out  F1           insert or replace picked, entry reserved
read_room, tag_room, compare_room,           1 each                 in   even         at least P free places (P + 1 entries),
flight_room                                                                           registered at the end of the cycle
hash_start, hash_key                         1, flow_key_t          out  g+2          key into flow_hash
hash_i1, hash_i2, hash_fp                    14, 14, 12             in   g+5          flow_hash result
filter_read_valid, filter_read_bucket        1, 14                  out  g+5, g+6     port A reads, search and sweep between
filter_result_valid, filter_result           1, 48                  in   read + 2     port A result
search_read_request, search_read_bucket      1, 14                  in   any          path_search port A request
search_read_grant, search_read_valid         1, 1                   out  any, +2      its grant and its result
sweep_read_request, sweep_read_bucket        1, 14                  in   any          age_sweep port A request
sweep_read_grant, sweep_read_valid           1, 1                   out  any, +2      its grant and its result
filter_write_valid, _bucket, _position,      1, 14, 2, 12           in   M3, g'+11    port B writes, merged into bucket_1 at
_fp                                                                                   g+7
context_read_entry                           5                      in   R0 (even)    record path read of both context RAMs
context_key_data, context_fields             flow_key_t,            out  R0+1         registered read data
                                             context_fields_t
match_valid, match_op                        1, pipe_op_t           out  g+8          operation in M1
match_image_1, match_image_2                 48, 48                 out  g+8          bucket images, merged up to g+7
===========================================  =====================  ===  ===========  ==========================================

Match loop ports
~~~~~~~~~~~~~~~~

The match loop holds the in-flight table, the in-flight key RAM and the
contexts, and reads the maintenance register directly, because it does not
change while its operation is in flight. M3 outputs are registered at the
end of M2.

===========================================  =====================  ===  ===========  ==========================================
Port                                         Width or type          Dir  Cycle        Meaning
===========================================  =====================  ===  ===========  ==========================================
match_valid, match_op, match_image_1,        as the front           in   g+8          M1
match_image_2
maint_entry                                  maintenance_entry_t    in   any          the operation of a maintenance op
context_free, context_next                   1, 5                   out  F0           for the front, registered
context_take, context_take_number            1, 5                   in   F1           context taken (stage in the pipe)
replay_context, replay_hash                  5, context_hash_t      i/o  F0           replay head's buckets and fp, from
                                                                    out               flip-flops, not registered
flight_room                                  1                      out  even         at least P + 1 free in-flight entries
flights_over_half                            1                      out  any          more than 16 entries in use
filter_write_valid, _bucket, _position,      1, 14, 2, 12           out  M3, g+11     port B write, fp zero for a clear
_fp
read_push, read_cmd, read_tag                1, sram_cmd_t,         out  M3 (odd)     SRAM read and its owner
                                             pipe_read_tag_t
tag_write_pointer                            6                      in   M3           read tag write pointer for tag_mark
write_push, write_cmd, write_entry           1, sram_cmd_t, 5       out  M3 (odd)     SRAM write (insert, good end)
job_push, job                                1, compare_job_t       out  M3 (odd)     lookup or export job
event_push, event_entry                      1, event_entry_t       out  M3 (odd)     EV_MISS, EV_END, EV_VISIBLE, EV_EPOCH
replay_push, replay                          1, replay_entry_t      out  M3 (odd)     replay queue push
maint_result_valid, maint_result             1, maint_result_t      out  M3 (odd)     retry, commit pending, done, abandon,
                                                                                      search, with the locked entries
place_decided                                8 × 2                  out  M3 (odd)     the lookup holding the place is decided
                                                                                      at M2
place_release                                8 × 2                  out  M3 (odd)     places freed by a miss or an old epoch
unest_delta                                  count_delta_t × 8      out  M3 (odd)     insert, delete, NEW to EST
flight_rw_valid, flight_rw                   1, flight_rw_t         in   RW (odd)     RW entry write, forwarded into M2 at
                                                                                      RW + 1
flight_key_write_valid, flight_key_write     1,                     in   RW (odd)     key RAM write of a lookup record
                                             flight_key_write_t
context_rw_valid, context_rw                 1, context_rw_t        in   RW (odd)     stage, exclusion, answered
place_decided_record                         8 × 2                  in   RW (odd)     the places RW decides, for the lane
                                                                                      order of M2
flight_read_entry, flight_read               5, flight_entry_t      i/o  R0+2         entry fields from the flip-flops and
                                                                    out               RAM copies, registered at the end of R2
                                                                                      by the record path. A move
                                                                                      destination's fields follow its M2 by
                                                                                      one cycle.
context_status_entry, context_status         5, context_status_t    i/o  R0+2         context stage, ended, good, answered
context_hash                                 context_hash_t         out  R0+2         buckets and fingerprint of the context
                                                                                      at context_status_entry
m2_wrote                                     1                      out  R0+3         the M2 of R0+2 wrote the hold or lock
                                                                                      of that entry or ended that context
key_read_entry, key_read_data                5, flow_key_t          i/o  R0, R0+1     in-flight key RAM read
write_moved_valid, write_moved_entry         1, 5                   in   any          sram_queues moved a write of the entry
flows_in_use                                 17                     out  any          flows in the table
order_valid, order                           1, order_t             out  M3 (odd)     observed decision
===========================================  =====================  ===  ===========  ==========================================

Record path ports
~~~~~~~~~~~~~~~~~

The record path holds the compare queue and the close queue.

===========================================  =====================  ===  ===========  ==========================================
Port                                         Width or type          Dir  Cycle        Meaning
===========================================  =====================  ===  ===========  ==========================================
sram_resp_valid, sram_resp                   1, 144                 in   any          record at the head of the record FIFO
sram_resp_ready                              1                      out  R0 (even)    record taken
tag_valid, tag, tag_read_pointer             1, pipe_read_tag_t,    in   any          oldest read tag and its pointer
                                             6
tag_take                                     1                      out  R0 (even)    taken with its record
job_push, job                                1, compare_job_t       in   M3 (odd)     compare queue push
compare_room                                 1                      out  even         at least P free places
close_push, close_job                        1, close_job_t         in   even         close queue push
maint_entry                                  maintenance_entry_t    in   any          key, state and entries of a replace,
                                                                                      move or age record
key_read_entry                               5                      out  R0           in-flight key RAM address
key_read_data                                flow_key_t             in   R0+1
context_read_entry                           5                      out  R0           context RAM address
context_key_data, context_fields             flow_key_t,            in   R0+1
                                             context_fields_t
flight_read_entry, flight_read               5, flight_entry_t      i/o  R0+2         registered at the end of R2
context_status_entry, context_status         5, context_status_t    i/o  R0+2         as flight_read
context_hash                                 context_hash_t         in   R0+2         buckets and fp at context_status_entry
m2_wrote                                     1                      in   R0+3         the M2 of R0+2 wrote the entry or
                                                                                      context (match loop)
place_older_undecided                        8 × 2                  in   R0+1         the lane's other place holds an older
                                                                                      undecided lookup (verdict_places)
flight_rw_valid, flight_rw                   1, flight_rw_t         out  RW (odd)     entry write
flight_key_write_valid, flight_key_write     1,                     out  RW (odd)     key of a lookup record
                                             flight_key_write_t
context_rw_valid, context_rw                 1, context_rw_t        out  RW (odd)     context write
place_write_valid, place_write_place,        1, 1,                  out  RW (odd)     verdict into the lookup's place, at
place_verdict                                lane_verdict_t                           the lane in R0+5
place_release                                8 × 2                  out  RW (odd)     places freed by a miss with replace or
                                                                                      an old epoch
place_decided                                8 × 2                  out  RW (odd)     the lookup holding the place is decided
                                                                                      at RW
handover_raise_valid, handover_raise_entry   1, 2                   out  RW (odd)     EV_HANDOVER for this release entry
handover_count                               4 × 5                  in   R0+2         handover counts of the release table
write_push, write_cmd, write_entry           1, sram_cmd_t, 5       out  R0+4 (even)  refresh, state or move write
event_push, event_entry                      1, event_entry_t       out  R0+4 (even)  EV_MISS (deny record), EV_HANDOVER,
                                                                                      EV_VISIBLE, EV_CLOSED
replay_push, replay                          1, replay_entry_t      out  R0+4 (even)  false positive, order rule, update
maint_commit_valid, maint_commit             1, maint_commit_t      out  R0+4 (even)  commit, retry with an exclusion, or done
unest_delta                                  count_delta_t × 8      out  R0+4 (even)  NEW to EST, replace
export_valid, export_data, export_full       1, export_t, 1         i/o  R0+4         export record (age, RST)
order_valid, order                           1, order_t             out  R0+4 (even)  observed decision
===========================================  =====================  ===  ===========  ==========================================

New-flow unit ports
~~~~~~~~~~~~~~~~~~~

The new-flow unit holds the event queue, the pending table with its field
RAM, the attachments and the handover nodes.

===========================================  =====================  ===  ===========  ==========================================
Port                                         Width or type          Dir  Cycle        Meaning
===========================================  =====================  ===  ===========  ==========================================
event_push_match, event_match                1, event_entry_t       in   M3 (odd)     event queue push
event_push_record, event_record              1, event_entry_t       in   R0+4 (even)  event queue push
create_valid, create_id, create_port,        1, 6, 3,               out  N3           classifier request of a new entry,
create_request                               classify_req_t                           from the frame's own direction
classified_valid, classified_id,             1, 6,                  in   any          classifier answer
classified                                   classify_resp_t
offer_valid, offer                           1, maintenance_entry   out  any          ready entry for maintenance
offer_take                                   1                      in   any          taken, fields read from the field RAM
insert_failed_valid, insert_failed           1, insert_failed_t     in   any          path search failed
verdict_valid, verdict, verdict_ready        1, lane_verdict_t, 1   i/o  N3 + 1       N3 verdict register (NOSTATE, CAP)
release_start_valid, release_start           1, release_start_t     out  r + 2        list released, tail taken
handover_append_valid, handover_append       1,                     out  N3           handed-over frame's node
                                             handover_append_t
release_closed_valid, release_closed_entry   1, 2                   out  N1           EV_CLOSED taken, entry freed
epoch_start_valid, epoch_start_lane          1, 3                   out  N1           EV_EPOCH taken
unest_at_cap, share_flags                    8, share_flags_t × 8   in   any          registered flags
pending_delta                                count_delta_t × 8      out  N2 + 1       pending count deltas
attach_read_node, attach_data                7, attachment_t        i/o  any          second read port, data the same cycle
                                                                    out               (distributed RAM)
attach_mark_valid, attach_mark_node          1, 7                   in   any          epoch walk: attachment ended bad
walk_free_valid, walk_free_node              1, 7                   in   any          attachment or node delivered, freed
order_room_valid, order_room                 1, order_room_t        out  N2           observed room terms
===========================================  =====================  ===  ===========  ==========================================

Maintenance ports
~~~~~~~~~~~~~~~~~

Maintenance holds the maintenance register and drives path_search and
age_sweep, which the top places beside it.

===========================================  =====================  ===  ===========  ==========================================
Port                                         Width or type          Dir  Cycle        Meaning
===========================================  =====================  ===  ===========  ==========================================
maint_valid, maint_entry                     1, maintenance_entry   out  any          operation offered to the front, with
                                                                                      release_next filled in
maint_take                                   1                      in   F1           taken
maint_result_valid, maint_result             1, maint_result_t      in   M3 (odd)     from M2
maint_commit_valid, maint_commit             1, maint_commit_t      in   R0+4 (even)  from RW
release_next                                 2                      in   any          the free release table entry
release_commit                               1                      out  M3, R0+4     the reserved entry is made visible
epoch_walking                                1                      in   any          take no offer, an epoch pass runs
filter_write_valid, _bucket, _position,      1, 14, 2, 12           in   M3, g'+11    ends an exclusion of the register
_fp
offer_valid, offer, offer_take               1, maintenance, 1      i/o  any          register taken two cycles after it
                                                                    out               emptied
insert_failed_valid, insert_failed           1, insert_failed_t     out  any          path search failed
flush_writes                                 1                      out  any          a move commit waits for its
                                                                                      destination write
search_start, search_i1, search_i2           1, 14, 14              out  any          path_search start
search_done, _found, _depth,                 1, 1, 2,               in   any          path_search result
search_move_source, _destination, _fp        3 × 16, 3 × 16,
                                             3 × 12
age_valid, age_slot, age_fp, age_take        1, 16, 12, 1           i/o  any          age_sweep check
===========================================  =====================  ===  ===========  ==========================================

Counters and walks ports
~~~~~~~~~~~~~~~~~~~~~~~~

flow_walks holds the counts, the release table, the list queue and the
walk pointers.

===========================================  =====================  ===  ===========  ==========================================
Port                                         Width or type          Dir  Cycle        Meaning
===========================================  =====================  ===  ===========  ==========================================
unest_delta_match, unest_delta_record        count_delta_t × 8      in   M3, R0+4     deltas, applied at the end of the cycle
pending_delta                                count_delta_t × 8      in   N2 + 1       deltas from the new-flow unit
unest_at_cap, share_flags                    8, share_flags_t × 8   out  any          registered from count plus delta
release_free, release_next                   1, 2                   out  even         a free release table entry
release_take                                 1                      in   F1           reserved by the pick
release_commit                               1                      in   M3, R0+4     the reserved entry becomes active
epoch_walking                                1                      out  any          from epoch_start until the pass's
                                                                                      marks have settled
release_start_valid, release_start           1, release_start_t     in   r + 2        list into its entry or the list queue
handover_append_valid, handover_append       1,                     in   N3           appended node
                                             handover_append_t
release_closed_valid, release_closed_entry   1, 2                   in   N1           release table entry freed
handover_raise_valid, handover_raise_entry   1, 2                   in   RW (odd)     handover count raised
handover_count                               4 × 5                  out  any          counts to RW
close_push, close_job                        1, close_job_t         out  even         close job
epoch_start_valid, epoch_start_lane          1, 3                   in   N1           epoch walk start
takeover_start                               1                      in   one cycle    takeover step 4
attach_read_node, attach_data                7, attachment_t        i/o  any          attachment or node read
attach_mark_valid, attach_mark_node          1, 7                   out  any          epoch walk: ended bad
walk_free_valid, walk_free_node              1, 7                   out  delivery     attachment or node freed
walk_verdict_valid, walk_verdict             1, lane_verdict_t      out  any          release, epoch or takeover walk verdict
walk_verdict_place, walk_verdict_handover    1, 1                   out  any          a handed-over lookup's place, freed at
                                                                                      delivery
walk_verdict_ready                           1                      in   any          taken by verdict_places
===========================================  =====================  ===  ===========  ==========================================

Verdicts and SRAM queues ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

verdict_places drives verdict_return with PIPE_VERDICT_SOURCES (11)
sources: 0 the N3 register, 1 the walk register, 2 to 9 the place due at
lanes 0 to 7 (older before newer) and 10 the takeover walk of the places.
verdict_return serves each lane from its first valid source.

===========================================  =====================  ===  ===========  ==========================================
Port (verdict_places)                        Width or type          Dir  Cycle        Meaning
===========================================  =====================  ===  ===========  ==========================================
place_free, place_next                       8, 8                   out  even         for the front
place_take, place_take_lane                  1, 3                   in   F1           place_next of the lane taken
end_tag_next                                 8 × 7                  in   any          tag of each end head in the next cycle
end_ready                                    8                      out  even         no lookup of that frame is undecided
place_decided_match, place_decided_record    8 × 2, 8 × 2           in   M3, RW       the lookup holding the place is decided
place_write_valid, place_write_place,        1, 1,                  in   RW (odd)     verdict into a place
place_verdict                                lane_verdict_t
place_release_match, place_release_record    8 × 2, 8 × 2           in   M3, RW       places freed without a verdict
flow_verdict_valid, flow_verdict,            1, lane_verdict_t, 1   i/o  any          N3 register
flow_verdict_ready                                                  out
walk_verdict_valid, walk_verdict,            1, lane_verdict_t,     i/o  any          walk register, a handed-over lookup's
walk_verdict_place, walk_verdict_handover,   1, 1, 1                out               place freed when it is taken
walk_verdict_ready
takeover_start                               1                      in   one cycle    places answered with V_DROP_RST
source_valid, source_verdict,                11, lane_verdict_t     i/o  any          to verdict_return
source_ready                                 × 11, 11               in
===========================================  =====================  ===  ===========  ==========================================

===========================================  =====================  ===  ===========  ==========================================
Port (sram_queues)                           Width or type          Dir  Cycle        Meaning
===========================================  =====================  ===  ===========  ==========================================
read_push, read_cmd, read_tag                1, sram_cmd_t,         in   M3 (odd)     read and its tag
                                             pipe_read_tag_t
tag_write_pointer                            6                      out  any          next tag place with its wrap bit
write_push_match, write_cmd_match,           1, sram_cmd_t, 5       in   M3 (odd)     write and its in-flight entry
write_entry_match
write_push_record, write_cmd_record,         1, sram_cmd_t, 5       in   R0+4 (even)  write and its in-flight entry
write_entry_record
flush_writes, flights_over_half              1, 1                   in   any          group flush terms
sram_cmd_valid, sram_cmd, sram_cmd_ready     1, sram_cmd_t, 1       i/o  any          sram_ctrl command FIFO
tag_valid, tag, tag_read_pointer             1, pipe_read_tag_t,    out  any          oldest tag
                                             6
tag_take                                     1                      in   R0 (even)    popped with its record
write_moved_valid, write_moved_entry         1, 5                   out  any          a write left for the command FIFO
read_room, tag_room                          1, 1                   out  even         at least P free places
===========================================  =====================  ===  ===========  ==========================================

Observed signals
~~~~~~~~~~~~~~~~

The testbenches read these signals of flow_engine_pipe through
tb/top/observe_pipe.vlt: control, odd_cycle, match_valid, match_op,
match_image_1, match_image_2, order_valid, order, order_room_valid and
order_room. order is one record per decision in match order, from M3 in odd
cycles and from R0+4 in even cycles, which is also the order of the event
queue. The room terms of a new-flow decision (pending room, attachment room,
share) exist only in N2, after the decision that made the event, so they
come as a second stream, order_room, one record per event that N2 decides
on, in the same order. A model consumes an order record of a miss or
handover together with the next order_room record.

Estimates
---------

The figures below are estimates made before the RTL, from the field widths
above and the units measured alone under Timing and with make ooc-units on
commit 018e8ae (lane_arbiter and pending_classify in their restructured form).
They are not results of a run of this design.

===============  ======  ======  ===  =======  ==================================================
Unit             FF      LUT4    EBR  DPR16X4  Largest items
===============  ======  ======  ===  =======  ==================================================
front            3,720   3,600   63   0        hash 15 EBR, filter 48 EBR, arbiter 1,560 LUT4
match loop       6,300   6,400   9    0        in-flight 3,070 FF, contexts 2,270 FF, two writers
record path      680     850     0    4        record and key registers, compare and close queues
new-flow unit    4,650   3,400   9    102      pending 2,500 FF, event queue 422 FF, classifier
                                               requests 66 DPR16X4
maintenance      1,100   1,100   2    3        path_search, maintenance register
counters, walks  500     700     0    0        counts, deltas, release table, walk pointers
sram_port        200     400     5    48       read queue and tags in DPR, write queue in EBR
verdicts         450     500     0    0        sources, 16 verdict places
total            17,600  16,950  88   157      with sram_ctrl's 78 DPR16X4, about 19,700 cells
===============  ======  ======  ===  =======  ==================================================

Against the one-cycle engine (32,254 logic cells and 74 EBR, make full on
commit 81f5912) the image would lose about 12,550 cells and gain 14 EBR, so
it would fill about 74 % of the logic cells instead of 89 %, and 14 of the 54
free EBR would be used.

Worst path per stage, counted as LUT4 levels from registers (a 12 or 14-bit
equality is 3, a 16-way one-hot OR is 2, an 8-way first pick is 2, a 16:1 mux
is 3):

======  ======  =================================================================================
Stage   Levels  Worst path
======  ======  =================================================================================
F0      6       registered request terms (2), first under the mask beside first overall (2),
                choice of the two and OP_EPOCH priority (2)
F1      3       and-or of ten sources under the registered winner (3)
F7      4       14-bit compare, 4:1 merge into the bucket_1 register
M1      7       bucket compare (3), position (1), AND-OR of 32 entries' fields per candidate (3)
M1      5       fp compare (3) beside write compare (3), youngest merge (1), exclusion (1)
M1      5       context frame search for an end status, 12-bit compare (3), encode of 32 (2)
M1      6       named mask: slot compare (3), position (1), OR over the searches (2)
M2      8       first usable of 8 (2), entry and lock select (2), RW forward (1), decide with the
                order rules (2), entry write enable (1)
leave   2       registered entry state and named mask
M3      3       queue write pointers and data select
R0      3       6-bit compare of tag_mark with the tag read pointer (2), take (1)
R1      2       4-bit partial key compares
R2      5       AND of 30 terms (3), beside state_event of word 3 (5)
RW      7       decide from registered compare, event and entry fields (3), RW forward terms (2),
                write enables (2)
N1      6       26-bit compare (3), encode of 64 (3)
N2      6       bypass compare (3), create decision with the previous creation (2), EBR address (1)
N3      6       AND of registered key partials (3), attach or collide (2), tail address (1)
walks   3       DPR read (1), verdict select (2)
counts  5       16-bit add on CCU2C, compare with the cap (3)
======  ======  =================================================================================

M2 is the stage at the limit. If it does not close, the pick of the first
usable candidate can move into M1 for the candidates whose state does not
depend on the RW forward, at the cost of one more M1 level.

Latency
-------

A hit read from the SRAM reaches its lane 6 to 9 core cycles (80 to 120 ns)
later than in the one-cycle engine: the F1 select (1), up to one cycle of
pick parity, M2 and M3 before the SRAM push (2), and R0 to R0+5 after the
record against one or two cycles before (3 to 5). A hit decided from an image
reaches its lane at g+16 instead of g+9, 7 cycles later.

The worst hit waits behind a compare queue head. Let m be the cycle in which
M3 pushes the job of lookup Y, behind a head job X pushed at m-2 whose
entry's read was pushed at m-4. With S = 22 that record reaches sram_resp by
m+18, is taken at R0 = m+19 and passes RW at m+22. X is taken at m+23 and Y
at m+25, instead of m+1. Taking records and jobs in push order keeps later
reads out of this wait.

=============================================================  ===========
Term, worst established hit with one lookup in the lane        Core cycles
=============================================================  ===========
complete message into the link_rx head                         1
W, wait for a pick, with pick parity                           19
pick to the M3 push of the compare job                         10
compare queue, behind a head job that waits for its image      25
R0 to the lane (R1, R2, RW, verdict place, verdict_return)     5
total                                                          60
=============================================================  ===========

60 core cycles are 0.80 µs, and with the 320 ns of fixed receive and
transmit paths 1.12 µs of the 2 µs are used before any wait at egress. A
lookup that meets a false positive on the way takes D = 92 at worst, 1 + 19
+ 92 + 2 = 114 cycles (1.52 µs, 1.84 µs with the fixed paths), and a newer
lookup of the same lane and the same bucket_1 and fp waits for it in its
verdict place. LATENCY_LIMIT (126
cycles) is unchanged, since it counts from the last byte in the store buffer.

Timing alone
------------

make ooc-flow_engine_pipe places the engine alone, out of context at
100 MHz, with the wrapper and flow described under Timing, and
scripts/logic_levels.py counts the LUT4 levels of its netlist. Routing takes
80 to 87 % of every worst path, about 1.1 ns a level, so a path of more than
eight levels cannot meet 10 ns whatever its placement.

=======  ======  ======  ======  ======  =====  ======  ==========================================
Commit   Seed 1  Seed 2  LUT4    FF      EBR    Levels  Worst routed path (seed 1, seed 2)
=======  ======  ======  ======  ======  =====  ======  ==========================================
1c966be  69.36   77.58   31,361  20,155  88     10      new-flow ready_step through window_0_next
                                                        into the match loop's m2_free_any, and
                                                        into a register named search.depth
c9be9f0  76.85   79.76   31,732  20,196  88     9       front's op carry into the port A address
                                                        of the filter blocks (both seeds)
8ac2fda  79.20   75.91   31,636  20,013  88     10      new-flow window_0_next through the maintenance
                                                        offer into the match loop's m1_clear, and
                                                        new-flow n3_key_parts into its
                                                        count_forward
8b8e510  73.22   79.01   31,011  20,159  88     11      record path's compare queue head into the
                                                        front's context key RAM (both seeds)
a7da9d6  76.81   79.18   32,959  20,417  88     10      front's op carry into the port A address
                                                        of the filter blocks (both seeds)
d0ab234  80.10   70.45   31,481  20,178  88     11      front's next_op into the match loop's
                                                        ctx_answered, match loop M2 op into
                                                        port_b_valid
ecf2cf1  71.14   77.50   28,607  20,377  88     10      new-flow event_valid through the offer
                                                        into the maintenance register, front's
                                                        op carry into the port A address
dbd40e5  75.74   82.79   28,664  20,453  88     11      walks' epoch_walking and the new-flow
                                                        offer into the enables of the
                                                        maintenance register (both seeds)
65a9b30  76.59   71.66   28,798  20,483  88     11      match loop M1 from the front's match_op,
                                                        new-flow last_valid through create into
                                                        its free entry pick
350940d  74.49   76.28   28,887  20,484  88     11      record path's context_status_entry
                                                        through the match loop's holder read
                                                        into rw_end_good, walks and new-flow
                                                        offer into the maintenance state
5cdbe56  76.28   75.19   27,638  19,366  89     11      front's op carry into the port A address
                                                        of the filter blocks (both seeds)
=======  ======  ======  ======  ======  =====  ======  ==========================================

Fmax is in MHz. FF leaves out the wrapper's port registers, and Levels is
the deepest path of logic_levels.py. 1c966be has the RTL of d05d4d6, and
8b8e510 is main with the second undecided lookup per lane and the smaller
new-flow unit, without the changes below. 5cdbe56 is main at a45da90 with the new-flow unit's
frame lookup (section New-flow unit, subsection Frame lookup and 105 MHz). 8ac2fda still had the filter's
empty flags described below. a7da9d6 is the changes below merged with main at
d59ced9, before the smaller new-flow unit, and d0ab234 the same merged with
main at 3c24e1b, which has the smaller new-flow unit and the match loop's
rst_open. The
structural depth of an unchanged unit moves by one level between two
syntheses of the engine, because ABC maps the whole netlist at once, so a
single run shows which paths are long, not a level gained or lost.

ecf2cf1 is main before the second round of changes in the front, the path
search and maintenance, dbd40e5 has the port A select and the path search
return, 65a9b30 adds the maintenance entry and the copy of the child flags,
and 350940d is the branch merged with main at 5b6f63f, with the entry's
fixed fields written only by a load. On ecf2cf1 1,591 endpoints lie above
eight levels, 1,063 of them with their first or last flip-flop in
engine_front, filter_array, path_search, maintenance, sram_queues or
record_path. On 350940d 933 lie above eight levels and 314 of them in those
units. Logic cells after packing went from 33,095 to 33,375 TRELLIS_COMB
(0.8 %), the prefix ORs of the front, the copies in path_search and the age
check kept apart in maintenance.

The changes in the units outside the match loop and the new-flow unit are:

========================  ======  ================================================================
Path                      Before  Change
========================  ======  ================================================================
record path RW into       10      The rows of RW that depend on neither m2_wrote nor the state
the match loop's                  event are decided in R2 and registered (see `Record path RTL`_),
table enables                     and RW combines them with m2_wrote in two levels.
compare queue head into   10      Head job and its tag-mark compare in registers.
the context key RAM
address
front carry into the      10      filter_array compares the registered write of the read cycle a
filter's early forward            cycle later, so the read bucket drives only the blocks.
classifier request pick   10      Both round robin picks, their ids and masks from prefix ORs, the
into the request RAM              choice last.
filter bucket into the    9       path_search steps its node pointer on the open request, so a
search's node pointer             free slot in the returned bucket enters only the last choice.
walk buffer and list      10      Buffer head, list queue head and buffered flags in registers.
queue into the choice of
the next source and the
close
takeover clear into the   10      Rows registered without the clear, used under rw_valid. The
record path rows                  path came with the R2 rows and showed in 8ac2fda.
front's op carry into     9, 10   op_read_1, op_read_2 and hashed_5 registered a cycle ahead from
the port A address and            carry_op[2], so the address and the search and sweep grants come
path_search's request             from registers through the select (see `Front as built`_).
filter result into the    10      The parent check is made when the read is granted and kept in
path search's child               the flight queue, the record RAMs are written on a hit too, and
mask and RAM address              the hit enters only the last choice of the read address.
child mask RAM into the   11      The current record's child flags are copied into a register
path search's next read           with the record.
walks and new-flow offer  10      The entry is kept as the offer and the age check apart, both
into the enables of the           loaded in every load cycle, and only held and age_held follow
maintenance register              the take (see `Maintenance`_).
front's winner into its   10      Prefix ORs for the picks and the next mask, and the mask enabled
round robin mask                  by a registered copy of the grant.
========================  ======  ================================================================

A registered empty flag per bucket position in filter_array, read by
path_search in place of its zero compare, took that compare off the second
path as well (commit 8ac2fda). The flag's compare follows the blocks'
clock-to-output time, so filter_array alone fell to 94.99 and 96.53 MHz, and
the flag was withdrawn.

Each changed unit alone, with the same flow (make ooc-<unit>):

================  ======  ======  =====  =====  =======  ======  ======  ========================
Unit              Seed 1  Seed 2  LUT4   CCU2C  DPR16X4  FF      Levels  Commit, before
================  ======  ======  =====  =====  =======  ======  ======  ========================
record_path       155.86  159.29  872    23     9        850     5       a7da9d6, 124.18 126.02
flow_walks        119.86  117.45  1,153  295    20       528     7       849dbb2, 121.88 122.19
path_search       124.32  125.75  620    19     3        507     8       7374ecd, 114.7 116.3
pending_classify  123.50  126.36  583    0      66       391     8       849dbb2, 124.6 116.7
filter_array      129.79  122.50  188    7      0        110     5       7374ecd, 125.4 129.4
================  ======  ======  =====  =====  =======  ======  ======  ========================

The before figures are those of the sections Record path RTL, Counters and
walks and Timing. Every changed unit reaches 100 MHz alone on both seeds.
Against the estimates the record path holds 850 flip-flops and 872 LUT4
where 680 and 850 were estimated, because its push register and the R2
rows were not in the estimate, and the walks hold 1,153 LUT4 and 295 CCU2C
where 700 LUT4 were estimated. The CCU2C and many of the LUT4 are the eight
16-bit and eight 8-bit counts with their deltas and flags, which are
function, and neither unit was cut further.

The units of the second round, alone at a 105 MHz target (make ooc-<unit>
UNIT_FREQ=105) on commit 1319191, before the entry's fixed fields were
written only by a load:

================  ======  ======  =====  =====  =======  =====  ======
Unit              Seed 1  Seed 2  LUT4   CCU2C  DPR16X4  FF     Levels
================  ======  ======  =====  =====  =======  =====  ======
engine_front      117.58  114.34  1,682  6      4        1,445  7
path_search       112.57  110.68  684    19     3        578    8
maintenance       162.39  164.69  1,070  0      0        311    5
filter_array      129.79  122.50  188    7      0        110    5
sram_queues       128.82  130.77  999    41     50       930    7
record_path       160.49  143.84  871    23     9        850    5
================  ======  ======  =====  =====  =======  =====  ======

maintenance alone grows from 581 LUT4 (ecf2cf1 synthesized with the same
flow and wrapper, not placed) to 1,070, because maint_entry is formed from
its two parts through a gate on every bit and the wrapper registers each
bit. Writing the key, state, pending and generation only by a load (commit
e14eefd) did not reduce it: maintenance then reaches 169.18 and 163.08 MHz
with 1,135 LUT4 and 312 FF, 5 levels deep.
path_search falls from 124.32 and 125.75 MHz to 112.57 and 110.68. Its worst
path is still the walk's step along a parent pointer, from the block RAM
output into its own read address, 5.88 ns of it the RAM's clock to output.

The paths that remain above eight levels start or end in units that are
timed by their own work:

==================================  =============================================================
Path                                Proposed fix
==================================  =============================================================
front's search and sweep grant      the grants decided a cycle ahead from the requests then, which
into path_search's request and      would change the grant rule at the ports of engine_front and
node registers (10 levels from the  path_search. A grant whose request has gone would be a lost
sweep's request)                    port A cycle.
path_search's results into the      maintenance takes search_done, search_found and the moves a
maintenance register (11 levels)    cycle after the done pulse, from registers.
front's match_op into M1 (10        the match loop's own work. M1's compares start at the front's
levels, worst path of seed 1 on     output register, and a copy of match_op per candidate group
65a9b30)                            would shorten the routing.
link_rx's end heads into the        engine_front's and link_rx's own work since the second lane
front's pick and verdict_places     head (end_ready and the end select).
match loop M2 into its own table    the match loop's own work (M2 at the limit, as the estimates
enables and RAM copies              foresaw).
match loop's word 3 read into the   the match loop registers the word 3 of flight_read_entry a
record path's state event           cycle ahead, with the writes of that cycle forwarded, so the
                                    state event starts from a register.
new-flow ready pick through the     new_flow_unit registers offer_valid with the take and the
offer into maintenance, the front   release of the cycle folded in, so maintenance loads from
and M1                              flip-flops.
walk_free_node and attach_data      new_flow_unit reads the attachment RAMs' second port into a
between the walks and the new-flow  register, which costs the walks a cycle per list step, or
unit                                keeps the successor and valid of the walked node in flip-flops.
record path's place writes and      verdict_places' own work. RW drives place_write_valid,
verdict_places' own delivery        place_decided and place_release from registered rows through
                                    two levels.
==================================  =============================================================

Rules and findings
------------------

The model rules are those of the protocol models document (section Rules
settled by the models), and the review rows those of the design review
document. Rows 31 to 35 are the findings 14 to 18 of the design review of
the line card architecture (section Flow engine pipeline revision), three of
which repeat rows 15, 16 and 20. Rows 36 to 47 are the findings of the
review of this design.

=================================  =======================================================================
Rule or finding                    How the pipelined engine keeps it
=================================  =======================================================================
model rule 1                       a lookup is decided at M2 (miss) or RW (hit, deny, handover), never
                                   changed later
model rule 2                       changed to two undecided lookups per lane with two verdict places and
                                   the order rules of M2, each end status after its own lookup, passed
                                   in the message model (rules 33 to 37)
model rule 3                       a busy slot gives a compare job, RW decides from the image, the update
                                   is queued or goes round
model rule 4                       a waiting change goes round and is computed in its next M2 or RW
                                   from word 3 then, and its context keeps ended and good
model rule 5                       context targets compare every port B write, delete cancels, move
                                   source clear retargets
model rule 6                       miss rules in N2, NOSTATE even when pending
model rule 7                       pending freed only by EV_VISIBLE, replace, denied answer, failure,
                                   cap or abandon, never with a request at the classifier
model rule 8                       frame counts and flags in N3, as now
model rule 9                       insert offered only classified with a good frame, completes once M2
                                   has reserved the slot
model rule 10                      M2 takes only a clear position without an in-flight entry, else retry
model rule 11                      attached and handed-over frames take no state events
model rule 12                      denied reclassification answered by the release walk, entry freed
model rule 13                      replace goes through M2 and RW, busy retries, absent becomes insert
model rule 14                      deny records take no hold in RW, RST from the opener gets DENY
model rule 15                      move M2 re-check, two entries, commit sets then clears, destination
                                   kept until its write is taken
model rule 16                      age check locks only a slot without an in-flight entry
model rule 17                      OP_EPOCH releases holds, EV_EPOCH walk, old epochs dropped at M2/RW
model rule 18                      slot stays in flight until sram_port has moved its writes to the FIFO
model rules 33, 37                 two verdict places per lane, older first, an ahead verdict waits for
                                   the older frame's verdict when the older lookup misses
model rules 34 to 36               the order rules of M2 and RW, no newer hold while the older lookup
                                   is undecided (record path), rst_open and rst_wait (match loop)
model rule 38                      compare job decided in RW from the image, as in the RW table
model rule 39                      cleared mark set by a commit's M2, RW sends a cleared entry's update
                                   round
model rule 40                      an entry leaves only at the end of an M2 cycle that does not name it
model rules 41, 42                 (i1, fp) search with PENDING_COLLIDE, release tail two cycles late
review rows 1, 2                   move commit writes in g'+10 and g'+11, M2 re-check
review row 3                       replay re-enters at F0, exclusions end on port B writes (M1 merge)
review row 4                       export record from RW or the export job, never waited for
review rows 5, 6, 12, 17, 19       lane and egress rules, not changed by the engine
review row 7                       a miss reads nothing, a false positive one more record, writes go
                                   out in groups of eight words
review row 8                       takeover steps 1 to 6
review row 9                       state writes only at good end statuses, inserts wait for a good frame
review row 10                      caps from registered counts, path search on free port A cycles
review rows 11, 18, 23             one keyed hash, unchanged
review rows 13, 26, 27             management and documents, unchanged
review row 14                      deny record from the other side is EV_MISS with replace, whatever
                                   the lock
review row 15                      OP_EPOCH and the epoch walk
review row 16                      held slot answered by a compare job without waiting for the hold
review row 20                      as model rule 2
review row 21                      as model rule 5
review row 22                      as model rule 18
review row 24                      a miss without a free attachment gets V_DROP_CAP in N3, handovers
                                   take their own nodes
review row 25                      pending and attachment room decided in N2 and N3, not in the gate
review row 28                      a frame attached in N3 in the release cycle or the two after it is
                                   in the released list (Releases)
review row 29                      epoch walk keeps turning between walks, as now
review row 30                      generation in attachments and in EV_HANDOVER and EV_CLOSED
review row 31, as row 16           compare job decides a lookup of a held slot at g+14, lane at g+16
review row 32, as row 20           end status granted only after its own lookup is decided
review row 33, as row 15           OP_EPOCH releases old holds, RW refuses holds of old epochs
review row 34                      takeover empties the maintenance register and every queue and zeroes
                                   the counts before the filter clear
review row 35                      LOCK_INSERT kept until every attached and handed-over frame is
                                   delivered, later lookups are EV_HANDOVER
review rows 36 to 47               the fixes given in their rows, described above
=================================  =======================================================================

Changes to the specification
----------------------------

These rules are settled for the pipelined engine. The specification states
them as its rules, each with a sentence on where the one-cycle engine
differs, and the bit-exact model follows them when its pipelined switch is
on. The protocol models document is not yet changed for them.

1. A lookup that meets an insert's in-flight entry is handed over. It
   attaches at the tail of the insert's frames without passing the miss
   rules and makes no state event, as in the message model. A SYN-ACK in that
   window is therefore not dropped as V_DROP_NOSTATE, and a flow whose
   answering side sends only in that window stays NEW until its next frame
   from that side. To change: model rule 11, and the specification, sections
   Lookup and State events.
2. A frame from the other side of a deny record that is still locked by its
   insert is a miss with replace, not a handover, and the replace waits for
   the lock, so the deny record rule holds from the first frame after the
   insert. To change: model rule 13 and the message model, and the
   specification, section Deny records.
3. A miss whose (i1, fp) matches a pending entry with another key gets
   V_DROP_CAP instead of going round, and a new counter, PENDING_COLLIDE,
   counts it. To change: the specification, sections Lookup (miss rule 3)
   and Counters, engine_events_t and the register map.
4. The rule that verdicts of decided lookups wait while a release walk is
   queued or under way is replaced by the insert's lock, held until every
   frame attached or handed over to the insert has been delivered. To change:
   the rules settled for the one-cycle engine above, and the specification,
   section Match stage and ordering.
5. A pending entry is freed when the new-flow unit takes EV_VISIBLE, which is
   after the cycle of the fingerprint write but at the same place in match
   order. To change: model rule 7, and the specification, section Match stage
   and ordering.
6. A lane may have two undecided lookups, with its verdicts delivered in
   arrival order and each end status after its own lookup, under the order
   rules of M2 and the wait of a verdict decided ahead of its older lookup.
   Model rule 2 is changed and passes the message model (rules 33 to 37 of
   the protocol models document). To change: the specification, section
   Match stage and ordering.

The fixes of the review add rules that the models check before the RTL: the
order rules of M2, the release tail taken two cycles late, the close only
with no handover outstanding, and an in-flight entry leaving only in an M2
cycle that does not name it (see `Open points`_ for what each model covers). Age expiry and a move's fingerprint
writes take a second pass through the front, so that only M3 writes port B,
which changes no outcome.

Open points
-----------

No RTL of the pipelined engine exists. The Murphi models were first brought
to the split structure at the same time as this part was written (the
protocol models document, rules 19 to 32), and differed from it in five
places. These are now settled in the models (rules 33 to 42 of that document,
make model on the commit named in the model run record):

- Two undecided lookups per lane are in the message model, with the two
  verdict places and both order rules of M2. The model found three faults in
  them, now fixed above: a newer hold sent the older lookup round for ever, a
  newer lookup could hit a flow that the older RST then deleted, and a newer
  hit was delivered while the older frame of its flow, decided as a miss
  after a false positive, waited for its insert. Model rule 2 is changed
  accordingly. The pipeline model still gives each lane one undecided
  lookup.
- The pipeline model decides a lookup on a busy slot in the record path
  through a compare job, as here. It found that a job made before a move or
  age commit can reach RW after the commit's M2 has released the locks, and
  would then write its update to the cleared source. The cleared mark of the
  in-flight entry fixes this. The rule for a job whose R2 cycle's M2 wrote
  the entry is not checked, because the pipeline model has no holds, and so
  no M2 write that a stale copy could hide.
- The pipeline model searches the pending table by (i1, fp) and answers a
  colliding key with V_DROP_CAP.
- The pipeline model has the three new-flow stages, the bypass of the entry
  created in the previous cycle and the release tail taken two cycles late.
  The tail rule cannot fail there, because its only release is a visibility
  event, after which no miss of the key finds the entry.
- Only M3 writes port B in the pipeline model, and the next M1 merges both
  writes. The order of a move commit's two writes then no longer matters to
  lookups, and the merge of the second write only saves a pass, because the
  cleared mark sends a lookup that misses it round.

The leave rule of the in-flight table (review row 36) is checked by the
pipeline model, and the close with no handover outstanding by both models.

These points are still to be settled by the pipeline model or the first RTL:

- word_3 and the vlan bits of the in-flight entries stay in flip-flops with
  two writers, against the rule for searched fields.
- Four release table entries may hold inserts back while walks and their
  closes last longer than before.
- One maintenance operation in flight may be short of 500,000 inserts/s
  with two-pass moves (the maintenance register is used 70 to 85 %).
- Write grouping can delay a move commit until the group is flushed.
- While frames of a flow keep meeting its LOCK_INSERT, each refused close
  extends the lock, and the handed-over frames make no state events. The
  chain ends when a delivery leaves no handover outstanding, which the
  full-length run must show at line rate.
- A verdict decided ahead of its lane's older lookup of the same bucket_1
  and fp waits for the older
  frame's verdict when that lookup misses, which can take a classification
  and an insert. The full-length run must count these waits.
- The pick parity, the compare queue order and the release kinds other than
  visibility are outside the pipeline model, and the pipeline model never
  combines two undecided lookups of a lane with its tables.
- The bit-exact model applies an RST whose update went round at the end
  status that lets it through, while the engine deletes the flow only at the
  delete commit a few passes later. A lookup of another lane in between is
  answered from the in-flight image by the engine and as a miss by the model.
  No case places a lookup in that window.
- The model queues a newer lookup's held-back state change when the older
  lookup is decided, and the engine at the update's next pass. A state event
  of another lane between the two is ordered differently, so an RST of that
  lane can delete the flow in the engine while the model still waits for the
  newer frame's end status. No case places an event in that window.
- The bit-exact model limits rule 36 to one bucket_1 and fp in the same way
  as match_loop, as the message model does with rules 33, 36 and 37. It
  has no rule 37 and delivers every verdict of a lane in arrival order, which
  gives the same verdicts later, so the engine testbench compares codes and
  the order within a flow, not the delivery order across flows.
- A newer hit is held back behind an older miss of the same bucket_1 and fp
  when the two keys differ and share the pair, as engine case
  collide-holds-lane shows. The held place and the older miss then take both
  of the lane's places until the older frame is classified, and the lane's
  later frames of every flow wait (a listed known miss, design review row
  70). The verdict_places testbench covers the rule itself (ahead-waits and
  answered, with plants flows-always-same and fp-not-compared).

Testbench
---------

make pipe-engine-test runs make lint-pipe and the testbench of
flow_engine_pipe in tb/unit/engine_pipe, a Verilator C++ testbench built in
build/engine_pipe with the model's sources and with assertions on. Its lane,
SRAM and classifier drivers are those of the engine testbench above, kept in
files of their own so that the one-cycle engine's testbench is unchanged.
Every case runs in a process of its own, PIPE_JOBS (2) at a time, so that an
assertion stop in one case still lets the others run. A case that stops, crashes
or runs past PIPE_TIMEOUT (1,800 s) fails as run-<case>. PIPE_CASES, a
comma-separated list, runs those cases alone, and PIPE_SEED (1) offsets the
seed of every case. A check listed in
tb/unit/engine_pipe/known_failures.txt with its reason is a known miss, and a
listed check that no longer fails is reported as stale.

The lanes send what lane_ingress sends: a frame's lookup, its end status, and
only then the lookup of the next frame. The bench fails the check link on any
other order. A list of attached frames is therefore built while the
classifier is held, because frames that end right behind their lookups would
otherwise meet the insert before the list is long. A lane reset keeps only the
message that has started. A lane pushes at most one lookup in 50.4 cycles,
the time of a 64-byte frame at 1 Gb/s, and the bench holds every later
message until then. The tenth-spare cases shorten that time to 45.4 cycles,
and saturate sends without it, so that every lane requests in every pick
cycle. Each case prints how many lookups its lanes pushed within
50 cycles of their previous one.

The model's FlowEngine runs with EngineConfig::pipelined and is driven in the
engine's match order from the signals of `Observed signals`_. Records are
applied in the order they are seen, and a miss or handover waits for its
order_room record, whose room terms the model takes for that decision.
Verdicts are queued with the records, so the model takes a verdict only
after the decision record of its lookup, also while the stream waits for a
room record. A lookup that the takeover walk answers counts as decided at
takeover_start. An insert that maintenance takes before the new-flow unit
takes EV_EPOCH goes ahead whatever the epoch walk marks, so the model's
reserve and lane_reset follow that order and not the order record's.

=========================================  ==========================================================
Observed                                   Model call
=========================================  ==========================================================
lane lookup at M1, not a replay            arrive, eight cycles after its pick
ORDER_LOOKUP                               decide, with the room of the next order_room record
ORDER_END                                  end_status
ORDER_VISIBLE                              resolve, of the ready key of the slot's bucket pair and
                                           the fingerprint written in the same cycle
EV_CLOSED pushed by the record path        close, of the key made visible with that release entry
ORDER_COMMIT with a clear on port B        age_check of the flow that the SRAM holds at the slot
ORDER_COMMIT of a delete commit            none, the model deleted the flow at the end status that
                                           let the RST through
ORDER_EPOCH, once the new-flow unit has    lane_reset
taken its EV_EPOCH
offer taken by maintenance                 reserve, of the offered key, ahead of an ORDER_EPOCH whose
                                           EV_EPOCH is not yet taken
takeover_start                             sram_reset
=========================================  ==========================================================

The order stream does not carry everything that the model needs. EV_CLOSED is
read from the record path's event push in flow_engine_pipe, because order_t
has no kind for it. A list released without an insert (unestablished cap,
denied reclassification, failed insert) is resolved in the model at the first
verdict of its frames. The engine keeps an entry at the classifier until its
answer where the model would abandon it at the last bad end, so a bad end of a
waiting frame reaches the model only when the engine answers the frame or the
entry becomes visible. Once the takeover has stopped the front, V_DROP_RST is
accepted for every open frame.

==============  ===================================================================================
Check           Rule
==============  ===================================================================================
reset           filter_ready and link_ready low for the 16,385-cycle clear, running 16,385 to
                16,401 cycles after reset, a flit offered since reset taken in the first cycle
link            every lane sends a frame's end status right behind its lookup, before its next
                lookup (a rule of the stimulus)
order           per lane, the lookups and end statuses at M1 equal those sent, in order
spacing         no two operations at M1 in consecutive cycles
parity          M1 only with odd_cycle set, order records of the match loop with odd_cycle set and
                of the record path with it clear
hash, image     i1, i2 and f of every lookup equal the model's, and both bucket images equal the
                filter as written up to g+7
fairness,       with every lane saturated, lane picks differ by at most a tenth, and M1 is used in
throughput      95 % of the pick cycles at least
epoch           no message of an old epoch at M1 more than 10 cycles after the change, every
                message whose epoch stayed current 400 cycles after its push seen in order, and
                every EV_EPOCH taken by the new-flow unit within 64 cycles of its order record
takeover,       picks stop within 2 cycles, link_ready low until the engine runs again, one FIFO
flush           reset, sram_reset_active for a takeover only, no message lost
decision        each picked lookup is decided once, as the model decides it (own verdict, miss or
                handover, and the same code), never where the model's order rules send it round
order-room      every miss and handover has its room record, for the same frame
order-fields    a replace made visible by the record path names the slot of a ready key
model           no model call is refused (a third verdict place, an end before its decision)
scoreboard      no frame of a lane is picked again while its earlier pick is unanswered
end             an end status applied once, and only after its own lookup is decided
verdict         every lookup gets exactly one verdict, equal to the model's
verdict-epoch   no verdict carries an epoch other than its lane's
flow-order      a forward verdict never passes an older frame of its flow on its lane
visible, close  an insert or replace made visible resolves exactly one ready key in the model, and
                every EV_CLOSED names a visible insert
release         frames released without an insert are not ones the model would insert
abandon-order   every abandon reaches the model ahead of the order records it must precede, and
                no V_DROP_ABANDON comes for a frame whose entry the model still holds
abandon-good    no frame that ends good gets V_DROP_ABANDON, and in release-kinds the good
                second frame gets V_FWD_NEW at every offset
move-held       an insert whose move source is looked up at line rate is answered within 1,140
                cycles of its good end
aging           each tick deletes what the model's own sweep deletes, and every commit deletes a
                flow that the model holds and expires
delete          a delete commit clears a flow that the model no longer holds
flows, unique   flows_in_use and the preloaded flows equal the model's flows, and no key is in two
                slots (filter and SRAM contents)
filter          the filter's blocks hold exactly the port B writes seen
drains          every unit reports idle and the lanes are empty after each case
cadence         at line rate on every lane, each lane ends its frames at the rate they come
cadence-spare   the mean cycles from a lookup's pick to its end status are under 50
shared-rate     the same as cadence for a lane whose every lookup meets a false positive
tenth-spare     the same as cadence with frames offered a tenth over line rate, and as shared-rate
                for lane 0 of tenth-spare-shared (reported as tenth-spare-shared)
==============  ===================================================================================

The directed cases also check their own outcome under the case's name.

==================  ================================================================================
Case                Layout and stimulus
==================  ================================================================================
reset, traffic,     as in the engine testbench, with the model attached to traffic and saturate;
saturate, epoch,    every lookup misses at a pending share of 0
takeover, flush
lane-order          counterexamples 5 and 10: two lookups of one lane meet a false positive, and a
                    64-byte first frame does so with its end status right behind it
hold-other-side     counterexample 13, review row 31: the answerer's first frame holds the slot and
                    an ACK from the opener is answered within 60 cycles
epoch-hold          counterexample 3, review row 33
deny-other-side     counterexample 16, review row 47: with the slot free, and while the opener's
                    lookup keeps it busy
two-first-frames    counterexample 18: two first frames from both ports 0 to 5 cycles apart
handover            counterexample 12, review rows 35 and 39: six frames of the other lane attached
                    while the classifier is held, a later SYN of the opener's lane at 20 offsets from
                    the classifier's release, attached, handed over or hitting
share-pair          review row 44: six frames of one port missing at a share of 3 with the classifier
                    held, two of them on deny records from the other side
visible-window      counterexamples 8 and 11: a first frame from the other port at 48 offsets
                    around the insert
epoch-attached      counterexample 14
takeover-insert     counterexample 15, review row 34: an sram_clk reset at 10 offsets after a
                    classified insert while six lanes send, then a new flow
flush-pending       a flush at 8 offsets after the first frame of a new flow ends, with the
                    classifier answering in 600 or 20 cycles: the frame gets V_DROP_RST with one
                    reset_drop (or V_FWD_NEW with none if its insert was released first),
                    sram_reset_active stays low, and a new flow after the flush gets V_FWD_NEW
replace-waits       counterexample 20: a replace at 25 offsets along its insert's walk of 30 frames,
                    attached while the classifier is held, and a first frame of another flow at a
                    share of 1 behind it
write-groups        review row 36: hits on eight flows from every lane for 20,000 cycles with the
                    SRAM taking half the commands
walk-lane           review rows 37 and 39: a 30-frame list of lane 0, attached while the classifier
                    is held, released while lane 0 looks up a flow with a state event, misses an
                    absent flow and sends one more frame of the listed flow, at 12 offsets from the
                    classifier's release
release-kinds       review row 40: a first frame from the other port at offsets -8 to +8 around the
                    release by insert, abandon, cap and denied answer
close-queue         review row 42: six one-frame lists behind a 30-frame walk, all attached while the
                    classifier is held
attach-full         eight lanes attach 80 frames with the classifier held: 16 V_DROP_CAP
takeover-win        24 lookups sent 0 to 23 cycles before an sram_clk reset
queued-write        counterexample 9: lookups of a new flow while the SRAM takes no command
rst-age             counterexample 4: an RST at 8 offsets around the age check of its flow, then the
                    flow opened from the other side
rst-newer           model rule 36: while the answerer's first frame holds the slot, the opener's
                    lane sends an RST and an ACK of the flow, the ACK once right behind the RST and
                    once after the RST's end status. The ACK must get V_DROP_NOSTATE.
hold-newer          model rule 35: lane 1's older lookup meets two false positives while its newer
                    lookup takes a state event on another flow, and lane 0 then sends an RST and an
                    ACK of that flow. The ACK must miss before the older lookup is decided.
rst-blocks-lane     lane 0's RST waits for its delete behind the other side's 600-cycle hold, and
                    the lane's next frame is of another established flow. Its V_FWD_HIT must come
                    within 60 cycles of its send.
miss-holds-hit      lane 0's first frame meets one and then two false positives and misses, with
                    an established frame of another flow 50 cycles behind it and a third 50 cycles
                    later (SRAM 30, classifier 140 cycles). Both V_FWD_HIT must come within 60
                    cycles of their sends.
insert-no-path      the new flow's buckets and the 168 within three moves full (680 flows)
new-flow-flood      review rows 10 and 41: port 0 sends a new flow in every frame time at UNEST_CAP
                    32, ports 1 to 7 established flows at line rate with every 40th frame a new
                    flow, established latency from the send
sweep               as in the engine testbench, the age checks read from the maintenance register at M1
partial-walk        two lanes with four frames attached each, three of them ended good and the last
                    open, change their epochs 0 to 300 cycles apart
moved-retry         counterexample 6 (b), review row 3: F's lookup reads its twin and goes round while
                    a new flow's insert moves F, at 31 offsets
delete-races-move   counterexample 2, review row 2: an RST of the flow to be moved at 16 offsets
                    around the new flow's insert
path-two,           as in the engine testbench, on the reference path search's layouts, without the
path-three,         move locks, which the pipelined engine does not show: a moving flow's fingerprint
move-dest-filled    may be in two slots for at most two cycles. The two lanes of each moving flow's
                    pair look it up at line rate.
aging, move         as in the engine testbench (counterexample 1 for move, with the moving flow
                    looked up in every frame time of one lane)
move-held           the new flow's insert moves a resident that lanes 0 and 1 look up at line rate,
                    lane 1 6.3 or 25.2 cycles behind lane 0, with lanes 2 to 7 idle or at line
                    rate; the first frame of the new flow takes a frame time of lane 6
flows-permit,       as in the engine testbench
flows-deny,
flows-epoch,
flows-takeover
line-rate           64-byte frames of established flows on every lane at 50.4 cycles a frame, the
                    lookup at byte 54 and the end status 7 cycles later, for 20,000 cycles
shared-fingerprint  the same, with every frame of lane 0 of a flow whose lookups read a resident of
                    the same bucket pair and fingerprint first
tenth-spare,        line-rate and shared-fingerprint with a frame every 45.4 cycles, a tenth over
tenth-spare-shared  line rate
==================  ================================================================================

Of the engine testbench's checks, port-* do not apply, because sram_queues
replaces sram_port, and classify-*, verdict-* and sweep-* test kept units
alone in make engine-test, unchanged. These cases of the engine testbench
apply but have not been written for the pipelined engine: release-attach and
cap-attach beyond release-kinds, and entry-reuse. Counterexamples 7 and 19 are covered only through the move
and handover cases, not with their own timing, counterexample 6 (a) not at
all, and review row 45 is an assertion in the RTL.

The scoreboard has these limits. The key of a visible insert is found
among the model's ready keys by bucket and fingerprint, and a replace, which
writes no fingerprint, by the record's slot. A list released for a cap, a
denied answer or a failed insert is ordered at its first verdict, not at its
release. An abandon is ordered where the engine chose it, between the order
records of the cycle before the choice and those of the choice, and for that
every record is applied eight cycles after it is seen. A move commit
and an age commit are told apart by the port B write of the same cycle, and
a delete commit by the match loop's M2 decode of the cycle before. An
ORDER_LOOKUP for a lookup already decided fails the decision check, because
the order stream has one record per decision. The drains check reads the
units' idle outputs and no table contents, and the per-port unestablished
and pending counts are not compared with the model's. The latency of
new-flow-flood is counted from the lane's send.

make pipe-engine-plant plants each fault below in a copy of the tree and
passes only if the named check reports it, or the planted case stops on an
assertion. A fault whose check does not pass on the tree as it is counts as
not judged, which fails the target. PLANT_ONLY selects plants and PLANT_DIR
their folder. The faults in the units' own RTL lie in link_rx, match_loop,
record_path, verdict_places, verdict_return and new_flow_unit.

======================  ===================================================  ==============  ===============
Fault                   Change                                               Check           Case
======================  ===================================================  ==============  ===============
run-before-clear        running before the filter clear ends                 reset           reset
lost-ignored            sram_lost does not stop the picks                    takeover        takeover
flush-keeps-fifos       no FIFO reset after a flush                          flush           flush
flush-skips-walk        a flush leaves takeover low, so no walk runs         flush-pending   flush-pending
parity-stuck            odd_cycle stays set                                  spacing         traffic
hash-buckets-crossed    i1 and i2 swapped at the hash output                 hash            traffic
filter-write-lost       port B writes a zero fingerprint                     image           visible-window
record-orders-lost      order records of the record path dropped             decision        lane-order
takeover-before-drain   takeover walk started before the pipe drains         decision        takeover-win
key-flit-swap           halves of the second key flit swapped                order           traffic
old-epoch-kept          a completed message of an old epoch kept             epoch           epoch
verdict-old-epoch       verdict of an old epoch delivered                    verdict-epoch   epoch-attached
rst-open-lost           no lookup goes round behind a decided RST            rst-newer       rst-newer
rst-open-any-flow       every lookup goes round behind a decided RST         rst-blocks-lane rst-blocks-lane
places-any-flow         the two places of a lane always taken as one flow    miss-holds-hit  miss-holds-hit
end-passes-lookup       an end status passes its lane's lookup in link_rx    scoreboard      tenth-spare-shared
abandon-attaching       abandon chosen with a miss of the entry in N1 to N3  abandon-good    release-kinds
age-delete-answered     a job under an age or delete lock is answered        age-lookup      age-lookup
cleared-slot-answered   a job whose slot a delete cleared is answered        age-lookup      age-lookup
moved-mark-lost         a move commit leaves its source entry unmarked       moved-job       moved-job
======================  ===================================================  ==============  ===============

takeover_start waits for drained and, after an sram_clk reset, for
takeover_flushed. takeover-before-drain removes both terms, because
takeover_flushed already waits for the front, the match loop and the record
path. With drained alone removed, takeover-win,
takeover, takeover-insert and flows-takeover reported nothing. A lookup that
the walk answers before its decision is reported by the decision check, since
the scoreboard counts every lookup undecided at takeover_start as decided.

Results
~~~~~~~

On commit a2061d5, with the abandon rule of `Releases`_, the model placing
each abandon at the engine's choice and two undecided lookups per lane, make
pipe-engine-test passes on PIPE_SEED 1 to 8 (PIPE_JOBS=2). Every seed runs 45
cases with no failing check beyond the listed misses cadence-spare and
tenth-spare-shared, and move-held on seeds 2, 6 and 7 (1,262, 2,242 and 1,474
cycles against 1,140). release-kinds and flows-epoch pass on every seed, and
make pipe-engine-plant catches all 13 faults. The run record of abandons and
held-off moves gives the figures per seed and the reading of move-held.

With the placeholder units of flow_engine_pipe every case fails, because no
lane request is ever taken, and make pipe-engine-plant judges no fault. The
earlier figures below are from make pipe-engine-test and make pipe-engine-plant on
commit f1d5a91, which merges this testbench (commit 18b608a) with the units'
RTL as integrated in commit fdb8670. 39 of the 42 cases pass and all 11
faults are caught. line-rate and shared-fingerprint fail only on the known
misses cadence-spare and shared-rate. release-kinds fails on abandon-order and
on the verdicts that follow from it. flows-epoch passes with PIPE_SEED 1, 2,
3, 5, 6 and 8 and fails with 4 and 7, where a lane is reset before the
classifier answers for its frame's entry. The engine keeps that entry until
the answer and lets a frame of the other side attach, and the model, which
classifies at the miss, abandons the entry at the reset and opens a new one
from the other side.

At line rate on all eight lanes, with the testbench's SRAM (12 to 30 cycles
to the record) taking nine commands in ten, the lanes keep up, but the mean
time from a lookup's pick to its end status leaves no spare cycles. With
every frame of lane 0 meeting a false positive, lane 0 falls behind.

========  ======  ====================  ================  =====  ==========================
Case      Lane    Pick to decision      Pick to end       Worst  Cycles a frame (50.4 due)
========  ======  ====================  ================  =====  ==========================
line      0 to 7  38.8 to 39.1          50.2 to 50.7      65     50.4
shared    0       80.8                  92.5              113    89.0
shared    1 to 7  37.7 to 39.8          49.0 to 51.4      61     50.4
========  ======  ====================  ================  =====  ==========================

Under saturation with every lookup a miss, M1 carried an operation in all
14,000 pick cycles, and the lanes were picked 1,750 times each. One sweep
over 3 % preloaded slots under 20 % lane load took 116,608 cycles for 1,864
age checks. Under the port 0 flood, now at line rate, the worst established
lookup took 84 cycles from the send, within the 126 of the latency limit.

The failing cases, with what the checks report, are recorded in the run
record of the first RTL of the pipelined engine.

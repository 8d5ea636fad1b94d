==========================
Flow table protocol models
==========================

Two Murphi models check the coherence protocol of the flow engine before its
RTL is written. The message model (murphi/flow_messages.m) follows each
operation as a short sequence of atomic steps, with the lanes, the match
loop, the new-flow unit, the classifier, the aging sweep and the path search
as independent agents joined by the event queue and the maintenance queue.
The pipeline model (murphi/flow_pipeline.m) follows the engine cycle by cycle
from the front through the filter read, the three match stages, the record
path and the SRAM, with the in-flight table, the event queue and the three
stages of the new-flow unit. Both are run with rumur by make model (see
`Running`_).

The rules in `Rules settled by the models`_ are part of the specification.
Where they differ from the specification text, they are the newer and govern
the engine RTL.

Message model
=============

Structure
---------

A lookup is decided by the match loop in one step: hit, deny, hold, wait,
miss or handover. A miss, a handover, the end status of a frame whose lookup
missed, the visibility of an insert and a lane's epoch change are pushed into
one event queue in the order the match loop made them. The new-flow unit
takes one event per step. It searches the pending table by bucket_1 and fp,
opens entries, attaches frames in arrival order and marks their end status,
and answers a miss that finds an entry of another key with V_DROP_CAP (rule
41). It requests the insert of an entry through the maintenance queue once
the entry is classified and one attached frame has ended good, and the match
loop grants it when a slot is free. When the new-flow unit takes the
visibility event of an entry, the entry leaves the search and its frames are
released one per step. The insert keeps its in-flight entry until the last
frame, including frames handed over meanwhile, has been released.

A lane has two verdict places, so it may have two undecided lookups. A
lookup can go round instead of being decided (a false positive on another
flow's fingerprint or an image not yet known, which the model takes once per
frame at any time). Hit and deny verdicts go into the lookup's verdict place.
A lookup of a later frame can reach the match loop before the end status of
the earlier frame, and the end statuses of a lane arrive in frame order, each
after its own lookup is decided.

The match loop and the verdict places tell two lookups of a lane apart by
bucket_1 and fp, the part of the key that both hold. The order rules for a
newer lookup (rules 33, 36 and 37) apply only when an older lookup of the lane
has the same pair. A newer verdict of another pair is delivered as soon as it
is decided. Two keys can share a pair, so frames of two flows may be taken as
one flow, but one flow is never taken as two.

Size
----

Port 0 (inside) and port 1 (outside) of pair 0 send frames. Key 0 is a TCP
flow and key 1 a UDP flow. Key 1 has a bucket_1 and fp of its own, except in
the collide run, where it shares those of key 0 as a false positive of the
filter would. Both keys have the two buckets 0 and 1, each of one slot, so
either key can sit in either slot and a move always goes to the other slot.
The SRAM record of a slot outlives a delete of the slot, as in the hardware.
The pending table has two entries, and a new flow that finds both taken gets
V_DROP_CAP, as for a full share. An entry lists at most three frames, and the
event queue holds two events. A step that would push into a full queue is not
taken, which is the front's rule that an operation is granted only while the
queue has room for it.

A frame is one of SYN (plain SYN), ACK (any other TCP frame without RST),
RST or, for key 1, DATA. Each frame has a lookup and an end status (good or
bad), sent in that order, and a lane sends the next frame only after the
previous one has ended. The classifier answers permit or deny in any order.
The path search may plan a move of any entry to an empty slot at any time,
from the filter as it is then, and carries it out later. The aging sweep may
age out any flow at any time. A lane's epoch changes at most once in a run,
and an sram_clk takeover happens at most once.

The model runs in eight configurations, because the combined model takes far
longer than five minutes. In the order, flows, passing and collide runs a
lane's next frame may start before the earlier one has ended (OVERLAP), and
port 0's lookups may go round (STRAYS). In the other runs a frame starts only
after the previous one has ended and no lookup goes round without a cause.

In the flows, passing and collide runs key 1 is an established flow of port 0
that is in the table from the start and stays there, so its frames hit, and
port 1 sends only key 0. The passing run gives port 0 three descriptors and
two verdict places, so that a frame of another flow can pass while two
frames of one flow are undecided. A third frame is of key 0 behind a frame
of key 1, or of key 1 behind two frames of key 0, and port 1 sends no SYN, so
port 0 opens every flow.

============  ===========  ===========  ==================  ================  ======  ========  =======
Run           Descriptors  Descriptors  Keys                Moves and aging   Epoch   Takeover  Overlap,
              port 0       port 1                                             change            strays
============  ===========  ===========  ==================  ================  ======  ========  =======
lanes         2            1            0                   no                yes     no        no
maintenance   1            1            0                   yes               yes     no        no
takeover      1            1            0                   no                yes     yes       no
keys          1            1            0, 1                no                no      no        no
order         2            1            0                   no                no      no        yes
flows         2            1            0, 1 present        no                no      no        yes
passing       3            1            0, 1 present        no                no      no        yes
collide       2            1            0, 1 present,       no                no      no        yes
                                        one pair
============  ===========  ===========  ==================  ================  ======  ========  =======

Steps
-----

==================================  =================================================================
Step                                Effect
==================================  =================================================================
frame starts                        lane takes a descriptor
lookup reaches match                hit, deny, hold, wait, a miss or handover pushed as an event, or
                                    round again
frame ends                          end status at the match loop: hold resolved, or the end status
                                    of a missed frame pushed
waiting state change replays        a waiting state change, once its slot is free, the older lookups
                                    of its lane are decided and no change decided before it waits on
                                    its slot or in its lane
lane epoch changes                  old epoch's holds released, epoch event pushed, lane emptied
new-flow unit takes an event        miss attached or entry opened, end status marked, entry
                                    released from the search, old epoch's attachments removed
released frame answered             head of a released entry's list answered
release ends                        insert's in-flight entry and the pending entry freed
classifier answers                  classification of a pending entry
insert requested                    entry put in the maintenance queue
insert granted                      slot reserved and record written, or a deny record replaced
insert becomes visible              fingerprint set and visibility event pushed
path search plans a move            source and destination chosen from the filter as it is
move locks and re-checks            both slots locked, source and destination re-checked
move sets the destination           record copied, destination fingerprint set
move clears the source              source fingerprint cleared, both locks released
age check locks a slot              slot locked for the age check
age check decides                   flow deleted, or the lock released
sram_clk takeover                   every queue and table emptied, open frames answered V_DROP_RST
==================================  =================================================================

Pipeline model
==============

Size
----

Keys 0 and 1 share one fingerprint and the bucket pair 0 and 1, so each is a
false positive for the other. Bucket 0 has slots 0 and 1 and bucket 1 has
slot 2, which is the smallest table in which one key can be moved while the
other occupies a slot that both keys match. The keys also share the pending
search key (i1, fp), so a miss of one while the other is pending collides.
Each lane has one lookup in the engine at a time and one end status. One
maintenance operation (insert, move or age check, each move and age check
with its commit) is in the engine at a time, which stands for the
maintenance register. The pending table has two entries and the event queue
two places. Every end status is good, and every new flow is permitted.

=======  =====  ==============  ====================  ===========  ============
Run      Lanes  Frames, lane 0  Maintenance           New-flow     End status
                                                      unit stalls  requests
=======  =====  ==============  ====================  ===========  ============
lookups  2      1               inserts               no           yes
stalls   2      1               inserts               yes          no
order    1      2               inserts               yes          yes
moves    1      1               inserts, moves        no           no
aging    1      1               inserts, age checks   no           no
=======  =====  ==============  ====================  ===========  ============

Without end status requests, every attached frame counts as ended good. In
the lookups and stalls runs lane 1 sends only key 0, while lane 0 sends either
key.

Timing
------

One rule is one core_clk cycle. The stages of an operation are:

========  ============================================================================
Cycle     Stage
========  ============================================================================
g         front grants the operation, at most one in two cycles
g+1, g+2  filter read on port A, port B writes of these cycles forwarded
g+3       M1: fingerprint compare with the port B writes of the cycle and the
          second write of the operation in M3 merged, in-flight search by
          slot, both registered
g+4       M2: first usable candidate picked and the operation decided, in-flight
          table and lookup context written at the end of the cycle
g+5       M3: SRAM command and events queued, first port B write
g+6       second port B write of a move commit
========  ============================================================================

A lookup that meets a slot without an in-flight entry locks it and reads its
record. The read returns after any number of cycles, and the record path
then decides the lookup in the first cycle in which no operation is at M2,
because it writes the in-flight entry through the match loop's write port.
The two registered compare cycles are covered by the free read latency. A
different key excludes the slot and sends the lookup round through the
replay queue to the front. Every record makes its entry's image known. A
lookup that meets a slot with an in-flight entry is not decided at M2. It
counts itself as a user of the entry and becomes a compare job, which the
record path decides from the entry's image in a cycle without M2, once the
image is known. A queued SRAM write is performed after any number of cycles,
in order per slot, and reads may pass queued writes, since state writes may
be issued in groups.

Only M3 drives port B. An insert sets its fingerprint there. A move and an
age check each take two passes through the front: the first locks and reads,
and the record path then sends the operation back as a commit, whose M3
writes port B (a move sets the destination in M3 and clears the source in the
next cycle). M2 decides from the M1 search, and an in-flight entry stays in
the table while an M1 search or the M2 that uses its results names it, so the
entry that M2 acts on is always there.

The front grants an operation only while the event queue has room for one
event from every operation between the filter read and M3 and from every
compare job, which may hand its lookup over. The new-flow unit takes the
queue head into N1, which searches the pending table by (i1, fp). N2 adds the
entry created by N2 in the previous cycle, which N1 could not see yet (the
bypass), and creates an entry when nothing matched. N3 compares the key and
attaches, or answers V_DROP_CAP for a colliding key, and releases an entry
on its visibility event. In the stalls and order runs the new-flow unit may
leave the head in the queue in any cycle, which stands for any stall of its
own. The walk answers one attached frame per cycle. A released entry takes
its list's tail at the end of the second cycle after the release. An insert's
in-flight entry is freed in a cycle in which no operation is at M2, after the
tail has been taken, the walk has emptied the list and no handover of it is
in the event queue or in N1 to N3.

Each lookup of a flow reads the record and writes it back with its state
update, which stands for the last_seen refresh and any state event alike. The
reference counts the updates of each flow, so a lost update or a read of an
old record is seen at the next read.

Properties
==========

===============================================================  =======  ========  ==============================================
Property                                                         Message  Pipeline  Failing case
===============================================================  =======  ========  ==============================================
key in two slots outside a move                                  yes      yes       a key visible in two slots, except between a move's destination set and source clear
live flow missing from the table                                 yes      yes       a live flow has no visible slot
deleted flow present in the table                                yes      yes       a visible slot holds a flow that was deleted
record differs from the reference                                yes      yes       record fields (message) or update count (pipeline) differ from the reference
lookup misses a live flow                                        yes      yes       a lookup decides a miss while its flow is live
duplicate insert                                                 yes      yes       an insert becomes visible while its key is live
forward verdict passes an older frame of its flow                yes      yes       a forward verdict while an older frame of the same flow on the same port has none
newer frame hits a flow that an older frame of its lane deletes  yes      no        a frame has a hit verdict while an older frame of its lane and flow deletes the flow by its RST
unestablished count                                              yes      no        the count of a port differs from its NEW and deny records
pending entry for a present flow                                 yes      no        a pending entry, not yet visible and not replacing a deny record, whose key is in the table
two pending entries with one bucket and fingerprint              no       yes       two pending entries that N1 can both find by (i1, fp)
hold without a live request                                      yes      no        a slot held for a request that no longer exists
waiting state change lost its record                             yes      no        a waiting state change finds another flow or none at its slot
state event passes an earlier waiting change of its flow         yes      no        a state event takes the hold or is applied while a change of its slot decided before it still waits
end status lost                                                  yes      yes       an attached frame has ended, but its attachment shows no end and no end status is on its way
miss lost                                                        no       yes       a frame whose lookup missed or was handed over has no verdict, no event on its way and no attachment
attachment outlives its lane epoch                               yes      no        an attachment of an old epoch with no epoch event of its lane in the queue
lookup waits for a frame of another port                         yes      no        an undecided lookup waits on a hold of the other port
lookup owns a slot whose fingerprint is clear                    no       yes       an SRAM read of a slot whose fingerprint is clear
sram read passes a queued write of its slot                      no       yes       an SRAM read of a slot that has a write queued
two in-flight entries for one slot                               no       yes       a lock taken on a slot that already has an in-flight entry
compare job names an entry that has left                         no       yes       M2 makes a compare job for an in-flight entry that its M1 search found but that has left
write queued for a slot without an in-flight entry               no       yes       the record path queues a state write for a slot that is not in the in-flight table
lookup updates a stale record                                    no       yes       an update starts from another update count than the reference
engine drains                                                    yes      yes       a state from which no state without locks, holds, pending entries, queued events or operations can be reached
===============================================================  =======  ========  ==============================================

Any step that meets a message its state does not expect stops the check with
an error (for example a second verdict for one frame, a handover for an entry
that is not being released, an insert granted for an entry that did not
request it, or a move whose locks are gone). Deadlock is checked by the
engine drains property and by rumur's stuttering check.

Rules settled by the models
===========================

Lookups and end status
----------------------

1. A lookup is decided at the match stage: hit, deny, miss with attach, or a
   new pending entry. Its verdict does not change afterwards.
2. A lane's end status is handled only after its own lookup is decided, and a
   lane's end statuses are handled in frame order. A lane may have two
   undecided lookups, and the lookup of a later frame may be granted before
   the end status of an earlier one. Rules 33 to 37 keep the outcome that of
   arrival order, except for the order of two state changes that rule 4
   leaves free. Both engines follow this rule and rules 33 to 37.
3. A lookup of a slot that is held, locked by a move or a delete, or owned by
   an operation whose record is known, takes its verdict from the in-flight
   image at once. If the slot is busy only with queued writes, the lookup
   applies its update to the image and queues its own write, at most two
   queued writes per slot. Otherwise its update goes round again from the
   filter read, and in a move or delete lock the last_seen refresh waits with
   it.
4. A state change (a hold, a write or a delete) waits while its slot is busy
   or an older lookup of its lane is undecided. It also waits while a state
   change decided before it is still waiting, either on the same slot from
   any lane or on any slot of its own lane. A waiting state change is applied
   when none of these holds, computed from the record then, so the state
   events of a flow take effect in the order in which their lookups were
   decided. Where a lane's newer lookup of one bucket_1 and fingerprint is
   decided before its older one, the order of their two state changes is
   free. If it no longer changes the state it is dropped. If its frame has
   ended good it is written at once, if the frame has not ended it becomes
   the slot's hold, and if the frame ended bad it is dropped. A change waits
   only for changes decided before it, so the waits cannot form a cycle.
   Without the wait on earlier changes, a later RST of the flow from the
   partner port finds the slot free, takes the hold and deletes the flow, and
   the FIN that was waiting is cancelled. The export record then carries EST
   instead of FIN_ANSWER (message plant 23).
5. A waiting state change stays with its record. A delete of the slot, by an
   RST decided before the change or by an age check, cancels every state
   change waiting on it, and a move's source clear moves the waits on the
   source to the destination. The replay queue entries compare the slot of
   every filter write with their own, as they already do for exclusions.

Pending entries and inserts
---------------------------

6. A miss is handled in the specification's order. A TCP frame that is not a
   plain SYN gets V_DROP_NOSTATE even when its key is pending.
7. A pending entry is freed only when it is resolved: the new-flow unit takes
   its visibility event, a reclassification is denied, the insert fails, or
   it is abandoned. It is never freed while its classification is
   outstanding, because the classifier answers by entry number and a late
   answer would land on a reused entry.
8. A pending entry is abandoned when its classification is known, its insert
   has not been requested and every attached frame has ended bad or has been
   removed by an epoch change.
9. An insert is requested when its classification is known and an attached
   frame has ended good. Once requested it completes, whatever later end
   statuses or epoch changes bring.
10. An insert takes only a slot whose fingerprint is clear and which has no
    in-flight entry. If the only clear slots are in the in-flight table (a
    reserved slot or a move destination), the insert waits.
11. Frames attached to a pending entry, and frames handed over to a released
    one, cause no state events. A frame from the partner port that attached
    leaves the new record in state NEW.

Deny records
------------

12. A reclassification that is denied answers its frames with V_DROP_DENY as
    soon as the classifier answers and frees the entry, because the table does
    not change.
13. A reclassification that is permitted waits for a good end status, then
    resolves its key again when its insert is granted. If the record is busy
    it waits. If the deny record has been aged out meanwhile, the entry
    becomes an ordinary insert with its own opener.
14. A deny record never holds a slot. An RST from the opener's side gets
    V_DROP_DENY and deletes nothing, and one from the other side gets
    V_DROP_NOSTATE.

Moves, deletes and aging
------------------------

15. A move locks its source and destination only when neither has an
    in-flight entry. It then re-checks the source fingerprint and that the
    destination is clear, copies the record, sets the destination fingerprint
    and clears the source in a later cycle. The destination keeps its
    in-flight entry until its write has been performed.
16. An age check locks its slot only when the slot has no in-flight entry,
    which is the specification's repeat after a hold.

Epochs
------

17. When lane n's epoch changes, every request of the old epoch is treated as
    a frame that ended bad. The match loop releases the old epoch's holds
    without a write at once and pushes an epoch event, and waiting state
    changes are dropped. The new-flow unit removes the old epoch's
    attachments when it takes the epoch event (they count as bad for rule 8,
    so an earlier good end of such a frame no longer starts an insert). No
    verdict of the old epoch is sent. Pending entries stay until they resolve
    under rule 7. A request of the old epoch still in the pipeline is dropped
    at the match stage.

SRAM order
----------

18. A slot stays in the in-flight table until its last queued write has been
    performed. The SRAM controller must therefore report performed writes to
    core_clk, in order, or keep every read behind every earlier write. Without
    this a read overtakes the write of the same slot (pipeline plant 4).

Event queue and new-flow unit
-----------------------------

19. The event queue carries, in match order: every miss, every handover, the
    end status of every frame whose lookup missed or was handed over, the
    visibility event of every insert and permitted reclassification, and each
    lane's epoch event. It is the only path from the match loop to the
    pending table.
20. A pending entry leaves the search when the new-flow unit takes its
    visibility event, never at the fingerprint write. A miss decided before
    the write is ahead of the event and attaches to the entry (message plant
    6).
21. An insert, or a permitted reclassification, holds its slot with
    LOCK_INSERT from its grant until the walk has answered every frame of the
    entry. A lookup of that key that meets the lock is handed over as a miss
    to the entry and attached at the tail of its list, and gets the insert's
    verdict (message and pipeline plant 7).
22. The match loop counts the handovers it decides for each entry, and the
    new-flow unit the ones it takes. LOCK_INSERT is released only when the
    list is empty and both counts agree, so a handover that is still in M3,
    the event queue or the first stage of the new-flow unit is never left
    without its entry (message plant 12). Keeping the entry and answering
    such a late handover when it arrives is not enough, because LOCK_INSERT
    is then gone and the lane's next frame of the flow hits and is answered
    first (message plant 13).
23. An end status for a frame that is no longer attached, because the walk
    has answered it, is dropped by the new-flow unit.
24. A deny record met from the other side is handed over as a miss that
    replaces the record, also while the insert that wrote it still holds
    LOCK_INSERT. The permitted reclassification waits for a free slot lock,
    rewrites the record in its slot and becomes visible in that step, with a
    visibility event like an insert (message plant 11).
25. A lookup that meets a hold is decided from the in-flight image at once
    (rule 3), so a lane's decision never waits on another lane's end status
    (message plant 8).

Pipeline order
--------------

26. The front grants at most one operation in two cycles, so the M1 search of
    an operation sees the table written at the end of the previous
    operation's M2 (pipeline plant 5).
27. Every port B write must reach the compare of each operation whose M2
    comes after it. Only M3 drives port B, and the next operation's M1 merges
    both writes of the M3 register, the second of which is driven in the
    cycle of that operation's M2. A write that is not merged is missed, and
    the operation's miss then reaches the event queue behind the visibility
    event (pipeline plant 6).
28. The record path writes the in-flight table only in cycles in which no
    operation is at M2, and its write is forwarded into the M2 of the
    operation that was at M1 in that cycle.
29. A lane's end status is granted only after its lookup is decided. The
    front keeps a lane's lookups in link order and its end statuses in link
    order (pipeline plant 9).
30. N2 adds the entry that N2 created in the previous cycle to the result of
    the search, because N1 searched before that entry was written (pipeline
    plant 8).
31. The front grants an operation only while the event queue has room for an
    event from every operation between the filter read and M3 and from every
    compare job. The new-flow unit never stalls the queue on the maintenance
    register.

Takeover
--------

32. The sram_clk takeover empties the event queue and the maintenance queue,
    answers every undecided lookup, queued miss and attached frame with
    V_DROP_RST, frees every pending and in-flight entry and zeroes the
    per-port counts before the filter clear. An insert request left in the
    maintenance queue would otherwise be granted for an entry that a new
    flow has taken (message plant 10).

Two lookups per lane
--------------------

33. A lane has two verdict places, one per undecided lookup. A hit or deny
    verdict goes into the lookup's place. When the lane's two lookups have
    the same bucket_1 and fp, the newer place is delivered only after the
    older lookup is decided and its place has been delivered or freed
    (message plant 16). A newer place of another pair is delivered as soon as
    it holds a verdict. A place must compare the pair of its own lookup, not
    that of the lookup it held before, or two frames of one flow pass each
    other (message plant 20).
34. While the lane's older lookup is undecided, the newer lookup goes round
    instead of a decision that sends no verdict of its own (a miss, a miss
    with replace or a handover). Otherwise the newer frame can attach or be
    handed over ahead of the older frame of the same flow and be released
    first (message plant 14, review row 38).
35. A lookup whose slot is held by a frame of its own lane goes round, and a
    newer lookup takes no hold while the lane's older lookup is undecided (its
    state change goes round, and a waiting state change is not applied
    either). The first half keeps a lookup behind its lane's RST (message
    plant 15, review row 46). Without the second half, a newer frame's hold
    sends the older lookup round for ever, and the older frame's end status,
    which the newer end status must follow, is never granted (message plant
    19, deadlock).
36. While an older frame of the lane is an RST with the same bucket_1 and fp
    whose lookup is undecided or whose state change waits behind a lock, the
    newer lookup goes round. Otherwise the newer frame hits the flow that the
    older RST then deletes, which in arrival order is a miss (message plant
    17, and plant 21, which compares with the pair of the RST descriptor's
    previous frame). A newer lookup of another pair is decided at once,
    because the RST cannot delete its flow. The pipelined engine also sends
    every newer lookup of the lane round while the RST is undecided
    (rst_wait). That only adds passes of port 0's newer lookup, which the
    model's strays already allow.
37. A verdict decided while an older lookup of the lane with the same
    bucket_1 and fp was undecided also waits for the older frame's verdict,
    when the older lookup is then decided as a miss. Otherwise a newer hit is
    delivered while the older frame of the same flow waits for its insert,
    which happens when another lane's RST or an age check deletes the flow
    between the two decisions (message plant 18). The wait happens only after
    a false positive or a busy image of the older lookup, followed by a miss.
    A verdict of another pair is not held back, because an older first frame
    gets its verdict only after classification, and an established frame
    behind it would miss the 2 µs budget.

Record path and match loop
--------------------------

38. A lookup whose candidate has an in-flight entry is decided by the record
    path from the entry's image through a compare job, which waits until the
    image is known. A different key excludes the candidate and the lookup
    goes round. Under LOCK_INSERT the lookup is handed over. Under any other
    lock, on an entry marked cleared (rule 39) or with two writes queued, the
    verdict is given and the update goes round. Otherwise the update is
    applied to the image and its write queued (pipeline plant 13 applies it
    under a move lock, and the moved record loses it). This replaces the
    decision from the image at M2 of rule 3 in the pipelined engine.
39. A move commit and an age commit mark the entry of the slot they clear at
    their M2, and the mark stays until the entry leaves. A compare job made
    before the commit can reach the record path after the commit has
    released its locks. Without the mark it applies the update to the
    cleared source, and the moved record at the destination loses it
    (pipeline plant 11).
40. An in-flight entry leaves only when it has no lock, write or user, and
    no M1 search or M2 that uses its results names it. Otherwise M2 makes a
    compare job for an entry that has left (pipeline plant 10, review row
    36).
41. The pending table is searched by (i1, fp). A miss that matches an entry
    with another key gets V_DROP_CAP in N3 and is counted as
    PENDING_COLLIDE. An entry of its own would give two entries that N1
    finds by one (i1, fp) (pipeline plant 12).
42. A release frees its pending entry at once and takes the list's tail at
    the end of the second cycle after it, so a miss that found the entry in
    N1 before the release is in the list before the tail is taken. The entry
    is not created again before then. An insert's LOCK_INSERT is released
    only after the tail has been taken, the list is empty and no handover is
    on its way (rule 22).

Faults found in the plan
========================

The models found these faults in the plan as reviewed. The rules above fix
them, and each has a planted variant that shows the fault and a testbench
case.

.. list-table::
   :header-rows: 1
   :widths: 55 10 20 15

   * - Fault
     - Rule
     - Planted variant
     - Case
   * - A lane's end status or later lookup is granted before an earlier
       lookup of the lane that goes round again. The end status is lost, or a
       frame of the flow leaves ahead of an older one.
     - 2
     - messages-plant5
     - 5, 10
   * - A waiting RST meets a flow that was deleted and inserted again, and
       deletes it.
     - 5
     - messages-plant4
     - 4
   * - A read passes a grouped write of its slot and returns the old record.
     - 18
     - pipeline-plant4
     - 9
   * - A handover decided while the walk answers the last attached frame
       reaches the new-flow unit after the insert's LOCK_INSERT has been
       released. Its entry is gone, or, if kept, the lane's next frame of the
       flow hits and is answered before it.
     - 22
     - messages-plant12, messages-plant13
     - 19
   * - A port B write in the cycle an operation is at M2 is missed by its
       compare, and the miss is queued behind the visibility event.
     - 27
     - pipeline-plant6
     - 11

The pipelined engine's design (the flow engine document, section Pipelined
engine) was then brought into both models. They found four faults in it,
which rules 35 to 37 and 39 fix and which the design now follows:

.. list-table::
   :header-rows: 1
   :widths: 55 10 20 15

   * - Fault
     - Rule
     - Planted variant
     - Case
   * - A lane's newer lookup takes a hold while its older lookup goes round.
       The older lookup then meets a hold of its own lane and goes round for
       ever, and neither end status can be granted.
     - 35
     - messages-plant19
     - 26
   * - A lane's newer lookup hits while its older frame, an RST, is
       undecided or waits behind another lane's hold. The RST then deletes
       the flow, and the newer frame has been forwarded on a flow that its
       arrival order had deleted.
     - 36
     - messages-plant17
     - 24
   * - A newer hit waits in its place for the older lookup, which then
       misses because another lane's RST deleted the flow in between. The
       older frame's place is freed by the miss, and the newer frame of the
       same flow is forwarded while the older one waits for its insert.
     - 37
     - messages-plant18
     - 25
   * - A compare job on a move's source reaches the record path after the
       commit's M2 has released the locks. It applies its update to the
       source, and the record copied to the destination loses it.
     - 39
     - pipeline-plant11
     - 27

Rule 4 at first let a state change that had to wait be passed by a later
state event of its flow, which contradicts the specification's match order.
The rule now keeps waiting changes in the order in which they were decided.
The pipelined engine follows it through its hold queue. The one-cycle engine
keeps the order within a lane only (design review row 67):

.. list-table::
   :header-rows: 1
   :widths: 55 10 20 15

   * - Fault
     - Rule
     - Planted variant
     - Case
   * - A state change waits behind a hold or an older undecided lookup of its
       lane. A later RST of the flow from the partner port finds the slot
       free, takes the hold and deletes the flow, which cancels the waiting
       change, so the flow is exported without it.
     - 4
     - messages-plant23
     - 31

Rules 7 and 17 were settled while the first message model was written, since
the plan does not say when an abandoned entry is freed or what becomes of a
good end status removed by an epoch change. Rules 22, 23, 27 and 28 fill in
what the plan leaves open for the pipelined engine.

Two rules of the design turned out to need no planted fault of their own in
the pipeline model. The order of a move commit's two port B writes no longer
matters to lookups, because every reader merges both writes (pipeline plant
2 finds no error). Merging the second write into M1 (rule 27) only saves a
pass, because a lookup that misses it makes a compare job on the source,
whose cleared mark sends it round (rule 39). Plant 6 therefore removes the
whole merge.

The limit of rules 33, 36 and 37 to one bucket_1 and fp has two planted
variants, which the flows run catches. In both, a verdict place (plant 20) or
the RST (plant 21) compares the pair of the frame that its descriptor held
before. Dropping the compare, so that every newer lookup counts as another
flow, is the fault of plants 16 and 17, which take the rules out for every
lookup. The reverse, the rules for every newer lookup of the lane as before
the limit (plant 22), finds no error in the passing run. It only holds
lookups and verdicts back for longer, and the model has no time, so the
latency that the limit removes is seen only by the engine cases
rst-blocks-lane and miss-holds-hit. Plant 22 runs as a correct configuration.

A TCP SYN-ACK from the answering side that arrives while its flow is still
pending gets V_DROP_NOSTATE (rule 6), as the specification states, and is
recovered only by retransmission. The models do not change this.

What the models leave out
=========================

- Time. last_seen, the timeouts and the tick are not modelled. Any flow may
  age out at any time, which covers every timing of an age check but does not
  check the expiry arithmetic.
- The FIN states. The message model has NEW and EST only. FIN events take the
  same hold and wait path as the NEW to EST event.
- Whether a lookup is a state event can depend on an earlier change of its
  flow. A FIN from the opener that meets the answerer's NEW to EST change
  while that change holds the slot is no event, as the specification's State
  events rule gives, and moves the flow to FIN_OPENER once the change is
  written (top-level case cadence_fin_meets_answer). The model has NEW and
  EST only, so no event depends on an earlier change and it does not check
  this.
- The lane half of rule 4 (a change waits for an earlier waiting change of
  its own lane on another slot) is in the model, but no run reaches it,
  because no run has two flows with state events on one lane.
- An age check does not wait for the state changes waiting on its slot, and
  its delete cancels them (rule 5). The model has no time, so an expiry
  judged on a record without those changes is not checked.
- Caps. PENDING_SHARE, UNEST_CAP and the size of the attachment table are not
  modelled, and no grant waits for room. A miss that finds the model's own
  pending table full answers V_DROP_CAP. The unestablished count itself is
  checked in the message model, and the takeover run checks that it is zero
  after the flush.
- Insert failure. Neither table fills, so the failure path is not reached.
- The path search. Moves are planned at random, one at a time and one deep,
  which covers every move a search can plan but not a chain of moves.
- Epoch width. A lane's epoch changes at most once per run in the message
  model, and not at all in its keys run or in the pipeline model. The wrap of
  the 2-bit epoch is not checked.
- The takeover runs only in the message model, once per run and with one key.
  The filter clear, the flush of the SRAM FIFOs and the export FIFO are not
  modelled.
- The egress order rule of the lanes (an established frame waits for older
  released frames of its hash). The models check the order in which verdicts
  are given.
- In the message model, the lanes, maintenance, takeover and order runs
  have one key, and the keys run has no epoch change, moves, aging or
  overlap. The queue holds two events and a list three frames. Two
  undecided lookups of a lane, and a lookup that passes the earlier frame's
  end status, occur only in the order, flows, passing and collide runs, which
  have no epoch change, moves, aging or takeover. Only port 0 has more than
  one descriptor, and only its lookups go round without a cause.
- The second key of the flows, passing and collide runs is established for
  the whole run and is never missed, inserted or deleted, and port 1 sends
  only key 0. A miss that finds the other key of its pair pending
  (PENDING_COLLIDE) is therefore reached by no message run, and is checked in
  the pipeline model only (rule 41). The passing run holds three frames only
  as keys 0, 0, 1 or 0, 1, 0 or 1, 0, 0 or 1, 1, 0 in arrival order, and port
  1 sends no SYN there. Larger forms of these runs took longer than five
  minutes (see the model run record).
- In the pipeline model, state-event holds, bad end statuses, deny verdicts,
  classification, abandoned entries, epochs and the takeover. The moves and
  aging runs take every attached frame as ended good, so they have no end
  status requests, and the new-flow unit takes an event in every cycle. The
  lookups and stalls runs have one frame per lane and lane 1 sends one key,
  the lookups run has no stalls of the new-flow unit and the stalls run no
  end statuses, and the order run has one lane. A lane has one undecided
  lookup, and its lookup keeps its place until its update is done, which is
  stricter than rule 2 requires. Rules 33 to 37 are checked in the message
  model only.
- Moves and age checks are not combined in one pipeline run, and neither is
  combined with two lanes.
- The pick parity of the design is not modelled. Grants are at least two
  cycles apart, and an entry may leave in any cycle in which no M1 search or
  M2 names it, which allows more than the design's rule of leaving only at
  the end of an M2-parity cycle.
- The compare queue order. A compare job is decided in the first cycle
  without an M2 in which its entry's image is known, not behind older records
  and jobs, and the record path may decide a record and a job in one cycle.
- A compare job that the M2 of its R2 cycle wrote is answered from permit and
  opener alone in the design. The pipeline model decides every job from the
  entry as it is in its own cycle, and no M2 of the model changes an entry
  in a way that a stale copy could hide (the end status and epoch writes of
  M2 belong to holds, which are not modelled). The rule is not checked.
- The release tail is taken two cycles after the release (rule 42), but the
  only release in the pipeline model is a visibility event, after which no
  miss of the key can find the entry in N1. A copy of the model whose
  releases take the tail at once found no error in the lookups, stalls and
  order runs (see the model run record). Abandons, denied reclassifications,
  the cap and failed inserts, whose releases the rule is for, are outside
  the pipeline model.
- The forwarding of rule 28 is modelled by letting M2 read the entry as it
  is. No planted variant removes it, because without it a lookup only goes
  round once more in this model.
- Starvation. Arbitration is free, and the engine drains property asks only
  that some order of grants empties the engine.
- The bad-end rule. The reference is updated in the same step as the record,
  so a state change written for a frame that ended bad is not detected.
- Starvation of frames behind an entry whose attached frames all ended bad is
  not detected either, since a later good frame of the flow can always
  resolve the entry.

Running
=======

make -f murphi/model.mk model (or make model from the top) builds every run in
build/murphi, with rumur, gcc -O2 -mcx16, two verifier threads and a limit of
300 seconds per run. A correct configuration passes when rumur finds no
error. A planted variant passes when rumur stops with the expected
counterexample. Any other result, including a missing rumur, a crash or a run
past the limit, fails the target. The planted fault is chosen by the constant
PLANT, and the configuration by DEPTH0, KEYS, MAINTENANCE, EPOCHS, TAKEOVER,
STRAYS, OVERLAP, KEYS1, PAIR1, KEY1_PRESENT and SYN1 (message model) or
LANES, KEYS1, RING0, MOVES, AGING, STALLS and ENDS (pipeline model). A planted
variant whose fault is equivalent is run as a correct configuration, so the
target fails if it ever starts to find an error.

====================  ========  =============  ==================================================================  ===============================================================
Run                   Model     Configuration  Planted fault                                                       Expected result
====================  ========  =============  ==================================================================  ===============================================================
messages-lanes        message   lanes          none                                                                no error
messages-maintenance  message   maintenance    none                                                                no error
messages-takeover     message   takeover       none                                                                no error
messages-keys         message   keys           none                                                                no error
messages-order        message   order          none                                                                no error
messages-flows        message   flows          none                                                                no error
messages-passing      message   passing        none                                                                no error
messages-collide      message   collide        none                                                                no error
messages-plant1       message   maintenance    move clears the source before it sets the destination               lookup misses a live flow
messages-plant2       message   maintenance    move skips its re-check                                             deleted flow present in the table
messages-plant3       message   lanes          epoch change keeps holds                                            hold without a live request
messages-plant4       message   maintenance    delete leaves waiting state changes                                 waiting state change lost its record
messages-plant5       message   lanes          end status passes its own undecided lookup                          end status lost
messages-plant6       message   lanes          entry leaves the search at the fingerprint write                    pending entry for a present flow
messages-plant7       message   lanes          insert frees LOCK_INSERT at the fingerprint write                   forward verdict passes an older frame of its flow
messages-plant8       message   lanes          lookup that meets a hold stays undecided                            lookup waits for a frame of another port
messages-plant9       message   lanes          epoch change sends no epoch event                                   attachment outlives its lane epoch
messages-plant10      message   takeover       takeover leaves the maintenance queue                               insert granted for an entry that did not request it
messages-plant11      message   lanes          deny record from the other side handed over as an ordinary miss     pending entry for a present flow
messages-plant12      message   lanes          release ends with a handover still queued                           handover finds no releasing entry
messages-plant13      message   lanes          as 12, the late handover answered when it arrives                   forward verdict passes an older frame of its flow
messages-plant14      message   order          newer lookup misses or is handed over while the older is undecided  forward verdict passes an older frame of its flow
messages-plant15      message   order          lookup decided from the image under its own lane's hold             newer frame hits a flow that an older frame of its lane deletes
messages-plant16      message   order          newer place delivered while the older lookup is undecided           forward verdict passes an older frame of its flow
messages-plant17      message   order          newer lookup decided while the older RST is undecided or waits      newer frame hits a flow that an older frame of its lane deletes
messages-plant18      message   order          verdict decided ahead is delivered when the older lookup misses     forward verdict passes an older frame of its flow
messages-plant19      message   order          newer lookup takes a hold while the older is undecided              deadlock
messages-plant20      message   flows          verdict places compare the pairs of the previous frames             forward verdict passes an older frame of its flow
messages-plant21      message   flows          RST compared with the pair of its descriptor's previous frame       newer frame hits a flow that an older frame of its lane deletes
messages-plant22      message   passing        rules 33, 36 and 37 for every newer lookup of the lane              no error (equivalent, see above)
messages-plant23      message   lanes          state change does not wait for earlier waiting changes              state event passes an earlier waiting change of its flow
pipeline-lookups      pipeline  lookups        none                                                                no error
pipeline-stalls       pipeline  stalls         none                                                                no error
pipeline-order        pipeline  order          none                                                                no error
pipeline-moves        pipeline  moves          none                                                                no error
pipeline-aging        pipeline  aging          none                                                                no error
pipeline-plant1       pipeline  moves          an operation going round again keeps its old filter image           lookup misses a live flow
pipeline-plant2       pipeline  moves          move commit clears the source before it sets the destination        no error (equivalent, see above)
pipeline-plant3       pipeline  lookups        filter read and M1 merge no writes                                  lookup misses a live flow
pipeline-plant4       pipeline  lookups        entry leaves with a write still queued                              sram read passes a queued write of its slot
pipeline-plant5       pipeline  lookups        front grants in consecutive cycles                                  lookup misses a live flow
pipeline-plant6       pipeline  lookups        M1 merges no port B write of the operation in M3                    lookup misses a live flow
pipeline-plant7       pipeline  order          insert frees LOCK_INSERT at the fingerprint write                   forward verdict passes an older frame of its flow
pipeline-plant8       pipeline  stalls         no bypass of the entry created in the previous cycle                two pending entries with one bucket and fingerprint
pipeline-plant9       pipeline  order          end status granted before its lookup is decided                     end status lost
pipeline-plant10      pipeline  lookups        entry leaves once empty, also while an M1 result names it           compare job names an entry that has left
pipeline-plant11      pipeline  moves          commit releases its locks and marks no entry cleared                record differs from the reference
pipeline-plant12      pipeline  lookups        colliding miss creates an entry of its own                          two pending entries with one bucket and fingerprint
pipeline-plant13      pipeline  moves          compare job applies its update under a move lock                    record differs from the reference
====================  ========  =============  ==================================================================  ===============================================================

The counterexamples are written up as directed cases in
tests/cases/protocol_counterexamples.md, and the run times in
runs/model-murphi.md.

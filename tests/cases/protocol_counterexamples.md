# Protocol counterexamples as directed cases

Each case below is a counterexample of the Murphi models (make model), cut down to what the engine testbench must drive. The planted variant named with each case gives the counterexample on the faulty rule. The correct engine must give the expected outcome.

Common setup for every case: pair 0, port 0 inside (side 0) and port 1 outside (side 1), zone pair permit unless stated, TICK_DIV small enough that the aging sweep can be triggered on demand. F is a TCP flow and G a UDP flow between the same two hosts. Where a case needs F and G to share a fingerprint and a bucket pair, choose them with the model's FlowHash for the seed in use (a search of a few times 10^8 keys is enough for a full 26-bit match). "Busy" means the slot is in the in-flight table. A step that names a window must be placed by the testbench from the engine's grant and match timing.

1. **Lookup during a move** (messages-plant1, design review finding 1; property: lookup misses a live flow)
   - Start: F inserted and established at slot s. Its alternate bucket has a free position d at the same position as s, so both fingerprint writes fall in the same 12 blocks.
   - Maintenance: insert a flow X whose two buckets are full so that the path search moves F from s to d.
   - Port 0: lookups of F (ACK frames, ended good) on every grant the testbench can get, so that one reaches the match stage in each cycle between the move's lock and its release.
   - Expected: every lookup of F gets V_FWD_HIT, none misses, no pending entry is made for F, HITS counts each lookup once, and afterwards F is found at d only. With the source cleared first, a lookup in the gap misses and F is inserted a second time.

2. **Age delete racing a planned move** (messages-plant2, design review finding 2; property: deleted flow present in the table)
   - Start: F inserted by a SYN from port 0 that ended good, with a deny or permit verdict, at slot s. The other slot of its bucket pair is free.
   - Maintenance: the path search of another insert plans the move of F from s to d. Before the move takes its locks, the aging sweep locks s and finds F expired (TIMEOUT_UNEST of 1 tick, or an RST frame of F from port 0 that ends good).
   - Expected: F is deleted and exported once, the move's re-check finds s clear and abandons the path, d stays clear, and a later SYN of F misses and makes a new pending entry. Without the re-check the move copies the dead record of s to d and F is back in the table.

3. **Lane epoch change while a slot is held** (messages-plant3; property: hold without a live request)
   - Start: F inserted by a SYN from port 1 that ended good (opener side 1, state NEW).
   - Port 0: an ACK of F. Its lookup hits and is a state event (NEW to EST from the answerer), so it holds F's slot. Before the frame ends, disable port 0 (lane reset, new epoch).
   - Port 1: after the epoch change, an ACK of F, and then an RST of F that ends good.
   - Expected: no verdict of the old epoch reaches lane 0, F stays in NEW, the hold is released at the epoch change, the later RST deletes F, and the engine drains (no slot stays in the in-flight table). If the hold is kept, the RST waits for ever and F's slot is never free again.

4. **Waiting RST and a deleted flow** (messages-plant4; property: waiting state change lost its record)
   - Start: F inserted and established at slot s.
   - Maintenance: an age check locks s and finds F expired.
   - Port 0: an RST of F whose lookup reaches the match stage while the age check holds s. It gets V_FWD_HIT from the image and its delete waits.
   - Then, before the RST's state change goes round again: the age check deletes F, and a SYN of F from port 1 that ends good inserts F again (at s or at the other slot).
   - Expected: the RST frame ends good, F is exported once (aged), and the new F stays in the table in state NEW with opener side 1. The waiting delete is cancelled when s is cleared. If it were kept, it would delete the new flow.

5. **Lane requests passing an undecided lookup** (messages-plant5; property: forward verdict passes an older frame of its flow)
   - Start: F established at slot s. A flow G with the same fingerprint and bucket pair sits at a lower position than F, so F's lookups read G's record first and go round again.
   - Port 0: frame A (ACK of F, 64 bytes) and right behind it frame B (ACK of F). Keep A's lookup going round (for example by holding G's slot busy with an age check of G) while B's lookup and A's end status reach the engine.
   - Expected: B's lookup and A's end status are not granted until A's lookup is decided. A gets V_FWD_HIT before B, and A leaves port 1 before B.

6. **Retry with an old filter image** (pipeline-plant1, design review finding 3; properties: lookup owns a slot whose fingerprint is clear, lookup misses a live flow)
   - Start: F and G share fingerprint and bucket pair. G at slot s1, F at slot s2, where s1 comes first in the lookup's read order.
   - Port 0: a lookup of F. It reads s1, finds G, excludes s1 and goes round again.
   - (a) While it goes round, age out the entry it will read next: the aging sweep deletes F from s2 (found case). Expected: the retried lookup misses (F is gone) and follows the miss rules. It never reads s2.
   - (b) While it goes round, move F from s2 to a free slot s3 of the other bucket (review case). Expected: the retried lookup reads s3, gets V_FWD_HIT, and its state change is in the record at s3. The dead record at s2 is never read and no second F is inserted.

7. **Move fingerprint order at the cycle** (pipeline-plant2 of the first pipeline model; property: lookup misses a live flow. In the pipelined engine both writes are merged into the next M1 and the order no longer matters, so the plant finds no error there. The case stays for the engine as built.)
   - Start: G inserted at slot 0 of its primary bucket, slot 2 of the alternate bucket free.
   - Maintenance: move G from slot 0 to slot 2.
   - Port 0: a lookup of G whose match stage falls in the cycle after the first of the move's two fingerprint writes.
   - Expected: V_FWD_HIT. The destination is set before the source is cleared, so the lookup sees G in slot 0, slot 2 or both, and never in neither.

8. **Insert visible during a filter read** (pipeline-plant3; property: lookup misses a live flow)
   - Start: F pending, with a lookup from port 0 and one from port 1 attached, one of them ended good.
   - Port 0: another lookup of F whose filter read is in flight when the insert sets F's fingerprint (fingerprint write between the read's address cycle and its match stage).
   - Expected: the lookup sees the forwarded fingerprint and gets V_FWD_HIT, after the attached frames' V_FWD_NEW. No second pending entry is made for F. Without forwarding it sees neither the fingerprint nor the pending entry (freed in the same cycle) and F is inserted twice.

9. **Read behind a grouped write** (pipeline-plant4; property: sram read passes a queued write of its slot)
   - Start: G inserted at slot s, its record write still queued in the SRAM controller (stall the controller's write group, for example by keeping reads queued ahead of it).
   - Port 0 and port 1: lookups of G right after its fingerprint becomes visible.
   - Expected: both get V_FWD_HIT from the in-flight image, no SRAM read of s returns data older than the queued write, and a later lookup reads the record with both updates. If s left the in-flight table when the write was queued, a read could pass the write and return the slot's old contents.

The cases below come from the models after the engine was split into the front, the match loop (stages M1, M2 and M3), the record path and the new-flow unit, joined by the event queue and the maintenance queue. "The walk" is the new-flow unit's release of an entry's attached frames, one a cycle.

10. **End status ahead of its own lookup** (messages-plant5 and pipeline-plant9, design review finding 15; property: end status lost)
    - Start: G inserted, F and G sharing fingerprint and bucket pair, with G at the position F's lookup reads first.
    - Port 0: a 64-byte SYN of F that ends good. Its lookup reads G's record, is excluded and goes round through the replay queue, while the frame's end status is already waiting in the lane link.
    - Expected: the end status is not granted until the lookup has been decided as a miss. It reaches the new-flow unit behind the miss and is counted on the attachment, the insert of F starts, and the pending count of port 0 returns to zero. If the end status passes the miss, the new-flow unit drops it because nothing is attached yet, and the entry waits for ever for a good end.

11. **Miss decided just before the visibility event** (messages-plant6 and pipeline-plant6; properties: pending entry for a present flow, forward verdict passes an older frame of its flow, lookup misses a live flow)
    - Start: F pending, opened by a SYN from port 0 that ended good, classified and granted as an insert.
    - Port 1: a SYN of F whose match falls in the cycles just before the insert's fingerprint write on port B, so that its miss is still in M3 or in the event queue when the write happens. Repeat with port 1's M1 in the cycle of the write itself (the insert in M3).
    - Expected: port 1's frame attaches to F's entry and gets the insert's verdict after port 0's frame. No second pending entry is made for F and F is inserted once. A lookup whose M1 is in the cycle of the write merges it, so a match never decides from a compare that misses the write (pipeline-plant6 removes the merge and the lookup misses the live flow). If the entry leaves the search at the write rather than when the new-flow unit takes the visibility event, the queued miss opens a second entry for a flow that is present.

12. **Later frame behind the released frames** (messages-plant7 and pipeline-plant7, design review finding 18; property: forward verdict passes an older frame of its flow)
    - Start: an empty table.
    - Port 0: SYN F1 of a new flow F, ended good, then F2 of F right behind it. Attach frames of F from port 1 as well, so that the walk takes several cycles.
    - Let the insert of F become visible before F2's lookup reaches the match loop, and place F2's match in every cycle from the fingerprint write to the end of the walk.
    - Expected: F2 is handed over as a miss, attaches at the tail of F's list and gets V_FWD_NEW after F1. F's in-flight entry stays until the walk has answered F2. A frame of F matched after that gets V_FWD_HIT. If the insert frees its in-flight entry at the fingerprint write, F2 hits and is answered before F1.

13. **Lookup behind a hold of the other side** (messages-plant8, design review finding 14; property: lookup waits for a frame of another port)
    - Start: F inserted by a SYN from port 0 (opener side 0, state NEW).
    - Port 1: a long frame of F that is the answerer's first, so it holds F's slot until its end status.
    - Port 0: a frame of F while the hold is in place.
    - Expected: port 0's frame gets V_FWD_HIT from the in-flight image when it reaches M2, and only a state change of its own would wait behind the hold. Lane 0's next request is granted at once.

14. **Epoch change with an attached frame** (messages-plant9, design review finding 16; property: attachment outlives its lane epoch)
    - Start: an empty table.
    - Port 0: a SYN of F whose lookup misses. Disable port 0 before the frame ends.
    - Expected: the epoch event follows the miss through the event queue and the new-flow unit removes the attachment. Once classified, the entry is abandoned, no verdict reaches lane 0's new epoch and the pending count of port 0 returns to zero. A SYN of F from port 0 after the port is enabled again opens a new entry.

15. **Takeover with an insert in the maintenance queue** (messages-plant10, design review finding 17; property: insert granted for an entry that did not request it)
    - Start: a SYN of F from port 0 ended good and classified, its insert waiting in the maintenance queue (keep the front busy with lookups, or the maintenance slot with the path search of another insert).
    - Reset sram_clk alone. In the first cycle after the filter clear, send a SYN of a new flow W from port 1 so that it takes the pending entry F had.
    - Expected: F's frame gets V_DROP_RST, F's insert is never granted, W waits for its own classification and gets its own verdict, and every per-port count starts from zero after the clear.

16. **Deny record met from the other side** (messages-plant11; property: pending entry for a present flow)
    - Start: F inserted with a deny record by a SYN from port 0 (zone pair 0 to 1 denied).
    - Port 1: a SYN of F (zone pair 1 to 0 permitted) that ends good.
    - Expected: port 1's lookup is handed over as a miss that replaces the record. After the classifier permits it, the record becomes a permit record with opener side 1 in the same slot, port 1's frame gets V_FWD_NEW, and F is in the table once. Frames of F from port 0 before the replace get V_DROP_DENY.

17. **Grants in consecutive cycles** (pipeline-plant5; properties: two in-flight entries for one slot, lookup misses a live flow)
    - Start: F inserted, its slot free of in-flight entries.
    - Ports 0 and 1: a lookup of F each, both waiting at the front.
    - Expected: the front grants them two cycles apart, so the second lookup's M1 search sees the first one's read lock and makes a compare job. Granted one cycle apart, both would lock the slot and read it, and a lookup right behind an insert would miss its fingerprint write.

18. **Two first frames in consecutive queue places** (pipeline-plant8; property: two pending entries with one bucket and fingerprint)
    - Start: an empty table, and events queued ahead (for example a visibility event of another flow) so that the event queue is not empty.
    - Ports 0 and 1: a SYN of a new flow F each, matched two cycles apart, so that their misses reach the new-flow unit in consecutive cycles.
    - Expected: the second miss finds the entry the first created through the bypass of the last entry created, and both frames are attached to one entry. The pending count of the opener port rises by one.

19. **Handover behind the end of the walk** (messages-plant12 and messages-plant13; properties: handover finds no releasing entry, forward verdict passes an older frame of its flow)
    - Start: F pending with one frame from port 1 attached, ended good, its insert granted.
    - Port 0: SYN F1 of F whose lookup meets F's LOCK_INSERT just after the fingerprint write, so that it is handed over, then F2 of F right behind it.
    - Hold the new-flow unit back (a burst of events ahead in the event queue) so that the walk answers port 1's frame and empties the list while F1's handover is still in the queue.
    - Expected: LOCK_INSERT stays until F1's handover has been taken and answered with V_FWD_NEW. F2 meets the lock, is handed over as well and is answered after F1, or it hits after the lock is gone and after F1's verdict. The handover never finds its entry freed or taken by another flow.

20. **Pending table full** (messages-keys, before the model answered V_DROP_CAP for a full table; error: no free pending entry)
    - Start: F inserted with a deny record by a SYN from port 1 (zone pair 1 to 0 denied), its frames still being released, so that F's slot holds LOCK_INSERT.
    - Port 0: a SYN of F, which opens a replacing entry, and then a first frame of another flow G. Lower PENDING_SHARE so that G finds no entry.
    - Expected: G's frame gets V_DROP_CAP and is counted, no entry is taken from F, the replace of F waits for the lock and then completes, and a later frame of G opens an entry once one is free.

The cases below come from the models after they were brought to the design of the pipelined engine: two undecided lookups per lane with two verdict places, compare jobs in the record path, the pending search by (i1, fp), the three new-flow stages and port B driven only from M3. "Older" and "newer" name the two frames of one lane in arrival order. A lookup "goes round" after a false positive, which the testbench forces with a flow G that shares F's fingerprint and bucket pair and sits at the position F's lookup reads first.

21. **Newer frame attached ahead of the older one** (messages-plant14, review row 38; property: forward verdict passes an older frame of its flow)
    - Start: F not in the table. G as above.
    - Port 0: older frame A (SYN of F) whose lookup meets G first and goes round, and newer frame B (SYN of F) right behind it, whose lookup misses while A is undecided.
    - Repeat with F inserted and its frames still being released, so that B's lookup meets LOCK_INSERT and would be handed over.
    - Expected: B goes round instead of taking the miss or the handover. A is attached (or handed over) first, and A's V_FWD_NEW reaches lane 0 before B's. Decided at once, B would be attached ahead of A and released first.

22. **Newer lookup under the own lane's RST hold** (messages-plant15, review row 46; property: newer frame hits a flow that an older frame of its lane deletes)
    - Start: F inserted and permitted, opener port 1, state NEW.
    - Port 0: older frame A, an RST of F. Its lookup hits and holds F's slot until its end status. Newer frame B, a SYN of F, whose lookup reaches M2 before A's end status.
    - A ends good.
    - Expected: B goes round while A holds the slot, A's end status is granted and deletes F, and B then misses and opens a new entry. Decided from the image, B would get V_FWD_HIT on a flow that A's RST removed before B arrived.

23. **Verdict places out of order** (messages-plant16; property: forward verdict passes an older frame of its flow)
    - Start: F inserted and established.
    - Port 0: older frame A (ACK of F) whose lookup goes round on G, and newer frame B (ACK of F) whose lookup hits while A is undecided.
    - Expected: B's V_FWD_HIT waits in its place until A is decided and A's verdict is delivered. A leaves port 1 before B.

24. **Newer hit ahead of the older RST** (messages-plant17; property: newer frame hits a flow that an older frame of its lane deletes)
    - Start: F inserted and permitted, opener port 1, state NEW.
    - Port 0: older frame A, an RST of F, whose lookup goes round on G. Repeat with A decided but its delete waiting behind a hold of port 1 (an ACK of F from port 1 that is the answerer's first frame and has not ended). Newer frame B, a SYN of F, right behind A.
    - A ends good.
    - Expected: B goes round while A's lookup is undecided or its delete waits (rst_open), and then misses and opens a new entry after A has deleted F. Without the rule B gets V_FWD_HIT and F is then deleted under it.

25. **Older miss behind a newer hit** (messages-plant18; property: forward verdict passes an older frame of its flow)
    - Start: F inserted and permitted.
    - Port 0: older frame A, a SYN of F, whose lookup goes round on G, and newer frame B, an ACK of F, whose lookup hits while A is undecided.
    - Port 1: an RST of F that ends good while A is still going round, so that F is deleted. A's next pass misses and opens a new entry for F.
    - Expected: B's verdict, decided ahead of A, waits until A's V_FWD_NEW (after F's classification and insert) or A's drop has been delivered. The lane waits for that long and no longer. If B's place were delivered when A's miss frees A's place, B would leave before A.

26. **Newer hold and an older lookup that goes round** (messages-plant19; error: deadlock)
    - Start: F inserted and permitted, opener port 1.
    - Port 0: older frame A, a SYN of F, whose lookup goes round on G, and newer frame B, an RST of F, whose lookup hits while A is undecided.
    - Expected: B takes no hold while A is undecided. Its delete goes round and is applied after A's end status, and A hits before it. If B held the slot, A would meet a hold of its own lane and go round for ever, A's end status could never be granted, and B's end status would wait behind it.

27. **Compare job behind a move commit** (pipeline-plant11; property: record differs from the reference)
    - Start: F inserted at slot 0, slot 2 of the alternate bucket free.
    - Maintenance: move F from slot 0 to slot 2. Port 0: a lookup of F (ACK, ended good) whose M2 falls while the move holds its locks, so it makes a compare job on slot 0. Delay the job in the compare queue (a read of another slot ahead of it) until after the commit's M2.
    - Expected: the job's RW finds slot 0's entry marked cleared, gives V_FWD_HIT and sends the refresh round, which lands on slot 2. After the move F's record at slot 2 holds that lookup's last_seen. Without the mark, the refresh is written to slot 0 and lost.

28. **In-flight entry leaving between M1 and M2** (pipeline-plant10, review row 36; error: compare job names an entry that has left)
    - Start: F inserted, its slot's in-flight entry holding one queued refresh write and nothing else.
    - Port 0: a lookup of F whose M1 finds the entry, with sram_port moving the write into the command FIFO in the cycle between that M1 and its M2, at both cycle parities.
    - Expected: the entry stays until the end of an M2 cycle that does not name it, the lookup's compare job finds it, and F gets V_FWD_HIT. The assertion that M2 never names an invalid entry holds.

29. **Colliding key in the pending table** (pipeline-plant12; property: two pending entries with one bucket and fingerprint)
    - Start: F pending (a SYN from port 1, not yet classified). G shares F's fingerprint and primary bucket and is not in the table.
    - Port 0: a SYN of G.
    - Expected: G's miss matches F's entry by (i1, fp), the keys differ in N3, G's frame gets V_DROP_CAP and PENDING_COLLIDE counts it once. F's entry and its frames are unchanged, and a SYN of G after F's insert opens an entry of its own.

30. **Compare job under a move lock** (pipeline-plant13; property: record differs from the reference)
    - Start: F inserted at slot 0, slot 2 of the alternate bucket free.
    - Maintenance: move F from slot 0 to slot 2. Port 0: a lookup of F (ACK, ended good) whose M2 falls after the move's M2, so that it makes a compare job on slot 0, and whose RW comes after the move's record has been copied to slot 2 but before the commit.
    - Expected: RW finds LOCK_MOVE, gives V_FWD_HIT and sends the refresh round, and the refresh lands on slot 2 after the commit. Applied to slot 0's image under the lock, the refresh is lost with the source.

31. **Waiting state change passed by the partner port** (messages-plant23; property: state event passes an earlier waiting change of its flow)
    - Start: F inserted by a SYN from port 0 and established (opener port 0, state EST).
    - Port 0: frame A, an RST of F. Its lookup hits and holds F's slot until its end status.
    - Port 1: a FIN of F, whose lookup meets A's hold. It gets V_FWD_HIT from the image and its change to FIN_ANSWER waits.
    - A ends bad, which frees the slot. Port 0 then sends frame B, an RST of F, whose lookup reaches the match stage before the FIN's change goes round again. B ends good.
    - Repeat without A, with the FIN waiting behind an older lookup of port 1 that goes round on G, and B decided while that lookup is still undecided.
    - Expected: B's delete waits until the FIN's change has been written, F is then deleted once and its export record carries FIN_ANSWER. If B took the hold at once, the FIN's change would be cancelled and F exported in EST.

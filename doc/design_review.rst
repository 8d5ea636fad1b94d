=============
Design review
=============

Findings
========

Each row is a fault shown by a concrete failing case, with the fix now in the
specification and the test or run that must show the fix works. A row stays
open until that test or run exists and passes. The status names the
tests of the top-level smoke run (make tb-smoke) and the models as of the
latest commit that changed this table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A move whose source and destination share a slot position needs two writes to the same 12 filter blocks. Clearing the source first lets a lookup miss the entry and insert it twice.
     - serious
     - Set the destination, clear the source in the next cycle, and keep both slots locked until the source is clear.
     - engine pipeline model; testbench case of a same-position move under lookups every cycle
     - covered: pipeline model passes; tb case move_same_position passes
   * - 2
     - A delete (aging or RST) locks the source before a planned move. The move then copies the dead record and sets its fingerprint, and the exported flow comes back.
     - serious
     - A move re-checks at the match stage that the source fingerprint is unchanged and the destination empty, else abandons the path.
     - message model, delete against move in both orders; directed testbench case
     - covered: message model passes; tb case delete_races_move passes; engine-test case delete-races-move passes (both orders)
   * - 3
     - A lookup retried after a false positive uses its old filter image while its flow moves, and updates a dead copy or misses and inserts a duplicate.
     - serious
     - Every retry re-enters at the filter read. An exclusion holds only while its slot is unwritten.
     - engine pipeline model; testbench case with two flows sharing bucket pair and fingerprint, one moved
     - open: pipeline model passes; engine-test case moved-retry passes; tb case shared_fingerprint is a known miss (lane falls behind at line rate, no wrong verdict)
   * - 4
     - At 500,000 deletes/s the export FIFO fills in about 1 ms, since the SPI drains about 31,000 records/s. Deletes would stall or waste SRAM reads.
     - serious
     - Export is best effort. Deletes never wait, the key read is skipped when full, and losses are counted.
     - testbench case deleting faster than the host drains, checking EXPORT_LOST and lookup rate
     - covered: tb case export_loss passes
   * - 5
     - Behind a 1,518-byte frame sent store-and-forward, a 64-byte established frame waits about 12.3 µs, far past 2 µs.
     - serious
     - Cut-through at 64 bytes for a known forward verdict. A bad end while sending gives TX_ER and an inverted FCS.
     - full-length run with mixed sizes reporting worst latency; testbench case of a bad FCS on a cut-through frame
     - partly: tb case cut_through_bad_fcs passes; full-length latency run not made
   * - 6
     - At line rate each held frame costs its egress a slot that is never won back, and 100 ppm against 100 ppm drift adds one frame in 5,000. Latency grows until the buffer fills.
     - serious
     - Established frames go first. Frames past the latency limit or the hold limit are dropped and counted. No-loss rate in the drift corner is 99.98 %.
     - full-length run at line rate with new flows and opposing drift, reporting worst latency and drops
     - open: full-length drift run not made; tb case stalls passes, every latency drop falling while a released frame holds the wire
   * - 7
     - The SRAM budget came to 92.8 of the 93.3 M cycles/s at 70 %, before the measured 1.1 to 1.4 moves per insert and the missing age checks and false positives.
     - serious
     - Budget recounted with every operation, grouped writes and no read for a miss. It is now derived in the specification.
     - model's moves per insert at 95 % load; full-length run reporting SRAM use
     - partly: model gives 1.11 moves per insert, budget 59.2 %; full-length run not made
   * - 8
     - PLL B unlocks with reads in flight. Lost records stall the in-order key compare, attached frames are never answered, and every port fills in about 80 µs.
     - serious
     - Take the reset over in core_clk. Stop arbitration, answer everything outstanding with V_DROP_RST, reset both FIFO halves together, clear the filter, resume.
     - testbench case resetting sram_clk alone in mid-traffic, with an access in the first cycle after
     - covered: tb case reset_sram passes in the smoke run
   * - 9
     - A bit error sets RST in a long frame and the flow is deleted before the FCS fails. A corrupt key inserts a junk flow. A 9,018-byte frame overruns the 2,048-word buffer.
     - serious
     - The table changes only for frames that end good. Events hold the slot until the end status, inserts wait for a good end, and frames are cut at 1,522 bytes.
     - testbench cases of RST, SYN and a new flow in bad-FCS frames, and a jumbo frame
     - covered: tb cases event_bad_fcs and event_jumbo pass
   * - 10
     - 535,000 SYNs/s on one port fill the table to 95 % in 0.12 s. Failing path searches then need 91 M port A reads/s, where lookups leave 51 M.
     - serious
     - Per-port cap on unestablished flows with their own timeout, round-robin classifier, path search only on free port A cycles.
     - testbench case flooding one port while the others keep their rate and still insert
     - covered: tb case new_flow_flood passes; engine-test case new-flow-flood passes with its check flood-latency (worst 86 cycles with the flood, limit 126)
   * - 11
     - Eight copies of the hash cost about 3,600 LUTs and leave about 680 LUTs per lane for the parser.
     - minor
     - One pipelined hash at the engine input.
     - full-size synthesis report
     - open: one hash in the RTL (flow_hash); the full-size synthesis report is not yet made
   * - 12
     - RXC loss is declared after 10 µs while a 1,518-byte frame takes 12.3 µs to send, so flushing the lane cuts a frame the partner port is sending.
     - minor
     - A receive reset ends only the frame in progress. Stored frames keep their verdicts.
     - testbench case stopping RXC mid-frame while the partner sends
     - covered: tb case rxc_stop_partner passes
   * - 13
     - A reset ends while CS# is low in mid-transfer, and the slave decodes address bits as a command.
     - minor
     - A transfer starts only on a CS# falling edge seen after the reset ended.
     - testbench case with a reset inside an SPI transfer
     - covered: mgmt-test reset inside a transfer; tb case reset_spi passes
   * - 14
     - An outside host sends UDP to inside host H, port 4000, and a deny record is inserted. H's later permitted frame from that port hits the deny record and is dropped, and would have made the flow established.
     - serious
     - A deny record applies only to its opener's side. A frame from the other side is classified afresh.
     - message model; testbench case of a denied flow followed by a permitted reverse flow
     - covered: message model; tb case deny_then_inside passes
   * - 15
     - A port is disabled mid-frame. Its state-event hold and its pending entry wait forever for an end status that never comes.
     - serious
     - An epoch change ends every old-epoch request as bad, releasing holds and attachments.
     - message model (planted fault that keeps holds); testbench case of a port disable with a held slot
     - covered: message model plant; tb case disable_fin_hold passes
   * - 16
     - A 1,518-byte FIN frame holds its slot for about 11.7 µs, and frames of the other direction wait past 2 µs.
     - serious
     - Lookups of a held slot are answered at once from the in-flight image. Only their own state changes wait.
     - engine pipeline model; testbench case of reverse traffic behind a long FIN frame, checking latency
     - covered: tb case long_fin_other_direction passes
   * - 17
     - Egress priority lets a later established frame of a flow leave before the flow's first frame, which was released by the insert.
     - serious
     - Before an established frame, the egress sends every older released frame with the same flow hash.
     - testbench case checking per-flow order across the insert
     - covered: tb case release_order passes
   * - 18
     - With a fixed linear hash an attacker computes 64 keys that share bucket pair and fingerprint, and each of their packets reads 32 SRAM words.
     - serious
     - Keyed tabulation hash filled from a secret seed.
     - model unit test of the table fill against the RTL; full-size model run of records read per lookup
     - covered: model-test of the table fill and structured keys; records read per lookup 1.00093 (runs/model-full.md)
   * - 19
     - Resetting only the write pointer of the receive FIFO makes 212 old words reappear as frames.
     - serious
     - Stop writes, drain into the lane on RXC loss or discard on port disable, then reset both pointers together, released by handshake.
     - mac-test (tb_rx_path: rx_stale, rx_discard_done with a FIFO holding 212 or more words); top-level case of RXC loss and port disable
     - covered: mac-test rx_stale and rx_discard_done; tb case rx_fifo_stale passes

   * - 20
     - A lookup that goes round after a false positive is undecided while its lane's next lookup or its own end status is granted, so a later frame of the flow leaves first or the end status is lost (protocol message model).
     - serious
     - A lane's requests are decided in arrival order.
     - Murphi messages-plant5; top-level case 5 of the protocol counterexamples
     - covered: Murphi messages-plant5; tb case cx_lane_order passes
   * - 21
     - An RST waiting behind an age check's lock is applied after the flow was aged out and inserted again, and deletes the new flow (protocol message model).
     - serious
     - A delete cancels the state changes waiting on its slot and a move carries them along.
     - Murphi messages-plant4; case 4 of the protocol counterexamples
     - covered: Murphi messages-plant4; tb case cx_rst_waits_age passes
   * - 22
     - A slot released from the in-flight table when its grouped write is queued is read before the write lands, returning the old record (protocol pipeline model).
     - serious
     - A slot stays in flight until its write is issued to the in-order SRAM command FIFO.
     - Murphi pipeline-plant4; case 9 of the protocol counterexamples
     - covered: Murphi pipeline-plant4; tb case cx_read_behind_write passes

   * - 23
     - With four fill rounds the hash tables stay correlated: 62,259 TCP flows from one client to one server with sequential client ports share far more (i1, f) pairs than random keys, and thousands of inserts fail during the fill (found while reviewing the stash change below).
     - serious
     - The table fill runs 16 rounds.
     - model-test structured key sets on six seeds; runs/model-full.md key-set rows
     - covered: 62,259 distinct (i1, f) and no failure for sequential ports on the seed that failed 3,003
   * - 24
     - The grant gate keeps four attachments in reserve, but up to eight undecided lane lookups can still attach: misses decided when a deny record returns, and replays. With 60 attachments in use, four deny-record misses and four pending hits attach, and the next one overwrote a live attachment, so its frame got no verdict and its entry could leak.
     - serious
     - A miss that finds no free attachment gets V_DROP_CAP, like a full pending table, and an assertion checks that an attachment is free when one is taken.
     - assertion in engine-test and the smoke run; engine-test case attach-full, which fills the attachment table and decides misses while all 64 are in use
     - covered by engine-test case attach-full
   * - 25
     - A flood of new flows on all eight ports: the ports' shares add up to 64 pending entries and attachments, over the 60 at which the grant gate closes. With one SYN in ten frames on every port, lanes are gated in 59 % of cycles and established lookups wait past the latency limit of 126 cycles.
     - serious
     - Grants no longer wait for room in the pending and attachment tables. A miss that needs an entry or an attachment and finds none free in its decision cycle gets V_DROP_CAP (specification, Lookup). The model has the 64 attachments beside the 64 pending entries, and its testbenches give it the room of each decision cycle read from the engine.
     - a case with new-flow floods on all eight ports and established traffic, its cap drops predicted from the room read at each decision (top-level --room-from-chip)
     - fixed in RTL, engine-test passes with the 13 V_DROP_CAP of flows-deny predicted; tb case flood_all_ports, which takes its room from the chip, passes at full length, seed 1 (commit 65e248c), with its latency drops behind released frames (row 49)
   * - 26
     - PENDING_SHARE can be written up to 255, so one port can take the whole pending table from the others.
     - minor
     - Document the useful range (at most the table size divided by eight for port isolation).
     - registers document
     - covered: PENDING_SHARE description in the register map
   * - 27
     - Two first packets of one flow on both ports of a pair, with one port at its share: that port's frame gets V_DROP_CAP while the other makes the entry, so the two frames get different verdicts.
     - minor
     - Document the share-full outcome in the interface document.
     - interface document
     - covered: interface document, two first packets of one flow on both ports of a pair
   * - 28
     - A lookup of a pending flow that reaches the match stage in the cycle its entry is released (by the unestablished cap, a failed path search or a denied reclassification) attaches after the release took the list's tail. The release walk stops one frame short, so that frame gets no verdict and its attachment stays valid.
     - serious
     - A frame attached in the release cycle is the tail of the released list.
     - engine-test cases release-attach and cap-attach, a second frame at each of 140 offsets around the release
     - fixed in RTL; cap-attach failed at offset 65 before the fix
   * - 29
     - A lane whose epoch changes while another lane's epoch walk runs joins the walk at its place, and the next walk starts with the lanes that changed in the last cycle only. The lane's old attachments at lower places stay, so their pending entry never settles, is never abandoned, and keeps its place and its port's share.
     - serious
     - Between walks the walk's place keeps turning without holding grants back and removes every old-epoch attachment it meets.
     - engine-test case partial-walk, epoch changes 0 to 300 cycles apart
     - fixed in RTL; delays of 2 to 40 cycles left an entry before the fix
   * - 30
     - The attachments of a released entry stay valid until its release walk reaches them, while the entry can already be taken by a new flow. An end status or an epoch removal for such an attachment changes the new owner's frame counts, so the new entry can be inserted without a good frame of its own or abandoned while its frame is open.
     - serious
     - Each pending entry has a generation that its attachments keep, and counts change only while the generations agree.
     - engine-test case entry-reuse, a new flow swept over the release with a stale end status (bad or good) or a stale removal by the epoch walk
     - covered by engine-test case entry-reuse
   * - 48
     - A new-flow flood on all eight ports at 95 % of 64-byte line rate, a SYN in every 10th frame. Each port's share of 8 stays full, the round-robin classifier answers the last entry of a share after up to 8 × 8 × 140 = 8,960 cycles (119 µs), and a frame waiting for its verdict keeps its buffer space until the verdict arrives, while line rate fills the store buffer in 80.6 µs (65.5 µs with long frames). Every port lost established frames to DROP_BUFFER (145 to 167 a port at smoke length) and admitted flood frames to DROP_HOLD. A hold limit below the fill time alone changed nothing, since the blocking frames had no verdict yet.
     - serious
     - HOLD_LIMIT defaults to 4,500 cycles (60 µs), below the 65.5 µs fill time, and PENDING_SHARE to 3, so the classifier wait of 3,360 cycles (44.8 µs) ends inside the hold limit (specification, Budgets, Hold limit).
     - tb case flood_all_ports (DROP_BUFFER, and DROP_CAP equal to the unsent flood frames)
     - fixed in the defaults; flood_all_ports at smoke length (commit 2a61526) shows DROP_BUFFER and DROP_HOLD of 0 on every port and still fails on row 49. engine-test runs its flows cases at a share of 8, and at a share of 3 flows-deny gives 5 verdicts that differ from the model's, not yet traced
   * - 49
     - The same flood. An established frame whose verdict comes more than about 0.9 µs after its last byte finds a released frame already taken by the egress, which had no established candidate, and waits a further 672 ns behind it. In one run it also waited behind a released frame of another flow with the same 6-bit flow hash. Seven established frames passed LATENCY_LIMIT on ports 1 and 5 at smoke length (commit 2a61526), with the worst sent latency 2,288 ns.
     - serious
     - The specification drops an established frame that cannot meet 2 µs behind a released frame while that frame holds the wire (Latency behind a released frame). A frame behind a released frame of its flow hash keeps the latency limit instead of the hold limit, and a released frame goes ahead of established frames after waiting 512 cycles.
     - tb case flood_all_ports (every latency drop while a released frame holds the wire, DROP_BUFFER 0), release_same_hash, release_line_rate
     - fixed: flood_all_ports passes at smoke and full length, seed 1 (commit 65e248c), with 72 such drops at full length (runs/stalls-full-length.md)

The pipelined engine (the flow engine document, section Pipelined engine) was
then reviewed against the requirements and the plan, apart from its design,
by working concrete cases through it cycle by cycle. Rows 31 to 35 are the
findings of the plan's own review of the pipeline revision, and rows 36 to 47
what the review of the design showed. The fixes are written into the design
and built in flow_engine_pipe. A row stays open until its top-level case has
run on the pipelined engine, which the chip does not use yet. Where a status
names a planted variant of the Murphi models, the models check the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 31
     - A 1,518-byte FIN on port 1 holds its slot for about 11.7 µs. An ACK of the flow on port 0 that waits for the hold keeps lane 0's only undecided lookup, and about 17 minimum-size frames of other flows queue behind it past 2 µs.
     - serious
     - A lookup that meets a hold is decided at once from the in-flight record image, and only its own state change waits.
     - top-level case long_fin_other_direction, run on the pipelined engine
     - open: built; engine case hold-other-side of make pipe-engine-test passes on commit 0071999; the top-level case is not run on the pipelined engine
   * - 32
     - A 64-byte first frame meets another flow's fingerprint and goes round. Its end status passes the match loop before the miss is decided, so the new entry waits for a good end that has gone and leaks, about 900 entries a second at 95 % load and 500,000 new flows/s.
     - serious
     - A lane's next request is granted only after its last lookup is decided. With two undecided lookups each end status still follows its own lookup.
     - pipeline model; top-level case of a 64-byte first frame whose lookup meets a false positive
     - open: pipelined engine not built
   * - 33
     - Port 1 is disabled during the long FIN frame of row 31. No end status comes, and an epoch walk that reads only attachments leaves the slot held, so port 0's lookups of the flow and the slot's age check wait forever.
     - serious
     - An epoch change releases every hold of the old epoch in the match loop and ends the old epoch's attachments in the new-flow unit, as if its frames had ended bad.
     - message model with a planted fault that keeps holds; top-level case disable_fin_hold
     - open: built; engine case epoch-hold of make pipe-engine-test passes on commit 0071999; the top-level case is not run on the pipelined engine
   * - 34
     - An insert waits in the maintenance queue when PLL B unlocks. The takeover frees its pending entry, a new flow takes the entry after the filter clear, and the old insert then releases the new flow's frames with its own verdict. A port at its unestablished cap keeps that count after the flush.
     - serious
     - The takeover stops the front, drains the pipeline, empties every queue, the read tags and the path search, answers everything outstanding with a drop, frees every entry and zeroes the per-port counts before the filter clear.
     - top-level case resetting sram_clk alone with an insert in maintenance and a port at its cap, then new flows in the first cycle after the clear
     - open: built; engine case takeover-insert of make pipe-engine-test passes on commit 0071999; the top-level case is not run on the pipelined engine
   * - 35
     - 30 frames are attached to a new flow when its fingerprint is written. The release walk answers one a cycle, and a later frame looked up just after the write hits about 25 cycles later, ahead of the last frames released.
     - serious
     - An insert keeps its in-flight entry until its frames are released. A lookup that meets it is handed over and attaches at the tail of the list.
     - pipeline model; top-level case with 30 frames attached and a further frame at each offset around the write
     - open: built; engine case handover of make pipe-engine-test passes on commit 0071999; the top-level case is not run on the pipelined engine
   * - 36
     - An in-flight entry with one queued write is found busy by a lookup's M1, and sram_port moves the write in that cycle, so the entry leaves before the lookup's M2. The M2 makes a compare job on the freed entry, which another flow then takes, and the lookup misses its own flow (duplicate insert or V_DROP_NOSTATE), or queues a write for a slot with no in-flight entry.
     - serious
     - An entry leaves only at the end of an M2 cycle, and only if the M1 results of that M2 name it nowhere.
     - pipeline model with the M1 and M2 split and write moves in every cycle; assertion that M2 never names an invalid entry; engine case flushing write groups at both parities under lookups
     - open: built; engine case write-groups of make pipe-engine-test passes on commit 0071999; the top-level case is not run on the pipelined engine; the pipeline model checks the leave rule (pipeline-plant10)
   * - 37
     - RW holds a verdict behind a 30-frame release walk of the same lane while its R2 snapshot of an entry ages. An end status writes EST in between, and RW then queues word 3 with NEW, so the unestablished count is lowered twice or the flow ages out as unestablished.
     - serious
     - RW never waits. Its verdicts go into two verdict places per lane, held by each lookup from its pick, and the event queue always has room.
     - pipeline model with release walks on the lane of a pending RW verdict; engine case with this timing
     - open: built; engine case walk-lane of make pipe-engine-test passes on commit 0071999; the top-level case is not run on the pipelined engine
   * - 38
     - A lane's older lookup goes round after a false positive while its newer lookup of the same pending flow is handed over and released, so the newer frame leaves first. A newer miss can likewise reach the pending list ahead of the older one.
     - serious
     - While a lane's older lookup is undecided, its newer lookup goes round instead of a miss, a miss with replace or a handover. Verdict places are delivered oldest first.
     - message model of two undecided lookups with keys that share a fingerprint; top-level case of two frames of one pending flow on one lane
     - open: design fixed, not built; the message model checks the rule (messages-plant14)
   * - 39
     - N3 answers a handover at once while the release walk still holds the list's tail, and N3 has priority, so the handed-over frame reaches its lane before the tail.
     - serious
     - Handovers are appended to the list and answered by the walk. LOCK_INSERT is released only when the walk has delivered every frame and no handover of the insert is outstanding.
     - engine case with a NOSTATE miss of the same lane and a handover at each offset around the tail
     - open: built; engine cases handover and walk-lane of make pipe-engine-test pass on commit 0071999; the top-level case is not run on the pipelined engine; both models keep LOCK_INSERT until no handover is outstanding (messages-plant12 and 13)
   * - 40
     - An abandon in N3 takes the list's tail while a frame of the flow that found the entry in N1 two cycles earlier is still on its way to N3. The frame is appended after the tail and never answered, and its attachment leaks. Every release kind has the same window.
     - serious
     - A release frees its entry at once but takes the tail two cycles later, and the entry is not created again before then.
     - engine cases release-attach and cap-attach for every release kind, offsets -4 to +4
     - open: built; engine case release-kinds of make pipe-engine-test passes on PIPE_SEED 1 to 8 on commit 19ac234, where an abandon waits while a miss of its entry is in N1 to N3 (check abandon-good, plant abandon-attaching); release-attach and cap-attach are not written; the pipeline model has the late tail, but its only release (visibility) cannot show the fault
   * - 41
     - With every attachment taken by a new-flow flood, a frame handed over to an insert whose walk is still running finds no attachment, and has no rule (V_DROP_CAP would be wrong for an inserted flow).
     - serious
     - Handovers take 16 nodes of their own, one per verdict place, and a handed-over lookup keeps its place until it is answered.
     - flood case; the assertion of row 24 extended to handovers
     - open: built; engine case new-flow-flood of make pipe-engine-test passes on commit 0071999; the top-level case is not run on the pipelined engine
   * - 42
     - The compare queue holds 10 of 16 with its head waiting, a pick passes with 6 free, five jobs follow from the operations in the pipe, and the walk pushes four close jobs for short lists: 19 jobs. A lost close job keeps LOCK_INSERT for good, and four of them stop every insert.
     - serious
     - Close jobs have their own queue of four, one per release table entry. Only M3 pushes the compare queue, and the gate keeps a place for each operation not yet past M3.
     - queue overflow assertion; case with short lists behind a long walk
     - open: built; engine case close-queue of make pipe-engine-test passes on commit 0071999; the top-level case is not run on the pipelined engine
   * - 43
     - lane_arbiter alone reached 85.4 and 90.5 MHz of 100 on seeds 1 and 2 (make ooc-units on commit 6c9c7e4) through 11 LUT levels (requests, round robin pick, lane number, 141-bit select), and the new grant rule adds terms to that path. The design counted 6 levels.
     - serious
     - The front registers the one-hot winner and selects in the next cycle, with the round robin mask and the and-or select of the restructured unit. Every operation takes one cycle more.
     - per-unit out-of-context run at 100 MHz (make ooc-units)
     - open: design fixed, front not built
   * - 44
     - A lane 1 miss in an odd cycle makes the port's eighth pending entry, and a deny-record miss of the same port in the next cycle reads a share flag without the first delta and makes a ninth.
     - minor
     - The share check in N2 adds the entry made by the previous N2, against flags at the share and one below it.
     - engine case with the pair of misses
     - open: built; engine case share-pair of make pipe-engine-test passes on commit 0071999; the top-level case is not run on the pipelined engine
   * - 45
     - The event queue has at most one push and one pop a cycle, so it never holds more than two entries, but it was 32 deep in 6 EBR with a grant term and an RW wait that can never fire (dead logic against the 90 % line coverage).
     - minor
     - Two registers, no grant term and no RW wait.
     - assertion that the event queue never overflows
     - open: design fixed, not built
   * - 46
     - An RST meets a false positive and then takes the hold. The next frame's lookup is granted before the RST's end status, meets the hold and hits, where in arrival order it would miss.
     - minor
     - A lookup that meets a hold of its own lane's frame goes round, and the end status can still be granted.
     - message model
     - open: design fixed, not built; the message model checks the rule (messages-plant15)
   * - 47
     - The RW rows for a compare job with no lock or with a move, delete, age or replace lock give the verdict from word 3, also for a deny record met from the other side, which must be a miss with replace (row 14). This is a common path.
     - minor
     - The deny record met from the other side is a miss with replace whatever the lock.
     - engine case of a deny record met from the other side while the slot is busy
     - open: built; engine case deny-other-side of make pipe-engine-test passes on commit 0071999; the top-level case is not run on the pipelined engine

The changes made after that to bring the pipelined engine and the lanes
towards their targets were reviewed in the same way, apart from their design
work, by working concrete cases through them and running the cases that a
bench could reach: the lane egress's release wait, the two undecided lookups
per lane, rst_open and the abandon wait. Rows 50 to 54 are the findings.
Rows 53 and 54 are worked from the figures of existing runs and not run.
Rows 55 and 56 came from the top-level testbench run on the pipelined engine.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 50
     - Frames on one port: an established frame, a released frame X of another flow, a long established frame that holds the wire for 680 cycles while X waits, X dropped at the hold limit, then an RST of flow F (a hit) and the SYN that reopens F (released). The release wait count stays at its limit after X's hold drop, so the SYN is taken ahead of every established frame, its own flow's RST included, and leaves first (wire order 0, 2, 4, 3).
     - serious
     - The release wait passes only established frames of other flow hashes, and the count restarts on a hold drop or a bad end.
     - lane test test_release_wait_order
     - fixed: the release wait passes only established frames of other flow hashes and restarts when a released frame leaves; lane tests test_release_wait_order, after a hold drop and after a bad end pass (make lane-test, commit 09e8adf), plants release_wait_passes_own_flow and release_wait_kept_after_drop caught; no top-level case sends an RST and at once a SYN of the same tuple
   * - 51
     - Lane 0 sends a first frame whose lookup meets two false positives and then misses, then two frames of established flows 50 cycles apart. verdict_places holds the newer hits back until the older frame's verdict comes from the new-flow unit, and no lookup of the lane is picked meanwhile. Both hits reach the lane 236 and 237 cycles after their send, beyond LATENCY_LIMIT (126 cycles); under a flood the wait is the classifier's 3,360 cycles.
     - serious
     - A newer verdict is held back only behind an older lookup of the same flow.
     - engine case miss-holds-hit
     - fixed: miss-holds-hit passes with both hits after 56 cycles (make pipe-engine-test, commit d14980b), plant places-any-flow caught; the Murphi message model checks the narrowed rule (messages-flows and messages-passing pass, messages-plant20 caught, make model on commit 84ef1e6)
   * - 52
     - Lane 1's first answering frame holds flow F for 600 cycles. Lane 0 sends an RST of F and then a frame of another established flow. rst_open sends every lookup of lane 0 round behind the RST, so the other flow's frame gets its hit 630 cycles after its send; behind a 1,518-byte frame about 18 frames of 64 bytes miss 2 µs.
     - serious
     - rst_open holds back only a newer lookup of the RST's own flow.
     - engine case rst-blocks-lane
     - fixed: rst-blocks-lane passes, the other flow answered after 42 cycles, and rst-newer still passes (commit d14980b), plant rst-open-any-flow caught; the Murphi message model checks the narrowed rule (messages-flows and messages-passing pass, messages-plant21 caught, make model on commit 84ef1e6)
   * - 53
     - A new UDP flow sends a burst of four frames on a port that receives back to back, while new flows arrive on every port (classifier wait 3,360 cycles). Each released frame of the burst may wait 512 cycles behind the one before, so the third frame needs 3,360 + 3 × 512 cycles plus the insert and the wire, beyond the 1,140 cycles that the Hold limit section leaves, and is lost at the hold limit. Worked from the figures, not run.
     - minor
     - none yet; the specification names the burst of one new flow as open (Hold limit)
     - top-level case with bursts of new flows on one back-to-back port under a flood on the others, counting DROP_HOLD
     - open: not run
   * - 54
     - move-held with all eight lanes at line rate (engine testbench, PIPE_SEED 6): the insert is answered 2,242 cycles after the new flow's good end, because lookups of the moved flow keep its source slot in flight. With the classifier's 3,360 cycles under a flood the first frame waits 5,602 cycles, beyond HOLD_LIMIT. Worked from the case's figures.
     - serious
     - A retried move or insert marks its entry so that lookups that meet it go round and its queued writes drain (proposed, not built).
     - engine case move-held with new flows on every port, checking the first frame against HOLD_LIMIT
     - open: move-held is a listed miss
   * - 55
     - An age check locks a slot and reads its record, and an RST lookup of the flow meets the lock and becomes a compare job behind that read. RW finds the record expired and takes LOCK_DELETE, then the RST job reaches RW under that lock and gets V_FWD_HIT, and the age commit deletes the flow it has just answered. The model keeps the flow (top-level case cx_rst_waits_age on the pipelined engine, slot 0x01c58). A job that reaches RW after the commit hits a flow the model has deleted.
     - serious
     - A lookup job not yet answered goes round without a verdict if its entry holds LOCK_AGE or LOCK_DELETE or a delete has cleared its slot, and misses after the clear.
     - engine case age-lookup (40 timing offsets); top-level case cx_rst_waits_age on the pipelined engine
     - fixed: age-lookup passes at every offset, 21 of which hit a deleted flow before (commit 728867d), plants age-delete-answered and cleared-slot-answered caught; cx_rst_waits_age passes with make tb-smoke ENGINE=pipelined on 7b880e3 (runs/age-delete-lookup.md)
   * - 56
     - preload_95 at full length on the pipelined engine: the new-flow unit offers the lowest-numbered ready pending entry, not the oldest. A miss at cycle 59,080 on port 0 waits until 63,587 behind 31 other offers and 48 moves, and its frame is dropped at the hold limit.
     - serious
     - Ready entries are offered in the order they became ready.
     - top-level case preload_95 at full length on the pipelined engine; engine case of a low-numbered entry overtaking an older one
     - fixed in the engine: offer-order passes (make pipe-engine-test, commit e3c324e), plant offer-lowest-first caught, preload_95 passes at smoke length with inserts visible at worst 1,498 cycles after their miss (commit 0c8aed0); open at full length, where preload_95 fails 12 checks, the first of them a testbench limit (runs/offer-order.md)
   * - 57
     - A UDP flow F in NEW, opened from the inside port, is moved from s to d by the insert of a new flow. F's answer from the outside port reaches M2 two cycles before the move commit's M2, meets the move's lock and becomes a compare job. The commit releases the lock before the job's R2, so RW answers the job from the entry of s and takes the hold there, and the end status writes EST to s, which is empty. F stays NEW at d with its old last_seen. An RST in the same place clears s again, and F stays at d, where a later frame hits.
     - serious
     - The move commit marks its source entry as moved. A compare job on a moved entry goes round and is decided at d, and an answered lookup whose slot a move or a delete has cleared since its job sends its whole update round.
     - engine case moved-job (60 offsets each for an answer and an RST); top-level cases on the pipelined engine
     - fixed in the engine: moved-job passes at every offset (make pipe-engine-test, commit baf5e96), where all 8 runs at the window failed on e621993, plants moved-mark-lost, moved-slot-answered, cleared-update-kept, cleared-update-refreshed and dead-update-applied caught; lookup_meets_move_commit and rst_meets_move_commit pass with make tb-smoke ENGINE=pipelined (101 and 51 rounds) and with --full (201 and 101 rounds) on 61a52a5, cdede4a and bd0ae58, where main ba8a846 fails them
   * - 58
     - A CONTROL.FLUSH while a new flow's first frame waits for the classifier, pipelined engine: the flush starts no takeover walk, so the frame gets no verdict, its descriptor is never freed, and 82 of the next 200 frames of port 0 are dropped for lack of buffer.
     - serious
     - A FLUSH runs the takeover walk of an sram_clk reset, and STATUS.SRAM_RESET stays with the sram_clk reset alone.
     - top-level case flush_pending_frame; engine case flush-pending
     - fixed: flush_pending_frame passes on both engines, seeds 1 to 3 (commit a49bf6f); flush-pending passes (84c2093)
   * - 59
     - At a FLUSH the core half of the SRAM command FIFO is reset about 56 ns before the sram_clk half, whose read side then sees the write pointer at zero and issues stale RAM entries as commands (a read of slot 25550, a write of slot 28337 cut by the reset).
     - serious
     - The core half enters reset only once the sram_clk half is held, with writes blocked from the flush pulse and command_ready from the cycle after it.
     - controller testbench, flush with the FIFO drained at eight pointer values; top-level case flush_pending_frame
     - fixed: 7 stale issues before and none after (make engine-units-test, commit 49dd461), flush_pending_frame passes
   * - 60
     - Two RST deletes within five cycles: the export FIFO reports full while it writes a record, and the second record is counted in EXPORT_LOST with 12 records in the FIFO.
     - moderate
     - The FIFO takes a whole record in one cycle and is full only at 204 records.
     - top-level case export_back_to_back; management case export_back_to_back
     - fixed: 24 of 24 records on both engines (commit 4c36184), mgmt-test passes
   * - 61
     - sram_reset_core, asserted asynchronously, is sampled as data by two flops of the sram_clk reset detect. An edge between their setup times sets one and not the other, no takeover starts, and sram_port pairs later records with lost tags.
     - serious
     - The sram_clk reset reaches core_clk through a two-flop synchronizer, whose copy the edge detect, ready and command_ready take.
     - reset-data-check on the synthesized netlist; controller testbench with the reset at 12 phases
     - fixed for sram_reset_to_core (commit 35787e1); reset-data-check still lists the global and lane resets, which registers hold or load while asserted (runs/reset-data-check.md)
   * - 62
     - A 64-byte TCP SYN with IHL 9 has its flags in the last byte of the FCS, and the lane looks it up with flags taken from the FCS. The same holds for other headers that reach into the last four bytes.
     - serious
     - A key is complete only once the four bytes after its last byte have arrived, else the frame is malformed.
     - top-level case key_before_fcs; lane parser and lane core tests
     - fixed: key_before_fcs passes on both engines (commit 6368938)
   * - 63
     - A lone 64-byte frame on an idle card, kept at LATENCY_LIMIT, leaves about 31 cycles past the limit where 24 are allowed, because the age compare adds a transmit backlog of zero on an idle wire, so a kept frame can leave 2.1 us after its last byte.
     - serious
     - The lane counts a backlog under 11 cycles as 11, the take, read and preamble that an idle wire still costs.
     - top-level case latency_limit_step; lane path testbench
     - fixed: at most 23.2 cycles past the limit (lane path testbench), latency_limit_step at most 20.9 (commit 11f0173)
   * - 64
     - The one-cycle engine grants a lane's next request only after its lookup is decided, so a lane needs 50 to 52 cycles a 64-byte frame and more behind a false positive: up to 88 of 800 frames are lost in the clock corners and 137 of 150 behind false positives.
     - serious
     - Two undecided lookups per lane in the one-cycle engine as in the pipelined one, and a lookup that meets a slot being read waits for its record.
     - top-level cases lane_rate_rx_fast, lane_rate_tx_fast, lane_rate_new_flows, lane_rate_false_positive
     - fixed: all four pass on seeds 1 to 4 (merge 44c5503, runs/lane-cadence-one-cycle.md)
   * - 65
     - One-cycle engine with two undecided lookups: eight lanes at line rate, each frame a state event behind a false positive, fill the in-flight table with holds, and the room gate then refuses the end statuses that would release them. Every lane stops.
     - serious
     - An end status needs only queue room.
     - engine case hold-room; top-level case cadence_event_false_positive
     - fixed: hold-room and cadence_event_false_positive pass (commit 64c18c6)
   * - 66
     - One-cycle engine with two undecided lookups: a FIN answered ahead of its lane's older lookup has its change going round, and the lane's later RST deletes the flow first, which exports EST instead of FIN_ANSWER. The same overtaking at the end of a hold across lanes fails on the engine with one lookup too.
     - moderate
     - A lane's state change waits while an older one of its lane is pending.
     - engine cases lane-event-order and event-order; top-level case cadence_fin_rst_order
     - fixed: the three pass (commit 64c18c6)
   * - 67
     - One-cycle engine with two undecided lookups: as row 66, with the RST from the partner port. The FIN's change goes round behind its lane's older lookup, and the partner's RST, which passed the match stage later, takes the hold and deletes the flow first.
     - moderate
     - Not fixed. The order of state changes is kept within a lane only. Three fixes were built and withdrawn, each after cases that broke it: waiting for every change answered earlier held a lane's changes of every flow behind one FIN (partner-wait); taking the hold behind older lookups of other pairs deadlocked against maintenance (held-move, held-replace); waiting, parked, for the earlier changes of the slot kept contexts and end status places for a whole classification, so other lanes' frames waited up to 963 cycles (partner-contexts, partner-reset-wait). Any such order makes the partner's event wait as long as the lane's older lookup (runs/one-cycle-state-order.md).
     - engine cases partner-order, partner-hold, moved-order and partner-reset-verdict (the fault), partner-reset-wait, partner-contexts, partner-wait and held-* (what a fix must keep); top-level case cadence_fin_partner_rst
     - open for the one-cycle engine, which the chip does not use; see the known failures of make engine-test and make tb-smoke ENGINE=onecycle. The chip's pipelined engine passes cadence_fin_partner_rst
   * - 68
     - One-cycle engine with two undecided lookups: an RST held behind the partner port's 1,518-byte FIN hold sends every later lookup of its lane round for about 11.7 us, whatever its flow, and 64-byte frames of another established flow are not forwarded.
     - serious
     - The newer-lookup rule for an older RST applies only to the same bucket_1 and fingerprint, as in the pipelined engine.
     - top-level case cadence_rst_long_fin
     - fixed: passes on seeds 1 and 2, worst 866 ns (commit 16ed6e4)
   * - 69
     - With two undecided lookups, a lane's newer lookup of a lone flow is delivered before its older lookup behind three false positives, against the specification's rule that a lane's verdicts are delivered in arrival order. The lane takes verdicts by tag, and both engines hold a newer verdict back only behind an older lookup of the same bucket_1 and fingerprint.
     - minor
     - The specification delivers a lane's verdicts in arrival order only among lookups of one bucket_1 and fingerprint, as both engines do. A first frame that goes round and then misses has its verdict only after classification, up to 3,360 cycles at the full pending share, so arrival order across flows would hold an established frame far past the latency limit of 150 cycles. The interface document states the order of two flows' frames on one port as free.
     - engine case place-order, which now requires the lone flow's verdict ahead of the older lookup's
     - fixed in the specification, place-order passes on the one-cycle engine
   * - 70
     - With two undecided lookups, a first frame of a new flow whose key shares bucket_1 and fingerprint with a live flow goes round on that flow's record, the lane's next frame, of the live flow, hits ahead of it and is held back behind its classification, and the two then take both verdict places, so every later frame of the lane waits: 174 to 286 cycles with a 140-cycle classifier, about 3,400 at the specification's worst classifier wait. A new flow meets such a collision about once in 1,100 at 62,259 flows, and only a frame of the colliding flow next on the same lane stalls it.
     - moderate
     - Not fixed. The hold-back would need the older and newer keys compared, which neither engine's verdict places have.
     - engine cases collide-holds-lane (pipelined) and collide-lane (one-cycle)
     - open, both listed in the engine testbenches' known failures
   * - 71
     - The same-pair form of the order rules (rules 33, 36 and 37 of the protocol models) is not model-checked. The message model's order run has one key, so the only place where per-pair and lane-wide order differ is never reached.
     - moderate
     - The message model gains keys that share a pair and keys that do not, with the narrowed rules.
     - make model
     - fixed: messages-flows, messages-passing and messages-collide pass, messages-plant20 and messages-plant21 are caught and messages-plant22 (the lane-wide form) finds no error, as an equivalent plant (make model on commit 84ef1e6)
   * - 72
     - The lane parser raised a fragment or another IP protocol as other traffic only at the first layer-4 word, after the options, with its four-byte FCS check counted from there, so a 64-byte frame whose options reach the FCS was counted in RX_MALFORMED instead of DROP_OTHER and never forwarded where OTHER_PERMIT allows it. The bit-exact model had the same rule.
     - moderate
     - Other traffic is decided at the IPv4 protocol byte, with the FCS check counted from that byte, in the lane and in the model.
     - top-level case other_long_options (four shapes on all eight ports, denied and permitted); lane parser unit test
     - fixed: other_long_options fails on the parent of the fix (RX_MALFORMED +1, DROP_OTHER +0 on every port) and passes with both engines (commit 4a49012 and merge ea7eb42)
   * - 73
     - Rules 4 and 5 of the protocol models let a later state event of a flow from another lane take the hold or delete the flow while an earlier change of the flow waited, against the specification's match order, which the one-cycle engine shows as row 67.
     - moderate
     - In the message model a state change waits while a change decided before it still waits, of its lane or of its slot from any lane. The pipelined engine keeps this order through its hold queue.
     - message model check "state event passes an earlier waiting change of its flow" and plant 23
     - fixed in the model: the message runs pass and plant 23 is caught (runs/model-murphi.md); the one-cycle engine does not follow the rule (row 67)
   * - 74
     - Whether a lookup is a state event can depend on an earlier change of its flow. An opener's FIN that meets the answerer's NEW to EST change before that change is written is no event, and the flow stays in EST, where in match order after the change it moves to FIN_OPENER.
     - minor
     - The specification's State events rule stands: a lookup is judged on the record as last written, so a FIN that meets the held or waiting change leaves the flow in EST.
     - top-level case cadence_fin_meets_answer
     - decided in the specification; the case passes with the pipelined engine and is a listed miss with the one-cycle engine, whose change goes round behind the lane's older lookup while the testbench's model takes the SYN-ACK's end at the pins (trials 1 to 9 of 20)
   * - 75
     - Taking the zone-pair default a cycle after the classifier accepts a request, for the core_clk path from the engine's request RAM, let a ZONE_PAIR_PERMIT write in the cycle after the accept change the default of a classification that had started, against the interface description.
     - minor
     - The classifier copies all 64 zone-pair bits when it accepts the request and picks the default from the copy a cycle later.
     - classifier unit test zone_pair_write (writes 1 to 6 cycles after the accept, both polarities); controller testbench command_at_flush for the SRAM command ready changed with it
     - fixed: zone_pair_write fails on 3b002ef ("ZONE_PAIR_PERMIT written 1 cycles after the request was taken changed its default") and passes after the fix (make classifier-test, 9 of 9, 42 plants caught); command_at_flush passes

Changes reviewed after the plan
===============================

An eight-entry on-chip stash for keys whose path search fails was proposed to
meet the target of no insert failure at 95 % load. Its review worked cases
through it with the model: the stash passed eight entries in 33 of 299 seeds
of steady churn, bursts and refills overflowed it, no stash size tried lost
nothing, its drain asked for more filter port-A reads than lookups leave, an
exclusion on a stash entry could insert a key twice, and the compare added
about 2 ns to the match stage. The stash was not adopted, and the target
stays missed (runs/model-insert-failures.md). The same review found row 23.

Halving the pending and attachment tables to 32 entries, with a default
pending share of four, was proposed to bring the image onto the device
(runs/full-synthesis-attempts.md). Its review showed that the image would
still need about 93,300 logic cells of 83,640, that a grant gate at 28 of 32
attachments stalls established traffic on every port when eight ports open
four flows each, and that a share of four drops the fifth SYN of a burst
from one port. The change was not made. The same review found rows 24 to 27.

The match stage was then restructured to fit the device: its pending frame
counts, the fields the maintenance sequence reads, the attachments' frames,
the release queue and the filter step queue moved from flip-flops into
distributed or block RAM, with one count change a cycle and the epoch walk
waiting for a cycle without an attachment or an end status. Its review
compared the new RTL with the old one step by step for the maintenance
fields' read timing, the counts, the searches that OR their hits, the move
step, the release columns and the shared image port, and found no
difference in verdicts, table changes or counts. It found an elaboration
fault in the uncommitted draft, fixed before it landed, and three older
faults that the old RTL has as well, rows 28 to 30, with directed runs for
28 and 29.

Two undecided lookups per lane in the one-cycle engine, with the pipelined
engine's order rules and verdict places, were reviewed against the
specification by working cases through the branch and writing each suspected
fault as a failing case. The review found rows 65 to 69. It found no fault in
the verdict places' bookkeeping, the waking of parked lookups, the per-lane
record of older lookups after contexts are reused, the held-back verdict of
model rule 37, or the takeover and epoch walks over the places, by reading
the RTL, and 16 existing top-level cases passed on the branch.

Delivering a lane's verdicts in arrival order only among lookups of one
bucket_1 and fingerprint, which both engines' verdict places did, was
written into the specification and reviewed against the requirements by
working cases through the verdict places and the lane. The review found no
reordering within a flow (handovers, held-back misses, an end status against
its lookup, a delete or insert between two frames of one flow, a shared 6-bit
flow hash at the egress, epochs and the takeover) and found rows 70 and 71,
the missing interface entry for frames of two flows on one port, and a
narrower reason than the one first given, both corrected in row 69.

Method
======

The table records faults found by working concrete cases through the plan
step by step: rates, buffer depths, clock crossings, resources and pins, and
the ordering of requests that meet on one slot. The budgets were recomputed
from their inputs. A fault enters the table only with a failing case that
shows it. Each fix is written into the specification, and each row names the
test or run that will show the fix works. Rows 1 to 13 come from the review of
the plan and rows 14 to 19 from the review of the fixed plan. Later work that
changes the architecture is reviewed the same way and adds rows, as rows 31
to 47 and 50 to 56 do for the pipelined engine and rows 65 to 69 for two
undecided lookups per lane in the one-cycle engine and rows 70 and 71 for
the verdict order among flows, and row 75 for the change of the classifier's request path. Rows 57 to 64 are faults
of the RTL, each shown by a failing case. Rows 48 and 49 came later from the
top-level case of new-flow floods on all eight ports.

# Murphi protocol models

Rumur v2025.02.02-1 (Debian package rumur), verifiers compiled with gcc 12.4.0 `-O2 -mcx16 -pthread` and run with two threads each (`--threads 2`) on the 15-core build machine, which other jobs shared (load average about 7 to 18 during the runs). Times are wall-clock seconds from `make -f murphi/model.mk model` at commit 84ef1e6 and include the liveness pass. The limit is 300 s per run.

## Waiting state changes in decision order

Rules 4 and 5 let a state change that had to wait be passed by a later state event of its flow. A FIN from port 1 waits behind a hold or behind an older undecided lookup of its lane, and a later RST from port 0 finds the slot free, takes the hold and deletes the flow, which cancels the waiting FIN. In match order the FIN is applied first and the RST exports FIN_ANSWER, not EST. The message model now numbers waiting changes in the order in which their lookups were decided (wait_order), and a state change waits while an earlier one still waits on its slot from any lane or on any slot of its own lane. Taking a hold, or applying a waiting change, while an earlier change of the slot waits stops the check with "state event passes an earlier waiting change of its flow".

Plant 23 takes the new wait out. In the lanes configuration it stops on the new error. Port 0 opened flow 0, and its RST held the slot. Port 1's SYN, the answerer's NEW to EST change, met the hold and waited. The RST then ended bad, and port 0's next RST hit the free slot and took the hold.

```
	state event passes an earlier waiting change of its flow
Rule "lookup reaches match", p: 1, i: 0, stray: false fired.
Rule "frame ends", p: 0, i: 1, g: false fired.
Rule "frame starts", p: 0, k: 0, kd: RST fired.
Rule "lookup reaches match", p: 0, i: 0, stray: false fired.
	104460 states, 305114 rules fired in 6s.
```

Plant 23 was also run by hand, on one thread, in the seven other message configurations, and stopped on the same error in each (keys 21,189 states, maintenance 30,549, order 32,799, flows 43,638, collide 45,762, takeover 45,980, passing 55,472). In the order and flows traces the waiting change is a newer SYN of port 0 held back by the older lookup of its own lane, which is then decided and takes the hold ahead of it. Every message configuration therefore reaches the case.

With the rule in place every correct message run passes, including the engine drains property and rumur's deadlock check, and every planted run gives its expected result. The runs below come from `make -f murphi/model.mk` with the message targets split between two make processes, each verifier on two threads (one for a planted run), on the model files of commit e663b5f. The machine was shared, with a load average of about 20. The states of the correct runs grew by 0.8% to 1.7%.

| Run | Expected | Result | States at 84ef1e6 | States | Rules fired | Seconds |
|---|---|---|---|---|---|---|
| messages-lanes | no error | no error | 1,311,585 | 1,322,731 | 4,516,841 | 90 |
| messages-maintenance | no error | no error | 3,455,883 | 3,486,483 | 15,166,389 | 198 |
| messages-takeover | no error | no error | 238,605 | 240,781 | 943,038 | 11 |
| messages-keys | no error | no error | 1,439,332 | 1,451,172 | 5,254,900 | 82 |
| messages-order | no error | no error | 1,099,987 | 1,113,467 | 4,197,280 | 84 |
| messages-flows | no error | no error | 1,528,977 | 1,544,865 | 5,964,829 | 126 |
| messages-passing | no error | no error | 1,565,903 | 1,593,227 | 7,510,291 | 190 |
| messages-collide | no error | no error | 1,608,271 | 1,624,215 | 6,316,005 | 135 |
| messages-plant1 | lookup misses a live flow | as expected | | 20,995 | 59,575 | 0 |
| messages-plant2 | deleted flow present in the table | as expected | | 25,131 | 72,045 | 1 |
| messages-plant3 | hold without a live request | as expected | | 32,400 | 96,070 | 1 |
| messages-plant4 | waiting state change lost its record | as expected | | 21,298 | 60,462 | 0 |
| messages-plant5 | end status lost | as expected | | 273 | 438 | 0 |
| messages-plant6 | pending entry for a present flow | as expected | | 10,713 | 31,544 | 1 |
| messages-plant7 | forward verdict passes an older frame of its flow | as expected | | 8,725 | 25,783 | 0 |
| messages-plant8 | lookup waits for a frame of another port | as expected | | 43,209 | 128,152 | 2 |
| messages-plant9 | attachment outlives its lane epoch | as expected | | 109 | 193 | 0 |
| messages-plant10 | insert granted for an entry that did not request it | as expected | | 4,338 | 13,170 | 0 |
| messages-plant11 | pending entry for a present flow | as expected | | 15,968 | 47,347 | 1 |
| messages-plant12 | handover finds no releasing entry | as expected | | 32,390 | 95,993 | 2 |
| messages-plant13 | forward verdict passes an older frame of its flow | as expected | | 90,419 | 259,632 | 4 |
| messages-plant14 | forward verdict passes an older frame of its flow | as expected | | 20,190 | 59,373 | 1 |
| messages-plant15 | newer frame hits a flow that an older frame of its lane deletes | as expected | | 37,360 | 111,763 | 2 |
| messages-plant16 | forward verdict passes an older frame of its flow | as expected | | 25,018 | 78,314 | 1 |
| messages-plant17 | newer frame hits a flow that an older frame of its lane deletes | as expected | | 53,049 | 154,997 | 3 |
| messages-plant18 | forward verdict passes an older frame of its flow | as expected | | 92,270 | 271,837 | 4 |
| messages-plant19 | deadlock | as expected | | 81,081 | 240,447 | 4 |
| messages-plant20 | forward verdict passes an older frame of its flow | as expected | | 3,288 | 8,635 | 0 |
| messages-plant21 | newer frame hits a flow that an older frame of its lane deletes | as expected | | 355,453 | 1,116,764 | 23 |
| messages-plant22 | no error (equivalent plant) | no error | 1,665,584 | 1,690,352 | 8,084,803 | 211 |
| messages-plant23 | state event passes an earlier waiting change of its flow | as expected | | 104,460 | 305,114 | 6 |

The longest runs were messages-plant22 (211 s), messages-maintenance (198 s) and messages-passing (190 s), against 178, 170 and 161 s at 84ef1e6. Planted runs now search on one thread, so their state counts are not comparable with the earlier table.

Not checked: the pipeline model has no holds and was not run. No configuration has two flows with state events on one lane, so the lane half of the rule is in the model but never reached. The model has NEW and EST only, in which no event depends on an earlier change. A lookup still decides whether it is a state event from the image without the waiting changes, so in the full state machine an opener's FIN that meets a waiting NEW to EST change is no event, although in match order it would move the flow to FIN_OPENER. An age check still deletes a flow with changes waiting on it and cancels them. Directed case 31 is written down but not yet in an engine testbench.

## The newer lookup's rules for one flow

Both engines hold a lane's newer lookup back only behind an older lookup with the same bucket_1 and fp (rules 33, 36 and 37, runs/newer-lookup-own-flow.md), while the message model still held back every newer lookup of the lane. The model now gives each key a pair, and the three rules compare the pairs of the older and the newer frame. Key 1 has a pair of its own in the flows and passing runs and shares key 0's pair in the collide run, as a false positive of the filter would. The pending table is searched by the pair, as the new-flow unit does. A lane may hold three descriptors with two verdict places, so that in the passing run a frame of key 1 passes while two frames of key 0 are undecided and port 1 deletes flow 0 or the lane's own SYN inserts it between their decisions.

None of the new runs found an error. The narrowed rules hold in the model as far as its configurations reach, and no counterexample needs a new directed case. The collide run holds the stall of review row 70, a frame of the live flow held back behind a first frame of the same pair until its classification, and the engine drains property shows that the lane always comes out of it. How long the stall lasts is outside the model.

Plant 20 (the verdict places compare the pair of each descriptor's previous frame) stopped with "forward verdict passes an older frame of its flow". Port 0 sent a frame of key 1 that hit and left descriptor 0, a second frame of key 1 into descriptor 1 that went round, and a third frame of key 1 into descriptor 0. Descriptor 0 still had key 1's pair and descriptor 1 its initial pair, so the third frame's hit was delivered while the second frame of the same flow had no verdict. The RTL plant place-flow-late of make pipe-front-plant makes the same kind of fault, with the pair of a place written too late.

Plant 21 (the RST compared with the pair of its descriptor's previous frame) stopped with "newer frame hits a flow that an older frame of its lane deletes". Port 0 opened flow 0 with a SYN, sent a frame of key 1 through descriptor 0, and then an RST of flow 0 into descriptor 0, which went round, with a SYN of flow 0 behind it. The RST's stale pair was key 1's, so the SYN was not sent round and hit. The RST then hit, held the slot and deleted the flow at its good end.

Plant 22 applies the three rules to every newer lookup of the lane, as before the limit, and finds no error in the passing run. It only holds lookups and verdicts back for longer, and the model has no time, so the latency that the limit removes is seen by the engine cases rst-blocks-lane and miss-holds-hit alone. Dropping the pair compare, so that every newer lookup counts as another flow, is the fault of plants 16 and 17.

## Final run

| Run | Expected | Result | States | Rules fired | Seconds |
|---|---|---|---|---|---|
| messages-lanes | no error | no error | 1,311,585 | 4,468,447 | 77 |
| messages-maintenance | no error | no error | 3,455,883 | 15,002,421 | 170 |
| messages-takeover | no error | no error | 238,605 | 932,350 | 10 |
| messages-keys | no error | no error | 1,439,332 | 5,202,228 | 70 |
| messages-order | no error | no error | 1,099,987 | 4,140,396 | 72 |
| messages-flows | no error | no error | 1,528,977 | 5,898,321 | 111 |
| messages-passing | no error | no error | 1,565,903 | 7,370,917 | 161 |
| messages-collide | no error | no error | 1,608,271 | 6,248,609 | 113 |
| messages-plant1 | lookup misses a live flow | as expected | 9,452 | 26,898 | 0 |
| messages-plant2 | deleted flow present in the table | as expected | 8,080 | 21,737 | 0 |
| messages-plant3 | hold without a live request | as expected | 10,312 | 29,555 | 1 |
| messages-plant4 | waiting state change lost its record | as expected | 17,283 | 49,043 | 0 |
| messages-plant5 | end status lost | as expected | 244 | 385 | 0 |
| messages-plant6 | pending entry for a present flow | as expected | 7,770 | 22,855 | 0 |
| messages-plant7 | forward verdict passes an older frame of its flow | as expected | 5,696 | 16,739 | 0 |
| messages-plant8 | lookup waits for a frame of another port | as expected | 27,450 | 80,741 | 1 |
| messages-plant9 | attachment outlives its lane epoch | as expected | 59 | 83 | 0 |
| messages-plant10 | insert granted for an entry that did not request it | as expected | 2,367 | 6,505 | 0 |
| messages-plant11 | pending entry for a present flow | as expected | 8,123 | 22,902 | 0 |
| messages-plant12 | handover finds no releasing entry | as expected | 17,570 | 52,446 | 0 |
| messages-plant13 | forward verdict passes an older frame of its flow | as expected | 34,354 | 98,823 | 0 |
| messages-plant14 | forward verdict passes an older frame of its flow | as expected | 7,117 | 19,861 | 0 |
| messages-plant15 | newer frame hits a flow that an older frame of its lane deletes | as expected | 25,124 | 76,216 | 1 |
| messages-plant16 | forward verdict passes an older frame of its flow | as expected | 15,100 | 46,871 | 1 |
| messages-plant17 | newer frame hits a flow that an older frame of its lane deletes | as expected | 28,065 | 87,530 | 0 |
| messages-plant18 | forward verdict passes an older frame of its flow | as expected | 76,897 | 226,629 | 1 |
| messages-plant19 | deadlock | as expected | 52,836 | 152,715 | 2 |
| messages-plant20 | forward verdict passes an older frame of its flow | as expected | 5,048 | 13,531 | 0 |
| messages-plant21 | newer frame hits a flow that an older frame of its lane deletes | as expected | 269,662 | 841,387 | 8 |
| messages-plant22 | no error (equivalent plant) | no error | 1,665,584 | 7,946,563 | 178 |
| pipeline-lookups | no error | no error | 677,820 | 2,457,767 | 76 |
| pipeline-stalls | no error | no error | 336,207 | 1,152,558 | 38 |
| pipeline-order | no error | no error | 212,605 | 762,070 | 25 |
| pipeline-moves | no error | no error | 2,069,889 | 7,413,388 | 201 |
| pipeline-aging | no error | no error | 483,937 | 1,797,172 | 43 |
| pipeline-plant1 | lookup misses a live flow | as expected | 2,874 | 5,981 | 0 |
| pipeline-plant2 | no error (equivalent plant) | no error | 2,068,833 | 7,411,252 | 194 |
| pipeline-plant3 | lookup misses a live flow | as expected | 845 | 1,403 | 0 |
| pipeline-plant4 | sram read passes a queued write of its slot | as expected | 2,553 | 4,852 | 0 |
| pipeline-plant5 | lookup misses a live flow | as expected | 3,373 | 6,369 | 0 |
| pipeline-plant6 | lookup misses a live flow | as expected | 813 | 1,329 | 0 |
| pipeline-plant7 | forward verdict passes an older frame of its flow | as expected | 902 | 1,700 | 0 |
| pipeline-plant8 | two pending entries with one bucket and fingerprint | as expected | 276 | 419 | 0 |
| pipeline-plant9 | end status lost | as expected | 305 | 436 | 0 |
| pipeline-plant10 | compare job names an entry that has left | as expected | 2,176 | 4,090 | 0 |
| pipeline-plant11 | record differs from the reference | as expected | 1,885 | 3,883 | 0 |
| pipeline-plant12 | two pending entries with one bucket and fingerprint | as expected | 570 | 863 | 0 |
| pipeline-plant13 | record differs from the reference | as expected | 1,715 | 3,553 | 0 |

All 48 runs were as expected. The whole target took 2,038 s (33 min 58 s) including compilation, with 1,554 s in the verifiers. The longest runs were pipeline-moves (201 s), pipeline-plant2 (194 s), messages-plant22 (178 s) and messages-maintenance (170 s). A run of the whole target at commit cf06c47, before the descriptor arrays were sized by DEPTH0, gave the same states in every correct run and was also as expected, but messages-maintenance took 268 s of its 300.

```
messages-flows:    1528977 states, 5898321 rules fired in 111s.
messages-passing:  1565903 states, 7370917 rules fired in 161s.
messages-collide:  1608271 states, 6248609 rules fired in 113s.
murphi: messages-plant20 gives the expected counterexample (forward verdict passes an older frame of its flow)
murphi: messages-plant21 gives the expected counterexample (newer frame hits a flow that an older frame of its lane deletes)
murphi: messages-plant22 passes
murphi: all 48 runs as expected, logs in build/murphi
```

The states explored before a counterexample, and the detail of the trace, vary from run to run because the verifier's threads race.

The target was run again on the merge with main (commit 0d408ba, whose murphi/ files are those of 84ef1e6). Every message run and the five correct pipeline runs were as expected, with the same states, but the target stopped at pipeline-plant1, which found "lookup owns a slot whose fingerprint is clear" instead of "lookup misses a live flow":

```
murphi: pipeline-plant1 did not give "lookup misses a live flow" (exit 1), see build/murphi/pipeline-plant1.log
	1944 states, 3722 rules fired in 0s.
```

Both are failures of the planted fault, found at about the same depth, and which one is reported first depends on the race between the two threads. Ten more runs of the same binary gave "lookup misses a live flow" nine times and the other property once. The pipeline model and model.mk did not change here, so the flake was there before, but make model can fail on it about one time in ten. pipeline-plant1 to pipeline-plant13 were then run again on their own, all as expected. Accepting either property for plant 1, or running plants on one thread, was not done.

## Cutting the new runs down

The first form of the flows run had a third key that shared key 0's pair, three slots, and every key free to miss, be inserted and be deleted. It ran past 300 s at 9.65 million states with 1.2 million still queued, and so did the two-key form in which key 1 could miss. Key 1 is now an established flow of port 0 for the whole run, which is the case the limit was made for, an established frame of another flow passing a frame of a flow that changes. The false positive became the collide run, which gives key 1 the pair of key 0.

A lane's good flag is read only in the step that handles its end status, a frame's stray mark only while its lookup is undecided, and its hit mark only while an older frame of the lane is there. The model now clears them at those points. No rule changed, and the order run went from 3.08 to 1.10 million states. The three-descriptor rewrite left the state counts of the order and flows runs as they were, and sizing the descriptor arrays by DEPTH0 took messages-maintenance back from 268 s to 190 s at the same states.

Three descriptors multiplied the states again. The passing run fits only with the third frame's keys restricted and no SYN from port 1, and the collide run only with key 1 present.

| Run | Before | After |
|---|---|---|
| order | 3,076,748 states, 147 s (a8f91c4) | 1,099,987 states (flags cleared) |
| lanes, maintenance, takeover, keys | 1.38, 3.67, 0.25 and 1.52 M states (a8f91c4) | 1.31, 3.46, 0.24 and 1.44 M states |
| flows, key 1 free to miss | past 300 s at 9.65 M states | |
| flows, key 1 present, flags kept | 4,060,250 states, 237 s | 1,528,977 states (flags cleared) |
| passing, any three frames, lists of four | past 300 s at 6.06 M states | |
| passing, at most two frames of key 0 and one of key 1 | past 300 s at 5.25 M states | |
| passing, keys 0, 1, 0 only, no strays of key 1 | all 4.63 M states searched in 234 s, liveness pass unfinished at 300 s | |
| passing, as above without port 1's SYN | 625,673 states, 62 s | |
| passing, four orders, strays of both keys, no SYN from port 1 | | 1,565,903 states (as run) |
| collide, key 1 free to miss | past 300 s at 8.45 M states | |
| collide, key 1 free to miss, no SYN from port 1 | all 4.43 M states searched in 218 s, liveness pass unfinished at 300 s | 1,608,271 states with key 1 present (as run) |

The development figures are from single runs on the shared machine at uncommitted states of the model. The two runs whose search finished found no error before they were stopped in the liveness pass, which does not count as a pass.

## Not checked

Rules 33 to 37 are checked only in runs without epochs, moves, aging or the takeover, because the pipeline model has one undecided lookup per lane. In the flows, passing and collide runs the second flow is never missed, inserted or deleted, so a narrowed rule between two flows that both change is not checked, and no message run reaches PENDING_COLLIDE (the pipeline model checks rule 41). The passing run holds three frames only in four key orders and sends no SYN from port 1. The model has no time, so the latency for which the rules were narrowed is shown only by the engine cases rst-blocks-lane and miss-holds-hit, which were not rerun here (no RTL changed). Plants 20 and 21 have no directed engine case of their own. The bit-exact model still has no rule 37.

The pipeline model is unchanged. The rule that a compare job written by the M2 of its R2 cycle is answered from permit and opener alone is not modelled, because the pipeline model has no holds. The release tail rule cannot fail in the pipeline model, whose only release is a visibility event. The pick parity and the compare queue order are not modelled. Time, the FIN states, the caps, insert failure, chains of moves, the epoch wrap, the filter clear and the export FIFO stay outside both models, and the pipeline model still has no holds, bad end statuses, deny records or epochs.

## Earlier runs

The runs at commit a8f91c4 brought both models to the design of the pipelined engine before its RTL was written. That final run had 42 runs, all as expected, in 1,469 s, the longest pipeline-moves at 205 s.

### Runs that decided something

The models were brought to the design of the pipelined engine (the flow engine document, section Pipelined engine), which differed from them in five places. Four faults of that design came out, each now a rule of the protocol models document with its planted variant and a directed case:

- The order run, with two undecided lookups on port 0 and lookups that go round after a false positive, first stopped with "newer frame hits a flow that an older frame of its lane deletes". A newer SYN hit while the older RST went round, and the RST then deleted the flow. A second trace had the RST decided but its delete waiting behind port 1's hold. The newer lookup now goes round while the older frame is an RST that is undecided or waits (rule 36, plant 17).
- It then stopped with "forward verdict passes an older frame of its flow". A newer hit waited in its place while the older SYN went round, port 1's RST deleted the flow, and the older lookup missed. The miss freed the older place, and the newer verdict was delivered while the older frame waited for its insert. A verdict decided ahead of the older lookup now waits for the older frame's verdict (rule 37, plant 18).
- It then stopped with "deadlock". The newer frame took a hold while the older lookup went round, and the older lookup met a hold of its own lane on every pass. A newer lookup now takes no hold while the older is undecided (rule 35, plant 19).
- The pipeline moves run stopped with "record differs from the reference" once lookups on busy slots became compare jobs. A job made while a move held its locks reached the record path after the commit's M2 had released them, found no lock, and wrote its refresh to the source, so the moved record lost it. A commit now marks the cleared entry, and a job on a marked entry sends its update round (rule 39, plant 11).

The design's own rules each got a planted variant that the models catch: the newer lookup's miss or handover (messages-plant14, review row 38), the own lane's hold (messages-plant15, review row 46), the verdict place order (messages-plant16), the compare job's update under a lock (pipeline-plant13), the M1 merge of port B (pipeline-plant6), the leave rule of the in-flight table (pipeline-plant10, review row 36) and the (i1, fp) collision (pipeline-plant12).

Two plants of the first pipeline model changed. Plant 2 (source cleared before the destination is set) finds no error now, because every reader merges both port B writes of M3. It runs as a correct configuration so that the target fails if that changes. Plant 6 used to issue port B writes in M2 cycles, which the design no longer does, and now removes the M1 merge. Plants 1, 3 and 5 now stop on "lookup misses a live flow", which is the shorter trace in the new timing, and plant 8 on the renamed property of the (i1, fp) search.

### Cutting the models down

With two undecided lookups allowed in every message run, the lanes run grew from 1.38 million states and 64 s to 4.32 million states and 208 s, and with false positives on both ports the order configuration reached 5.80 million states and 266 s. Overlapping frames and false positives now run only in the order run, which has no epoch change, and only port 0's lookups go round without a cause. The lanes run is back at its old size.

In the pipeline model, the lookups run with new-flow stalls took 462 s at 1.85 million states on two threads, first with the design's pick parity and a free choice of the cycle in which the record path takes a compare job. The parity bit and that choice went (a job is decided in the first cycle without M2 once its image is known), which gave 1.57 million states and 200 s, still too close to the limit. The stalls of the new-flow unit now run without end statuses in a run of their own, and the lookups run has end statuses and no stalls.

| Run | Before | After |
|---|---|---|
| messages lanes | 4.32 M states, 208 s | 1.38 M states, 64 s (order run apart) |
| messages order | 5.80 M states, 266 s (false positives on both ports) | 3.08 M states, 141 s |
| pipeline lookups | 1.85 M states, 462 s (parity, free job cycle) | 0.68 M states, 73 s (no stalls), stalls run 0.34 M states, 33 s |

Times in this table are from single runs during development at the model's draft commits, on the shared machine.

### Checks of the properties

Besides the planted variants, these mutated copies of the pipeline model at commit fd82649 (in /tmp, not kept) were run once each:

| Mutation | Run settings | Result |
|---|---|---|
| N3 drops lane 1's misses instead of attaching them | lookups | "miss lost" fails |
| release takes its tail at once | lookups, stalls, order | no error (0.65 M, 0.30 M and 0.19 M states, one thread) |
| M1 does not merge the second port B write | moves | no error (2.12 M states, 206 s) |
| M2 locks a busy candidate instead of making a compare job | lookups | "two in-flight entries for one slot" |
| M2 takes a candidate whose fingerprint is clear | lookups | "lookup owns a slot whose fingerprint is clear" |
| an entry leaves with a compare job outstanding | lookups | "compare job finds its entry gone" |
| an entry leaves while it holds a lock | lookups | "write queued for a slot without an in-flight entry" |

The second and third rows are why the release tail and the second-write merge have no planted variant (see the protocol models document, What the models leave out). The last four rows show properties that no planted variant now stops on first, since plants 1 and 5 stop on "lookup misses a live flow" in the new timing.

The earlier unchecked properties ("lookup updates a stale record" alone, a state write for a frame that ended bad, "no free pending entry", "visibility event for an entry that is not inserted", "release finds its in-flight entry gone", "released frame is not attached", "attachment list longer than the model allows") are still not seen to fail.

### First split-engine models

The first split-engine models (commit 27eb797) ran 30 configurations, the longest 145 s. Their record found a lane's next lookup granted ahead of its own end status (now rule 29), plants 6 and 8 silent until the new-flow unit could stall, the deny record met from the other side (rule 24 and case 20), and the handover behind the end of the walk (rules 22 and plants 12 and 13). Their first versions were cut from 26.8 million states (messages, stopped at 600 s) and 4.0 and 4.9 million states (pipeline, stopped at 400 s) to the runs above.

## Planted runs on one thread

A rerun of `make model` on the merge 0d408ba stopped at pipeline-plant1, which
named a different violated property from the expected one. That plant violates
two properties at the same depth, and with two verifier threads either can be
reported first (the expected one in nine of ten reruns of the same binary).
Since commit a1d7d2b the planted runs search on one thread, whose breadth-first
order is fixed; the two equivalent plants, which must pass, stay on two
threads. All 35 planted runs then gave their expected result (the longest
counterexample run 19 s, the equivalent plants 180 and 195 s), and three
reruns of pipeline-plant1 all named "lookup misses a live flow". The 13
configurations that must pass were not rerun after this change, which does not
touch them.

## Whole run on 6350090

`make model` on 6350090, with the message model's rule 4 and plant 23: all 49
runs as expected in 41 min 17 s, one verifier at a time on an otherwise lightly
loaded machine, each within its 300 s limit.

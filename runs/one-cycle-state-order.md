# One-cycle engine: order of a flow's state changes across lanes

The one-cycle engine lets a state change go round without taking the slot's
hold while any older lookup of its lane is undecided, and only the lane's own
contexts hold it back. A later event of the same flow from the partner lane
can then take the hold or delete the flow first. In cadence_fin_partner_rst
a FIN from port 1, answered behind a colliding SYN of port 1, goes round, and
port 0's RST deletes the flow with its export record at EST instead of
FIN_ANSWER in 8 of 20 trials (seed 1). The engine check partner-order fails
8 of 300 runs. Both stay listed misses (design review row 67). The chip's
pipelined engine passes cadence_fin_partner_rst.

Three fixes were built, and a fresh review broke each with reproduced engine
cases. The match stage is back at the rule of 4a49012, with one repair from
the third attempt kept: a hold or an RST's delete decided in the cycle its
slot's in-flight entry leaves keeps the entry's image.

## Answer order across lanes (a167c3e, 099fcfa, 3677176)

Every answered context recorded the contexts answered before it, and a
change waited for every earlier change still going round, of its lane or of
its slot from any lane. cadence_fin_partner_rst and partner-order passed and
ENGINE=onecycle tb-smoke passed 56 of 56. The review found:

| Case | Seen |
|---|---|
| lane-wake-order | an RST woken and answered ahead of its lane's older FIN of the same flow waited for nothing the FIN did, and deleted the flow first: 33 of 44 runs exported EST |
| partner-wait | every later change of lane 0 waited behind a FIN that waited for lane 1's FIN, until the waiting contexts took every grant: 117 of 180 frames of lanes 2 to 7 past LATENCY_LIMIT, worst 904 cycles (4a49012: none, worst 49) |

Reasoning over the rule also found a cycle of waits through the older-RST
rule (two lanes, each with an RST, a later undecided frame of its flow and a
FIN of the other flow answered early), which no case reached.

## The hold at once (2fdc021)

A change waited only for an older undecided lookup of its lane with the same
bucket_1 and fingerprint and for an older change of its lane to the same
slot, and otherwise took the hold at once, which a later event of the flow
from any lane met. An older lookup that met a younger frame's hold as a false
positive was excluded. Along the way a trace of lane-wake-order showed the
lookup comparing its pair from its context, which on a first pass still held
the previous user's fields, and the pair was taken from the lookup instead.
The engine testbench passed, with two testbench races mended (below). The
second review found that a hold taken behind an older undecided lookup lasts
until that lookup is decided, and that lookup can wait on maintenance that
needs the held slot or the in-flight room:

| Case | Seen on 2fdc021 | 4a49012 |
|---|---|---|
| held-move | the insert behind the older SYN must move the held flow: deadlock, 6 of 6 runs | passes |
| held-replace | a replace of a deny record meets the held slot: deadlock, 6 of 6 | passes |
| held-room | 16 such holds close the grant room for every lane: 12 of 28 frames without a verdict | passes |
| held-lane | the lane's next frames wait behind the hold: 152 to 229 cycles against 126 | at most 100 |
| held-lane-long | classifier latency 350 to 450: 184 to 380 cycles | 129 to 252 (listed) |

This also contradicts the protocol models' rule 35, which forbids a newer
lookup's hold while the lane's older lookup is undecided.

## Testbench races mended on the way

The engine testbench registered a decision with the model only if the engine
was still running after the edge that reported it, and cleared the model's
table when it started a takeover, before the engine's last decisions on that
table. With 2fdc021's timing, flows-takeover showed a hit decided in the last
running cycle as a verdict for no lookup, and then as a hit where the cleared
model had none. A decision now counts if the engine ran before that edge, and
the model loses its table once the engine has stopped. engine-test passes
with this testbench on the restored match stage.

## Runs on the restored rule (7b68218 and later)

| Run | Result |
|---|---|
| make engine-test | partner-order (8 of 300) and held-lane-long listed and failing, collide-lane listed; lane-wake-order, partner-wait, held-move, held-replace, held-room and held-lane pass |
| cadence_fin_meets_answer, ENGINE=onecycle | trials 0 to 9 EST, 10 to 19 FIN_OPENER; the model has FIN_OPENER from trial 1 (listed) |
| cadence_fin_partner_rst, ENGINE=onecycle | listed, 8 of 20 trials EST |

## Planted faults

make engine-plant on 6350090 (engine testbench with the new cases and the
takeover change) caught 38 of 39 plants as listed. fields-lost-stopping made
verdict_places' assertion stop the run ("verdict of lane 2 tag 102 for a place
not waiting for it") before the takeover-win check that caught it on f4c7c30,
so its expected report is now that assertion, and it is caught. Why the
assertion now comes first was not traced.

## Full length

make tb-full with ENGINE=onecycle, first run on 6220ed8, passed 54 of 56
cases and both drift corners, with cadence_fin_meets_answer and
cadence_partner_wait failing as listed (runs/tb-full.md).

## Answer order of one slot, parked (9f15033, 90efc6c, 46e592a)

The cause is the one above. The FIN's change goes round behind its lane's
older SYN, and nothing made the partner's later state events of the flow wait
for it. Each context now records, when it is answered, the contexts of every
lane answered before it (ctx_earlier). A hold, a write or an RST's delete
waits while an older lookup of its lane is undecided, as before, or while a
change of the same slot answered before it, from any lane, still waits. The
wait for the lane's older changes of other slots is dropped. A change that
waits only for an earlier change of its slot is parked on that change
(ctx_behind, ctx_leader) and goes round once it has left, so it takes no grant
while it waits.

The two withdrawn fixes fail where this one differs. Waiting for every change
of the lane answered earlier, whatever its slot, is what piled partner-wait's
lane 0 changes of other flows behind one FIN and took the contexts and the
grants. Waiting in the lane's frame order while waiting in answer order
across lanes allows a cycle: both ports of a pair, each with an older FIN and
a newer event of one flow answered first (lane-wake-order's shape on both
ports). With answer order for every wait between changes, a wait always goes
to a change answered strictly earlier. The cycle through older_reset claimed
above cannot occur, because a change that waits for an undecided lookup of
its lane reaches a change only through an older RST, which the two verdict
places force to be answered before the waiting change was granted.

The engine case pair-wake-order puts lane-wake-order's shape on both ports of
a pair, and 36 of its 44 runs answer both RSTs ahead of both FINs. A variant of
the match stage with the mixed order (not committed) went round for ever:

    pair-wake-order: 43 of 44 runs wrong, 36 with both RSTs decided ahead of both FINs, exported states: -1 x43 4 x1

On 90efc6c the same case left contexts parked for good in 39 of 44 runs. An
in-flight entry leaves the table in its first idle cycle, and a decision in
that cycle could take the slot's hold or lock it for an RST's delete. The
hold's write kept the entry valid while the leave cleared its image flag, so
later lookups of the slot parked for a read that was never issued. A new
assertion ("slot 31a8 held or deleted without its image") fires there, and on
40899e3 too, in pair-wake-order and in partner-order, so the race is older
than the order change, which only made such decisions frequent. 46e592a keeps
the image flag with the hold, and pair-wake-order passes 44 of 44.

lane-wake-order answers the lane's newer RST before its older FIN of the same
flow, and the specification now leaves the order of those two changes free.
Its check accepts an RST export at FIN_ANSWER or EST, and in addition requires
the flow's fingerprint to be cleared. A copy whose RST delete writes 0x001
instead of clearing the fingerprint fails it in 44 of 44 runs
("lane-wake-order: FIN at 2, RST at 6: 1 exports, first reason 1 state 3,
filter 001"). The new engine case partner-hold adds the opener's FIN from the
partner lane, which takes the hold ahead of the waiting FIN's change, before
the RST:

    partner-hold: classifier 150, opener's FIN 20 and RST 40 cycles later: 1 exports, first reason 1 state 2 against 4, decided at 1 2 3, verdicts 1 1 0 0 0
    partner-hold: 11 of 24 runs wrong, exported states: 2 x11 4 x13

| Run | 40899e3 | same rule, not parked (not committed) | 90efc6c (46e592a where given) |
|---|---|---|---|
| cadence_fin_partner_rst, ENGINE=onecycle, seed 1 | 8 of 20 EST, 632 SRAM reads | 20 of 20 FIN_ANSWER, 672 reads | 20 of 20 FIN_ANSWER, 708 reads |
| partner-order | 8 of 300 wrong | 0 of 300 | 0 of 300 |
| partner-hold | 11 of 24 FIN_OPENER | 0 of 24, all CLOSING | 0 of 24, all CLOSING |
| lane-wake-order (FIN_ANSWER, EST) | 44, 0 | 11, 33 | 11, 33 |
| pair-wake-order (46e592a's case) | 0 of 44 wrong, but the image assertion fires | 39 of 44 with contexts left parked | 39 of 44 with contexts left parked, 0 of 44 on 46e592a |
| partner-wait, lanes 2 to 7 late, worst | 0 of 180, 49 cycles | 0 of 180, 50 cycles | 0 of 180, 49 cycles |
| partner-wait, replay passes, SRAM reads | 127, 244 | 166, 235 | 129, 245 |
| lane-event-order, event-order | pass | pass | pass |
| held-move, held-replace, held-room, held-lane | pass | pass | pass |
| held-lane-long, collide-lane (listed) | 129 to 252, 109 to 205 cycles | unchanged | unchanged |
| cadence_fin_meets_answer, ENGINE=onecycle (listed) | trials 0 to 9 EST, 18 failed checks | unchanged | unchanged |
| cadence_partner_wait, ENGINE=onecycle (listed) | counter 2, drain 9, fate_lost 39, timeout 9, 2,476 SRAM reads | same failures, 2,360 reads | same failures, 2,360 reads |

make engine-test (held-lane-long and collide-lane listed and failing as
before), make tb-smoke ENGINE=onecycle (57 of 59 cases passing, the two listed
misses failing as before) and make lint, with and without ENGINE=onecycle,
pass on 90efc6c. In the
top-level case the parked RST reads the record again when it is woken, which
costs about two more SRAM reads a trial than going round, where its passes
mostly met the FIN's read and took the image.

A lane's RST now waits as long as the partner's earlier change, which can be
a classification of the partner lane's colliding SYN (up to 3,360 cycles at
the full pending share). While it waits, rule 36 sends the lane's newer
lookups of the same bucket_1 and fingerprint round, and two of them take both
of the lane's verdict places. No case measures that wait.

make tb-full ENGINE=onecycle, make model and the pipelined engine's testbenches
were not run. The chip's pipelined engine is unchanged, and the message
model's rule 4 still has the lane-wide wait that the one-cycle engine no
longer makes.

On 3d9f62e (46e592a with its documents) make engine-test passed with
collide-lane and held-lane-long listed and failing, in 18 min 49 s, and make
lint, make lint ENGINE=onecycle and make tb-smoke ENGINE=onecycle passed in
12 min 11 s, 57 of 59 smoke cases with cadence_partner_wait and
cadence_fin_meets_answer listed, and cadence_fin_partner_rst passing
(708 SRAM reads).

## What the parked wait costs, and the withdrawal

A fresh review of 3d9f62e wrote five engine cases against it (183764e to
adc3a96). Two show that keeping the order of answers across lanes makes the
partner's event wait for a whole classification, and that the wait costs
other frames more than the rule allows. Two show the order fault itself in
shapes that the parked wait does not reach.

| Case | 3d9f62e | 40899e3 |
|---|---|---|
| partner-reset-wait, classifier 1,100: lane 0's ACKs later than 126 cycles | 16 of 20, worst 812 | none, worst 36 |
| partner-contexts: frames of lanes 4 to 7 later than 126 cycles | 116 of 160, worst 963, all 16 contexts in use for 983 cycles | none, worst 44, all 16 for 24 cycles |
| moved-order: wrong export state | 5 of 164 | 8 of 164 |
| partner-reset-verdict: export FIN_ANSWER and the later ACK dropped | 0 of 3 (FIN_ANSWER, but the ACK forwarded) | 0 of 3 (EST, the ACK dropped) |

In partner-reset-wait lane 0's first RST of a flow parks behind lane 1's
FIN, which waits behind lane 1's colliding SYN. The parked RST counts as an
open RST of its lane, so older_reset sends lane 0's second RST of the flow
round for the whole classification, its end status is never taken, lane 0's
four-deep end status queue fills and its later lookups stop. In
partner-contexts the inside lanes' opener FINs park behind the outside
lanes' waiting FINs, each keeping a context, until all 16 are taken and no
lane is granted. In moved-order a FIN decided in the cycle of the move's
source clear keeps the source slot as its target, so the RST decided at the
destination does not wait for it. In partner-reset-verdict the RST's delete
waits, so the flow is still in the table when the partner's ACK is decided.

The fault and the cost come from one place: the one-cycle engine applies a
lane's change only after the lane's older lookups are decided (model rule
35), so any order across lanes makes the partner's event wait as long, and
a waiting change keeps its context and its lane's end status place. Frames
dropped on other lanes weigh more than the state in one export record, so
the third fix was withdrawn like the two before it. The five cases stay:
partner-reset-wait and partner-contexts as bounds that any later fix must
keep, moved-order and partner-reset-verdict as listed misses beside
partner-order and partner-hold. A sixth, parked-epoch (8a7539f), checked the
parked wait across epoch changes and a takeover and reads ctx_behind, which
the restored rule does not have, so it was not kept.


## The restored rule, with the image repair

make engine-test on the restored match stage with the image repair failed
first on the three new cases that show the fault, which were not yet
listed, and passed once they were (make engine-sim, 15 min 14 s), with six
listed misses:

| Check | Result |
|---|---|
| partner-order | 8 of 300 runs wrong (listed) |
| partner-hold | 11 of 24, exported FIN_OPENER against CLOSING (listed) |
| moved-order | 8 of 164, 109 with the FIN decided first (listed) |
| partner-reset-verdict | 3 of 3 exported EST, the ACK dropped (listed) |
| collide-lane, held-lane-long | as before (listed) |
| partner-reset-wait | 0 of 20 ACKs late at classifier latencies 300 and 1,100, worst 36 cycles |
| partner-contexts | 0 of 160 late, worst 44, 10 of 10 flows CLOSING |
| pair-wake-order | 0 of 44 wrong, no image assertion |
| lane-wake-order | 44 of 44 FIN_ANSWER |
| partner-wait | 0 of 180 late, worst 49 |

make lint, make lint ENGINE=onecycle and make tb-smoke ENGINE=onecycle passed
in 10 min 32 s, 56 of 59 smoke cases with cadence_fin_partner_rst (8 of 20
trials EST, 632 SRAM reads), cadence_fin_meets_answer and
cadence_partner_wait listed.

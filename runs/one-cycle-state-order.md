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

Two fixes were built, and a fresh review broke each with reproduced engine
cases. The match stage is back at the rule of 4a49012 (commit 7b68218).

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

## Not run

make tb-full with ENGINE=onecycle was not run.

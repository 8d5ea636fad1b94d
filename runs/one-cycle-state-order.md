# One-cycle engine: order of a flow's state changes across lanes

The one-cycle engine let a state change go round without taking the slot's
hold while any older lookup of its lane was undecided, and only the lane's
own contexts held it back. A later event of the same flow from the partner
lane could then take the hold or delete the flow first. In
cadence_fin_partner_rst a FIN from port 1, answered behind a colliding SYN
of port 1, went round, and port 0's RST deleted the flow with its export
record at EST instead of FIN_ANSWER in 8 of 20 trials (seed 1). The engine
check partner-order failed 8 of 300 runs. Both were listed misses (design
review row 67).

## First form, replaced

Commit a167c3e kept match order across lanes by recording, for every
answered context, the contexts answered before it, and let a change wait for
every earlier change still going round, of its lane or of its slot. The two
cases then passed and ENGINE=onecycle tb-smoke passed 56 of 56. A fresh
review of that change found two faults and reproduced both in the engine
testbench, each passing on the parent and failing on a167c3e:

| Case | Seen on a167c3e |
|---|---|
| lane-wake-order | an RST woken and answered ahead of its lane's older FIN of the same flow deleted the flow first, because the FIN was answered after it: 33 of 44 runs exported EST |
| partner-wait | every later change of lane 0 waited behind a FIN that waited for lane 1's FIN, until the waiting contexts took every grant: 117 of 180 frames of lanes 2 to 7 past LATENCY_LIMIT, worst 904 cycles (parent: none, worst 49) |

Reasoning over the same rule also found a cycle of waits through the
older-RST rule (two lanes, each with an RST, an undecided frame of that
flow and a FIN of the other flow), which no case reached. Commits 099fcfa
and 3677176 had added a judgement of a lookup's event after an earlier
change; it went with the first form.

## Fix

Commit 2fdc021 gives up waits that cross lanes. A change waits only for an
older undecided lookup of its lane with the same bucket_1 and fingerprint
and for an older change of its lane to the same slot, and otherwise takes
the hold at once (or applies when its frame has already ended good). A later
event of the flow from any lane meets the hold, as the specification's State
events rule has it. An older lookup of the lane that meets a younger frame's
hold as a false positive is excluded instead of going round, since the
holder's end status comes after its own. The change also takes the pair
from the lookup, because on a first pass its context still held the fields
of the context's last user (the first trace of lane-wake-order showed an RST
comparing against the previous lookup's fingerprint and taking the hold
ahead of the older FIN, which then went round for ever).

The engine testbench registered a decision with the model only when the
engine was still running after the edge that reported it, and cleared the
model's table as soon as it started a takeover. With the new timing a hit
decided in the last running cycle of flows-takeover came out as a verdict
for no lookup, and then as a hit where the cleared model had none. The
testbench now counts a decision if the engine ran before that edge, and
clears the model's table once the engine has stopped.

## Runs

| Run | Commit | Result |
|---|---|---|
| make engine-test | 4a49012 | passes, partner-order listed (8 of 300) |
| make engine-test | a167c3e | passes; on the review branch lane-wake-order and partner-wait fail |
| make engine-test | 2fdc021 | passes; partner-order, lane-wake-order, partner-wait, lane-event-order and event-order pass, collide-lane the one listed miss |
| cadence_fin_partner_rst, ENGINE=onecycle | 4a49012 / 2fdc021 | 8 of 20 trials EST / every trial FIN_ANSWER |
| make tb-smoke ENGINE=onecycle | 2fdc021 RTL | 57 of 58 pass, cadence_fin_meets_answer the listed miss |

cadence_fin_meets_answer (one-cycle engine) exports trials 0 to 10 in EST
and 11 to 19 in FIN_OPENER. The SYN-ACK holds its slot from its lookup at
about 1.48 us until its end status, which port 1 sends only after its older
colliding SYN is decided at 2.67 to 2.99 us. A FIN within the hold is judged
on NEW. The model takes the SYN-ACK's end at the pins and has FIN_OPENER for
trials 1 to 10, so the case is a listed miss for that reason. With the
pipelined engine the case passes.

## Not run

make engine-plant and make tb-full with ENGINE=onecycle were not run on
2fdc021. The narrowed hold rule is model-checked only as recorded in
runs/model-murphi.md.

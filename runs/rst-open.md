# Order rules of a lane's newer lookup

With two undecided lookups per lane, the design gives three order rules for
the newer one (model rules 34 to 36). The record path already sent a newer
lookup's state change round while its lane's older lookup was undecided, but
the bit-exact model still let that change take a hold at once. rst_open, the
rule that a newer lookup goes round behind the lane's older RST, was built
neither in match_loop nor in the model. No case of the engine testbench
reached either rule.

## Cause

Without rst_open, a lane's ACK that follows its own RST of the same flow is
answered from the in-flight image while the RST's delete waits behind the
other side's hold, and it is forwarded on a flow that the RST then deletes.
In arrival order that ACK is a miss.

The model queued a newer lookup's state event at its decision. When the
older lookup of the lane was still undecided, the model held a flow that the
engine did not hold. Another lane's RST of that flow then waited in the model
behind the newer frame's end status, so the model kept the flow that the
engine had already deleted, and answered the next frame as a hit.

## Fix

The model now holds a newer lookup's state event back until the lane's
older lookup is decided, and drops it at a bad end. A lane lookup goes round
in the model while an older frame of its lane is an RST whose lookup is
undecided or whose event has not yet been applied or dropped.

match_loop keeps per lane a bit per verdict place for an undecided RST
lookup (rst_wait) and a flag for the RST that passed M2 to a read or a compare
job (rst_open). The flag stays after RW's decision only if that decision took
a hold or sent the update round, and then until the RST's end status finds
the hold or nothing, or until the RST's waiting update leaves its context. A
lookup already older than the RST when RW decided it is spared, because the
RST's delete waits for it. Only lane lookups go round by these terms.

The scoreboard took the delete commit of an RST applied by its update pass for
an age commit, and now checks it as a delete that the model has already made.

## Results

make model-test passes 111 cases on commit 9663f8e, and make model-test-planted
catches the three new planted errors (a newer hold taken at once, no rst_open,
and no rst_open once the RST is decided). The engine cases rst-newer and
hold-newer were run with the testbench of commit 9663f8e on main at d59ced9
and with only one of the two parts of the fix:

```
main, rst-newer:
FAIL rst-newer: newer frame right behind the RST: RST V_FWD_HIT, newer frame V_FWD_HIT (V_FWD_HIT before the hold ended), 0 flows
FAIL rst-newer: newer frame after the RST's end: RST V_FWD_HIT, newer frame V_FWD_HIT (V_FWD_HIT before the hold ended), 0 flows
main, hold-newer:
FAIL decision: lane 0 tag 2: engine miss, model own verdict
FAIL verdict: lane 0 tag 2: engine V_DROP_NOSTATE, model V_FWD_HIT
model fixed, match_loop of main, rst-newer:
FAIL decision: lane 0 tag 2: engine decided it, the model's order rules send it round
```

| Tree | rst-newer | hold-newer |
|---|---|---|
| main d59ced9 | fails, the ACK gets V_FWD_HIT | fails, model and engine differ on the last ACK |
| main with the fixed model | fails, and the scoreboard finds the ACK decided | passes |
| main with the fixed match_loop | passes | fails as on main |
| commit 9663f8e | passes | passes |

make pipe-engine-test with PIPE_JOBS=2 on commit 4505e81 (9663f8e merged with
main) runs 46 cases with 1 failing check and 3 known misses, the same as main
with its 44 cases: release-kinds fails on abandon-order and the verdicts that
follow from it. make pipe-engine-plant catches 13 of 13 faults, rst-open-lost
included, make pipe-match-test passes 201 checks and make pipe-match-plant
catches 15 of 15.

Out of context (make ooc-match_loop at 100 MHz, placer static), with the
logic levels of scripts/logic_levels.py on the same netlist. The frequencies
of d1cca5a are those that the engine document records, and its levels come
from a synthesis of main at d59ced9, whose match_loop is that of d1cca5a.

| Commit | Seed 1 MHz | Seed 2 MHz | LUT4 | FF | Deepest path | Deepest into the new registers |
|---|---|---|---|---|---|---|
| d1cca5a (main) | 89.26 | 92.93 | 14,577 | 5,756 | 10 levels | |
| 9663f8e | 91.54 | 89.20 | 14,803 | 5,921 | 9 levels | 8 levels |

The first build took the RST's context from the end status's match and
reached 9 levels into rst_open, and the end status is now applied a cycle
late with the context taken at the RST's capture. The worst routed paths of
both seeds (m2_op into port_b_bucket, rw_hold_tag into a flight_word_3 write
address) do not pass the new logic. The match loop still misses 100 MHz, as
it did before.

## Unchecked

make pipe-match-test has no case of its own for rst_open. The model applies
an RST whose update went round at the end status that lets it through,
while the engine deletes at the later delete commit, so a lookup of another
lane in that window would be answered differently. The model also queues a
held-back change when the older lookup is decided, where the engine takes it
at the update's next pass, so another lane's event between the two is ordered
differently. No case places a lookup or an event in either window. The full-length run, the top-level testbench and the chip image were
not run on this change.

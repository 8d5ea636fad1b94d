# A lane's newer lookup waits only for its own flow

Two order rules for a lane's newer lookup held back more than the flow they
protect. The engine cases miss-holds-hit and rst-blocks-lane failed and were
listed as known misses.

## Cause

verdict_places offered only the older place of a lane, and held an older
miss's place back until the older frame's own verdict came from the new-flow
unit. A first frame that met two false positives therefore kept an
established frame of another flow behind it for the first frame's two passes,
and then for its classification. Both places stayed taken, so the lane's
next frame waited as well.

rst_open sent every lookup of the lane round behind a decided RST whose
delete waited for the other side's hold, whatever the lookup's flow.

Both rules exist for two frames of one flow, where the flow is deleted or
created between the two decisions.

## Fix

Both rules now compare bucket_1 and fp, which both units have and which is a
superset of the key. engine_front gives each lane lookup's pair with its lane
and place at g+6 (place_flow_valid), and verdict_places keeps it per place
and compares a lane's two places into a registered same_flow bit. A ready
newer place of another flow is offered ahead of an older place without a
verdict, and an older miss is held back only behind a newer verdict of the
same flow. match_loop keeps the RST's bucket_1 and fp beside rst_open and
sends a lookup round by rst_open only when its pair matches. rst_wait, the
rule for an RST still undecided, is unchanged and covers every flow of the
lane. The bit-exact model's rst_open compares i1 and fp of a decided RST in
the same way.

## Results

make pipe-engine-test with PIPE_JOBS=2 on commit 9c71c4a (main at 2a48458
merged):

```
miss-holds-hit: 1 false positives, older V_FWD_NEW after 234 cycles, newer V_FWD_HIT after 56, next V_FWD_HIT after 56
miss-holds-hit: 2 false positives, older V_FWD_NEW after 286 cycles, newer V_FWD_HIT after 56, next V_FWD_HIT after 56
rst-blocks-lane: RST V_FWD_HIT, frame of another flow V_FWD_HIT after 42 cycles
48 cases, 1 failing checks, 3 known misses
```

| Case | Before (f216cea) | After (9c71c4a) | Limit |
|---|---|---|---|
| miss-holds-hit, newer hit after 2 false positives | 237 cycles | 56 cycles | 60 |
| miss-holds-hit, the lane's next frame | 236 cycles | 56 cycles | 60 |
| rst-blocks-lane, frame of another flow | 630 cycles | 42 cycles | 60 |
| pipe-engine-test | 1 failing check, 5 known misses | 1 failing check, 3 known misses | |

The failing check is release-kinds' verdict check, which follows from
abandon-order as before. rst-newer and hold-newer pass.

OUT_OF_CONTEXT

## Other runs

| Command | Result |
|---|---|
| `PLANT_ONLY=rst-open-lost,rst-open-any-flow,places-any-flow make pipe-engine-plant` | 3 of 3 caught (rst-newer, rst-blocks-lane, miss-holds-hit) |
| `make pipe-front-test` | engine_front (place-flow 70,786 checks), verdict_places (other-flow-ahead 1,171 checks), sram_queues pass |
| `make pipe-front-plant` | 21 caught, 0 not, flows-always-same, fp-not-compared and place-flow-late among them |
| `make model-test` | 112 passed, 0 failed |
| `make model-test-planted` | 30 of 30 caught, the new plant by pipe_other_flow_passes_delete_behind_hold |
MATCH_RUNS

## Unchecked

A plant that only drops same_flow from the held-back term (hold-back-any-flow)
was missed by miss-holds-hit. A newer verdict of another flow is now offered
at once, so the held-back term meets it only when a register source of the
same lane takes the cycle of the older miss's release. That plant was
replaced by places-any-flow, which takes both places as one flow. No engine
case holds a newer hit behind an older miss of the same flow, because a
second frame of one key meets the same false positives. The verdict_places
testbench checks that rule against its reference.

The message model's rules 36 and 37 were not changed or rerun. The full set
of engine plants, the top-level testbench, the full-length run and the chip
image were not run on this change.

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

make pipe-engine-test with PIPE_JOBS=2 on commit d14980b (main at 09b6e6e
merged):

```
miss-holds-hit: 1 false positives, older V_FWD_NEW after 234 cycles, newer V_FWD_HIT after 56, next V_FWD_HIT after 56
miss-holds-hit: 2 false positives, older V_FWD_NEW after 286 cycles, newer V_FWD_HIT after 56, next V_FWD_HIT after 56
rst-blocks-lane: RST V_FWD_HIT, frame of another flow V_FWD_HIT after 42 cycles
49 cases, 0 failing checks, 2 known misses
```

| Case | Before (f216cea) | After (d14980b) | Limit |
|---|---|---|---|
| miss-holds-hit, newer hit after 2 false positives | 237 cycles | 56 cycles | 60 |
| miss-holds-hit, the lane's next frame | 236 cycles | 56 cycles | 60 |
| rst-blocks-lane, frame of another flow | 630 cycles | 42 cycles | 60 |
| pipe-engine-test | 48 cases, 1 failing check, 5 known misses | 49 cases, 0 failing checks, 2 known misses | |

Before the last merge of main (commit 9c71c4a) the run had 48 cases, 1
failing check and 3 known misses, the failing check being release-kinds'
verdict check, which followed from abandon-order as on main. rst-newer and
hold-newer pass on both. move-held is reported as stale on seed 1, as on
main, because it is listed for seed 6.

make ooc-verdict_places and make ooc-match_loop at 100 MHz, seeds 1 and 2.
Before is main at ca23039, after is d14980b, and the middle column is this
change before the merge of main's Icarus forms of both units (329665a).

```
| match_loop | 1 | 100.82 | 11183 | 219 | 128 | 5244 | 4 | 12667 | 9 levels, 2.33 ns logic, 7.59 ns routing, match_op_q_TRELLIS_FF_Q_7.Q to unit.m2_own_hold_TRELLIS_FF_Q.DI |
| match_loop | 2 | 96.14 | 11183 | 219 | 128 | 5244 | 4 | 12667 | 8 levels, 2.12 ns logic, 8.28 ns routing, match_op_q_TRELLIS_FF_Q_17.Q to unit.m2_busy_TRELLIS_FF_Q_3.DI |
| verdict_places | 1 | 130.01 | 1608 | 0 | 0 | 748 | 0 | 1610 | 8 levels, 2.12 ns logic, 5.57 ns routing, ... |
| verdict_places | 2 | 129.57 | 1608 | 0 | 0 | 748 | 0 | 1610 | 8 levels, 2.12 ns logic, 5.59 ns routing, ... |
```

| Unit | Figure | ca23039 | 329665a | d14980b |
|---|---|---|---|---|
| match_loop | Fmax seed 1 | 97.20 MHz | 95.84 MHz | 100.82 MHz |
| match_loop | Fmax seed 2 | 90.92 MHz | 98.54 MHz | 96.14 MHz |
| match_loop | LUT4 | 11,069 | 11,313 | 11,183 |
| match_loop | FF | 5,036 | 5,244 | 5,244 |
| verdict_places | Fmax seed 1 | 130.55 MHz | 130.34 MHz | 130.01 MHz |
| verdict_places | Fmax seed 2 | 135.04 MHz | 126.02 MHz | 129.57 MHz |
| verdict_places | LUT4 | 1,536 | 1,786 | 1,608 |
| verdict_places | FF | 324 | 748 | 748 |

The FF column leaves out the wrapper's port registers. match_loop gains the
26 bits of bucket_1 and fp per lane (208 FF) and the compare in M1.
verdict_places gains 26 bits per place (416 FF) and the same_flow register
per lane. The worst paths of both units start where they did before the
change (match_op, and the walk and N3 verdict registers), and none ends in
the new registers. The match loop
still misses 100 MHz on one seed, as it did on main. main's own figures
after the Icarus forms (09b6e6e) were not taken, so the last column also
carries that merge. engine_front, which gains five registered outputs and
no logic, was not placed.

## Other runs

| Command | Result |
|---|---|
| `PLANT_ONLY=rst-open-lost,rst-open-any-flow,places-any-flow make pipe-engine-plant` | 3 of 3 caught (rst-newer, rst-blocks-lane, miss-holds-hit) (d14980b) |
| `make pipe-front-test` | engine_front (place-flow 70,786 checks), verdict_places (other-flow-ahead 1,171 checks), sram_queues pass (d14980b) |
| `make pipe-front-plant` | 21 caught, 0 not, flows-always-same, fp-not-compared and place-flow-late among them (d14980b) |
| `make model-test` | 114 passed, 0 failed (d14980b) |
| `make model-test-planted` | 32 of 32 caught, the new plant by pipe_other_flow_passes_delete_behind_hold (d14980b) |
| `make pipe-match-test` | 203 checks, PASS (d14980b) |
| `make pipe-match-plant` | 19 caught, 0 not (9c71c4a, whose match_loop is that of d14980b) |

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

# Two undecided lookups per lane

The pipelined engine's testbench listed shared-rate and cadence-spare as
misses. With every frame of lane 0 meeting another flow's fingerprint, the
lane ended a frame every 89.0 cycles against 50.4, and at line rate the
other lanes had almost no cycles spare.

## Cause

A lane sends each frame's end status behind its lookup and ahead of the
next frame's lookup, and link_rx kept both kinds in one request head.
engine_front could take the next lookup only after the end status, and the
end status only after its own lookup was decided, so each frame cost a
whole decision time plus two picks. Two passes after a false positive take
about 80 cycles from pick to decision with the testbench's SRAM.

## Fix

link_rx in flow_engine_pipe now keeps up to four end statuses in a queue
beside the request head, each marked as behind a lookup that waited in the
head when it arrived. engine_front requests a lane's end status once its own
lookup is decided (end_ready from verdict_places, compared by tag) and the
lane's lookup while a verdict place and a context are free, with the end
status first when both qualify. verdict_places holds an older miss's place
back when the newer lookup was answered first, until the older frame's own
verdict is delivered, so a lane's verdicts keep arrival order. The record
path now sends a newer lookup's state change round while its lane's older
lookup is undecided, which the match loop's order rules assume.

## Results

make pipe-engine-test with PIPE_JOBS=2. One lookup is main at commit
1c966be, two lookups is commit 9d12b70. The cases tenth-spare and
tenth-spare-shared offer a frame every 45.4 cycles, a tenth over line rate,
and were run on both with the testbench of commit 9d12b70.

```
shared-fingerprint: spare cycles per lane against 50.4 cycles per 64-byte frame, frames offered every 50.4
  lane  frames  pick-decision  pick-end  worst  interval  spare
     0     375           82.3      94.0    109      50.4  -44.0  (under a tenth)
tenth-spare-shared: spare cycles per lane against 50.4 cycles per 64-byte frame, frames offered every 45.4
     0     408           80.2      92.2    107      46.3  -42.2  (under a tenth)
FAIL tenth-spare-shared: tenth-spare-shared lane 0: 408 of 418 frames ended, 46.3 cycles a frame
```

| Case | Lanes | Cycles a frame, one lookup | Cycles a frame, two lookups | Offered |
|---|---|---|---|---|
| line-rate | 0 to 7 | 50.4 | 50.4 | 50.4 |
| shared-fingerprint | 0 | 89.0 | 50.4 | 50.4 |
| tenth-spare | 0 to 7 | 49.1 | 45.3 to 45.4 | 45.4 |
| tenth-spare-shared | 0 | 90.6 | 46.3 | 45.4 |
| tenth-spare-shared | 1 to 7 | 48.6 | 45.3 to 45.4 | 45.4 |

The printed spare column is 50 less the time from a lookup's pick to its end
status at M2 (49.6 to 51.2 cycles on the ordinary lanes at line rate after, 49.0 to 51.4
before). That time is the decision time plus the end status's pick and nine
cycles to M2, and with two undecided lookups it no longer limits a lane, so
cadence-spare stays a listed miss with that figure. The rate shows the spare
instead. Every ordinary lane now keeps up a tenth over line rate, against
1.3 to 1.8 cycles spare before. The lane whose every frame meets a false
positive keeps line rate but has 4.1 cycles spare, short of a tenth, and
tenth-spare-shared is listed.

Out of context at 100 MHz (make ooc-engine_front and make ooc-verdict_places
on commit 9d12b70, seeds 1 and 2):

| Unit | Before (MHz) | After (MHz) | LUT4 before | LUT4 after | Deepest path |
|---|---|---|---|---|---|
| engine_front | 127.5, 129.0 | 116.8, 113.2 | 1,543 | 1,655 | 7 LUT4 levels |
| verdict_places | 168.8, 159.4 | 130.6, 135.0 | 977 | 1,536 | 8 LUT4 levels |

The first build of the front let the and-or select carry the whole request of
each end head, key included. Out of context nothing told synthesis that those
bits are zero, and engine_front came to 2,512 LUT4. It now takes only the tag,
epoch and good flag.

## Unchecked

rst_open, the rule that a lane's newer lookup goes round while its older
frame is an RST that has not been applied, is not built in match_loop. The
bit-exact model's order rules lack it and the newer-hold rule, and the
testbench follows the engine's match order, so no case checks either. The
verdict check of release-kinds fails as on 1c966be, with abandon-order. The
full-length run and the top-level testbench were not run on this change.

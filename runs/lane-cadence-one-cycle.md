# Lane cadence of the one-cycle engine

The chip as delivered, with the one-cycle flow engine, lost 64-byte frames at
line rate in both clock corners, with inserts at 500,000 a second and behind
false positives. The top-level cases lane_rate_rx_fast, lane_rate_tx_fast,
lane_rate_new_flows and lane_rate_false_positive fail on it, as do
shared_fingerprint and cx_retry_old_image.

## Cause

A lane had at most one undecided lookup, and its next request, end status
included, was granted only after the decision. The decision of a hit takes
the SRAM round trip, so a lane needed about 50 to 52 core cycles a frame
against the 50.4 that a 64-byte frame takes on the wire, and a false positive
added a second round trip.

With the lane freed, a second cause showed in the engine testbench. A lookup
that met a slot under another lookup's read went round at once, found the
slot free when it came back, read it again and sent the next lookup round in
turn. With four lanes on two flows of one bucket and fingerprint, lane 0 made
about 3.8 replays a lookup and the replays filled the arbiter's grants.

## Fix

The one-cycle engine takes the pipelined engine's scheme (commit b682f12).
link_rx keeps end statuses in a queue of four, lane_arbiter takes a lookup
head and an end head per lane, and verdict_places gives each lane two
verdict places. match_stage writes every verdict of a lookup decision into
the lookup's place and follows model rules 34 to 36 for a lane's newer
lookup. A lookup that meets a slot under a read now parks until the record
returns and keeps the entry, with its image, until its next pass, and a
returned record becomes the slot's image even for a false positive (commit
b3fee4c).

## Results

Engine testbench (make engine-test), new case shared-rate, and flood-latency:

| Check | d120001 | b682f12 | b3fee4c |
|---|---|---|---|
| shared-rate, frames past 126 cycles of 800 | 779, worst 3,733, 319 flits waiting | 697, worst 931, 79 flits | 0, worst 102, 5 flits |
| flood-latency, during the flood | 1,266 past 126, worst 539 | 15, worst 185 | 0, worst 86 |
| flood-latency, without the flood | 13, worst 159 | 0, worst 122 | 0, worst 61 |

```
FAIL shared-rate: 779 frames answered after 126 cycles, worst 3733, at most 319 flits waiting on a lane
shared-rate: 800 frames, 400 false positives, worst latency 102 cycles, at most 5 flits waiting
new-flow-flood: 2721 flood frames (32 inserted, 2689 V_DROP_CAP), worst established latency 86 cycles with the flood and 61 without
```

Top-level cases, seeds 1 to 4, run alone with run_cases.py two at a time.
Before is commit 60280c1 (doc/testbench.rst, Results), after is the merge
44c5503. Lost frames are those of the worst round.

| Case | Before, seeds 1 / 2 / 3 / 4 | After, seeds 1 to 4 |
|---|---|---|
| lane_rate_rx_fast (1 allowed) | 8 / 1 / 29 / 32 lost, worst 2,056 to 2,113 ns | none lost, worst 1,186 to 1,193 ns |
| lane_rate_tx_fast (none allowed) | 32 / 35 / 8 / 88 lost | none lost, worst 1,177 to 1,186 ns |
| lane_rate_new_flows (none on outside ports) | 5 / 7 / 13 / 30 lost | none lost on any port, worst 1,670 to 1,701 ns |
| lane_rate_false_positive (none allowed) | 137 of 150 lost | none lost, 150 false positives, worst 1,171 to 1,174 ns |

```
lane_rate_tx_fast: at most 0 frames lost in one round of 8
case lane_rate_tx_fast passed: 2025082 checks, 0 failed, 6408 frames in, 6408 forwarded, worst latency 1177 ns
lane_rate_false_positive: 0 of 150 frames lost on port 6, 150 false positives
```

shared_fingerprint and cx_retry_old_image failed with seed 1 on b682f12
(171 and 56 checks, worst 2,095 ns) and pass on b3fee4c (worst 1,362 and
1,826 ns). make tb-smoke TB_JOBS=2 TB_CASE_JOBS=2 passed 46 of 47 cases on
the merge 44c5503, with latency_limit_step as the listed miss (just kept at
LATENCY_LIMIT 28, limit + 30.6 cycles).

On commit de12426, which adds the room rule of fe10132, make tb-smoke
TB_JOBS=2 TB_CASE_JOBS=2 passed 49 of 50 cases with latency_limit_step as
the listed miss, and engine-test, engine-units-test, model-test, lint and
icarus-xcheck (10,186,032 samples, none X or Z) passed on fe10132.

## Review cases

Two faults of the change came from the review's cases. With every frame a
state event behind a false positive, both lookups of seven lanes took holds,
13 in-flight entries left the grant room low, and since that room also gated
the end statuses no hold could end (engine case hold-room, 6 of 24 runs
stopped; cadence_event_false_positive stopped in round 5 with seed 1). An end
status takes no in-flight entry and now needs only the queues' room. A lane's
RST could take a hold and delete its flow while an older FIN of the lane
still had its state change going round (lane-event-order, 7 of 300 runs;
cadence_fin_rst_order, 18 of 20 trials). A state change now also goes round
while an older lookup of its lane has one going round (commit 64c18c6).

| Check | 342ab95 | 64c18c6 |
|---|---|---|
| hold-room | 6 of 24 runs stopped | 0 of 24 |
| lane-event-order | 7 of 300 runs wrong | 0 of 300 |
| event-order (fails on main too) | 1 of 48 offsets wrong | 0 of 48 |
| cadence_event_false_positive, seeds 1 and 2 | stopped | passes |
| cadence_fin_rst_order, seeds 1 and 2 | 18 of 20 trials wrong (seed 1) | passes |

The 342ab95 column is the review's. make tb-smoke TB_JOBS=2 TB_CASE_JOBS=2
passed 52 of 54 cases on commit 9d9aed6, with key_before_fcs and
latency_limit_step listed.

## Size

make pack passes on the RTL of commit 9a4530d, but the image grows by about
3,900 logic cells against main at commit 9691ca9:

| Cell | main 9691ca9 | 9a4530d | Device |
|---|---|---|---|
| TRELLIS_COMB | 74,881 (90 %) | 78,826 (94 %) | 83,640 |
| TRELLIS_FF | 35,024 | 36,395 | 83,640 |
| LUT4 after synthesis | | 56,177 | |

```
pack_check: TRELLIS_COMB     78826 of   83640 (94 %)
io_reg_check: 153 pins, 0 errors, receive data delays 40 at 39 taps
pack: passed
```

## Unchecked

make tb-full was not run, so the 10 ms line-rate run and the long drift
corners stand from commit 936cb7c, before the change. The image was packed
but not placed or routed, and the out-of-context timing of lane_arbiter,
match_stage and verdict_places in the one-cycle engine was not run after the
change. The Murphi models were
not changed or rerun, since rules 33 to 37 are already theirs. The engine
testbench follows the engine's decisions and so cannot see a newer lookup
decided against the order rules, and no directed case forces each rule.

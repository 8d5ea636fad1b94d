# stalls and flood_all_ports at full length

`stalls` at full length failed 9 checks on seed 1, and `flood_all_ports` was a
listed miss with 146 DROP_LATENCY at full length. Both were traced in a build
that prints the ring and egress events of one lane, with the bench's frame
records beside them. Three causes were found in `stalls`, two of them in the
lane egress, and the same two explain the `flood_all_ports` failures together
with a check of that case that the specification does not support.

## Established frame held behind another flow's released frame

Frame 551 (port 6, 64 bytes) left 3,182 ns after its last byte. Seed 1, lane
6, on commit 1c966be:

| Time (us) | Event |
|---|---|
| 486.200 | released frame 519 (923 bytes) taken, on the wire to 493.8 |
| 488.393 | last byte of frame 535 of a new flow, flow hash 49 |
| 490.533 | V_FWD_NEW for frame 535, which waits behind 519 |
| 491.441 | last byte of frame 551, another flow with flow hash 49 |
| 491.880 | V_FWD_HIT for frame 551, marked held because hash 49 counts one released frame |
| 492.013 | the latency pointer has passed frame 551, inside the window of frame 519 |
| 493.440 | the second pass takes frame 535 ahead of frame 551 |
| 494.623 | first byte of frame 551 out |

A held frame took the hold limit instead of the latency limit, so the pointer
that had passed it changed nothing. The held mark existed for the first hits
of a new flow behind the flow's own released frames, but the 6-bit flow hash
cannot tell those from a frame of another flow. Held frames are gone. Every
established frame keeps the latency limit, and one that waits for a released
frame of its hash is dropped at once if a released frame holds the wire, or
else right after the second pass has taken the released frame of its hash.
With the fix, frame 551 is dropped at 492.040 us, while frame 519 holds the
wire. The lane lost its held candidate bits and the verdict look-ahead of the
released counts.

The cost is the first hits of a new flow that wait behind the flow's own
released frames and cannot meet 2 us. `cx_insert_visible` (6 frames) and
`cx_read_behind_write` (2 frames) failed in tb-smoke on it, and now check those
drops with `latency_drop_release`. A frame marked `may_release` can have been
released by the chip, so its wire time counts as a release window.

## Released frame starved at line rate

Frame 584 (port 6, 64 bytes, a new flow) got V_FWD_NEW at 499.747 us and was
dropped at the hold limit at 555.520 us. Port 6 received back to back from
496 to 562 us, and the egress was 1.1 to 1.8 us behind its ingress after the
released frames 519 and 535. Each time the backlog fell to 32 cycles an
established frame was ready, so the egress took descriptors 80 to 88 one
after another. Released frame 560, ready since 496.227 us, went only at 533.760 us,
when no established frame was ready, and frame 584 behind it reached the hold
limit.

```
TR 496747000 L6 decide est=1/80 held=0 rel=1/75 late=0/0 blocked=0 wready=1 wire=29 lat=79 hold=75 tail=75
TR 497413000 L6 decide est=1/81 held=0 rel=1/75 late=0/0 blocked=0 wready=1 wire=30 lat=80 hold=75 tail=75
...
TR 533733000 L6 decide est=0/88 held=0 rel=1/75 late=0/0 blocked=0 wready=1 wire=27 lat=88 hold=75 tail=75
TR 555520000 L6 eev kind=2 idx=79 ok=1 rw=0 wire=147
```

The tracing build prints the egress choice (established and released
candidate by descriptor, late flags, wire readiness and backlog in cycles) and
each ring event. Descriptor 75 is frame 560 and descriptor 79 frame 584.

The hold limit section of the specification leaves 1,140 cycles for the
insert, the release and the egress, so a released frame must not wait for a
free wire without bound. The egress now counts RELEASE_WAIT (512 cycles) from
the first choice that saw a released frame and from each released frame
taken, and then sends the oldest released frame ahead of the established
frames. At most one released frame in 512 cycles goes ahead in this way.
With the fix, frame 560 leaves at 507.167 us and frame 584 at 523.983 us. The
second waited longer than RELEASE_WAIT because no choice is made while a frame
is read out, and frame 639 (1,444 bytes) was cut through from 509.8 to 521.5
us.

## New-flow frame refused by the engine

Frame 2159 (port 6, 1,415 bytes) got V_DROP_CAP at 1,197.467 us, 40 ns after
its 64th byte. Port 6 then held its share of three pending entries, for frames
2135, 2136 and 2151, whose verdicts came at 1,200.400, 1,203.920 and
1,205.680 us. The engine was right, and the model, which inserts at the end
status without the classifier's delay, still had room, so INSERTS and
FLOWS_IN_USE ended one below it. `stalls` now takes the room of its misses from
the chip (`set_room_from_chip`), as the drift runs of `line_rate_short` do.

## flood_all_ports

At full length on commit 1c966be, lane 1 dropped frame 762 at the latency
limit. Its end stamp was written at 575.507 us and its verdict came at
576.187 us. The egress had started the sweep of its choice before the
candidate appeared, took a released SYN at 576.267 us, and dropped frame 762
at 576.707 us while that SYN held the wire. The specification allows this
drop. The case required DROP_LATENCY to stay at zero and did not allow for it,
so frame 762 also failed `fate_lost` and every later frame of its flow failed
`out_order`, which made up most of the 336,223 failed checks. All 146 drops
were of that kind or of the kind of frame 551. At smoke length, frame 7022
(port 5) was held behind the second SYN of another flow with the same flow
hash, which the chip had released, and left 2,194 ns after its last byte on
the old lane.

The case now checks every latency drop as `stalls` does, takes the room of
the SYNs from the chip, and marks the second SYN of a flow `may_release`,
since it can be released with the first. DROP_BUFFER must stay at zero as
before. It passes on the new lane and leaves the known-failure list. INSERTS
equalled the flows with a frame sent (3,220) on commit 1c966be as well, so the
INSERTS failure seen on commit 936cb7c did not recur and was not traced.

## Runs

`build/tb/tb_top --case NAME --seed N [--full]`. The old lane is that of
commit 1c966be, with the testbench of this branch where the row says so. The
new lane is that of commit 65e248c, which merges main's two undecided lookups
per lane into commit 47e5f1b; both give the figures below frame for frame, and
so does commit 881e413, the next merge of main, for stalls, flood_all_ports,
release_line_rate and release_same_hash at full length and for tb-smoke
(`40 passed, 0 failed`, 2 listed misses of 42). On commit 256e2af, the merge of
main's order rules of the newer lookup, tb-smoke gave the same summary and
stalls and flood_all_ports at full length the same figures.

| Run | Old lane | New lane |
|---|---|---|
| stalls --full, seed 1 | 9 failed, 2,272 of 2,424 sent, worst 3,182 ns | passed, 2,269 sent, worst 1,880 ns |
| stalls --full, seed 2 | passed, 2,285 sent, worst 1,942 ns | passed, 2,278 sent, worst 1,942 ns |
| stalls --full, seed 3 | passed, 2,256 sent, worst 1,949 ns | passed, 2,248 sent, worst 1,949 ns |
| stalls --full, seed 4 | passed, 2,239 sent, worst 1,880 ns | passed, 2,234 sent, worst 1,811 ns |
| stalls --full, seed 5 | 6 failed, 2,252 sent, worst 1,870 ns | passed, 2,247 sent, worst 1,870 ns |
| flood_all_ports --full, old case | 336,223 failed, 146 latency drops | |
| flood_all_ports --full, this branch's case | 1 failed (2,001 ns), 69 latency drops | passed, 72 latency drops, worst 1,980 ns |
| flood_all_ports, this branch's case | 1 failed (frame 7022, 2,194 ns) | passed, 18 latency drops |
| release_line_rate (new) | 7 failed, 2 frames lost to DROP_HOLD | passed |
| release_same_hash (new) | 16 failed, worst 6,310 ns | passed |
| cx_insert_visible, old case | passed | 118 failed (6 latency drops) |
| cx_read_behind_write, old case | passed | 9 failed (2 latency drops) |
| cx_insert_visible, cx_read_behind_write, this branch's cases | passed | passed |

```
case stalls passed: 2425022 checks, 0 failed, 2424 frames in, 2269 forwarded, worst latency 1880 ns, mean 581 ns over 2029 frames, ...
case flood_all_ports passed: 7888791 checks, 0 failed, 64016 frames in, 51662 forwarded, worst latency 1980 ns, mean 1120 ns over 47936 frames, ...
FAIL latency                   495.135 us  frame 551 (port 6, 64 bytes) out of port 7 took 3182 ns from last byte in   (old lane)
```

The new lane forwards 3 to 8 fewer frames of `stalls` per seed, the price of
the release wait and of the drops behind released frames of the same hash.
The two new cases run at smoke length in `tb-smoke` and with `--full` in
`tb-full` (10 runs each). Other full-length runs on commit 65e248c, seed 1:

| Case | Result | Forwarded | Worst / mean latency (ns) |
|---|---|---|---|
| release_line_rate | passed | 1,216 of 1,316 | 1,608 / 1,593 |
| release_same_hash | passed | 324 of 424 | 1,608 / 1,568 |
| release_order | passed | 606 of 606 | 1,469 / 485 |
| cx_insert_visible | passed | 490 of 504 | none established |
| cx_read_behind_write | passed | 1,733 of 1,744 | 1,297 / 1,090 |
| insert_rate | passed, 566,835 inserts/s | 64,001 of 64,016 | 1,982 / 1,165 |
| preload_95 | passed, 565,441 inserts/s | 188,096 of 188,096 | 1,921 / 1,281 |

insert_rate forwarded 64,002 frames on commit 43744ca, so the change costs it
one frame. `make TB_JOBS=2 TB_CASE_JOBS=2 tb-smoke` on commit 65e248c ends with
`40 passed, 0 failed` and `known misses: 2 of 42 cases` (shared_fingerprint,
cx_retry_old_image), with the planted byte and the self-test faults caught.

`make LANE_JOBS=2 lane-test` passes (tb_lane_core 25,706 checks), and
`make -j2 lane-ooc` (seeds 1 2, then 3 4) meets 100 MHz on every seed.

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Fmax before (MHz, commit 3c44d00) | 111.6 | 107.5 | 108.9 | 109.7 |
| Fmax after (MHz, commit 65e248c) | 110.3 | 110.1 | 103.6 | 108.2 |

```
logic cells (TRELLIS_COMB) 3334 of 83640, FF 1356 of 83640, EBR 5 of 208, IO 0 of 365
```
 Its new
tests of the release wait, of an established frame behind its own released
frames and behind a released frame of another flow with the same hash fail on
the old lane. `python3 tb/unit/lane/plant.py NAME`, run for each fault in turn,
catches all 42 planted faults, among them the three new ones
(release_wait_ignored, late_kept_behind_its_hash, late_blocked_kept). The lane
test of class priority on the wire had to let its released frame wait less
than RELEASE_WAIT, and a variant keeps the old timing, in which the released
frame now goes first; without that change taken_early was caught only by
another test.

## Release wait behind an older frame of its own flow

The release wait was cleared only when a released frame was taken. When a
released frame was dropped at the hold limit instead, or ended bad while it
was still being received, the count stayed at 512 cycles, and at the next
choice the next released frame went ahead of every established frame,
including an older frame of its own flow. The lane test of the release wait
order (an RST of flow F that is established, then the SYN that opens F
again and is released) gave the wire order 0, 2, 4, 3 on commit ca23039.

Two changes fix it. The ring raises release_gone two cycles after any
released descriptor leaves that state, whether it is taken, dropped at the
hold limit or ends bad, and the count starts again from it. And when the wait
has run out while the oldest established frame is older than the released
frame, the egress runs its second pass with the classes swapped, from the
oldest descriptor up to the released frame, and sends the first established
frame with the released frame's flow hash, or the released frame if there is
none. The wait can then pass only established frames of other flow hashes.
Either change alone makes the review's case pass, so each has a lane test of
its own and a planted fault (release_wait_passes_own_flow for the pass,
release_wait_kept_after_drop for the restart).

| Run | Before | After |
|---|---|---|
| `make LANE_JOBS=2 lane-test` | 26,776 checks, 2 errors (wire order 0, 2, 4, 3) | 29,713 checks, 0 errors |
| `make -f tb/unit/lane/lane.mk LANE_SEEDS=N lane-ooc`, seed 1 | 110.3 MHz, 3,334 LUTs, 1,356 FFs | 111.7 MHz, 3,400 LUTs, 1,387 FFs |
| the same, seed 2 | 110.1 MHz | 112.0 MHz |
| the same, seed 3 | 103.6 MHz | 108.9 MHz |
| the same, seed 4 | 108.2 MHz | 105.9 MHz |
| `make TB_JOBS=1 TB_CASE_JOBS=1 tb-smoke` | 40 passed, 0 failed, 2 known misses of 42 | 40 passed, 0 failed, 2 known misses of 42 |
| `build/tb/tb_top --case stalls --full --seed 1` | passed, 2,269 forwarded, worst 1,880 ns | passed, 2,269 of 2,424 forwarded, worst 1,880 ns |
| `build/tb/tb_top --case flood_all_ports --full --seed 1` | passed, 72 latency drops, worst 1,980 ns | passed, 51,662 of 64,016 forwarded, 72 latency drops, no hold drop, worst 1,980 ns |

```
-- release wait behind an older frame of its own flow
-- release wait after a hold drop
-- release wait after a bad end
29713 checks, 0 errors
| clk | 111.71 | 100.00 | +1.05 |
| clk | 112.01 | 100.00 | +1.07 |
| clk | 108.85 | 100.00 | +0.81 |
| clk | 105.85 | 100.00 | +0.55 |
40 passed, 0 failed
case stalls passed: 2425022 checks, 0 failed, 2424 frames in, 2269 forwarded, worst latency 1880 ns, ...
case flood_all_ports passed: 7888791 checks, 0 failed, 64016 frames in, 51662 forwarded, worst latency 1980 ns, ...
```

The before column is taken from earlier records and was not run again. The
lane test figure is that of the review's run on commit f216cea, whose lane is
that of ca23039. The Fmax figures are those of commit 65e248c, whose lane
differs from ca23039 only by a cast, and the tb-smoke figure is that of
65e248c, as are the full-length figures. The after column was run on commit
f726f57 for the lane and on the merge of main, commit 4fa8bcc, for tb-smoke and
the full-length runs, which give the forwarded counts, worst latencies and
latency drops of the earlier lane. No seed reports a hold violation,
and no worst path runs through the new pass. They are in the parser (seed 1),
the ring's event port (seed 2) and the wire backlog sum into the ring's age
stamp (seeds 3 and 4). lane_egress routed alone (yosys and nextpnr by hand,
seed 1) reaches 123.4 MHz, limited by the wire backlog count rather than the
new pass. The extra 66 LUTs
and 31 flip-flops are the released frame's hash and step and the pass's key,
limit and class select. The logic depth of the new pass was not counted
path by path.

`python3 tb/unit/lane/plant.py --jobs 1 --build-jobs 1 NAME ...` caught all 24
planted faults in lane_egress.sv and desc_ring.sv, the two new ones among
them. The same-hash fault had to be planted as a compare that always holds,
because removing the compare leaves the pass key unused and fails lint. Of
the 20 faults in the parser, the ingress, link_tx and lane_core, whose files
did not change apart from the new port in lane_core, 13 were run the same way
and caught (the four of lane_core and link_tx, the seven of the parser,
ready_early and rx_frames_good_only). The other seven faults of the ingress
were not run for lack of time. Icarus elaborates lane_core (iverilog -g2012), but
make icarus-xcheck was not run.

## What is open

The number of latency drops behind released frames has no ceiling in any case,
so the check bounds when a drop may fall and not how many. `flood_all_ports`
loses 72 established frames in this way at full length. A burst of frames of
one new flow can still reach the hold limit while its port receives back to
back, because each of them may wait RELEASE_WAIT, and an older established
frame of its flow hash now adds its own wire time. No top-level case sends an
RST and at once a SYN of the same tuple on a port that receives back to back,
so the new order rule is shown by the lane tests only. `make tb-full`, the
netlist smoke test and the full image were not run.

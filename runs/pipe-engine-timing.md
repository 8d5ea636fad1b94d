# Pipelined engine timing outside the match loop

flow_engine_pipe alone missed 100 MHz by a quarter (69.36 and 77.58 MHz on
1c966be, whose RTL is that of d05d4d6). scripts/logic_levels.py found paths of
10 LUT4 levels from the record path's RW into the match loop's table enables,
from the compare queue head into the front's context key RAM, from the
front's op carry into the filter's early forward, in the classifier request
pick, and from the walks' verdict buffer into verdict_places. The units
outside the match loop and the new-flow unit were changed so that none of
these paths starts or ends in their own logic, without a change at any
port.

```
make ooc-flow_engine_pipe             # 1c966be, c9be9f0, 8ac2fda, a7da9d6, 8b8e510, d0ab234; seeds 1 and 2 side by side
make ooc-record_path ooc-flow_walks ooc-path_search ooc-pending_classify ooc-filter_array
python3 scripts/logic_levels.py --top ooc_flow_engine_pipe build/ooc-units/flow_engine_pipe/netlist.json
make pipe-record-test pipe-record-plant pipe-walks-test pipe-walks-plant
make path-search-test path-search-plant engine-units-test engine-units-plant
make engine-classify-cosim engine-classify-cosim-negative engine-blocks engine-sim lint
make pipe-engine-test PIPE_JOBS=2     # b538b70, 45d09d4, a7da9d6, d59ced9 and d0ab234 (PIPE_JOBS=1)
```

## Cause and fix

The record path decided every row of RW from its registered fields in the
RW cycle and then drove the match loop's write enables, six levels in front
of the match loop's four. The rows that depend on neither m2_wrote nor the
state event are now decided in R2 and registered, and RW only combines them
with m2_wrote. The compare queue head and its tag-mark compare, which came
from distributed RAM and a 6-bit compare in front of the take, are
registered, because pushes fall in odd cycles and takes in even ones. The
key forward compares in R0 against the input then in R2, the order rule
samples place_older_undecided in R1, and the R0+4 pushes read the key and
the context fields from the RW registers, which hold until the end of R0+4.

filter_array compared the read bucket with the port B write in the read
cycle itself, behind the front's eight levels of port A select. It now
registers the write and compares it with the registered read bucket in the
next cycle, and it registers an empty flag per position beside the result,
so path_search no longer compared the returned fingerprints with zero before
its node pointer. That flag's compare follows the blocks' clock-to-output
time, and filter_array alone fell to 94.99 and 96.53 MHz (849dbb2), so it
was withdrawn in 7374ecd and path_search compares again. pending_classify
forms both round robin picks, their ids and masks from prefix ORs, which
removed a serial mask chain. The walks keep
the verdict buffer head, the list queue head and the close rule's buffered
flags in registers.

Registering the R2 rows first put the takeover's path clear, which comes
from the units' idle terms, into every row (10 levels in 8ac2fda). The rows
are now registered without the clear and used under rw_valid (28fd490).

## Results

| Commit | Seed 1 MHz | Seed 2 MHz | LUT4 | FF | Deepest levels | Endpoints above 8 |
|---|---|---|---|---|---|---|
| 1c966be | 69.36 | 77.58 | 31,361 | 20,155 | 10 | 1,897 |
| c9be9f0 | 76.85 | 79.76 | 31,732 | 20,196 | 9 | 1,406 |
| 8ac2fda | 79.20 | 75.91 | 31,636 | 20,013 | 10 | 2,484 |
| 8b8e510 (main) | 73.22 | 79.01 | 31,011 | 20,159 | 11 | 1,984 |
| a7da9d6 (d59ced9 merged) | 76.81 | 79.18 | 32,959 | 20,417 | 10 | 1,919 |
| d0ab234 (3c24e1b merged) | 80.10 | 70.45 | 31,481 | 20,178 | 11 | 2,588 |

FF leaves out the wrapper's registers. a7da9d6 is this branch merged with
main at d59ced9, and 8b8e510 is main one merge later, with the smaller
new-flow unit (about 2,000 LUT4 fewer) but none of these changes. On
8b8e510 the worst path
on both seeds is the one the registered compare queue head removes, from the
record path's job_head through the take into the front's context key RAM
(11 levels, 9.91 to 10.91 ns of routing). The worst path of c9be9f0 and of
a7da9d6 on both seeds runs from the front's op carry into the port A address
of the filter blocks:

```
clk-to-q  0.46  0.46 Source unit.front.carry_op_TRELLIS_FF_Q_89.Q
...
setup     0.19 13.01 Source unit.filter.g_position[3].g_bit[6].block.0.0.ADB5
2.52 ns logic, 10.49 ns routing
```

On d0ab234, merged with main at 3c24e1b, the worst paths are the match
loop's: on seed 1 from the front's next_op into ctx_answered (7 levels,
10.57 ns of routing), on seed 2 from M2's op into port_b_valid (10 levels,
11.65 ns of routing). On 8ac2fda both worst paths are the new-flow unit's: on seed 1 from
window_0_next through the maintenance offer into the match loop's m1_clear
(10 levels, 10.09 ns of routing), on seed 2 from n3_key_parts into
count_forward (6 levels, 11.46 ns of routing).

The structural depth of a unit that did not change moves by a level from one
synthesis of the engine to the next (the match loop's 9-level group grew from
206 to 743 endpoints between c9be9f0 and 8ac2fda, with no change in it), so
the endpoint counts above show where the long paths are rather than a gain.
Fmax moved by up to 4 MHz on one seed for the same reason.

make pipe-engine-test gave 39 of 42 cases on b538b70 and on 45d09d4, the
same as before: release-kinds fails on its verdict check (the listed
abandon-order window), and line-rate and shared-fingerprint fail only on the
listed misses cadence-spare and shared-rate. After main was merged
(a7da9d6), 40 of 44 cases pass, and the four that fail are the same as on
main at d59ced9 in the same run: release-kinds' verdict, cadence-spare in
line-rate and shared-fingerprint, and tenth-spare-shared at 46.3 cycles a
frame. After the second merge of main (d0ab234, main at 3c24e1b), 42 of 46
cases pass with the same four failing, one failing check and three known
misses, which is what main records for 3c24e1b. make pipe-record-plant caught 17 of 17 planted faults and
pipe-walks-plant 21 of 22 with one equivalent on a7da9d6, path-search-plant
13 of 13 and engine-units-plant 27 of 27 on 849dbb2 (the filter's flag plant
left with its logic). make engine-sim of the one-cycle engine, which also
uses filter_array and path_search, passes with its one listed miss.

Each changed unit alone reaches 100 MHz on both seeds:

| Unit | Seed 1 | Seed 2 | LUT4 | FF | Levels | Commit | Before |
|---|---|---|---|---|---|---|---|
| record_path | 155.86 | 159.29 | 872 | 850 | 5 | a7da9d6 | 124.18, 126.02, 902 LUT4, 919 FF (9d6d254) |
| flow_walks | 119.86 | 117.45 | 1,153 | 528 | 7 | 849dbb2 | 121.88, 122.19, 1,128 LUT4 (4c3e1ca) |
| path_search | 124.32 | 125.75 | 620 | 507 | 8 | 7374ecd | 114.7, 116.3, 612 LUT4 (018e8ae) |
| pending_classify | 123.50 | 126.36 | 583 | 391 | 8 | 849dbb2 | 124.6, 116.7, 523 LUT4 (018e8ae) |
| filter_array | 129.79 | 122.50 | 188 | 110 | 5 | 7374ecd | 125.4, 129.4, 183 LUT4 (018e8ae) |

## Not met or not checked

The engine alone still misses 100 MHz. The paths that remain above eight
levels start or end in the front, the match loop, the new-flow unit and
verdict_places, and the engine documentation lists a proposed fix for each
under Timing alone. The full image was not placed with these changes, so the
fill at about 80 % of the logic cells is not checked here, and neither the
chip's testbench nor a full-length run was made. The grouping of long paths
by unit takes the source line of each path's first and last flip-flop, which
Yosys keeps for only one of two merged flip-flops, so a group's unit can be
wrong where flip-flops of two units were merged.

## The whole engine after the merges

`make ooc-flow_engine_pipe` on main after each group of merges (FF without the wrapper's port registers):

| Commit | Contents | Seed 1 MHz | Seed 2 MHz | LUT4 | FF | TRELLIS_COMB | Worst path |
|---|---|---|---|---|---|---|---|
| ae33d1f | trial merge: two lookups per lane, match loop and new-flow unit interims | 81.37 | 78.63 | 26,993 | 19,279 | 31,399 | new-flow offer through the path search into the maintenance register (seed 1), new-flow verdict through verdict_places into the record path's rw_older (seed 2) |
| b87a404 | with this timing work and the smaller match loop | 78.67 | 78.33 | 27,690 | 19,317 | 32,106 | M1 register into m2_flight, 10 levels (seed 1), record path entry read into m2_wrote, 8 levels (seed 2) |
| bae420d | with the same-flow rules of the newer lookup | 75.23 | 73.55 | 28,044 | 19,973 | 32,460 | filter result into the path search's RAM address, 10 levels (seed 1), new-flow removal read into the walks' list head, 9 levels (seed 2) |

Routing is 79 to 80 % of each worst path. The figures move by a few MHz
between syntheses of nearly the same RTL, so the last two rows differ mostly
by that spread.

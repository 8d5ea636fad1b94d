# Offer order of the new-flow unit

In preload_95 with the pipelined engine, frame 4321 of port 0 missed at
cycle 59,080, and maintenance took its pending entry only at 63,587, after 31
other offers and 48 moves. The frame was dropped at the hold limit
(DROP_HOLD).

## Cause and fix

new_flow_unit offered the lowest numbered ready entry. At 95 % load and about
566,000 inserts per second some entry is nearly always ready, so an entry
with a high number waited until no lower entry was ready, however long that
took.

Ready entries now join a queue of 64 entry numbers in distributed RAM and
are offered from its head. The lowest ready entry without a place is picked
in the two registered steps that the old offer used, and a queued flag per
entry keeps each entry to one place, so the queue cannot overflow. A head
whose entry is no longer ready (taken, released, or held for an epoch
removal) is dropped. The offer path after the head is unchanged, and an
entry is offered seven cycles after it becomes ready at the earliest,
against five before.

The unit testbench checks the order against the unit's own ready flags, and
a plant of the lowest-first offer fails that check (about 800 passes and
2,600 to 5,500 failures a seed). The engine case offer-order makes entries
7 and 0 ready while entry 6 is inserted and keeps a newer, lower entry ready
at every take. With main's new_flow_unit it fails:

```
offer-order: ready 6 7 0 1 2 3 4 5, taken 6 0 1 2 3 4 5 7, cycles of each ready and take after the first ready 0/5 6/18 8/34 24/50 36/66 52/82 68/96 84/110
FAIL offer-order: entries ready in the order 6 7 0 1 2 3 4 5, taken in the order 6 0 1 2 3 4 5 7, 8 of 8 frames V_FWD_NEW
```

and with the ready queue it passes, entry 7 being taken 14 cycles after it
became ready instead of 104:

```
offer-order: ready 6 7 0 1 2 3 4 5, taken 6 7 0 1 2 3 4 5, cycles of each ready and take after the first ready 0/7 6/20 8/36 26/52 38/68 54/84 70/98 86/112
```

## Results

tb_top --case preload_95 --seed 1 on the pipelined build (make tb-build
ENGINE=pipelined). Main is 2a48458, the branch is 3df06d5. The smoke-length
run gave the same figures on 0c8aed0, after the merge of main's abandon
wait, and the full-length run was not repeated there.

| Run | Result | Inserts visible after the miss, mean / worst (cycles) | DROP_HOLD |
|---|---|---|---|
| main, smoke length | failed, 4 checks | 499 / 4,642 | 1 |
| branch, smoke length | passed | 505 / 1,498 | 0 |
| ea2fc4f, full length (earlier record) | failed, 64 checks | 365 / 7,108 | |
| branch, full length | failed, 12 checks | 368 / 1,676 | 0 |

```
main:   history of 000006eef317184b5e742803ced444: [59075 pick L0t28 flags 0] [59080 decide L0t28 miss now 0] [59091 end L0t28 good] [63587 offer taken after 31 other offers and 48 moves since the miss] [63719 visible 47112]
branch: case preload_95 passed: 2063148 checks, 0 failed, 4912 frames in, 4912 forwarded, worst latency 1885 ns, mean 1210 ns over 4752 frames
```

make ooc-new_flow_unit, 100 MHz target:

| Commit | Seed | Fmax MHz | LUT4 | FF | DPR16X4 | Worst path |
|---|---|---|---|---|---|---|
| main c2e69ce | 1 | 103.33 | 7,803 | 5,410 | 168 | 9 levels, walk_free_node into attach_free_ram's write enable |
| main c2e69ce | 2 | 105.40 | 7,803 | 5,410 | 168 | 7 levels, n3_key_parts into attach_free_ram's output register |
| 3a025b7 | 1 | 94.59 | 8,335 | 5,759 | 176 | 9 levels, walk_free_node into attach_free_ram's write enable |
| 3a025b7 | 2 | 96.78 | 8,335 | 5,759 | 176 | 9 levels, the same path |
| 4669b8b | 1 | 98.65 | 8,260 | 5,773 | 176 | 6 levels, n3_key_parts into tail_ram's write enable |
| 4669b8b | 2 | 93.72 | 8,260 | 5,773 | 176 | 8 levels, early_match into the field RAM's output register |
| 4817815 | 1 | 100.25 | 8,231 | 5,781 | 176 | 9 levels, n3_valid into count_step_valid |
| 4817815 | 2 | 105.41 | 8,231 | 5,781 | 176 | 8 levels, scan_group into its own enable |
| main 6234713 (abandon wait) | 1 | 101.84 | 7,961 | 5,423 | 168 | 8 levels, n3_entry into successor_ram's write enable |
| main 6234713 (abandon wait) | 2 | 101.82 | 7,961 | 5,423 | 168 | 8 levels, pick_group into release_go |
| 44acec0 | 1 | 96.96 | 8,439 | 5,730 | 176 | 8 levels, permit into head_one_hot's reset |
| 44acec0 | 2 | 98.48 | 8,439 | 5,730 | 176 | 9 levels, early_match into candidate_cap's enable |
| 0c8aed0 | 1 | 100.52 | 8,444 | 5,794 | 176 | 8 levels, share_flags into pending_free_ram's output register |
| 0c8aed0 | 2 | 100.58 | 8,444 | 5,794 | 176 | 9 levels, n3_entry into successor_ram's write enable |

The rows of main 6234713 are those of its own run record. The earlier forms
read the queued flags through a 64-way compare at the join (3a025b7) and kept
a one-hot register of the join (4669b8b). 44acec0 dropped the head on the
ready flags of its own cycle, which put the flag product on the head load
(its seed 1 path). 0c8aed0, the branch after the merge of main's abandon
wait, drops the head on the ready flags of the cycle before or in the cycle
its release is made, and no worst path of its seeds runs through the queue.
make pipe-newflow-cells puts 933 LUT4 of 0c8aed0 in the ready scan and
offer, against 515 on c2a3bc2.

make pipe-engine-test PIPE_JOBS=2 gave the same result on main 2a48458 (48
cases) and on the branch before the merge of main's abandon wait (49 cases
with offer-order): one failing check outside the list, verdict in
release-kinds (4), and five known misses. On 0c8aed0 it passes, 50 cases
with 0 failing checks and 4 known misses. make pipe-newflow-test passes on
seeds 1 to 3, and make pipe-newflow-plant catches 12 of its 13 plants with
the 13th listed as equivalent, both on 0c8aed0. make tb-smoke ENGINE=pipelined
on 3df06d5 passed 41 cases with the one known miss cx_rst_waits_age, where
main's record has 40 and two known misses. On the last merge of main,
e3c324e, whose new_flow_unit is that of 0c8aed0, make pipe-newflow-test
passes on seeds 1 to 3 and make pipe-engine-test passes with 51 cases, 0
failing checks and 2 known misses. tb-smoke and the plants were not run
again there.

## Open

At full length preload_95 still fails. The first failure is the testbench
limit of the earlier record (order_visible at 15,705.627 µs, after the model's
path search failed for an insert that the engine made). The model then
diverges (a close without an insert lock, 78 flows in another slot), and
three established frames of ports 0 and 1 were dropped at the latency limit
about 0.8 µs after their verdicts, which was not looked into.

The unit testbench allows 40 cycles of offer_take without an offer while an
entry is ready. In the flood phase of seed 3 a run of heads at the caps of
their ports is released one by one, about ten cycles each, and two forms
went past the limit: a pick from the ready flags of the cycle before (about
64 LUT4 fewer, not kept), and 4817815 after the merge of main's abandon wait
(41 to 43 cycles at cycle 13,345). Dropping the head in the cycle its
release is made brought it back within the limit, but the margin was not
measured. The wait an entry can see behind the queue was
not derived against the specification's hold limit.

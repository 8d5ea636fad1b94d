# Abandons, lane resets and held-off moves in the pipelined engine

On the base 1c966be, `make pipe-engine-test` failed one unlisted check on
every seed and six more on PIPE_SEED 3, 4 and 7. Three differences between
the engine and the bit-exact model were behind them, and a third question
was open: whether a move can be held off for long by lookups of the flow it
moves.

## Cause

The new-flow unit picks an abandon from flags that are three cycles old and
makes the release a cycle later. A miss that had matched the entry in N1
before the release was still on its way to N3 and was appended to the
released list, so the walk answered it with V_DROP_ABANDON before its own
end status. In release-kinds the second frame of the flow, which ends good,
was dropped that way at several offsets, and the lane counts such a frame in
DROP_BAD. The model could not follow, because it abandons only when every
frame it attached has ended bad:

    FAIL abandon-order: lane 1 tag 5: engine abandons, the model's entry still waits
    FAIL verdict: lane 0 tag 9: engine V_DROP_ABANDON, model V_FWD_NEW

A good frame dropped as abandoned was judged not acceptable. It breaks the
meaning of V_DROP_ABANDON and of DROP_BAD that the lane and the counters rely
on, and the first frame of a TCP flow costs its client a SYN retransmission.

In flows-epoch a lane was reset while the classifier still held its frame's
entry. The engine keeps such an entry until the answer, as the specification
requires, and a first frame of the flow from the partner port attached to
it and took the classification made for the opener's side. The model,
which classifies at the miss, had abandoned the entry at the reset:

    FAIL verdict: lane 6 tag 27: engine V_DROP_DENY, model V_FWD_NEW
    FAIL model: cycle 19253, reserve: reservation of an entry that is not ready

Here the engine was right. The scoreboard had deferred the bad end statuses
of waiting frames to hide the difference, which covered a frame's own end
but not a lane reset, and which could also let a wrong verdict pass.

## Fix

The abandon check in new_flow_unit now waits while a miss that matched the
picked entry is in N1, N2 or N3, and a miss pushed in the cycle of the
choice no longer matches the entry in its N1 and makes a new entry. The
misses bound for N2 and N3 are compared with the next pick a cycle early.
No frame is appended to an abandoned list after the choice.

The model's pipelined mode no longer abandons by itself. The pipe engine
testbench reads each abandon from release_go and places it between the
order records of the cycle before the choice and those of the choice, and
the model refuses an abandon of an entry with a frame that has not ended
bad. The deferral of bad end statuses is gone. The new check abandon-good
fails on any frame that ends good after V_DROP_ABANDON, and release-kinds
now expects V_FWD_NEW for its good second frame at every offset. Plant
abandon-attaching removes the new wait and must be caught by abandon-good.

The rule costs the new-flow unit its 100 MHz target alone:

| Commit | RTL | Seed 1 MHz | Seed 2 MHz | LUT4 |
|---|---|---|---|---|
| 1c966be | before the rule | 101.08 | 103.76 | 9,825 |
| 26a5d00 | every compare in the check | 96.30 | 96.85 | 9,949 |
| 19ac234 (run on 224a855) | N2 and N3 compared a cycle early | 99.77 | 97.87 | 10,103 |

Five other forms were tried and not kept (85.88 to 101.88 MHz, see the flow
engine document, section New-flow unit, As built).

## Move held off by lookups

The case move-held fills both buckets of a new flow so that its insert must
move a resident, and looks that resident up at line rate from lanes 0 and 1
while the new flow's first frame takes a frame time of lane 6. The insert
must be answered within the 1,140 cycles that the hold limit leaves it. With
lanes 0 and 1 alone, at 6.3 or 25.2 cycles apart, it is answered within 169
cycles of its good end on every seed, and with lanes 2 to 5 added within 325.
With all eight lanes at line rate it was swept over eight phases of lane 1
against lane 0, 0 to 44.1 cycles in steps of 6.3, on commit a2061d5:

| PIPE_SEED | Worst phase (cycles) | Move made after | Insert answered after |
|---|---|---|---|
| 1 | 18.9 | 548 | 718 |
| 2 | 18.9 | 724 | 1,262 |
| 3 | 31.5 | 756 | 872 |
| 4 | 25.2 | 296 | 830 |
| 5 | 31.5 | 798 | 928 |
| 6 | 25.2 | 1,264 | 2,242 |
| 7 | 25.2 | 756 | 1,474 |
| 8 | 25.2 | 314 | 952 |

Cycles count from the new flow's good end. Phases of 18.9 to 31.5 cycles are
the worst on every seed, and at 0 to 12.6 and 37.8 to 44.1 cycles the insert
is answered within 486 cycles. Before the merge of the front's two
undecided lookups (commit 19ac234) the one full-load phase then run, 25.2,
took up to 1,600 cycles, on seed 2.

The move waits while its source is in the in-flight table, and every lookup
keeps the slot there from its M2 until its state write reaches the command
FIFO. With every lane loaded the writes wait for their groups of eight words,
so a lookup keeps the slot for longer than the time between the two
directions' frames, and the retries of the move find it busy. After the
move, the insert into the freed source waits as well, because the source's
entry holds the key word that the destination borrows and leaves only after
the destination, which the same lookups keep busy. That reading follows
from the in-flight table rules and from seed 6, where the move was made
after 1,264 cycles and the insert only after 2,242. It was not traced cycle
by cycle.

There is therefore no bound from the design at line rate. The grant rule
gives the move a retry at least once in ten grants, but nothing drains the
slot, and the replay order lets every new lookup of the flow join the busy
entry. The proposed fix, for match_loop, is a drain mark on the in-flight
entry that a retried move or insert sets in M2. A lookup that meets a marked
entry goes round through the replay queue instead of joining it, and
sram_queues flushes the entry's queued writes as it does for a waiting move
commit. The entry then leaves within one SRAM round trip and a flush, an
estimated 40 cycles at the testbench's worst figures, and each lookup of the
flow goes round at most once. The move commit should also give the
destination its own key word, so that the source leaves at the commit and
the insert behind the move does not wait.

## Results

`make pipe-engine-test` with PIPE_JOBS=2, before on 1c966be and after on
a2061d5, which merges main at d59ced9 (two undecided lookups per lane):

| PIPE_SEED | Before: unlisted failing checks | After: cases, failing checks, listed misses |
|---|---|---|
| 1 | verdict (release-kinds 8) | 45, 0, cadence-spare and tenth-spare-shared |
| 2 | verdict (release-kinds 8) | 45, 0, also move-held |
| 3 | verdict, close, decision, model, order-fields, visible (flows-epoch) | 45, 0 |
| 4 | as seed 3 | 45, 0 |
| 5 | verdict (release-kinds 8) | 45, 0 |
| 6 | verdict (release-kinds 8) | 45, 0, also move-held |
| 7 | as seed 3 | 45, 0, also move-held |
| 8 | verdict (release-kinds 8) | 45, 0 |

Before, abandon-order was a listed miss on every seed, and the base had 42
cases. On 19ac234, before the merge, the 43 cases gave the same result with
move-held on seeds 2 and 5. `make pipe-engine-plant` catches 13 of 13
planted faults, abandon-attaching by abandon-good in release-kinds.
`make pipe-newflow-test` passes on its three seeds with its model following
the new N1 rule, and `make pipe-newflow-plant` catches its 11 faults (one more
listed as equivalent) once early-search-keeps-release follows the changed
pending_match line. `make model-test` passes its 109 tests, and
`make model-test-planted` catches all 28 planted model errors, three of them
new for the abandon rule.

Not run: the Murphi models, since no protocol rule changed (rule 8 of the
protocol models already abandons only when every attached frame has ended
bad), the top-level testbench, which does not yet run the pipelined engine,
and any full image. The new-flow unit misses 100 MHz alone, as listed in the
README.

## On the group scan

Main replaced the new-flow unit's two 64-entry scans by one deny and abandon
scan that takes a group of eight entries a cycle. With the wait of the
abandon rule on top of it, `make pipe-newflow-test` failed on seed 2:

    FAIL release in time: entry 0 due since 8763, not released by 8796

A trace of the scan showed the pick of entry 0 held back twice by the count
step term and once by the release of an EV_VISIBLE, each time after the scan
had left group 0, so the entry waited three rounds of the groups. The count
step term held entry 0 for misses in N3 that matched no entry, because such
a miss carries entry number 0.

A pick held back by a count step, by a miss of its entry in N2 or N3 or by
EV_VISIBLE now sends the scan back to the pick's group, and the entry is
picked again three cycles later. The count step term takes N3's take terms.
The abandon chosen in a cycle clears the hit of the next N1 once, through
the pick's group and one-hot, instead of a compare with release_go in each
of the 64 entries. A miss in N1 is left out of the scan's return, which
keeps its compare off the scan group.

`make ooc-new_flow_unit` at 100 MHz:

| Commit | Form | Seed 1 MHz | Seed 2 MHz | LUT4 |
|---|---|---|---|---|
| c2a3bc2 | group scan, no abandon rule | 103.33 | 105.40 | 7,803 |
| 0de49fe | compare with release_go in every entry, return with every term | 99.09 | 103.83 | 8,014 |
| working tree | hit cleared once, return with every term | 101.95 | 99.68 | 7,977 |
| working tree | hit cleared once, return a cycle later | 101.06 | 92.29 | 7,987 |
| 6234713 | hit cleared once, no N1 compare in the return | 101.84 | 101.82 | 7,961 |

The misses of the second and fourth rows were on paths the rule does not
touch (the key compare into the list tails, the free attachment write), and
that of the third ran from early_match through the N1 compare into the scan
group. The worst paths of 6234713 are the successor RAM write from n3_entry
(seed 1) and the scan pick into release_go (seed 2):

    new_flow_unit | 1 | 101.84 | 7961 | ... | 8 levels, 2.45 ns logic, 7.37 ns routing, unit.n3_entry_TRELLIS_FF_Q_1.Q to unit.successor_ram.0.6$DPRAM_COMB3.WRE
    new_flow_unit | 2 | 101.82 | 7961 | ... | 8 levels, 2.12 ns logic, 7.70 ns routing, unit.pick_group_TRELLIS_FF_Q.Q to unit.release_go_TRELLIS_FF_Q_7.DI
    ooc: every seed of every unit reaches 100 MHz (1 units, seeds 1 2)

The margin is no larger than the spread between netlists. Commit 19071b9
wrote the register of the chosen abandon after the cap check, the same
logic, and synthesized to 7,952 LUT4 at 97.28 and 99.21 MHz, both worst
paths from pick_group through the N1 compare and the abandon check into the
failed insert's register. The next commit puts the order back, and its run
gave the figures of 6234713 again. The engine runs below and the plants
were made on the order of 19071b9.

`make pipe-engine-test` with PIPE_JOBS=2, on 6234713 and on the merge
7e4abd2 of main at b87a404 (the smaller match loop):

| PIPE_SEED | 6234713: cases, failing checks, listed misses | 7e4abd2: cases, failing checks, listed misses |
|---|---|---|
| 1 | 47, 0, cadence-spare and tenth-spare-shared | 47, 0, cadence-spare and tenth-spare-shared |
| 2 | 47, 0, also move-held (1,262 cycles) | 47, 0 |
| 3 | 47, 0 | 47, 0 |
| 4 | 47, 0 | 47, 0 |
| 5 | 47, 0 | 47, 0 |
| 6 | 47, 0, also move-held (2,242 cycles) | 47, 0, also move-held (1,314 cycles) |
| 7 | 47, 0, also move-held (1,474 cycles) | 47, 0 |
| 8 | 47, 0 | 47, 0 |

`make pipe-newflow-test` passes on seeds 1 to 3 on both commits. The
plant early-search-keeps-release again removes released_one_hot alone, as
on main, since the pending_match line is main's once more.
`make pipe-newflow-plant` catches 11 of its faults with one listed as
equivalent, `make model-test` passes its 113 tests,
`make model-test-planted` catches its 31 planted errors and
`make pipe-engine-plant` catches 14 of 14 planted faults, abandon-attaching
by abandon-good in release-kinds, on the merge 7e4abd2.

No plant removes the scan's return, so nothing but the release limit of
pipe-newflow-test on seed 2 shows its loss. Not run: the Murphi models, the
top-level testbench and any full image.

On the merge e16dc94 of main at 2a48458 (the Icarus forms), `make
pipe-newflow-test` passes on seeds 1 to 3, and `make pipe-engine-test` gives
49 cases and 0 failing checks on PIPE_SEED 1 to 4, with the listed misses
cadence-spare, tenth-spare-shared, miss-holds-hit and rst-blocks-lane. Seeds
5 to 8, the plants and the model tests were not run on that merge, and
`make ooc-new_flow_unit` there gives 91.48 and 98.99 MHz with 8,000 LUT4.

# A compare job against a move commit

A lookup that meets the source of a move becomes a compare job on the
source's in-flight entry. When the move commit's M2 falls two cycles after
the job's M2, the commit releases FL_MOVE before the job's R2, and RW read
the unlocked entry as a plain one. The refresh, the hold of a state change or
the delete of an RST then fell on the source slot, which the commit had just
cleared, and the flow at the destination kept its old state.

The commit's M2 now marks the source entry as moved. An undecided job on a
moved entry goes round and is decided at the destination, and an answered
job whose slot a move or a delete has cleared sends its whole update round.
The engine document gives the rows (Match loop RTL, Record path).

## Runs

```
PIPE_CASES=moved-job build/engine_pipe/sim/Vflow_engine_pipe        # e621993, then baf5e96
make pipe-engine-test PIPE_JOBS=2                                   # baf5e96, merges 063356a and cdede4a
make pipe-record-test pipe-match-test lint-pipe                     # baf5e96, 063356a, 61a52a5, cdede4a
make pipe-record-sim PR_SEEDS="1 2 3 4 5 6 7 8" PR_INPUTS=100000    # baf5e96
make pipe-record-plant pipe-match-plant                             # baf5e96, pipe-record-plant again on 3da3444
PLANT_ONLY=age-delete-answered,cleared-slot-answered,moved-mark-lost make pipe-engine-plant
make pipe-engine-plant                                              # b6cd6bd
make ooc-record_path ooc-match_loop                                 # baf5e96 and d120001
make tb-smoke ENGINE=pipelined TB_JOBS=2 TB_CASE_JOBS=2             # 063356a, 61a52a5, cdede4a
make icarus-xcheck ENGINE=pipelined                                 # 063356a, cdede4a, d120001, 733aa91, 426a393
```

moved-job on the RTL of d120001 (commit e621993):

```
FAIL moved-job: answer, offset 100 (M1 2 cycles before the commit): F in slot 29316, expected 29316, state 0, last_seen 120 at now 123
FAIL moved-job: RST, offset 100 (M1 2 cycles before the commit): later frame V_FWD_HIT, F in slot 18092, 1 exports, 161 flows for 161
moved-job: 9 frames without a move, cycles from the frame's M1 to the move commit's: ... -2 (2) 2 (8) 4 (6) ...
check moved-job          8 failures
```

| Run | e621993 | baf5e96 |
|---|---|---|
| moved-job, frames at M1 two cycles before the commit | 8 of 8 fail (4 answers left NEW, 4 RSTs left F at d) | 8 of 8 pass |
| moved-job, other 112 frames | pass | pass |
| pipe-engine-test PIPE_JOBS=2 | not run | 52 cases, no failing check, 2 listed misses |
| pipe-record-test, 3 seeds of 20,000 | (no moved field) | pass, 291 moved and 93 answered moved jobs on seed 1 |
| ooc-record_path, seeds 1 and 2 | 160.51, 165.92 MHz, 879 LUT4 (d120001) | 160.49, 143.84 MHz, 871 LUT4 |
| ooc-match_loop, seeds 1 and 2 | 94.96, 94.62 MHz, 11,553 LUT4, 5,244 FF (d120001) | 92.53, 93.66 MHz, 11,262 LUT4, 5,276 FF |
| match_loop, seeds 3 and 4 by hand | 94.95, 95.34 MHz | 95.72, 95.82 MHz |

The record path's worst paths on baf5e96 run from the close queue tail into
the R1 enable, and the match loop's from m2_own_hold and m2_first into the
enable of rst_context. Neither passes through the mark, and both units keep
their deepest 5 and 9 LUT4 levels. The match loop misses 100 MHz on main as
well. moved-job also passes with PIPE_SEED 2, 3 and 4 on 063356a, each
reaching the window 8 times.

On the merge 063356a tb-smoke ENGINE=pipelined passes 46 of 47 cases, with
latency_limit_step the one listed miss, which is what main records for its
merge 66621f6. The top-level cases lookup_meets_move_commit and
rst_meets_move_commit fail 15 and 40 checks on main ba8a846 and pass on the
merges 61a52a5 and cdede4a (101 and 51 rounds, and 201 and 101 with
--full), where they leave the pipelined known-failure list. On cdede4a
tb-smoke ENGINE=pipelined passes 48 of 52 cases with four listed misses,
pipe-engine-test runs 53 cases with no failing check, and pipe-record-test,
pipe-match-test and lint-pipe pass. make pipe-engine-plant catches 19 of 19
on b6cd6bd. On the last merge bd0ae58 (main ce28741) tb-smoke
ENGINE=pipelined passes 51 of 52 with flush_pending_frame its one listed
miss, both meeting cases pass in smoke and --full, pipe-engine-test runs 53
cases with no failing check, and the unit testbenches and lint-pipe pass.

## Failed or not checked

make icarus-xcheck ENGINE=pipelined fails on 063356a and cdede4a: no frame
is forwarded and the SRAM is never accessed, with no unknown control output.
It fails in the same way on d120001 and on 733aa91, and passes on 426a393,
so the failure came with the merge 733aa91 of the Icarus fixes and the
new-flow unit's ready queue, not with this change. Its cause was not traced.

The Murphi pipeline model was not rerun. It already marks a cleared entry in
its own form (the protocol models document, rule 39), which the RTL had kept
only for deletes. The full plant list of pipe-engine-plant was not run on
baf5e96, only the three plants named above, and the whole list ran on
b6cd6bd. The answered update of a job whose slot a delete or a move cleared
is checked by the record path testbench alone. No engine or top-level case
makes an update pass whose compare job straddles a commit.

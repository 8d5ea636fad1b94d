# Lookup decided under an age check's delete lock

make tb-smoke ENGINE=pipelined failed cx_rst_waits_age on seed 1. The age
commit of slot 0x01c58 at cycle 107,263 deleted a flow whose RST lookup had
been decided as a hit at cycle 107,254 with NOW 2, and the model kept the flow.

## Cause

The trace came from $display probes on RW of the record path and on port B
for that slot, in a build outside the tree (build/tb_trace), not from a VCD.
In the order of RW, the age record is decided first, then the RST's compare
job, then the clear:

```
rw  kind IN_AGE  age_expired 1  now 2  last_seen 0
rw  kind IN_JOB  locked 1  answer 1  verdict 1  update_round 1  now 2  last_seen 0
portb  delete 1
history: [107237 pick L0t2 flags 9] [107254 decide L0t2 own verdict V_FWD_HIT now 2] [107263 age commit now 2 last seen 2]
```

The age check locked the slot (LOCK_AGE) and read the record. The RST's
lookup, which met the locked slot in M2, became a compare job behind that
read. RW decided the age record as expired from word 3 of the SRAM record,
took LOCK_DELETE and pushed the export. The job then reached RW with the
entry under LOCK_DELETE, and the row for a move, delete, age or replace lock
gave its verdict at once and sent only the update round. The commit cleared
the slot and the update was dropped as dead. The hit is ordered before the
commit, so the model refreshed the flow at the hit and kept it at the commit.
Neither the record path's expiry nor the commit pass was wrong alone. The
fault was the verdict given on a flow that RW had already decided to delete.

The directed engine case found a second window. A job made before the commit
that reaches RW after the commit's M2 sees no lock at all and hit a flow that
the model had already deleted (engine own verdict, model miss).

## Fix

An undecided lookup job whose entry holds LOCK_AGE or LOCK_DELETE, or whose
context is dead because a delete cleared the slot of its job, now goes round
as a lookup in RW (gone_now in record_path, through the own-lane round row).
It is decided after the clear, as a miss. An answered lookup keeps the old
row. context_status carries the dead mark of the match loop, which is now
cleared when the context makes its next read or job, so a mark left by an
earlier candidate cannot send a later job round again.

The engine case age-lookup inserts a TCP flow in bucket 0 with TIMEOUT_TCP 2
and sends the other side's ACK at each of 40 cycles after the flow's age
check reaches M1. A hit must leave the flow in place with no export, and a
miss must leave it deleted and exported once.

## Results

| Run | Before | After |
|---|---|---|
| age-lookup, engine RTL of main c2e69ce | 21 of 40 offsets hit a flow that the commit deleted (15 aging, 6 decision failures) | all 40 offsets V_DROP_NOSTATE, deleted and exported once |
| pipe-engine-test, PIPE_JOBS=2, on c2e69ce (commit 9f00bca after) | 46 cases, 1 failing check (verdict, release-kinds), 3 known misses | 47 cases, the same failing check and misses |
| pipe-engine-test, PIPE_JOBS=2, on main 09b6e6e (commit 728867d after) | 0 failing checks, 4 known misses, as main's run record gives | 50 cases, 0 failing checks, the same 4 known misses |
| tb-smoke ENGINE=pipelined TB_JOBS=2 TB_CASE_JOBS=2, seed 1, commit 7b880e3 on main 2a48458 | 40 passed, 2 known misses | 41 passed, preload_95 listed |
| the same on commit 728867d, with main 09b6e6e | | 34 passed, 7 failed, preload_95 listed |
| cx_rst_waits_age alone, main 09b6e6e and commit 728867d | FAIL aging, cycle 107,263 | passed, 6 of 7 frames forwarded |

```
age-lookup: offset 0, ACK V_DROP_NOSTATE at M1 14 cycles after the age check and 20 before its commit, 0 flows, 1 exports
age-lookup: offset 20, ACK V_DROP_NOSTATE at M1 34 cycles after the age check and 2 before its commit, 0 flows, 1 exports
case cx_rst_waits_age passed: 3434577 checks, 0 failed, 7 frames in, 6 forwarded
```

The seven failures on commit 728867d are bad_fcs, rx_er, runts, giants,
event_bad_fcs, event_jumbo and rxc_stop_partner, with verdicts V_DROP_ABANDON
and V_DROP_DENY where the model gives V_FWD_NEW, verdicts where the model has
none, and drains that time out. They came with main 09b6e6e (the abandon wait
on the group scan). bad_fcs and event_bad_fcs fail on 09b6e6e itself with the
same 3 and 12 failed checks, and the other five were not run there.

make pipe-engine-plant with PLANT_ONLY=age-delete-answered,cleared-slot-answered
caught both new plants in age-lookup on commit 7b880e3, so the case reaches
the lock window and the cleared-slot window. On the same tree, whose record
path, match loop and unit testbenches equal those of 728867d, make
pipe-record-plant caught 19 of 19 with the same two plants, make
pipe-record-test passed its three seeds of 20,000 inputs (the new row reached
851 times on seed 1) and make pipe-match-test passed 203 checks. make
pipe-match-plant caught 19 of 19 on commit 728867d.

## Not checked

The whole of make pipe-engine-plant was not run, only the two new plants.
make ooc-record_path and make ooc-match_loop were not run, although the change
adds one term to the R2 rows of the record path and a 32-way read of ctx_dead
to the match loop's context_status. The figures of both units in the engine
document therefore stand unconfirmed for this commit. The RST of another lane that meets an RST's
own LOCK_DELETE takes the same row, which no directed case drives.

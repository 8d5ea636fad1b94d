# Match loop size and speed

With the pipelined engine in place the image filled 97 % of the logic cells
and did not route. The match loop alone was 14,577 LUT4 against the 6,400 of
its estimate and reached 89.26 and 92.93 MHz against 100 (make
ooc-match_loop on commit d1cca5a).

## Cause

scripts/lut_groups.py shares each LUT4 of the unit's netlist among the
registers, RAM copies and ports that it drives. On d1cca5a the largest shares
were the exclusions of the 32 contexts (1,625), the 16-bit targets of their
waiting changes (1,434), and the valid (1,047) and partner (911) flip-flops of
the in-flight entries. The last two come from the rule that a move's source
stays until its destination has left, which every entry checked through a
32:1 read of its partner's valid bit. The worst paths ran from M1's bucket
compares or the insert position into the write data of the slot flip-flops
and copies, with about three quarters of each path in routing.

## Fix

The waiting target became a candidate number, compared through the bucket
compares that the exclusions already use. A move's destination now takes its
own copy of the key and pair in the even cycle after RW, which removes the
partner rule and the key_entry RAM. The pair went into RAM copies, and the
slot of a new entry is written one cycle after M2 from a register, found by
M1 meanwhile through a pending compare. Smaller changes took RW's hold
compare, the remove bit and the committed entry's one-hot register off M2's
paths, and keep each entry's position one-hot. doc/engine.rst, section
Pipelined engine, subsection Size of the match loop, lists every step.

## Results

make ooc-match_loop, seeds 1 and 2:

```
| match_loop | 1 | 100.10 | 10531 | 219 | 128 | 4871 | 4 | 12015 | 9 levels, 2.33 ns logic, 7.66 ns routing, match_op_q_TRELLIS_FF_Q_13.Q to unit.m2_own_hold_TRELLIS_FF_Q_3.DI |
| match_loop | 2 | 101.84 | 10531 | 219 | 128 | 4871 | 4 | 12015 | 8 levels, 2.12 ns logic, 7.70 ns routing, unit.port_b_bucket_TRELLIS_FF_Q_7.Q to unit.ctx_excluded_TRELLIS_FF_Q_132.DI |
ooc: every seed of every unit reaches 100 MHz (1 units, seeds 1 2)
```

| Figure | d1cca5a | ccecd6a |
|---|---|---|
| Fmax seed 1 | 89.26 MHz | 100.10 MHz |
| Fmax seed 2 | 92.93 MHz | 101.84 MHz |
| LUT4 | 14,577 | 10,531 |
| FF without the wrapper's port registers | 5,756 | 4,871 |
| DPR16X4 | 122 | 128 |
| EBR | 4 | 4 |
| deepest path by scripts/logic_levels.py | 10 levels | 9 levels |

make pipe-match-test passes its 203 checks and make pipe-match-plant
catches 19 of 19 planted faults on ccecd6a. make pipe-engine-test
(PIPE_JOBS=2), after the merge of main at f9fdf96, passes 40 of 44 cases, and
fails only on its listed misses (cadence-spare, abandon-order,
tenth-spare-shared) and the listed verdict check in release-kinds.

After the merge of main at 3c24e1b, which adds rst_open and rst_wait to the
match loop, the unit at commit 520bc1d has 11,069 LUT4 and 5,036 FF and
reaches 97.20 and 90.92 MHz, with both worst paths from match_op into
m2_lookup_dropped (6 levels, 8.6 to 9.3 ns of routing). make
pipe-match-test passes there, make pipe-match-plant catches 19 of 19, and
make pipe-engine-test passes 42 of 46 cases with the same listed misses and
the verdict check in release-kinds.

## Open

The unit is still 4,100 LUT4 above its estimate (4,700 after the merge), so
the engine does not yet lose the 14,000 LUT4 the image needs. The margin at
100 MHz on ccecd6a is 0.1 and 1.8 MHz, other seeds were not run, and after
the merge both seeds miss 100 MHz. 256 endpoints are 9 LUT levels deep,
above the limit of eight. The full image was not built with this unit.

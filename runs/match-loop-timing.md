# Match loop timing and size

The match loop must reach 105 MHz alone on seeds 1 and 2, with no path over
about eight LUT levels, because it loses more inside the whole engine. On
baf5e96 it reached 92.53 and 93.66 MHz with 11,262 LUT4.

## Cause

nextpnr was run as make ooc-match_loop runs it, with --detailed-timing-report
added, so that the arrival at every endpoint could be listed. On baf5e96, 304
endpoints of seed 1 arrive after 9.52 ns:

```
 10.81   40 unit.rst_context     CE
 10.72    8 unit.m2_own_hold     DI
 10.62   55 unit.rst_tag         CE
 10.56    2 unit.m2_hold_flight  DI
 10.28   72 unit.rst_fp          CE
 10.27    5 unit.m2_busy         DI
 10.07   76 unit.rst_bucket      CE
```

The capture of a new RST into rst_open drove the enables of about 200
flip-flops straight from M2's take_read and take_job. Behind those, M1's
results came through bucket and frame compares that synthesis had mapped as
chains of five or six LUTs behind the kept m1_in_1, nine levels in all
(scripts/logic_levels.py).

## Fix

- 405b533: the capture is applied in the odd cycle after M2 from registered
  copies of the operation's fields, so the decision drives one register.
- 5aeafb8: the bucket compares of M1, of the pending entry and of the
  contexts' port B compares are built from kept two-bit compares and kept
  halves, the end status search compares the whole holder frame in kept
  pairs, the late hold release is one register per entry, and m2_wrote is
  formed from three kept parts. The two m2_wrote plants of pipe-match-plant
  follow the rewritten line.
- fbe46c0: the candidate and entry of each context's last job (256
  flip-flops) and the RST's bucket_1 and fp of each lane (208 flip-flops)
  are read at one index and move into distributed RAM.

No port of the match loop changed.

## Results

| Figure | baf5e96 | 405b533 | 5aeafb8 | fbe46c0 |
|---|---|---|---|---|
| Fmax seed 1 (MHz) | 92.53 | 100.42 | 100.41 | 103.69 |
| Fmax seed 2 (MHz) | 93.66 | 94.80 | 100.95 | 106.78 |
| endpoints over 9.52 ns, seeds 1 / 2 | 304 / not listed | 30 / 59 | 4 / 5 | 1 / 0 |
| LUT4 | 11,262 | 11,238 | 10,334 | 9,893 |
| FF without the wrapper | 5,276 | 5,277 | 5,276 | 4,812 |
| DPR16X4 | 128 | 128 | 128 | 139 |
| EBR | 4 | 4 | 4 | 4 |
| TRELLIS_COMB | 12,746 | 12,722 | 11,818 | 11,443 |
| deepest path, logic_levels.py | 9 | 9 | 9 | 8 |

make ooc-match_loop itself, on 110b210 (the merge of fbe46c0 with main),
gives the same figures as the runs with the detailed report:

```
| match_loop | 1 | 103.69 | 9893 | 219 | 139 | 4812 | 4 | 11443 | 6 levels, 1.71 ns logic, 7.94 ns routing, match_op_q_TRELLIS_FF_Q_103.Q to unit.m2_lookup_dropped_TRELLIS_FF_Q.DI |
| match_loop | 2 | 106.78 | 9893 | 219 | 139 | 4812 | 4 | 11443 | 8 levels, 2.12 ns logic, 7.24 ns routing, match_op_q_TRELLIS_FF_Q_104.Q to unit.m2_first_TRELLIS_FF_Q_6.DI |
clock clk: 12096 endpoints, deepest 8 levels
```

The worst path left on fbe46c0, seed 1:

```
match_op_q[188] -> lane_epoch 8:1 read -> m2_lookup_dropped, 6 levels, 1.71 ns logic, 7.94 ns routing
Max frequency for clock 'clk': 103.69 MHz (PASS at 100.00 MHz)
```

## Tests

On 110b210, the merge of fbe46c0 with main a45da90:

```
make lint-pipe pipe-match-test pipe-record-test          # pass, 208 match checks, 847,601 record checks
make pipe-match-plant                                    # 20 of 20 caught
make pipe-engine-test PIPE_JOBS=2                        # 53 cases, 0 failing checks, 2 known misses
make tb-smoke ENGINE=pipelined TB_JOBS=2 TB_CASE_JOBS=2  # 56 passed, 0 failed
```

The known misses of pipe-engine-test are its listed ones (cadence-spare in
line-rate and shared-fingerprint, tenth-spare-shared). On c178a47, the merge
with main 3aa3132, which changes no RTL, lint-pipe, pipe-match-test and
pipe-record-test pass again, pipe-engine-test runs 54 cases with no failing
check and 3 known misses (collide-holds-lane now listed on main), and
tb-smoke ENGINE=pipelined passes 56 of 56. pipe-match-plant was not rerun
there, because neither the match loop nor its testbench changed. make pipe-match-test
also passed on 405b533, 5aeafb8 and fbe46c0, and make pipe-match-plant on
5aeafb8.

## Not kept

Three versions on fbe46c0 moved the worst endpoint instead of removing it:
reads of the context's exclusions and dead mark through a kept decode
(96.22 and 92.27 MHz), the old epoch and the dead mark registered apart
(104.65 and 106.11 MHz, 9 levels), and that with the merge and image
compares in kept pairs and kept quads for the hold encodes (98.80 and 103.75
MHz, an M2 path from m2_end into port_b_valid at 10.12 ns).

## Failed or not checked

Seed 1 misses 105 MHz by 0.13 ns on fbe46c0, so the goal is not met.
Seeds 3 and 4 were not run, the whole engine (make ooc-flow_engine_pipe) and
the full image were not built with this unit, and the Murphi models were not
rerun, because the order of every table write is unchanged.

# Pipelined engine timing in the front, path search and maintenance

On main at ecf2cf1 flow_engine_pipe alone reached 71.14 and 77.50 MHz
against 100. The worst path of seed 2 ran from the front's op carry into the
port A address of the 48 filter blocks, and that of seed 1 from the new-flow
unit's event_valid through the offer into the maintenance register.
scripts/logic_levels.py put 1,063 of the 1,591 endpoints above eight levels
in paths that start or end in engine_front, filter_array, path_search,
maintenance, sram_queues or record_path. The largest groups were the front's
carry into the filter address (672 endpoints at 9 levels) and into the path
search's request registers (93 at 10).

```
make ooc-flow_engine_pipe              # ecf2cf1 (main's run), dbd40e5, 65a9b30, 350940d; seeds 1 and 2 side by side
make ooc-engine_front ooc-path_search ooc-maintenance ooc-filter_array ooc-sram_queues ooc-record_path UNIT_FREQ=105   # 1319191
python3 scripts/logic_levels.py --top ooc_flow_engine_pipe build/ooc-units/flow_engine_pipe/netlist.json
make lint-pipe pipe-front-test pipe-record-test pipe-walks-test path-search-test engine-units-test
make path-search-plant pipe-front-plant pipe-record-plant pipe-walks-plant engine-units-plant
make pipe-engine-test PIPE_JOBS=2
make tb-smoke ENGINE=pipelined TB_JOBS=2 TB_CASE_JOBS=2
```

## Cause and fix

The front decoded the kind of carry_op[3] and carry_op[4] in the cycle of the
read to choose between the operation's buckets, the hash and the search and
sweep requests, and the same decode formed the search and sweep grants. The
address then fanned out to the 48 blocks over 10.4 ns of routing. The three
select terms (op_read_1, op_read_2, hashed_5) are now registered a cycle
ahead from carry_op[2], so the address comes from registers through the
select alone:

```
before (ecf2cf1, seed 2)
clk-to-q  0.46  0.46 Source unit.front.carry_op_TRELLIS_FF_Q_983.Q
setup     0.19 12.90 Source unit.filter.g_position[3].g_bit[6].block.0.0.ADB3
2.52 ns logic, 10.38 ns routing
```

path_search compared each returned bucket with its parent's bucket and tested
it for a free slot before it chose the record RAM's next address and the child
mask to write. The parent compare is now made from the request register when
the read is granted and travels with the read, the RAMs are written on a hit
as well (at the tail, which the hit does not advance), and the hit enters only
the last choice of the address. The child flags of the current record, read
from distributed RAM in front of every request decision, are copied into a
register with the record.

The worst path on both seeds of dbd40e5 then ran into the enable of the 139
flip-flops of the maintenance register, from the walks' epoch_walking and
the new-flow unit's offer_valid through the take:

```
clk-to-q  0.46  0.46 Source unit.new_flow.offer_held_..._TRELLIS_FF_Q_2.Q
routing   3.67 13.20 Net unit.search.depth_..._LUT4_D_Z (89,64) -> (55,35)
setup     0.00 13.20 Source unit.maintain.register_entry_TRELLIS_FF_Q_6.CE
2.12 ns logic, 11.08 ns routing
```

maintenance now keeps the entry as the offer and the age check apart. Both
are loaded in every cycle in which an entry may be taken, and only the state,
age_held and age_entry follow the take. The key, state, pending and generation
are written only by a load. The front's picks use prefix ORs instead of
chains, and its mask is enabled by a registered copy of the grant.

## Results

| Commit | Seed 1 MHz | Seed 2 MHz | LUT4 | FF | TRELLIS_COMB | Endpoints above 8 levels (in these units) | Worst path (seed 1, seed 2) |
|---|---|---|---|---|---|---|---|
| ecf2cf1 | 71.14 | 77.50 | 28,607 | 20,377 | 33,095 | 1,591 (1,063) | new-flow offer into maintenance, front carry into the filter address |
| dbd40e5 | 75.74 | 82.79 | 28,664 | 20,453 | 33,152 | 888 (295) | walks and new-flow offer into the maintenance enables (both) |
| 65a9b30 | 76.59 | 71.66 | 28,798 | 20,483 | 33,286 | 962 (310) | match loop M1 from the front's match_op, new-flow last_valid into its free entry pick |
| 350940d | 74.49 | 76.28 | 28,887 | 20,484 | 33,375 | 933 (314) | record path's context_status_entry through the match loop's holder read into rw_end_good, walks and new-flow offer into the maintenance state |

FF leaves out the wrapper's port registers, and the count in brackets is of
endpoints whose first or last flip-flop lies in these units. 350940d is the
branch merged with main at 5b6f63f (RTL of e14eefd). The figures of one RTL
move by several MHz from one synthesis to the next: seed 2 of 65a9b30 fell
in a path inside the new-flow unit that this work did not change. Both worst
paths of 350940d still touch these units. On seed 1 the record path's context
status leaves the record path, reads the match loop's holder table and comes
back into its RW rows (9 levels, 11.09 ns of routing). On seed 2 the walks'
epoch_walking and the new-flow offer reach the maintenance state through
LUTs placed across the die (routing hops of 3.75, 1.69 and 2.95 ns).

Alone at a 105 MHz target on 1319191, engine_front reaches 117.58 and 114.34
MHz, path_search 112.57 and 110.68, maintenance 162.39 and 164.69,
filter_array 129.79 and 122.50, sram_queues 128.82 and 130.77 and record_path
160.49 and 143.84. maintenance on e14eefd reaches 169.18 and 163.08 MHz.

## Tests

On 6f5c582, the branch merged with main at a45da90, lint-pipe,
pipe-front-test, pipe-record-test, pipe-walks-test, path-search-test and
engine-units-test passed, and path-search-plant caught 12 faults and showed
one equivalent. pipe-front-plant could not apply three faults there, because
their lines had been rewritten. They follow the new lines in 4fa549e, and on
350940d it caught 21 of 21. On e14eefd pipe-record-plant caught 23 of 23 and
pipe-walks-plant 21 with one equivalent. On 4fa549e engine-units-plant caught
28 of 28, pipe-engine-test (PIPE_JOBS=2) ran 53 cases with no failing check
and the two listed misses, and make tb-smoke ENGINE=pipelined passed 56 of 56
cases with its planted faults caught.

On 350940d lint-pipe and pipe-walks-test passed, pipe-engine-test again ran
53 cases with no failing check and the two listed misses, cadence-spare and
tenth-spare-shared, and make tb-smoke ENGINE=pipelined passed 56 of 56 with
its four planted faults caught. Both runs of pipe-engine-test report
move-held as listed but not failing, a stale entry of the known failures.

On b4ebff8, merged with main at 3aa3132, which adds engine cases but no RTL,
lint-pipe passed, pipe-engine-test ran 54 cases with no failing check and
three listed misses (cadence-spare, tenth-spare-shared and main's new
collide-holds-lane), and make tb-smoke ENGINE=pipelined passed 56 of 56. The
unit testbenches and plants were not run again after the merges of 5b6f63f
and 3aa3132, which changed none of their files. On c34bc66, merged with main
at fe7152d, which resets the ready queue head of the new-flow unit and
changes link_rx for the four-state run, lint-pipe passed, pipe-engine-test
gave the same 54 cases, no failing check and three listed misses, and
tb-smoke passed 56 of 56. The engine was not timed again on that merge.

## Not met or not checked

The engine alone still misses 100 MHz, its paths through these units do not
reach 105 MHz, and paths of these units remain above eight levels on
350940d: the sweep's request through the front's grant into the path search's
registers (139 endpoints at 10 levels), link_rx's end heads through the
front's pick (17 at 11), the front's match_op into M1 (25 at 10 and 11) and
maintenance's own state logic (17 at 10). The first would need grants decided
a cycle ahead, which changes the grant rule at the ports, so it was not made.
Logic cells grew by 280 (0.8 %), against the aim of no growth. e14eefd was
meant to take the gates in front of maintenance's fixed fields away, but
maintenance alone went from 1,070 to 1,135 LUT4 with it and the engine from
33,286 to 33,375 TRELLIS_COMB, so it gained nothing that these runs can
show. The other units alone were timed on 1319191. The full image was not placed. The unit of a group of long paths is
taken from the source line of its first and last flip-flop, which Yosys
keeps for one of two merged flip-flops only.

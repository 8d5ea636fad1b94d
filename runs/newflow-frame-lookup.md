# New-flow unit at 105 MHz and its frame lookup

The pipelined engine must reach 100 MHz alone, and the units that feed its
worst paths need margin above that, so new_flow_unit and flow_walks were
timed alone at 105 MHz. On main at ecf2cf1 the new-flow unit reached 102.59
and 95.85 MHz there, with 8,414 LUT4 against the 3,400 of its estimate.

```
make ooc-new_flow_unit UNIT_FREQ=105      # ecf2cf1, 4b1a481, d649ee5, 3a6e986, 5cdbe56, fe1eaac
make ooc-flow_walks UNIT_FREQ=105         # ecf2cf1
make ooc-flow_engine_pipe                 # 5cdbe56
python3 scripts/logic_levels.py --top ooc_new_flow_unit build/ooc-units/new_flow_unit/netlist.json
python3 scripts/attribute_cells.py build/ooc-units/new_flow_unit/netlist.json --top ooc_new_flow_unit --prefix unit.
make pipe-newflow-test pipe-newflow-plant
```

## Cause

The worst paths on ecf2cf1 were these:

```
| new_flow_unit | 1 | 102.59 | ... | 7 levels, 1.92 ns logic, 7.83 ns routing, unit.early_match_TRELLIS_FF_Q_29.Q to unit.candidate_failed_TRELLIS_FF_Q_7.CE |
| new_flow_unit | 2 | 95.85 | ... | 8 levels, 2.45 ns logic, 7.98 ns routing, unit.n3_key_parts_TRELLIS_FF_Q_5.Q to unit.successor_ram.0.9$DPRAM_COMB3.WRE |
```

scripts/logic_levels.py found 9 levels at 30 endpoints: the release choice,
the free node search behind N3's take, the attachment free behind a 64-way
read of attach_valid, the field RAM's soft collision registers and n2_ended
behind N1's encode. By cells, the push-cycle compares of the two searches
held 2,767 LUT4 (early_match 1,947, attach_early 820), because synthesis
merges the push select into every compared bit, and 768 flip-flops held the
attachment frames that the second search compared.

## Fix

The attachment search went, because an end status needs the attachment of
one frame. Every miss in N3 writes the number of the next free attachment
into a frame lookup RAM at its lane and tag (one EBR), an end status reads it
in its push cycle with N3's write forwarded, and N2 checks the attachment's
own frame, kept in distributed RAM, with its valid and ended flags. The
pending search stays, since the design keeps (i1, fp) searched. The paths
were shortened by registering or moving the terms named in the table of
doc/engine.rst, section New-flow unit, subsection Frame lookup and 105 MHz.

| Commit | Seed 1 MHz | Seed 2 MHz | LUT4 | FF | DPR16X4 | EBR | TRELLIS_COMB | Levels |
|---|---|---|---|---|---|---|---|---|
| ecf2cf1 | 102.59 | 95.85 | 8,414 | 5,794 | 176 | 5 | 9,662 | 9 |
| 4b1a481 | 104.30 | 100.83 | 8,159 | 5,609 | 176 | 5 | 9,407 | 9 |
| d649ee5 | 106.32 | 107.00 | 8,173 | 5,614 | 176 | 5 | 9,421 | 8 |
| 3a6e986 | 110.96 | 107.30 | 7,364 | 4,783 | 188 | 6 | 8,684 | 8 |
| 5cdbe56 | 101.32 | 104.71 | 7,402 | 4,783 | 188 | 6 | 8,722 | 8 |
| fe1eaac | 106.96 | 106.52 | 7,387 | 4,789 | 188 | 6 | 8,707 | 8 |

5cdbe56 merges main at a45da90 and adds one line, the reset of the ready
queue's head (59f3a5a), which moved seed 1 by 9.6 MHz. Its worst paths ran
into the list RAMs' write enables, so fe1eaac reads N3's list tail in N2
with the tail written in that cycle forwarded, and takes idle from the
scan's registered find. A third change in the working tree, the offer's
release check compared source by source and registered in offer_ready,
gave 105.97 and 103.16 MHz with 9 levels together with the idle change, and
was left out.

make ooc-flow_engine_pipe on 5cdbe56 gave 76.28 and 75.19 MHz with 27,638
LUT4, 19,366 FF, 89 EBR and 32,198 TRELLIS_COMB, against 71.14 and 77.50
MHz and 33,095 TRELLIS_COMB on main at ecf2cf1. Both worst paths run from
the front's op carry into the filter's port A address:

```
| flow_engine_pipe | 1 | 76.28 | 27638 | 705 | 410 | 19366 | 89 | 32198 | 9 levels, 2.52 ns logic, 10.59 ns routing, unit.front.carry_op_TRELLIS_FF_Q_982.Q to unit.filter.g_position[2].g_bit[4].block.0.0.ADB5 |
```

flow_walks alone reached 119.86 and 117.45 MHz at 105 MHz on ecf2cf1 with 7
levels, the same figures as at 100 MHz, and was not changed.

make pipe-newflow-test passes on each commit. Its new directed case pushes a
good end status in the cycle its miss is in N3, and make pipe-newflow-plant
catches both new plants (forward left out, frame check left out) and the
twelve old ones, with the one listed equivalent. Before the directed case,
the forward plant passed the random phases unseen, since they schedule end
statuses only after the miss's N3. A first form that scheduled some end
statuses three cycles after their miss made seed 2 fail "offer in time" (41
cycles against 40) on main's unit as well, on a changed random stream, and
was dropped for the directed case.

## Tests

On 5cdbe56 and again on fe1eaac these passed: make pipe-newflow-test (3
seeds), pipe-newflow-plant (14 caught, 1 equivalent), pipe-walks-test,
pipe-walks-plant (22 caught or equivalent), engine-units-test,
engine-classify-cosim (2,000,000 cycles, 0 differences), pipe-engine-test
PIPE_JOBS=2 with lint-pipe (53 cases, 0 failing checks, the 2 known misses
cadence-spare and tenth-spare-shared, move-held listed but passing) and
make tb-smoke ENGINE=pipelined TB_JOBS=2 (56 of 56). They pass as well on
f92aa7c, fe1eaac merged with main at fe7152d, where pipe-engine-test has 54
cases with main's new listed miss collide-holds-lane as its third. make
icarus-xcheck was not run.

## Not met or not checked

The unit is still 3,987 LUT4 above its estimate, chiefly the pending
search (2,283 LUT4, 1,937 flip-flops) and the per-entry flags (1,386 LUT4).
The margin at 105 MHz is 1.5 MHz on fe1eaac, smaller than the spread
between placements, and seeds other than 1 and 2 were not run. Inside the
engine, paths from the new-flow unit's verdict register and offer into
verdict_return, verdict_places, link_rx, maintenance and the front still
take 10 levels, most of them in those units (doc/engine.rst, section
New-flow unit, subsection Frame lookup and 105 MHz). The engine was not
placed on fe1eaac, and the full image was not built with these changes.

# Full-size synthesis with the flow engine

The whole image fits the device from commit 81f5912 on: after packing it
needs 74,516 of the 83,640 logic cells (89 %) and 154 of 208 EBR. It had
needed 107,382 (128 %) at commit 9b5f1a4. The place and route of that
commit is recorded in runs/full-size-run.md. Most of the saving came from
moving tables out of flip-flops and distributed RAM, because every
TRELLIS_DPR16X4 costs about seven logic cells after packing.

## Restructure, steps and figures

| Commit | Change | match_stage LUT4 / CCU2C / DPR16X4 / EBR | Whole image TRELLIS_COMB |
|---|---|---|---|
| 9218c65 | before | 36,016 / 2,224 / 699 / 0 | 107,382 (CI pack, 9b5f1a4) |
| c6e0fab | pending frame counts in distributed RAM, one change a cycle; maintenance fields in block RAM; attachment frames in distributed RAM; shared bucket compares; ORed unique search hits | 23,739 / 396 / 659 / 5 | |
| 0dad77a | one-push filter step queue, release queue columns in distributed RAM, one image read port | 22,455 / 396 / 619 / 5 | 88,242 |
| b7e4b3e | flow_hash, pending_classify, path_search in block RAM, one-hot lane_arbiter | | 84,498 |
| edd0611 | lane descriptor stamps in block RAM, candidate rows in distributed RAM | | 74,516 (commit 81f5912) |

match_stage figures are from synth_ecp5 -nowidelut of the module alone, the
whole-image figures from make pack. The engine alone packs into 32,254 logic
cells at commit 81f5912.

Two measurements steered the work. Synthesizing match_stage with one table
halved at a time, part way into the first commit, gave the LUT4 each table
size costs: pending 10,400 at 64 entries, attachments 6,200, contexts 5,300
and in-flight entries 3,000. The per-entry frame counters were 64 sets of
adders, and computing one update a cycle instead saved about 4,500 logic
cells. Dropping -nowidelut
was tried on the match stage and made it larger (42,058 LUT4 with 8,408
PFUMX and 2,251 L6MUX21, against 36,016 LUT4), so the flow keeps it.

The decision path is as long as before (doc/engine.rst, section Timing), so
the restructure brought the image onto the device but not the engine to its
clock.

## Earlier record

## Whole image, commit f3544bc

`make full` on a clean worktree of commit f3544bc, 15-core machine shared
with other runs (load average 20 to 45):

```
synth: 97012 LUT equivalents (75368 LUT4, 4094 CCU2C, 3364 DPR16X4), 41685 FF, 124 EBR, 1 multipliers
synth: multipliers are not allowed
End of script. time: 1251.23s
Time spent: 33% 1x abc9_exe (451 sec), 22% 1x memory_libmap (305 sec), ...
```

The run stopped at the synthesis report, which rejects the multiplier.
Yosys had mapped one of twenty small constant products of a variable index
(`8*position`, `FP_W*position`) to a MULT18X18D. The part selects are now
written with shifts and slot arrays, and the netlist has no `$mul` cell. The
same netlist packed with `nextpnr-ecp5 --pack-only` on the committed LPF:

```
Info: 	          TRELLIS_IO:     181/    365    49%
Info: 	              DP16KD:     124/    208    59%
Info: 	          TRELLIS_FF:   41549/  83640    49%
Info: 	        TRELLIS_COMB:  107115/  83640   128%
Info: 	        TRELLIS_RAMW:    3364/  10455    32%
```

The pack check now reads this table (scripts/pack_check.py) and fails when a
resource is over the device, so CI's pack stays a listed miss for this
reason instead of passing.

| Part | LUT4 | CCU2C | DPR16X4 | FF | EBR | Plan LUTs |
|---|---|---|---|---|---|---|
| whole image | 75,368 | 4,094 | 3,364 | 41,685 | 124 | 52,500 |
| flow engine alone | 44,505 | 829 | 1,356 | 18,572 | 52 | 11,500 |
| everything else (difference) | 30,863 | 3,265 | 2,008 | 23,113 | 72 | 41,000 |

The engine alone was synthesized from the working tree just before commit
897f469, whose match stage differs from it only by the rewrites Icarus
needs. The plan's engine figure is the
sum of hash and filter probe, SRAM controller with compare and state update,
and insert, delete and kick engine.

## Whole image, commit 8a2fdf9

CI's pack on a fresh clone of commit 8a2fdf9 with an empty HOME, after the
pending counts were made per entry, the write queue and returned records
moved to distributed RAM and the products were removed:

```
synth: 70230 LUT4, 5611 CCU2C, 3443 DPR16X4, 39211 FF, 124 EBR, no multiplier
End of script. time: 1379.30s
pack_check: TRELLIS_COMB needs 107005 but the device has 83640
checks: 13 passed, 0 failed        (pack listed as a known miss)
real	23m37.172s
```

The per-entry counters trade multiplexers for adders, so LUT4 fell by 5,138
and CCU2C rose by 1,517, and the logic cells after packing fell only from
107,115 to 107,005. nextpnr-ecp5 with the static placer on seed 1 was
stopped after 15 minutes of global placement, with the placer still
spreading cells over a device they do not fit. No placement exists, so this
record has no placement picture.

## Flow engine alone

make ooc-engine on commit f3544bc, nextpnr-ecp5 --out-of-context --freq 100
with the static placer:

| Seed | Fmax (MHz) | Target | Logic levels of the worst path |
|---|---|---|---|
| 1 | 12.17 | 100 | 76 LUTs, 17.5 ns logic, 64.7 ns routing |
| 2 | 11.64 | 100 | |

The worst path of seed 1 starts at the match operation register and runs
through the candidate pick, the in-flight entry and its record image, the
decision and the count ports into port_pending (doc/engine.rst, section
Timing). No hold violation was reported.

## Run time

| Step | Before | After |
|---|---|---|
| AND gates handed to ABC9, engine alone | 638,126 | 233,869 |
| ABC9 mapping, engine alone | not seen to finish | 14.5 min |
| ABC9's own equivalence check (&verify) | part of the above | over 30 min, switched off |
| whole-image synthesis | not seen to finish | 20.9 min |

Three changes made synthesis finish. The match stage writes every table
through narrow ports instead of deep in its decision tree (doc/engine.rst,
section Table structure), its keys, alternate buckets, list ends and record
images sit in distributed RAM, and ABC9's own equivalence check of its
mapping is switched off (flow/flow.mk). The last one was found by watching
the ABC9 temporary folder: the mapped netlist was written after 14.5 min,
and ABC then ran `&verify` for more than 30 minutes more.

## Where the match stage spends its logic

Gates before LUT mapping, by section of match_stage.sv (a two-input
multiplexer counts as one, other gates as one half), 73,800 in all:

| Section | Weighted gates |
|---|---|
| port writes applied after the decision | 11,600 |
| match of an operation | 8,400 |
| epoch changes and the epoch walk over attachments | 8,300 |
| SRAM record handling | 6,900 |
| pending-table search by bucket and fingerprint | 2,200 |
| release queue columns | 2,300 |
| everything else, 30 sections | 34,100 |

Most of it is reads and writes of the 64-entry pending and attachment tables
at a dozen different dynamic indices each (counts, list ends, flags), every
one of which is a 64-way multiplexer. A table of that size with one or two
accesses a cycle belongs in block or distributed RAM with its bookkeeping
done one event a cycle, which is the restructure that remains.

## Earlier attempts

| Attempt | Tree | Netlist at ABC9 | Result |
|---|---|---|---|
| whole image | commit 82ebc67 | 5,424,332 wires, 60,334 inputs, 50,083 outputs | ABC9 still running after 33 min, stopped |
| engine alone | 82ebc67 with the match stage's reset made synchronous | not reached in the log | stopped after 50 min, in ABC9 |
| engine alone | match stage tables written through single ports | 638,126 AND gates | still in ABC9 about 25 min later, stopped |
| engine alone | tables written through ports | 384,642 AND gates | still in ABC9 after 40 min, stopped |
| engine alone | ports, distributed RAM, release columns | 234,556 AND gates | mapping 14.5 min, then &verify stopped after 31 min, 44,505 LUT4 |
| whole image | commit f3544bc | 358,190 AND gates | finished in 20.9 min, 128 % of the device's logic cells |

## Not run

Placement and routing of the whole image, because it does not fit, and with
it the bitstream, the routed clock-crossing bounds and the placement picture.

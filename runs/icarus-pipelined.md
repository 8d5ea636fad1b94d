# Four-state run with the pipelined engine

`make icarus-xcheck ENGINE=pipelined` builds the chip with flow_engine_pipe in
place of flow_engine (PIPELINED_ENGINE) and runs the four-state testbench of
the one-cycle chip unchanged. Icarus 13 does not yet elaborate the pipelined
units, so the run stops before simulation. The one-engine run and its
negative run pass as before.

## Cause

The pipelined units use forms that Icarus 13 rejects:

- struct assignment patterns with member names, a syntax error (12 statements in six units);
- a variable index ahead of the last dimension of a multi-dimensional packed
  array, such as `state[lane][place]` inside a for loop or
  `lane_undecided[m2_op.lane][m2_op.place]`, where Icarus asks for a constant,
  and likewise an index into a struct member that is itself an array;
- a conditional between enum constants assigned to an enum variable, which
  Icarus treats as an assignment needing an explicit cast;
- an assignment to a part-select of a struct member, and an indexed
  part-select of a struct member with a variable base (`cfg.port_zone`);
- any assignment pattern inside `?:` or assigned to an element of a packed
  array, even a positional one.

Icarus stops with an internal assertion (netmisc.cc:382, elab_lval.cc:1406
or elab_expr.cc:461) in flow_walks, match_loop, new_flow_unit, record_path
and verdict_places, so one compile shows only part of the list. The table
below was found in a copy of the RTL in which each reported index was
replaced by a constant and each reported pattern by a concatenation, and the
compile repeated per unit until only the enum errors were left. Those
substitutions break the logic and served only to reach the next error.

## Fix so far

Every named pattern is now positional, in the declared field order, or a
concatenation where Icarus cannot elaborate a pattern (inside `?:` in
sram_queues, on elements of packed arrays in verdict_places). The walk
entries are reset with `{RELEASES{ENTRY_FREE}}`. The logic is unchanged, and
Verilator's width check in `make lint-pipe` passes, which matters because
Icarus concatenates the elements of a positional pattern instead of sizing
each to its field.

The other forms remain. A variable index on a row and then a bit needs
either a row variable or a generate loop in place of the for loop, and in an
always_ff block a row variable changes the logic where several non-blocking
writes reach one row in a cycle, so these lines are left to their units.
match_loop's M1 search (lines 405 to 479) is being rewritten on another
branch at the same time.

| Unit | Variable index ahead of the last | Enum conditional | Other |
|---|---|---|---|
| match_loop | 405, 406, 413, 414, 467, 468, 479, 1019, 1020, 1034, 1067, 1068, 1073, 1076, 1077, 1259, 1260, 1263, 1266, 1267 | 214, 266, 794, 796, 893, 1123, 1136, 1160, 1163, 1169, 1182 | |
| verdict_places | 121, 126 to 128, 135, 137, 139 to 142, 145, 147, 149, 150, 155, 162, 163, 209, 210, 220, 221, 232, 247, 249, 257, 267 | | |
| record_path | 321, 500, 502, 547, 549, 550 | 156, 477, 565, 605 | |
| new_flow_unit | 89 to 91, 100, 101, 1311, 1312 (90 and 91 were changed in the copy with 89) | 930 | 88 and 982 to 983, member part-selects; 1043 to 1044, patterns inside `?:` |
| flow_walks | 100, 101 | | |
| maintenance | | 250 | |

That is 83 lines. engine_front and sram_queues elaborate on their own, and
flow_engine_pipe has no line of its own in the list. Line numbers are those
of commit bdd17c5.

## Results

Commit e0372b4, Icarus Verilog 13.0.

| Run | Before (main 8b8e510) | After |
|---|---|---|
| `make icarus-xcheck` | not run | pass, 10,186,032 samples, none X or Z; frames out of ports 0 and 1 are 2 and 3; 8 SRAM reads, 6 writes; 1 min 47 s |
| `make icarus-xcheck-negative` | not run | passes, the copy with TX_CTL open fails with 156,002 of 663,002 samples from rgmii_tx_ctl[0] at 0.500 us |
| `make icarus-xcheck ENGINE=pipelined` | no target; the same iverilog command gives 24 messages on 12 statements, all syntax errors | no syntax error; errors on 65 lines of six units in one compile, then the internal assertion |

```
rtl/engine/match_loop.sv:405: error: A reference to a net or variable (`e') is not allowed in a constant expression.
rtl/engine/match_loop.sv:794: error: This assignment requires an explicit cast.
rtl/engine/new_flow_unit.sv:88: sorry: Assignments to part selects of a struct member are not yet supported.
:0: assert: ../netmisc.cc:382: failed assertion indices.size()+1 == packed_dims.size()
```

## Elaborated engine, a trial outside the make targets

To see whether the chip runs with the pipelined engine at all in four
states, the engine was elaborated by Yosys and written back as Verilog:

```
read_slang -D PIPELINED_ENGINE <packages> <units> <pipelined units> --top flow_engine_pipe
proc; bwmuxmap; bmuxmap; demuxmap; memory_collect; opt_clean; write_verilog -noattr
```

The chip with that netlist in place of the RTL ran 300 us with 10,183,000
samples and no X or Z on any control output, but it forwarded no frame (0 of
3 and 0 of 2) and made no SRAM access. The first lookup reaches the engine
at 240.527 us, and its verdict_valid, SRAM command valid and classify_valid
are unknown from 242.753, 242.873 and 242.887 us on. The first registers to
turn unknown are verdict_places' end_ready at 240.647 us, where end_tag_next of a lane with no end status yet
comes from link_rx's end tags, which have no reset, then match_loop's
m2_frame_match at 240.660 us, new_flow_unit's early_match at 240.807 us and
its count_step_valid at 240.967 us. A reset of link_rx's end tags in a copy
changed nothing at the outputs.

The netlist turns every if and case into a multiplexer, so an unknown
select spreads where the RTL takes the else branch. The trial therefore
cannot tell a real dependence on an unknown value from that pessimism, and
it is no substitute for the run on the RTL. It is not committed as a target.

## Not checked

The four-state run of the chip on the pipelined RTL has not been made, and
`make icarus-xcheck-negative ENGINE=pipelined` stops at the same elaboration
errors. The lists above come from Icarus's own messages and are complete
only for verdict_places and maintenance.

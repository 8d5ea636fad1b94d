# Four-state run with the pipelined engine

`make icarus-xcheck ENGINE=pipelined` builds the chip with flow_engine_pipe in
place of flow_engine (PIPELINED_ENGINE) and runs the four-state testbench of
the one-cycle chip unchanged. Icarus 13 now elaborates every pipelined unit,
and the run goes to its end. No control output is ever X or Z, but the
engine stops at the first new flow and the chip forwards no frame, so the run
fails its forwarding check. The first stall comes from new_flow_unit's
generation RAM, which has no start value.

## Cause of the rejected lines

The pipelined units used forms that Icarus 13 rejects:

- struct assignment patterns with member names, a syntax error;
- a variable index ahead of the last dimension of a multi-dimensional packed
  array, such as `state[lane][place]` inside a for loop or
  `lane_undecided[m2_op.lane][m2_op.place]`, where Icarus asks for a constant,
  and likewise an index into a struct member that is itself an array;
- a conditional between enum constants assigned to an enum variable, and an
  element of a packed array of enums, which Icarus treats as assignments
  needing an explicit cast;
- an assignment to a part-select of a struct member, and an indexed
  part-select of a struct member with a variable base (`cfg.port_zone`);
- any assignment pattern inside `?:` or assigned to an element of a packed
  array, even a positional one;
- `inside` in an assertion.

Icarus stops with an internal assertion (netmisc.cc:382, elab_lval.cc:1406
or elab_expr.cc:461) on several of these, so one compile shows only part of
them. The rest were found by compiling each unit alone and stepping past each
reported line in a copy.

## Rewrites

| Form | Rewrite |
|---|---|
| named pattern | positional pattern in the declared field order, or a concatenation inside `?:` and on packed-array elements |
| for loop over the lanes in verdict_places | generate loop, one always block per lane for the next state and the verdict words |
| read of one place of a row | the row is copied to a local variable (`lane_places`, `waits`, `older_lane`) and indexed there |
| non-blocking write of one bit of a row | the rows are gathered in a blocking copy in the same order and written once (context exclusions, lane order and RST waits in match_loop), or a one-hot shift where the row was cleared just before (`place_decided`, `place_release`) |
| member of an array element chosen by a signal | flag vectors (`unest_up`, `unest_down`) or the whole element (`share_flags`, `pending_delta`) |
| enum select | cast to the enum type |
| struct member part-select | a plain vector copy (`port_zones`, the lowest-flag steps) |

The order of the writes is kept, so the last write of a cycle still wins.
Verilator's width check in `make lint-pipe` passes, which matters because
Icarus concatenates the elements of a positional pattern instead of sizing
each to its field. Eight planted faults whose original text changed were
moved to the new text with the same fault.

lane_egress line 438 had the same enum select, which broke the one-engine
run once it was merged. It is cast as well.

## Results

Icarus runs on commit c994953 (main b87a404 merged), whose RTL the later merges of main left unchanged; pipe-engine-test also after the merge of main ca23039. Icarus Verilog 13.0, Verilator 5.046.

| Run | Before | After |
|---|---|---|
| `make icarus-xcheck` | fails to elaborate on main 63422df (lane_egress line 438); on 46267e2 10,186,032 samples, none X or Z | pass, 10,186,032 samples, none X or Z; frames out of ports 0 and 1 are 2 and 3; 8 SRAM reads, 6 writes |
| `make icarus-xcheck-negative` | | pass, the copy with TX_CTL open fails 156,002 of 663,002 samples from rgmii_tx_ctl[0] at 0.500 us |
| `make icarus-xcheck ENGINE=pipelined` | no target; on main 8b8e510 the same iverilog command gives 24 syntax messages on 12 statements | runs to 300 us; 10,183,000 samples, none X or Z; 0 of 3 and 0 of 2 frames forwarded, no SRAM access, so it fails |
| `make icarus-xcheck-negative ENGINE=pipelined` | no target | pass, 156,002 of 663,002 samples fail from rgmii_tx_ctl[0] at 0.500 us |
| `make pipe-engine-test` | main ca23039: 48 cases, 1 failing check (release-kinds verdict, 4), 5 known misses | the same, and the output is identical line for line (on main b87a404 also, 46 cases) |

```
ERROR: rtl/engine/record_path.sv:781: compare job pushed in an even cycle
       Time: 6666667  Scope: tb_chip_xcheck.dut.engine.record
FAIL forwarding, 0 of 3 frames out of port 1 at 300.000 us
FAIL forwarding, 0 of 2 frames out of port 0 at 300.000 us
xcheck: frames out per port 0 0 0 0 0 0 0 0, sram reads 0 writes 0
xcheck: 10183000 passed, 2 failed, sampled every 1 ns from 0.5 us to 300.0 us
```

Every pipelined unit testbench passes after the rewrites (`make lint lint-pipe
pipe-front-test pipe-match-test pipe-record-test pipe-newflow-test
pipe-walks-test`, and `make lint ENGINE=pipelined`). The plants on changed
lines were run alone and are caught: the six of verdict_places, four of the
match loop, three of the record path and the lane's late_kept_behind_its_hash.

## The stall

A dump of the engine from 239 to 247 us, on the same RTL, shows the first lookup of lane 0
arriving at 240.527 us, its end status at 240.740 us, the classifier request
at 240.820 us and the answer at 242.580 us. After that the engine sends no
verdict and no SRAM command, and lane 0's link_ready stays low from
241.260 us on, with its third message waiting.

The first registers to turn unknown are verdict_places' end_ready and
match_loop's m1_frame_match at 240.647 us. end_ready compares end_tag_next
with the waiting places, and end_tag_next of an empty end queue comes from
link_rx's end tags, which have no reset. Then new_flow_unit's pending_match
turns unknown at 240.793 us and its early_match and attach_match at
240.807 us. At 247 us match_loop's ctx_target_valid and held,
new_flow_unit's count_step, pending_bucket and pending_fp, and
record_path's event_pending and rw_pending hold unknown bits. The Verilator
testbenches cannot show any of this, because they start every register and
RAM word at a random known value.

The offer that new_flow_unit makes to the maintenance register at
242.607 us has an unknown generation (bits 209 and 208 of the entry). The
generation RAM has no start value, and a created entry's generation is its
old value plus one, so in four states it stays unknown for good. In a copy of
the RTL with the generation RAM set to zero by an initial block, the run got
further:

| Run on a copy | Lane 0 flow, port 1 out | Reply, port 0 out | SRAM reads, writes | Samples, none X or Z |
|---|---|---|---|---|
| RTL of this commit | 0 of 3 | 0 of 2 | 0, 0 | 10,183,000 |
| generation RAM set to zero | 3 of 3 | 0 of 2 | 4, 4 | 10,184,819 |

With the generation set, sram_queues reports "read count lost" 2,910 times
and "read queue overflow" and "read tags overflow" 1,455 times each from
261.207 us on, around the reply's lookup, so a second unknown start value is
likely there. Neither change is in this branch, because each changes the
design's start values and belongs to its unit.

record_path's assertion "compare job pushed in an even cycle" reports once at
6.667 ns, the first core clock edge. The assertion is gated by clear but not
by the reset.

## Not checked

The second stall, at the reply's lookup, is traced in the section Start
values and the key compare below. The full plant lists (`make pipe-front-plant`,
`make pipe-match-plant`, `make pipe-record-plant`, `make lane-plant`) were not
run, only the plants named above.

## Start values and the key compare

Two faults kept the pipelined chip from forwarding in four states. The
first is the generation RAM described above. It now starts at zero from an
initial block. Synthesis of new_flow_unit alone (`synth_ecp5 -nowidelut`)
maps it to 20 TRELLIS_DPR16X4 cells whose INITVAL reads `xx00` in every
word, the used two bits zero and the spare two unknown. The same synthesis
without the initial block gives an INITVAL of all `x`.

The second fault is in record_path, not sram_queues. A dump from 255 to
265 us shows the reply's lookup record taken at 260.980 us with its key and
the context key equal in every known bit, yet R1's top nibble term unknown.
The key is 118 bits and the compare is made in 30 nibbles, so the last term
`key_a[4 * 29 +: 4]` selects bits 118 and 119, past the top of the key.
Icarus reads those bits as X, so key_equal, differs and the verdict of RW are
unknown from 261.020 us. The unknown write push and replay reached
sram_queues' counts, and the queue reported overflows from then on. The
fault is one of four-state simulation only. Yosys reduces the top term to
bits 116 and 117 (seen in a synthesis of the compare alone), and Verilator
reads no unknown bits, so its testbenches decide lookup hits, and no
directed case of the unit or engine testbench can fail on it. The compare
now uses both keys zero-extended to 120 bits.

```
260.9933 record.terms = x11111111111111111111111111111
261.0200 record.verdict = x
261.0333 engine.write_push_record = x
261.1800 queues.read_push = x
ERROR: rtl/engine/sram_queues.sv:239: sram_queues: read count lost
       Time: 261206679727  Scope: tb_chip_xcheck.dut.engine.queues
```

record_path's assertions are now gated by the reset, so the report at the
first core clock edge is gone. `make icarus-xcheck` also fails on any
`ERROR` line in the run log, which it did not before; on the log of the run
with only the generation set, the new step stops at the first record_path
and sram_queues errors.

| `make icarus-xcheck ENGINE=pipelined` | Port 1 out | Port 0 out | SRAM reads, writes | Samples, failed | Assertion errors |
|---|---|---|---|---|---|
| main 2a48458 | 0 of 3 | 0 of 2 | 0, 0 | 10,183,000, 2 | 1 |
| generation RAM set to zero | 3 of 3 | 0 of 2 | 4, 4 | 10,184,819, 1 | 5,821 |
| both fixes | 3 of 3 | 2 of 2 | 8, 7 | 10,186,046, 0 | 0 |

The one-engine run moves 8 reads and 6 writes for the same frames.

Figures of this section are from commit df5bf22 (main 2a48458 and the three
changes above), Icarus Verilog 13.0 and Verilator 5.046. The merge c6b73ce
of main at 09b6e6e gives the same four-state figures. The other runs on that
merge:

| Run | Result |
|---|---|
| `make icarus-xcheck` | pass, 10,186,032 samples, frames out of ports 0 and 1 are 2 and 3, 8 SRAM reads, 6 writes, no assertion error |
| `make icarus-xcheck-negative`, both engines | pass, 156,002 of 663,002 samples fail from rgmii_tx_ctl[0] at 0.500 us |
| `make lint lint-pipe` | pass |
| `make pipe-newflow-test` | pass, seeds 1 to 3 |
| `make pipe-engine-test PIPE_JOBS=2` | 49 cases, 0 failing checks, 4 known misses, the same output line for line as on main 09b6e6e (on df5bf22 48 cases, 1 failing check and 5 known misses, as on main 2a48458) |

The merge b06bde4 of main at 2c395fa brought a write of verdict_places'
same-flow registers with a variable lane index ahead of the last dimension,
which Icarus rejects, so the pipelined chip no longer elaborated. Commit
426a393 writes them in a generate loop over the lanes. On it `make
icarus-xcheck ENGINE=pipelined` passes with the figures above (10,186,046
samples, frames 2 and 3, 8 reads and 7 writes), its negative passes, `make
lint-pipe` and `make pipe-front-test` pass, and `make pipe-engine-test
PIPE_JOBS=2` gives 50 cases, 0 failing checks and 2 known misses. No run of
main 2c395fa itself was made to compare with. On b06bde4 before that commit, `make
icarus-xcheck` and its negative pass on the one-cycle engine, `make lint
lint-pipe` and `make pipe-newflow-test` pass, and `make pipe-engine-test`
gives 50 cases, 0 failing checks and 2 known misses.

### Not checked

Only the generation RAM was found to be read before it is written. The other
RAMs of new_flow_unit and sram_queues were checked by reading their uses and
by this run, which creates two flows, so an unknown that only a longer run
or a reuse of an entry would reach is not excluded. The INITVAL was checked
in a synthesis of new_flow_unit alone, not in `make synth` of the chip.
The plant lists of the pipelined units were not run.

## The ready queue's head

The ready queue of new_flow_unit (merge 2d478eb) reached the four-state run
with the merge 733aa91, and from then on the pipelined chip forwarded no frame
and made no SRAM access. On main ecf2cf1 the run fails its two forwarding
checks with no unknown pin and no assertion error.

A dump of the engine from 239 to 250 us shows the first lookup decided and
classified as before. Its entry joins the ready queue at 242.660 us and reaches
the head at 242.687 us, and in that cycle offer_live turns unknown:

```
242.6867 new_flow.head_valid = 1
242.6867 new_flow.head = 0
242.6867 new_flow.offer_live = x
242.7000 new_flow.offer_taken = x
242.7000 maintain.offer_valid = x
242.7133 new_flow.offer_loaded_index = 0
```

Since the queue, offer_index is the head register, which is loaded only when
an entry reaches the head and had no reset. offer_read_index and
offer_loaded_index copy it in every cycle, so they stayed unknown until the
first load, and the first offer compared an unknown loaded index with the
head. The unknown offer reached the maintenance register, and no insert was
granted after it. Before the queue, offer_index
was registered from the ready flags in every cycle and was known from the
reset on, which is why 426a393 passes.

This is an unreset register whose start value reaches a control decision, not
an X-pessimistic construct, because the compare itself is undecided. On the
device every start value gives a correct offer, since offer_live also compares
the loaded index with the head and a create of the loaded entry clears its
loaded flag. The head is now reset with the queue (commit 59f3a5a), which is
the value the flip-flops take at configuration.

link_rx's end tags are now reset as well (commit 5a73425). verdict_places
compares end_tag_next with its waiting lookups in every cycle, and with the
end queue empty the tag came from registers never written, so end_ready held
unknown bits from the first lookup on in both engines. end_valid is low then,
so they had no effect, but they would have hidden a real unknown in
end_ready. In a dump of the fixed run from 239 to 300 us end_ready stays
known.

The run now opens two flows from the inside port of every pair, three frames
and two frames, and answers the first of each pair twice from the outside
port (commit 15fe8ea). Eight entries are created, joined to the ready queue
and offered in order, all eight lanes carry frames, and every port must send
exactly its expected count.

| `make icarus-xcheck ENGINE=pipelined` | Frames out, ports 0 to 7 | SRAM reads, writes | Samples | Failed |
|---|---|---|---|---|
| main ecf2cf1, one flow | 0 0 0 0 0 0 0 0 | 0, 0 | 10,183,000 | 2 |
| main ecf2cf1 RTL, eight flows | 0 0 0 0 0 0 0 0 | 0, 0 | 10,183,000 | 8 |
| main ecf2cf1 and the head reset, one flow | 2 3 0 0 0 0 0 0 | 8, 7 | 10,186,048 | 0 |
| 15fe8ea, eight flows | 2 5 2 5 2 5 2 5 | 32, 44 | 10,200,036 | 0 |

The one-cycle engine gives the same line on 15fe8ea (10,200,036 samples,
32 reads and 44 writes). No run logged an assertion error. The negative run
fails 156,008 of 663,008 samples from rgmii_tx_ctl[0] at 0.500 us with both
engines, as it must. Icarus Verilog 13.0.

Main a45da90, merged as a91ce75, builds the pipelined chip by default, so
`make icarus-xcheck` runs it and `ENGINE=onecycle` selects the one-cycle
engine. The runs on the merge give the figures above.

| Run | f71f927 (RTL of 15fe8ea) | merge a91ce75 |
|---|---|---|
| `make icarus-xcheck`, both engines | pass | pass, 4 min 14 s pipelined, 3 min 5 s one-cycle |
| `make icarus-xcheck-negative`, both engines | pass | pass |
| `make lint lint-pipe` | pass | pass |
| `make pipe-engine-test PIPE_JOBS=2` | 53 cases, 0 failing checks, 2 known misses | the same, line for line |
| `make tb-smoke ENGINE=pipelined TB_JOBS=2 TB_CASE_JOBS=2` | 56 of 56 | 56 of 56 |

pipe-engine-test reports move-held as a listed case that did not fail on its
default seed, and it stays listed. Main a45da90 gives the same output of
pipe-engine-test before the merge.

The merge 8788f39 of main 3aa3132 changes no RTL and no file of the
four-state run. On it every run of the table passes again with the same
figures, except that pipe-engine-test has 54 cases, 0 failing checks and
3 known misses, the new case collide-holds-lane of main being listed.

### Not checked

The classifier answers one new flow at a time, so the ready queue never
holds more than one entry in this run, and its order among several ready
entries is left to the engine testbench. No pending entry, attachment or
queue place is used twice, because the first 64 of each come from numbers
never used. The run has no TCP state event, move, age check, delete,
takeover or reset of one domain alone. The dump still shows unknown data
bits behind valid flags that are low, such as match_loop's m1_frame_match for
operations other than end statuses, new_flow_unit's early_match,
count_forward and share_below, and record_path's key_forward in idle cycles.
Each of these was followed to its uses and is gated there. The other
unknown bits of the dump were not followed.

## Later runs

`make icarus-xcheck` passed with 10,200,036 samples, none X or Z, on 4a49012
(213 s) and on c44863e (197 s), the chip with the parser's other-traffic
decision at the protocol byte. `make icarus-xcheck ENGINE=onecycle` passed
with the same count on 6aada5f, whose one-cycle match stage is that of
4a49012 (142 s).

`make icarus-xcheck` passed on 6947da6 with 10,200,036 samples, none X or Z
(440 s on the shared machine).

# Path search

The path search (`path_search` in `rtl/engine/path_search.sv`) finds the moves that make room for a new flow whose two buckets are full. It runs in core_clk, reads the filter in the cycles that lookups leave free on port A, and searches breadth-first to a depth of three moves. Its search order and its results are those of `FlowTable::insert` in the C++ model, bit for bit, including the number of filter reads.

## Search order

Each node of the search is an occupied slot. Visiting a node costs one read of its alternate bucket, which for fingerprint f in bucket b is b ^ g(f). The first node whose alternate bucket has a free position ends the search, and the free slot is the lowest free position of that bucket. Nodes are visited in this order:

1. The search first reads the new key's buckets, i1 and then i2. Their slots are the depth-1 nodes, i1 positions 0 to 3 followed by i2 positions 0 to 3.
2. A node whose alternate bucket is full appends the four slots of that bucket to the queue as its children, in position order. Nodes are visited in queue order.
3. A child that already lies on the path of its own node is left out. This can only happen to a depth-2 node with the same fingerprint as its parent, whose alternate bucket is then the parent's bucket.
4. Depth-3 nodes have no children.

A search that finds no free slot reads 2 + 8 + 32 + 128 = 170 buckets, less one for each child left out.

The moves are listed in the order they must be carried out, from the free end back. Move 0 takes the entry of the node found into the free slot, and each later move takes the entry of the previous source's parent into the slot just vacated, so every entry stays findable throughout. After the last move the new key goes into the slot of the depth-1 node, which is given as target_slot.

## Ports

| Port | Direction | Width | Description |
|---|---|---|---|
| clk | in | 1 | core_clk |
| rst | in | 1 | reset, asserted asynchronously |
| start | in | 1 | starts a search, taken only while busy is low |
| start_i1 | in | 14 | primary bucket of the new key, full |
| start_i2 | in | 14 | alternate bucket of the new key, full |
| rd_req | out | 1 | a read of rd_bucket is wanted |
| rd_bucket | out | 14 | bucket to read |
| rd_grant | in | 1 | port A reads rd_bucket in this cycle |
| rd_valid | in | 1 | rd_data holds the bucket of a granted read |
| rd_data | in | 48 | {slot3, slot2, slot1, slot0}, 12-bit fingerprints, zero for an empty slot |
| busy | out | 1 | a search is running |
| done | out | 1 | one-cycle pulse at the end of a search |
| found | out | 1 | a free slot was reached |
| depth | out | 2 | number of moves, 1 to 3, or 0 when a key bucket had room |
| move_src | out | 3 × 16 | source slot of each move |
| move_dst | out | 3 × 16 | destination slot of each move |
| move_fp | out | 3 × 12 | fingerprint moved |
| target_slot | out | 16 | slot for the new key after the moves |
| reads | out | 8 | buckets read, i1 and i2 included, up to the one with the free slot |

A slot is {bucket, position}. The move outputs are packed arrays (`logic [2:0][15:0] move_src`), and index 0 is the first move. Entries beyond depth are zero. The results are valid from the done cycle until the next start.

busy rises in the cycle after start and is low again in the done cycle, so the next search can be started in the done cycle itself. A start while busy is high is ignored.

start_i1 and start_i2 must differ. This always holds for a key's own buckets, because g(f) is never zero.

## Filter port A

A read takes place in a cycle in which rd_req and rd_grant are both high. rd_req and rd_bucket come from registers and stay unchanged until the grant, so the grant can be formed from rd_req in the same cycle. A grant without rd_req is ignored. rd_valid must be returned exactly for the granted reads, two cycles after the grant and in order. Each rd_valid is paired with the oldest read in flight, and an rd_valid with no read in flight is ignored. That is how reads granted before a reset can still return after it without harm.

A read can be requested in every cycle. Because requests run ahead of the results, up to two more reads may have been granted when the bucket with the free slot returns. Their data is dropped and they are not counted in reads, and busy stays high until they have returned. A request not yet granted is withdrawn at that point.

If a bucket of the key turns out to have a free slot when the search reads it, the search ends with found set, depth 0 and that slot as target_slot. This can only happen when a delete has freed the slot after the engine read the bucket.

## Latency

With a grant in every cycle and start in cycle 0, the reads of each level follow one another without a gap.

| Reads | Granted in cycle | Returned in cycle |
|---|---|---|
| i1 and i2 | 1 and 2 | 3 and 4 |
| 8 at depth 1 | 5 to 12 | 7 to 14 |
| 32 at depth 2 | 13 to 44 | 15 to 46 |
| 128 at depth 3 | 45 to 172 | 47 to 174 |

done comes depth + 2 cycles after the bucket with the free slot returns, one cycle per move for the walk back along the parent pointers and one to end. A search without a path ends with done in cycle 177. Each cycle without a grant adds one cycle, and each child left out adds one. The depth-1 nodes cannot be requested before cycle 5, because they are read from the record that i1's return writes.

## Structure

Every full bucket read at depth 0 to 2 is written to one record: its bucket (14 bits), its four fingerprints (48), a mask of the children to visit (4), and the node that read it (record 4 bits, position 2). A node is a record and a position. Records 0 and 1 hold i1 and i2, records 2 to 9 come from the eight depth-1 nodes and hold the depth-2 nodes, and records 10 to 41 hold the depth-3 nodes. The record index therefore gives the depth of its nodes. The 42 records, without their child masks (68 bits), sit in two block RAMs with one write port and one registered read port. The child masks (42 × 4) sit in distributed RAM with an asynchronous read, and the mask of the current record is copied into a register together with the record, so the next read is decided from flip-flops.

A node pointer runs through the records in order, skips masked children and places b ^ g(f) of each node in the request register. After a hit the same pointer follows the parent fields back from the node found, one record and one move per cycle, so the store needs a single read port.

The walk reads the block RAM at the record the pointer moves to, and uses its output in the next cycle. The search works from a register copy of the current record instead, because the block RAM output is too slow to feed the request register. While the search runs, the RAM reads the record after the current one in every cycle, and the copy is loaded from that output when the pointer steps. The pointer steps at most once in four cycles, so the output always belongs to the record it steps to. A record written in the cycle of a step, or in the cycle before one, is taken from the write instead. In a cycle that writes the record being read ahead, the RAM reads another address, so a read never meets a write. A four-entry queue holds the node of each granted read until its data returns, together with whether the bucket read is its parent's bucket. That compare is made from the request register when the read is granted, so the returned bucket only selects the node. Both RAMs are written on a hit as well, so the hit enters only the last choice of the next read address. That record lies at the tail, which the hit does not advance, and is never read.

The module contains two EBR and no multiplier.

## Verification

`make path-search-test` lints the module with Verilator and with Yosys `read_slang`, runs the testbench in `path_search_tb.cpp`, and runs a short four-state simulation in Icarus (`four_state_tb.sv`). The testbench is built by Verilator in `build/path_search`, together with the model sources from `model/src`. It fills a full-size `FlowTable` with random flows, draws a new flow whose two buckets are full, runs the module against a behavioural filter holding the table's fingerprints, and then inserts the flow into the model. The behavioural filter grants on random cycles, also when rd_req is low, and returns each granted bucket two cycles later.

| Check | Rule |
|---|---|
| model | found, depth, every move with its fingerprint, target_slot and reads equal the model's insert |
| length | with both buckets full a path has 1 to 3 moves, and a search makes at most 170 counted reads and 172 grants |
| valid | replayed on a copy of the filter, each move's source holds move_fp, its destination is free and in the source's alternate bucket, and each later move fills the slot just vacated. target_slot is free afterwards, lies in i1 or i2 and is the last source. Unused moves are zero |
| reads | the reads-th returned bucket is the first with a free slot, or every read is counted when there is no path, and at most two granted reads go uncounted |
| protocol | rd_req only while busy, a request unchanged until granted and withdrawn only at the end, busy until done, done for one cycle, no read in flight at done, done within 200,000 cycles |
| reset | busy, rd_req and done stay low during reset, and a search started in the first cycle after it passes every other check |
| root | a free slot in i1 or i2 gives depth 0 with that slot, after 1 or 2 reads |
| coverage | every directed case reaches the result it was built for |
| four-state | in Icarus, no control output is unknown after reset, nor rd_bucket with rd_req, nor a result with done, over 20 searches and a reset in mid-search |

| Case | Searches | Grants |
|---|---|---|
| random fills at 80, 85, 90, 95 and 98 % load | 300, 300, 400, 600, 600 | one rate per search, 5 to 100 % |
| free slot at depth 1, 2 and 3 | 20 each, per grant pattern | every cycle, 30 %, and 70 % with stretches of up to 2,000 cycles withheld |
| no path, 5 of them with a child left out | 25 per grant pattern | as above |
| free slot in i1 or i2 | 40 | every cycle |
| reset of 1 to 3 cycles at cycle 0 to 199 of a search without a path | 200 | every cycle or 50 % |
| back to back, each started in the done cycle of the last | 100 | every cycle |
| latency at 98 % load | 600 | every cycle |

The directed cases use a table at 99 % load. A flow without a path is drawn, and one slot is freed in a bucket that is the alternate bucket of a depth-d node but neither a key bucket nor the alternate bucket of any shallower node, which makes d the depth of the result.

The random fills gave the results below, and the whole run passed every check.

| Load | Depth 1 | Depth 2 | Depth 3 | No path |
|---|---|---|---|---|
| 80 % | 298 | 2 | 0 | 0 |
| 85 % | 280 | 20 | 0 | 0 |
| 90 % | 291 | 108 | 1 | 0 |
| 95 % | 204 | 266 | 129 | 1 |
| 98 % | 10 | 23 | 51 | 516 |

| Result | Cycles from start to done, grant every cycle |
|---|---|
| depth 0 | 5 to 6 |
| depth 1 | 10 to 17 |
| depth 2 | 21 to 48 |
| depth 3 | 53 to 170 |
| no path | 177 |

`make path-search-plant` plants one fault at a time in a copy of the tree and passes only if the named check reports it, or, for a fault shown to be equivalent, if the test still passes.

| Fault | Change | Check |
|---|---|---|
| count-returns | reads counts every returned read | equivalent |
| no-pruning | a child on its own path is visited | model |
| short-depth-2 | the last depth-2 node appends no children | model |
| move-fp-position | move_fp taken from the neighbouring position | valid |
| walk-past-root | the walk always takes four steps | length |
| count-grants | reads counts grants | reads |
| request-ignores-grant | a new request replaces one still waiting | protocol |
| stale-return | rd_valid taken with no read in flight | reset |
| root-position | the free slot in a key bucket is taken as position 0 | root |
| found-not-reset | found left out of the reset | four-state |
| step-misses-fresh-write | a step after the write of the next record takes the stale RAM output | model |
| copy-misses-write | the current record copy ignores a write of the current or next record | model |
| child-mask-lost | every child mask written as all ones | model |

The coverage check failed under four of these faults as well. The count-returns fault is equivalent, because the counter only runs while the search is going and returns after a hit arrive after it has stopped. It stays listed, and count-grants was added for the reads check.

## Timing

`make path-search-ooc` synthesizes the module alone with `synth_ecp5 -nowidelut`, as the chip's flow does, and places and routes it out of context with nextpnr-ecp5 at 100 MHz, a third above core_clk, on four seeds. Seed 1 must pass, and at least one of the others.

| Seed | Fmax |
|---|---|
| 1 | 108.4 MHz |
| 2 | 109.9 MHz |
| 3 | 109.2 MHz |
| 4 | 112.3 MHz |

| Resource | Count |
|---|---|
| LUT4 | 616 |
| TRELLIS_DPR16X4 | 3 |
| CCU2C | 19 |
| TRELLIS_FF | 507 |
| TRELLIS_COMB after packing | 702 |
| DP16KD | 2 |
| MULT18X18D | 0 |

The worst path is the walk's step along a parent pointer, from the block RAM output through the parent field to the RAM's read address (9.2 ns on seed 1, of which 4.85 ns is the RAM's clock to output).

The figures above predate the parent check at the grant and the copied child flags. On commit 1319191, `make ooc-path_search UNIT_FREQ=105` (seeds 1 and 2, in the engine's wrapper) gives 112.57 and 110.68 MHz with 684 LUT4, 578 flip-flops and 3 TRELLIS_DPR16X4, and the worst path is the same walk step.

## Not checked

The out-of-context run places no timing on the ports, so the paths from rd_grant, rd_valid and rd_data through the hit detection to the request register are timed only in the engine. The testbench keeps the filter unchanged during a search, because the engine checks each move again at its match stage. The four-state run uses a synthetic filter and checks only for unknown values, not results. A start with start_i1 equal to start_i2 is not supported and was not tried. The change of read address that keeps the record RAM from reading a record in the cycle it is written only matters in the synthesized RAM, so no simulation check covers it. Yosys reports the write port as "don't care on collision" for the read port, and adds no bypass logic.

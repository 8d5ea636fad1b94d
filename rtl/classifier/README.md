# New-flow classifier

The classifier judges a new flow against 512 rules and returns the first valid rule that matches, or the zone-pair default when none does. The rules are kept in two copies in block RAM. The active copy is scanned, and the host reads and writes the inactive copy through a register window. Four rules are compared per cycle, so a full scan takes 128 rows and four cycles of pipeline. The rule format and the match rules are those of the specification, section New-flow classifier, and the C++ model (`ngh::Classifier`) gives the same answer for every request.

## Operation

A request is taken in a cycle where `req_valid` and `req_ready` are both high. The unit then reads one row per cycle from the active copy, where row n holds rules 4n to 4n+3. The block outputs are registered, the four rules are compared with the request, and in the next cycle the lowest matching rule of the row decides. The scan stops at the first row with a match, and rows already read behind it are dropped. `resp_valid` is high for one cycle with the result, and `req_ready` is high again in the same cycle, so requests can follow back to back. One request is handled at a time, which keeps the responses in request order.

The default permit bit comes from a copy of `zone_pair_permit` made in the cycle the request is taken, so a register change affects only classifications that start after it. The bit (in_zone × 8 + out_zone) is picked from the copy a cycle later, because the request comes straight from a block RAM read in the engine and the select behind it would not fit in that cycle.

| Case | Cycles from the request cycle to the response cycle |
|---|---|
| match in row n (rules 4n to 4n+3) | n + 5 |
| no match, 512 valid rules | 132 |

The worst case gives 75 M / 132 = 568,000 classifications per second at 75 MHz, against the 535,000 required. A rule access by the host takes the block read ports for one cycle and delays a scan in progress by that cycle. An SPI transfer takes at least 5.6 µs (420 core cycles), so a scan loses at most one cycle to the host.

## Ports

| Port | Direction | Width | Function |
|---|---|---|---|
| clk | in | 1 | core_clk, 75 MHz |
| rst | in | 1 | core reset, asserted asynchronously, released synchronously |
| req_valid | in | 1 | request valid, held until taken |
| req | in | classify_req_t | zones, protocol, the frame's own addresses and ports (zero for ICMP), ICMP type |
| req_ready | out | 1 | a request is taken when this and req_valid are high |
| resp_valid | out | 1 | one cycle per request, in request order |
| resp | out | classify_resp_t | permit, and rule index or {1, 3'b0, in_zone, out_zone} for the default |
| zone_pair_permit | in | 64 | ZONE_PAIR_PERMIT {HI, LO} |
| reg_valid | in | 1 | register request, held until reg_ack (classifier_valid of mgmt) |
| reg_req | in | reg_req_t | write, addr, wdata (classifier_req) |
| reg_ack | out | 1 | one-cycle answer (classifier_ack) |
| reg_rdata | out | 32 | read data, valid with reg_ack, zero for writes (classifier_rdata) |
| commit | in | 1 | one-cycle commit pulse (classifier_commit) |

The chip connects the ports in brackets to the management unit's ports of those names. The management unit forwards CLASSIFIER_STATUS and the range 0x1000 to 0x57FF through the window, and turns a write of CLASSIFIER_COMMIT into the `commit` pulse. The unit also accepts a commit written to 0x0800 through the window, but a management unit must never send one write both ways, because two commits cancel.

## Register window

| Address | Name | Access | Function |
|---|---|---|---|
| 0x0800 | CLASSIFIER_COMMIT | W | a write with bit 0 set commits |
| 0x0804 | CLASSIFIER_STATUS | R | ACTIVE (bit 0) is the copy in use, and BUSY (bit 1) is set while a commit waits |
| 0x1000 + 32r + 4k | RULE[r] word k | RW | word k of rule r in the inactive copy |
| 0x5000 + 4r | HITS[r] | R | classifications decided by rule r, 32 bits, wrapping |

Every bit of a rule word is stored and read back, including the unlisted and reserved bits, but only the listed fields are compared. Writes to HITS and to CLASSIFIER_STATUS are ignored, and other addresses read zero. A rule or status access is answered in at most 5 cycles, and a HITS read also in at most 5 cycles, well inside the 32 allowed. BUSY is not yet in the generated register table, and the unit defines it locally.

## Commit

A commit takes effect in the first cycle in which no scan runs and no host rule access is under way. A scan in progress therefore finishes on the copy it started with, and a request taken in the same cycle as the commit is scanned on the new copy. While a commit waits, BUSY is set, ACTIVE still shows the old copy and host accesses still reach the old inactive copy, which is the one about to become active. A host that writes the next rule set must therefore wait for BUSY to clear, which the SPI timing always gives. A second commit before the first has taken effect cancels it. If a scan ends while a commit waits behind a host access, `req_ready` stays low until the access is done and the commit has taken effect, so the next request never starts on the old copy.

## Storage

Each of the four rule lanes has five blocks of 512 words, addressed by {half, copy, row}. The scan reads the low half, and the high half holds the bits that are only read back.

| Block | Low half | High half |
|---|---|---|
| source | w1 | w6 |
| destination | w3 | w7 |
| source port | w4 | {w2[31:14], w2[7:6], w0[31:19]} |
| destination port | w5 | unused |
| control | {w2[13:8], w2[5:0], w0[18:0]} | unused |

The source port and control blocks hold parts of w0 and w2 beside other fields. A host write therefore reads the rule's row first and writes the merged words back, which takes five cycles. The 20 rule blocks and one block of hit counters make 21 EBRs of the 24 budgeted.

A hit counter is read, registered and written back incremented two cycles later. A host read of HITS waits for a cycle free of both, because a block read of the address being written returns undefined data. Classifications are at least five cycles apart, so an increment always completes before the next one starts.

## Reset

A core reset keeps both rule copies and the active copy, as the specification requires, so neither has a reset and both start from zero at configuration. A commit waiting at reset is applied. A request or host access in progress is dropped without an answer, and a rule write cut by the reset is either stored whole or not at all. After the reset the 512 hit counters are cleared in 512 cycles. `req_ready` stays low during the clear, while register accesses are answered at once and HITS reads return zero.

## Verification

`make classifier-test` runs the lint, the testbench, the planted faults and a four-state run. The testbench (`tb/unit/classifier/classifier_tb.cpp`) drives the unit in Verilator, writes the rules through the window, and compares every response and every register answer with the C++ model, the commit being applied to the model in the cycle the unit takes it. It checks that `req_ready`, `reg_ack` and `resp_valid` stay low in reset, that no answer comes without a request, that every register access is answered in one cycle within 32 cycles, and that every request is answered.

| Test | Content |
|---|---|
| readback | every word of both copies written with random data and read back, mixed w0 and w2 writes |
| targeted | port ranges at and beside each edge, ports 0 and 65535, prefix lengths 0, 1, 2, 31, 32, 33 and 63 with single flipped bits, ICMP type ranges with ignored port fields, any fields, an invalid rule, each case placed in every lane and at both ends of the table, first-match order within and across rows, defaults of all 64 zone pairs |
| random | four random rule sets with unlisted bits set, loaded while the old set classifies, a commit during a scan by pulse or window, then 1,500 classifications with reads of the inactive copy, of HITS and of STATUS |
| commit | commit during a scan at 16 delays, in the request cycle, twice in one scan, a rule write and a STATUS read while a commit waits, a scan ending during a host access |
| hits | every counter exact after 6,000 classifications, writes ignored, counters preset near 2^32 wrap to zero |
| scan_time | 512 valid rules that never match, 200 requests back to back |
| reset | six resets in mid-traffic, some with a commit waiting, rule, STATUS and HITS reads in the first cycle after reset |
| ready_after_reset | no request is taken during the counter clear, and one waiting is taken after it |

`tb/unit/classifier/faults.txt` lists 42 faults, each planted in a copy of the RTL or given as a testbench argument, with the check that must report it. `make classifier-plant` builds each one and fails unless every fault is reported by its check. The four-state run (`classifier_xcheck.sv`, Icarus) checks that no control output is unknown from the first cycle of reset on, and `classifier-xcheck-negative` shows it reporting the unknown `resp_valid` left by a removed reset.

| Result | Value |
|---|---|
| worst-case scan, request to response | 132 cycles (limit 140) |
| worst-case period, back to back | 132 cycles |
| first-row match | 5 cycles |
| planted faults reported | 42 of 42 |

## Out-of-context implementation

`make classifier-ooc` synthesizes the unit alone with `synth_ecp5 -nowidelut` and places and routes it with nextpnr-ecp5 for the LFE5U-85F, CABGA554, grade 7, out of context at 100 MHz.

| Figure | Value |
|---|---|
| LUT4 | 1,655 |
| CCU2C (two LUTs each) | 187 |
| TRELLIS_COMB after packing | 2,143 |
| TRELLIS_FF | 1,086 |
| DP16KD | 21 |
| Fmax, routed | 137.8 MHz |

The critical path runs from the hit counter block output through the read data multiplexer to `reg_rdata`. The out-of-context run has no I/O and no neighbours, so the figure will fall in the full design.

## Open items

The optional index by zone pair is not built, so a typical scan is as long as its first match. The BUSY bit still has to be added to the register table in `scripts/regmap.py`.

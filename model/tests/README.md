# Flow model unit tests

The unit tests check the bit-exact flow model against the specification. Every expected value is either worked by hand in the test or computed by an independent calculation in `reference.cpp` and the test files, and the model source is never used to decide what is right. Bit positions come from `ngh_pkg`, the hash from the seed mixer and the g masks of `hash_consts.hpp`, and the flow outcomes from the specification's tables.

## Running

`make model-test` builds the tests in `build/model_tests` against `build/model/libngh_model.a` and runs them. The last line of the output is `N passed, N failed`, and the target exits non-zero when a case fails. The program takes names or parts of names to run a subset, and `--list` prints every case.

Each case runs in its own process with a limit of 120 s. A case that fails a check, throws, crashes, runs past the limit or makes no check at all is counted as failed. `REQUIRE` ends a case at its first failure and is used where later checks would only repeat it.

## Independent references

| Reference | Used for |
|---|---|
| `key_image`, `state_image`, `record_image` | field positions of `flow_key_t` and `flow_state_t`, the SRAM words and the link flits |
| `table_entry`, `g`, `Hash` | the 480 table entries from the seed, `g(f)` as the parity of `f` with each mask, and `h`, `i1`, `f`, `i2` of a key |
| `Packet` | Ethernet II frames with tags, IPv4 options, fragments and TCP, UDP and ICMP headers, byte by byte |
| `Shadow` (test_table.cpp) | the filter, the insert and the breadth-first path search with its read count and move order |
| `expected_event` (test_flow.cpp) | the TCP state machine table |

A reduced table keeps the low bits of `i1` and of `g(f)`, as the model's own documentation states. The shadow search is compared with the model at every insert of a random run with deletes, for 1 to 4 slots per bucket and depths 1 to 3, and at full size on a search tree of 170 full buckets built for one key.

A direct insert takes the lowest free position of the bucket with more free positions, and of the primary bucket when both have the same number. `table_insert_policy_under_load` demands that the model follow the shadow exactly, and its run must contain ties as well as inserts that go to an emptier alternate bucket. The other random runs check the search, so they accept a direct insert at the lowest free position of either bucket and let the shadow follow the model.

The full-size tree is planned from the hash with 170 distinct buckets. The rest of the table is loaded first to three keys a bucket, and the shadow must agree with the model at every insert of the load. Each level of the tree is then filled after the level below it, and the last level takes keys whose alternate bucket is already full, so the placement rule puts every key in its tree bucket. A failed search must read 170 buckets. Freeing the first slot of the last bucket read must give a path of three moves that still reads 170 buckets.

## Cases

| File | Covers |
|---|---|
| `test_packing.cpp` | key and state fields, record words, slot and SRAM word address, key flits, link header |
| `test_hash.cpp` | table fill, rank and values of g, hash of keys and of each nibble, zero fingerprint, constants of `ngh_hash_pkg` |
| `test_parser.cpp` | key extraction, normalization, tags, options, IHL, fragments, protocols, ICMP classes, truncated frames |
| `test_table.cpp` | placement, matching reads, path search, moves, delete, seed change |
| `test_classifier.cpp` | rule words, two copies, first match, zones, prefixes, port and ICMP type ranges, zone-pair default |
| `test_flow.cpp` | hits, state events, deny records, misses, attaching, pending share, pending and attachment tables, room given by a testbench, caps, abandon, insert failure, release 2 |
| `test_engine.cpp` | aging and its wrap, export, epoch change, sram_clk reset, flush, core reset, lane decisions, configuration defaults |
| `test_pipelined.cpp` | the pipelined switch: handover under the insert lock, deny record replace waiting for the lock, pending collision, lock held until close, pending entry freed at the visible insert, two verdict places per lane and both order rules, epoch change and the good ends it cancels, takeover; and the one-cycle pending search by key |

The pipelined cases take their expected values from the specification's rules for the pipelined engine. Each of them fails when its rule is reverted to the one-cycle engine's, which the planted errors marked pipelined below show. The rule that an epoch change cancels a waiting good end holds in both modes, but only the pipelined switch leaves a good end waiting, so its cases run with the switch on.

## Readings of the specification

Where the specification leaves a detail open, the tests take the reading below.

- A truncated fragment or frame of another protocol is malformed until the field that decides it has arrived, and other traffic once the whole IPv4 header has. Lengths in between are not checked.
- The reserved IPv4 flag and DF leave a frame keyed, since only MF and the offset make it other traffic.
- The ICMP type range applies to every ICMP frame, including one judged by a rule with any protocol set.
- An RST delete exports the record as the lookup read it. Its last_seen is not checked.

## Planted errors

`make model-test-planted` copies the model source into `build/model_tests/planted`, plants one error at a time with `plant.sh` and runs the suite against each copy. Every error must fail at least one case that passes on the unchanged model. A pattern that no longer matches the model source fails the run.

| Planted error | Caught by |
|---|---|
| VLAN field one bit low | key and hash cases |
| rotation 13 of the mixer changed to 12 | hash, table and seed cases |
| IHL of 4 taken as IPv4 | `parse_bad_version_or_ihl_is_other` |
| prefix above 32 taken as 31 | `classifier_prefixes` |
| FIN_ANSWER closed by a FIN of the answerer | `state_event_table`, `flow_tcp_transitions` |
| aging one tick late | aging cases |
| search children in reverse position order | path search cases |
| pending share one too large | `flow_pending_share` |
| deny record blocks both sides | deny record cases |
| wrong code on an sram_clk reset drop | `sram_reset_drops_waiting_frames` |
| attachment table one entry too large | `flow_attachment_table_full` |
| attachment room given by the testbench ignored | `flow_room_from_source` |
| pipelined: no handover under the insert lock | `pipe_handover_takes_insert_verdict`, `pipe_insert_lock_held_until_close` |
| pipelined: deny record handed over from either side | `pipe_deny_other_side_waits_for_insert_lock` |
| pipelined: replace does not wait for the lock | `pipe_deny_other_side_waits_for_insert_lock` |
| pipelined: pending table searched by key | `pipe_pending_collision_is_cap_drop` |
| pipelined: collision not counted | `pipe_pending_collision_is_cap_drop` |
| pipelined: age check ignores the insert lock | `pipe_insert_lock_held_until_close` |
| pipelined: close keeps the lock | `pipe_handover_takes_insert_verdict` and others |
| pipelined: insert at the good end status | `pipe_pending_freed_at_visible` and others |
| one verdict place per lane | `pipe_two_places_per_lane`, `pipe_newer_miss_goes_round` |
| pipelined: newer verdict passes the older lookup | `pipe_two_places_per_lane` |
| pipelined: newer miss decided ahead of the older lookup | `pipe_newer_miss_goes_round` |
| pipelined: lookup passes its own lane's hold | `pipe_own_lane_hold_goes_round` |
| epoch change keeps a good end | `pipe_epoch_change_cancels_good_end`, `pipe_epoch_change_leaves_entry_to_partner` |
| pipelined: epoch change stops a requested insert | `pipe_epoch_change_keeps_reserved_insert` |

# Flow table model

The model is a bit-exact C++17 description of the flow path of the line card. It covers key extraction, the flow hash, the cuckoo filter with its path search, the record table in its SRAM layout, the TCP state machine, aging, the unestablished caps and the new-flow classifier. The flow engine on top of them is the reference for the top-level testbench. Everything is declared in `model/include/ngh_model.hpp` in namespace `ngh`, and the library is `build/model/libngh_model.a`.

## Building

The makefile fragment `model/model.mk` is included from the top makefile and is run from the repository root.

| Target | Result |
|---|---|
| `model-lib` | `build/model/libngh_model.a` and the smoke program `build/model/model_smoke` |
| `model-smoke` | runs the smoke program, which fails on any wrong result |
| `model-full` | the full-size run, raw output in `runs/model-full.txt` |
| `model-clean` | removes `build/model` |

A program links with `-Imodel/include build/model/libngh_model.a`. The code is C++17 and is built with `-O2`.

## Hash

The plan's fixed H3 matrix is replaced by keyed tabulation. The 118-bit key is cut into 30 nibbles (nibble 29 has two key bits), and each nibble selects one of 16 entries of its own 26-bit table. The XOR of the 30 entries is `h`, with `i1 = h[13:0]` and `f = h[25:14]`, and a fingerprint of zero becomes one. The alternate bucket is `i2 = i1 ^ g(f)`, where `g` is a fixed 12-to-14-bit XOR matrix of rank 12, so `g(f)` is never zero.

The 480 table entries are filled from the 64-bit hash seed by a 16-round add-rotate-XOR mixer, whose constants `HASH_C0` and `HASH_K` come with `G_MASK` and `HASH_SEED_DEFAULT` from `scripts/gen_hash.py`. The script uses a fixed generator seed, fails unless `g` has rank 12, and writes `rtl/pkg/ngh_hash_pkg.sv` and `model/include/hash_consts.hpp`. Neither file is edited by hand.

`hash_table_entry(seed, 16 * n + v)` gives one table entry, `hash_g(f)` gives `g(f)`, and `FlowHash::hash()` gives `h`, `i1`, `f` and `i2` for a key.

## Key and record

`FlowKey` holds the fields of `flow_key_t`, and `pack()` gives the 118-bit image (`PackedKey`, bits 63 to 0 in `lo`). `FlowState` packs to the 26 bits of `flow_state_t`. `FlowRecord::to_words()` gives the four 36-bit SRAM words of the 144-bit record, word `w` being bits `36w + 35` to `36w`. A slot index is `{bucket, position}` (`slot_index()`) and a word address is `{slot, word}` (`word_address()`). `key_flits()` and `LinkHeader` give the lane-to-engine flits.

## Key extraction

`parse_frame(bytes, length, port, release2)` returns a `ParsedFrame` whose `kind` is `Keyed`, `Other` or `Malformed`. The frame starts at the destination MAC address and has no FCS. The key is normalized by direction, and `src_addr`, `dst_addr`, `src_port` and `dst_port` keep the frame's own direction for the classifier. `vlan_id` is filled for a tagged frame in both releases, but only release 2 puts it into the key.

The parser reads only the fields below and ignores the IPv4 total length and header checksum.

| Condition | Result |
|---|---|
| ethertype 0x0800, or 0x8100 then 0x0800 | IPv4 header follows |
| outer 0x88A8, a second tag, or any other ethertype | other traffic |
| version not 4, or IHL below 5 | other traffic |
| MF set or fragment offset not zero | other traffic |
| protocol other than 1, 6 and 17 | other traffic |
| TCP | ports at L4 bytes 0 to 3, flags at byte 13 |
| UDP | ports at L4 bytes 0 to 3 |
| ICMP | type at byte 0, identifier at bytes 4 and 5 for type classes 1 to 4 |

`bytes_needed` is the number of bytes that must have arrived before the decision is made, and a frame shorter than that is `Malformed`. A keyed frame needs the whole IPv4 header with its options and then 14 bytes of TCP, 4 of UDP, 6 of ICMP of classes 1 to 4 or 1 of other ICMP. A fragment or another IP protocol needs the IPv4 header up to its protocol byte (10 bytes), whatever its options. A non-IPv4 frame needs 14 bytes, or 18 when tagged, and an IPv4 frame of the wrong version or IHL needs one byte of IP header.

## Classifier

`Classifier` holds two copies of 512 rules of eight 32-bit words in the register format. `write_word()`, `read_word()` and `write_rule()` use the inactive copy, and `commit()` swaps the copies without copying, so after a commit the host writes into the copy that was active before. `classify()` returns the first valid matching rule, or the zone-pair default with rule field `0x200 | in_zone << 3 | out_zone`. A prefix length above 32 is taken as 32.

## Filter and record table

`FlowTable` holds the fingerprints and the records. Its size is set by `TableGeometry` (bucket bits 1 to 14, slots per bucket 1 to 4, path depth), and the full size is the default. For a reduced table, `i1` and `g(f)` keep their low bits.

A lookup reads the records of matching slots in the order primary positions 0 to 3, then alternate positions 0 to 3, and stops at the first key match. When `i1` equals `i2` the bucket is read once.

An insert takes the lowest free position of whichever of its two buckets has more free slots, and the primary on a tie. This keeps the buckets even, and at 95 % load it fails less often than taking the primary whenever it has room. When both buckets are full, a breadth-first search runs over the entries of the two buckets (primary positions first), and each visited entry costs one filter read of its alternate bucket. The first entry whose alternate bucket has a free position ends the search. Children of an entry are the slots of its alternate bucket in position order, and a slot already on the entry's own path is not visited again. With depth three a failed search reads 2 + 8 + 32 + 128 buckets. The moves are carried out from the free end backwards, each one to the lowest free position of its destination. `TableInsert::filter_reads` counts the bucket reads of the insert and every read of the search.

At full size the search of depth three fails for about one insert in 8,000 at 95 % load, so the goal of no failure up to 95 % is not met. The figures are in the full-size run record in `runs/`.

## Flow engine

`FlowEngine` applies the flow semantics of the specification on top of the table and the classifier. Calls are made in the engine's match order.

```cpp
ngh::FlowEngine engine(config);
ngh::ParsedFrame frame = ngh::parse_frame(bytes, port, engine.config().release2);
ngh::LookupResult result = engine.lookup(port, frame, now, tag);
...
engine.end_status(result.handle, good);
ngh::Verdict verdict;
while (engine.pop_verdict(verdict))
    deliver(verdict.port, verdict.tag, verdict.code);
```

`lookup()` accepts keyed frames only. When the result is known at once (a hit, a deny, a cap drop or a TCP miss that creates no flow), `immediate` is set and `code` holds the verdict. Otherwise the frame is attached to a pending entry and its verdict arrives later through `pop_verdict()` or the callback set by `set_verdict_callback()`. Every handle must get exactly one `end_status()`. `process_frame(port, bytes, good, now)` does all of this for one frame at a time, including the lane decisions for other traffic and malformed frames. It returns `Waiting` only when it is mixed with split calls and the frame's verdict depends on another frame that has not ended.

| Call | Effect |
|---|---|
| `age_sweep(now)` | checks every slot in index order, as one aging tick |
| `age_check(slot, now)` | checks one slot |
| `lane_reset(port)` | epoch change, the port's frames count as ended bad and get no verdict |
| `sram_reset()` | waiting frames get `V_DROP_RST`, the table is cleared and the seed is loaded |
| `flush()` | same effect as `sram_reset()` |
| `core_reset()` | power-up state, except the hash seed register and the rule copies |
| `pop_export()` | export records in delete order, at most `export_depth` held |

A miss that needs a pending entry or an attachment is refused with `V_DROP_CAP` when its port owns `pending_share` entries, when 64 entries are pending (`PENDING_ENTRIES`), or when 64 frames are attached (`ATTACHMENTS`). Every frame that waits on an entry counts as attached, the one that made it included, and the model frees them all when the entry resolves. The engine frees each attachment only when the release answers its frame, so its room at a given miss depends on timing. The engine also keeps an entry, and with it the port's share, until its insert is visible, which is later than the model's insert at the good end status. A testbench that sees the engine's tables passes the room of the decision cycle (pending table, attachment table and the port's share) through `set_room_source()`, and the model then refuses the frame when either its own count or that room is full. Without a source the model's own counts decide. `needs_room()` tells whether a lookup made now would attach or make an entry, so that a testbench can hold such a lookup back until the engine decides it.

`counters()` returns the fields of `engine_events_t` with a few more. `pending_collide` counts only with the pipelined switch on. `false_positive` and `records_read` count records, and the drop counters count frames that were given that verdict. A lookup that finds a deny record from the answering side counts as a hit, although it is then handled as a miss.

## Pipelined engine

`EngineConfig::pipelined` switches the flow engine to the rules of the pipelined engine, as the specification states them. It is off by default, and the one-cycle rules and the calls above are unchanged then. With it on, a testbench replays the engine's match order with the calls below. A decision at M2 and one at RW are both a `decide()` call, made in the order of their cycles.

| Call | Engine event | Effect in the model |
|---|---|---|
| `arrive(port, frame, tag)` | lane lookup picked | takes one of the lane's two verdict places, a third throws |
| `decide(handle, now)` | M2 or RW decision | hit, deny, miss, miss with replace or handover; `round` set when an order rule sends the lookup round |
| `end_status(handle, good)` | end status applied | holds and attachments as before, but no insert; throws while the lookup is undecided |
| `reserve(key)` | insert requested | a later epoch change leaves the entry's good ends in place |
| `resolve(key)` | insert or replace at M2 (EV_VISIBLE), or a release without a table change | record written, pending entry and share freed, released frames answered in attach order |
| `close(key)` | LOCK_INSERT released (EV_CLOSED) | later lookups hit, a deferred age check is done |
| `abandon(key)` | abandon made by the new-flow unit | pending entry and share freed, every attached frame answered with `V_DROP_ABANDON`; throws unless `dead(key)` |
| `lookup(port, frame, now, tag)` | | `arrive()` and `decide()` in one call |

In this mode the model never abandons an entry by itself, because the engine abandons only after the classifier has answered and the model classifies at the miss. `dead(key)` tells whether the entry could be abandoned: it is pending, not reserved, not a denied reclassification, and every frame attached to it has ended bad. A bad end status or an epoch change can make an entry dead, and it stays pending, so that a later miss of the key still attaches to it, until the testbench calls `abandon()` where the engine made the abandon.

`resolve()` returns what it did (`Resolution`): `Inserted` or `Replaced` leaves the key locked until `close()`, `Denied` answers a denied reclassification, `Refused` is the unestablished cap, `Failed` a failed path search, and `Waits` a permitted replace whose deny record is still locked, which changes nothing. It throws for a key that is not pending, or whose entry has no good frame and is not a denied reclassification. `ready(key)` tells whether the engine may offer the entry, and `locked(key)` whether the key holds its insert lock.

A lookup whose key is locked is handed over (`handover` in the result) when the record permits or the frame comes from the opener's side. It takes the insert's verdict through `pop_verdict()` after the released frames, with no miss rule, no last_seen refresh and no state event. A frame from the other side of a locked deny record is a miss with replace instead. The pending table is searched by (i1, fp) of the table geometry, and a miss that finds an entry of another key gets `V_DROP_CAP`, counted in `cap_drop` and `pending_collide`.

A lane's newer lookup goes round while its older one is undecided if it would decide a miss, a miss with replace or a handover. A lookup of a flow held by an unended frame of its own lane goes round as well. A newer hit with a state event takes no hold while the older lookup is undecided. Its event joins the flow's holds once the older lookup is decided, and a bad end drops it. While the lane has an older RST frame whose lookup is undecided, or whose delete waits behind a hold or for its own end status, every newer lookup of the lane goes round. A verdict of a newer lookup decided first waits until the older one is decided, and then arrives through `pop_verdict()`. An age check of a locked flow is repeated at `close()`. An epoch change drops the lane's undecided lookups without a verdict. A frame of the lane that has ended good and waits on a pending entry then counts as ended bad, so its entry becomes dead when no other frame can still end good, unless `reserve()` has been called for the entry. In the one-cycle mode a good end inserts at once, so no such frame is left at an epoch change. A testbench calls `reserve()` in the cycle the engine takes the entry for its insert. An sram_clk reset delivers the decided verdicts of every place, answers undecided lookups and attached frames with `V_DROP_RST` and frees every lock.

`process_frame()` resolves and closes the entry at once after a good end, and abandons a dead entry at once after a bad one, so sequential use gives the same verdicts as without the switch.

## Decisions made in the model

The following points are not fixed elsewhere and are settled here.

- A state event is recognized against the record as last written. A second event on a held flow is queued and its new state is computed when it is applied.
- An age check that meets a held flow is done again when the flow's last event resolves.
- The unestablished cap is checked when the insert is made, after the good end status, and the pending share when the pending entry is made.
- Frames that reach a pending entry from either side attach to it, and all of them are answered when it resolves, in the order they attached.
- A deny record that is judged afresh from the answering side waits for a good end status like an insert, and is abandoned in the same way.
- A new or rewritten record takes the time of the end status that resolves it as its last-seen time, and state NEW even when an attached frame came from the answering side.
- `flush()` drops waiting frames with `V_DROP_RST` like the sram_clk takeover.
- Events queued behind an RST that deletes the flow are dropped, even if a new flow with the same key is inserted before they resolve.
- Moves in the model are made at once, and a held flow can be moved. The RTL waits instead, so slot positions agree with the RTL only when operations do not overlap. Verdicts and record contents do not depend on it.
- A delete and a filter clear leave the record in the SRAM image, and words 4 to 7 read as zero.
- The default pending share is 3 entries per port, and the export FIFO holds 204 records.

# Long runs of the pipelined chip

`preload_95 --full` with the pipelined engine failed on main ecf2cf1 with 20
failed checks. Two causes were found, both in the testbench: the model
placed inserts by its own path search on a table that had drifted from the
chip's, and the case did not allow the latency drops behind released frames
that the specification allows. `make tb-full ENGINE=pipelined` then failed
two more cases on timing assumptions of the testbench. No engine fault was
found.

## Placement of inserts

The first failure of the placement kind was `order_visible` at cycle
1,178,087 (15,707.8 us): the engine made an insert visible in slot 05cff,
and the model's own path search found no place for the flow. A copy of the
tree that shadows every port B write of the filter showed the engine's path:

```
visible slot 05cff key 0002b7868fab184a54bc280ff52c47 i1 173f i2 0c7d fp 496, 52 slots differ
bucket 173f model 465 d52 a3e 7bf chip 465 d52 a3e 496
bucket 0c7d model c85 842 5f5 ef2 chip c85 842 5f5 ef2
cycle 1177975 slot 00be5 fp 7df    cycle 1177976 slot 0081a fp 000
cycle 1178023 slot 0081a fp ab5    cycle 1178024 slot 0ac41 fp 000
cycle 1178067 slot 0ac41 fp 7bf    cycle 1178068 slot 05cff fp 000
cycle 1178079 slot 05cff fp 496
path in the model's table: no
```

Both buckets of the key were full. The engine moved 7df from bucket 0206 to
02f9, ab5 from 2b10 to 0206 and 7bf from 173f to 2b10, each into the
alternate bucket of its fingerprint and from the free end backwards, and
placed the flow in 173f. That is a path of three moves, which the
specification allows. At that moment 52 slots of the model's filter held
another fingerprint than the chip's, because the chip inserts several
microseconds after the model would and a delete in between changes the
path. The model's table had no such path. The failure was the model's.

The model now follows the engine's placement. Each move commit is applied
from the source cleared on port B to the destination written, each insert
goes into the slot of its ORDER_VISIBLE, and a release without an insert
counts as a failed path search. The model refuses a move or slot that the
table it follows does not allow (`order_placement`), and the testbench
reports a failed search where that table still has a place (`insert_fail`).
At the end of the case the table must equal the model's slot for slot.

## Latency drops

The five frames that the chip did not send were dropped at the latency limit
early in the insert phase. Each one's verdict reached the lane 0.70 to 0.83
us after its last byte, just as the first frame of a new flow, released by
its insert, took the partner port's wire:

| Frame | Port | Last byte (us) | Verdict at lane | Dropped | Released frame on the wire |
|---|---|---|---|---|---|
| 124865 | 0 | 11,219.766 | 11,220.560 | 11,221.053 | 124785, 11,220.839 to 11,221.735 |
| 126346 | 1 | 11,350.000 | 11,350.827 | 11,351.280 | 126234, 11,351.023 to 11,351.919 |
| 128992 | 7 | 11,582.317 | 11,583.013 | 11,583.480 | 128848, 11,583.271 to 11,584.167 |
| 130208 | 7 | 11,689.321 | 11,690.080 | 11,690.600 | 130128, 11,690.263 to 11,691.159 |
| 130753 | 0 | 11,737.911 | 11,738.613 | 11,739.187 | 130705, 11,738.831 to 11,739.727 |

The wire interval starts 320 ns before the preamble, as the check takes it.
The specification allows these drops (Latency behind a released frame), as
in `insert_rate` (runs/insertrate-latency-drops.md). The insert phase of
`preload_95` now calls `set_release_drops(true)`, and every drop must fall
while a released frame holds the wire. The line-rate phase still allows
none.

## Sweep end and settled floods

`export_loss` failed `aging_sweep` for the flow in slot 0fff4. The testbench
ended the sweep when age_sweep dropped busy (cycle 222,090), which happens
once maintenance has taken the last age check, and that check's commit was
ordered at 222,125. The sweep's end now also waits for the maintenance
register to be empty.

`flood_all_ports` failed `flood_inserts` (INSERTS 3,206 against 3,203 flows
with a frame sent). The two SYNs of one flow on port 2 (frames 63827 and
63843) were released 42.5 us after their end and left port 3 at 6,167.3 and
6,167.9 us, after the count had been taken, because the drain does not wait
for loose frames. The count now waits until every flood frame has its
verdict and every forwarded one has left.

## Results

Seed 1, `build/tb_pipe/tb_top --case NAME --full --seed 1` on a build of
the commit named.

| Run | Commit | Result | Failed checks |
|---|---|---|---|
| preload_95 | main ecf2cf1 | failed | 20: order_visible, model, table_image, 2 engine_counter, 5 out_order, 5 fate_lost, 3 DROP_LATENCY, timeout, drain |
| preload_95 | 67e889e, model follows the engine | failed | 15, all from the five latency drops |
| preload_95 | e4e3b26, drops judged | passed | 0, 22,425,947 checks |
| export_loss | e4e3b26 | failed | 1, aging_sweep |
| export_loss | 42e780a | passed | 0 |
| flood_all_ports | e4e3b26 | failed | 1, flood_inserts |
| flood_all_ports | 42e780a | passed | 0 |

```
main:    preload_95: at the end: 62255 flows, 0 missing, 1 fingerprints of no flow, 78 flows in another slot than in the model
e4e3b26: preload_95: at the end: 62256 flows, 0 missing, 0 fingerprints of no flow, 0 flows in another slot than in the model
e4e3b26: preload_95: 3167 inserts, 3735 moves (1.179 an insert), 3160 RST deletes in 5592.1 us, 566335 inserts/s
e4e3b26: case preload_95 passed: 22425947 checks, 0 failed, 188096 frames in, 188089 forwarded, worst latency 1997 ns, mean 1398 ns over 184889 frames
```

The `tb-full` and `tb-coverage` figures are in runs/tb-full.md.

## Not checked

With the model following the engine, the top-level testbench no longer
checks that a path is the shortest or that an insert takes the lowest free
position of the emptier bucket. The engine testbench's path cases do. The
`insert_fail` check never fired on a real failure in these runs, so it has
been seen to fail only behind the planted move. A delete during a search can
legally open a place that the check would report. Only seed 1 was run.

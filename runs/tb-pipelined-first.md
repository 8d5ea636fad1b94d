# Top-level testbench on the pipelined engine

The chip with flow_engine_pipe had never run at the top level, because the
testbench's decision probe read the one-cycle engine's match stage. The
pipelined build (make tb-smoke ENGINE=pipelined, build/tb_pipe) drives the
model with EngineConfig::pipelined from the engine's order and order_room
streams, as the engine's own testbench does, and binds each lookup at M1 to its
frame through the lane's descriptor stamp.

## Cause and fix

The first smoke run passed 25 of 40 cases. Most failures were the
testbench's. A lookup that the lane never sent (frames of a port that had not
rejoined) was matched by key to the next frame of its flow, so every later
frame of that lane took the verdict of the one before. The pick is now the
last frame of the port with its key that crossed the pins before the
descriptor's stamp. The bench dropped the order stream's state at a board reset while the
engine ran on for a few cycles, runts whose FCS completes a key were looked up
by the lane but not expected, and the tick's new time was read after the SPI
write while the model takes the chip's time with every decision. Two cases
assumed that the model ages at the tick and that a pending entry is freed with
its frame.

The last testbench fault made line_rate_short look like an engine fault. A
drain ended once every frame with a forward verdict had left, and a frame whose
lookup the engine had not yet decided had no verdict in the model, so the drain
after opening the TCP flows ended before their inserts were visible. The first
frames of the line-rate traffic were then released by those inserts, the
egress fell behind and frames 183 and 191 of port 6 left late or not at all. A
drain now also waits for a verdict of every good keyed frame that is not loose.

```
FAIL latency   281.039 us  frame 183 (port 6, 64 bytes) out of port 7 took 2340 ns from last byte in, engine verdict 640 ns after the last byte
trace 40 end 257.425 verdict 270.667     (a SYN of the flow opening, verdict 13 us after its end)
trace 87 end 270.122 verdict 278.067     (a line-rate frame of that flow, released by its insert)
case line_rate_short passed: 1506990 checks, 0 failed, 1248 frames in, 1248 forwarded, worst latency 1099 ns
```

## Results

make tb-smoke ENGINE=pipelined TB_JOBS=2 TB_CASE_JOBS=2, seed 1.

| Commit | Engine RTL | Passed | Failed |
|---|---|---|---|
| c392d4a | main 1c966be | 25 | 15 |
| 4164dc5 | main 1c966be | 31 | 9 |
| 4d29c64 | main f9fdf96, two undecided lookups | 35 | 5 |
| 22fb802 | main f9fdf96, two undecided lookups | 37 | 3 known misses |
| c569c4e | main 8b8e510, smaller new-flow unit | 37 | 3 known misses |
| a280834 | main 3c24e1b, newer lookup's order rules | 37 | 3 known misses |
| f48d603 | main d6b9346, lane egress changes, 42 cases | 40 | 2 known misses |

shared_fingerprint and cx_retry_old_image pass from the merge of the two
undecided lookups on. The three known misses are faults of the engine:
preload_95 (a ready pending entry with a high index waits 4,507 cycles for
maintenance, because new_flow_unit offers the lowest ready entry, and its frame
is dropped at HOLD_LIMIT), cx_rst_waits_age (an age commit deletes a flow that a
hit decided nine cycles earlier has refreshed) and flood_all_ports (latency, as
with the one-cycle engine). make tb-smoke on commit a280834 still passes 37
cases with its three known misses.

## Full length

Seed 1, each run alone, two at a time (line_rate_short on commit 22fb802,
preload_95 on commit ea2fc4f). The one-cycle figures are those of the full-length
run record.

| Run | Result | Out a port (Mpps) | Worst / mean latency (ns), pipelined | One-cycle | SRAM |
|---|---|---|---|---|---|
| line_rate_short | passed, none lost | 1.487965 to 1.488089 | 1,760 / 1,145 | 1,975 / 1,275 | 48.4 % |
| tx_clk +100 ppm | passed, none lost | 1.487977 to 1.488129 | 1,474 / 1,027 | 1,666 / 1,157 | 48.4 % |
| RXC +100 ppm, reference -100 ppm | passed, 2 a port of 4 allowed | 1.487913 to 1.487941 | 1,997 / 1,573 | 1,976 / 1,592 | 43.9 % |
| preload_95 | failed, 64 checks | 1.487963 to 1.488062 | 2,275 / 1,389 | 1,833 / 1,213 | 51.9 % and 53.2 % |

```
preload_95: 3165 inserts, 3734 moves (1.180 an insert), 3158 RST deletes in 5592.1 us, 565977 inserts/s
preload_95: placement differs: MOVES 3773, model 3770, INSERT_FAILS 3, model 4, FALSE_POSITIVES 143, model 143
order stream: 3195 inserts made visible 365 cycles after the miss on average, at worst 7108
  history of 000006ed3c07184a0510280fcdd047: [844351 pick L7t49 flags 0] [844356 decide L7t49 miss now 0] [844369 end L7t49 good] [851283 offer taken after 57 other offers and 72 moves since the miss] ...
FAIL order_visible           15705.627 us  cycle 1177923, slot 05cff: engine made the flow visible, the model's resolution is 4
```

Every verdict of the four runs equalled the model's. preload_95 fails at
full length for the same engine fault as in the smoke run, with more frames
behind the waiting entries: store buffers of ports 6 and 7 lose frames that
never reach the engine. The one order_visible failure is a limit of this
testbench. After 63 flows have ended in other slots than in the model, the
model's path search failed for an insert that the engine made.

## Not run

The netlist of the pipelined chip, tb-coverage ENGINE=pipelined, and the other
cases of tb_full.txt at full length (insert_rate among them) were not run.

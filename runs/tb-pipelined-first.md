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

shared_fingerprint and cx_retry_old_image pass from the merge of the two
undecided lookups on. The three known misses are faults of the engine:
preload_95 (a ready pending entry with a high index waits 4,507 cycles for
maintenance, because new_flow_unit offers the lowest ready entry, and its frame
is dropped at HOLD_LIMIT), cx_rst_waits_age (an age commit deletes a flow that a
hit decided nine cycles earlier has refreshed) and flood_all_ports (latency, as
with the one-cycle engine). make tb-smoke on the same tree still passes 37
cases with its three known misses.

The netlist of the pipelined chip and tb-coverage ENGINE=pipelined were not
run.

# Resets sampled as data, first run on the RTL of d120001

scripts/reset_data_check.py was first run on the netlist of `make synth` with
the RTL of commit d120001 (9 min 49 s of synthesis). The check
and its negative take about 3 s and 10 s once the netlist exists.

```
make synth reset-data-check reset-data-check-negative
```

The netlist of the merge acc1ec5, whose RTL differs from d120001 only in a
comment, gives the same figures.

The check was written for the sram_clk reset in core_clk. sram_reset_core
(rtl/engine/sram_ctrl.sv) comes from reset_sync sram_reset_to_core and is
sampled straight into sram_reset_seen and, through a LUT, into sram_lost,
which also reads sram_reset_seen. When the rise of sram_reset_core falls
between the two setup times, sram_reset_seen takes it and sram_lost misses
it, and in the next cycle the condition is already false, so the takeover
never starts. A zero-delay simulation cannot show this, so the check works
on the netlist structure.

## Result

The check fails on 10 of the 35 reset synchronizers. The places are given by
the RTL line of the block that holds each cell.

| Synchronizer output | Cells sampling it as data | Where |
|---|---|---|
| chip.sram.sram_reset_to_core.reset_out | 9 | sram_lost in sram_ctrl.sv line 51 (reads sram_reset_seen), queue_read and its enable in sram_port.sv line 88 (5), the controller block of flow_engine.sv line 63 (1), two cells of the classifier's hit counters (chip.rules.hits), reached through logic that was not traced |
| chip.core_reset_sync.reset_out (global reset) | 6,664, of which 6,649 held | match_stage.sv, the main sequence at line 1208 (5,609) and the lookup context fields at line 1190 (1,040), classifier.sv lines 78 and 95 (3) |
| chip.lane[n].core_reset_sync.reset_out, each of 8 | 82, of which 13 held | lane_egress.sv output register at line 565 (49) and FIFO pointers at line 542 (3), mgmt_statistics.sv lane counts at line 91 (29), the transmit FIFO's write enable in async_fifo.sv line 136 (1) |

```
chip.sram.sram_reset_to_core.reset_out: sampled as data by 9 cells (0 of them held while it is asserted), a reset or enable of 43 more
chip.core_reset_sync.reset_out: sampled as data by 6664 cells (6649 of them held while it is asserted), a reset or enable of 1368 more
reset_data_check: 35 reset synchronizers, 10 errors
```

The receive, transmit and sram_clk synchronizers pass. The receive reset
reaches only the receive FIFO's block RAM enable and the synchronizer that
brings it back to core_clk, and the transmit resets reach only the flops that
take them into core_clk.

Most cells under the global and lane resets are registers that have no reset
of their own and whose enable includes the reset, so they hold while it is
asserted. Whether each held value still matters after the reset was not
judged, and the check does not try. A mend of sram_ctrl alone therefore
leaves the check failing on the global and lane resets.

## Negative runs

| Input | Expected | Result |
|---|---|---|
| netlist copy, chip.lane[0].tx_reset_sync.reset_out on the clock enable of two tx_clk flops without reset, loading while it is asserted | fail, naming that output | failed, 2 cells |
| the same copy, the output of lane 0's core_into_tx on two more such flops, holding while it is asserted | fail, naming that output | failed, 2 cells, both held |
| tests/cases/reset_edge_pair.sv, the sram_ctrl pattern alone | fail on one cell that reads another | failed |
| tests/cases/reset_edge_copy.sv, the edge found from a copy synchronized by two flops and a four-bit counter cleared synchronously | pass | passed, 5 cells take it as a reset |

## Not checked

The check reads the netlist before packing, so a path that packing or
placement changes is not seen. Carry chains, distributed RAM outputs and
block RAM outputs are taken as unknown when the LUTs are evaluated, so a
synchronous reset that passes through a carry chain counts as data. Only
reset_sync outputs are followed, not other asynchronously asserted nets.

## After the sram_ctrl change, commit 4c36184

sram_reset_to_core now drives only the sync_bit sram_reset_copy, and the edge
detect, ready, command_ready and the core halves of the SRAM FIFOs take that
copy. The check was run on the netlist of `make pack` for commit 7117432,
whose RTL is that of 4c36184, so the netlist was not made again.

```
chip.sram.sram_reset_to_core.reset_out: sampled as data by 0 cells (0 of them held while it is asserted), a reset or enable of 1 more
chip.core_reset_sync.reset_out: sampled as data by 6664 cells (6649 of them held while it is asserted), a reset or enable of 1368 more
chip.lane[0].core_reset_sync.reset_out: sampled as data by 82 cells (13 of them held while it is asserted)
reset_data_check: 35 reset synchronizers, 9 errors
```

| Synchronizer output | d120001 | 4c36184 |
|---|---|---|
| chip.sram.sram_reset_to_core.reset_out | 9 data cells, fails | 0 data cells, passes |
| chip.core_reset_sync.reset_out | 6,664, fails | 6,664, fails |
| chip.lane[n].core_reset_sync.reset_out, each of 8 | 82, fails | 82, fails |
| errors of 35 | 10 | 9 |

The global and lane resets were left as they are. Their cells are registers
held or loaded under a reset that clears the whole chip, with no edge detect,
seen flag or handshake taken from the reset. reset-data-check-negative was
not run on this netlist.

## The chip with the pipelined engine

In CI on commit 0bde4d8, whose chip uses the pipelined engine, the check gives
35 reset synchronizers and 9 errors as before: the global reset
(chip.core_reset_sync) is sampled as data by 2,638 cells, against 6,664 with
the one-cycle engine, and each lane's core reset by 82. The sram_clk reset into
core_clk passes. The cells were not judged one by one.

In CI on fc56ac2 (chip RTL of 6220ed8) the check again gives 35 reset
synchronizers and 9 errors, the global reset sampled as data by 2,638 cells
and each lane's core reset now by 53, against 82 on 0bde4d8. The commit that
lowered the lane figure was not traced, and the cells were not judged one by
one.

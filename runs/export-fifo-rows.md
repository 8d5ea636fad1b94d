# Export FIFO in one-cycle rows, commit 1ef3921

The export FIFO wrote a record as five 32-bit words over five cycles and
reported full for all five, so a second delete within five cycles of the first
was counted in EXPORT_LOST while the FIFO was nearly empty. Records now go
whole into one 146-bit row of a 256-row RAM, which Yosys maps to five EBRs,
and the host still reads them as five words.

## Cause of the timing misses

The first form (commit 6dc17bb) picked the host's word from the unregistered
EBR output with a five-way multiplexer, in front of the register file's read
multiplexer. make mgmt-pnr missed 100 MHz on seed 1:

```
Info:   clk-to-q  5.05  5.05 Source export_fifo.ram.0.0.DOB14
Info:                          Sink registers.bus_rdata_TRELLIS_FF_Q_22.DI
ERROR: Max frequency for clock 'clk': 89.81 MHz (FAIL at 100.00 MHz)
```

Commit 0f3f065 registered the picked word and moved pop_valid a cycle later,
which the register file already waits for. Seed 1 then passed, but seed 2
still ran from the EBR output through four LUT levels of the pick into the
word register (99.30 MHz). Commit 1ef3921 registers a one-hot word select
with the read, so the pick is an AND-OR of two levels, and the critical path
went back to the statistics block.

## Results

make mgmt-pnr, Yosys 0.69, nextpnr-ecp5 out of context at 100 MHz. Seeds 2
and 3 were run by hand with `--seed` on the same netlist.

| Commit | LUT4 | FF | DP16KD | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz |
|---|---|---|---|---|---|---|
| before (figures of doc/mgmt.rst) | 2,563 | 2,926 | 3 | 101.5 | 103.8 | 100.4 |
| 6dc17bb | 2,648 | 3,007 | 6 | 89.81 | not run | not run |
| 0f3f065 | 2,645 | 3,040 | 6 | 101.11 | 99.30 | 101.19 |
| 1ef3921 | 2,594 | 3,041 | 6 | 102.65 | 106.58 | 103.26 |

The "before" row comes from the document, from a run of an earlier commit
that it does not name, and was not repeated here. The full image was not
placed with the new FIFO. It adds three EBRs to the unit, which leaves the
unit at six of the eight that the plan gives it.

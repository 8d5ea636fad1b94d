# Netlist smoke test of the pipelined chip

## Cause

The top-level testbench of the pipelined chip drives the model from the
engine's order streams, which it reads from internal signals. The synthesized
netlist keeps none of them, so `make netlist-smoke` could only run the
one-cycle chip, whose model is driven from the pins.

## Fix

The RTL run of each netlist case now writes what the order stream reads in
every core_clk cycle to a record (`--orders-to`), beside the latency drops.
The netlist run of the same case, with the same seed and stimulus, runs the
order stream and the model from that record (`--orders-from`) and judges every
frame and counter at its own pins. The record holds decoded stream fields, so
the netlist harness reads no internal signal. A copy of the record of
`line_rate_short` whose first miss is given no free pending entry must fail
the case on `fate_forwarded`.

The first full run, on commit ba32b2c, passed 13 of 17 cases. The RTL starts
every register and memory without a reset at a random value, and the netlist
at zero. With the random start the engine took an insert offer of
`cx_insert_visible` two cycles later than the netlist did:

    < 17643 235226667 f 6ed528f18 4909a82804000445      (RTL record, random start)
    > 17641 235200000 f 6ed528f18 4909a82804000445      (RTL, zero start)

The egress then dropped other frames at the latency limit, and the netlist run
failed 204 checks. In `cut_through_bad_fcs`, `release_order` and
`rxc_stop_partner` a few frames left one or two tx_clk cycles apart, so these
runs ended 3, 6 and 2 core_clk edges before the recorded ones:

    FAIL order_record              581.203 us  cycle 43591, the run ended at core_clk edge 43591, the recorded one at edge 43594

The RTL run with every such register and memory at zero gave exactly the
netlist's figures in all four cases. Both runs of the netlist targets now take
`--zero-start` (commit fb8dbbf), and a record names the start it was made with.

## Results

Seed 1, NET_CASE_JOBS=2, on the shared 15-core machine. The netlist of the
last two rows is that of the RTL of commit ecf2cf1, which main a45da90 did
not change.

| Run | Commit | Result |
|---|---|---|
| 17 cases on the RTL, recorded, then replayed from the record | 940c6f4 | 17 passed, the same check counts |
| netlist, RTL record with random start | ba32b2c | 13 passed, 4 failed, both plants caught |
| netlist, both runs at zero start | fb8dbbf | 17 passed, figures equal to the RTL run, both plants caught |
| netlist of the merge with main c573c47 (engine timing work), synthesized again | 381e1c3 | 17 passed, figures equal to the RTL run, both plants caught, 24 min |

    known misses: 0 of 17 cases
    17 passed, 0 failed
    FAIL out_content               243.423 us  frame 2 (port 0, 64 bytes) out of port 1 differs from the frame sent at byte 30 (64 bytes out)
    netlist-smoke: planted error caught
    failed checks: fate_forwarded 42 latency_measured 1 model 1 order_close 1 order_decision 41 order_pick 3 order_visible 1 release 1 verdict 24
    netlist-smoke: planted order record caught

Every case line of the netlist run, less its wall time, equals that of the
RTL run that made the record. The target took 25 min: 4 min for the record
run on the RTL and 19 min for the 17 netlist cases (2,290 s of case time
against 243 s on the RTL), then the two plants. Synthesis of the chip took
18 min (55,177 LUT4, 42,220 TRELLIS_FF, 171 DP16KD), Verilator 5.4 min and
the C++ compile with two jobs 24 min.

On the merge 97b033a, `make tb-smoke` passed 56 of 56 cases with every
planted fault caught, and `make netlist-record ENGINE=onecycle` passed 17 of
17 on 381e1c3. The netlist of the merge has 53,104 LUT4, 40,858 TRELLIS_FF
and 172 DP16KD.

## Parser change (4a49012) and final harness (c44863e)

After the lane parser's other-traffic decision moved to the IPv4 protocol
byte, `make netlist-smoke` ran on a fresh worktree of 4a49012 (17 of 17, both
plants caught, 31 min 20 s with its synthesis) and again on c44863e, whose
chip RTL is the same and whose harness has the later cases (17 of 17, planted
byte and planted order record caught, 29 min 57 s). The netlist of c44863e has
53,067 LUT4, 40,850 TRELLIS_FF and 172 DP16KD. `make netlist-plant` on the
same netlist, with port 0's TXD[0] driver tied low, failed line_rate_short on
the frames out of port 0 (tx_preamble, out_unknown) as it must, in 11 min 45 s.

## Not run

The one-cycle chip was synthesized into
`build/netlist` but its netlist run with the changed harness was not made.
The order in which the netlist takes its operations is not observed, so a
netlist that makes the same decisions a few cycles later than the RTL still
passes.

## On 6947da6

`make netlist-smoke` on a clean worktree of 6947da6, with the lane events
registered ahead of the statistics counters, passed 17 of 17 cases and
caught the planted byte and the planted order record, in 79 min 14 s with its
synthesis, on a machine shared with make full, make tb-full and the engine
testbench. The netlist has 53,087 LUT4, 41,178 TRELLIS_FF and 172 DP16KD.
```
known misses: 0 of 17 cases
17 passed, 0 failed
netlist-smoke: planted error caught
netlist-smoke: planted order record caught
```

## On 6220ed8

`make netlist-smoke` on a clean worktree of 6220ed8 (the classifier's
zone-pair copy and sram_ctrl's command ready from a flop) passed 17 of 17
cases and caught the planted byte and the planted order record, in 96 min
30 s with its synthesis, at nice 10 beside make full. The netlist has 53,065
LUT4, 41,249 TRELLIS_FF and 172 DP16KD.
```
known misses: 0 of 17 cases
17 passed, 0 failed
netlist-smoke: planted error caught
netlist-smoke: planted order record caught
```

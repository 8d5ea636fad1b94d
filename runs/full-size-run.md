# Full-size place and route, commit 81f5912

The whole image was placed and routed on the LFE5U-85F for the first time,
on four seeds. Seeds 2 and 4 close every clock but core_clk. core_clk
reaches 10.91 to 12.01 MHz against 75 MHz, because the flow engine's match stage decides an operation in one
cycle through about 72 LUT levels (doc/engine.rst, section Timing). The
bitstream of seed 1 packs with ecppack.

`make full` ran on a clean worktree of commit 81f5912 with an empty build
folder, the four seeds and the engine alone side by side, on a 15-core
machine shared with the long top-level run and a CI run. It took 92 min 36 s:
synthesis 13.5 min, and place and route 54 to 79 min per seed with the
static placer and router1 (SA refinement 13 to 18 min, routing 30 to
54 min).

```
synth: 51727 LUT4, 3803 CCU2C, 1994 DPR16X4, 34155 FF, 154 EBR, no multiplier
Info:         TRELLIS_COMB:   74516/  83640    89%
Info:               DP16KD:     154/    208    74%
Info:           TRELLIS_FF:   34019/  83640    40%
```

## Clocks

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | **11.09** | **10.91** | **11.75** | **12.01** |
| tx_clk | 125.00 | 151.26 | 142.21 | 135.63 | 127.93 |
| sram_clk_int | 133.33 | 149.84 | 150.42 | **124.66** | 137.19 |
| rgmii_rxc[0] | 125.00 | **79.97** | 171.20 | 162.21 | 156.42 |
| rgmii_rxc[1] | 125.00 | 138.16 | 163.08 | 155.28 | 160.59 |
| rgmii_rxc[2] | 125.00 | 149.99 | 154.15 | 156.13 | 145.56 |
| rgmii_rxc[3] | 125.00 | 170.04 | 161.03 | 153.30 | 163.03 |
| rgmii_rxc[4] | 125.00 | 164.77 | 152.53 | 147.21 | 176.93 |
| rgmii_rxc[5] | 125.00 | 159.90 | 165.18 | 150.47 | 166.22 |
| rgmii_rxc[6] | 125.00 | 165.10 | 161.45 | 162.23 | 163.48 |
| rgmii_rxc[7] | 125.00 | 146.01 | 151.06 | 135.57 | 155.18 |

No seed reported a hold violation. The flow engine alone, out of context at
100 MHz, reached 11.19 MHz (seed 1) and 11.76 MHz (seed 2).

## Worst paths

core_clk, seed 1: 72 cells, 17.1 ns of logic and 73.1 ns of routing, from the
head of the returned SRAM records through the record's lookup context, the
pending search, the pending key, the miss, the frame counts and a release
into the per-port pending counts:

```
clk-to-q  0.46  0.46 Source chip.engine.protocol.return_head_TRELLIS_FF_Q_1.Q
routing   1.59  2.05 Net chip.engine.protocol.return_head[1] (35,39) -> (17,38)
...
17.14 ns logic, 73.06 ns routing
ERROR: Max frequency for clock '$glbnet$core_clk': 11.09 MHz (FAIL at 75.00 MHz)
```

rgmii_rxc[0], seed 1: the Gray decode of the synchronized read pointer in
lane 0's receive FIFO, mapped as a chain of eight LUTs spread over a dozen
columns, 2.3 ns of logic and 10.2 ns of routing. Commit 97c132c writes each
binary bit as its own XOR reduction, which maps two LUTs deep alone.

```
clk-to-q  0.46  0.46 Source chip.lane[0].receive.fifo.read_gray_sync_TRELLIS_FF_Q.Q
routing   1.10  1.56 Net chip.lane[0].receive.fifo.read_gray_sync[9] (6,27) -> (13,26)
...
2.33 ns logic, 10.17 ns routing
```

sram_clk_int, seed 3: the fetch enable of the SRAM command FIFO's read side,
five LUTs, routed from (44,4) to (80,4) and back to (43,2), 8.02 ns against
7.50 ns. Seeds 1 and 2 close this clock with 0.8 ns to spare, seed 4 with
0.2 ns.

## Clock-domain crossings

The largest routed delay between any two clock domains on the four seeds is
6.43 ns (core_clk to tx_clk, seed 1). Every bound of the specification's
clock-domain crossing table is 7.5 ns or more, so every crossing meets its
bound on these seeds. The paths from asynchronous inputs (reset pins, PLL
locks, SPI and MDIO inputs, up to 15.90 ns) go to synchronizers and have no
bound.

| Crossing | Seed 1 ns | Seed 2 ns | Seed 4 ns | Bound ns |
|---|---|---|---|---|
| rgmii_rxc[n] to core_clk, worst lane | 2.80 | 1.88 | 2.52 | 8.0 |
| core_clk to rgmii_rxc[n], worst lane | 1.95 | 2.31 | 2.24 | 8.0 |
| core_clk to tx_clk | 6.43 | 3.87 | 3.80 | 8.0 |
| tx_clk to core_clk | 2.16 | 2.45 | 2.66 | 13.3 |
| core_clk to sram_clk_int | 1.43 | 1.63 | 1.40 | 7.5 |
| sram_clk_int to core_clk | 1.38 | 1.53 | 1.39 | 7.5 |

Seed 3's largest delay between two clock domains is 4.15 ns.

## Units on the device

Placed cells of seed 1 by instance of ngauruhoe_chip (scripts/unit_usage.py
on the routed netlist), against the architecture's table. The table's LUT
figures are estimates, and a logic cell here is one TRELLIS_COMB, so a
TRELLIS_DPR16X4 counts as about seven.

| Unit | Logic cells | EBR | Architecture LUTs | Architecture RAMs |
|---|---|---|---|---|
| lane cores, receive and transmit paths, 8 | 32,938 | 56 | 32,000 | 48 |
| flow engine | 30,659 | 74 | 7,500 | 52 |
| SRAM controller | 1,158 | 0 | 4,000 | 4 |
| classifier | 1,992 | 21 | 6,000 | 24 |
| management | 4,391 | 3 | 3,000 | 8 |
| resets, pads, packer cells | 3,378 | 0 | | |
| all | 74,516 | 154 | 52,500 | 136 |

The architecture's rows are grouped to the instances: the lanes take the
MAC, store buffer and counters, the parser and key, and the verdict and
egress rows; the engine the hash and filter probe and the insert, delete
and move rows; the SRAM controller row includes key compare and state
update, which sit in the engine here. The engine is four times its
estimate. Its match stage keeps the protocol tables of the model-checked
protocol (16 contexts, 16 in-flight entries, 64 pending entries, 64
attachments) in flip-flops wherever they are searched in parallel.

## Placement

runs/full-size-run-seed1.png shows seed 1, row 0 at the top: the flow engine
in red across the middle of the die, lanes 0 and 1 green at the upper left,
2 and 3 blue at the lower left, 4 and 5 orange and yellow at the upper
right, 6 and 7 pink at the lower right, the classifier teal, the management
unit purple and the SRAM controller white along the top edge. The engine
fills the space between the lanes, so several lanes' logic is drawn out
towards it.

## What failed and what was not run

- core_clk on every seed, for the cause above. Closure was not expected from
  this run. The seed summary's closure line reads "not met" for that reason.
- rgmii_rxc[0] on seed 1 and sram_clk_int on seed 3, both routing-bound
  paths of a few LUTs drawn apart by the placement. The Gray decode is
  rewritten in commit 97c132c, whose full run is recorded below if it
  finished.
- The bitstream was packed from seed 1 and not loaded on hardware.

# Full-size place and route, commit 864d084

`make full` ran again on a clean worktree of commit 864d084, whose RTL is
that of commit 97c132c: the transmit underrun counter and the Gray decode
written as one reduction per bit. The machine was shared with a CI run and
other builds, and the run took 5 h 37 min: synthesis 83 min, then seeds 1 to
4 finished 79, 196, 256 and 157 min after it. Seeds 2 to 4 spent most of
that time in router1 with tens of thousands of congested arcs left. The
bitstream of seed 1 packs with ecppack. runs/full-size-run-seed1.png now
shows seed 1 of this run.

```
synth: 67458 LUT equivalents (51802 LUT4, 3840 CCU2C, 1994 DPR16X4), 34299 FF, 154 EBR, 0 multipliers
logic cells (TRELLIS_COMB) 74705 of 83640, FF 34163 of 83640, EBR 154 of 208, IO 181 of 365
closure: not met (committed seed 1 not met, other seeds met: none)
```

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | **12.15** | **11.87** | **11.82** | **11.97** |
| tx_clk | 125.00 | 145.45 | 136.52 | **115.61** | 131.67 |
| sram_clk_int | 133.33 | **131.53** | 134.72 | 151.81 | **131.75** |
| rgmii_rxc[0..7], lowest | 125.00 | 136.54 | 147.45 | 139.22 | 139.88 |
| rgmii_rxc[0..7], highest | 125.00 | 184.40 | 195.08 | 185.53 | 186.64 |
| largest delay between two clock domains, ns | 7.5 bound | 5.79 | 4.22 | 4.15 | 5.72 |

No seed has a hold violation. The flow engine alone at 100 MHz reached
10.96 MHz (seed 1) and 11.85 MHz (seed 2) in 32,322 logic cells.

The Gray decode change closed rgmii_rxc[0] on seed 1, 79.97 MHz before and
179.28 MHz after, and every receive clock closes on every seed. Seed 2
closes every clock but core_clk. sram_clk_int misses by 0.10 ns on seed 1
and by 0.09 ns on seed 4 on the same path as before, the fetch enable of
the SRAM command FIFO, five LUTs routed from (54,4) across to (75,4) and back
to (34,2), 1.50 ns of logic and 6.10 ns of routing. tx_clk misses on seed 3
in lane 4's transmit MAC, from the queue head word to the next-word enable.
Neither short path has been restructured yet. Placed cells by unit
(scripts/unit_usage.py, seed 1):

| Unit | Logic cells | Flip-flops | EBR |
|---|---|---|---|
| lane cores, 8 | 26,611 | 10,909 | 40 |
| receive paths, 8 | 3,594 | 2,338 | 8 |
| transmit paths, 8 | 2,197 | 2,088 | 8 |
| flow engine | 30,598 | 13,567 | 74 |
| SRAM controller | 1,155 | 1,558 | 0 |
| classifier | 2,718 | 1,076 | 21 |
| management | 4,440 | 2,555 | 3 |
| resets, pads, packer cells | 3,392 | 72 | 0 |
| all | 74,705 | 34,163 | 154 |

# Full-size place and route, commits 6f64afe and f4c7c30

Two runs checked the restructured short paths of sram_clk and tx_clk
(runs/short-paths.md). `make full` ran first on a merge whose RTL, flow and
constraints are those of commit 6f64afe, then on a clean worktree of commit
f4c7c30, which adds the centred receive delay, the registered SRAM FIFO reset
request, the restructured lane_arbiter and pending_classify and the new
checks. Both ran on the 15-core machine shared with unit and top-level runs
(load 8 to 15). Synthesis took 8 and 10 minutes, and a seed 37 to 70 minutes.
Seed 4 of the first run had 17,000 overused wires after 93 minutes of routing
and was stopped. Seeds 2 and 4 of the second run were stopped unfinished
when the crossing report showed the fault below, and the run that followed
is recorded in the next section.

```
6f64afe synth: 52173 LUT4, 3919 CCU2C, 1994 DPR16X4, 34468 FF, 154 EBR
6f64afe place: TRELLIS_COMB 75294/83640 (90 %), TRELLIS_FF 34332, DP16KD 154/208
f4c7c30 synth: 52017 LUT4, 3917 CCU2C, 2050 DPR16X4, 34480 FF, 154 EBR
f4c7c30 place: TRELLIS_COMB 75466/83640 (90 %), TRELLIS_FF 34344, DP16KD 154/208
```

| Clock | Target MHz | 6f64afe s1 | s2 | s3 | f4c7c30 s1 | s3 |
|---|---|---|---|---|---|---|
| core_clk | 75.00 | **11.58** | **11.87** | **12.20** | **11.77** | **11.26** |
| tx_clk | 125.00 | 154.46 | 132.84 | 137.61 | 154.70 | 142.61 |
| sram_clk_int | 133.33 | 153.82 | 175.93 | 184.40 | 163.45 | 168.83 |
| rgmii_rxc[0..7], lowest | 125.00 | 156.96 | 127.75 | 154.11 | 155.62 | 152.70 |
| hold violations | | 0 | 0 | 0 | 0 | 0 |

Every clock but core_clk closes on every finished seed. Before the change,
commit 864d084 missed sram_clk_int by 0.10 ns on seeds 1 and 4 and tx_clk on
seed 3 (115.61 MHz). The flow engine alone at 100 MHz reached 11.63 and
11.14 MHz on commit f4c7c30.

The crossing report (scripts/cdc_report.py) failed on commit f4c7c30. The
first stage of each FIFO's write pointer synchronizer drove logic in the read
clock: the registered empty flag of the short-path change compared the read
pointer with the pointer of the coming cycle, which is the first stage.
Those flops were no longer named as synchronizers, and the report listed
their paths as crossings it did not know:

```
cdc_report: seed 1: crossing not listed (5x): chip.lane[N].receive.fifo.write_bin_TRELLIS_FF_Q_N (rx_clk[N]) -> chip.lane[N].receive.fifo.write_gray_coming_LUTN_Z_N_C_TRELLIS_FF_Q/M (core_clk)
```

Commit c693b7b compared with the second stage instead, so that the FIFO sees
a write one cycle later and its first stage feeds only the second. With it,
the smoke cases reset_core and reset_tx failed on an SRAM write whose data
was not driven (sram_write_undriven at 280.054 us, slot 40904 word 3), a
write cut by the flush that follows a core reset. That was not traced in
time, and commit 0b41110 reverted the change, so the first stage still feeds
the empty flag's logic and the crossing report still fails. The I/O
register check passed on both finished seeds of f4c7c30 (153 pins, 40
receive data delays at 39 taps).

The failure was traced later with a print of every issue and reset edge of
sram_ctrl in a scratch build of c693b7b. The board reset of reset_core came at
278.999 us, and sram_ctrl issued nothing from then until after the write was
found undriven. The write had been issued just before the reset. The
sram_clk reset, which the board reset asserts too, stopped the SRAM clock
between the write's address and its data, and the SRAM took the data phase
at the first clock edge after the release, with DQ released. The flush
played no part, and the one-cycle later empty flag only moved the writes so
that one was in flight at that moment. The bench already accepted such a cut
write for a PLL B unlock. It now accepts it for every source of the sram_clk
reset (board reset, PLL A or PLL B unlock) and marks the word unwritten, so
a later read of it still fails. With commit c693b7b applied again on top of
that, reset_core, reset_tx and reset_sram pass, and make tb-smoke gives 36
of 40 with the 4 listed misses and make engine-units-test passes (commit
ccfcf5a).

# Full-size place and route, commit 69fe3ca

`make full` ran on a clean worktree of commit 69fe3ca, whose RTL differs from
f4c7c30 in the FIFO empty flag, which now compares with the second
synchronizer stage (commit bce819c, with the bench change ccfcf5a that the
earlier section traces), and in the PENDING_COLLIDE counter. The machine was
shared with unit runs (load 13 to 50). Synthesis took about 9 minutes and
seeds 1 to 3 took 70 to 90 minutes. Seed 4 still had 33,989 overused wires
after 107 minutes of routing and was stopped, which also ended make full
before its own crossing and I/O steps. Those steps were then run by hand on
seeds 1 to 3 with the same scripts (make build/pnr/seedN/routed.sdf,
scripts/cdc_report.py, scripts/io_reg_check.py, scripts/pnr_report.py,
scripts/unit_usage.py), and ecppack packed the bitstream of seed 1.

```
synth: 51829 LUT4, 3915 CCU2C, 2050 DPR16X4, 34570 FF, 154 EBR
place: TRELLIS_COMB 75274/83640 (90 %), TRELLIS_FF 34434, DP16KD 154/208
```

| Clock | Target MHz | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| core_clk | 75.00 | **11.77** | **11.46** | **11.55** |
| tx_clk | 125.00 | 148.99 | 136.09 | 146.33 |
| sram_clk_int | 133.33 | 170.39 | 138.35 | 146.46 |
| rgmii_rxc[0..7], lowest | 125.00 | 160.95 | 158.70 | 159.69 |
| hold violations | | 0 | 0 | 0 |

flow_engine alone at 100 MHz reached 10.82 and 11.25 MHz. Every clock but
core_clk closes on the three finished seeds, as before.

The crossing report passes on all three seeds, so the first synchronizer
stage no longer feeds logic in any FIFO:

```
| SRAM command FIFO, core_clk to sram_clk | 5 | 1.28 | 1.09 | 1.06 | 7.5 |
| SRAM return FIFO, sram_clk to core_clk | 5 | 1.11 | 1.36 | 1.12 | 7.5 |
| receive FIFO, rx_clk[n] to core_clk | 80 | 1.73 | 1.47 | 1.40 | 8.0 |
| transmit FIFO, core_clk to tx_clk | 80 | 1.79 | 1.90 | 1.58 | 8.0 |
cdc_report: 23 crossings, 0 errors
io_reg_check: 153 pins, 0 errors, receive data delays 40 at 39 taps   (each of seeds 1 to 3)
```

runs/full-size-run-69fe3ca-seed1.png shows seed 1 (scripts/placement_png.py).
The engine takes the upper left two thirds and the filter blocks sit in EBR
row 46 (41 of 48), as in the earlier runs without a floorplan. Seed 4 was not
finished, so the release rule of the committed seed and one other cannot be
judged on this run for any clock, and core_clk misses on all of them.

# Full-size place and route, commit ce28741

`make full` ran on a clean worktree of commit ce28741, which carries the FLUSH
and export FIFO mends, the sram_clk reset through two flops, the idle-wire
latency floor and the FCS rule, but not the second undecided lookup of the
one-cycle engine. The machine was shared with unit and top-level runs and with
the run of d30c53f below (load 6 to 14). Synthesis took 10 minutes, SA
placement 9 to 12 minutes a seed, and router1 54 minutes on seed 1, 90 on seed
3 and 116 on seed 4. Seed 2 still had 21,862 of about
348,000 arcs to route after 140 minutes of routing and was stopped, so make
full did not reach its summary, crossing and I/O steps, which were run by
hand on the routed seeds with the same scripts.

```
synth: 68252 LUT equivalents (52766 LUT4, 4091 CCU2C, 1826 DPR16X4), 35316 FF, 157 EBR, 0 multipliers
logic cells (TRELLIS_COMB) 75371 of 83640, FF 35180 of 83640, EBR 157 of 208, IO 181 of 365
```

| Clock | Target MHz | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 75.00 | **12.02** | **11.65** | **11.37** |
| tx_clk | 125.00 | **123.98** | 131.98 | 143.91 |
| sram_clk_int | 133.33 | 174.83 | 180.12 | 169.41 |
| rgmii_rxc[0..7], lowest | 125.00 | 154.42 | 161.26 | **114.30** |
| hold violations | | 0 | 0 | 0 |

tx_clk misses by 0.07 ns on seed 1, in lane 6's transmit path from the FIFO's
read_valid through the MAC's pop and the FIFO's output load back to
read_valid_coming, seven LUTs and 5.94 ns of routing in 8.07 ns. That path
did not change in this round, and seeds 3 and 4 close it. Seed 4 misses
rgmii_rxc[4] in lane 4's receive MAC, from the falling-edge capture through
rx_dv into the FIFO word, 1.90 ns of logic and 6.85 ns of routing, a path
that seeds 1 and 3 close with 2.30 and 2.60 ns to spare.

The crossing report and the I/O register check pass on the three routed seeds
(run by hand with the scripts of make full, since make full waits for every
seed):

```
| transmit FIFO, core_clk to tx_clk | 80 | 1.76 | 1.96 | 2.59 | 8.0 |
| SRAM command FIFO, core_clk to sram_clk | 5 | 1.09 | 1.29 | 1.07 | 7.5 |
| sram_clk reset into core_clk | 2 | 1.02 | 1.01 | 0.99 | none |
cdc_report: 23 crossings, 0 errors
io_reg_check: 153 pins, 0 errors, receive data delays 40 at 39 taps   (seeds 1, 3 and 4)
```

The sram_clk reset now reaches core_clk through the two flops of
sram_reset_copy, and the crossing report lists it as the row "sram_clk reset
into core_clk". runs/full-size-run-ce28741-seed1.png shows seed 1.

# Full-size place and route, commit d30c53f

`make full` ran on a clean worktree of commit d30c53f, the chip as delivered
with every mend of this round: besides those of ce28741, two undecided lookups
per lane in the one-cycle engine, the narrowed RST rule and the FLUSH order of
the SRAM command FIFO. It started 48 minutes after the run of ce28741, on the
same machine. Synthesis took 13 minutes and SA placement 13 minutes a seed.
The second lookup a lane brings about 4,200 logic cells, and the image fills
95 % of them. Seed 4 routed in 58 minutes of router1.
Seeds 1 to 3 still had 31,469, 31,193 and 33,314 of 347,914 arcs to route
after 86 to 87 minutes of routing and were stopped to land the work, so make
full did not finish, the committed seed 1 has no routed figure, and the
release rule of the committed seed and one other cannot be judged on this
run. core_clk misses on the routed seed in any case.

```
synth: 72381 LUT equivalents (56811 LUT4, 4133 CCU2C, 1826 DPR16X4), 36688 FF, 157 EBR, 0 multipliers
TRELLIS_COMB 79560/83640 (95 %), TRELLIS_FF 36552/83640 (43 %), DP16KD 157/208 (75 %)
```

| Clock | Target MHz | Seed 4 |
|---|---|---|
| core_clk | 75.00 | **11.38** |
| tx_clk | 125.00 | 157.11 |
| sram_clk_int | 133.33 | 155.16 |
| rgmii_rxc[0..7], lowest | 125.00 | 151.65 |
| hold violations | | 0 |

core_clk's worst path on seed 4 runs through 84 logic cells, 18.77 ns of logic
and 69.08 ns of routing, from the match stage's op register to the per-port
pending counts:

```
clk-to-q  0.46  0.46 Source chip.engine.match_op_TRELLIS_FF_Q_144.Q
...
setup  0.00  87.86 Source chip.engine.protocol.port_pending_TRELLIS_FF_Q_28.DI
18.77 ns logic, 69.08 ns routing
```

The crossing report and the I/O register check pass on seed 4 (run by hand
with the scripts of make full), and its bitstream packs with ecppack:

```
| receive FIFO, rx_clk[n] to core_clk | 80 | 1.36 | 8.0 |
| transmit FIFO, core_clk to tx_clk | 80 | 1.87 | 8.0 |
| SRAM command FIFO, core_clk to sram_clk | 5 | 1.17 | 7.5 |
| sram_clk reset into core_clk | 2 | 1.01 | none |
cdc_report: 23 crossings, 0 errors
io_reg_check: 153 pins, 0 errors, receive data delays 40 at 39 taps
```

Placed cells by unit on seed 4 (scripts/unit_usage.py):

| Unit | Logic cells | Flip-flops | EBR |
|---|---|---|---|
| lane cores, 8 | 26,231 | 11,518 | 40 |
| receive paths, 8 | 3,952 | 2,476 | 8 |
| transmit paths, 8 | 2,364 | 2,200 | 8 |
| flow engine | 36,287 | 14,915 | 74 |
| SRAM controller | 1,186 | 1,588 | 0 |
| classifier | 2,009 | 1,074 | 21 |
| management | 3,951 | 2,726 | 6 |
| resets, pads, packer cells | 3,580 | 55 | 0 |
| all | 79,560 | 36,552 | 157 |

The flow engine alone at 100 MHz reached 10.66 and 10.45 MHz. runs/full-size-run-d30c53f-seed4.png shows seed 4, the flow engine in red
across the upper two thirds and the lanes along the sides and the bottom.

# Full-size place and route, commit c573c47 (pipelined engine)

The first `make full` of the chip with the pipelined engine (flow_engine_pipe),
on commit c573c47, the merge of the timing and size work on the match loop, the
new-flow unit and the front. It ran with the
four seeds and the engine alone side by side, on the 15-core machine shared with
unit runs, simulations and a CI run, with `PNR_TIME_LIMIT=130m`. A first start
with a limit of `2h15m`, which `timeout` does not accept, stopped every seed at
once and was started again.

```
synth: 67588 LUT equivalents (52928 LUT4, 4332 CCU2C, 1499 DPR16X4), 40858 FF, 172 EBR, 0 multipliers
Info:         TRELLIS_COMB:   74325/  83640    88%
Info:               DP16KD:     172/    208    82%
Info:           TRELLIS_FF:   40722/  83640    48%
```

## Engine alone

| Seed | MHz (100 target) | Worst path |
|---|---|---|
| 1 | 82.64 | flow_walks close entry into its own list registers, 10 levels, 2.87 ns logic, 9.23 ns routing |
| 2 | 75.10 | the same path, 2.87 ns logic, 10.44 ns routing |

On ecf2cf1 the engine alone gave 71.14 and 77.50 MHz. Each of its largest units
reaches 100 MHz alone (match loop 103.69 and 106.78, new-flow unit 106.96 and
106.52 at 105, front 117.58 and 114.34), but inside the engine of 33,000 logic
cells a path of ten levels spends about 10 ns in routing.

## Placement

nextpnr's estimates after placement, before routing (MHz):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75.00 | 52.19 | 46.43 | 51.65 | 45.48 |
| sram_clk_int | 133.33 | 116.51 | 121.54 | 125.88 | 118.47 |
| tx_clk | 125.00 | 109.13 | 115.39 | 146.63 | 114.61 |
| lowest rgmii_rxc | 125.00 | 118.64 ([0]) | 140.67 ([3]) | 114.32 ([0]) | 95.64 ([5]) |

These are placement estimates and not routed figures. `make congestion-map`
on the same netlist placed seed 1 again without routing and gave a mean wire
demand of 65.33 a tile and a hottest window of 185.25 (X 60 to 65, Y 18 to 23,
on the upper filter EBR row, with the engine's units and lane 0's and lane 1's
cores), against 124.35 for the one-cycle image, which routes.

![placement of seed 1](full-size-run-c573c47-seed1.png)

The picture is of seed 1 placed without routing (engine red, lanes 0 to 7 in
green, light green, blue, cyan, orange, yellow, magenta and pink, the
classifier teal, the management unit purple).

## Routing

No seed finished routing. router1 was stopped by the time limit at 130 minutes
of placing and routing (about 105 minutes of routing):

| Seed | Arcs left of about 335,000 | When read |
|---|---|---|
| 1 | 79,824 | at 99 min of routing, still falling by about 700 a minute |
| 2 | 54,122 | at 98 min of routing, no longer falling |
| 3 | 61,633 | at the stop (116 min of routing) |
| 4 | 18,879 | at the stop (115 min of routing) |

```
### seed 3: NOT met (no report, stopped with 61,633 arcs left to route (router1))
### seed 4: NOT met (no report, stopped with 18,879 arcs left to route (router1))
closure: not met (committed seed 1 not met, other seeds met: none)
routing did not complete on seeds 1, 2, 3, 4
```

After the stop, the SDF step of make full asked for the stopped seeds' reports
and started seeds 1 and 2 again from the start, which wrote over their logs, so
their rows above are the last progress read from the logs during the run. The
restarted runs were stopped. Since commit e57f7ca the later steps of make full
ask only for the seeds that routed.

With no routed seed there is no routed clock figure, hold check, crossing
report, routed I/O register check or bitstream of this image, and make full
fails. The one-cycle image, whose seed 4 of d30c53f routed in 58 minutes at
95 % of the logic cells, had 31,193 to 33,314 arcs left on its other seeds
after 86 minutes. The pipelined image at 88 % routes more slowly than that,
as its wire demand map predicts (runs/pipelined-full-image.md).

## What was not run

The netlist's timing was not analysed at a relaxed target, and no seed was
given more time. The RTL of the final commit differs from c573c47 in the Icarus
form of four compares of the match loop (commit 0e72929), which synthesizes the
unit alone to 9,864 LUT4 against 9,893, and that netlist was not placed.

# Full-size place and route, commit 4a49012 (pipelined engine, routed)

`make full PNR_TIME_LIMIT=230m` ran on a clean worktree of commit 4a49012,
the lane parser's other-traffic decision at the IPv4 protocol byte, with an
empty build folder, the four seeds and the engine alone side by side on the
15-core machine shared with unit runs, simulations, a coverage run and a CI
run. Synthesis took 9 minutes. The chip RTL of 4a49012 is that of the final
commit, whose later changes are to the one-cycle engine, the testbenches and
the documents.

```
synth: 67601 LUT equivalents (52963 LUT4, 4321 CCU2C, 1499 DPR16X4), 40850 FF, 172 EBR, 0 multipliers
Info:         TRELLIS_COMB:   74332/  83640    88%
Info:               DP16KD:     172/    208    82%
Info:           TRELLIS_FF:   40714/  83640    48%
```

## Seed 1

Seed 1 placed in 11 minutes of annealing and routed in 66 minutes with
router1 (327,772 arcs). Every clock closes but core_clk, and no hold path
fails:

| Clock | Target MHz | Seed 1 MHz | Slack ns |
|---|---|---|---|
| core_clk | 75.00 | **74.74** | -0.05 |
| tx_clk | 125.00 | 149.57 | +1.31 |
| sram_clk_int | 133.33 | 181.88 | +2.00 |
| rgmii_rxc[0..7] | 125.00 | 161.66 to 195.77 | +1.81 or more |

```
ERROR: Max frequency for clock                   '$glbnet$core_clk': 74.74 MHz (FAIL at 75.00 MHz)
hold violations: 0
```

The core_clk path runs from lane 3's transmit FIFO write pointer through
tx_into_core and lane 2's egress pop and tx_frame into the statistics
block's counter select and its carry chain, 2.86 ns of logic and 10.52 ns of
routing. The statistics block sits near the middle of the die and the lanes
at its sides. After placement nextpnr estimated core_clk at 59.18, 53.56,
50.64 and 54.62 MHz on seeds 1 to 4, so the router gained about a quarter on
seed 1.

On seed 1 the 23 crossings of the specification's table have 0 errors (FIFO
pointers 1.07 to 2.06 ns against 7.5 and 8 ns, the transmit outcome beside
its toggle 2.02 ns against 13.3), the I/O register check passes on 153 pins,
and the bitstream packs with ecppack. These were run by hand on the routed
seed (`make build/pnr/seed1/routed.sdf`, scripts/cdc_report.py,
scripts/io_reg_check.py, ecppack) while the other seeds routed, with the
commands of make full.

| Unit | Logic cells | Flip-flops | EBR |
|---|---|---|---|
| flow engine | 30,801 | 19,151 | 89 |
| lane cores, 8 | 26,466 | 11,448 | 40 |
| receive and transmit paths, 8 each | 6,342 | 4,782 | 16 |
| classifier | 2,091 | 1,107 | 21 |
| management | 3,559 | 2,554 | 6 |
| SRAM controller | 1,187 | 1,589 | 0 |
| resets, pads, packer cells | 3,886 | 83 | 0 |

![placement of seed 1](full-size-run-4a49012-seed1.png)

The picture is of the routed seed 1 (engine red, lanes 0 to 7 in green, light
green, blue, cyan, orange, yellow, magenta and pink, the classifier teal, the
management unit purple).

## Engine alone

flow_engine_pipe alone reached 76.70 and 74.73 MHz against 100 on seeds 1 and
2 (82.64 and 75.10 on c573c47; the engine's RTL is the same, so the spread is
that of synthesis and placement).

## Seeds 2 to 4

No other seed finished routing. router1 was stopped by the time limit at
230 minutes of placing and routing (about 215 minutes of routing), while the
count of arcs left fell by a few hundred every ten minutes:

```
### seed 2: NOT met (no report, stopped with 24,095 arcs left to route (router1))
### seed 3: NOT met (no report, stopped with 28,737 arcs left to route (router1))
### seed 4: NOT met (no report, stopped with 42,383 arcs left to route (router1))
closure: not met (committed seed 1 not met, other seeds met: none)
routing did not complete on seeds 2, 3, 4
```

make full took 4 h 1 min and failed, as it must while core_clk misses and
seeds 2 to 4 have no routed netlist: its crossing report stops at the first
seed without a routed netlist (it was run by hand on seed 1, above), and its
I/O register check passes on seed 1 and fails for the three missing
netlists. The planted I/O register and crossing faults were both caught, and
the bitstream of seed 1 packs.

## What failed and what was not run

- core_clk on seed 1, by 0.05 ns, on the lane-to-statistics path above. No
  change was made for it: the run lays out the image with the parser fix as it
  stands.
- Routing of seeds 2 to 4 within 230 minutes. The four seeds of c573c47,
  whose engine is the same, stopped at 130 minutes, so one routed seed in
  four is what this image gives within such limits, not a change of the
  flow.
- The bitstream was not loaded on hardware.

# Full-size place and route, commit 6947da6 (pipelined engine, routed)

6947da6 registers each port's lane events (port_events) ahead of the
statistics counters, for the lane-to-statistics path that missed core_clk on
seed 1 of 4a49012. `make full PNR_TIME_LIMIT=240m` ran on a clean worktree of
6947da6 with an empty build folder, the four seeds and the engine alone side
by side on the 15-core machine, shared for the first two hours with make
tb-full, the netlist smoke test and the engine testbench (load up to 25).
make full took 4 h 24 min and failed, as it must while core_clk misses. The
synthesized netlist of the final commit is byte for byte that of 6947da6
(md5 f27654c2 of build/synth/ngauruhoe.json on both), since the later RTL
changes are to the one-cycle engine alone.

```
synth: 67691 LUT equivalents (53031 LUT4, 4332 CCU2C, 1499 DPR16X4), 41178 FF, 172 EBR, 0 multipliers
logic cells (TRELLIS_COMB) 74426 of 83640, FF 41042 of 83640, EBR 172 of 208, IO 181 of 365
```

## Seed 1

Seed 1 placed in about 29 minutes and routed 328,677 arcs in 186 minutes with
router1 (Router1 time 11,134 s), about 25 minutes inside the limit. Its count
of arcs left fell slowly, from 69,710 after 52 minutes of routing to 18,082
after 156, and then quickly. After placement nextpnr estimated core_clk at 53.80, 57.07, 56.03 and
57.49 MHz on seeds 1 to 4.

| Clock | Target MHz | Seed 1 MHz | Slack ns |
|---|---|---|---|
| core_clk | 75.00 | **74.21** | -0.14 |
| tx_clk | 125.00 | 153.19 | +1.47 |
| sram_clk_int | 133.33 | 188.96 | +2.21 |
| rgmii_rxc[0..7] | 125.00 | 144.99 to 187.30 | +1.10 or more |

```
ERROR: Max frequency for clock                   '$glbnet$core_clk': 74.21 MHz (FAIL at 75.00 MHz)
hold violations: 0
```

The lane-to-statistics path of 4a49012 no longer limits. The core_clk path
now starts at the classifier's request RAM (chip.engine.classify.requests,
an EBR read without its output register, 4.85 ns clock to output) and runs
through classify_req and six LUTs of the rule logic into
rules.default_permit, 6.31 ns of logic and 7.16 ns of routing, the RAM at
(91,82) and the rule logic around (77,66). Registering that RAM's output, or
the request, is the next change for this path; it was not made, because it
needs a new layout, which this run did not leave time for.

The crossing report on seed 1 has 23 crossings and 0 errors (FIFO pointers
1.06 to 1.78 ns against 7.5 and 8 ns, the transmit outcome beside its toggle
1.86 ns against 13.3, the sram_clk reset into core_clk 0.76 ns). The I/O
register check passes on 153 pins, both planted registers and the planted
crossing faults are caught, and the bitstream packs. make full's own crossing
step stopped at seed 2, which has no routed netlist, so scripts/cdc_report.py
was run again on seed 1 alone, with the same arguments.

```
cdc_report: 23 crossings, 0 errors
io_reg_check: 153 pins, 0 errors, receive data delays 40 at 39 taps
io-reg-check-negative: both planted registers found
cdc-check-negative: unlisted crossing and late path found
full: bitstream packed
```

| Unit | Logic cells | Flip-flops | EBR |
|---|---|---|---|
| flow engine | 30,815 | 19,148 | 89 |
| lane cores, 8 | 26,523 | 11,633 | 40 |
| receive and transmit paths, 8 each | 6,368 | 4,762 | 16 |
| classifier | 1,989 | 1,068 | 21 |
| management | 3,524 | 2,672 | 6 |
| SRAM controller | 1,196 | 1,595 | 0 |
| resets, pads, packer cells | 4,011 | 164 | 0 |

![placement of seed 1](full-size-run-6947da6-seed1.png)

The colours are those of the 4a49012 picture. `make congestion-map` on the
final commit repeated seed 1's placement: the wire demand peaks at 153.8 a
tile (window X 90-95, Y 42-47: engine.hash, engine.new_flow, engine.front),
against a mean of 63.8.

## Engine alone

flow_engine_pipe alone reached 76.70 and 74.73 MHz against 100 on seeds 1 and
2, the figures of 4a49012, whose engine RTL is the same.

## Seeds 2 to 4

```
### seed 2: NOT met (no report, stopped with 50,881 arcs left to route (router1))
### seed 3: NOT met (no report, stopped with 87,223 arcs left to route (router1))
### seed 4: NOT met (no report, stopped with 112,322 arcs left to route (router1))
closure: not met (committed seed 1 not met, other seeds met: none)
routing did not complete on seeds 2, 3, 4
```

## What failed and what was not run

- core_clk on seed 1, by 0.14 ns, on the classifier request path above.
- Routing of seeds 2 to 4 within 240 minutes.
- The bitstream was not loaded on hardware.

# Full-size place and route, commit 6220ed8 (pipelined engine)

## Paths of seed 1 of 6947da6

scripts/timing_paths.py timed every core_clk endpoint of seed 1 of 6947da6
from its SDF (`make timing-paths` with the build folder of that run). Its
worst arrival, 13.475 ns, is nextpnr's critical path to the picosecond. The
endpoints later than 12 ns, by the units of their start and end registers:

| From | To | Endpoints over 12.0 ns | Worst ns |
|---|---|---|---|
| engine.classify | rules | 1 | 13.475 |
| engine.new_flow | engine.new_flow | 8 | 13.091 |
| engine.walks | engine.front | 4 | 12.999 |
| engine.classify | engine.match | 6 | 12.763 |
| engine.record | engine.record | 2 | 12.520 |
| lane[7].core | engine.front | 1 | 12.448 |
| sram | engine.walks | 2 | 12.444 |
| engine.match | engine.match | 3 | 12.204 |
| engine.classify | engine (path_clear) | 1 | 12.197 |
| engine.walks | engine.places | 1 | 12.159 |
| engine.new_flow | engine.match, engine.search | 2 | 12.103 |
| engine.record | engine.front | 1 | 12.097 |

Two of these cross between units through logic on both sides. The first is
the classifier's request, read from the engine's block RAM without its
output register (4.85 ns clock to output) and decoded by the zone-pair
select of rules.default_permit. The second starts at the engine's
clear_start, whose sram_flush reached sram_ctrl's core_side_reset and came
back through command_ready into the engine's queues, match loop and
path_clear (the engine.classify rows are named after clear, the flop that
drives clear_start). The path from lane 7's epoch register into the front,
0.9 ns inside the period, was left as it is, because registering the epoch
would change the cycle in which the engine's stale checks see it, which needs
a review of its own. The paths inside the engine were left as well.

3b002ef and 6220ed8 change both:

- The classifier copies the 64 zone-pair bits when it accepts a request and
  picks the default from the copy a cycle later, from its own request
  register. The first row that can miss decides three cycles after that.
  3b002ef had picked the bit from ZONE_PAIR_PERMIT itself a cycle late, which
  a review case showed changes the default of a classification started just
  before a register write (design review row 75).
- sram_ctrl's ready and command_ready no longer decode the flush input, and
  the command FIFO's room for two more commands is a flop. A command handed
  over in the cycle of a flush is dropped with the FIFO contents. The review
  found no engine state in which one is offered then (the pipelined engine's
  queues are idle at CTRL_START, and sram_lost holds command_ready low at the
  other flush), and its cases command_at_flush (8 of 8 taken, none issued)
  and the pipelined engine bench's flush-command check pass.

## The run

`make full PNR_TIME_LIMIT=210m` ran on a clean worktree of 6220ed8 with an
empty build folder. Synthesis took 23 minutes beside the sign-off runs,
which ran at nice 10, and the four seeds and the engine alone then ran side by
side, with only the four seeds on the machine after the first 45 minutes of
routing.

```
synth: 67741 LUT equivalents (53067 LUT4, 4339 CCU2C, 1499 DPR16X4), 41249 FF, 172 EBR, 0 multipliers
```

No seed finished routing. After placement nextpnr estimated core_clk at
56.99, 48.08, 48.38 and 55.02 MHz on seeds 1 to 4 (53.80, 57.07, 56.03 and
57.49 on 6947da6). Seeds 2 and 4 were stopped by the limit. Seeds 1 and 3
had fewer arcs left than seed 1 of 6947da6 at the same point, so their
timeout processes were stopped by hand at 147 minutes to let them run past
the limit, and both were then stopped by hand at 231 minutes, because
their counts had hardly moved for 40 minutes and the session had to end:

| Seed | Arcs left | Routing time | Stopped by |
|---|---|---|---|
| 1 | 23,601 of 328,361 | 200 min | hand, past the limit |
| 2 | 64,450 | 183 min | the 210-minute limit |
| 3 | 21,834 | 203 min | hand, past the limit |
| 4 | 70,382 | 178 min | the 210-minute limit |

Seed 1 of 6947da6 had 18,082 arcs left after 156 minutes of routing and
finished 30 minutes later. Here the counts fell by about 5,000 every ten
minutes until 28,000 on seed 1 and 25,000 on seed 3, and then by a few
hundred. So the run gives no routed netlist, no timing of the two changed
paths on the device and no crossing or I/O register figures for 6220ed8.
make full fails, as it must. The engine alone reached 76.70 and 74.73 MHz
against 100 on seeds 1 and 2, the figures of 6947da6, since its RTL is the
same.

## What failed and what was not run

- Routing of all four seeds, so core_clk is not measured on 6220ed8. The
  best routed figure stays 74.21 MHz on seed 1 of 6947da6.
- The timing report, the crossing report and the I/O register check of a
  routed seed of 6220ed8; make timing-paths and timing-paths-negative were
  run only on seed 1 of 6947da6.
- No placement picture: nextpnr writes the placed and routed netlist only at
  the end, so the stopped seeds left none.
- The bitstream was not loaded on hardware.

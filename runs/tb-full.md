# Full-length top-level runs

`make TB_BUILD=build/tb tb-full` was run with seed 1 on commit ca33209 with
the testbench changes described below, on the shared 15-core build machine
with eight cases at a time. It took 26 min 13 s of wall time, 9 min 21 s for
the case list and 8 min 15 s and 8 min 30 s for the two extra line-rate runs,
and it failed because of the cases listed below. The rates, the latency bound
and the SRAM load are measured and checked by the testbench itself, as the
top-level testbench document describes in its section Rates.

## Rates and latency

Rates are out of the partner port, first to last frame of the traffic. The
floor for the forwarded rate is 1,487,946 frames/s (64-byte line rate at
125 MHz less 100 ppm) reduced by the 2 µs latency bound over the 10.08 ms span,
which gives 1,487,651 frames/s a port and 11,901,206 frames/s in all.

| Run | Simulated | Frames | Mpps a port (lowest, highest) | Mpps total | Worst / mean latency (ns) | Inserts/s | SRAM busy | Result |
|---|---|---|---|---|---|---|---|---|
| `line_rate_short`, receive clocks from the seed, tx_clk nominal | 10.08 ms of traffic, 11.39 ms in all | 120,000 at line rate, 1 lost | 1.487931, 1.488095 | 11.904104 | 1,975 / 1,275 | | 52.0 % | passed |
| `line_rate_short`, tx_clk +100 ppm | 10.08 ms, 11.39 ms | 120,000, none lost | 1.487932, 1.488119 | 11.904279 | 1,666 / 1,157 | | 52.1 % | passed |
| `line_rate_short`, RXC +100 ppm, reference -100 ppm | 10.08 ms, 11.38 ms | 120,000, 18 lost | 1.487870, 1.487924 | 11.903198 | 1,976 / 1,592 | | 47.4 % | passed |
| `insert_rate`, 95 % of line rate, every 20th frame a new flow | 5.59 ms window, 6.92 ms in all | 64,000 | | | 1,933 / 1,114 | 567,014 (3,167 in the window) | 48.1 % | passed |

In the default run port 3 receives about 67 ppm faster than tx_clk, so one of
its frames was dropped at the latency limit, within its allowance of three. In the
slow-reference corner every port gains 200 ppm, a surplus of three frames in
15,000, and 2 or 3 were dropped on each port. That is the 99.98 % of line rate
that the specification gives for this corner. The worst established latency is
1,976 ns, 24 ns inside the budget.

```
line_rate_short: port 3 in 1.488194 Mpps, port 2 out 1.488030 Mpps (floor 1.487651), 14999 of 15000 frames over 10078.7 us, 1 lost of 3 allowed
line_rate_short: total out 11.904104 Mpps (floor 11.901206)
line_rate_short: SRAM 52.0 % busy, 69.4 M of 133.3 M cycles/s (468115 reads, 119521 writes, 108909 turnarounds)
insert_rate: 3167 inserts and 0 moves in 5585.4 us, 567014 inserts/s
insert_rate: SRAM 48.1 % busy, 64.1 M of 133.3 M cycles/s (218544 reads, 72991 writes, 66484 turnarounds)
```

## Testbench changes

Before this run the full-length `line_rate_short` sent 2,000 frames a port
(1.34 ms) and asserted no rate. The latency of each established frame was
checked against 2 µs, but nothing showed that it had been taken on every frame,
and there was no insert-rate case. The changes are these:

- `line_rate_short` sends 15,000 frames a port with `--full` and checks the
  offered and forwarded rate of every port, the total, the frames lost against
  the clock surplus, that latency was taken on every frame sent, and the SRAM
  load. The smoke length runs the same checks.
- A new case `insert_rate`, added to `tests/cases/tb_full.txt`, reads INSERTS
  over SPI at both ends of a window and checks at least 2,000 inserts and
  500,000 a second.
- A port whose receive clock can outrun tx_clk is judged as overload on its
  own, rather than the whole case.
- The SRAM model counts write-to-read turnarounds as well.
- Each case line gives the mean latency and the number of frames it was taken
  on. The options `--latency-ns`, `--rate-floor`, `--insert-floor` and
  `--sram-ceiling` set the limits.
- `make tb-full` now runs every step when an earlier one fails. Before, the
  failing case list ended the recipe and the drift-corner run never ran. It
  also runs line rate with tx_clk 100 ppm fast.

## Failed checks seen on purpose

Every new check was made to fail once, with a limit one step too tight or a
bad input. The runs with a planted input used a copy of the tree under
`build/`, so no planted line is in the repository.

| Check | Input | Result |
|---|---|---|
| `latency` | smoke `line_rate_short`, `--latency-ns 1329` (worst is 1,330) | failed on frames of 1,329.x ns |
| `latency_measured` | one blasted frame marked as possibly released, so its latency is not taken | 1,199 of 1,200 |
| `rate_offered` | `--rate-floor 1488211`, above the fastest port's 1,488,210 | failed on all eight ports |
| `rate_forwarded`, `rate_total` | full length with tx_clk -400 ppm, outside the tolerance | out 1.487427 to 1.487483 Mpps against 1.487651, total 11.899650 |
| `rate_lost` | one extra frame with a bad FCS in the line-rate traffic, tx_clk +100 ppm | 1 lost of 0 allowed |
| `sram_budget` | `--sram-ceiling 0.47` (load 47.2 %) | failed |
| `insert_rate` | `--insert-floor 548165` (smoke rate 548,164) | failed |
| `insert_count` | a new flow every 200th frame instead of every 20th | 16 inserts, 42,576/s, both checks failed |

## Full-length cases

| Case | Result | Failed checks | Simulated (ms) | Frames in | Forwarded | Worst / mean latency (ns) | Wall (s) |
|---|---|---|---|---|---|---|---|
| line_rate_short | passed | 0 | 11.39 | 120,048 | 120,047 | 1,975 / 1,275 | 560 |
| mixed | passed | 0 | 4.24 | 3,241 | 2,814 | 1,919 / 65 | 36 |
| stalls | known miss | 7,322 | 2.84 | 2,424 | 2,234 | 3,158 / 557 | 28 |
| bad_fcs | FAILED | 220 | 2.06 | 1,616 | 1,073 | 1,902 / 292 | 18 |
| rx_er | FAILED | 205 | 2.06 | 1,616 | 1,073 | 1,936 / 269 | 23 |
| runts | FAILED | 249 | 2.06 | 1,616 | 1,029 | 1,975 / 254 | 21 |
| giants | FAILED | 176 | 2.46 | 1,616 | 1,075 | 1,906 / 238 | 19 |
| cut_through_bad_fcs | passed | 0 | 0.56 | 15 | 11 | 805 / 797 | 5 |
| event_bad_fcs | passed | 0 | 0.56 | 13 | 6 | 788 / 784 | 5 |
| event_jumbo | passed | 0 | 0.85 | 13 | 6 | 788 / 783 | 6 |
| deny_then_inside | passed | 0 | 0.56 | 14 | 12 | 797 / 758 | 4 |
| long_fin_other_direction | passed | 0 | 0.55 | 25 | 25 | 793 / 746 | 4 |
| release_order | passed | 0 | 1.87 | 606 | 606 | 1,421 / 459 | 16 |
| disable_fin_hold | passed | 0 | 0.45 | 32 | 31 | 1,609 / 1,112 | 4 |
| move_same_position | passed | 0 | 3.83 | 846 | 846 | 992 / 773 | 45 |
| delete_races_move | FAILED | 1 | 5.36 | 655 | 641 | 791 / 783 | 64 |
| shared_fingerprint | known miss | 87 | 2.04 | 181 | 106 | 2,094 / 1,179 | 17 |
| rxc_stop_partner | passed | 0 | 0.65 | 15 | 14 | 753 / 629 | 6 |
| rx_fifo_stale | passed | 0 | 0.58 | 24 | 22 | 729 / 315 | 6 |
| reset_lane | passed | 0 | 1.33 | 692 | 678 | 1,658 / 942 | 11 |
| reset_rx | passed | 0 | 10.12 | 6,976 | 5,908 | 1,303 / 794 | 116 |
| reset_sram | known miss | 49 | 2.40 | 1,152 | 400 | 4,570 / 860 | 57 |
| reset_core | passed | 0 | 4.62 | 88 | 88 | 1,353 / 876 | 38 |
| reset_tx | passed | 0 | 4.62 | 88 | 88 | 1,353 / 876 | 37 |
| reset_spi | passed | 0 | 2.54 | 48 | 40 | 876 / 349 | 20 |
| aging | passed | 0 | 4.05 | 70 | 56 | 909 / 810 | 29 |
| export_loss | passed | 0 | 4.01 | 12,780 | 12,430 | 1,367 / 1,180 | 53 |
| new_flow_flood | passed | 0 | 2.76 | 16,016 | 14,080 | 1,839 / 1,343 | 35 |
| insert_rate | passed | 0 | 6.92 | 64,016 | 64,016 | 1,933 / 1,114 | 438 |
| classifier_rules | passed | 0 | 2.66 | 56 | 26 | 831 / 787 | 19 |
| cx_lookup_move | passed | 0 | 6.53 | 1,714 | 1,714 | 1,101 / 777 | 90 |
| cx_age_races_move | FAILED | 1 | 25.48 | 816 | 807 | 791 / 782 | 202 |
| cx_epoch_hold | passed | 0 | 1.66 | 28 | 24 | 795 / 785 | 13 |
| cx_rst_waits_age | FAILED | 6 | 16.04 | 49 | 45 | 790 / 782 | 110 |
| cx_lane_order | passed | 0 | 1.43 | 66 | 66 | 1,050 / 806 | 13 |
| cx_retry_old_image | known miss | 42 | 4.50 | 132 | 109 | 2,075 / 1,105 | 31 |
| cx_move_fp_order | passed | 0 | 4.07 | 876 | 876 | 942 / 768 | 39 |
| cx_insert_visible | passed | 0 | 1.48 | 504 | 504 | none established | 11 |
| cx_read_behind_write | FAILED | 6 | 3.79 | 1,744 | 1,743 | 1,290 / 1,043 | 50 |

The summary line was `27 passed, 8 failed` with 4 known misses of 39 cases.
Before the changes the same target gave `25 passed, 9 failed` with 4 known
misses of 38 cases in 5 min 32 s, and the drift-corner run, which had not been
reached, passed on its own at 1.34 ms (worst 1,577 ns) because the backlog had
not yet grown.
Latency is clipped at zero for a cut-through frame that starts before its last
byte arrives, which is why the mean of the mixed-size cases is low.

The four known misses (stalls, shared_fingerprint, cx_retry_old_image and
reset_sram) fail at full length too, with the failures their entries describe.

## What failed and why

| Case or run | Before | After | Cause |
|---|---|---|---|
| line rate, RXC +100 ppm, tx_clk -100 ppm, core_clk nominal | 69,810 latency failures, worst 2,941 ns, 1 lost a port | run with the reference slow instead: passed, worst 1,976 ns, 2 or 3 lost a port | the lane counts its wire backlog at 5 bytes per 3 core cycles because tx_clk and core_clk come from PLL A, so a tx_clk slower than core_clk alone is a corner the board cannot have and the count falls behind the wire by 100 ppm |
| mixed | drain timed out at 1,500 µs with frames still queued, then 14 counter failures | passed | 400 rounds of frames up to 1,518 bytes keep each port busy for about 2.6 ms, so the drain now allows 6 ms with `--full` |
| runts | 13 `tb_duplicate_frame` among 262 failures | 249 failures, none of them duplicates | two runts of one flow cut to the same length before their id are alike, and a runt never leaves the chip, so runts are left out of that check |

Six cases fail at full length for reasons that were not traced:

- bad_fcs, rx_er, runts and giants send every port back to back with a new
  flow every fourth round. Established frames are dropped at the latency limit
  (DROP_LATENCY 1 to 4 a port), which is the overload that the stalls entry
  describes, and they are not judged as overload. The chip also gives
  V_DROP_CAP to new flows that the model releases (DROP_CAP 10 on each inside
  port in runts, 1 on ports 2 and 6 in bad_fcs), and INSERTS ends at 101 against
  the model's 141 in runts. That looks like pending-flow entries or
  unestablished counts kept after frames that end bad, and it needs a look at
  the engine. A good frame also left with TX_ER twice in runts.
- delete_races_move ends with MOVES 0 against the model's 4, and
  cx_age_races_move with MOVES 3 against 0, at offsets that only the full
  length uses.
- cx_rst_waits_age exports six TCP flows twice (`export_record` at 15.0 ms).
- cx_read_behind_write never sends frame 1,727 (port 6, V_FWD_HIT). It is
  counted in DROP_LATENCY.

## Not run or not checked

Only seed 1 was run. The SRAM load was measured with a nearly empty table, so
no insert needed a move. The budget at 95 % load comes from the bit-exact
model. The insert rate is the rate that was offered, and the most the chip can
insert was not sought. Released frames are held only to HOLD_LIMIT, so the
2 µs bound is checked on established frames alone.

## Rerun on commit 8a2fdf9

After the match stage restructure, the verdict hold behind a running release
walk and the corrected expectations of eight cases, `make tb-full` was run
again with seed 1 on a clean worktree of commit 8a2fdf9. It took 30 min 30 s.
The case list gave 36 passed and the three listed known misses (stalls,
shared_fingerprint, cx_retry_old_image), and all three line-rate runs passed
with the figures of the table above, frame for frame:

```
line_rate_short: total out 11.904104 Mpps (floor 11.901206)
line_rate_short: SRAM 52.0 % busy, 69.4 M of 133.3 M cycles/s (468115 reads, 119521 writes, 108909 turnarounds)
case line_rate_short passed: ... worst latency 1975 ns, mean 1275 ns over 120023 frames
case insert_rate passed: ... worst latency 1933 ns, mean 1115 ns over 60808 frames
known misses: 3 of 39 cases
36 passed, 0 failed
```

The eight cases that failed in the first run (bad_fcs, rx_er, runts, giants,
delete_races_move, cx_age_races_move, cx_rst_waits_age, cx_read_behind_write)
pass at full length. Only seed 1 was run.

## Rerun on commit 3f885bc

After the match stage, engine side unit and lane restructures that brought
the image onto the device (runs/full-synthesis-attempts.md), `make tb-full`
ran again with seed 1 on a clean worktree of commit 3f885bc, whose RTL is
that of the placed and routed commit 81f5912. It took 23 min 19 s, sharing
the machine with the four place and route seeds. The case list gave 36
passed and the same three listed known misses, and the three line-rate runs
passed:

```
line_rate_short: total out 11.904104 Mpps (floor 11.901206)
line_rate_short: SRAM 52.0 % busy, 69.4 M of 133.3 M cycles/s (468115 reads, 119521 writes, 108909 turnarounds)
case line_rate_short passed: ... worst latency 1975 ns, mean 1275 ns over 120023 frames
insert_rate: 3167 inserts and 0 moves in 5585.4 us, 567014 inserts/s
known misses: 3 of 39 cases
36 passed, 0 failed
tx_clk +100 ppm:     total out 11.904279 Mpps, worst latency 1666 ns
reference -100 ppm:  total out 11.903198 Mpps, worst latency 1976 ns, SRAM 47.4 % busy
```

The figures of the main line-rate run and of insert_rate are the same as on
commit 8a2fdf9, frame for frame. Only seed 1 was run.

# Fixed latency path and the idle wire

LATENCY_LIMIT (126 cycles) left 24 cycles of the 2 µs for the path outside the
wait. The age that the lane compares with it is the time since the end stamp
plus the transmit backlog, and the backlog holds the take, the store buffer
read and the preamble of a frame only while that frame is queued behind
another. On an idle wire none of them was counted, and a frame kept just
inside its limit left 28.7 to 32.3 cycles after it. At the default such a
frame left up to 2,106 ns after its last byte.

## Measurement

The lane path testbench (tb/unit/lane/tb_lane_path.sv) runs rx_path,
lane_core and tx_path with a stub engine at 125, 75 and 125 MHz, with a phase
for each clock drawn from the seed, in three corners: nominal (0), receive
clock 100 ppm fast with core_clk and tx_clk 100 ppm slow (1), and the reverse
(2). It times each frame from its last FCS nibble on RXD to its first
destination nibble on TXD, and lowers LATENCY_LIMIT a cycle at a time until
the frame is dropped: a lone 64-byte frame with its verdict before the end
status or up to seven cycles after it, a 64-byte frame behind a 300-byte frame
that holds the wire, and bursts of eight frames back to back. At the default
the verdict moves later until the frame is dropped.

Seed 1, corner 0, on the tree of commit 5d9b6c7, before the fix:

```
  verdict 2 cycles after the end: lowest limit kept 13, 583.0 ns, 30.73 cycles over it
    steps in core cycles: 4.05 receive MAC, 5.91 receive FIFO, 2.00 to the end stamp, 4.00 to the take beyond the limit, 4.00 to the transmit FIFO, 3.57 through it, 2.40 to the preamble, 4.80 preamble
  behind a 300-byte frame: lowest limit kept 169, 2559.0 ns, 22.91 cycles over it
  default limit: limit 126, kept up to a verdict 116 cycles after the end, worst 2079.0 ns
```

A frame on an idle wire passed its limit by about ten cycles more than one
queued behind another frame. The difference is the take and the store buffer
read, 6 cycles from the decision to the count of the first word, and the
preamble, 4.8 cycles, which the count adds for the next frame with each
status word.

The top-level testbench was probed once, before the fix, with a case that was
not kept: one UDP flow a pair, a lone 64-byte frame on each port with
LATENCY_LIMIT lowered a cycle at a time, seeds 1 to 3, on the tree of main
2a8f72b. The bench counts from the RXC edge of the last byte's first nibble to
6 ns after the first destination nibble, about 0.6 cycles more than the
testbench above. Only the first sweep of each port was usable, because the
bench counts the dropped frame as lost and takes later frames of its flow as
out of order.

| Engine | Sweeps | Lowest limit kept | Cycles over it |
|---|---|---|---|
| one-cycle | 24 | 24 to 27 | 29.7 to 32.7 |
| pipelined | 24 | 29 to 33 | 28.6 to 32.3 |

## A lower default

The first mend left the RTL alone and set the default to 150 − 34 = 116, the
34 covering the worst idle-wire figure of 33.1 cycles. The lane path
testbench then passed on 48 runs, but `make tb-smoke ENGINE=pipelined` failed
preload_95 (seed 1): frames 4310 and 4886 of port 5 were dropped at the limit,
although at 126 they had left 1,848 and 1,852 ns after their last byte. They
were queued behind other frames, where the path outside the limit is about 22
cycles, so 116 dropped them ten cycles before they could miss 2 µs. That
mend was not kept.

## Fix

desc_ring counts a backlog under 11 cycles as 11 (IDLE_WAIT) in both age
compares, so a frame taken onto an idle wire is judged at the wire like one
queued behind another. The default stays 126, and the specification's Latency
section gives the measured steps and the fixed path of 24 cycles.

| Lane path testbench, 48 runs (seeds 1 to 16, three corners) | 5d9b6c7 | 516b77f |
|---|---|---|
| runs passed | 0 | 48 |
| kept frame past max(limit, 9), worst of a run | 31.1 to 33.1 | 22.4 to 23.2 |
| lone frame, verdict after the end, past its lowest kept limit | 28.7 to 32.2 | 18.0 to 21.0 |
| behind a 300-byte frame, past its lowest kept limit | 21.4 to 23.1 | 21.0 to 23.1 |
| frame kept at the default, worst | 2,074.6 to 2,105.5 ns | 1,916.0 to 1,946.7 ns |

latency_limit_step, the top-level case that lowers LATENCY_LIMIT under a
lone frame, now passes on both engines with seeds 1 to 3: the just-kept frame
leaves at most limit + 19.2, 20.5 and 20.7 cycles with the one-cycle engine
and + 18.0, 20.7 and 20.9 with the pipelined one.

```
latency_limit_step: just kept at LATENCY_LIMIT 37, dropped at 36 (DROP_LATENCY +1), at most limit + 19.2 cycles
case latency_limit_step passed: 2736841 checks, 0 failed, 93 frames in, 92 forwarded, worst latency 780 ns, mean 767 ns over 91 frames, SRAM 368 reads 97 writes in 364635 cycles, 2735.9 us in 11.5 s
```

The lane unit test's limit below one frame time went from 16 to 27 cycles,
since at 16 the idle wait alone dropped every frame of its burst.

| Check on 326c5da, after the merge with main ebf8c01 | Result |
|---|---|
| make lint, mac-test, model-test, mgmt-test | passed |
| make lane-test | the three lane path runs and tb_lane_parser pass; tb_lane_core fails only its key-before-FCS test, which tests/known_checks.txt lists |
| make tb-smoke | 45 of 52 passed, 7 listed misses, latency_limit_step among the passes |
| make tb-smoke ENGINE=pipelined | 47 of 52 passed, 5 listed misses, latency_limit_step among the passes |
| make icarus-xcheck icarus-xcheck-negative | passed, 10,186,032 samples with no unknown control output; the open TX_CTL copy fails |

On the earlier merge e339b82, before main listed the key-before-FCS test,
lane-test passed, tb-smoke passed 44 of 50 cases with 6 listed misses, the
pipelined run 47 of 50 with 3, and icarus-xcheck passed.

The lane_core netlist of `make build/lane/ooc/lane_core.json` grew from 2,000
to 2,013 LUT4 and 231 to 236 CCU2C. scripts/logic_levels.py gives 4 levels
into age_base, 3 before, against a deepest path of 8 (9 before, from the
egress sweep into its state). `make lane-ooc LANE_SEEDS="1 2"` at 100 MHz:

| lane_core alone | seed 1 | seed 2 |
|---|---|---|
| before (RTL of 5d9b6c7) | 111.71 MHz | 112.01 MHz |
| after (RTL of 11f0173) | 106.75 MHz | 111.06 MHz |

Seed 1 now ends on the age_base register, through the new floor and the two
carry chains of the age base. `python3 tb/unit/lane/plant.py` caught all three
planted faults of the idle wait: the backlog ignored (backlog_not_aged, tight
latency in tb_lane_core), the idle wait removed (idle_wire_not_aged) and the
age counted five cycles late (age_counted_late), both in the lane path
testbench.

## Not done or not checked

No step of the path was shortened. The egress output queue, the registered
lateness flag, the MAC's wait for a second word before its preamble and the
empty flag of both FIFO crossings each cost a cycle or part of one. A 64-byte
frame whose verdict comes before its end is taken at its 64th byte before its
age is compared, so below a limit of 9 cycles it leaves up to 33 cycles after
its last byte. The ring gives its event port to verdicts and receive events
ahead of the egress, and no bound was derived for a take that waits there.
The hold age counts the idle wait as well, so a held frame on an idle wire is
dropped 11 cycles sooner. The full-length top-level runs were not rerun.

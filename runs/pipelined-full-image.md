# Full-size image with the pipelined engine, first attempt

`make -j2 ENGINE=pipelined BUILD=build/pipelined build/pipelined/pnr/seed1/report.json
build/pipelined/pnr/seed2/report.json` placed the chip with flow_engine_pipe in
place of flow_engine, on the RTL of pipe-int commit a38c71b (the units as
integrated at about 00:40, before the timing work on the match loop and the
new-flow unit), with the committed LPF and the static placer. It ran beside
unit runs on the shared machine.

Synthesis gave 59,443 LUT4, 4,395 CCU2C, 1,586 DPR16X4, 42,657 FF and 168 EBR,
against 51,829 LUT4, 3,915 CCU2C, 2,050 DPR16X4, 34,570 FF and 154 EBR with the
one-cycle engine (commit 69fe3ca). Packed, the image takes 81,472 of 83,640
logic cells (97 %) and 168 of 208 EBR.

The pipelined engine's units, counted from the synthesized netlist by
instance (LUT4 equivalents, CCU2C counted twice):

| Unit | LUT4 | FF | EBR |
|---|---|---|---|
| match loop | 14,168 | 7,884 | 4 |
| new-flow unit | 8,582 | 5,225 | 5 |
| record path | 4,997 | 1,245 | 0 |
| counters and walks | 2,152 | 336 | 0 |
| front | 1,842 | 1,563 | 5 |
| SRAM queues | 832 | 901 | 5 |
| kept units (hash, filter, classifier requests, path search, verdicts, link heads) | 2,708 | 4,032 | 69 |
| engine total | 35,536 | 21,477 | 88 |

The design estimated 17,600 LUT4 and 16,950 FF with 88 EBR. The EBR count
matches, and the logic is twice the estimate, mostly in the match loop
(14,168 against 6,400) and the new-flow unit.

Placement finished on both seeds. nextpnr's estimate after placement, before
routing, gave core_clk 36.60 and 44.89 MHz, sram_clk_int 117.48 and 119.47 MHz,
tx_clk 161.11 and 140.77 MHz and the receive clocks above 132 MHz. These are
placement estimates, not routed figures. Routing did not converge at 97 % of
the logic cells. After about two and a half hours of routing on a loaded
machine seed 1 still had 97,742 and seed 2 115,368 overused wires, and both
were stopped. No routed figure, hold check, crossing report or bitstream
exists for this image.

The image must shrink before it can be routed. The design's rule that only
searched fields stay in flip-flops is the lever, chiefly in the match loop,
whose 32:1 reads of the in-flight table for the record path and per-candidate
searches take about 4,000 LUT4, and in the new-flow unit.

## Second attempt, after the size work

`make -j2 ENGINE=pipelined BUILD=build/pipelined build/pipelined/pnr/seed1/report.json
build/pipelined/pnr/seed2/report.json` ran on commit ae33d1f, a trial merge of
d59ced9 (main with two undecided lookups per lane) with the match loop of
cb1a112, the new-flow unit of d7a5435, the lane egress of 65e248c and the
top-level testbench of 4d29c64. Its engine is the one that `make
ooc-flow_engine_pipe` timed at 81.37 and 78.63 MHz with 26,993 LUT4 on the
same trial merge.

| | First attempt (a38c71b) | Second attempt (ae33d1f) | One-cycle engine (69fe3ca) |
|---|---|---|---|
| LUT4 | 59,443 | 52,552 | 51,829 |
| CCU2C | 4,395 | 4,310 | 3,915 |
| DPR16X4 | 1,586 | 1,468 | 2,050 |
| FF | 42,657 | 40,704 | 34,570 |
| EBR | 168 | 168 | 154 |
| logic cells packed | 81,472 (97 %) | 73,707 (88 %) | 75,274 (90 %) |
| core_clk after placement, seeds 1 / 2 | 36.60 / 44.89 MHz | 47.24 / 51.45 MHz | routed 11.46 to 11.77 |

After placement nextpnr estimated sram_clk_int 116.51 and 142.53 MHz, tx_clk
139.18 and 149.75 MHz, and the receive clocks 125.45 MHz and above on seed 1
and 108.18 MHz at lowest (rgmii_rxc[4]) on seed 2. These are placement
estimates. Routing with router1 did not converge:

| Seed | Overused wires after routing for (minutes) |
|---|---|
| 1 | 273,331 (25), 150,279 (43), 112,611 (65), 88,548 (101), 62,358 (119), 62,786 (152) |
| 2 | 257,853 (3), 201,879 (10), 162,350 (25), 126,986 (45), 102,455 (82), 81,673 (154) |

Both seeds were stopped after about 2 h 35 min of routing, with seed 1 no
longer improving. No routed figure, hold check, crossing report, placement
picture or bitstream exists for this image.

The image is now smaller than the one-cycle image, which routed in 30 to 60
minutes at 90 %, so fill alone does not explain the congestion. Where the
overused wires lie was not examined, because nextpnr reports no congestion map
and the run wrote no placed netlist. A likely cause is that the pipelined
engine's units exchange wide buses every cycle (118-bit keys, 144-bit
records, every context's bucket compare against each port B write, the
in-flight search per candidate). The next run should write the placement
(--write after placement) so that the congested region can be drawn. The
core_clk estimate of about 50 MHz fits an engine that reaches about 80 MHz
alone, since the image takes back about a third.

## Third attempt, placement and wire demand

`make ENGINE=pipelined BUILD=build/pipelined synth` on main ecf2cf1 (the RTL of the
one-cycle image d30c53f, with the pipelined engine in its place) gave 54,960 LUT4,
4,332 CCU2C, 1,476 DPR16X4, 42,220 FF and 171 EBR (69,528 LUT equivalents). Seeds 1
and 2 were placed with the static placer without routing and then routed from the
placed netlist, seed 1 with router1 and seed 2 with router2.

| | Seed 1 | Seed 2 |
|---|---|---|
| TRELLIS_COMB | 76,219 of 83,640 (91 %) | same |
| core_clk after placement | 54.99 MHz | 51.07 MHz |
| sram_clk_int after placement | 125.88 MHz | |
| lowest receive clock after placement | 119.57 MHz (rgmii_rxc[3]) | |
| routing | router1, 173,432 of 335,172 arcs left after 17.5 min, stopped | router2, overused wires 113,809, 74,220, 54,068, 43,689 in the first four iterations, 36,427 at the seventh, then rising to 44,550 at the twelfth (33 min), stopped |

The wire demand of the placement (scripts/congestion_map.py, a RUDY estimate) and
router2's congestion map agree. The overused wires lie in the engine's region, from
about X 54 to 84 and Y 12 to 54, and router2 charges them to these units:

```
engine.match                            12222
engine.new_flow                          8637
engine.front                             5632
engine.hash                              4145
lane[4].core                             3769
engine.places                            2576
engine.record                            2346
```

By the placement, the new-flow unit and the match loop have the longest wiring of any
unit (half-perimeter sums of 109,228 and 105,683 tiles against 26,478 to 36,234 for a
lane core). They hold 18,746 and 17,452 placed cells, and the new-flow unit lies at the
bottom centre (Y 50 to 90), away from the match loop at the top left (X 8 to 64, Y 5
to 37), with the event queue and the attachment reads between them. The hottest
windows of the demand map run along the upper filter EBR row (Y 18 to 29, X 48 to
89), where the front, the match loop, the record path and the export FIFO meet.

Neither router can resolve demand concentrated in one region by more iterations, and
the choice of router does not change it. The two largest units must shrink, chiefly
by moving fields that are read at one index out of flip-flops as the design requires,
before the image can route. nextpnr keeps its settings, the router among them, in
the netlist it writes, so the first router2 run from the placed netlist ran router1
until that setting was changed in the file.

`make congestion-map` repeats the placement of the first seed and the map.

### What a routable image looks like

The same map of the one-cycle image (`make ENGINE=onecycle BUILD=build/onecycle
congestion-map` on main fe7152d, 118,443 placed cells), which routes in about an hour
at 95 % of the logic cells, peaks at 124.35 in its hottest window against a mean of
61.92 a tile. The pipelined images peak at 151 to 175 against means of 63 to 69:

| Image (seed 1, static placer) | Mean demand | Hottest window | Where |
|---|---|---|---|
| one-cycle engine, main fe7152d | 61.92 | 124.35 | X 66-71, Y 42-47, path search and protocol tables |
| pipelined engine, main ecf2cf1 | 67.21 | 151.32 | X 60-65, Y 18-23, export FIFO, match loop, front |
| pipelined engine, trial merge of the timing branches (8620e6f), 74,517 cells (89 %) | 63.33 | 174.76 | X 60-65, Y 42-47, front, hash, classifier rules |
| the same with the filter blocks fixed in rows 22 and 46 | 69.01 | 164.19 | X 90-95, Y 66-71, classifier rules, lane 7, hash |

The trial merge took 1,750 LUT equivalents and 1,370 flip-flops out of the
synthesized image and shortened the new-flow unit's and the match loop's wiring from
109,228 and 105,683 to 87,872 and 86,745 tiles, but its hottest windows moved to the
lower upper EBR row (Y 42 to 47), where the front's port A, the hash tables and the
classifier rules share the row, and grew hotter. The static placer spreads the 48
filter blocks over all four EBR rows (16, 8, 17 and 7 blocks on the trial merge), so
`make congestion-map-filter-blocks` fixed them in the centre of rows 22 and 46 as the
floorplan document draws them (flow/filter_blocks.py). That raised the mean demand
and the front's wiring (38,898 to 50,686 tiles) and moved the hot region down and to
the right without cooling it, so make full does not use it. By this measure the
pipelined image needs its engine wiring cut by about a fifth before it can route.

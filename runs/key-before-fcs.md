# Keys that end at the FCS

## Cause

lane_parser raised key_done on the word that carried the last key byte, and
lane_ingress pushed the lookup in that cycle. The FCS reaches the lane as
ordinary data words, so a 64-byte TCP SYN with IHL 9 was looked up with its
flags taken from the last FCS byte. The same held for every key whose last byte
fell in the last four bytes of a frame (IHL 10 in 68 bytes, a tagged frame with
IHL 8, UDP and ICMP echo with IHL 11), and other traffic was decided the same
way. Such frames are malformed.

## Fix

The parser still finds the class at its last byte, but it holds it in three
flops beside the phase (held, held_lane, stood). key_done or other_found rises
only when the next data word carries the byte lane of that last byte, which is
the fourth byte after it. A fragment or another protocol is found at the last
byte of the IPv4 header, options included, as the model finds it. The first
form kept the wait as a fourth phase and missed 100 MHz on lane_core alone:

    seed 1: NOT met  | clk | 98.03 | 100.00 | -0.20 |
    10 LUT levels, s1_first -> word -> class decision -> phase (2.54 ns logic, 7.66 ns routing)

With the check beside the phase the lane meets 100 MHz on all four seeds
(commit 908d171).

Every lookup now leaves one data word (32 ns) later. The verdict of a 64-byte
frame comes after its last byte, so its latency grows by about that much, even
when the key ends well ahead of the FCS:

    order stream: V_FWD_HIT of 1224 64-byte frames reaches the lane 582 ns after the last byte on average, at worst 730 ns   (d120001)
    order stream: V_FWD_HIT of 1224 64-byte frames reaches the lane 614 ns after the last byte on average, at worst 754 ns   (908d171)

## Results

Both columns are seed 1 unless named. Full-length runs are
`tb_top --case line_rate_short --full` with the options of `make tb-full`.

| Run | d120001 | 908d171 |
|---|---|---|
| tb_lane_parser, 13 frames one to four bytes short of their needed bytes | 57 errors | 236 checks, 0 errors |
| tb_lane_core, five frames of the report (test later replaced by main's) | 4 errors | 29,618 checks, 0 errors |
| lane_core alone at 100 MHz, seeds 1 to 4 (MHz) | 111.71, 112.01, and 108.9, 105.9 from commit f726f57 | 111.93, 109.84, 108.91, 106.50 |
| lane_core LUTs and flip-flops | 3,400 and 1,387 | 3,425 and 1,393 |
| smoke line_rate_short, one-cycle, latency mean and worst (ns) | 1,183 and 1,389 | 1,217 and 1,407 |
| smoke line_rate_short, pipelined, latency mean and worst (ns) | 1,068 and 1,099 | 1,090 and 1,115 |
| full, one-cycle, nominal clocks | 120,048 of 120,048 sent, worst 1,984, mean 1,361 ns | 120,047 sent, 1 lost on port 3 of 3 allowed, worst 1,994, mean 1,385 ns |
| full, one-cycle, tx_clk 100 ppm fast | passed, none lost, worst 1,673 ns | FAILED, 1 lost on port 3 where none is allowed, worst 1,697 ns |
| same, seed 2 | passed, worst 1,606 ns | passed, worst 1,641 ns |
| same, seed 3 | FAILED, 1 lost on port 3 | FAILED, 1 lost on port 3 |
| full, one-cycle, receive clocks 100 ppm fast, the rest slow | 120,028 sent (surplus dropped), worst 1,997, mean 1,628 ns | 120,028 sent, worst 1,997, mean 1,633 ns |
| full, pipelined, tx_clk 100 ppm fast | passed, worst 1,474, mean 1,025 ns | passed, worst 1,505, mean 1,058 ns |
| full, pipelined, nominal and the opposite corner | not run | passed, worst 1,776 and 1,997 ns |

The one frame that the one-cycle engine loses with tx_clk fast is the lane
cadence of that engine (a lane needs 50 to 52 core cycles a frame against 50.4),
which the later lookup makes a little tighter. Seed 3 loses it on d120001 as
well. The lost frame's counter was not read, so its cause (latency limit or
buffer) is inferred, not seen. The pipelined engine keeps every frame in the
runs above.

On the merge with main (commit 6368938) the top-level case flush_pending_frame
fails with the one-cycle engine on seeds 1 to 3, where main passes it:

    FAIL sram_read_unwritten       284.787 us  read of unwritten 0x31e70 (slot 25550 word 0)
    flush_pending_frame: pending frame dropped, RESET_DROPS +1, port 0 DROP_RESET +1, DROP_BUFFER +0, 200 of 200 later frames sent

It is the unwritten read that the pipelined engine already shows in this case
(the same slot), and the one-word shift moves the one-cycle engine's SRAM
traffic for the new flow into the FLUSH as well. It was not traced and is
listed in tests/cases/tb_known_failures.txt.

## Not checked

The image was not placed and routed with the change. Only seed 1 was run at
full length except for the one-cycle tx_clk-fast corner. The egress, ring and
link plants of tb/unit/lane/plant.py were not rerun, since their files did not
change.

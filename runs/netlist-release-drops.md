# cx_insert_visible on the netlist

## Cause

`make netlist-smoke` on commit d30c53f passed 16 of 17 cases. cx_insert_visible
failed on seed 1 with six 64-byte frames not sent and counted in DROP_LATENCY,
while `make tb-smoke` passes the case on the RTL of the same commit:

    FAIL latency_drop_release     1310.117 us  this build cannot see the egress decisions, so no latency drop can be timed
    FAIL latency_drop_release     1310.117 us  frame 7 (port 2, 64 bytes) was not sent, and the egress of its lane never dropped it at the latency limit
    FAIL counter                  1310.117 us  port 2 DROP_LATENCY is 2, expected 0 to 0
    case cx_insert_visible FAILED: 1348513 checks, 11 failed, 126 frames in, 120 forwarded, ... SRAM 420 reads 123 writes in 179534 cycles

The netlist does not differ from the RTL in this case. Both harnesses were
built once more with a temporary trace, which is not committed, that wrote every
SRAM access (time, read or write, word address), the time of every frame's last
byte in, the start and end of every frame out, the nonzero port counters and,
in the RTL build, every latency drop seen at the egress. The netlist and RTL
traces agree line for line (801 lines, times to the picosecond), and the RTL
trace has six more lines, the drops:

    D 236786667 235213333 2      (drop time and 64th-byte stamp in ps, lane)
    D 236826667 235520000 3
    D 255240000 253626667 2
    D 255240000 253920000 3
    D 273600000 272026667 6
    D 273640000 272333333 7

The RTL drops the same frames (7, 8, 49, 50, 91 and 92) with the same
counts (DROP_LATENCY 2, 2, 1 and 1 on ports 2, 3, 6 and 7). Each drop falls
while a released frame of its flow holds the partner port's wire. The
specification allows this, and the case has allowed it since commit 7f7e158,
which came after the last full netlist run on aeeb818. From then on the
case calls `set_release_drops(true)`, and `Scoreboard::finish` fails
`latency_drop_release` in every build that cannot see the egress, with or
without a drop, so the case could no longer pass on any netlist.
A register without reset, a synthesis difference or a race in the harness
would have shown as a difference in the traces, and none did for this case
and seed. Other cases and seeds were not traced.

## Fix

The RTL build writes the drops it sees in each case that allows them
(`--drops-to DIR`), headed by the case, seed and run length. `netlist-smoke`
runs the netlist's cases on the RTL first, and the netlist build gives each
recorded drop to the scoreboard at the core_clk edge where the RTL saw it
(`--drops-from DIR`). The frame, the released frame on the wire and the
counters are still judged from the netlist's own pins. Only the moment of
the drop is taken from the RTL, so a netlist that dropped the same frames a
few cycles apart would not be caught.

## Results

cx_insert_visible, seed 1, on the netlist of commit d30c53f. The netlist
harness of the fix was relinked from a copy of that build's Verilator objects
with the harness sources of commit a8e9361. The netlist was not synthesized
again.

| Run | Result |
|---|---|
| netlist, before the fix | failed, 11 of 1,348,513 checks |
| RTL, commit a8e9361 | passed, 1,348,530 checks |
| netlist with the RTL record | passed, 1,348,530 checks |
| netlist, record with the last drop left out | failed, frame 92 not dropped, port 7 DROP_LATENCY |
| netlist, record with the last drop moved 3 us earlier | failed, no released frame held the wire of port 6 at 270.640 us |
| netlist, record for seed 2 | failed on the record's header, then as before the fix |

`make netlist-smoke NET_CASE_JOBS=2` on commit a8e9361, with `build/netlist`
holding the same netlist and relinked harness, took 21.5 min for the RTL
record run, the 17 netlist cases and the planted byte:

    known misses: 0 of 17 cases
    17 passed, 0 failed
    FAIL out_content               243.127 us  frame 2 (port 0, 64 bytes) out of port 1 differs from the frame sent at byte 30 (64 bytes out)
    netlist-smoke: planted error caught

Every case other than cx_insert_visible gave the same check count as in the
run before the fix. The target was not run from a clean build, so synthesis
and the Verilator build of the netlist are not covered by this run.

`make tb-smoke` on commit 0a8b31b, the fix merged with main, passed 55 of 56
cases with cadence_fin_partner_rst a listed miss, as on d30c53f, and
`make tb-ports` builds.

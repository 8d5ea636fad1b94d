# A FLUSH that executed stale SRAM commands

## Cause

The top-level case flush_pending_frame failed on both engines at the FLUSH,
with `sram_read_unwritten` on seed 1 and `sram_write_undriven` on seed 3.
Seed 2 failed as well, and its failure line was not kept. The engine did not issue either access. sram_ctrl reset the core_clk
half of its command FIFO in the cycle of the flush pulse, because
core_side_reset contained `flush`. The sram_clk half entered reset only once
the flush request had crossed, about 56 ns later. In that time the read half
saw the synchronized write pointer fall from its old value to zero, which no
longer matched its own read pointer, so it took the FIFO for non-empty and
issued the RAM entries behind the read pointer as commands. After four
commands since the last reset those entries had never been written, so their
slot and words came from the random initial contents. The slot (25550 or
28337) is the same on both engines for a given seed for that reason.

The access was traced with scratch `$display` lines in flow_engine and
sram_ctrl (control state, sram_flush, every command taken from the engine,
every issue and edge of sram_side_reset) and a print of every access in the
SRAM model, on commit ce28741 with the one-cycle engine, seed 1. The prints
were not committed. The engine's last SRAM command before the FLUSH was taken
at 241.227 us:

    284667000 sram_ctrl flush in
    284667000 engine control 3 -> 0 takeover 0
    284667000 engine sram_flush
    284680000 engine control 0 -> 1 takeover 0
    284701000 sram issue write 0 slot 25550 word 0
    284708000 sram issue write 0 slot 25550 word 2
    284711950 sram model read slot 25550 word 0
    284716000 sram issue write 0 slot 25550 word 3
    284723000 sram side reset 1
    284783000 sram side reset 0
    FAIL sram_read_unwritten       284.787 us  read of unwritten 0x31e70 (slot 25550 word 0)

With seed 3 the stale entry was a write (slot 28337, words 0, 1 and 3). Its
address reached the SRAM at 284.712 us and the side reset came before its
data, so the SRAM took the data phase at the first clock after the release
with DQ undriven (`sram_write_undriven` at 284.794 us). The pipelined engine
gave the same prints 413 ns later (flush at 285.080 us, phantom read of slot
25550 at 285.113 us). With seed 3 its phantom write was issued too, but the
side reset caught it in the I/O registers, so the case passed there.

The SRAM model judged correctly, and the case's setup played no part. The
FLUSH only gave the stale entries a window. The FIFO had to hold a write
pointer other than zero, and the read half had to reach the issue before its
own reset. The same prints on main f2cc692, before the FCS mend, show that
the one-cycle engine issued the phantom read there as well, and that only the
phase of sram_clk at the flush kept it off the pins:

    284587000 sram_ctrl flush in
    284626000 sram issue write 0 slot 25550 word 0
    284633000 sram issue write 0 slot 25550 word 2
    284641000 sram side reset 1

The side reset came 15 ns after the first issue there, against 22 ns on
ce28741, and caught the access in the I/O registers. The later lookup of the
FCS mend moved the whole case by 80 ns, which changed that phase.

## Fix

The core half of the command FIFO now enters reset only once the acknowledge
shows the sram_clk half held (flush_held, a flop set in FLUSH_REQUEST or
FLUSH_RELEASE while flush_ack_core is high). Until then it stays out of reset
with its pointers equal to the read half's, and core_side_reset blocks its
write enable and command_ready, so that it takes no command. The sram_clk
reset path is unchanged, since there the sram_clk half enters reset first.
The one sram_ctrl serves both engines (commit a49bf6f).

The sram_ctrl unit testbench now flushes with the command FIFO drained at
eight pointer values and fails on any issue until the next command. It watches
the issue, not the pins, because at its clock phase the side reset caught
every phantom access in the I/O registers before it left the chip. A plant
that adds `flush` back to the command FIFO's reset (sram-early-command-reset
in tb/unit/engine_units/plant.py) is caught.

## Results

| Run | ce28741 | a49bf6f and 49dd461 |
|---|---|---|
| flush_pending_frame, one-cycle, seed 1 | FAILED, sram_read_unwritten, 809 SRAM reads | passed, 808 SRAM reads |
| same, seed 2 | listed as failing, not rerun | passed |
| same, seed 3 | FAILED, 4 × sram_write_undriven | passed |
| flush_pending_frame, pipelined, seed 1 | FAILED, sram_read_unwritten, 809 SRAM reads | passed, 808 SRAM reads |
| same, seed 2 | FAILED | passed |
| same, seed 3 | passed (phantom write stopped in the I/O registers) | passed |
| make engine-units-sram | passed, no drained-flush check | without the mend 7 issues, FAIL; with it 0 issues, PASS |
| the 15 sram plants of engine-units-plant, two at a time | not run | 15 caught |

The ce28741 column of the case ran with the scratch prints built in. In
every run above the pending frame was dropped, RESET_DROPS and DROP_RESET
of port 0 rose by one and all 200 later frames were sent. flush_pending_frame
is removed from both known-failure lists.

On commit e088b18, the merge with main f3aa7e6, the case passed on seeds 1 to
3 with both engines, and these targets passed with two jobs:

| Target | Result |
|---|---|
| make lint, make lint-pipe | passed |
| make engine-units-test | passed |
| make engine-test | passed, with its one listed miss (flood-latency) |
| make tb-smoke TB_JOBS=2 TB_CASE_JOBS=2 | planted faults caught, 46 of 52 passed, the 6 others listed |
| make tb-smoke ENGINE=pipelined TB_JOBS=2 TB_CASE_JOBS=2 | planted faults caught, 50 of 52 passed, the 2 others listed |

## Not checked

The full-size image was not placed with the change, so the added gate on
command_ready has no routed figure. The Icarus four-state run and the plants
of the whole testbench were not run. A real write still in the command FIFO
at a FLUSH is executed until the sram_clk half enters reset, and can be cut
as by an sram_clk reset. The top-level bench marks a cut write unwritten only
during an sram_clk reset, not during a FLUSH, so such a write would fail
`sram_write_undriven` there. No case was seen to queue a write at the FLUSH.

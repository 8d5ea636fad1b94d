# Other traffic whose IPv4 options reach the FCS

Since the FCS rule, the lane parser marked a fragment or another IP protocol
at the word of the flags and protocol bytes (l3 + 2), but raised it as other
traffic only at the first layer-4 word, after the options, with its four-byte
check counted from there. A frame that ended before then was malformed. A
good 64-byte GRE frame with IHL 12, whose options end at byte 61, was counted
in RX_MALFORMED and never forwarded where OTHER_PERMIT allows it. The
bit-exact model had the same rule (bytes_needed of the whole header), so the
scoreboard agreed with the RTL.

Commit 4a49012 raises other_n with byte lane 3 of the l3 + 2 word, as for
the ethertype and version checks, and drops the not_keyed flag that carried
the decision to layer 4. The model decides these frames at IPv4 byte 10.

## Case

other_long_options sends four shapes, each on the inside and the outside port
of its own pair: GRE with IHL 12 and with IHL 15 (64 bytes), UDP with MF set
and IHL 15 (64 bytes), and TCP with fragment offset 1 and IHL 13 (68 bytes).
With OTHER_PERMIT clear every port must count DROP_OTHER +1 and RX_MALFORMED
+0, read over SPI by the case itself; with OTHER_PERMIT 0x03 every frame must
leave its partner port once, unchanged.

| Build | Result |
|---|---|
| parser and model of 7da29c0, both engines | fails: every port RX_MALFORMED +1, DROP_OTHER +0, TX_FRAMES +0 (other_counter 32, other_forward 9) |
| 4a49012, pipelined engine | passes, 8 frames in, 8 forwarded |
| 4a49012, ENGINE=onecycle | passes |
| make tb-smoke on merge ea7eb42 | 57 of 57 |

The lane parser's unit test expected the old lengths for a fragment with IHL
12 and for GRE (62 and 34 bytes) and now expects 24.

## Not covered

The case runs seed 1 only, one frame per port and phase. It has no tagged
variant (which moves the protocol byte a word later), no shape whose options
end just ahead of the FCS and no bad-FCS variant, and it checks 7 of the 19
lane counters with fixed figures.

#!/usr/bin/env python3
"""Writes the register map for the RTL, the testbench and the manual from one table."""
import argparse
import os

# access codes
#   RO   read-only
#   RW   read and write
#   WO   write-only, reads zero
#   W1C  write 1 to clear
#   SC   write 1 for a one-cycle pulse, reads zero
#   POP  read-only, a read advances the export FIFO

LANE_COUNTERS = [
    ("RX_FRAMES", "rx_frame", "frames received, good or bad"),
    ("RX_FCS_ERRORS", "rx_fcs", "frames with a bad FCS"),
    ("RX_ERRORS", "rx_err", "frames with RX_ER asserted"),
    ("RX_RUNTS", "rx_runt", "frames under 64 bytes"),
    ("RX_GIANTS", "rx_giant", "frames cut at 1,522 bytes"),
    ("RX_OVERRUNS", "rx_overrun", "frames cut by a full receive FIFO"),
    ("RX_MALFORMED", "rx_malformed", "frames that ended good before their key was complete"),
    ("TX_FRAMES", "tx_frame", "frames sent with a good status word"),
    ("TX_ABORTS", "tx_abort", "frames ended with TX_ER after a bad end"),
    ("DROP_DENY", "drop_deny", "frames dropped by a deny verdict"),
    ("DROP_CAP", "drop_cap", "frames dropped by the pending share or the unestablished cap"),
    ("DROP_LATENCY", "drop_latency", "established frames dropped at the latency limit"),
    ("DROP_HOLD", "drop_hold", "held frames dropped at the hold limit"),
    ("DROP_BUFFER", "drop_buffer", "frames dropped because the ring or store buffer was full"),
    ("DROP_RESET", "drop_reset", "frames dropped by an sram_clk reset takeover"),
    ("DROP_OTHER", "drop_other", "other traffic dropped by the zone default"),
    ("DROP_NOSTATE", "drop_nostate", "TCP frames of no flow that were not a plain SYN"),
    ("DROP_BAD", "drop_bad", "frames that ended bad before sending started"),
    ("RX_BYTES", "rx_bytes", "bytes of the frames counted in RX_FRAMES"),
    ("TX_BYTES", "tx_bytes", "bytes of the frames counted in TX_FRAMES"),
    ("TX_UNDERRUNS", "tx_underrun", "frames ended early with TX_ER because the transmit FIFO ran dry"),
]

# engine_events_t fields in order, with the register that counts each
ENGINE_COUNTERS = [
    ("LOOKUPS", "lookup", 0x00C4, "lookups"),
    ("HITS", "hit", 0x00C8, "lookups that found their record, a deny record met from the side that is not its opener included"),
    ("MISSES", "miss", 0x00CC, "lookups that found no record"),
    ("FALSE_POSITIVES", "false_positive", 0x00D0, "record reads whose key differed"),
    ("INSERTS", "insert", 0x00D4, "flows inserted"),
    ("INSERT_FAILS", "insert_fail", 0x00D8, "inserts that found no free slot"),
    ("MOVES", "move", 0x00DC, "entries moved to their alternate bucket"),
    ("AGE_DELETES", "delete_age", 0x00E0, "flows deleted by aging"),
    ("RST_DELETES", "delete_rst", 0x00E4, "flows deleted by a TCP RST"),
    ("RESET_DROPS", "reset_drop", 0x00E8, "lookups answered with a drop by an sram_clk reset takeover"),
    ("EXPORT_LOST", "export_lost", 0x0088, "export records lost to a full FIFO"),
    ("CAP_DROPS", "cap_drop", 0x00EC, "new flows refused by the pending share, a full pending or attachment table, or the unestablished cap"),
    ("PENDING_COLLIDE", "pending_collide", 0x00F0,
     "misses refused with V_DROP_CAP because a pending entry of another key had the same primary bucket and "
     "fingerprint, also counted in CAP_DROPS. The one-cycle engine (ENGINE=onecycle) searches its pending "
     "table by key, so it never counts one"),
]

IRQ_FIELDS = [
    ("LINK", 7, 0, "link_up of port n changed"),
    ("EXPORT", 8, 8, "export FIFO holds a record (level)"),
    ("INSERT_FAIL", 9, 9, "an insert failed"),
    ("SRAM_RESET", 10, 10, "an sram_clk reset began"),
    ("PHY", 12, 11, "PHY interrupt of side n asserted (level)"),
]

ID_VALUE = 0x4E474846     # "NGHF"
RELEASE = 1
TICK_DIV = 75_000_000     # one-second tick at 75 MHz
LATENCY_LIMIT = 126       # 150 cycles in 2 us, less 24 of fixed path
HOLD_LIMIT = 4_500        # 60 us, under the 65.5 us in which line rate fills the store buffer
PENDING_SHARE = 3         # 8 ports x 3 x 140 cycles of classifier wait fit inside HOLD_LIMIT
ZONE_PAIR_DEFAULT = 1 << (0 * 8 + 1)   # zone 0 to zone 1 only


def reg(name, addr, access, default, fields, text, group):
    return dict(name=name, addr=addr, access=access, default=default,
                fields=fields, text=text, group=group)


def global_registers():
    g = "Global"
    regs = [
        reg("ID", 0x0000, "RO", ID_VALUE, [("ID", 31, 0)], "Design identifier, ASCII NGHF.", g),
        reg("RELEASE", 0x0004, "RO", RELEASE, [("RELEASE", 7, 0), ("REVISION", 15, 8)],
            "Release of the image. Release 2 carries the VLAN ID in the flow key.", g),
        reg("CONTROL", 0x0008, "SC", 0, [("FLUSH", 0, 0)],
            "FLUSH clears the filter and refills the hash tables from HASH_SEED. Lookups wait until STATUS.FILTER_READY is set again.", g),
        reg("STATUS", 0x000C, "RO", None,
            [("PLL_A_LOCKED", 0, 0), ("PLL_B_LOCKED", 1, 1), ("FILTER_READY", 2, 2), ("SRAM_RESET", 3, 3)],
            "Lock of both PLLs, filter ready for lookups, sram_clk reset in progress.", g),
        reg("HASH_SEED_LO", 0x0010, "WO", None, [("SEED", 31, 0)],
            "Hash seed bits 31 to 0. Takes effect at the next filter clear.", g),
        reg("HASH_SEED_HI", 0x0014, "WO", None, [("SEED", 31, 0)],
            "Hash seed bits 63 to 32.", g),
        reg("TICK_DIV", 0x0018, "RW", TICK_DIV, [("DIV", 31, 0)],
            "Core cycles per aging tick. Values 0 and 1 give a tick every cycle.", g),
        reg("NOW", 0x001C, "RO", 0, [("NOW", 10, 0)], "Current aging tick, modulo 2048.", g),
        reg("IRQ_STATUS", 0x0020, "W1C", 0, IRQ_FIELDS,
            "Interrupt sources. Level sources are set again while their condition holds.", g),
        reg("IRQ_ENABLE", 0x0024, "RW", 0, IRQ_FIELDS,
            "mgmt_int_n is asserted while any enabled status bit is set.", g),
    ]
    t = "Flow policy"
    regs += [
        reg("TIMEOUT_UNEST", 0x0030, "RW", 30, [("TICKS", 10, 0)],
            "Timeout of unestablished flows (state NEW or a deny record).", t),
        reg("TIMEOUT_EST", 0x0034, "RW", 120, [("TICKS", 10, 0)],
            "Timeout of established UDP and ICMP flows.", t),
        reg("TIMEOUT_TCP", 0x0038, "RW", 1800, [("TICKS", 10, 0)],
            "Timeout of TCP flows in EST, FIN_OPENER or FIN_ANSWER.", t),
        reg("TIMEOUT_CLOSING", 0x003C, "RW", 10, [("TICKS", 10, 0)],
            "Timeout of TCP flows in CLOSING.", t),
        reg("UNEST_CAP", 0x0040, "RW", 4096, [("FLOWS", 15, 0)],
            "Unestablished flows allowed per opener port.", t),
        reg("PENDING_SHARE", 0x0044, "RW", PENDING_SHARE, [("ENTRIES", 7, 0)],
            "Pending new flows allowed per port. Above 3 a flood on every port can hold a new flow's frames "
            "past HOLD_LIMIT, above 8 a port can take entries that the other ports' shares count on, and at 64 "
            "one port can take the whole table.", t),
        reg("LATENCY_LIMIT", 0x0048, "RW", LATENCY_LIMIT, [("CYCLES", 15, 0)],
            "Core cycles an established frame may wait before it starts.", t),
        reg("HOLD_LIMIT", 0x004C, "RW", HOLD_LIMIT, [("CYCLES", 19, 0)],
            "Core cycles a held frame may wait before it starts. Above 4,900 a frame held to the limit at line "
            "rate can fill the store buffer behind it.", t),
        reg("ZONE_PAIR_PERMIT_LO", 0x0050, "RW", ZONE_PAIR_DEFAULT & 0xFFFFFFFF, [("PERMIT", 31, 0)],
            "Default action of zone pairs with in_zone 0 to 3, bit in_zone*8 + out_zone, 1 permits.", t),
        reg("ZONE_PAIR_PERMIT_HI", 0x0054, "RW", ZONE_PAIR_DEFAULT >> 32, [("PERMIT", 31, 0)],
            "Default action of zone pairs with in_zone 4 to 7, bit (in_zone-4)*8 + out_zone.", t),
        reg("OTHER_PERMIT", 0x0058, "RW", 0, [("PERMIT", 7, 0)],
            "Action for other traffic, bit per ingress zone, 1 forwards.", t),
    ]
    p = "PHY and flash"
    for n in range(2):
        side = "left" if n == 0 else "right"
        regs += [
            reg(f"MDIO{n}_COMMAND", 0x0060 + 8 * n, "RW", 0,
                [("REG", 4, 0), ("PHY", 9, 5), ("WRITE", 10, 10), ("BUSY", 31, 31)],
                f"A write starts a clause 22 frame on the {side} bus, ignored while BUSY. BUSY is read-only.", p),
            reg(f"MDIO{n}_DATA", 0x0064 + 8 * n, "RW", 0, [("DATA", 15, 0)],
                "Data for a write, result of a read once BUSY is clear.", p),
        ]
    regs += [
        reg("PHY_CONTROL", 0x0070, "RW", 0, [("RESET", 1, 0), ("INT", 5, 4)],
            "RESET asserts phy_reset_n of each side. INT (read-only) shows phy_int_n asserted.", p),
        reg("FLASH_CONTROL", 0x0074, "RW", 1, [("CS_N", 0, 0), ("SCK", 1, 1), ("D0", 2, 2), ("D1", 8, 8)],
            "Drives the configuration flash. SCK reaches CCLK through USRMCLK. D1 is read-only. D2 and D3 are held high.", p),
    ]
    e = "Flow export"
    regs += [
        reg("EXPORT_STATUS", 0x0080, "RO", 0, [("RECORDS", 7, 0), ("FULL", 16, 16)],
            "Complete records in the export FIFO, and FIFO full.", e),
        reg("EXPORT_DATA", 0x0084, "POP", 0, [("DATA", 31, 0)],
            "Five reads return one record. The fifth read removes it. Reads zero when empty.", e),
    ]
    s = "Flow table statistics"
    regs.append(reg("FLOWS_IN_USE", 0x00C0, "RO", 0, [("FLOWS", 16, 0)], "Occupied slots.", s))
    for name, field, addr, text in ENGINE_COUNTERS:
        group = e if name == "EXPORT_LOST" else s
        regs.append(reg(name, addr, "RO", 0, [("COUNT", 31, 0)], f"Count of {text}.", group))
    c = "Classifier"
    regs += [
        reg("CLASSIFIER_COMMIT", 0x0800, "SC", 0, [("COMMIT", 0, 0)],
            "Swaps the active rule copy between classifications.", c),
        reg("CLASSIFIER_STATUS", 0x0804, "RO", None, [("ACTIVE", 0, 0)],
            "Served by the classifier. ACTIVE is the copy in use.", c),
    ]
    regs.sort(key=lambda r: r["addr"])
    return regs


PORT_BASE = 0x0100
PORT_STRIDE = 0x0080
PORTS = 8


def port_registers():
    regs = [
        reg("PORT_CONTROL", 0x00, "RW", 0x01, [("ENABLE", 0, 0), ("ZONE", 6, 4)],
            "Port enable and zone. A disabled port holds its lane in reset. After reset the zone is the port side (n mod 2).", "Port"),
        reg("PORT_STATUS", 0x04, "RO", 0, [("LINK_UP", 0, 0), ("EPOCH", 5, 4)],
            "Link state and lane epoch.", "Port"),
    ]
    regs[0]["outside"] = 0x11
    for k, (name, field, text) in enumerate(LANE_COUNTERS):
        regs.append(reg(f"PORT_{name}", 0x08 + 4 * k, "RO", 0, [("COUNT", 31, 0)],
                        f"Count of {text}.", "Port"))
    return regs


RULE_BASE = 0x1000
RULE_STRIDE = 32
RULE_WORDS = 8
RULES = 512
HIT_BASE = 0x5000
HIT_END = HIT_BASE + 4 * RULES


def hexa(v, digits=4):
    return f"0x{v:0{digits}X}"


def check(regs, ports):
    seen = {}
    spans = [(r["addr"], r["name"]) for r in regs]
    for n in range(PORTS):
        spans += [(PORT_BASE + PORT_STRIDE * n + r["addr"], f"{r['name']}[{n}]") for r in ports]
    for a, name in spans:
        assert a % 4 == 0, name
        assert a not in seen, f"{name} overlaps {seen.get(a)}"
        assert not (RULE_BASE <= a < HIT_END), name
        seen[a] = name
    assert max(r["addr"] for r in ports) < PORT_STRIDE
    assert PORT_BASE + PORT_STRIDE * PORTS <= 0x0800


def field_width(f):
    return f[1] - f[2] + 1


def write_sv(path, regs, ports):
    out = ["// generated by scripts/regmap.py, edit the table there", "",
           "package ngh_regs_pkg;", ""]

    def emit(r, prefix=""):
        name = prefix + r["name"]
        out.append(f"  localparam logic [15:0] {name}_ADDR = 16'h{r['addr']:04X};")
        if r["default"] is not None:
            out.append(f"  localparam logic [31:0] {name}_DEFAULT = 32'h{r['default']:08X};")
        if r.get("outside") is not None:
            out.append(f"  localparam logic [31:0] {name}_OUTSIDE_DEFAULT = 32'h{r['outside']:08X};")
        for f in r["fields"]:
            if f[1:3] == (31, 0):
                continue
            out.append(f"  localparam int {name}_{f[0]}_LSB = {f[2]};")
            out.append(f"  localparam int {name}_{f[0]}_WIDTH = {field_width(f)};")

    for r in regs:
        emit(r)
    out += ["",
            "  // port block n at PORT_BASE + PORT_STRIDE*n, offsets below",
            f"  localparam logic [15:0] PORT_BASE = 16'h{PORT_BASE:04X};",
            f"  localparam logic [15:0] PORT_STRIDE = 16'h{PORT_STRIDE:04X};",
            f"  localparam int PORT_COUNTERS = {len(LANE_COUNTERS)};"]
    for r in ports:
        emit(r)
    out += ["",
            "  // classifier window",
            f"  localparam logic [15:0] RULE_BASE = 16'h{RULE_BASE:04X};",
            f"  localparam int RULE_STRIDE = {RULE_STRIDE};",
            f"  localparam int RULE_WORDS = {RULE_WORDS};",
            f"  localparam logic [15:0] HIT_BASE = 16'h{HIT_BASE:04X};",
            f"  localparam logic [15:0] HIT_END = 16'h{HIT_END:04X};",
            "",
            "  // engine_events_t fields in order",
            f"  localparam int ENGINE_COUNTERS = {len(ENGINE_COUNTERS)};"]
    for j, (name, field, addr, text) in enumerate(ENGINE_COUNTERS):
        out.append(f"  localparam int ENGINE_{name}_INDEX = {j};")
    out += ["", "endpackage", ""]
    with open(path, "w") as f:
        f.write("\n".join(out))


def write_header(path, regs, ports):
    out = ["// generated by scripts/regmap.py, edit the table there", "",
           "#pragma once", "", "#include <cstdint>", "", "namespace ngh_regs {", ""]

    def emit(r, prefix=""):
        name = prefix + r["name"]
        out.append(f"constexpr uint16_t {name}_ADDR = 0x{r['addr']:04X};")
        if r["default"] is not None:
            out.append(f"constexpr uint32_t {name}_DEFAULT = 0x{r['default']:08X};")
        if r.get("outside") is not None:
            out.append(f"constexpr uint32_t {name}_OUTSIDE_DEFAULT = 0x{r['outside']:08X};")
        for f in r["fields"]:
            if f[1:3] == (31, 0):
                continue
            out.append(f"constexpr int {name}_{f[0]}_LSB = {f[2]};")
            out.append(f"constexpr int {name}_{f[0]}_WIDTH = {field_width(f)};")

    for r in regs:
        emit(r)
    out += ["",
            "// port block n at PORT_BASE + PORT_STRIDE*n, offsets below",
            f"constexpr uint16_t PORT_BASE = 0x{PORT_BASE:04X};",
            f"constexpr uint16_t PORT_STRIDE = 0x{PORT_STRIDE:04X};",
            f"constexpr int PORT_COUNTERS = {len(LANE_COUNTERS)};"]
    for r in ports:
        emit(r)
    out += ["",
            "constexpr uint16_t port_addr(int port, uint16_t offset) {",
            "    return uint16_t(PORT_BASE + PORT_STRIDE * port + offset);",
            "}",
            "",
            "// classifier window",
            f"constexpr uint16_t RULE_BASE = 0x{RULE_BASE:04X};",
            f"constexpr int RULE_STRIDE = {RULE_STRIDE};",
            f"constexpr int RULE_WORDS = {RULE_WORDS};",
            f"constexpr uint16_t HIT_BASE = 0x{HIT_BASE:04X};",
            "",
            "constexpr uint16_t rule_addr(int rule, int word) {",
            "    return uint16_t(RULE_BASE + RULE_STRIDE * rule + 4 * word);",
            "}",
            "",
            "constexpr uint16_t hit_addr(int rule) {",
            "    return uint16_t(HIT_BASE + 4 * rule);",
            "}",
            "",
            "// spi frame",
            "constexpr uint8_t SPI_WRITE = 0x02;",
            "constexpr uint8_t SPI_READ = 0x03;",
            "",
            "}  // namespace ngh_regs", ""]
    with open(path, "w") as f:
        f.write("\n".join(out))


def fields_text(r):
    if len(r["fields"]) == 1 and r["fields"][0][1:3] == (31, 0):
        return r["fields"][0][0]
    parts = []
    for name, msb, lsb, *_ in r["fields"]:
        parts.append(f"{name}[{msb}]" if msb == lsb else f"{name}[{msb}:{lsb}]")
    return ", ".join(parts)


def default_text(r):
    if r["name"].startswith("HASH_SEED"):
        return "see text"
    if r["default"] is None:
        return "n/a"
    if r.get("outside") is not None:
        return f"{hexa(r['default'], 8)} inside, {hexa(r['outside'], 8)} outside"
    return hexa(r["default"], 8)


def table(out, rows, header):
    out += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        for cell in row[1:]:
            out.append(f"     - {cell}")
    out.append("")


def write_rst(path, regs, ports):
    out = [".. generated by scripts/regmap.py, edit the table there", "",
           "Register map", "============", "",
           "The host reaches the registers through the management SPI. Every register is 32 bits wide "
           "at a word-aligned byte address in a 16-bit space. Bits not listed read as zero and ignore "
           "writes. An address that no register occupies reads as zero and ignores writes.", "",
           "A core reset returns every register to its reset value except HASH_SEED_LO and HASH_SEED_HI. "
           "These are loaded once at configuration with HASH_SEED_DEFAULT of package ngh_hash_pkg "
           "and keep the last value written through every core reset.", "",
           "Access codes", "------------", ""]
    table(out, [["RO", "read-only"], ["RW", "read and write"], ["WO", "write-only, reads zero"],
                ["W1C", "a 1 written clears the bit"], ["SC", "a 1 written gives a one-cycle pulse, reads zero"],
                ["POP", "read-only, each read advances the export FIFO"]],
          ["Code", "Meaning"])

    groups = []
    for r in regs:
        if r["group"] not in groups:
            groups.append(r["group"])
    for g in groups:
        out += [g, "-" * len(g), ""]
        rows = [[hexa(r["addr"]), r["name"], r["access"], default_text(r), fields_text(r), r["text"]]
                for r in regs if r["group"] == g]
        table(out, rows, ["Address", "Name", "Access", "Reset", "Fields", "Description"])
        if g == "Global":
            out += ["IRQ_STATUS sets LINK[n] on every change of link_up of port n, INSERT_FAIL on an insert "
                    "failure and SRAM_RESET when an sram_clk reset begins. EXPORT and PHY[n] follow a "
                    "level, so a write of 1 clears them only once the FIFO is empty or the PHY has released "
                    "phy_int_n.", ""]
        if g == "Flow table statistics":
            out += ["Every counter is 32 bits wide and wraps. A counter can lag its events by up to "
                    "one statistics scan (under 3 us).", ""]

    out += ["Ports", "-----", "",
            f"Port n has a block at {hexa(PORT_BASE)} + {hexa(PORT_STRIDE)} * n. "
            "The addresses below are offsets within the block. The counters count the fields of "
            "lane_events_t in their order, except that TX_UNDERRUNS follows the two byte counts.", ""]
    rows = [[f"+{hexa(r['addr'], 2)}", r["name"], r["access"], default_text(r), fields_text(r), r["text"]]
            for r in ports]
    table(out, rows, ["Offset", "Name", "Access", "Reset", "Fields", "Description"])

    out += ["Classifier window", "-----------------", "",
            "The classifier serves CLASSIFIER_STATUS, the rules and the hit counters through its own "
            "register port. Writes to the rules reach the inactive copy, and a write of 1 to "
            "CLASSIFIER_COMMIT makes it active.", ""]
    table(out, [[f"{hexa(RULE_BASE)} + {RULE_STRIDE} * r + 4 * k", "RULE[r] word k", "RW",
                 f"rules 0 to {RULES - 1}, words 0 to {RULE_WORDS - 1}"],
                [f"{hexa(HIT_BASE)} + 4 * r", "HITS[r]", "RO", "frames classified by rule r"]],
          ["Address", "Name", "Access", "Description"])
    with open(path, "w") as f:
        f.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.join(os.path.dirname(__file__), ".."))
    args = parser.parse_args()
    regs, ports = global_registers(), port_registers()
    check(regs, ports)
    write_sv(os.path.join(args.root, "rtl/pkg/ngh_regs_pkg.sv"), regs, ports)
    write_header(os.path.join(args.root, "tb/include/ngh_regs.h"), regs, ports)
    write_rst(os.path.join(args.root, "doc/registers.rst"), regs, ports)


if __name__ == "__main__":
    main()

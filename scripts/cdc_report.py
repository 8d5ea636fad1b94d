#!/usr/bin/env python3
"""Matches every path between two clock nets of a routed netlist to a row of the specification's
crossing table and reports each row's routed delay."""
import collections, json, re, sys

sys.setrecursionlimit(20000)

# the specification's rows: name, source cell, first flop, kind, bound in ns
#   gray   one Gray-coded bit straight from its register to the first synchronizer flop, bounded
#   bit    one bit into a two-flop synchronizer (an inverter is allowed), unbounded
#   reset  asynchronous assertion of a reset synchronizer, unbounded
#   held   bits held stable while a synchronized toggle announces them, bounded
#   data   FIFO words read from distributed RAM behind their pointers, unbounded. The block RAM FIFOs
#          cross inside the EBR, so no routed path of theirs crosses.
LANE = r"chip\.lane\[\d\]\."
CROSSINGS = [
    ("receive FIFO, rx_clk[n] to core_clk", LANE + r"receive\.fifo\.write_(gray|bin)",
     LANE + r"receive\.fifo\.write_gray_meta", "gray", 8.0),
    ("receive FIFO, core_clk to rx_clk[n]", LANE + r"receive\.fifo\.read_(gray|bin)",
     LANE + r"receive\.fifo\.read_gray_meta", "gray", 8.0),
    ("RXC activity, rx_clk[n] to core_clk", LANE + r"receive\.monitor\.toggle_sync\.d",
     LANE + r"receive\.monitor\.toggle_sync\.stage", "bit", None),
    ("receive reset request, core_clk to rx_clk[n]", LANE + r"receive\.rx_hold",
     LANE + r"receive\.(rx_reset_sync\.stage|fifo\.write_reset)", "reset", None),
    ("receive reset release, rx_clk[n] to core_clk", LANE + r"receive\.(fifo\.write_reset|rx_reset)",
     LANE + r"receive\.rx_reset_back\.stage", "bit", None),
    ("transmit FIFO, core_clk to tx_clk", LANE + r"transmit\.fifo\.write_(gray|bin)",
     LANE + r"transmit\.fifo\.write_gray_meta", "gray", 8.0),
    ("transmit FIFO, tx_clk to core_clk", LANE + r"transmit\.fifo\.read_(gray|bin)",
     LANE + r"transmit\.fifo\.read_gray_meta", "gray", 8.0),
    ("transmit frame event toggle, tx_clk to core_clk", LANE + r"transmit\.event_toggle",
     LANE + r"transmit\.event_sync\.stage", "bit", None),
    ("transmit frame outcome held beside the toggle, tx_clk to core_clk", LANE + r"transmit\.(held_|event_sync\.q)",
     LANE + r"transmit\.", "held", 13.3),
    ("lane reset into tx_clk, core_clk to tx_clk", LANE + r"core_reset_sync\.reset_out",
     LANE + r"transmit\.(core_into_tx\.stage|fifo\.read_reset)", "reset", None),
    ("tx_clk reset seen in core_clk, tx_clk to core_clk", LANE + r"lane_tx_reset",
     LANE + r"transmit\.tx_into_core\.stage", "bit", None),
    ("SRAM command FIFO, core_clk to sram_clk", r"chip\.sram\.command_fifo\.write_(gray|bin)",
     r"chip\.sram\.command_fifo\.write_gray_meta", "gray", 7.5),
    ("SRAM command FIFO, sram_clk to core_clk", r"chip\.sram\.command_fifo\.read_(gray|bin)",
     r"chip\.sram\.command_fifo\.read_gray_meta", "gray", 7.5),
    ("SRAM command FIFO words, core_clk to sram_clk", r"chip\.sram\.command_fifo\.fabric_ram",
     r"chip\.sram\.command_fifo\.fabric_ram", "data", None),
    ("SRAM return FIFO, sram_clk to core_clk", r"chip\.sram\.record_fifo\.write_(gray|bin)",
     r"chip\.sram\.record_fifo\.write_gray_meta", "gray", 7.5),
    ("SRAM return FIFO, core_clk to sram_clk", r"chip\.sram\.record_fifo\.read_(gray|bin)",
     r"chip\.sram\.record_fifo\.read_gray_meta", "gray", 7.5),
    ("SRAM return FIFO words, sram_clk to core_clk", r"chip\.sram\.record_fifo\.fabric_ram",
     r"chip\.sram\.record_fifo\.fabric_ram", "data", None),
    ("SRAM FIFO reset request, core_clk to sram_clk", r"chip\.sram\.",
     r"chip\.sram\.flush_to_sram\.stage", "bit", None),
    ("SRAM FIFO reset acknowledge, sram_clk to core_clk", r"chip\.sram\.flush_ack_to_core\.d",
     r"chip\.sram\.flush_ack_to_core\.stage", "bit", None),
    ("sram_clk reset into core_clk", r"chip\.sram\.flush_to_sram\.reset",
     r"chip\.sram\.(sram_reset_to_core\.(stage|reset_out)|sram_reset_held|sram_reset_copy\.d_)", "reset", None),
    ("pll_a_locked, pll_b_locked, board_reset_n", r"(pll_[ab]|board_reset_n)",
     r"chip\.(.*reset_sync\.(stage|reset_out)|core_reset|sram\.flush_to_sram\.reset|lane\[\d\]\.lane_tx_reset"
     r"|management\.pll_[ab]_sync)", "reset", None),
    ("spi_cs_n, spi_sck, spi_mosi", r"spi_(cs_n|sck|mosi)",
     r"chip\.management\.spi\.(cs|sck|mosi)_sync", "bit", None),
    ("phy_mdio input, phy_int_n[1:0], flash_d[1]", r"(chip\.mdio_pad\[\d\]|phy_int_n|chip\.flash_pad\[\d\])",
     r"chip\.management\.(phy_bus\[\d\]\.mdio\.mdio_sync|phy_int_sync\d|flash\.d1_sync)", "bit", None),
]

SEQUENTIAL_PORTS = {"CLK", "WCK", "CLKA", "CLKB"}

def number(value):
    if isinstance(value, int):
        return value
    return int(value, 2) if re.fullmatch(r"[01]+", value) else int(value)

def unescape(name):
    return name.replace("\\", "")

def read_sdf(path):
    wire, cell = {}, {}
    instance = None
    pattern_wire = re.compile(r"\(INTERCONNECT (\S+)/(\w+) (\S+)/(\w+) \(([\d.]+):([\d.]+):([\d.]+)\)")
    pattern_path = re.compile(r"\(IOPATH (\w+) (\w+) \(([\d.]+):([\d.]+):([\d.]+)\)")
    for line in open(path):
        line = line.strip()
        if line.startswith("(INSTANCE"):
            instance = unescape(line[len("(INSTANCE"):].rstrip(")").strip())
            continue
        m = pattern_wire.match(line)
        if m:
            wire[(unescape(m.group(3)), m.group(4))] = float(m.group(7))
            continue
        m = pattern_path.match(line)
        if m and instance is not None:
            cell[(instance, m.group(1), m.group(2))] = float(m.group(5))
    if not wire or not cell:
        raise ValueError(f"{path}: no delays found")
    return wire, cell

class Design:
    def __init__(self, path):
        module = next(iter(json.load(open(path))["modules"].values()))
        self.cells = module["cells"]
        self.names = {}
        for name, info in module["netnames"].items():
            for bit in info["bits"]:
                if bit not in self.names or len(name) < len(self.names[bit]):
                    self.names[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port)
        self.domain_memo = {}

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def clock_name(self, bit):
        while bit is not None:
            name, _ = self.driver.get(bit, (None, None))
            if name and self.cells[name]["type"] == "DCCA":
                bit = self.net(name, "CLKI")
                continue
            raw = self.names.get(bit, "?").replace("$TRELLIS_IO_IN", "")
            return re.sub(r"rgmii_rxc\[(\d)\]", r"rx_clk[\1]", raw)
        return None

    def is_dpram(self, name):
        cell = self.cells[name]
        return cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"

    def is_logic(self, name):
        return self.cells[name]["type"] in ("TRELLIS_COMB", "TRELLIS_RAMW") and not self.is_dpram(name)

    def port_clock(self, name, port):
        """Clock of a sequential input or output port, None for logic and unclocked cells."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
            return self.clock_name(self.net(name, "CLK"))
        if kind == "DP16KD":
            # at 36 bits port A writes both data halves and port B reads both
            if number(cell["parameters"].get("DATA_WIDTH_A", "0")) == 36:
                side = "CLKA" if re.match(r"(DI|ADA|CEA|OCEA|WEA|RSTA|CSA)", port) else "CLKB"
            else:
                side = "CLKA" if re.match(r"(DOA|ADA|DIA|CEA|OCEA|WEA|RSTA|CSA)", port) else "CLKB"
            return self.clock_name(self.net(name, side))
        if self.is_dpram(name) and port not in ("A", "B", "C", "D", "F"):
            return self.clock_name(self.net(name, "WCK"))
        if self.is_dpram(name) and port == "F":
            return self.clock_name(self.net(name, "WCK"))
        return None

    def domains(self, bit):
        """Clocks of the registers whose outputs reach this net through logic, 'async' for pins and PLLs."""
        if bit in self.domain_memo:
            return self.domain_memo[bit]
        self.domain_memo[bit] = frozenset()
        name, port = self.driver.get(bit, (None, None))
        result = set()
        if name is None:
            pass
        elif self.is_logic(name) or (self.is_dpram(name)):
            cell = self.cells[name]
            if self.is_dpram(name):
                result.add(self.port_clock(name, "F"))
            for p, bits in cell["connections"].items():
                if cell["port_directions"][p] == "input" and (not self.is_dpram(name) or p in "ABCD"):
                    for b in bits:
                        if not isinstance(b, str):
                            result |= self.domains(b)
        else:
            clock = self.port_clock(name, port)
            result.add(clock if clock else "async")
        self.domain_memo[bit] = frozenset(result)
        return self.domain_memo[bit]

def arrivals(design, wire, cell_delay, sink, port, home, memo, missing):
    """Latest arrival in ps at a sink pin from each register outside the home clock, with the logic depth."""
    bit = design.net(sink, port)
    if bit is None or design.domains(bit) <= {home}:
        return {}
    key = (bit, home)
    if key not in memo:
        memo[key] = {}
        name, out = design.driver[bit]
        found = {}
        if design.is_logic(name) or design.is_dpram(name):
            cell = design.cells[name]
            if design.is_dpram(name) and design.port_clock(name, "F") != home:
                found[(name, design.port_clock(name, "F"))] = (None, 0)
            for p, bits in cell["connections"].items():
                if cell["port_directions"][p] != "input" or (design.is_dpram(name) and p not in "ABCD"):
                    continue
                through = cell_delay.get((name, p, out))
                if through is None:
                    continue
                for source, (time, depth) in arrivals(design, wire, cell_delay, name, p, home, memo, missing).items():
                    time = None if time is None else time + through
                    old = found.get(source)
                    if old is None or (time or 0) > (old[0] or 0):
                        found[source] = (time, depth + 1)
        else:
            clock = design.port_clock(name, out) or "async"
            if design.cells[name]["type"] in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC"):
                start = cell_delay.get((name, "CLK", out)) or cell_delay.get((name, "CLKA", out)) \
                        or cell_delay.get((name, "CLKB", out))
                if start is None:
                    missing.add(f"{name}: no clock-to-output delay")
                    start = 0.0
            else:
                start = 0.0
            found[(name, clock)] = (start, 0)
        memo[key] = found
    result = {}
    hop = wire.get((sink, port))
    if hop is None:
        missing.add(f"{sink}/{port}: no routed delay")
        hop = 0.0
    for source, (time, depth) in memo[key].items():
        result[source] = (None if time is None else time + hop, depth)
    return result

def spec_rows(path):
    text = open(path).read()
    section = text.split("Clock-domain crossings\n======================", 1)
    if len(section) != 2:
        raise ValueError(f"{path}: no section Clock-domain crossings")
    body = re.split(r"\n[^\n]+\n=+\n", section[1], maxsplit=1)[0]
    rows = re.findall(r"^   \* - (.+)$", body, re.M)
    if not rows:
        raise ValueError(f"{path}: no crossing table")
    return [r.strip() for r in rows[1:]]

def report(netlist, sdf):
    design = Design(netlist)
    wire, cell_delay = read_sdf(sdf)
    rows = collections.OrderedDict((c[0], {"paths": 0, "worst": None, "where": "", "errors": []})
                                   for c in CROSSINGS)
    unlisted = collections.Counter()
    memo, missing = {}, set()

    for name, cell in design.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or port in SEQUENTIAL_PORTS or not bits:
                continue
            home = design.port_clock(name, port)
            if home is None or (cell["type"] in ("IOLOGIC", "SIOLOGIC") and port == "PADDI"):
                continue
            if isinstance(bits[0], str) or design.domains(bits[0]) <= {home}:
                continue
            found = arrivals(design, wire, cell_delay, name, port, home, memo, missing)
            foreign = len(found)
            for (source, clock), (time, depth) in found.items():
                row = next((c for c in CROSSINGS if re.match(c[1], source) and re.match(c[2], name)), None)
                if row is None:
                    shape = re.sub(r"\d+", "N", f"{source} ({clock}) -> {name}/{port} ({home})")
                    unlisted[shape] += 1
                    continue
                entry = rows[row[0]]
                entry["paths"] += 1
                kind = row[3]
                if kind in ("gray", "bit") and foreign > 1:
                    entry["errors"].append(f"{name}/{port} merges {foreign} bits from another clock")
                if kind == "gray" and depth > 0:
                    entry["errors"].append(f"{name}/{port}: {depth} LUTs after {source}")
                if kind == "reset" and port != "LSR" and foreign > 1:
                    entry["errors"].append(f"{name}/{port} merges {foreign} asynchronous inputs")
                if time is not None and (entry["worst"] is None or time > entry["worst"]):
                    entry["worst"] = time
                    entry["where"] = f"{source} -> {name}/{port}"
    return rows, unlisted, missing

def main(argv):
    if len(argv) < 4 or (len(argv) - 1) % 3:
        print("usage: cdc_report.py SPEC.rst SEED NETLIST.json SDF [SEED NETLIST.json SDF ...]")
        return 2
    listed = spec_rows(argv[0])
    failures = []
    for row in CROSSINGS:
        if row[0] not in listed:
            failures.append(f"row '{row[0]}' is not in the specification's table")
    for name in listed:
        if name not in [c[0] for c in CROSSINGS]:
            failures.append(f"specification row '{name}' has no pattern here")

    table = collections.OrderedDict((c[0], {}) for c in CROSSINGS)
    seeds = []
    for i in range(1, len(argv), 3):
        seed, netlist, sdf = argv[i], argv[i + 1], argv[i + 2]
        seeds.append(seed)
        rows, unlisted, missing = report(netlist, sdf)
        for shape, count in sorted(unlisted.items()):
            failures.append(f"seed {seed}: crossing not listed ({count}x): {shape}")
        for text in sorted(missing):
            failures.append(f"seed {seed}: {text}")
        for (name, source, sink, kind, bound) in CROSSINGS:
            entry = rows[name]
            table[name][seed] = entry
            if entry["paths"] == 0:
                failures.append(f"seed {seed}: no path of '{name}' in the netlist")
            for text in sorted(set(entry["errors"])):
                failures.append(f"seed {seed}: {name}: {text}")
            if bound is not None and entry["worst"] is not None and entry["worst"] / 1000.0 > bound:
                failures.append(f"seed {seed}: {name}: {entry['worst'] / 1000.0:.2f} ns over the bound "
                                f"{bound} ns ({entry['where']})")

    print("| crossing | paths | " + " | ".join(f"seed {s} ns" for s in seeds) + " | bound ns |")
    print("|---|---|" + "---|" * len(seeds) + "---|")
    for (name, source, sink, kind, bound) in CROSSINGS:
        cells = []
        for seed in seeds:
            worst = table[name][seed]["worst"]
            cells.append("n/a" if worst is None else f"{worst / 1000.0:.2f}")
        paths = table[name][seeds[0]]["paths"]
        print(f"| {name} | {paths} | " + " | ".join(cells) + f" | {bound if bound else 'none'} |")
    for seed in seeds:
        for name in table:
            entry = table[name][seed]
            if entry["where"] and CROSSINGS[[c[0] for c in CROSSINGS].index(name)][4]:
                print(f"seed {seed} worst, {name}: {entry['where']}")
    for text in failures:
        print("cdc_report: " + text)
    print(f"cdc_report: {len(CROSSINGS)} crossings, {len(failures)} errors")
    return 1 if failures else 0

if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError, KeyError, StopIteration, json.JSONDecodeError) as err:
        print(f"cdc_report: {err}")
        sys.exit(1)

#!/usr/bin/env python3
import collections, json, re, sys

# An asynchronously asserted reset rises anywhere in the clock cycle, so two flops that sample it as
# data can see it in different cycles. One flop (a synchronizer's first stage) is fine.
SAMPLED_BY = 2

# combinational cells: the inputs that reach each output, None for every input
THROUGH = {
    "LUT4": None,
    "PFUMX": None,
    "L6MUX21": None,
    "CCU2C": None,
    "$_TBUF_": None,
    "TRELLIS_DPR16X4": {"DO": ("RAD",)},
}

# clocked cells: reset and clock inputs, every other input is sampled as data
CLOCKED = {
    "TRELLIS_FF": ({"LSR"}, {"CLK"}),
    "DP16KD": ({"RSTA", "RSTB"}, {"CLKA", "CLKB"}),
    "TRELLIS_DPR16X4": (set(), {"WCK"}),
    "IDDRX1F": ({"RST"}, {"SCLK"}),
    "ODDRX1F": ({"RST"}, {"SCLK"}),
    "IFS1P3DX": ({"CD"}, {"SCLK"}),
    "OFS1P3DX": ({"CD"}, {"SCLK"}),
    "OFS1P3BX": ({"PD"}, {"SCLK"}),
}

# cells that end a path without sampling it: pads, clock buffers, the PLLs and the flash clock
ENDS = {"TRELLIS_IO", "DCCA", "EHXPLLL", "USRMCLK", "DELAYG", "$scopeinfo"}

SYNCHRONIZER = "rtl/common/reset_sync.sv"


def top_module(design):
    for module in design["modules"].values():
        if str(module.get("attributes", {}).get("top", "0")).strip("0"):
            return module
    raise ValueError("no top module in the netlist")


def place(name, cell):
    hdlname = cell.get("attributes", {}).get("hdlname")
    path = hdlname.split() if hdlname else name.split(".")
    return ".".join(path[:-1]) or name


# cells, the loads and driver of each net, the flops of the reset synchronizers, and the last stage of
# each with its output net and a name for it
def netlist(path):
    design = json.load(open(path))
    module = top_module(design)
    cells = module["cells"]

    loads = collections.defaultdict(list)
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if cell["port_directions"].get(port) == "input":
                    loads[bit].append((name, port))
                else:
                    drivers[bit] = name

    stages = {name for name, cell in cells.items()
              if cell["type"] == "TRELLIS_FF" and SYNCHRONIZER in cell.get("attributes", {}).get("src", "")}
    if not stages:
        raise ValueError(f"{path}: no flop of {SYNCHRONIZER} found")
    outputs = {}
    for name in stages:
        bit = cells[name]["connections"]["Q"][0]
        if not any(sink in stages and port == "DI" for sink, port in loads[bit]):
            outputs[name] = bit

    # the synchronizer's own port name where synthesis kept it, else the shortest name of the net
    labels = {}
    wanted = set(outputs.values())
    preferred = sorted(module["netnames"].items(), key=lambda item: (not item[0].endswith(".reset_out"), len(item[0])))
    for net, info in preferred:
        for bit in info["bits"]:
            if bit in wanted:
                labels.setdefault(bit, net)
    return design, cells, labels, loads, drivers, stages, outputs


def parameter(cell, name, default=""):
    return str(cell["parameters"].get(name, default)).strip()


def level(values, bit):
    if isinstance(bit, str):
        return int(bit) if bit in ("0", "1") else None
    return values.get(bit)


# Levels of the nets that the reset decides while it is asserted, through LUTs only. Every other net
# is unknown.
def asserted_levels(cells, loads, bit):
    values = {bit: 1}
    queue = collections.deque([bit])
    while queue:
        net = queue.popleft()
        for sink, _ in loads[net]:
            cell = cells[sink]
            if cell["type"] != "LUT4":
                continue
            out = cell["connections"]["Z"][0]
            if isinstance(out, str) or out in values:
                continue
            table = parameter(cell, "INIT")
            table = int(table, 2) if re.fullmatch(r"[01]+", table) else int(table)
            inputs = [level(values, cell["connections"].get(port, ["0"])[0]) for port in "ABCD"]
            results = set()
            for fill in range(16):
                index = sum((inputs[k] if inputs[k] is not None else (fill >> k) & 1) << k for k in range(4))
                results.add((table >> index) & 1)
            if len(results) == 1:
                values[out] = results.pop()
                queue.append(out)
    return values


def holds(cell, values):
    if cell["type"] != "TRELLIS_FF" or parameter(cell, "CEMUX") not in ("CE", "INV"):
        return False
    ce = level(values, cell["connections"]["CE"][0])
    return ce is not None and ce ^ (parameter(cell, "CEMUX") == "INV") == 0


# A flop whose next state the asserted reset fixes uses it as a synchronous reset. A memory whose
# enables it fixes uses it as control. Anything else keeps a value that depends on the cycle in which
# the reset was seen.
def uses_as_data(cell, values):
    kind = cell["type"]
    pins = cell["connections"]
    if kind == "TRELLIS_FF":
        lsr = level(values, pins["LSR"][0]) if "LSR" in pins else 0
        if lsr is not None and parameter(cell, "LSRMUX") == "INV":
            lsr ^= 1
        if lsr == 1:
            return False
        ce = level(values, pins["CE"][0]) if "CE" in pins and parameter(cell, "CEMUX") in ("CE", "INV") else 1
        if ce is not None and parameter(cell, "CEMUX") == "INV":
            ce ^= 1
        return not (ce == 1 and level(values, pins["DI"][0]) is not None)
    if kind in ("DP16KD", "TRELLIS_DPR16X4"):
        enables = [port for port in pins if re.match(r"(WRE|WE|CE|CS)", port)]
        return any(level(values, bit) is None for port in enables for bit in pins[port])
    return True


# cells that sample the net as data, cells that take it as a reset or enable, cell types that the
# search could not pass, and the levels that the asserted reset gives
def samplers(cells, loads, bit):
    sampling = {}
    cleared = set()
    unknown = set()
    seen = {bit}
    queue = collections.deque([bit])
    while queue:
        net = queue.popleft()
        for sink, port in loads[net]:
            kind = cells[sink]["type"]
            if kind in CLOCKED:
                resets, clocks = CLOCKED[kind]
                if port in resets:
                    if kind == "TRELLIS_FF" and parameter(cells[sink], "SRMODE", "LSR_OVER_CE") != "ASYNC":
                        sampling.setdefault(sink, port)
                    elif kind == "TRELLIS_FF":
                        cleared.add(sink)
                    continue
                if port in clocks:
                    continue
                if kind != "TRELLIS_DPR16X4" or port != "RAD":
                    sampling.setdefault(sink, port)
                    continue
            if kind in THROUGH:
                reach = THROUGH[kind]
                for out, bits in cells[sink]["connections"].items():
                    if cells[sink]["port_directions"].get(out) != "output":
                        continue
                    if reach is not None and (out not in reach or port not in reach[out]):
                        continue
                    for next_bit in bits:
                        if not isinstance(next_bit, str) and next_bit not in seen:
                            seen.add(next_bit)
                            queue.append(next_bit)
            elif kind not in CLOCKED and kind not in ENDS:
                unknown.add(kind)
    # a flop that the same reset also clears asynchronously cannot keep what it sampled at the edge
    for sink in cleared:
        sampling.pop(sink, None)
    values = asserted_levels(cells, loads, bit)
    resetting = {sink for sink in sampling if not uses_as_data(cells[sink], values)}
    for sink in resetting:
        sampling.pop(sink)
    return sampling, resetting, unknown, values


# whether the logic in front of a cell reads the output of one of the others
def reads(cells, drivers, sink, others):
    seen = set()
    queue = collections.deque(bit for port, bits in cells[sink]["connections"].items()
                              if cells[sink]["port_directions"].get(port) == "input" for bit in bits)
    while queue:
        bit = queue.popleft()
        if isinstance(bit, str) or bit in seen or bit not in drivers:
            continue
        seen.add(bit)
        source = drivers[bit]
        if source in others:
            return True
        if cells[source]["type"] in ("LUT4", "CCU2C"):
            queue.extend(bit for port, bits in cells[source]["connections"].items()
                         if cells[source]["port_directions"].get(port) == "input" for bit in bits)
    return False


def check(path):
    design, cells, labels, loads, drivers, stages, outputs = netlist(path)
    unknown = set()
    flagged = []
    for name, bit in sorted(outputs.items(), key=lambda item: labels.get(item[1], item[0])):
        sampling, resetting, passed_over, values = samplers(cells, loads, bit)
        unknown |= passed_over
        label = labels.get(bit, name)
        held = sum(1 for sink in sampling if holds(cells[sink], values))
        note = f", a reset or enable of {len(resetting)} more" if resetting else ""
        print(f"{label}: sampled as data by {len(sampling)} cells ({held} of them held while it is asserted){note}")
        # one cell that keeps the reset's cycle is enough when it also reads another cell that sampled it
        paired = len(sampling) == 1 and reads(cells, drivers, next(iter(sampling)), resetting)
        if len(sampling) >= SAMPLED_BY or paired:
            by = "a cell that also reads another that samples it" if paired else f"{len(sampling)} cells"
            flagged.append(f"{label} is asserted asynchronously and sampled as data by {by}")
            by_place = collections.Counter(place(sink, cells[sink]) for sink in sampling)
            for where, count in sorted(by_place.items()):
                examples = sorted(f"{sink}/{port}" for sink, port in sampling.items()
                                  if place(sink, cells[sink]) == where)
                print(f"    {where}: {count}, {examples[0]}" + (f" and {count - 1} more" if count > 1 else ""))

    for kind in sorted(unknown):
        print(f"reset_data_check: cell type {kind} is not known, the paths through it are not decided")
    for text in flagged:
        print(f"reset_data_check: {text}")
    print(f"reset_data_check: {len(outputs)} reset synchronizers, {len(flagged) + len(unknown)} errors")
    return 1 if flagged or unknown else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: reset_data_check.py NETLIST.json")
        sys.exit(2)
    try:
        sys.exit(check(sys.argv[1]))
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as err:
        print(f"reset_data_check: {err}")
        sys.exit(1)

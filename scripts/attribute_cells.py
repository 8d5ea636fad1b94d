#!/usr/bin/env python3
# Each LUT4, CCU2C and mux cell is shared out equally between the register, RAM and output groups
# that its output reaches through combinational cells. A group is the RTL name of a register or RAM
# with its indices removed. Cell types other than those listed stop the script.
import argparse
import collections
import json
import os
import re
import sys

COMBINATIONAL = {"LUT4": ("Z",), "CCU2C": ("S0", "S1", "COUT"), "PFUMX": ("Z",), "L6MUX21": ("Z",)}
ENDPOINTS = {"TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD"}
IGNORED = {"$scopeinfo"}


def group_of(name, prefix):
    if prefix:
        name = name[len(prefix):] if name.startswith(prefix) else "port " + name
    name = re.split(r"_TRELLIS_FF_Q|_TRELLIS_DPR|_DP16KD|_LUT4_|_CCU2C_", name)[0]
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\.\d+(\.\d+)*$", "", name)
    return name


# A flip-flop that lost its name is named after the first register assigned in its always block.
def block_name(src, root):
    place = re.search(r"([^|:]+\.sv):(\d+)", src)
    if not place:
        return "register without a name"
    try:
        with open(os.path.join(root, place.group(1))) as handle:
            lines = handle.readlines()[int(place.group(2)) - 1:int(place.group(2)) + 8]
    except OSError:
        return f"register of {place.group(1)} line {place.group(2)}"
    for line in lines:
        assigned = re.search(r"(\w+)(\[[^\]]*\])?\s*<=", line)
        if assigned:
            return assigned.group(1)
    return f"register of {place.group(1)} line {place.group(2)}"


# a flip-flop is named by the plainest public net on its output, since yosys names cells by chains
def register_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        plain = not re.search(r"_(TRELLIS_FF|LUT4|CCU2C)_", name)
        for bit in net["bits"]:
            if isinstance(bit, str):
                continue
            if bit not in names or (plain, -len(name)) > names[bit][1]:
                names[bit] = (name, (plain, -len(name)))
    return {bit: name for bit, (name, _) in names.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="", help="hierarchy prefix of the unit's own cells")
    parser.add_argument("--rules", help="file of 'regex<TAB>category' lines that merge groups")
    parser.add_argument("--sources", default=".", help="folder that the netlist's source paths start from")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]

    drivers = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in IGNORED:
            continue
        if kind not in COMBINATIONAL and kind not in ENDPOINTS:
            sys.exit(f"attribute_cells: unknown cell type {kind} ({name})")
        directions = cell["port_directions"]
        for port, connected in cell["connections"].items():
            for bit in connected:
                if isinstance(bit, str):
                    continue
                if directions[port] == "output":
                    drivers[bit] = name

    # an output port is a group of its own
    port_groups = collections.defaultdict(set)
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if not isinstance(bit, str):
                    port_groups[bit].add("output " + name)

    cells = module["cells"]
    outputs = register_names(module)
    groups = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            output = outputs.get(cell["connections"]["Q"][0], name)
            if re.search(r"_(TRELLIS_FF|LUT4|CCU2C)_", output):
                groups[name] = block_name(cell.get("attributes", {}).get("src", ""), args.sources)
            else:
                groups[name] = group_of(output, args.prefix)
        elif cell["type"] in ENDPOINTS:
            groups[name] = group_of(name, args.prefix)

    # walk back from every endpoint group through combinational cells
    reached = collections.defaultdict(set)
    starts = collections.defaultdict(set)
    for name, group in groups.items():
        cell = cells[name]
        for port, connected in cell["connections"].items():
            if cell["port_directions"][port] != "input":
                continue
            for bit in connected:
                if not isinstance(bit, str) and bit in drivers:
                    starts[group].add(drivers[bit])
    for bit, names in port_groups.items():
        if bit in drivers:
            for group in names:
                starts[group].add(drivers[bit])
    for group, first in starts.items():
        stack = [c for c in first if cells[c]["type"] in COMBINATIONAL]
        seen = set(stack)
        while stack:
            current = stack.pop()
            reached[current].add(group)
            for port, connected in cells[current]["connections"].items():
                if cells[current]["port_directions"][port] != "input":
                    continue
                for bit in connected:
                    source = drivers.get(bit) if not isinstance(bit, str) else None
                    if source and source not in seen and cells[source]["type"] in COMBINATIONAL:
                        seen.add(source)
                        stack.append(source)

    rules = []
    if args.rules:
        with open(args.rules) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    pattern, category = line.rstrip("\n").split("\t")
                    rules.append((re.compile(pattern), category))

    def category(group):
        for pattern, label in rules:
            if pattern.search(group):
                return label
        return group

    totals = collections.defaultdict(lambda: collections.Counter())
    unreached = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in COMBINATIONAL:
            targets = reached.get(name)
            if not targets:
                unreached[kind] += 1
                continue
            for group in targets:
                totals[category(group)][kind] += 1 / len(targets)
        elif kind in ENDPOINTS:
            # the wrapper's own registers are counted apart, the logic in front of them by their port
            wrapper = groups[name].startswith("port ")
            totals["port registers of the wrapper" if wrapper else category(groups[name])][kind] += 1

    kinds = ["LUT4", "CCU2C", "PFUMX", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD"]
    print("group\t" + "\t".join(kinds))
    for group, counts in sorted(totals.items(), key=lambda item: -item[1]["LUT4"]):
        print(group + "\t" + "\t".join(f"{counts[k]:.0f}" for k in kinds))
    total = collections.Counter()
    for counts in totals.values():
        total.update(counts)
    print("total\t" + "\t".join(f"{total[k]:.0f}" for k in kinds))
    if unreached:
        print("cells that reach no group: " + ", ".join(f"{k} {n}" for k, n in unreached.items()))


if __name__ == "__main__":
    main()

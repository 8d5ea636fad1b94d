#!/usr/bin/env python3
# Shares the LUT4s of a synthesized netlist among the registers, RAMs and output ports that they
# drive. A LUT4 whose cone reaches several groups is split evenly among them, so the shares add up
# to the LUT4 count. An unknown cell type stops the script, as in logic_levels.py. A LUT4 that
# reaches nothing is counted apart.
import argparse
import collections
import json
import re
import sys

COMBINATIONAL = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",)),
    "L6MUX21": (("D0", "D1", "SD"), ("Z",)),
    "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
}
# inputs of a sink cell that end a cone, and the output that names it
SINKS = {
    "TRELLIS_FF": (("DI", "CE", "LSR", "M"), "Q"),
    "TRELLIS_DPR16X4": (("DI", "WAD", "WRE", "RAD"), None),
    "DP16KD": None,
}


def bits(cell, port):
    return [bit for bit in cell["connections"].get(port, []) if not isinstance(bit, str)]


def group_name(label, prefix):
    label = label[len(prefix):] if prefix and label.startswith(prefix) else label
    label = re.sub(r"\[\d+\]", "", label)
    label = re.sub(r"_TRELLIS_FF_Q.*$", "", label)
    label = re.sub(r"\.\d+(\.\d+)*$", "", label)
    return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="", help="instance prefix removed from every name")
    parser.add_argument("--rows", type=int, default=60)
    parser.add_argument("--classes", help="file of 'class: regex' lines that gather groups into classes")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"].get(args.top)
    if module is None:
        sys.exit(f"lut_groups: module {args.top} not in {args.netlist}")
    cells = module["cells"]

    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            if bit not in names or len(name) < len(names[bit]):
                names[bit] = name

    # each net's readers: combinational cells, or the group of a sink
    readers = collections.defaultdict(list)
    sink_groups = collections.defaultdict(set)
    ff_count = collections.Counter()
    outside_ffs = 0
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        if kind in COMBINATIONAL:
            for port in COMBINATIONAL[kind][0]:
                for bit in bits(cell, port):
                    readers[bit].append(name)
        elif kind in SINKS:
            if kind == "TRELLIS_FF":
                label = names.get(bits(cell, "Q")[0], name)
                group = group_name(label, args.prefix)
                if args.prefix and not label.startswith(args.prefix):
                    outside_ffs += 1
                else:
                    ff_count[group] += 1
                ports = SINKS[kind][0]
            elif kind == "TRELLIS_DPR16X4":
                group = group_name(name, args.prefix)
                ports = SINKS[kind][0]
            else:
                group = group_name(name, args.prefix)
                ports = [port for port in cell["connections"] if not port.startswith(("DO", "CLK"))]
            for port in ports:
                for bit in bits(cell, port):
                    sink_groups[bit].add(group)
        else:
            sys.exit(f"lut_groups: unknown cell type {kind} ({name})")
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if not isinstance(bit, str):
                    sink_groups[bit].add("port " + name)

    # the groups each combinational cell reaches, memoized depth first
    reach = {}

    def groups_of(name):
        if name in reach:
            return reach[name]
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reach:
                continue
            cell = cells[current]
            outputs = [bit for port in COMBINATIONAL[cell["type"]][1] for bit in bits(cell, port)]
            if not expanded:
                stack.append((current, True))
                for bit in outputs:
                    for reader in readers[bit]:
                        if reader not in reach:
                            stack.append((reader, False))
                continue
            found = set()
            for bit in outputs:
                found |= sink_groups.get(bit, set())
                for reader in readers[bit]:
                    found |= reach.get(reader, set())
            reach[current] = frozenset(found)
        return reach[name]

    share = collections.Counter()
    unused = 0
    luts = 0
    for name, cell in cells.items():
        if cell["type"] != "LUT4":
            continue
        luts += 1
        found = groups_of(name)
        if not found:
            unused += 1
            continue
        for group in found:
            share[group] += 1.0 / len(found)

    print(f"{luts} LUT4, {sum(ff_count.values())} FF and {outside_ffs} outside {args.prefix or 'the design'}, "
          f"{unused} LUT4 reach no sink")
    if args.classes:
        classes = []
        for line in open(args.classes):
            if line.strip() and not line.startswith("#"):
                name, pattern = line.split(":", 1)
                classes.append((name.strip(), re.compile(pattern.strip())))
        class_luts, class_ffs = collections.Counter(), collections.Counter()
        for group in set(share) | set(ff_count):
            name = next((name for name, pattern in classes if pattern.fullmatch(group)), "other")
            class_luts[name] += share[group]
            class_ffs[name] += ff_count[group]
        print(f"{'class':48} {'LUT4':>8} {'FF':>6}")
        for name in [name for name, _ in classes] + ["other"]:
            print(f"{name:48} {class_luts[name]:8.0f} {class_ffs[name]:6d}")
        return
    print(f"{'group':48} {'LUT4':>8} {'FF':>6}")
    for group, count in share.most_common(args.rows):
        print(f"{group:48} {count:8.0f} {ff_count[group]:6d}")
    rest = sum(count for group, count in share.most_common()[args.rows:])
    print(f"{'other groups':48} {rest:8.0f}")


if __name__ == "__main__":
    main()

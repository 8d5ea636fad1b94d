#!/usr/bin/env python3
import collections, json, sys

from reset_data_check import netlist, samplers

# Writes a copy of a synthesized netlist in which the output of one reset synchronizer that nothing
# samples as data drives the clock enable of two flops of its own clock that have no reset, and prints
# that output's net name.


def main(path, planted):
    design, cells, labels, loads, drivers, stages, outputs = netlist(path)
    clocked = collections.defaultdict(list)
    for name, cell in sorted(cells.items()):
        pins = cell["connections"]
        if cell["type"] == "TRELLIS_FF" and name not in stages and "CE" in pins \
                and str(cell["parameters"].get("CEMUX", "")).strip() == "CE" \
                and all(isinstance(bit, str) for bit in pins.get("LSR", ["0"])):
            clocked[cell["connections"]["CLK"][0]].append(name)

    for name, bit in sorted(outputs.items()):
        if samplers(cells, loads, bit)[0]:
            continue
        victims = clocked[cells[name]["connections"]["CLK"][0]][:2]
        if len(victims) < 2:
            continue
        for victim in victims:
            cells[victim]["connections"]["CE"] = [bit]
        json.dump(design, open(planted, "w"))
        print(labels.get(bit, name))
        return 0
    print(f"plant_reset_data: no reset synchronizer in {path} with two flops of its clock to plant on")
    return 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: plant_reset_data.py NETLIST.json PLANTED.json")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))

#!/usr/bin/env python3
import collections, json, sys

from reset_data_check import netlist, samplers

# Writes a copy of a synthesized netlist in which two reset synchronizer outputs that nothing samples
# as data each drive the clock enable of two flops of their own clock that have no reset. The first
# pair loads while the reset is asserted and the second pair holds, and the two outputs' net names are
# printed, one a line.
KINDS = ("CE", "INV")


def main(path, planted):
    design, cells, labels, loads, drivers, stages, outputs = netlist(path)
    clocked = collections.defaultdict(list)
    for name, cell in sorted(cells.items()):
        pins = cell["connections"]
        if cell["type"] == "TRELLIS_FF" and name not in stages and "CE" in pins \
                and str(cell["parameters"].get("CEMUX", "")).strip() == "CE" \
                and all(isinstance(bit, str) for bit in pins.get("LSR", ["0"])):
            clocked[cell["connections"]["CLK"][0]].append(name)

    chosen = []
    for name, bit in sorted(outputs.items()):
        if len(chosen) == len(KINDS):
            break
        clock = cells[name]["connections"]["CLK"][0]
        if samplers(cells, loads, bit)[0] or len(clocked[clock]) < 2:
            continue
        mode = KINDS[len(chosen)]
        for victim in clocked[clock][:2]:
            cells[victim]["connections"]["CE"] = [bit]
            cells[victim]["parameters"]["CEMUX"] = mode
        del clocked[clock][:2]
        chosen.append(labels.get(bit, name))
    if len(chosen) < len(KINDS):
        print(f"plant_reset_data: fewer than {len(KINDS)} reset synchronizers in {path} to plant on")
        return 1
    json.dump(design, open(planted, "w"))
    print("\n".join(chosen))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: plant_reset_data.py NETLIST.json PLANTED.json")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))

#!/usr/bin/env python3
"""Counts the placed cells of a routed nextpnr netlist by unit of ngauruhoe_chip."""
import collections, json, re, sys

KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# instances of ngauruhoe_chip, the lanes' summed over the eight ports
UNITS = {"engine": "flow engine (engine)", "rules": "classifier (rules)", "management": "management",
         "sram": "SRAM controller (sram)", "core": "lane cores, 8", "receive": "receive paths, 8",
         "transmit": "transmit paths, 8"}

def unit_of(name):
    parts = name.split(".")
    if len(parts) >= 3 and parts[0] == "chip":
        key = parts[2] if re.match(r"lane\[\d\]$", parts[1]) else parts[1]
        if key in UNITS:
            return UNITS[key]
    return "other (resets, pads, packer cells)"

def main(netlist):
    module = next(iter(json.load(open(netlist))["modules"].values()))
    counts = collections.defaultdict(collections.Counter)
    for name, cell in module["cells"].items():
        if cell["type"] in KINDS and cell.get("attributes", {}).get("NEXTPNR_BEL"):
            counts[unit_of(name)][cell["type"]] += 1
    if not counts:
        print("unit_usage: no placed cells")
        return 1
    print("| unit | logic cells | flip-flops | RAMW | EBR |")
    print("|---|---|---|---|---|")
    total = collections.Counter()
    for unit in sorted(counts):
        c = counts[unit]
        total.update(c)
        print(f"| {unit} | {c['TRELLIS_COMB']:,} | {c['TRELLIS_FF']:,} | {c['TRELLIS_RAMW']:,} | {c['DP16KD']} |")
    print(f"| all | {total['TRELLIS_COMB']:,} | {total['TRELLIS_FF']:,} | {total['TRELLIS_RAMW']:,} | {total['DP16KD']} |")
    return 0

if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))

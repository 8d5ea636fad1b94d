#!/usr/bin/env python3
# Every register endpoint of one clock, timed from the routed delays that nextpnr writes to SDF. The
# worst arrival must equal nextpnr's own critical path of that clock, so that a path is never missed
# or cut short silently. Endpoints are grouped by the units of their start and end registers.
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cdc_report  # noqa: E402

UNIT = re.compile(r"chip\.(engine\.\w+|lane\[\d\]\.\w+|management\.\w+|rules|sram)")


def unit(name):
    found = UNIT.match(name or "")
    return found.group(1) if found else "top"


class Timing:
    def __init__(self, design, wire, cell_delay, clock):
        self.design, self.wire, self.cell_delay, self.clock = design, wire, cell_delay, clock
        self.arrival = {}
        self.missing = set()

    def start(self, name, port):
        cell = self.design.cells[name]
        if cell["type"] not in ("TRELLIS_FF", "DP16KD") or self.design.port_clock(name, port) != self.clock:
            return None
        for clock_port in ("CLK", "CLKA", "CLKB"):
            delay = self.cell_delay.get((name, clock_port, port))
            if delay is not None:
                return (delay, name, None)
        self.missing.add(f"{name}/{port}: no clock-to-output delay")
        return None

    def at(self, bit):
        """Latest arrival in ps at the driver output of a net, with its start register and the net before."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.arrival:
                stack.pop()
                continue
            name, out = self.design.driver.get(top, (None, None))
            if name is None:
                self.arrival[top] = None
                stack.pop()
                continue
            if not (self.design.is_logic(name) or self.design.is_dpram(name)):
                self.arrival[top] = self.start(name, out)
                stack.pop()
                continue
            inputs = self.logic_inputs(name, out)
            pending = [b for _, b, _ in inputs if b not in self.arrival]
            if pending:
                stack.extend(pending)
                continue
            best = None
            for port, input_bit, through in inputs:
                found = self.arrival[input_bit]
                if found is None:
                    continue
                hop = self.wire.get((name, port))
                if hop is None:
                    self.missing.add(f"{name}/{port}: no routed delay")
                    hop = 0.0
                time = found[0] + hop + through
                if best is None or time > best[0]:
                    best = (time, found[1], input_bit)
            self.arrival[top] = best
            stack.pop()
        return self.arrival[bit]

    def logic_inputs(self, name, out):
        cell = self.design.cells[name]
        inputs = []
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or not bits or isinstance(bits[0], str):
                continue
            if self.design.is_dpram(name) and port not in "ABCD":
                continue
            through = self.cell_delay.get((name, port, out))
            if through is not None:
                inputs.append((port, bits[0], through))
        return inputs

    def endpoints(self):
        for name, cell in self.design.cells.items():
            if cell["type"] not in ("TRELLIS_FF", "DP16KD") and not self.design.is_dpram(name):
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "input" or port in cdc_report.SEQUENTIAL_PORTS:
                    continue
                if self.design.port_clock(name, port) != self.clock:
                    continue
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    found = self.at(bit)
                    if found is None:
                        continue
                    hop = self.wire.get((name, port))
                    if hop is None:
                        self.missing.add(f"{name}/{port}: no routed delay")
                        hop = 0.0
                    yield found[0] + hop, found[1], name, port, bit

    def trace(self, bit):
        nets = []
        while bit is not None:
            found = self.arrival[bit]
            nets.append((self.design.names.get(bit, str(bit)), found[0]))
            bit = found[2]
        return list(reversed(nets))


def nextpnr_worst(report, clock):
    for path in json.load(open(report))["critical_paths"]:
        if path["from"].endswith(f"$glbnet${clock}") and path["to"].endswith(f"$glbnet${clock}"):
            return 1000.0 * sum(step["delay"] for step in path["path"])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("sdf")
    parser.add_argument("report")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--over", type=float, default=12.0, help="list endpoints later than this, ns")
    parser.add_argument("--paths", type=int, default=12, help="worst paths shown, one per unit pair")
    args = parser.parse_args()

    design = cdc_report.Design(args.routed)
    wire, cell_delay = cdc_report.read_sdf(args.sdf)
    timing = Timing(design, wire, cell_delay, args.clock)
    rows = sorted(timing.endpoints(), key=lambda row: -row[0])
    if not rows:
        sys.exit(f"timing_paths: no {args.clock} endpoints")
    if timing.missing:
        for line in sorted(timing.missing)[:20]:
            print(f"timing_paths: {line}")
        sys.exit(f"timing_paths: {len(timing.missing)} delays missing")

    worst = rows[0][0]
    reference = nextpnr_worst(args.report, args.clock)
    if reference is None:
        sys.exit(f"timing_paths: {args.report} has no {args.clock} critical path")
    print(f"{args.clock}: {len(rows)} endpoints, worst {worst / 1000:.3f} ns, nextpnr {reference / 1000:.3f} ns")
    if abs(worst - reference) > 10.0:
        sys.exit("timing_paths: the worst arrival differs from nextpnr's critical path")

    limit = 1000.0 * args.over
    groups = collections.OrderedDict()
    for row in rows:
        if row[0] < limit:
            break
        groups.setdefault((unit(row[1]), unit(row[2])), []).append(row)

    print(f"\n| from | to | endpoints over {args.over:.1f} ns | worst ns |")
    print("|---|---|---|---|")
    for (start, end), group in groups.items():
        print(f"| {start} | {end} | {len(group)} | {group[0][0] / 1000:.3f} |")

    print()
    for (start, end), group in list(groups.items())[:args.paths]:
        time, source, name, port, bit = group[0]
        print(f"{time / 1000:.3f} ns  {source} -> {name}/{port}")
        for net, at in timing.trace(bit):
            print(f"    {at / 1000:7.3f}  {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

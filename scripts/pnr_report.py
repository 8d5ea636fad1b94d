#!/usr/bin/env python3
"""Summarizes nextpnr reports and logs of several seeds into one table, and fails unless closure is met.

Closure needs the first seed and at least one other to meet every clock with no hold violation. The
script also fails when any seed has a hold violation or did not finish routing."""
import json, os, re, sys

def clock_name(raw):
    name = raw.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").replace("$TRELLIS_IO_OUT", "")
    return name.replace("posedge ", "").replace("negedge ", "")

def read_seed(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    log = open(os.path.join(folder, "nextpnr.log")).read()
    if "Max frequency for clock" not in log:
        raise ValueError(f"{folder}: no timing analysis in the log")
    clocks = {}
    for raw, figures in report["fmax"].items():
        clocks[clock_name(raw)] = (figures["achieved"], figures["constraint"])
    holds = len(re.findall(r"Hold/min time violation for path", log))
    cross = {}
    for m in re.finditer(r"Info: Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns", log):
        src, dst = clock_name(m.group(1).strip()), clock_name(m.group(2).strip())
        if src != dst:
            cross[(src, dst)] = max(cross.get((src, dst), 0.0), float(m.group(3)))
    used = {k: v["used"] for k, v in report["utilization"].items()}
    avail = {k: v["available"] for k, v in report["utilization"].items()}
    routed = "Routing complete" in log or "Router2 time" in log or "router1 time" in log.lower()
    return clocks, holds, cross, used, avail, routed

def stopped_seed(folder):
    """The last routing progress of a seed that was stopped before nextpnr wrote its report."""
    log = open(os.path.join(folder, "nextpnr.log")).read()
    arcs = re.findall(r"^Info:\s+\d+ \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|", log, re.M)
    overused = re.findall(r"iter=(\d+) wires=\d+ overused=(\d+)", log)
    if arcs:
        return f"stopped with {int(arcs[-1]):,} arcs left to route (router1)"
    if overused:
        return f"stopped at iteration {overused[-1][0]} with {int(overused[-1][1]):,} overused wires (router2)"
    if "Routing.." in log or "Running router2" in log:
        return "stopped while routing"
    return "stopped before routing"


def main(folder, seeds):
    lines = []
    met_by_seed = {}
    held, unrouted = [], []
    if not seeds:
        raise ValueError("no seeds given")
    for seed in seeds:
        path = os.path.join(folder, f"seed{seed}")
        if not os.path.exists(os.path.join(path, "report.json")):
            met_by_seed[seed] = False
            unrouted.append(seed)
            lines.append(f"### seed {seed}: NOT met (no report, {stopped_seed(path)})")
            lines.append("")
            continue
        clocks, holds, cross, used, avail, routed = read_seed(path)
        if not clocks:
            raise ValueError(f"seed {seed}: no clocks reported")
        met = routed and holds == 0 and all(a >= c for a, c in clocks.values())
        met_by_seed[seed] = met
        if holds:
            held.append(seed)
        if not routed:
            unrouted.append(seed)
        lines.append(f"### seed {seed}: {'met' if met else 'NOT met'}"
                     f"{'' if routed else ' (routing did not complete)'}")
        lines.append("")
        lines.append("| clock | achieved MHz | constraint MHz | slack ns |")
        lines.append("|---|---|---|---|")
        for name in sorted(clocks):
            a, c = clocks[name]
            slack = 1000.0 / c - 1000.0 / a
            lines.append(f"| {name} | {a:.2f} | {c:.2f} | {slack:+.2f} |")
        lines.append("")
        lines.append(f"hold violations: {holds}")
        lines.append(f"logic cells (TRELLIS_COMB) {used.get('TRELLIS_COMB', 0)} of {avail.get('TRELLIS_COMB', 0)}, "
                     f"FF {used.get('TRELLIS_FF', 0)} of {avail.get('TRELLIS_FF', 0)}, "
                     f"EBR {used.get('DP16KD', 0)} of {avail.get('DP16KD', 0)}, "
                     f"IO {used.get('TRELLIS_IO', 0)} of {avail.get('TRELLIS_IO', 0)}")
        lines.append("")
        if cross:
            lines.append("| cross-domain path | max delay ns |")
            lines.append("|---|---|")
            for (s, d), delay in sorted(cross.items()):
                lines.append(f"| {s} -> {d} | {delay:.2f} |")
            lines.append("")
    first = seeds[0]
    others = [s for s in seeds[1:] if met_by_seed[s]]
    verdict = met_by_seed[first] and bool(others)
    lines.append(f"closure: {'met' if verdict else 'not met'} (committed seed {first} "
                 f"{'met' if met_by_seed[first] else 'not met'}, other seeds met: {others or 'none'})")
    if held:
        lines.append(f"hold violations on seeds {', '.join(held)}")
    if unrouted:
        lines.append(f"routing did not complete on seeds {', '.join(unrouted)}")
    text = "\n".join(lines) + "\n"
    open(os.path.join(folder, "summary.md"), "w").write(text)
    print(text)
    return 0 if verdict and not held and not unrouted else 1

if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1], sys.argv[2:]))
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as err:
        print(f"pnr_report: {err}")
        sys.exit(1)

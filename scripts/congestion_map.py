#!/usr/bin/env python3
"""Wire demand of a placed nextpnr netlist: a RUDY map by tile, its hottest windows and the units in them."""
import argparse, collections, json, re, sys

from placement_png import write_png


def unit_of(name, depth):
    parts = name.split(".")
    if parts[0] != "chip" or len(parts) < 3:
        return "top"
    return ".".join(parts[1:1 + depth])


def load(path):
    design = json.load(open(path))
    module = next(iter(design["modules"].values()))
    cells, pins = {}, collections.defaultdict(list)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        cells[name] = (int(m.group(1)), int(m.group(2)))
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append(name)
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--png")
    parser.add_argument("--window", type=int, default=6)
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--fanout-limit", type=int, default=400)
    args = parser.parse_args()

    cells, pins = load(args.placed)
    if not cells:
        print("congestion_map: no placed cells in", args.placed)
        return 1
    width = max(x for x, _ in cells.values()) + 1
    height = max(y for _, y in cells.values()) + 1
    delta = [[0.0] * (width + 1) for _ in range(height + 1)]
    unit_demand = collections.Counter()
    window_units = collections.defaultdict(collections.Counter)
    skipped = 0

    # rudy: each net spreads (w + h) / (w * h) over its bounding box
    for bit, names in pins.items():
        names = set(names)
        if len(names) < 2:
            continue
        if len(names) > args.fanout_limit:
            skipped += 1
            continue
        xs = [cells[n][0] for n in names]
        ys = [cells[n][1] for n in names]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        w, h = x1 - x0 + 1, y1 - y0 + 1
        density = (w + h) / (w * h)
        delta[y0][x0] += density
        delta[y0][x1 + 1] -= density
        delta[y1 + 1][x0] -= density
        delta[y1 + 1][x1 + 1] += density
        units = collections.Counter(unit_of(n, args.depth) for n in names)
        owner = units.most_common(1)[0][0]
        unit_demand[owner] += w + h
        cx, cy = (x0 + x1) // 2 // args.window, (y0 + y1) // 2 // args.window
        window_units[(cx, cy)][owner] += w + h

    # boxes summed from their corners
    demand = [[0.0] * width for _ in range(height)]
    for y in range(height):
        running = 0.0
        for x in range(width):
            running += delta[y][x]
            demand[y][x] = running + (demand[y - 1][x] if y else 0.0)

    # hottest windows
    windows = []
    for wy in range(0, height, args.window):
        for wx in range(0, width, args.window):
            total = sum(demand[y][x] for y in range(wy, min(wy + args.window, height))
                        for x in range(wx, min(wx + args.window, width)))
            windows.append((total / args.window ** 2, wx, wy))
    windows.sort(reverse=True)
    mean = sum(map(sum, demand)) / (width * height)
    print(f"congestion_map: {len(cells)} placed cells, {len(pins)} nets, {skipped} above fanout "
          f"{args.fanout_limit} left out, mean demand {mean:.2f} a tile")
    print(f"{'window':>14} {'demand':>7}  nets centred there, by unit")
    for value, wx, wy in windows[:args.top]:
        owners = window_units[(wx // args.window, wy // args.window)]
        total = sum(owners.values()) or 1
        text = ", ".join(f"{u} {100 * v / total:.0f}%" for u, v in owners.most_common(4))
        print(f"X{wx:3d}-{wx + args.window - 1:<3d}Y{wy:3d}-{wy + args.window - 1:<3d} {value:7.2f}  {text}")
    print("wire length by unit (half perimeter, tiles)")
    for unit, value in unit_demand.most_common(args.top):
        print(f"  {unit:32s} {value:10.0f}")

    if args.png:
        peak = max(map(max, demand)) or 1.0
        scale = 4
        pixels = bytearray(width * height * scale * scale * 3)
        for y in range(height):
            for x in range(width):
                level = min(1.0, demand[y][x] / peak)
                colour = (int(255 * level), int(255 * max(0.0, 1 - 2 * abs(level - 0.5))), int(255 * (1 - level)))
                for dy in range(scale):
                    for dx in range(scale):
                        i = (((y * scale + dy) * width * scale) + x * scale + dx) * 3
                        pixels[i:i + 3] = bytes(colour)
        write_png(args.png, width * scale, height * scale, pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())

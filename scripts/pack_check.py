#!/usr/bin/env python3
"""Fails when a nextpnr log shows a resource used beyond what the device has."""
import re
import sys

LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")


def main(path):
    lines = open(path).read().splitlines()
    try:
        start = lines.index("Info: Device utilisation:")
    except ValueError:
        print(f"pack_check: no device utilisation section in {path}")
        return 1

    resources = {}
    for line in lines[start + 1:]:
        if line.strip() in ("", "Info:"):
            break
        match = LINE.match(line.strip() if line.startswith(" ") else line)
        if not match:
            print(f"pack_check: unparsed utilisation line: {line!r}")
            return 1
        resources[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    if "TRELLIS_COMB" not in resources or "TRELLIS_FF" not in resources:
        print(f"pack_check: logic resources missing from the utilisation section of {path}")
        return 1

    over = {name: used for name, used in resources.items() if used[0] > used[1]}
    for name, (used, available) in sorted(resources.items()):
        if used:
            print(f"pack_check: {name:14} {used:7} of {available:7} ({100 * used / available:.0f} %)")
    for name, (used, available) in sorted(over.items()):
        print(f"pack_check: {name} needs {used} but the device has {available}")
    return 1 if over else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: pack_check.py NEXTPNR_LOG")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))

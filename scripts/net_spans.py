#!/usr/bin/env python3
"""List the nets of a placed nextpnr design by the distance from their driver to the farthest sink."""
import argparse
import collections
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="JSON written by nextpnr --write after placement or routing")
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--min-fanout", type=int, default=1)
    args = parser.parse_args()

    with open(args.design) as f:
        module = next(iter(json.load(f)["modules"].values()))

    position = {}
    for name, cell in module["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            position[name] = (int(match.group(1)), int(match.group(2)))
    if not position:
        sys.exit(f"{args.design}: no placed cells")

    drivers = {}
    sinks = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        if name not in position:
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = name
                else:
                    sinks[bit].append(name)

    # the shortest name of a net is its most readable one
    net_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in net_name or len(name) < len(net_name[bit])):
                net_name[bit] = name

    rows = []
    for bit, driver in drivers.items():
        loads = sinks.get(bit, [])
        if len(loads) < args.min_fanout or net_name.get(bit, "").startswith(("$glbnet", "$PACKER")):
            continue
        x, y = position[driver]
        span = max(abs(position[load][0] - x) + abs(position[load][1] - y) for load in loads)
        rows.append((span, len(loads), net_name.get(bit, str(bit)), driver))
    rows.sort(reverse=True)

    print(f"{'span':>5s} {'loads':>6s}  net  (driver)")
    for span, loads, name, driver in rows[:args.count]:
        print(f"{span:5d} {loads:6d}  {name}  ({driver})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

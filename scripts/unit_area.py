#!/usr/bin/env python3
"""Count the mapped cells of each unit in a netlist synthesized with its hierarchy kept."""
import argparse
import collections
import json
import sys

from pnr import unit_of

# units as scripts/pnr.py names them, with the name and the LUT, EBR and
# multiplier estimates of the requirements
ESTIMATES = {
    "adc capture": ("ADC capture and alignment (2)", 2400, 0, 0),
    "channel processors": ("Channel pulse processor (16)", 28800, 32, 80),
    "merge": ("Timestamp merge", 3500, 16, 0),
    "coincidence": ("Neighbor coincidence", 4000, 4, 8),
    "spectra": ("Spectrum banks and counters", 5600, 64, 0),
    "buffer and sdram": ("SDRAM controller and buffer", 2000, 6, 0),
    "ethernet": ("Ethernet, UDP and register bridge", 3500, 8, 0),
    "pixel control and registers": ("Pixel control, registers, ADC setup, clocks", 1500, 2, 0),
}

# a carry cell holds two LUTs and a 16x4 RAM takes two LUT positions
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the design with its hierarchy kept")
    parser.add_argument("--top", default="dpp_top")
    args = parser.parse_args()

    with open(args.netlist) as f:
        modules = json.load(f)["modules"]
    if args.top not in modules:
        sys.exit(f"{args.netlist}: no module {args.top}")

    memo = {}

    # primitives appear as empty modules, some under a parameter-hash name
    def base_name(kind):
        return kind.split("\\")[-1]

    def cells_of(name):
        if name not in memo:
            total = collections.Counter()
            for cell in modules[name]["cells"].values():
                if cell["type"] in modules and modules[cell["type"]]["cells"]:
                    total += cells_of(cell["type"])
                else:
                    total[base_name(cell["type"])] += 1
            memo[name] = total
        return memo[name]

    # unit instances by their name, primitives of the top level as glue
    per_unit = collections.defaultdict(collections.Counter)
    unknown = []
    for instance, cell in modules[args.top]["cells"].items():
        if cell["type"] in modules and modules[cell["type"]]["cells"]:
            unit = unit_of(instance)
            if unit not in ESTIMATES:
                unknown.append(instance)
            per_unit[unit] += cells_of(cell["type"])
        else:
            per_unit["glue"][base_name(cell["type"])] += 1

    if unknown:
        sys.exit("instances of no known unit: " + ", ".join(sorted(unknown)))
    print("| Unit | LUTs | Estimate | FF | EBR | Estimate | MULT | Estimate |")
    print("|---|---|---|---|---|---|---|---|")
    totals = collections.Counter()
    rows = dict(ESTIMATES, glue=("Top-level glue", 0, 0, 0))
    for unit, (title, luts_estimate, ebr_estimate, mult_estimate) in rows.items():
        counts = per_unit.get(unit, collections.Counter())
        luts = sum(counts[kind] * weight for kind, weight in LUT_WEIGHT.items())
        row = (luts, luts_estimate, counts["TRELLIS_FF"], counts["DP16KD"], ebr_estimate,
               counts["MULT18X18D"], mult_estimate)
        totals.update(dict(zip(range(7), row)))
        print(f"| {title} | " + " | ".join(f"{value:,}" for value in row) + " |")
    print("| Total | " + " | ".join(f"{totals[i]:,}" for i in range(7)) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())

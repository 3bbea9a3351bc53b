#!/usr/bin/env python3
"""Count the mapped cells of each unit in a netlist synthesized with its hierarchy kept."""
import argparse
import collections
import json
import re
import sys

# estimates of the requirements: LUT, EBR, multiplier
ESTIMATES = {
    "ADC capture and alignment (2)": (2400, 0, 0),
    "Channel pulse processor (16)": (28800, 32, 80),
    "Timestamp merge": (3500, 16, 0),
    "Neighbor coincidence": (4000, 4, 8),
    "Spectrum banks and counters": (5600, 64, 0),
    "SDRAM controller and buffer": (2000, 6, 0),
    "Ethernet, UDP and register bridge": (3500, 8, 0),
    "Pixel control, registers, ADC setup, clocks": (1500, 2, 0),
}

UNITS = [
    ("ADC capture and alignment (2)", r"^adc[ab]$"),
    ("Channel pulse processor (16)", r"^channels\[\d+\]"),
    ("Timestamp merge", r"^merge$"),
    ("Neighbor coincidence", r"^coinc$"),
    ("Spectrum banks and counters", r"^spectra$"),
    ("SDRAM controller and buffer", r"^buffer$"),
    ("Ethernet, UDP and register bridge", r"^ethernet$"),
    ("Pixel control, registers, ADC setup, clocks", r"^(pixel|registers|clocks)$"),
]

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

    per_unit = collections.defaultdict(collections.Counter)
    for instance, cell in modules[args.top]["cells"].items():
        unit = next((u for u, pattern in UNITS if re.match(pattern, instance)), "Top-level glue")
        if cell["type"] in modules and modules[cell["type"]]["cells"]:
            per_unit[unit] += cells_of(cell["type"])
        else:
            per_unit[unit][base_name(cell["type"])] += 1

    print("| Unit | LUTs | Estimate | FF | EBR | Estimate | MULT | Estimate |")
    print("|---|---|---|---|---|---|---|---|")
    totals = collections.Counter()
    for unit in [u for u, _ in UNITS] + ["Top-level glue"]:
        counts = per_unit.get(unit, collections.Counter())
        luts = sum(counts[kind] * weight for kind, weight in LUT_WEIGHT.items())
        estimate = ESTIMATES.get(unit, (0, 0, 0))
        row = (luts, estimate[0], counts["TRELLIS_FF"], counts["DP16KD"], estimate[1],
               counts["MULT18X18D"], estimate[2])
        totals.update(dict(zip(range(7), row)))
        print(f"| {unit} | " + " | ".join(f"{value:,}" for value in row) + " |")
    print("| Total | " + " | ".join(f"{totals[i]:,}" for i in range(7)) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())

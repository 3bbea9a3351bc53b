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

# units that the field upgrade may grow, by at most a tenth of the shipped release's figures
GROWING = ("coincidence", "spectra")
GROWTH_LIMIT = 0.10

# a carry cell holds two LUTs and a 16x4 RAM takes two LUT positions
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the design with its hierarchy kept")
    parser.add_argument("--top", default="dpp_top")
    parser.add_argument("--baseline", help="the table this script printed for the shipped release")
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
    figures = {}
    for unit, (title, luts_estimate, ebr_estimate, mult_estimate) in rows.items():
        counts = per_unit.get(unit, collections.Counter())
        luts = sum(counts[kind] * weight for kind, weight in LUT_WEIGHT.items())
        row = (luts, luts_estimate, counts["TRELLIS_FF"], counts["DP16KD"], ebr_estimate,
               counts["MULT18X18D"], mult_estimate)
        figures[title] = (luts, counts["DP16KD"], counts["MULT18X18D"])
        totals.update(dict(zip(range(7), row)))
        print(f"| {title} | " + " | ".join(f"{value:,}" for value in row) + " |")
    print("| Total | " + " | ".join(f"{totals[i]:,}" for i in range(7)) + " |")
    return compare(args.baseline, figures) if args.baseline else 0


def read_table(path):
    """LUT, EBR and multiplier figures of each unit in a table printed by this script."""
    figures = {}
    with open(path) as f:
        for line in f:
            cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
            if len(cells) == 8 and cells[0] not in ("Unit", "Total") and not cells[0].startswith("---"):
                try:
                    values = [int(cell.replace(",", "")) for cell in cells[1:]]
                except ValueError:
                    sys.exit(f"{path}: row not understood: {line.strip()}")
                figures[cells[0]] = (values[0], values[3], values[5])
    if not figures:
        sys.exit(f"{path}: no unit rows")
    return figures


def compare(path, figures):
    """Both releases side by side, failing when a growing unit exceeds its limit."""
    baseline = read_table(path)
    print()
    print("| Unit | LUTs before | LUTs now | EBR before | EBR now | MULT before | MULT now |")
    print("|---|---|---|---|---|---|---|")
    failed = 0
    for unit, (title, *_) in ESTIMATES.items():
        if title not in baseline:
            sys.exit(f"{path}: no row for {title}")
        before, now = baseline[title], figures[title]
        print(f"| {title} | " + " | ".join(f"{b:,} | {n:,}" for b, n in zip(before, now)) + " |")
        if unit in GROWING:
            for kind, b, n in zip(("LUTs", "EBRs", "multipliers"), before, now):
                limit = int(b * (1 + GROWTH_LIMIT))
                if n > limit:
                    print(f"FAIL {title}: {n:,} {kind} against at most {limit:,} ({b:,} and a tenth)")
                    failed += 1
    print(f"growth check: {failed} over the limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

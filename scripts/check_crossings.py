#!/usr/bin/env python3
"""Check every clock-domain crossing of a routed design against its bound.

The bounds are those of the clock and reset plan, kept per synchronizer in
flow/crossings.tsv. nextpnr cannot be told them, so they are read back from
the detailed net timing of its report (--report with --detailed-timing-report),
which gives for every endpoint the arrival from the launching clock edge.
"""
import argparse
import collections
import json
import re
import sys

EVENT = re.compile(r"^(posedge|negedge) (?:\$glbnet\$)?(.+)$")


def clock_of(event):
    if event == "<async>":
        return "async"
    match = EVENT.match(event)
    if not match:
        raise ValueError(f"unparsed clock event '{event}'")
    return match.group(2)


def load_rows(path):
    rows = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected 5 tab-separated fields, got {len(fields)}")
            source, destination, pattern, bound, signal = fields
            # a bound may give a lower limit too, as "low-high"
            low, _, high = bound.rpartition("-") if bound != "none" else ("", "", "none")
            rows.append({
                "line": number,
                "from": source,
                "to": destination,
                "pattern": re.compile(pattern),
                "bound": None if high == "none" else float(high),
                "low": float(low) if low else None,
                "signal": signal,
                "nets": 0,
                "worst": 0.0,
                "worst_net": "",
                "least": None,
                "least_net": "",
            })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a finished route")
    parser.add_argument("--table", default="flow/crossings.tsv")
    args = parser.parse_args()

    with open(args.report) as f:
        report = json.load(f)
    if "detailed_net_timings" not in report:
        sys.exit(f"{args.report}: no detailed net timing (route with --detailed-timing-report)")
    rows = load_rows(args.table)

    errors = []
    unbounded = collections.defaultdict(list)
    unnamed = collections.defaultdict(list)
    crossings = 0
    for net in report["detailed_net_timings"]:
        source = clock_of(net["event"])

        # nextpnr lists an endpoint once per launching clock but names only
        # the first launching clock of the net, so an endpoint listed twice
        # may be a crossing even where its clock is the named one
        from_ram = "$DPRAM_COMB" in net.get("driver", "") and net.get("port") in ("F0", "F1", "F")
        entries = collections.defaultdict(list)
        for endpoint in net["endpoints"]:
            entries[(endpoint["cell"], endpoint["port"], endpoint["event"])].append(endpoint["delay"])

        for (cell, port, event), delays in entries.items():
            destination = clock_of(event)
            delay = max(max(pair) for pair in delays)
            shortest = min(min(pair) for pair in delays)
            name = f'{net["net"]} -> {cell}.{port}'
            if source != destination:
                matched = [row for row in rows
                           if row["from"] == source and row["to"] == destination and row["pattern"].search(cell)]
                crossings += 1
                if not matched:
                    unbounded[(source, destination)].append(name)
                    continue
            elif len(delays) > 1:
                matched = [row for row in rows if row["to"] == destination and row["pattern"].search(cell)]
                crossings += 1
                if not matched:
                    unnamed[destination].append(name)
                    continue
            elif from_ram:
                # a distributed RAM output is timed from its read address
                # only, so a RAM written on another clock is named by the row
                # of its read register
                matched = [row for row in rows if row["to"] == destination and row["from"] != destination
                           and row["pattern"].search(cell)]
                if not matched:
                    continue
                crossings += 1
            else:
                continue
            row = matched[0]
            row["nets"] += 1
            if delay > row["worst"]:
                row["worst"] = delay
                row["worst_net"] = name
            if row["least"] is None or shortest < row["least"]:
                row["least"] = shortest
                row["least_net"] = name

    if crossings == 0:
        errors.append("no crossing net found in the report")

    print(f"{'from':10} {'to':14} {'signal':40} {'nets':>5} {'least ns':>9} {'worst ns':>9} {'bound ns':>11}")
    for row in rows:
        bound = "none" if row["bound"] is None else f'{row["bound"]:.2f}'
        if row["low"] is not None:
            bound = f'{row["low"]:.2f}-{bound}'
        least = 0.0 if row["least"] is None else row["least"]
        print(f'{row["from"]:10} {row["to"]:14} {row["signal"][:40]:40} {row["nets"]:5d} {least:9.2f} '
              f'{row["worst"]:9.2f} {bound:>11}')
        if row["nets"] == 0:
            errors.append(f'{args.table}:{row["line"]}: no net found for {row["from"]} -> {row["to"]} {row["signal"]}')
        elif row["bound"] is not None and row["worst"] > row["bound"]:
            errors.append(f'{args.table}:{row["line"]}: {row["signal"]} {row["worst"]:.2f} ns over its bound '
                          f'{row["bound"]:.2f} ns ({row["worst_net"]})')
        if row["nets"] and row["low"] is not None and row["least"] < row["low"]:
            errors.append(f'{args.table}:{row["line"]}: {row["signal"]} {row["least"]:.2f} ns under its lower '
                          f'bound {row["low"]:.2f} ns ({row["least_net"]})')

    for (source, destination), nets in sorted(unbounded.items()):
        errors.append(f"{source} -> {destination}: {len(nets)} crossing nets without a bound, "
                      f"for example {nets[0]}")

    for destination, nets in sorted(unnamed.items()):
        errors.append(f"{destination}: {len(nets)} endpoints also launched by a clock that the report does not "
                      f"name, without a row, for example {nets[0]}")

    # the worst whole path of each pair of clocks, which includes logic
    # before the last net, against the loosest bound of that pair
    for path in report.get("critical_paths", []):
        source, destination = clock_of(path["from"]), clock_of(path["to"])
        if source == destination:
            continue
        total = sum(step["delay"] for step in path["path"])
        bounds = [row["bound"] for row in rows if row["from"] == source and row["to"] == destination]
        if not bounds:
            errors.append(f"{source} -> {destination}: worst path {total:.2f} ns without a bound")
            continue
        if None in bounds:
            continue
        if total > max(bounds):
            errors.append(f"{source} -> {destination}: worst path {total:.2f} ns over the loosest bound "
                          f"{max(bounds):.2f} ns of the pair")

    print(f"{crossings} crossing net endpoints, {len(rows)} rows")
    for error in errors:
        print("FAIL", error)
    if errors:
        sys.exit(1)
    print("every crossing within its bound")


if __name__ == "__main__":
    main()

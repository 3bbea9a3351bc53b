#!/usr/bin/env python3
"""Place and route the whole design on one or more seeds side by side and summarise each run."""
import argparse
import collections
import json
import os
import re
import shlex
import struct
import subprocess
import sys
import zlib

TOP = "dpp_top"
LPF = ["constraints/dpp.lpf", "constraints/pins.lpf"]
FLOORPLAN = "flow/floorplan.py"
ROUTE_CLOCKS = "flow/route_clocks.py"
RECEIVE_CLOCK = "flow/receive_clock.py"

# router1 without timing weights finished every route of the whole design
# that was left to run, in 14 to 62 minutes, where router2 levelled off above
# a few hundred overused wires (runs/top/README.md, runs F, R and S); a placed
# netlist routed in its own process uses the same options
ROUTE_OPTIONS = ["--router", "router1", "--no-tmdriv"]

# unit of a cell from the first level of its hierarchical name
UNIT_PATTERNS = [
    ("adc capture", re.compile(r"^adc[ab]")),
    ("channel processors", re.compile(r"^(g_channel|channel)")),
    ("merge", re.compile(r"^merge")),
    ("coincidence", re.compile(r"^(coinc|cluster)")),
    ("spectra", re.compile(r"^(g_spectrum|spectrum|spectra)")),
    ("buffer and sdram", re.compile(r"^(buffer|sdram)")),
    ("ethernet", re.compile(r"^eth")),
    ("pixel control and registers", re.compile(r"^(pixel|registers|reg_file|clocks)")),
]


def unit_of(name):
    first = name.split(".")[0].lstrip("\\")
    for unit, pattern in UNIT_PATTERNS:
        if pattern.search(first):
            return unit
    return "other"


def run_seed(build, seed, extra, tag, placer, netlist, floorplan, separate):
    out = os.path.join(build, "pnr", f"seed{seed}{tag}")
    os.makedirs(out, exist_ok=True)
    device = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8"]
    for lpf in LPF:
        device += ["--lpf", lpf]
    results = ["--textcfg", os.path.join(out, TOP + ".config"),
               "--report", os.path.join(out, "report.json"), "--detailed-timing-report",
               "--write", os.path.join(out, "routed.json"), "--post-route", RECEIVE_CLOCK,
               "--log", os.path.join(out, "nextpnr.log")]
    place = device + ["--json", netlist or os.path.join(build, "synth", TOP + ".json"),
                      "--seed", str(seed), "--placer", placer]
    if floorplan:
        place += ["--pre-place", floorplan]
    if not separate:
        commands = [place + results + (extra if extra else ROUTE_OPTIONS)]
    else:
        # timing-driven placement, then a route of the placed netlist in a
        # second process with its own options
        # the clock constraints of the lpf name the nets before packing, so
        # the route takes the targets that the placement log gives each clock
        placed = os.path.join(out, "placed.json")
        place_log = os.path.join(out, "place.log")
        commands = [place + ["--timing-allow-fail", "--no-route", "--write", placed, "--log", place_log],
                    ["env", "PLACE_LOG=" + place_log] + device
                    + ["--json", placed, "--no-pack", "--no-place", "--pre-route", ROUTE_CLOCKS] + results
                    + (extra if extra else ROUTE_OPTIONS)]
    # the floorplan script reports its regions on stdout
    console = open(os.path.join(out, "console.txt"), "w")
    script = " && ".join(" ".join(shlex.quote(part) for part in command) for command in commands)
    environment = dict(os.environ, RECEIVE_CLOCK_REPORT=os.path.join(out, "receive_clock.txt"))
    return subprocess.Popen(["sh", "-c", script], stdout=console, stderr=subprocess.STDOUT, env=environment), out


def summarise(out):
    log_path = os.path.join(out, "nextpnr.log")
    report_path = os.path.join(out, "report.json")
    lines = []
    if not os.path.isfile(report_path):
        lines.append("no report: place and route did not finish")
        if os.path.isfile(log_path):
            with open(log_path, errors="replace") as f:
                lines += ["  " + l.rstrip() for l in f.readlines()[-15:]]
        return lines, False

    with open(report_path) as f:
        report = json.load(f)
    met = bool(report.get("fmax"))
    if not met:
        lines.append("no routed timing in the report")
    lines.append("clock                              achieved   target")
    for clock, figures in sorted(report.get("fmax", {}).items()):
        achieved, target = figures["achieved"], figures["constraint"]
        ok = achieved >= target
        met &= ok
        lines.append(f"{clock:34s} {achieved:8.2f} {target:8.2f}  {'met' if ok else 'MISSED'}")
    with open(log_path, errors="replace") as f:
        log = f.read()
    # nextpnr prints the count of hold (minimum delay) violations only when it is not zero
    hold = re.search(r"(\d+) Hold/min time violations", log)
    # the critical path report follows routing only
    if "Critical path report" in log and "Program finished normally" in log:
        lines.append(f"hold violations: {hold.group(1) if hold else 0}")
    else:
        lines.append("hold: not analysed, the route did not finish")
        met = False
    utilisation = report.get("utilization", {})
    for resource in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
        if resource in utilisation:
            used = utilisation[resource]["used"]
            available = utilisation[resource]["available"]
            lines.append(f"{resource:14s} {used:7d} / {available:7d}")
    return lines, met


def unit_utilisation(out):
    routed = os.path.join(out, "routed.json")
    counts = collections.defaultdict(collections.Counter)
    with open(routed) as f:
        design = json.load(f)
    # nextpnr names the placed module "top"
    module = next(iter(design["modules"].values()))

    # carry cells that the packer adds have no name of their own, so they
    # take the unit of a cell on one of their nets
    units = {name: unit_of(name) for name in module["cells"]}
    fanout = collections.Counter(bit for cell in module["cells"].values()
                                 for bits in cell["connections"].values() for bit in bits)
    bit_unit = {}
    for name, cell in module["cells"].items():
        if units[name] != "other":
            for bits in cell["connections"].values():
                for bit in bits:
                    if isinstance(bit, int) and fanout[bit] <= 8:
                        bit_unit.setdefault(bit, units[name])
    pending = [name for name in module["cells"] if name.startswith("$nextpnr_CCU")]
    while pending:
        left = []
        for name in pending:
            bits = [bit for bits in module["cells"][name]["connections"].values() for bit in bits
                    if isinstance(bit, int) and fanout[bit] <= 8]
            found = [bit_unit[bit] for bit in bits if bit in bit_unit]
            if found:
                units[name] = found[0]
                for bit in bits:
                    bit_unit.setdefault(bit, found[0])
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left

    positions = []
    for name, cell in module["cells"].items():
        unit = units[name]
        kind = cell["type"]
        if kind == "TRELLIS_COMB":
            mode = cell.get("parameters", {}).get("MODE", "LOGIC")
            counts[unit]["LUT"] += 2 if mode == "DPRAM" else 1
        elif kind in ("TRELLIS_FF", "DP16KD", "MULT18X18D"):
            counts[unit][kind] += 1
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            positions.append((int(match.group(1)), int(match.group(2)), unit))
    return counts, positions


def write_png(path, positions, width=128, height=96, scale=4):
    colours = {
        "adc capture": (230, 25, 75), "channel processors": (60, 180, 75), "merge": (255, 225, 25),
        "coincidence": (0, 130, 200), "spectra": (245, 130, 48), "buffer and sdram": (145, 30, 180),
        "ethernet": (70, 240, 240), "pixel control and registers": (240, 50, 230), "other": (128, 128, 128)}
    w, h = width * scale, height * scale
    image = [[(255, 255, 255)] * w for _ in range(h)]
    for x, y, unit in positions:
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                if y * scale + dy < h and x * scale + dx < w:
                    image[y * scale + dy][x * scale + dx] = colours[unit]
    raw = b"".join(b"\0" + bytes(c for pixel in row for c in pixel) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", w, h, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))
    return colours


# other seeds that must meet every check beside the committed one
OTHERS_NEEDED = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--extra-seeds", type=int, nargs="*", default=[])
    parser.add_argument("--tag", default="", help="suffix of the run folders")
    parser.add_argument("--placer", default="static")
    parser.add_argument("--netlist", help="synthesized netlist, build/synth/dpp_top.json by default")
    parser.add_argument("--floorplan", default=FLOORPLAN, help="pre-place script, empty for none")
    parser.add_argument("--separate", action="store_true",
                        help="place with timing weights in one process and route the placed netlist in another")
    parser.add_argument("--summarise-only", action="store_true",
                        help="summarise finished runs again without running nextpnr")
    parser.add_argument("--nextpnr-args", nargs=argparse.REMAINDER, default=[],
                        help="router and timing options in place of the default ones")
    args = parser.parse_args()
    build = os.environ.get("BUILD", "build")

    seeds = [args.seed] + args.extra_seeds
    if args.summarise_only:
        runs = [(seed, None, os.path.join(build, "pnr", f"seed{seed}{args.tag}")) for seed in seeds]
    else:
        runs = [(seed,) + run_seed(build, seed, args.nextpnr_args, args.tag, args.placer, args.netlist,
                                        args.floorplan, args.separate) for seed in seeds]
    seed_met = {}
    for seed, process, out in runs:
        if process is None:
            returncode = 0 if os.path.isfile(os.path.join(out, "report.json")) else 1
        else:
            returncode = process.wait()
        lines, met = summarise(out)
        lines.insert(0, f"seed {seed}: " + ("summary of an earlier run" if process is None
                                             else f"nextpnr exit {returncode}"))
        # a missed clock makes nextpnr exit with an error after writing its results
        if os.path.isfile(os.path.join(out, "routed.json")):
            counts, positions = unit_utilisation(out)
            lines.append("unit                              LUT      FF   EBR  MULT")
            for unit in sorted(counts):
                c = counts[unit]
                lines.append(f"{unit:30s} {c['LUT']:7d} {c['TRELLIS_FF']:7d} {c['DP16KD']:5d} {c['MULT18X18D']:5d}")
            write_png(os.path.join(out, "placement.png"), positions)
        # the crossings are bounded from the routed delays, since nextpnr
        # cannot be told their bounds
        if os.path.isfile(os.path.join(out, "report.json")):
            check = subprocess.run([sys.executable, "scripts/check_crossings.py", os.path.join(out, "report.json")],
                                   capture_output=True, text=True)
            with open(os.path.join(out, "crossings.txt"), "w") as f:
                f.write(check.stdout + check.stderr)
            lines += (check.stdout + check.stderr).strip().splitlines()[-8:]
            met &= check.returncode == 0
        # the SDRAM budget assumes the pin registers in the I/O cells
        if os.path.isfile(os.path.join(out, "routed.json")):
            check = subprocess.run([sys.executable, "scripts/check_io_registers.py", os.path.join(out, "routed.json")],
                                   capture_output=True, text=True)
            with open(os.path.join(out, "io_registers.txt"), "w") as f:
                f.write(check.stdout + check.stderr)
            lines += (check.stdout + check.stderr).strip().splitlines()[-4:]
            met &= check.returncode == 0
        else:
            lines.append("FAIL no routed netlist for the I/O register check")
            met = False
        seed_met[seed] = met and returncode == 0
        with open(os.path.join(out, "summary.txt"), "w") as f:
            f.write("\n".join(lines) + "\n")
        print("\n".join(lines))
    # a release needs the committed seed and at least three of the others
    others = [seed_met[seed] for seed in args.extra_seeds]
    released = seed_met[args.seed] and (not others or sum(others) >= min(OTHERS_NEEDED, len(others)))
    print(f"committed seed {args.seed}: {'met' if seed_met[args.seed] else 'MISSED'}; "
          f"other seeds met: {sum(others)} of {len(others)}")
    return 0 if released else 1


if __name__ == "__main__":
    sys.exit(main())

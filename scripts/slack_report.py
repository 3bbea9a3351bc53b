#!/usr/bin/env python3
"""Setup slack of every endpoint of a routed nextpnr-ecp5 design, with the worst paths of each clock."""
import argparse
import collections
import json
import os
import re
import sys
import time

DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8"

EPILOG = """\
The analysis reads the routed netlist that nextpnr-ecp5 writes with --write
and the report that it writes with --report and --detailed-timing-report,
both from the same run. The detailed_net_timings of the report hold the
arrival time at each register input rather than the delay of each net, so
every net delay is recomputed from the ROUTING attribute of the net. Each
bound pip gets the delay of its Trellis pip class for speed grade 8 (the base
delay times 1.1, plus the fanout adder for each pip bound on its source
wire), which is how nextpnr-ecp5 builds its own figures. Cell delays, clock-to-out and setup times come from the Trellis cell
database of the same grade, mapped onto the packed cells in the way that
nextpnr does. Where nextpnr's critical paths in the report show an arc, its
figure is used and any difference from the database is printed in the header.

Arrival times are propagated forward from every startpoint and kept apart by
launch clock and edge. Startpoints are the Q output of TRELLIS_FF, the data
outputs of DP16KD and the data outputs of IOLOGIC and SIOLOGIC. Endpoints are
the DI, M, CE and LSR inputs of TRELLIS_FF, the inputs of DP16KD, the write
inputs of distributed RAM and the inputs of IOLOGIC and SIOLOGIC.
MULT18X18D without registers is combinational from A and B to P, and a
registered one stops the script. The read data of distributed RAM is
combinational from its read address, so the write-to-read path through the
RAM is not timed, as in nextpnr.

IOLOGIC and SIOLOGIC carry nextpnr's own fixed figures of 0.5 ns clock-to-out
and 0.1 ns setup, because the database has none for the packed cells. The
following cells are timing boundaries: TRELLIS_IO (its O output launches and
its I and T inputs capture on the async domain), DCCA, EHXPLLL,
TRELLIS_ECLKBUF, ECLKSYNCB and CLKDIVF (clock network, ECLKSYNCB STOP and
CLKDIVF RST and ALIGNWD capture on the async domain), USRMCLK (async endpoint)
and TRELLIS_RAMW, whose write address and data pass through with zero delay.
Any other cell type stops the script.

Slack is the period of the capture clock less the arrival and the setup time,
with half the period when launch and capture are on opposite edges of the same
clock. Periods come from the constraints in the report and can be given with
--clock. Paths between different clocks or from the async domain are listed
apart, without slack. With --endpoints, every failing endpoint of each clock
is written to a tab-separated file with its slack and startpoint.

With --placed, the netlist is the one nextpnr-ecp5 writes after placement
with --no-route, and the targets and nextpnr's own estimates are read from the
last timing summary of its log. Each net then gets nextpnr's estimate before
routing, 76 ps per step of its distance measure (3 steps plus one per tile
beyond five and two per tile up to five in each direction), with no delay for
carry links, wide-function links and a LUT feeding its own flip-flop. The
critical path comparison is replaced by a comparison of the estimated fmax of
every clock, which must be within 20% of nextpnr's. On the placements of run I
and run Q these estimates came out 2 to 16% below nextpnr's; the cause of the
difference was not found, so a placed report ranks paths and does not replace
nextpnr's figures.

The worst path of every clock is compared with the critical path that
nextpnr reports. The script exits with status 1 when the endpoints differ
(unless the two paths have the same delay here) or when the delays differ by
more than 2%. The arrival at every endpoint is also compared with the one in
detailed_net_timings, and the count that agrees is printed but not enforced.
The script stops on a net without routing, on a sink wire that cannot be
found in the routing, on a combinational loop and on any cell type, cell
mode or RAM port that it does not know."""


# nextpnr-ecp5's estimate of a net before routing at speed grade 8: (120 - 22 * 2) ps per step
PLACED_UNIT = 76
PLACED_TOLERANCE = 0.20


def read_estimates(path):
    """The targets and estimates of the last timing summary in a nextpnr log."""
    pattern = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")
    blocks = []
    with open(path) as f:
        for line in f:
            match = pattern.search(line)
            if match:
                if not blocks or blocks[-1].get("_closed"):
                    blocks.append({})
                blocks[-1][match.group(1)] = {"achieved": float(match.group(2)), "constraint": float(match.group(3))}
            elif blocks:
                blocks[-1]["_closed"] = True
    if not blocks:
        fail(f"{path}: no 'Max frequency for clock' line")
    estimates = blocks[-1]
    estimates.pop("_closed", None)
    return estimates


def fail(message):
    sys.exit(f"slack_report: {message}")


def number(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if text and set(text) <= {"0", "1"} and len(text) > 8:
        return int(text, 2)
    return int(text)


def location(cell):
    bel = cell["attributes"].get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)/(.*)", bel)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2)), match.group(3)


# timing database

def load_database(folder):
    try:
        with open(os.path.join(folder, "cells.json")) as f:
            cells = json.load(f)
        with open(os.path.join(folder, "interconnect.json")) as f:
            interconnect = json.load(f)
    except OSError as error:
        fail(f"cannot read the Trellis timing database: {error}")

    delays = {}
    setups = {}
    for celltype, entries in cells.items():
        for entry in entries:
            if entry["type"] == "IOPath":
                source = entry["from_pin"]
                if isinstance(source, list):
                    source = source[1]
                key = (celltype, source, entry["to_pin"])
                delays.setdefault(key, min(entry["rising"][2], entry["falling"][2]))
            elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                setups.setdefault((celltype, entry["clock"][1], entry["pin"]), entry["setup"][2])

    logic = {arc[1:]: value for arc, value in delays.items() if arc[0] == "SLOGICB"}
    carry = {arc[1:]: value for arc, value in delays.items() if arc[0] == "SCCU2C"}
    table = {}
    try:
        for pin in "ABCD":
            table[f"LOGIC:{pin}>F"] = logic[pin + "0", "F0"]
            table[f"LOGIC:{pin}>OFX"] = logic[pin + "0", "OFX0"]
            for half in (0, 1):
                table[f"CARRY{half}:{pin}>F"] = carry[f"{pin}{half}", f"F{half}"]
                table[f"CARRY{half}:{pin}>FCO"] = carry[f"{pin}{half}", "FCO"]
        table["LOGIC:M>OFX"] = logic["M0", "OFX0"]
        table["LOGIC:F1>OFX"] = logic["A1", "OFX0"] - logic["A1", "F1"]
        table["LOGIC:FXA>OFX"] = logic["FXA", "OFX1"]
        table["LOGIC:FXB>OFX"] = logic["FXB", "OFX1"]
        table["CARRY0:FCI>F"] = carry["FCI", "F0"]
        table["CARRY0:FCI>FCO"] = carry["FCI", "FCO"]

        # the upper half of a CCU2 sees the carry after the lower half has already passed it on
        table["CARRY1:FCI>F"] = carry["FCI", "F1"] - carry["FCI", "FCO"]
        table["CARRY1:FCI>FCO"] = 0

        table["FF:CLK>Q"] = logic["CLK", "Q0"]
        for port, name in (("DI", "DI0"), ("M", "M0"), ("CE", "CE"), ("LSR", "LSR")):
            table[f"FF:setup:{port}"] = setups["SLOGICB", "CLK", name]
        for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            table[f"DPRAM:setup:{port}"] = setups["SDPRAME", "WCK", "WD0" if port == "WD" else port]
    except KeyError as error:
        fail(f"the timing database in {folder} has no entry {error}")
    table["RAMW:zero"] = 0

    # nextpnr's fixed figures, because the database has nothing for the packed IOLOGIC
    table["IOLOGIC:clk-to-q"] = 500
    table["IOLOGIC:setup"] = 100
    for (celltype, source, sink), value in delays.items():
        if celltype.startswith(("DP16KD:", "MULT18X18D:")):
            table[f"{celltype}:{source}>{sink}"] = value
    for (celltype, _, pin), value in setups.items():
        if celltype.startswith(("DP16KD:", "MULT18X18D:")):
            table[f"{celltype}:setup:{pin}"] = value

    pip_classes = {}
    for name, entry in interconnect.items():
        pip_classes[name] = (int(entry["delay"][2] * 1.1), int(entry["fanout"][2]))
    return table, pip_classes


# pip classes

def span_of(base):
    if base[:1] in ("H", "V") and base[1:3].isdigit():
        return f"span{base[2]}{base[0].lower()}{base[3].lower()}"
    return None


def offset_suffix(source, sink):
    text = ""
    if sink[1] < source[1]:
        text += f"n{source[1] - sink[1]}"
    elif sink[1] > source[1]:
        text += f"s{sink[1] - source[1]}"
    if sink[0] < source[0]:
        text += f"w{source[0] - sink[0]}"
    elif sink[0] > source[0]:
        text += f"e{sink[0] - source[0]}"
    return "_" + text if text else ""


LC_INPUT = re.compile(r"(J?[ABCDM]|CLK|LSR|CE)\d")
LC_OUTPUT = re.compile(r"J?[FQ]|CLK\d")


def pip_class(source, source_base, sink, sink_base):
    # carry and wide-function wires are hard-wired, and nextpnr matches F5 anywhere in the source name
    if "FCO" in source_base or "FCI" in sink_base:
        return "zero"
    if "F5" in source_base or "FX" in source_base or "FXA" in sink_base or "FXB" in sink_base:
        return "zero"

    for base in (source_base, sink_base):
        if base[:3] in ("H06", "V06") and not base.endswith("03"):
            return None
        if base[:3] in ("H02", "V02") and not base.endswith("01"):
            return None
    if source_base.endswith("_SLICE") or source_base.startswith("MUX") or sink_base.endswith("_SLICE"):
        return "slice_internal"
    if sink_base.endswith("_EBR") or source_base.endswith("_EBR"):
        return "ebr_internal"
    if "TEST" in sink_base or "TEST" in source_base:
        return None
    if any(word in sink_base or word in source_base for word in ("ALU", "MULT")) or "PRADD" in sink_base:
        return None

    source_span = span_of(source_base)
    sink_span = span_of(sink_base)
    suffix = offset_suffix(source, sink)
    if LC_INPUT.match(sink_base):
        target = sink_base[:-1].lower()
        if LC_OUTPUT.match(source_base):
            return f"{source_base[:-1].lower()}_to_{target}"
        if source_span:
            return f"{source_span}_to_{target}{suffix}"
        if "HPBX" in source_base:
            return f"global_to_{target}"
        return None
    if sink_span:
        if LC_OUTPUT.match(source_base):
            return f"{source_base[:-1].lower()}_to_{sink_span}{suffix}"
        if source_span:
            return f"{source_span}_to_{sink_span}{suffix}"
        if "HPBX" in source_base:
            return f"global_to_{sink_span}"
        return None
    if source_base.startswith("LSR") and sink_base.startswith("MUXLSR"):
        return "lsr_to_muxlsr"
    return None


PIP = re.compile(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)$")


def parse_routing(name, text):
    parts = text.split(";")
    if len(parts) % 3:
        fail(f"net {name}: cannot parse its ROUTING attribute")
    tree = {}
    source = None
    for index in range(0, len(parts), 3):
        wire, pip = parts[index], parts[index + 1]
        if not pip:
            source = wire
            continue
        match = PIP.match(pip)
        if not match:
            fail(f"net {name}: cannot parse pip {pip}")
        x, y = int(match.group(1)), int(match.group(2))
        upstream = (x + int(match.group(3)), y + int(match.group(4)))
        downstream = (x + int(match.group(6)), y + int(match.group(7)))
        tree[wire] = (f"X{upstream[0]}/Y{upstream[1]}/{match.group(5)}", upstream, match.group(5),
                      downstream, match.group(8))
    return source, tree


# sink wire of a cell port, by the Trellis wire names of its bel

SLICE_LETTERS = "ABCD"


def sink_wire(cell, port):
    if cell.location is None:
        return None
    x, y, bel = cell.location
    prefix = f"X{x}/Y{y}/"
    kind = cell.type
    match = re.match(r"SLICE([ABCD])\.(K|FF)([01])", bel)
    if kind == "TRELLIS_COMB" and match:
        slice_index = SLICE_LETTERS.index(match.group(1))
        half = int(match.group(3))
        lut = 2 * slice_index + half
        letter = match.group(1)
        if port in ("A", "B", "C", "D", "M"):
            return prefix + f"{port}{lut}_SLICE"
        if port == "FCI":
            if half:
                return prefix + f"FCI{letter}1_SLICE"
            return prefix + ("FCI_SLICE" if letter == "A" else f"FCI{letter}_SLICE")
        if port == "WD":
            return prefix + f"WD{half}{letter}_SLICE"
        if port.startswith("WAD"):
            return prefix + f"{port}{letter}_SLICE"
        if port == "WRE":
            return prefix + f"WRE{slice_index}_SLICE"
        if port in ("FXA", "FXB", "F1"):
            return prefix + f"{port}{lut}_SLICE"
    if kind == "TRELLIS_FF" and match:
        slice_index = SLICE_LETTERS.index(match.group(1))
        lut = 2 * slice_index + int(match.group(3))
        if port in ("DI", "M"):
            return prefix + f"{port}{lut}_SLICE"
        if port in ("CE", "LSR", "CLK"):
            return prefix + f"{port}{slice_index}_SLICE"
    if kind == "TRELLIS_RAMW":
        return prefix + f"{port[0]}{4 + int(port[1])}_SLICE"
    if kind == "DP16KD":
        return prefix + f"J{port}_EBR"
    if kind == "MULT18X18D":
        return prefix + f"J{port}_MULT18"
    if kind in ("IOLOGIC", "SIOLOGIC"):
        letter = bel[-1]
        suffix = "_" + kind
        if port in ("DI", "PADDI", "ECLK"):
            return prefix + f"{port}{letter}{suffix}"
        return prefix + f"J{port}{letter}{suffix}"
    if kind == "TRELLIS_IO":
        letter = bel[-1]
        names = {"I": "PADDO", "T": "PADDT", "IOLDO": "IOLDO", "IOLTO": "IOLTO"}
        if port in names:
            return prefix + f"{names[port]}{letter}_PIO"
    if kind == "CLKDIVF":
        return prefix + f"J{port}_{bel}"
    if kind == "ECLKSYNCB":
        return prefix + f"J{port}_{bel.split('_')[0]}"
    if kind == "USRMCLK":
        return prefix + f"J{port}_CCLK"
    return None


# cell timing classes

class Cell:
    __slots__ = ("name", "type", "location", "arcs", "outputs", "inputs", "connections", "directions")


SLICE_ARCS = collections.defaultdict(list)


def classify(name, raw):
    cell = Cell()
    cell.name = name
    cell.type = raw["type"]
    cell.location = location(raw)
    cell.connections = {port: bits[0] for port, bits in raw["connections"].items()
                        if bits and isinstance(bits[0], int)}
    cell.directions = raw["port_directions"]
    cell.arcs = {}
    cell.outputs = []
    cell.inputs = []
    parameters = raw["parameters"]
    connected = cell.connections
    kind = cell.type

    def clock_of(port, mux_parameter):
        bit = connected.get(port)
        if bit is None:
            return None
        edge = "negedge" if parameters.get(mux_parameter, "").strip() == "INV" else "posedge"
        return bit, edge

    if kind == "TRELLIS_COMB":
        mode = parameters.get("MODE", "LOGIC")
        if mode in ("LOGIC", "DPRAM"):
            prefix = "LOGIC"
        elif mode == "CCU2":
            prefix = f"CARRY{int(cell.location[2][-1])}" if cell.location else None
            if prefix is None:
                fail(f"cell {name}: CCU2 without a placement")
        elif mode == "RAMW_BLOCK":
            if any(port in connected for port in ("A", "B", "C", "D", "F")):
                fail(f"cell {name}: RAMW_BLOCK with connected logic ports")
            return cell
        else:
            fail(f"cell {name}: unknown TRELLIS_COMB mode {mode}")
        for source, sink, key in SLICE_ARCS[prefix]:
            if source in connected and sink in connected:
                cell.arcs.setdefault(source, []).append((sink, key))
        if mode == "DPRAM":
            clock = clock_of("WCK", "WCKMUX")
            for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                if port in connected:
                    cell.inputs.append((port, clock, f"DPRAM:setup:{port}"))
    elif kind == "TRELLIS_FF":
        clock = clock_of("CLK", "CLKMUX")
        if "Q" in connected:
            cell.outputs.append(("Q", clock, "FF:CLK>Q"))
        for port in ("DI", "M", "CE", "LSR"):
            if port in connected:
                cell.inputs.append((port, clock, f"FF:setup:{port}"))
    elif kind == "TRELLIS_RAMW":
        pairs = {"A0": "WADO3", "A1": "WDO1", "B0": "WADO1", "B1": "WDO3",
                 "C0": "WADO2", "C1": "WDO0", "D0": "WADO0", "D1": "WDO2"}
        for source, sink in pairs.items():
            if source in connected and sink in connected:
                cell.arcs[source] = [(sink, "RAMW:zero")]
    elif kind == "DP16KD":
        regmode = f"DP16KD:REGMODE_A={parameters.get('REGMODE_A', 'NOREG')},REGMODE_B={parameters.get('REGMODE_B', 'NOREG')}"
        pseudo_dual = number(parameters.get("DATA_WIDTH_A", 18)) == 36
        clocks = {"A": clock_of("CLKA", "CLKAMUX"), "B": clock_of("CLKB", "CLKBMUX")}
        for port in connected:
            if port in ("CLKA", "CLKB"):
                continue
            half = port.rstrip("0123456789")[-1]
            if half not in "AB":
                fail(f"cell {name}: unknown DP16KD port {port}")
            output = cell.directions[port] == "output"
            domain = half
            if pseudo_dual:
                read_side = output or port in ("OCEB", "CEB") or re.fullmatch(r"ADB([5-9]|1[0-3])", port)
                domain = "B" if read_side else "A"
            if output:
                cell.outputs.append((port, clocks[domain], f"{regmode}:CLK{half}>{port}"))
            else:
                cell.inputs.append((port, clocks[domain], f"{regmode}:setup:{port}"))
    elif kind == "MULT18X18D":
        registers = [part for part in ("INPUTA", "INPUTB", "PIPELINE", "OUTPUT")
                     if parameters.get(f"REG_{part}_CLK", "NONE").strip() != "NONE"]
        if not registers:
            for port in connected:
                if re.fullmatch(r"[AB]\d+", port):
                    cell.arcs[port] = [(sink, f"MULT18X18D:REGS=NONE:{port[0]}>P")
                                       for sink in connected if re.fullmatch(r"P\d+", sink)]
        else:
            fail(f"cell {name}: registered MULT18X18D ({', '.join(registers)}) is not supported")
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        clock = clock_of("CLK", "CLKIMUX")
        for port in connected:
            if port in ("CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
                continue
            if cell.directions[port] == "output":
                cell.outputs.append((port, clock, "IOLOGIC:clk-to-q"))
            else:
                cell.inputs.append((port, clock, "IOLOGIC:setup"))
    elif kind == "TRELLIS_IO":
        if "O" in connected:
            cell.outputs.append(("O", None, None))
        for port in ("I", "T"):
            if port in connected:
                cell.inputs.append((port, None, None))
    elif kind == "CLKDIVF":
        for port in ("RST", "ALIGNWD"):
            if port in connected:
                cell.inputs.append((port, None, None))
    elif kind == "ECLKSYNCB":
        if "STOP" in connected:
            cell.inputs.append(("STOP", None, None))
    elif kind == "USRMCLK":
        for port in connected:
            cell.inputs.append((port, None, None))
    elif kind in ("DCCA", "EHXPLLL", "TRELLIS_ECLKBUF"):
        pass
    else:
        fail(f"cell {name}: cell type {kind} is not supported")
    return cell


def event_name(clock_name, edge):
    return "<async>" if clock_name is None else f"{edge} {clock_name}"


Check = collections.namedtuple("Check", "slack cell port data allowed event bit")


def group_of(name, depth):
    levels = name.split(".")[:-1]
    if not levels:
        return "(top level)"
    return ".".join(levels[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("routed", help="routed.json written by nextpnr-ecp5 --write")
    parser.add_argument("--report", help="report.json of the same run (default: beside routed.json)")
    parser.add_argument("--count", type=int, default=30, help="worst endpoints listed with their path per clock")
    parser.add_argument("--clock", action="append", default=[], metavar="NET=MHZ",
                        help="target frequency of a clock net, over the one in the report")
    parser.add_argument("--endpoints", help="write every failing endpoint of each clock to this file (tab separated)")
    parser.add_argument("--database", default=DATABASE, help="Trellis timing database of the speed grade")
    parser.add_argument("--placed", metavar="LOG",
                        help="the netlist is placed, not routed: estimate every net delay from the placement "
                             "and take the targets and nextpnr's estimates from this nextpnr log")
    args = parser.parse_args()
    started = time.time()

    report_path = args.report or os.path.join(os.path.dirname(os.path.abspath(args.routed)), "report.json")
    try:
        with open(args.routed) as f:
            design = json.load(f)
        if args.placed:
            report = {"critical_paths": [], "fmax": read_estimates(args.placed)}
            report_path = args.placed
        else:
            with open(report_path) as f:
                report = json.load(f)
    except (OSError, ValueError) as error:
        fail(str(error))
    for section in ("critical_paths", "fmax") + (() if args.placed else ("detailed_net_timings",)):
        if section not in report:
            fail(f"{report_path}: no {section} section")
    modules = design.get("modules", {})
    if len(modules) != 1:
        fail(f"{args.routed}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    speed = module.get("settings", {}).get("arch.speed", "8").strip()
    if speed != "8":
        fail(f"{args.routed}: speed grade {speed}, the database is for grade 8")

    table, pip_classes = load_database(args.database)
    for key in table:
        prefix, _, arc = key.partition(":")
        if prefix in ("LOGIC", "CARRY0", "CARRY1"):
            source, sink = arc.split(">")
            SLICE_ARCS[prefix].append((source, sink, key))
    source_of = {key: "database" for key in table}

    # netlist

    net_name = {}
    routing = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                net_name[bit] = name
        routing[name] = net["attributes"].get("ROUTING", "")
    cells = {}
    driver = {}
    users = collections.defaultdict(list)
    for name, raw in module["cells"].items():
        cell = classify(name, raw)
        cells[name] = cell
        for port, bit in cell.connections.items():
            if cell.directions.get(port) == "output":
                driver[bit] = (name, port)
            else:
                users[bit].append((name, port))

    # nextpnr's own cell figures

    def arc_key(step):
        cell = cells.get(step["from"]["cell"])
        if cell is None:
            fail(f"{report_path}: unknown cell {step['from']['cell']}")
        source, sink = step["from"]["port"], step["to"]["port"]
        if step["type"] == "logic":
            for target, key in cell.arcs.get(source, []):
                if target == sink:
                    return key
        elif step["type"] == "clk-to-q":
            for port, _, key in cell.outputs:
                if port == source:
                    return key
        elif step["type"] == "setup":
            for port, _, key in cell.inputs:
                if port == source:
                    return key
        fail(f"{report_path}: no {step['type']} arc {cell.name} {source} -> {sink} in this analysis")

    disagreements = []
    for path in report["critical_paths"]:
        for step in path["path"]:
            if step["type"] in ("logic", "clk-to-q", "setup"):
                key = arc_key(step)
                value = round(step["delay"] * 1000)
                if source_of.get(key) == "database" and abs(table[key] - value) > 1:
                    disagreements.append(f"{key}: database {table[key]} ps, nextpnr {value} ps")
                table[key] = value
                source_of[key] = "nextpnr"

    # net delays from the routing

    fanout = collections.Counter()
    trees = {}
    for name, text in routing.items():
        if text.strip() and not args.placed:
            source, tree = parse_routing(name, text)
            trees[name] = (source, tree, {})
            for wire, (upstream, *_) in tree.items():
                fanout[upstream] += 1

    def pip_delay(upstream_name, upstream, source_base, downstream, sink_base):
        kind = pip_class(upstream, source_base, downstream, sink_base)
        if kind == "zero":
            return 0
        # a pip of no known class costs a flat 50 ps in nextpnr's chip database
        base, adder = pip_classes.get(kind, (50, 0)) if kind else (50, 0)
        return base + fanout[upstream_name] * adder

    def placed_delay(bit, cell_name, port):
        source = driver.get(bit)
        if source is None:
            fail(f"net {net_name.get(bit)} into {cell_name}.{port} has no driver")
        source_cell, source_port = cells[source[0]], source[1]
        sink_cell = cells[cell_name]
        if source_cell.location is None or sink_cell.location is None:
            fail(f"net {net_name.get(bit)}: {source_cell.name} or {cell_name} is not placed")
        if ((source_port == "FCO" and port == "FCI") or port in ("FXA", "FXB")
                or (source_port == "F" and port == "DI")):
            return 0
        dx = abs(source_cell.location[0] - sink_cell.location[0])
        dy = abs(source_cell.location[1] - sink_cell.location[1])
        if dx == 0 and dy == 0 and port in ("A", "B", "C", "D") and source_port in ("Q", "F"):
            return 0
        return PLACED_UNIT * (3 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))

    def net_delay(bit, cell_name, port):
        if args.placed:
            return placed_delay(bit, cell_name, port)
        name = net_name.get(bit)
        if name not in trees:
            fail(f"net {name} into {cell_name}.{port} has no routing")
        source, tree, memo = trees[name]
        wire = sink_wire(cells[cell_name], port)
        if wire is None or (wire not in tree and wire != source):
            fail(f"net {name}: no routed wire for sink {cell_name}.{port} (expected {wire})")
        if wire in memo:
            return memo[wire]
        chain = []
        cursor = wire
        while cursor != source and cursor not in memo:
            if cursor not in tree:
                fail(f"net {name}: routing to {cell_name}.{port} does not reach the source")
            chain.append(cursor)
            cursor = tree[cursor][0]
        total = memo.get(cursor, 0)
        for wire_name in reversed(chain):
            upstream_name, upstream, source_base, downstream, sink_base = tree[wire_name]
            total += pip_delay(upstream_name, upstream, source_base, downstream, sink_base)
            memo[wire_name] = total
        return total

    # clocks

    periods = {}
    for clock, entry in report["fmax"].items():
        periods[clock] = 1e6 / entry["constraint"]
    for item in args.clock:
        clock, _, frequency = item.partition("=")
        try:
            periods[clock] = 1e6 / float(frequency)
        except ValueError:
            fail(f"--clock {item}: expected NET=MHZ")

    def launch_event(clock):
        if clock is None:
            return None
        bit, edge = clock
        return (net_name[bit], edge)

    # forward propagation in topological order

    arrival = {}
    for name, cell in cells.items():
        for port, clock, key in cell.outputs:
            bit = cell.connections[port]
            if cell.type == "TRELLIS_IO":
                event = (None, None)
                delay = 0
            else:
                event = launch_event(clock)
                if event is None:
                    continue
                delay = table[key]
            arrival.setdefault(bit, {})[event] = (delay, None)

    pending = collections.Counter()
    for name, cell in cells.items():
        for source, arcs in cell.arcs.items():
            for sink, key in arcs:
                pending[cell.connections[sink]] += 1
    order = [bit for bit in net_name if pending[bit] == 0]
    position = 0
    while position < len(order):
        bit = order[position]
        position += 1
        times = arrival.get(bit)
        for cell_name, port in users.get(bit, ()):
            cell = cells[cell_name]
            arcs = cell.arcs.get(port)
            if not arcs:
                continue
            at_pin = None
            if times:
                wire = net_delay(bit, cell_name, port)
                at_pin = {event: value[0] + wire for event, value in times.items()}
            for sink, key in arcs:
                out = cell.connections[sink]
                if at_pin:
                    slot = arrival.setdefault(out, {})
                    delay = table[key]
                    for event, value in at_pin.items():
                        candidate = value + delay
                        if event not in slot or candidate > slot[event][0]:
                            slot[event] = (candidate, (cell_name, port, sink))
                pending[out] -= 1
                if pending[out] == 0:
                    order.append(out)
    if len(order) < len(net_name):
        stuck = [net_name[bit] for bit in net_name if pending[bit] > 0][:5]
        fail(f"combinational loop through {', '.join(stuck)}")

    # endpoints

    checks = collections.defaultdict(list)
    cross = {}
    arrival_at = {}
    for name, cell in cells.items():
        for port, clock, key in cell.inputs:
            bit = cell.connections[port]
            times = arrival.get(bit)
            if not times:
                continue
            wire = net_delay(bit, name, port)
            capture = launch_event(clock) if clock else (None, None)
            setup = table[key] if key else 0
            worst = None
            for event, (value, _) in times.items():
                data = value + wire + setup
                arrival_at[name, port] = max(arrival_at.get((name, port), 0), value + wire)
                if event[0] is not None and event[0] == capture[0]:
                    if event[0] not in periods:
                        fail(f"no target frequency for clock {event[0]} (give --clock)")
                    allowed = periods[event[0]] if event[1] == capture[1] else periods[event[0]] / 2
                    check = Check(allowed - data, name, port, data, allowed, event, bit)
                    if worst is None or check.slack < worst.slack:
                        worst = check
                else:
                    pair = (event_name(*event), event_name(*capture))
                    count, largest, where = cross.get(pair, (0, -1, None))
                    if data > largest:
                        largest, where = data, f"{name}.{port}"
                    cross[pair] = (count + 1, largest, where)
            if worst:
                checks[worst.event[0]].append(worst)

    def trace(bit, event):
        steps = []
        while True:
            value, previous = arrival[bit][event]
            if previous is None:
                cell_name, port = driver[bit]
                steps.append((value, cell_name, None, port))
                return list(reversed(steps))
            cell_name, port, sink = previous
            steps.append((value, cell_name, port, sink))
            bit = cells[cell_name].connections[port]

    def start_of(check):
        return trace(check.bit, check.event)[0][1]

    def where(cell_name):
        place = cells[cell_name].location
        return f"{cell_name} ({place[0]},{place[1]})" if place else cell_name

    # comparison with nextpnr

    lines = [f"slack report of {args.routed}",
             f"report {report_path}, timing database {args.database}"]
    counts = collections.Counter(source_of.values())
    lines.append(f"cell figures: {counts['nextpnr']} arcs as in nextpnr's critical paths, "
                 f"{counts['database']} from the database, IOLOGIC 0.5 ns clock-to-out and 0.1 ns setup")
    lines.extend(f"  differs: {text}" for text in disagreements)
    if args.placed:
        lines.append("net delays: estimated from the placement as nextpnr-ecp5 estimates them before routing "
                     f"({PLACED_UNIT} ps per step of its distance measure), so these are not routed figures")
    else:
        lines.append("net delays: recomputed from the routing of every net with the pip classes of speed grade 8")
    lines.append("")
    if not args.placed:
        lines.append("worst path of each clock against nextpnr's critical path")
        lines.append(f"{'clock':26s} {'nextpnr ns':>10s} {'here ns':>8s} {'error':>6s}  path here")
    failures = []
    for path in report["critical_paths"]:
        if path["from"] != path["to"] or path["from"] == "<async>":
            continue
        clock = path["from"].split(" ", 1)[1]
        steps = path["path"]
        start, end = steps[0]["from"]["cell"], steps[-1]["to"]["cell"]
        total = sum(step["delay"] for step in steps)
        candidates = checks.get(clock)
        if not candidates:
            failures.append(f"{clock}: no endpoint of this clock here")
            continue
        worst = max(candidates, key=lambda check: check.data * periods[clock] / check.allowed)
        here = worst.data / 1000
        error = abs(here - total) / total
        if start_of(worst) == start and worst.cell == end:
            verdict = "same"
        elif any(check.cell == end and abs(check.data - worst.data) <= 1 and start_of(check) == start
                 for check in candidates):
            verdict = "tie"
        else:
            verdict = "DIFFERENT"
            failures.append(f"{clock}: nextpnr has {start} -> {end}, here {start_of(worst)} -> {worst.cell}")
        if error > 0.02:
            failures.append(f"{clock}: {here:.3f} ns here against {total:.3f} ns in nextpnr")
        lines.append(f"{clock:26s} {total:10.3f} {here:8.3f} {100 * error:5.2f}%  "
                     f"{verdict}, {start_of(worst)} -> {worst.cell}.{worst.port}")

    if args.placed:
        lines.append("estimate of each clock against nextpnr's estimate after placement")
        for clock, entry in sorted(report["fmax"].items()):
            candidates = checks.get(clock)
            if not candidates:
                failures.append(f"{clock}: no endpoint of this clock here")
                continue
            here = min(1e6 * check.allowed / (check.data * periods[clock]) for check in candidates)
            error = abs(here - entry["achieved"]) / entry["achieved"]
            lines.append(f"  {clock:26s} nextpnr {entry['achieved']:7.2f} MHz, here {here:7.2f} MHz, "
                         f"{100 * error:5.2f}% apart")
            if error > PLACED_TOLERANCE:
                failures.append(f"{clock}: {here:.2f} MHz here against {entry['achieved']:.2f} MHz in nextpnr")

    # the report holds the arrival of every endpoint, which checks the whole propagation
    reported = {}
    for net in report.get("detailed_net_timings", []):
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            reported[key] = max(reported.get(key, 0), endpoint["delay"][1] * 1000)
    matched = 0
    largest = (0, "-")
    for key, value in reported.items():
        if key not in arrival_at:
            failures.append(f"{'.'.join(key)}: arrival in the report but none here")
            continue
        difference = abs(arrival_at[key] - value)
        matched += difference <= 10
        largest = max(largest, (difference, ".".join(key)))
    if not args.placed:
        lines.append(f"endpoint arrivals: {matched} of {len(reported)} within 10 ps of detailed_net_timings, "
                     f"largest difference {largest[0] / 1000:.3f} ns at {largest[1]}")
    lines.append("")

    # each clock

    failing_rows = []
    for clock in sorted(checks):
        period = periods[clock]
        ranked = sorted(checks[clock])
        failing = [check for check in ranked if check.slack < 0]
        achieved = min(1e6 * check.allowed / (check.data * period) for check in ranked)
        lines.append(f"clock {clock}: target {1e6 / period:.2f} MHz, achieved {achieved:.2f} MHz")
        lines.append(f"  {len(ranked)} endpoints, {len(failing)} failing, "
                     f"total negative slack {sum(check.slack for check in failing) / 1000:.3f} ns")
        lines.append("")

        for rank, check in enumerate(ranked[:args.count], 1):
            launch = "" if check.event[1] == "posedge" else f" (launched on {check.event[1]})"
            lines.append(f"  {rank:3d}  slack {check.slack / 1000:8.3f} ns  data {check.data / 1000:7.3f} ns  "
                         f"{check.cell}.{check.port}{launch}")
            for value, cell_name, source, sink in trace(check.bit, check.event):
                arc = f"{source}->{sink}" if source else sink
                lines.append(f"         {value / 1000:7.3f}  {arc:10s} {where(cell_name)}")
            lines.append(f"         {check.data / 1000:7.3f}  {check.port:10s} {where(check.cell)}")
            lines.append("")

        for depth, title in ((1, "unit"), (2, "block")):
            groups = collections.defaultdict(lambda: [0, 0, 0])
            for check in failing:
                group = groups[group_of(check.cell, depth)]
                group[0] += 1
                group[1] += check.slack
                group[2] = min(group[2], check.slack)
            if not groups:
                continue
            lines.append(f"  failing endpoints by {title}")
            lines.append(f"  {title:52s} {'endpoints':>9s} {'worst ns':>9s} {'total ns':>10s}")
            for group, (count, total, worst) in sorted(groups.items(), key=lambda item: item[1][1]):
                lines.append(f"  {group:52s} {count:9d} {worst / 1000:9.3f} {total / 1000:10.3f}")
            lines.append("")

        for check in failing:
            failing_rows.append(f"{clock}\t{check.slack / 1000:.3f}\t{check.data / 1000:.3f}\t"
                                f"{check.cell}.{check.port}\t{start_of(check)}")

    lines.append("paths between different clocks, without slack")
    lines.append(f"  {'launch':34s} {'capture':34s} {'endpoints':>9s} {'data ns':>8s}  worst endpoint")
    for (launch, capture), (count, largest, endpoint) in sorted(cross.items()):
        lines.append(f"  {launch:34s} {capture:34s} {count:9d} {largest / 1000:8.3f}  {endpoint}")
    lines.append("")
    lines.append(f"analysis took {time.time() - started:.0f} s")
    print("\n".join(lines))

    if args.endpoints:
        with open(args.endpoints, "w") as f:
            f.write("clock\tslack_ns\tdata_ns\tendpoint\tstartpoint\n")
            f.writelines(row + "\n" for row in failing_rows)

    for text in failures:
        print(f"slack_report: {text}", file=sys.stderr)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Assign the dpp_top board ports to CABGA554 pins from the Trellis database.

Writes constraints/pins.lpf and doc/pinplan.rst. Exits non-zero when a bank,
pair or clock-pin rule of the plan does not hold.
"""

import argparse
import json
import os
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DATABASE = "/usr/local/share/trellis/database"

# bank supply plan
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 8: 3.3}
STANDARD_VCCIO = {"LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVDS": 2.5}

# on-chip differential termination exists only in the side banks
TERMINATED_BANKS = {2, 3, 6, 7}


class PlanError(Exception):
    pass


def load_pins(database):
    path = os.path.join(database, "ECP5", DEVICE, "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, site in iodb["packages"][PACKAGE].items():
        info = meta[(site["row"], site["col"], site["pio"])]
        pins[name] = {
            "name": name,
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
            "bank": info["bank"],
            "function": info.get("function", ""),
        }
    return pins


def site_order(pin):
    return (pin["row"], pin["col"], pin["pio"])


def complement(pins, pin):
    partner = {"A": "B", "C": "D"}.get(pin["pio"])
    for other in pins.values():
        if (other["row"], other["col"], other["pio"]) == (pin["row"], pin["col"], partner):
            return other
    return None


def true_pairs(pins, bank):
    found = [p for p in pins.values() if p["bank"] == bank and p["pio"] in "AC"]
    return [p for p in sorted(found, key=site_order) if complement(pins, p)]


def pin_by_function(pins, function):
    hits = [p for p in pins.values() if p["function"] == function]
    if len(hits) != 1:
        raise PlanError(f"{function}: {len(hits)} pins in {PACKAGE}")
    return hits[0]


class Plan:
    def __init__(self, pins):
        self.pins = pins
        self.used = set()
        self.rows = []

    def take(self, port, pin, standard, direction, settings=()):
        if pin["name"] in self.used:
            raise PlanError(f"{port}: pin {pin['name']} used twice")
        self.used.add(pin["name"])
        note = ""
        if standard == "LVDS":
            partner = complement(self.pins, pin)
            self.used.add(partner["name"])
            note = partner["name"]
        self.rows.append({
            "port": port, "pin": pin, "standard": standard,
            "direction": direction, "settings": list(settings), "complement": note,
        })

    def free(self, banks):
        found = [p for p in self.pins.values()
                 if p["bank"] in banks and p["name"] not in self.used]
        return sorted(found, key=lambda p: (banks.index(p["bank"]),) + site_order(p))


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def adc_side(plan, prefix, bank, clock_function):
    pins = plan.pins
    dco = pin_by_function(pins, clock_function)
    if dco["bank"] != bank:
        raise PlanError(f"{clock_function} is in bank {dco['bank']}, not {bank}")
    pairs = [p for p in true_pairs(pins, bank) if p["name"] != dco["name"]]
    lvds = ["DIFFRESISTOR=100"]
    plan.take(f"{prefix}_dco", dco, "LVDS", "in", lvds)
    lanes = [f"{prefix}_fco"] + bus(f"{prefix}_data", 16)
    if len(pairs) < len(lanes):
        raise PlanError(f"bank {bank}: {len(pairs)} free pairs for {len(lanes)} lanes")
    for port, pin in zip(lanes, pairs):
        plan.take(port, pin, "LVDS", "in", lvds)
    control = [("sclk", "out"), ("csn", "out"), ("sdio", "inout"), ("reset", "out")]
    spare = plan.free([bank])
    for (name, direction), pin in zip(control, spare):
        settings = ["DRIVE=8"] if direction != "in" else []
        plan.take(f"{prefix}_{name}", pin, "LVCMOS25", direction, settings)


def build_plan(pins):
    plan = Plan(pins)

    # ADCs on the two side banks
    adc_side(plan, "adca", 6, "PCLKT6_0")
    adc_side(plan, "adcb", 3, "PCLKT3_0")

    # RGMII, receive clock on a primary clock pin
    plan.take("eth_rxc", pin_by_function(pins, "PCLKT2_0"), "LVCMOS25", "in")
    ethernet = [("eth_rx_ctl", "in")] + [(p, "in") for p in bus("eth_rxd", 4)]
    ethernet += [("eth_txc", "out"), ("eth_tx_ctl", "out")]
    ethernet += [(p, "out") for p in bus("eth_txd", 4)]
    ethernet += [("eth_mdc", "out"), ("eth_mdio", "inout"), ("eth_rst_n", "out"),
                 ("eth_int_n", "in")]
    spare = [p for p in plan.free([2]) if not p["function"].startswith("PCLK")]
    for (port, direction), pin in zip(ethernet, reversed(spare)):
        settings = ["DRIVE=8", "SLEWRATE=FAST"] if direction != "in" else []
        if port == "eth_int_n":
            settings = ["PULLMODE=UP"]
        plan.take(port, pin, "LVCMOS25", direction, settings)

    # reference clock on the upper left PLL input, its complement left open
    reference = pin_by_function(pins, "ULC_GPLL1T_IN")
    plan.take("ref_clk", reference, "LVCMOS33", "in")
    plan.used.add(complement(pins, reference)["name"])

    # SDRAM, data and masks in bank 1, address and control from bank 1 into bank 0
    sdram = [(p, "inout") for p in bus("sdram_dq", 32)]
    sdram += [(p, "out") for p in bus("sdram_dqm", 4)]
    sdram += [(p, "out") for p in ["sdram_clk", "sdram_cke", "sdram_csn", "sdram_rasn",
                                   "sdram_casn", "sdram_wen"]]
    sdram += [(p, "out") for p in bus("sdram_ba", 2) + bus("sdram_a", 13)]
    spare = plan.free([1, 0])
    spare = spare[:40] + list(reversed(spare[40:]))
    for (port, direction), pin in zip(sdram, spare):
        plan.take(port, pin, "LVCMOS33", direction, ["DRIVE=8", "SLEWRATE=FAST"])

    # slow board signals
    board = [("board_rst_n", "in", ["PULLMODE=UP"]),
             ("pixel_adv", "in", ["PULLMODE=DOWN"]),
             ("gate_in", "in", ["PULLMODE=DOWN"])]
    board += [(p, "out", ["DRIVE=4", "SLEWRATE=SLOW"]) for p in bus("led", 4)]
    spare = plan.free([0])
    for (port, direction, settings), pin in zip(board, spare):
        plan.take(port, pin, "LVCMOS33", direction, settings)

    # configuration flash on its dedicated pins, clock through USRMCLK
    plan.take("flash_csn", pin_by_function(pins, "HOLDN/DI/BUSY/CSSPIN/CEN"),
              "LVCMOS33", "out", ["DRIVE=8"])
    plan.take("flash_mosi", pin_by_function(pins, "D0/MOSI/IO0"), "LVCMOS33", "out",
              ["DRIVE=8"])
    plan.take("flash_miso", pin_by_function(pins, "D1/MISO/IO1"), "LVCMOS33", "in")
    return plan


def expected_ports():
    ports = ["ref_clk", "board_rst_n"]
    for side in ("adca", "adcb"):
        ports += bus(f"{side}_data", 16) + [f"{side}_dco", f"{side}_fco"]
        ports += [f"{side}_sclk", f"{side}_csn", f"{side}_sdio", f"{side}_reset"]
    ports += ["sdram_clk", "sdram_cke", "sdram_csn", "sdram_rasn", "sdram_casn", "sdram_wen"]
    ports += bus("sdram_ba", 2) + bus("sdram_a", 13) + bus("sdram_dqm", 4) + bus("sdram_dq", 32)
    ports += ["eth_rxc", "eth_rx_ctl"] + bus("eth_rxd", 4)
    ports += ["eth_txc", "eth_tx_ctl"] + bus("eth_txd", 4)
    ports += ["eth_mdc", "eth_mdio", "eth_rst_n", "eth_int_n", "pixel_adv", "gate_in"]
    ports += bus("led", 4) + ["flash_csn", "flash_mosi", "flash_miso"]
    return ports


def check(plan):
    rows = {row["port"]: row for row in plan.rows}
    missing = sorted(set(expected_ports()) - set(rows))
    extra = sorted(set(rows) - set(expected_ports()))
    if missing or extra:
        raise PlanError(f"port list differs, missing {missing}, unexpected {extra}")
    for row in plan.rows:
        pin = row["pin"]
        bank = pin["bank"]
        if bank not in BANK_VCCIO:
            raise PlanError(f"{row['port']}: bank {bank} has no supply in the plan")
        if STANDARD_VCCIO[row["standard"]] != BANK_VCCIO[bank]:
            raise PlanError(f"{row['port']}: {row['standard']} in bank {bank} "
                            f"at {BANK_VCCIO[bank]} V")
        if row["standard"] == "LVDS":
            if pin["pio"] not in "AC" or not row["complement"]:
                raise PlanError(f"{row['port']}: {pin['name']} is not the true pin of a pair")
            if bank not in TERMINATED_BANKS:
                raise PlanError(f"{row['port']}: no differential termination in bank {bank}")
    for port, function in (("adca_dco", "PCLKT6_0"), ("adcb_dco", "PCLKT3_0"),
                           ("eth_rxc", "PCLKT2_0")):
        if rows[port]["pin"]["function"] != function:
            raise PlanError(f"{port} is not on {function}")
    if "GPLL" not in rows["ref_clk"]["pin"]["function"]:
        raise PlanError("ref_clk is not on a PLL input")
    sides = {"adca": 6, "adcb": 3}
    for port, row in rows.items():
        side = port.split("_")[0]
        if side in sides and row["pin"]["bank"] != sides[side]:
            raise PlanError(f"{port} left its bank")


def port_key(port):
    if "[" in port:
        name, index = port[:-1].split("[")
        return (name, int(index))
    return (port, -1)


def write_lpf(plan, path):
    lines = ["# generated by scripts/pinplan.py, do not edit", ""]
    for row in sorted(plan.rows, key=lambda r: (r["pin"]["bank"], port_key(r["port"]))):
        settings = " ".join([f"IO_TYPE={row['standard']}"] + row["settings"])
        lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["pin"]["name"]}";')
        lines.append(f'IOBUF PORT "{row["port"]}" {settings};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(cells) for cells in body] + [rule]


def write_rst(plan, path):
    out = [".. generated by scripts/pinplan.py, do not edit", "",
           "Pin and bank plan", "=================", "",
           f"The image targets the {DEVICE} in the {PACKAGE} package. Pins, banks and pair",
           "positions are read from the Trellis device database by scripts/pinplan.py, which",
           "writes this page and constraints/pins.lpf together. The script stops with an error",
           "when a rule below is broken, so both files always describe one checked plan.", "",
           "Banks", "-----", ""]
    body = []
    for bank in sorted(BANK_VCCIO):
        in_bank = [r for r in plan.rows if r["pin"]["bank"] == bank]
        total = sum(1 for p in plan.pins.values() if p["bank"] == bank)
        used = len({r["pin"]["name"] for r in in_bank} | {r["complement"] for r in in_bank} - {""})
        standards = ", ".join(sorted({r["standard"] for r in in_bank})) or "none"
        body.append([bank, f"{BANK_VCCIO[bank]:.1f} V", total, used, standards])
    out += table(["Bank", "VCCIO", "Pins", "Used", "Standards"], body)
    out += ["",
            "The ADC banks 6 and 3 have 24 pairs each (A/B and C/D). The bit clock uses",
            "PCLKT6_0 or PCLKT3_0, and the frame clock and the 16 data lanes take the next 17",
            "pairs in row order, so 6 pairs per bank remain and the first two of them carry",
            "the ADC's control pins. Every LVDS port is placed on the true pin (A or C) of a",
            "pair, its complement is implied, and the 100 ohm termination is on chip, which",
            "the side banks provide. The receive clock of the PHY uses PCLKT2_0. The",
            "reference clock uses the upper left PLL input, and its complement pin is left",
            "open. The flash uses the dedicated configuration pins of bank 8, and its clock",
            "is driven through USRMCLK.", "",
            "Ports", "-----", ""]
    body = []
    for row in sorted(plan.rows, key=lambda r: (r["pin"]["bank"], port_key(r["port"]))):
        pin = row["pin"]
        extra = " ".join(row["settings"]) or "-"
        if row["complement"]:
            extra += f" (complement {row['complement']})"
        body.append([row["port"], row["direction"], pin["name"], pin["bank"],
                     pin["function"] or "-", row["standard"], extra])
    out += table(["Port", "Dir", "Pin", "Bank", "Function", "Standard",
                  "Termination or drive"], body)
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--lpf", default=os.path.join(root, "constraints", "pins.lpf"))
    parser.add_argument("--rst", default=os.path.join(root, "doc", "pinplan.rst"))
    args = parser.parse_args()
    try:
        plan = build_plan(load_pins(args.database))
        check(plan)
    except (PlanError, OSError, KeyError) as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1
    write_lpf(plan, args.lpf)
    write_rst(plan, args.rst)
    print(f"pinplan: {len(plan.rows)} ports placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

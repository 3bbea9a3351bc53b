#!/usr/bin/env python3
"""Check the LPF constraints against the top-level ports and the clock plan."""
import argparse
import os
import re
import sys

# the clock plan of the specification
CLOCKS = {
    "ref_clk": 40, "clk_proc": 80, "clk_sdram": 100, "clk_sdram_shift": 100, "clk_eth_tx": 125,
    "eth_rxc": 125, "adca_dco": 140, "adcb_dco": 140, "adca.word_clk": 40, "adcb.word_clk": 40,
}

# i/o standard by bank voltage and signalling
STANDARDS = [
    (re.compile(r"^adc[ab]_(data|dco|fco)$"), "LVDS"),
    (re.compile(r"^adc[ab]_"), "LVCMOS25"),
    (re.compile(r"^eth_"), "LVCMOS25"),
    (re.compile(r"^(sdram_|ref_clk$|board_rst_n$|pixel_adv$|gate_in$|led$|flash_)"), "LVCMOS33"),
]


def top_ports(path):
    ports = []
    text = open(path).read()
    header = text[text.index("module dpp_top"):text.index(");")]
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire|logic)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports += [(name, f"{name}[{i}]") for i in range(low, high + 1)]
        else:
            ports.append((name, name))
    return ports


def read_lpf(paths):
    locate, standard, frequency = {}, {}, {}
    for path in paths:
        for number, line in enumerate(open(path), 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            if match := re.match(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$', line):
                locate[match.group(1)] = match.group(2)
            elif match := re.match(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);$', line):
                fields = dict(f.split("=", 1) for f in match.group(2).split())
                standard[match.group(1)] = fields.get("IO_TYPE")
            elif match := re.match(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;$', line, re.I):
                if match.group(1) in frequency:
                    raise SystemExit(f"{path}:{number}: second frequency for {match.group(1)}")
                frequency[match.group(1)] = float(match.group(2))
            else:
                raise SystemExit(f"{path}:{number}: line not understood: {line}")
    return locate, standard, frequency


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=root)
    args = parser.parse_args()
    lpf = [os.path.join(args.root, "constraints", name) for name in ("dpp.lpf", "pins.lpf")]
    locate, standard, frequency = read_lpf(lpf)
    passed, failed = 0, []

    def check(condition, text):
        nonlocal passed
        if condition:
            passed += 1
        else:
            failed.append(text)

    sites = {}
    for base, bit in top_ports(os.path.join(args.root, "rtl", "top", "dpp_top.sv")):
        check(bit in locate, f"{bit} has no pin")
        expected = next((s for pattern, s in STANDARDS if pattern.search(base)), None)
        check(expected is not None, f"{bit} has no i/o standard rule")
        check(standard.get(bit) == expected, f"{bit} is {standard.get(bit)}, the plan says {expected}")
        if bit in locate:
            check(locate[bit] not in sites, f"{bit} and {sites.get(locate[bit])} share pin {locate[bit]}")
            sites[locate[bit]] = bit

    for clock, mhz in CLOCKS.items():
        check(frequency.get(clock) == mhz, f"clock {clock} is constrained to {frequency.get(clock)} MHz, the plan says {mhz}")
    for clock in frequency:
        check(clock in CLOCKS, f"clock {clock} is not in the clock plan")

    for text in failed:
        print("FAIL: " + text)
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check that the SDRAM output registers of a routed design sit in the I/O cells of their pins."""
import argparse
import json
import sys

# the SDRAM timing budget takes the clock to output delay of an I/O cell register for these pins
REGISTERED = ([f"sdram_a[{i}]" for i in range(13)] + [f"sdram_ba[{i}]" for i in range(2)]
              + ["sdram_rasn", "sdram_casn", "sdram_wen"] + [f"sdram_dqm[{i}]" for i in range(4)]
              + [f"sdram_dq[{i}]" for i in range(32)])
# held at one level for good
CONSTANT = ["sdram_csn", "sdram_cke"]
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed.json of a finished route (nextpnr --write)")
    args = parser.parse_args()

    with open(args.routed) as f:
        design = json.load(f)
    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    net_of_bit = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            net_of_bit.setdefault(bit, name)

    errors = []
    for pin in REGISTERED:
        pad = cells.get(pin + "$tr_io")
        logic = cells.get(pin + "$tr_io$IOL")
        if pad is None:
            errors.append(f"{pin}: no I/O cell")
        elif logic is None:
            errors.append(f"{pin}: no I/O logic, the output register is in the fabric")
        elif logic["parameters"].get("OUTREG.OUTREGMODE") != "FF":
            errors.append(f"{pin}: I/O logic {logic['type']} mode {logic['parameters'].get('MODE')} "
                          f"without an output register")
    for pin in CONSTANT:
        pad = cells.get(pin + "$tr_io")
        if pad is None:
            errors.append(f"{pin}: no I/O cell")
            continue
        bits = pad["connections"].get("I", [])
        nets = {net_of_bit.get(bit, str(bit)) for bit in bits}
        if len(bits) != 1 or not nets <= CONSTANT_NETS:
            errors.append(f"{pin}: driven by {', '.join(sorted(nets)) or 'nothing'}, not a constant")

    print(f"{len(REGISTERED)} SDRAM pins with an I/O cell output register expected, {len(CONSTANT)} constant")
    for error in errors:
        print("FAIL", error)
    if errors:
        sys.exit(1)
    print("every SDRAM output register in its I/O cell")


if __name__ == "__main__":
    main()

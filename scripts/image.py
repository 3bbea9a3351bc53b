#!/usr/bin/env python3
"""Pack the image of a finished route and lay out the configuration flash."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

TOP = "dpp_top"
PACKAGE = "rtl/dpp_pkg.sv"
MISSED_SUFFIX = "_timing_missed"

# flash layout
FLASH_MBIT = 64
FLASH_BYTES = FLASH_MBIT << 17
SECTOR = 0x10000
UPGRADE_START, UPGRADE_SIZE = 0x000000, 0x400000
GOLDEN_START, GOLDEN_SIZE = 0x400000, 0x3F0000
JUMP_SECTOR = 0x7F0000
JUMP = FLASH_BYTES - 0x100

# confirmation record of the board build, in the last sector of the upgrade slot
CONFIRM_START = 0x3F0000
CONFIRM_MAGIC = b"DPPC"

# ecpmulti puts 256 bytes of 0xff ahead of every bitstream
SLOT_PAD = 0x100

# the register path already clocks the flash at 10 MHz on the same pin
CONFIG_CLOCK_MHZ = "9.7"


def device_version(path):
    with open(path) as f:
        text = f.read()
    match = re.search(r"localparam\s+logic\s*\[31:0\]\s*DEVICE_VERSION\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    if not match:
        sys.exit(f"{path}: DEVICE_VERSION not found as a 32-bit hexadecimal localparam")
    return int(match.group(1).replace("_", ""), 16)


def route_problems(route):
    """Everything that keeps the route from counting as met, empty when it is met."""
    paths = {name: os.path.join(route, name) for name in (TOP + ".config", "summary.txt", "report.json")}
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    if missing:
        return [f"{path} missing" for path in missing]

    problems = []
    with open(paths["summary.txt"]) as f:
        lines = [line.rstrip() for line in f]

    first = re.fullmatch(r"seed \d+: (?:nextpnr exit (-?\d+)|summary of an earlier run)", lines[0] if lines else "")
    if not first:
        problems.append("summary.txt: first line not understood")
    elif first.group(1) is not None and int(first.group(1)) != 0:
        problems.append(f"nextpnr exit status {first.group(1)}")

    clocks = {}
    for line in lines:
        match = re.fullmatch(r"(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(met|MISSED)", line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    if not clocks:
        problems.append("summary.txt: no clock rows")
    for clock, (achieved, target, verdict) in sorted(clocks.items()):
        if verdict != "met":
            problems.append(f"{clock} {achieved:.2f} MHz against {target:.2f} MHz")

    for marker in ("no report", "no routed timing", "hold: not analysed"):
        if any(line.startswith(marker) for line in lines):
            problems.append(f"summary.txt: {marker}")
    hold = [re.fullmatch(r"hold violations: (\d+)", line) for line in lines]
    hold = [match for match in hold if match]
    if not hold:
        problems.append("summary.txt: no hold result")
    elif int(hold[0].group(1)) != 0:
        problems.append(f"{hold[0].group(1)} hold violations")

    failed = [line for line in lines if line.startswith("FAIL")]
    problems += [f"check: {line[4:].strip()}" for line in failed]
    if "every crossing within its bound" not in lines:
        problems.append("summary.txt: crossings not shown within their bounds")
    if "every SDRAM output register in its I/O cell" not in lines:
        problems.append("summary.txt: SDRAM output registers not shown in their I/O cells")

    # the summary must belong to this report
    with open(paths["report.json"]) as f:
        fmax = json.load(f).get("fmax", {})
    if set(fmax) != set(clocks):
        problems.append("summary.txt and report.json name different clocks")
    for clock, figures in sorted(fmax.items()):
        if figures["achieved"] < figures["constraint"] and clocks.get(clock, (0, 0, ""))[2] == "met":
            problems.append(f"{clock}: report.json gives {figures['achieved']:.2f} MHz, summary.txt says met")
    return problems


def run(command):
    print("+ " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit(f"{command[0]} exited with status {result.returncode}")
    return result.stdout + result.stderr


def read_back(path, textcfg=os.devnull):
    """USERCODE of a bitstream as the Trellis reader finds it, and its next boot address."""
    log = run(["ecpunpack", "--input", path, "--textcfg", textcfg])
    usercode = re.findall(r"set USERCODE to 0x([0-9a-fA-F]{8})", log)
    if len(usercode) != 1 or "program DONE" not in log:
        sys.exit(f"{path}: no single USERCODE and DONE in the bitstream")
    boot = 0
    if textcfg != os.devnull:
        with open(textcfg) as f:
            # the word is written most significant bit first and holds address bits [23:16]
            words = re.findall(r"^word: BOOTADDR ([01]+)$", f.read(), re.MULTILINE)
        if len(words) > 1:
            sys.exit(f"{path}: more than one BOOTADDR")
        boot = int(words[0], 2) << 16 if words else 0
    return int(usercode[0], 16), boot


def gate(args):
    """Name of the products, or exit when the route misses and no override is given."""
    problems = route_problems(args.route)
    for problem in problems:
        print(f"{args.route}: {problem}")
    if problems and not args.allow_timing_miss:
        sys.exit(f"refusing to use {args.route}, which does not meet timing "
                 f"(ALLOW_TIMING_MISS=1 packs it for evaluation under a {MISSED_SUFFIX} name)")
    if problems:
        print("packing from a route that misses timing, for evaluation only")
    return "" if not problems else MISSED_SUFFIX


def remove(paths):
    for path in paths:
        if os.path.exists(path):
            os.remove(path)


def pack(args):
    os.makedirs(args.out, exist_ok=True)
    remove(os.path.join(args.out, stem + suffix + ext) for suffix in ("", MISSED_SUFFIX)
           for stem, ext in ((TOP, ".bit"), (TOP, ".json"), ("flash", ".bin"), ("upgrade", ".bin")))
    suffix = gate(args)
    version = device_version(PACKAGE)
    bit = os.path.join(args.out, TOP + suffix + ".bit")

    # ecppack takes the USERCODE in decimal only
    run(["ecppack", "--input", os.path.join(args.route, TOP + ".config"), "--bit", bit,
         "--usercode", str(version), "--freq", CONFIG_CLOCK_MHZ])

    usercode, _ = read_back(bit)
    if usercode != version:
        sys.exit(f"{bit}: USERCODE 0x{usercode:08X}, DEVICE_VERSION 0x{version:08X}")
    size = os.path.getsize(bit)
    with open(os.path.join(args.out, TOP + suffix + ".json"), "w") as f:
        json.dump({"route": os.path.abspath(args.route), "usercode": f"0x{usercode:08X}", "bytes": size,
                   "timing_met": not suffix}, f, indent=2)
        f.write("\n")
    print(f"{bit}: {size} bytes, USERCODE 0x{usercode:08X}")
    return 0


def check_flash(flash, image_ends, versions, scratch):
    """Read the layout back from the flash file."""
    errors = []
    if len(flash) != FLASH_BYTES:
        errors.append(f"flash file of {len(flash)} bytes, expected {FLASH_BYTES}")
    regions = [("upgrade slot", UPGRADE_START, UPGRADE_SIZE), ("golden slot", GOLDEN_START, GOLDEN_SIZE),
               ("jump sector", JUMP_SECTOR, SECTOR)]
    for name, start, size in regions:
        if start % SECTOR or size % SECTOR:
            errors.append(f"{name} at 0x{start:06X} size 0x{size:06X} not on 64 KB sectors")
    for (name, start, size), (_, following, _) in zip(regions, regions[1:]):
        if start + size > following:
            errors.append(f"{name} overlaps the next region")

    # the upgrade image boots the golden one on the next refresh, and the golden image the upgrade slot
    next_boot = {"upgrade slot": GOLDEN_START, "golden slot": UPGRADE_START}
    for name, start, size in regions[:2]:
        image_end, version = image_ends[name], versions[name]
        slot = flash[start:start + size]
        if name == "upgrade slot":
            slot = slot[:CONFIRM_START - start]
        end = len(slot.rstrip(b"\xff"))
        if slot[:SLOT_PAD] != b"\xff" * SLOT_PAD or b"\xff\xff\xbd\xb3" not in slot[SLOT_PAD:SLOT_PAD + 64]:
            errors.append(f"{name}: no bitstream at 0x{start + SLOT_PAD:06X}")
            continue
        if end - SLOT_PAD != image_end:
            errors.append(f"{name}: {end - SLOT_PAD} bytes, the packed image has {image_end}")
        path = os.path.join(scratch, name.replace(" ", "_") + ".bit")
        with open(path, "wb") as f:
            f.write(slot[SLOT_PAD:end])
        usercode, boot = read_back(path, os.path.join(scratch, "slot.config"))
        if usercode != version:
            errors.append(f"{name}: USERCODE 0x{usercode:08X}, DEVICE_VERSION 0x{version:08X}")
        if boot != next_boot[name]:
            errors.append(f"{name}: BOOTADDR 0x{boot:06X}, expected 0x{next_boot[name]:06X}")
        print(f"{name}: bitstream of {end - SLOT_PAD} bytes at 0x{start + SLOT_PAD:06X}, "
              f"USERCODE 0x{usercode:08X}, BOOTADDR 0x{boot:06X}")

    record = CONFIRM_MAGIC + versions["upgrade slot"].to_bytes(4, "big")
    if flash[CONFIRM_START:CONFIRM_START + SECTOR] != record + b"\xff" * (SECTOR - len(record)):
        errors.append(f"confirmation sector at 0x{CONFIRM_START:06X} does not hold the record alone")

    # jump command, then an spi read of the golden slot
    target = b"\x7e\x00\x00\x00\x03" + GOLDEN_START.to_bytes(3, "big")
    if target not in flash[JUMP:]:
        errors.append(f"no jump to 0x{GOLDEN_START:06X} at 0x{JUMP:06X}")
    if flash[JUMP_SECTOR:JUMP].strip(b"\xff"):
        errors.append("jump sector holds data below the jump command")
    return errors


def build_flash(args):
    remove(os.path.join(args.out, name + suffix + ".bin") for suffix in ("", MISSED_SUFFIX)
           for name in ("flash", "upgrade"))
    suffix = gate(args)
    version = device_version(PACKAGE)
    bit = os.path.join(args.out, TOP + suffix + ".bit")
    flash_path = os.path.join(args.out, "flash" + suffix + ".bin")
    upgrade_path = os.path.join(args.out, "upgrade" + suffix + ".bin")

    manifest_path = os.path.join(args.out, TOP + suffix + ".json")
    if not os.path.isfile(bit) or not os.path.isfile(manifest_path):
        sys.exit(f"{bit} not packed, run make image first")
    with open(manifest_path) as f:
        if json.load(f)["route"] != os.path.abspath(args.route):
            sys.exit(f"{bit} was packed from another route, run make image again")

    # the golden slot takes the shipped release, whose flash file gives the reference bytes
    golden_bit = os.path.join(args.golden, TOP + ".bit")
    golden_flash = os.path.join(args.golden, "flash.bin")
    for path in (golden_bit, golden_flash):
        if not os.path.isfile(path):
            sys.exit(f"{path} missing, run make golden first")
    golden_version, _ = read_back(golden_bit)
    if golden_version == version:
        sys.exit(f"{golden_bit}: USERCODE 0x{golden_version:08X} equals this image's, not an earlier release")

    images = {}
    for name, path in (("upgrade slot", bit), ("golden slot", golden_bit)):
        with open(path, "rb") as f:
            images[name] = f.read()
    for name, size in (("upgrade slot", CONFIRM_START - UPGRADE_START), ("golden slot", GOLDEN_SIZE)):
        if len(images[name]) + SLOT_PAD > size:
            sys.exit(f"{name}: {len(images[name])} bytes and the pad do not fit its {size} bytes")

    with tempfile.TemporaryDirectory(dir=args.out) as scratch:
        slots_path = os.path.join(scratch, "slots.bin")
        run(["ecpmulti", "--flashsize", str(FLASH_MBIT), "--input", bit, "--input", golden_bit,
             "--address", f"0x{GOLDEN_START:06X}", "--output", slots_path])

        # ecpmulti aborts when --golden comes with a single --input, so the
        # jump command is taken from a second run with a spare third copy in
        # a 128 Mbit file
        spare_path = os.path.join(scratch, "jump_source.bin")
        run(["ecpmulti", "--flashsize", "128", "--input", bit, "--golden", golden_bit,
             "--goldenaddr", f"0x{GOLDEN_START:06X}", "--input", bit, "--address", "0x800000",
             "--output", spare_path])

        with open(slots_path, "rb") as f:
            slots = f.read()
        with open(spare_path, "rb") as f:
            jump = f.read()[(128 << 17) - 0x100:]
        if len(slots) > GOLDEN_START + GOLDEN_SIZE or not 0 < len(jump) <= 0x100:
            sys.exit("ecpmulti output not understood")
        flash = bytearray(slots + b"\xff" * (JUMP - len(slots)) + jump)
        flash += b"\xff" * (FLASH_BYTES - len(flash))

        # the board build is confirmed, a field upgrade is not
        record = CONFIRM_MAGIC + version.to_bytes(4, "big")
        flash[CONFIRM_START:CONFIRM_START + len(record)] = record
        flash = bytes(flash)

        errors = check_flash(flash, {name: len(image.rstrip(b"\xff")) for name, image in images.items()},
                             {"upgrade slot": version, "golden slot": golden_version}, scratch)

    with open(golden_flash, "rb") as f:
        shipped = f.read()
    golden_region = slice(GOLDEN_START, FLASH_BYTES)
    if flash[golden_region] != shipped[golden_region]:
        errors.append(f"golden slot and jump sector differ from those of {golden_flash}")
    else:
        print(f"golden slot and jump sector equal to those of {golden_flash}")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1

    upgrade_end = len(flash[UPGRADE_START:CONFIRM_START].rstrip(b"\xff"))
    upgrade_end = (upgrade_end + 0xFF) & ~0xFF
    with open(flash_path, "wb") as f:
        f.write(flash)
    with open(upgrade_path, "wb") as f:
        f.write(flash[UPGRADE_START:UPGRADE_START + upgrade_end])

    print(f"{flash_path}: {len(flash)} bytes ({FLASH_MBIT} Mbit)")
    print(f"{upgrade_path}: {upgrade_end} bytes for 0x{UPGRADE_START:06X}, "
          f"{(upgrade_end + SECTOR - 1) // SECTOR} of {UPGRADE_SIZE // SECTOR} sectors")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "pack", "flash"])
    parser.add_argument("--route", required=True, help="folder of a finished route, as scripts/pnr.py leaves it")
    parser.add_argument("--out", default="build/image")
    parser.add_argument("--golden", default="build/golden/image",
                        help="folder with the shipped release's dpp_top.bit and flash.bin, checked by make golden")
    parser.add_argument("--allow-timing-miss", action="store_true",
                        help="pack a route that misses timing, for evaluation only")
    args = parser.parse_args()

    if args.action == "check":
        problems = route_problems(args.route)
        for problem in problems:
            print(f"{args.route}: {problem}")
        print(f"{args.route}: " + ("misses timing" if problems else "meets every clock, hold and crossing bound"))
        return 1 if problems else 0
    if args.action == "pack":
        return pack(args)
    return build_flash(args)


if __name__ == "__main__":
    sys.exit(main())

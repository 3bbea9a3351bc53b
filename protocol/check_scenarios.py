#!/usr/bin/env python3
"""Check the syntax of the stream and register scenarios that the testbench host replays."""

import sys
from pathlib import Path

HOST_SEQUENCE_LIMIT = 0x80000000


def number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text, 10)


def offset(text):
    value = number(text)
    if value % 8:
        raise ValueError(f"offset {value} is not a multiple of 8")
    return value


def sequence(text):
    value = number(text)
    if not HOST_SEQUENCE_LIMIT <= value <= 0xFFFFFFFF:
        raise ValueError("scenario sequence numbers must lie in 0x80000000 to 0xFFFFFFFF")
    return value


def address(text):
    value = number(text)
    if value > 0xFFFF or value % 4:
        raise ValueError(f"address {text} is not a 16-bit word address")
    return value


def check_step(words):
    """Return True when the step checks an outcome."""
    step, args = words[0], words[1:]

    if step == "ring" and len(args) == 1:
        if not 16 <= number(args[0]) <= 25:
            raise ValueError("ring size must be 16 to 25")
        return False
    if step in ("timeout", "wait") and len(args) == 1:
        number(args[0])
        return False
    if step == "auto" and args in (["on"], ["off"]):
        return False
    if step in ("start", "stop", "release") and not args:
        return False
    if step == "drop" and len(args) == 1:
        offset(args[0])
        return False
    if step in ("ack", "resend") and len(args) in (1, 2):
        offset(args[0])
        if len(args) == 2 and args[1] != "lost":
            raise ValueError(f"unknown option '{args[1]}'")
        return False
    if step == "until" and len(args) in (2, 3) and args[0] in ("taken", "fill"):
        number(args[1])
        if len(args) == 3:
            number(args[2])
        return True
    if step == "expect" and len(args) == 3:
        if args[0] not in ("below", "above", "taken", "fill"):
            raise ValueError(f"unknown quantity '{args[0]}'")
        if args[1] not in ("=", "<=", ">="):
            raise ValueError(f"unknown comparison '{args[1]}'")
        number(args[2])
        return True
    if step == "command" and len(args) >= 3:
        sequence(args[0])
        held = args[-1] == "held"
        operation = args[1:-1] if held else args[1:]
        if operation[0] == "write" and len(operation) == 3:
            address(operation[1])
            number(operation[2])
        elif operation[0] == "read" and len(operation) == 2:
            address(operation[1])
        else:
            raise ValueError("command needs 'write ADDRESS DATA' or 'read ADDRESS'")
        return False
    if step == "reply" and len(args) == 3:
        sequence(args[0])
        if not 0 <= number(args[1]) <= 255:
            raise ValueError("status must be 0 to 255")
        number(args[2])
        return True
    raise ValueError(f"unknown step '{' '.join(words)}'")


def check_file(path):
    errors = []
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        errors.append(f"{path.name}:1: the first line must describe the case")

    checks = 0
    for number_, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            checks += check_step(words)
        except ValueError as error:
            errors.append(f"{path.name}:{number_}: {error}")

    if checks == 0:
        errors.append(f"{path.name}: no step checks an outcome")
    return errors


def main():
    if len(sys.argv) != 2:
        print("usage: check_scenarios.py DIRECTORY")
        return 2
    files = sorted(Path(sys.argv[1]).glob("*.txt"))
    if not files:
        print(f"FAIL: no scenario files in {sys.argv[1]}")
        return 1

    errors = []
    for path in files:
        errors += check_file(path)
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        return 1
    print(f"scenarios: PASS, {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())

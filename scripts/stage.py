#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs or its command changed."""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update("\0".join(command).encode())
    for path in sorted(set(paths)):
        h.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as f:
            h.update(f.read())
    return h.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("usage: stage.py STAMP [--inputs FILE...] [--outputs FILE...] -- COMMAND...")
    split = sys.argv.index("--")
    command = sys.argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", help="stamp file written after a successful run")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args(sys.argv[1:split])
    if not command:
        sys.exit("stage.py: no command given")

    missing = [p for p in args.inputs if not os.path.isfile(p)]
    if missing:
        sys.exit("stage.py: missing inputs: " + " ".join(missing))

    key = digest(args.inputs, command)
    outputs_present = all(os.path.exists(p) for p in args.outputs)
    if outputs_present and os.path.isfile(args.stamp):
        with open(args.stamp) as f:
            if f.read().strip() == key:
                print(f"stage {args.stamp}: up to date")
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        sys.exit("stage.py: command did not produce: " + " ".join(missing))
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as f:
        f.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

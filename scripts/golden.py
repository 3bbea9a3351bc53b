#!/usr/bin/env python3
"""Rebuild the release 1.0 image from its own commit, or check a cached copy, by SHA-256."""
import argparse
import fcntl
import hashlib
import os
import shutil
import subprocess
import sys

FILES = ("dpp_top.bit", "upgrade.bin", "flash.bin")


def read_record(path):
    record = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != 2:
                sys.exit(f"{path}:{number}: expected a key and a value")
            record[parts[0]] = parts[1]
    for key in ("commit",) + FILES:
        if key not in record:
            sys.exit(f"{path}: no line for {key}")
    return record


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def mismatches(directory, record):
    found = []
    for name in FILES:
        path = os.path.join(directory, name)
        if not os.path.isfile(path):
            found.append(f"{path} missing")
        elif sha256(path) != record[name]:
            found.append(f"{path}: SHA-256 {sha256(path)}, release record {record[name]}")
    return found


def run(command, cwd=None):
    print("+", " ".join(command), flush=True)
    subprocess.run(command, cwd=cwd, check=True)


def worktree(top, source, commit):
    if os.path.isdir(source):
        run(["git", "worktree", "remove", "--force", source], cwd=top)
    shutil.rmtree(source, ignore_errors=True)
    subprocess.run(["git", "worktree", "prune"], cwd=top, check=True)
    run(["git", "worktree", "add", "--detach", source, commit], cwd=top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", default="flow/golden.txt")
    parser.add_argument("--work", required=True, help="folder for the worktree, its build and the checked copy")
    parser.add_argument("--check-only", action="store_true", help="check the cached copy and never rebuild")
    args = parser.parse_args()

    record = read_record(args.record)
    work = os.path.abspath(args.work)
    checked = os.path.join(work, "image")
    source = os.path.join(work, "src")
    build = os.path.join(work, "build")
    area = os.path.join(work, "area.txt")
    top = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True,
                         check=True).stdout.strip()
    os.makedirs(build, exist_ok=True)

    # one rebuild at a time, since the release runs its checks side by side
    lock = open(os.path.join(work, "lock"), "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    # a cached copy counts only if its checksums match the record
    if mismatches(checked, record) and args.check_only:
        for problem in mismatches(checked, record):
            print(f"golden: {problem}")
        return 1
    if mismatches(checked, record):
        worktree(top, source, record["commit"])

        # the release's own flow, with its own seed and floorplan
        run(["make", "-C", source, f"BUILD={build}", "synth"])
        run(["make", "-C", source, f"BUILD={build}", "pnr"])
        run(["make", "-C", source, f"BUILD={build}", "flash-image"])

        os.makedirs(checked, exist_ok=True)
        for name in FILES:
            shutil.copyfile(os.path.join(build, "image", name), os.path.join(checked, name))
        problems = mismatches(checked, record)
        for problem in problems:
            print(f"golden: {problem}")
        if problems:
            return 1
        print(f"golden: rebuilt {record['commit'][:7]}, every checksum matches the release record")
    else:
        print(f"golden: cached copy in {checked} matches the release record")

    # the per-unit table of the release, for the growth check of later ones
    if not os.path.isfile(area):
        if not os.path.isdir(source):
            worktree(top, source, record["commit"])
        with open(area + ".part", "w") as f:
            subprocess.run(["make", "-s", "-C", source, f"BUILD={build}", "area"], stdout=f, check=True)
        os.replace(area + ".part", area)
    print(f"golden: per-unit table of the release in {area}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

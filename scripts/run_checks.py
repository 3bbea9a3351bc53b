#!/usr/bin/env python3
"""Run the named checks of a list side by side and report each one."""
import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time


def read_list(path):
    checks = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: expected 'name timeout command'")
            checks.append((fields[0], int(fields[1]), fields[2]))
    return checks


def read_known(path):
    known = {}
    if path and os.path.isfile(path):
        with open(path) as f:
            for line in f:
                line = line.strip()
                if line and not line.startswith("#"):
                    name, _, reason = line.partition(":")
                    known[name.strip()] = reason.strip()
    return known


def run(check, log_dir):
    name, timeout, command = check
    log_path = os.path.join(log_dir, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, start_new_session=True)
            status = "pass" if result.returncode == 0 else f"fail (exit {result.returncode})"
        except subprocess.TimeoutExpired:
            status = f"fail (timed out after {timeout} s)"
    return name, status, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list")
    parser.add_argument("--known", help="file of 'name: reason' lines for failures listed in the README")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--logs", default="build/checks")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    checks = read_list(args.list)
    if args.only:
        unknown = set(args.only) - {c[0] for c in checks}
        if unknown:
            sys.exit("unknown checks: " + " ".join(sorted(unknown)))
        checks = [c for c in checks if c[0] in args.only]
    known = read_known(args.known)
    os.makedirs(args.logs, exist_ok=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, status, seconds, log_path in pool.map(lambda c: run(c, args.logs), checks):
            results.append((name, status, seconds))
            print(f"{name:28s} {status:32s} {seconds:7.1f} s  {log_path}", flush=True)
            if status != "pass":
                with open(log_path, errors="replace") as f:
                    tail = f.readlines()[-25:]
                print("".join("    | " + line for line in tail), end="", flush=True)

    passed = [r for r in results if r[1] == "pass"]
    failed = [r for r in results if r[1] != "pass"]
    unexpected = [r for r in failed if r[0] not in known]
    stale = [r for r in passed if r[0] in known]
    for name, _, _ in failed:
        if name in known:
            print(f"known failure: {name}: {known[name]}")
    for name, _, _ in stale:
        print(f"listed as failing but passed, update the known-issues list: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if unexpected or stale else 0


if __name__ == "__main__":
    sys.exit(main())

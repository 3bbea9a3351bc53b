#!/usr/bin/env python3

import argparse
import pathlib
import shutil
import subprocess
import sys


def read_mutants(path):
    mutants = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: expected four fields separated by tabs")
        mutants.append(fields)
    return mutants


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--binary", required=True)
    parser.add_argument("mutants")
    args = parser.parse_args()

    caught = missed = 0
    for name, file, old, new in read_mutants(args.mutants):
        work = pathlib.Path(args.build) / name
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(args.rtl, work / "rtl")
        target = work / "rtl" / file
        text = target.read_text()
        if text.count(old) != 1:
            print(f"MISSED {name}: the line to break is not found exactly once")
            missed += 1
            continue
        target.write_text(text.replace(old, new))
        run = subprocess.run(["make", "-C", args.bench, "test", "JOBS=1", f"RTL={work / 'rtl'}", f"BUILD={work / 'obj'}"],
                             capture_output=True, text=True)
        lines = (run.stdout + run.stderr).splitlines()
        telling = [l for l in lines if l.startswith("FAIL ") or "Assertion failed" in l]
        summary = telling[0] if telling else "no failing case reported"
        built = (work / "obj" / args.binary).exists()
        if run.returncode != 0 and built:
            print(f"caught {name}: {summary}")
            caught += 1
        else:
            print(f"MISSED {name}: exit {run.returncode}, {summary}")
            missed += 1
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 and caught > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

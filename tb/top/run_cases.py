#!/usr/bin/env python3
"""Run the top-level cases and print one summary line."""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests/cases/top/cases.txt"
SCENARIOS = ROOT / "tests/cases/protocol"
KNOWN = ROOT / "tests/known_failures.txt"


def read_table(path, wanted):
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) < 8:
            sys.exit(f"{path}:{number}: expected name, set, case, script, seed, rate, k0, samples")
        name, group, bench_case, regs, seed, rate, k0, samples = line[:8]
        if group == wanted or wanted == "all":
            cases.append({
                "name": name, "case": bench_case, "regs": ROOT / "tests/cases/top" / f"{regs}.regs",
                "seed": seed, "rate": rate, "k0": int(k0), "samples": int(samples),
                "plusargs": [arg.replace("$ROOT", str(ROOT)) for arg in line[8:] if not arg.startswith("gen:")],
                "generator": [part for arg in line[8:] if arg.startswith("gen:") for part in arg[4:].split("=", 1)],
            })
    return cases


def run(case, args):
    work = pathlib.Path(args.work) / case["name"]
    work.mkdir(parents=True, exist_ok=True)
    samples = work / "samples.sdds"
    log = work / "run.log"
    started = time.time()
    generate = [args.model, "gen", "--out", str(samples), "--samples", str(case["samples"]),
                "--first-index", str(case["k0"]), "--seed", case["seed"], "--rate", case["rate"]] + case["generator"]
    result = subprocess.run(generate, capture_output=True, text=True)
    if result.returncode != 0:
        return case["name"], False, "sample generation failed: " + result.stderr.strip(), 0.0
    command = [args.bench, f"+case={case['case']}", f"+regs={case['regs']}", f"+samples={samples}",
               f"+k0={case['k0']}"] + case["plusargs"]
    if args.coverage:
        command.append(f"+verilator+coverage+file+{work / 'coverage.dat'}")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=work, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return case["name"], False, f"timed out after {args.timeout} s", time.time() - started
    lines = log.read_text(errors="replace").splitlines()
    summary = [line for line in lines if line.endswith(" failed") and " passed, " in line]
    failures = [line for line in lines if line.startswith("FAIL")]
    elapsed = time.time() - started
    if result.returncode != 0 or not summary or not summary[-1].endswith(" 0 failed"):
        reason = failures[0] if failures else f"exit code {result.returncode}"
        if not summary:
            reason += ", no summary line"
        return case["name"], False, reason, elapsed
    return case["name"], True, summary[-1], elapsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--set", default="ci")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--coverage")
    parser.add_argument("--keep-going", action="store_true")
    args = parser.parse_args()

    cases = read_table(TABLE, args.set)
    if args.only:
        cases = [c for c in cases if c["name"] in args.only]
    if not cases:
        print("no cases selected")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0

    # cases listed as "top/<case>: reason" fail for a reason in the README's known issues
    known = {}
    for line in KNOWN.read_text().splitlines():
        name, _, reason = line.partition(":")
        if name.startswith("top/") and reason:
            known[name[4:].strip()] = reason.strip()

    # every protocol scenario has its case in the set
    if args.set in ("ci", "all") and not args.only:
        replayed = {arg.split("=", 1)[1] for c in cases for arg in c["plusargs"] if arg.startswith("+scenario=")}
        for path in sorted(SCENARIOS.glob("*.txt")):
            if str(path) not in replayed:
                print(f"FAIL  {path.stem:<20}      0 s  scenario without a case in {TABLE.name}")
                failed += 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, ok, detail, elapsed in pool.map(lambda c: run(c, args), cases):
            if name in known and not ok:
                print(f"known {name:<20} {elapsed:6.0f} s  {detail} ({known[name]})", flush=True)
                continue
            if name in known:
                ok = False
                detail = "listed as failing but passed, update the known-issues list"
            print(f"{'pass' if ok else 'FAIL'}  {name:<20} {elapsed:6.0f} s  {detail}", flush=True)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 or args.keep_going else 1


if __name__ == "__main__":
    sys.exit(main())

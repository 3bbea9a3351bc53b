#!/usr/bin/env python3
"""Plant faults in copies of the design and require the named check to catch each one.

draw: picks random lines of the given files, a fault for each from the fixed
operator list, and appends rows to the table. Rows are never rewritten by this
script: a row follows its line by the line's text, so a moved line keeps its fault.
run: applies every active row to a fresh copy of the tree and runs its check,
which must fail.
"""
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

COLUMNS = ["id", "status", "file", "occurrence", "operator", "check", "line"]


def swap_first(pattern, replacement):
    def apply(line):
        match = re.search(pattern, line)
        if not match:
            return None
        return line[:match.start()] + match.expand(replacement) + line[match.end():]
    return apply


def negate_if(line):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        return None
    depth, start = 0, match.end() - 1
    for position in range(start, len(line)):
        if line[position] == "(":
            depth += 1
        elif line[position] == ")":
            depth -= 1
            if depth == 0:
                return line[:start + 1] + "!(" + line[start + 1:position] + ")" + line[position:]
    return None


def bump_number(line):
    match = re.search(r"(?<![\w'.])(\d+)'d(\d+)|(?<![\w'.\[])\b(\d+)\b(?![\w'.:])", line)
    if not match or line.lstrip().startswith(("//", "module", "parameter", "localparam")):
        return None
    if match.group(2) is not None:
        value = int(match.group(2)) + 1
        return line[:match.start()] + f"{match.group(1)}'d{value}" + line[match.end():]
    value = int(match.group(3)) + 1
    return line[:match.start()] + str(value) + line[match.end():]


def halve_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHZ)", line, re.IGNORECASE)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start()] + match.group(1) + f"{value:g}" + match.group(3) + line[match.end():]


def change_io_type(line):
    match = re.search(r"IO_TYPE=(LVDS|LVCMOS25|LVCMOS33)", line)
    if not match:
        return None
    other = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}[match.group(1)]
    return line[:match.start()] + "IO_TYPE=" + other + line[match.end():]


def flip_bit(line):
    match = re.search(r"1'b([01])", line)
    if not match:
        return None
    return line[:match.start()] + "1'b" + ("0" if match.group(1) == "1" else "1") + line[match.end():]


OPERATORS = {
    "negate-condition": negate_if,
    "and-to-or": swap_first(r"&&", "||"),
    "or-to-and": swap_first(r"\|\|", "&&"),
    "less-to-greater-equal": swap_first(r"(?<![<=!])<(?![<=])", ">="),
    "greater-to-less-equal": swap_first(r"(?<![>=-])>(?![>=])", "<="),
    "equal-to-not-equal": swap_first(r"==", "!="),
    "not-equal-to-equal": swap_first(r"!=", "=="),
    "plus-to-minus": swap_first(r"(?<=\s)\+(?=\s)", "-"),
    "minus-to-plus": swap_first(r"(?<=\s)-(?=\s)", "+"),
    "bit-flip": flip_bit,
    "bump-constant": bump_number,
    "halve-frequency": halve_frequency,
    "change-io-type": change_io_type,
}



def read_table(path):
    rows = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: expected {len(COLUMNS)} tab-separated fields")
            row = dict(zip(COLUMNS, fields))
            if row["operator"] not in OPERATORS:
                sys.exit(f"{path}:{number}: unknown operator {row['operator']}")
            rows.append(row)
    return rows


def locate(text_lines, row):
    wanted = row["line"]
    hits = [i for i, l in enumerate(text_lines) if l.strip() == wanted]
    occurrence = int(row["occurrence"])
    if occurrence >= len(hits):
        return None
    return hits[occurrence]


def code_lines(path):
    with open(path) as f:
        return f.read().split("\n")


def draw(args):
    unknown = set(args.operators) - set(OPERATORS)
    if unknown:
        sys.exit("unknown operators: " + " ".join(sorted(unknown)))
    rng = random.Random(args.seed)
    rows = read_table(args.table) if os.path.isfile(args.table) else []
    next_id = max([int(r["id"]) for r in rows], default=0) + 1
    candidates = []
    for path in args.files:
        lines = code_lines(path)
        seen = {}
        for index, line in enumerate(lines):
            text = line.strip()
            occurrence = seen.get(text, 0)
            seen[text] = occurrence + 1
            if not text or text.startswith("//") or text.startswith("#"):
                continue
            operators = [name for name in args.operators if OPERATORS[name](line) not in (None, line)]
            if operators:
                candidates.append((path, occurrence, text, operators))
    rng.shuffle(candidates)
    added = []
    for path, occurrence, text, operators in candidates[:args.count]:
        operator = rng.choice(sorted(operators))
        added.append({"id": str(next_id), "status": "active", "file": path, "occurrence": str(occurrence),
                      "operator": operator, "check": args.check, "line": text})
        next_id += 1
    new_file = not os.path.isfile(args.table)
    with open(args.table, "a") as f:
        if new_file:
            f.write("# " + "\t".join(COLUMNS) + "\n")
        for row in added:
            f.write("\t".join(row[c] for c in COLUMNS) + "\n")
    for row in added:
        print(f"added {row['id']}: {row['file']}: {row['operator']}: {row['line']}")
    return 0


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True,
                           text=True, check=True).stdout.split()
    for path in files:
        if os.path.isfile(path):
            target = os.path.join(destination, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(path, target)


def run_row(row, work):
    copy = os.path.join(work, "mutant" + row["id"])
    copy_tree(copy)
    path = os.path.join(copy, row["file"])
    lines = code_lines(path)
    index = locate(lines, row)
    if index is None:
        return row, "lost", "the line of this row is no longer in the file"
    mutated = OPERATORS[row["operator"]](lines[index])
    if mutated is None or mutated == lines[index]:
        return row, "lost", "the operator no longer applies to the line"
    lines[index] = mutated
    with open(path, "w") as f:
        f.write("\n".join(lines))
    log_path = os.path.join(work, "mutant" + row["id"] + ".log")
    with open(log_path, "w") as log:
        log.write(f"line {index + 1}: {mutated.strip()}\n")
        log.flush()
        # a check only has to fail, so benches that run a list of tests stop at the first failure
        env = dict(os.environ, BUILD=os.path.join(os.path.abspath(copy), "build"), STOP_AT_FAIL="1")
        result = subprocess.run(["bash", "-c", row["check"]], cwd=copy, stdout=log, stderr=subprocess.STDOUT,
                                env=env, timeout=1800)
    verdict = "caught" if result.returncode != 0 else "survived"
    return row, verdict, log_path


def run(args):
    rows = [r for r in read_table(args.table) if r["status"] == "active"]
    if len(rows) < 3:
        print(f"only {len(rows)} active rows; at least three are required")
        return 1
    os.makedirs(args.work, exist_ok=True)
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, verdict, detail in pool.map(lambda r: run_row(r, args.work), rows):
            print(f"mutant {row['id']:>3s} {row['operator']:22s} {row['file']}: {verdict} ({detail})")
            failures += verdict != "caught"
    kinds = {r["file"].split("/")[0] for r in rows}
    if not kinds & {"constraints", "flow"}:
        print("no active row plants a fault in constraints or flow settings")
        failures += 1
    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--table", required=True)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--check", required=True)
    d.add_argument("--operators", type=lambda text: text.split(","), default=sorted(OPERATORS),
                   help="comma-separated names from the fixed operator list")
    d.add_argument("files", nargs="+")
    r = sub.add_parser("run")
    r.add_argument("--table", required=True)
    r.add_argument("--work", required=True)
    r.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())

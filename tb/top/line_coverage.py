#!/usr/bin/env python3
"""Sum the line coverage of rtl/ over the coverage files of the top-level cases."""

import argparse
import collections
import pathlib
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("data", nargs="+")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    data = [path for path in args.data if pathlib.Path(path).is_file()]
    if not data:
        print("no coverage files")
        print("0 passed, 1 failed")
        return 1

    with tempfile.TemporaryDirectory() as work:
        info = pathlib.Path(work) / "merged.info"
        subprocess.run(["verilator_coverage", "--write-info", str(info)] + data, check=True)
        hits = collections.defaultdict(dict)
        source = None
        for line in info.read_text().splitlines():
            if line.startswith("SF:"):
                source = pathlib.Path(line[3:]).resolve()
            elif line.startswith("DA:") and source is not None:
                number, count = line[3:].split(",")[:2]
                lines = hits[source]
                lines[int(number)] = max(lines.get(int(number), 0), int(count))

    rtl = root / "rtl"
    rows = []
    total = covered = 0
    for path, lines in sorted(hits.items()):
        if rtl not in path.parents:
            continue
        reached = sum(1 for count in lines.values() if count > 0)
        rows.append((str(path.relative_to(root)), reached, len(lines)))
        total += len(lines)
        covered += reached
    if total == 0:
        print("no rtl lines in the coverage data")
        return 1
    for name, reached, count in rows:
        print(f"{100.0 * reached / count:6.1f} %  {reached:5d} / {count:5d}  {name}")
    print(f"{100.0 * covered / total:6.1f} %  {covered:5d} / {total:5d}  rtl/ in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())

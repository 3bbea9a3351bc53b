#!/usr/bin/env python3
"""Copy the RTL for Icarus, rewriting the assignment patterns it cannot parse.

Icarus 13 rejects member-named patterns ('{enable: 1'b1, col: ...}) and
'{default: ...}. A named pattern of a packed struct from the package becomes a
concatenation in declaration order, and a default pattern assigned to an
unpacked array becomes a foreach loop. Every rewrite is printed, and a pattern
that cannot be rewritten stops the run.
"""

import argparse
import pathlib
import re
import sys


def struct_fields(package_text):
    structs = {}
    for body, name in re.findall(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", package_text, re.S):
        fields = []
        for line in body.split(";"):
            words = re.findall(r"\w+", line.split("//")[0])
            if words:
                fields.append(words[-1])
        structs[name] = fields
    return structs


def evaluate(expression, constants):
    names = {name: value for name, value in constants.items()}
    return int(eval(expression, {"__builtins__": {}}, names))


def struct_layout(package_text):
    constants = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", package_text):
        try:
            constants[name] = evaluate(expression, constants)
        except Exception:
            pass
    widths = {}
    for high, low, name in re.findall(r"typedef\s+logic\s*\[([^:\]]+):([^\]]+)\]\s*(\w+)\s*;", package_text):
        widths[name] = evaluate(high, constants) - evaluate(low, constants) + 1
    layouts = {}
    for body, name in re.findall(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", package_text, re.S):
        fields = []
        for line in body.split(";"):
            line = line.split("//")[0].strip()
            if not line:
                continue
            member = re.findall(r"\w+", line)[-1]
            vector = re.search(r"\[([^:\]]+):([^\]]+)\]", line)
            if vector:
                width = evaluate(vector.group(1), constants) - evaluate(vector.group(2), constants) + 1
            else:
                kind = line.split()[0]
                width = widths.get(kind, 1)
            fields.append((member, width))
        offsets = {}
        low = sum(width for _, width in fields)
        for member, width in fields:
            low -= width
            offsets[member] = (low + width - 1, low)
        layouts[name] = offsets
        widths[name] = sum(width for _, width in fields)
    return layouts


def rewrite_members(text, layouts, label, log):
    declared = {}
    for kind, name in re.findall(r"\b(\w+_t)\s+(\w+)\s*\[", text):
        declared[name] = kind

    def replace(match):
        name, index, member = match.group(1), match.group(2), match.group(3)
        kind = declared.get(name)
        if kind not in layouts or member not in layouts[kind]:
            return match.group(0)
        high, low = layouts[kind][member]
        line = text.count("\n", 0, match.start()) + 1
        log.append(f"{label}:{line}: {name}[...].{member} rewritten as a part select")
        part = f"[{high}]" if high == low else f"[{high}:{low}]"
        return f"{name}[{index}]{part}"

    return re.sub(r"\b(\w+)\[([^\[\]]+)\]\.(\w+)\b", replace, text)


def rewrite_slices(text, label, log):
    arrays = set(re.findall(r"logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*\[[^\]]+\]\s*[,;)]", text))

    def replace(match):
        indent, target, index, operator, source = match.groups()
        if source not in arrays:
            return match.group(0)
        line = text.count("\n", 0, match.start()) + 1
        log.append(f"{label}:{line}: slice assignment to {target}[...] rewritten as a loop")
        return f"{indent}foreach ({source}[k]) {target}[{index}][k] {operator} {source}[k];"

    return re.sub(r"^(\s*)(\w+)\[([^\[\]]+)\]\s*(<=|=)\s*(\w+)\s*;", replace, text, flags=re.M)


def rewrite_automatic(text, label, log):
    lines = text.split("\n")
    output = []
    index = 0
    pattern = re.compile(r"^(\s*)automatic\s+(.+?)\s+(\w+)\s*=\s*(.+);\s*$")
    while index < len(lines):
        run = []
        while index < len(lines) and pattern.match(lines[index]):
            run.append(pattern.match(lines[index]))
            index += 1
        if not run:
            output.append(lines[index])
            index += 1
            continue
        for match in run:
            output.append(f"{match.group(1)}{match.group(2)} {match.group(3)};")
        for match in run:
            output.append(f"{match.group(1)}{match.group(3)} = {match.group(4)};")
        log.append(f"{label}: {len(run)} automatic declarations split into declaration and assignment")
    return "\n".join(output)


def find_pattern_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "({[":
            depth += 1
        elif text[index] in ")}]":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced pattern")


def split_items(body):
    items = []
    depth = 0
    current = ""
    for char in body:
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)
    return [item.strip() for item in items if item.strip()]


def rewrite(text, structs, label, log):
    output = ""
    position = 0
    while True:
        start = text.find("'{", position)
        if start < 0:
            return output + text[position:]
        end = find_pattern_end(text, start + 1)
        body = text[start + 2:end]
        line = text.count("\n", 0, start) + 1
        items = split_items(body)
        named = [re.match(r"^(\w+)\s*:\s*(.*)$", item, re.S) for item in items]
        if not all(named):
            raise ValueError(f"{label}:{line}: positional or mixed pattern")
        pairs = {match.group(1): match.group(2).strip() for match in named}

        if list(pairs) == ["default"]:
            statement_start = text.rfind("\n", 0, start) + 1
            target = re.match(r"^(\s*)(\w+)\s*(<=|=)\s*$", text[statement_start:start])
            if not target or text[end + 1] != ";":
                raise ValueError(f"{label}:{line}: default pattern outside a plain assignment")
            indent, name, operator = target.groups()
            replacement = f"{indent}foreach ({name}[i]) {name}[i] {operator} {pairs['default']};"
            output += text[position:statement_start] + replacement
            position = end + 2
        else:
            matches = [name for name, fields in structs.items() if sorted(fields) == sorted(pairs)]
            if len(matches) != 1:
                raise ValueError(f"{label}:{line}: no single struct has the members {sorted(pairs)}")
            fields = structs[matches[0]]
            replacement = "{" + ", ".join(" ".join(pairs[field].split()) for field in fields) + "}"
            replacement += "\n" * body.count("\n")
            output += text[position:start] + replacement
            position = end + 1
        log.append(f"{label}:{line}: {matches[0] if list(pairs) != ['default'] else 'default'} pattern rewritten")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    out = pathlib.Path(args.out)
    package = (root / "rtl/dpp_pkg.sv").read_text()
    structs = struct_fields(package)
    layouts = struct_layout(package)
    if not structs:
        sys.exit("no packed structs found in rtl/dpp_pkg.sv")

    log = []
    try:
        for name in args.files:
            source = root / name
            target = out / name
            target.parent.mkdir(parents=True, exist_ok=True)
            text = rewrite(source.read_text(), structs, name, log)
            text = rewrite_members(text, layouts, name, log)
            text = rewrite_slices(text, name, log)
            target.write_text(rewrite_automatic(text, name, log))
    except ValueError as problem:
        sys.exit(str(problem))

    for line in log:
        print(line)


if __name__ == "__main__":
    main()

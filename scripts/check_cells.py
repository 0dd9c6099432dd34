#!/usr/bin/env python3
# Banned cell check

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify",
}
INSTANCE_RE = re.compile(
    r"^([A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)?\((.*)\)$",
    re.S)


def read_list(path):
    if not path.exists():
        sys.exit(f"check_cells: missing list {path}; run scripts/approved_cells.py first")
    return {line.strip() for line in path.read_text().splitlines() if line.strip()}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def verilog_instances(path):
    """Return [(cell, instance)] of every instance; fail on a statement that does not parse."""
    text = strip_comments(path.read_text())
    modules = re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", text)
    if not modules:
        sys.exit(f"check_cells: {path}: no module found")
    instances = []
    for body in re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S):
        header, _, rest = body.partition(";")
        rest = rest.rsplit("endmodule", 1)[0]
        for statement in rest.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in KEYWORDS:
                continue
            match = INSTANCE_RE.match(statement)
            if not match:
                sys.exit(f"check_cells: {path}: cannot parse statement: {statement[:120]}")
            instances.append((match.group(1), match.group(2)))
    if re.sub(r"\bmodule\b.*?\bendmodule\b", "", text, flags=re.S).strip():
        sys.exit(f"check_cells: {path}: text outside any module")
    submodules = set(modules)
    return [(cell, name) for cell, name in instances if cell not in submodules]


def def_instances(path):
    instances = []
    in_components = False
    expected = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            in_components = True
            expected = int(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            in_components = False
        elif in_components and words[0] == "-":
            instances.append((words[2], words[1]))
    if expected is None:
        sys.exit(f"check_cells: {path}: no COMPONENTS section")
    if expected != len(instances):
        sys.exit(f"check_cells: {path}: {len(instances)} components read, {expected} declared")
    return instances


def main():
    parser = argparse.ArgumentParser(description="Fail on any banned cell in a netlist")
    parser.add_argument("--lists", required=True, help="folder written by approved_cells.py")
    parser.add_argument("--macro", action="append", default=[], help="macro master allowed as is")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    lists = Path(args.lists)
    approved = read_list(lists / "approved.txt")
    banned = read_list(lists / "dont_use.txt")
    physical = read_list(lists / "physical.txt")
    macros = set(args.macro)

    failed = False
    for name in args.netlists:
        path = Path(name)
        if not path.exists():
            sys.exit(f"check_cells: missing netlist {path}")
        print(f"check_cells: reading {path}")
        if path.suffix == ".def":
            instances = def_instances(path)
        else:
            instances = verilog_instances(path)

        counts = {"approved": Counter(), "physical": Counter(), "macro": Counter(),
                  "banned": Counter(), "unknown": Counter()}
        for cell, _ in instances:
            if cell in banned:
                counts["banned"][cell] += 1
            elif cell in approved:
                counts["approved"][cell] += 1
            elif cell in physical:
                counts["physical"][cell] += 1
            elif cell in macros:
                counts["macro"][cell] += 1
            else:
                counts["unknown"][cell] += 1

        total = sum(sum(c.values()) for c in counts.values())
        print(f"check_cells: {path.name}: {total} instances, "
              f"{sum(counts['approved'].values())} approved cells, "
              f"{sum(counts['macro'].values())} macros, "
              f"{sum(counts['physical'].values())} physical-only")
        for cell, count in sorted(counts["physical"].items()):
            print(f"check_cells: {path.name}: physical-only {cell} x{count}")
        for cell, count in sorted(counts["banned"].items()):
            print(f"check_cells: {path.name}: BANNED {cell} x{count}")
            failed = True
        for cell, count in sorted(counts["unknown"].items()):
            print(f"check_cells: {path.name}: NOT APPROVED {cell} x{count}")
            failed = True
        if total == 0:
            print(f"check_cells: {path.name}: no instance found")
            failed = True

    print("check_cells: FAIL" if failed else "check_cells: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

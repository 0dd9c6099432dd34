#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_RE = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")
PHYSICAL = {"TAPCELL": "taps", "FILLER": "fillers", "DECAP": "decaps"}
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam",
}
INSTANCE_RE = re.compile(
    r"^([A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)?\(.*\)$",
    re.S)


def report(text):
    print(f"slvt_share: {text}", flush=True)


def stop(text):
    report(f"FAIL {text}")
    sys.exit(1)


def verilog_cells(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    bodies = re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S)
    if not bodies:
        stop(f"{path}: no module found")
    modules = set()
    found = []
    for body in bodies:
        header, _, rest = body.partition(";")
        modules.add(header.split()[1].split("(")[0])
        for statement in rest.rsplit("endmodule", 1)[0].split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in KEYWORDS:
                continue
            match = INSTANCE_RE.match(statement)
            if not match:
                stop(f"{path}: cannot parse statement: {statement[:120]}")
            found.append(match.group(1))
    return [cell for cell in found if cell not in modules]


def def_cells(path):
    found = []
    declared = None
    inside = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            declared = int(words[1])
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            found.append(words[2])
    if declared is None:
        stop(f"{path}: no COMPONENTS section")
    if declared != len(found):
        stop(f"{path}: {len(found)} components read, {declared} declared")
    return found


def main():
    parser = argparse.ArgumentParser(description="Count instances by threshold voltage and hold SLVT to a limit")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=[], help="macro master, counted apart")
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        stop(f"no netlist {path}")
    report(f"reading {path}")
    cells = def_cells(path) if path.suffix == ".def" else verilog_cells(path)
    report(f"{len(cells)} instances read")

    # sort every instance into a flavour or a group apart
    flavours = Counter()
    apart = Counter()
    unknown = Counter()
    for cell in cells:
        match = CELL_RE.match(cell)
        group = [name for prefix, name in PHYSICAL.items() if cell.startswith(prefix)]
        if cell in args.macro:
            apart["macros"] += 1
        elif match and group:
            apart[group[0]] += 1
        elif match and match.group(2) in FLAVOURS:
            flavours[FLAVOURS[match.group(2)]] += 1
        else:
            unknown[cell] += 1
    for cell, count in sorted(unknown.items()):
        report(f"unknown cell {cell} x{count}")
    if unknown:
        stop(f"{sum(unknown.values())} instances of cells with no known flavour")

    total = sum(flavours.values())
    if total == 0:
        stop("no standard cell with a signal function found")

    report("An instance here is a standard cell with a signal function (logic, flops,")
    report("clock gates, buffers, tie cells). Macros, taps, fillers and decaps are")
    report("listed apart and left out of the share.")
    report(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for name in FLAVOURS.values():
        report(f"{name:<8} {flavours[name]:>8} {100.0 * flavours[name] / total:>6.1f}%")
    report(f"{'total':<8} {total:>8}")
    for name in ("macros", "taps", "fillers", "decaps"):
        report(f"apart    {name:<9} {apart[name]:>7}")

    slvt = flavours["SLVT"]
    share = 100.0 * slvt / total
    everything = total + sum(apart.values())
    report(f"SLVT over every instance, taps, fillers and macros included: {100.0 * slvt / everything:.1f}%")
    verdict = f"SLVT on {slvt} of {total} cells ({share:.1f}%), limit {args.limit:.1f}%"
    if share > args.limit:
        stop(verdict)
    report(f"PASS {verdict}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# View read-back tables

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
CHECKS = ("setup", "hold")


class ReadbackError(Exception):
    pass


def say(text):
    print(f"readback_table: {text}", flush=True)


def section(lines, title):
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            start = index + 2
            break
    else:
        raise ReadbackError(f"no section '{title}'")
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"[-~=^]{3,}", lines[index + 1].strip()) \
                and len(lines[index + 1].strip()) >= len(lines[index].strip()):
            return lines[start:index]
    return lines[start:]


def simple_tables(lines):
    """Yield the header cells and the body rows of each simple table."""
    rule = re.compile(r"^=+( +=+)+\s*$")
    index = 0
    while index < len(lines):
        if not rule.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        rules = [index]
        index += 1
        while index < len(lines) and len(rules) < 3:
            if rule.match(lines[index]):
                rules.append(index)
            index += 1
        if len(rules) < 3:
            raise ReadbackError("table without its closing rule")

        def cells(line):
            bounds = [start for start, _ in spans[1:]] + [None]
            found = []
            for column, (start, _) in enumerate(spans):
                found.append(line[start:bounds[column]].strip())
            return found

        header = cells(lines[rules[0] + 1])
        body = [cells(line) for line in lines[rules[1] + 1:rules[2]] if line.strip()]
        yield header, body


def port_patterns(text):
    names = re.findall(r"``([^`]+)``", text)
    rest = re.sub(r"``[^`]+``|[,\s]", "", text)
    if not names or rest:
        raise ReadbackError(f"cannot parse the ports '{text}'")
    patterns = []
    for name in names:
        if not re.fullmatch(r"[a-z][a-z0-9_]*", name):
            raise ReadbackError(f"cannot parse the port name '{name}'")
        patterns.append(f"{name}*" if name.endswith("_") else name)
    return names, patterns


def group_name(names, direction):
    if direction == "in" and len(names) > 1:
        prefix = names[0].split("_")[0] + "_"
        if all(name.startswith(prefix) for name in names):
            return prefix + "in"
    return "+".join(names)


def read_budgets(doc):
    lines = doc.read_text().splitlines()
    body = section(lines, "Boundary timing")
    tables = list(simple_tables(body))
    groups = []
    skipped = []
    insertion = {}
    for header, rows in tables:
        if header[:3] == ["Ports", "Clock", "Direction"]:
            merged = []
            for row in rows:
                if merged and not any(row[1:]) and merged[-1][0].endswith(","):
                    merged[-1][0] += " " + row[0]
                else:
                    merged.append(row)
            for ports, clock, direction, budget in merged:
                if not re.fullmatch(r"``clk_[a-z]+``", clock):
                    skipped.append(f"{ports} ({clock})")
                    continue
                value = re.fullmatch(r"(\d+) ps", budget)
                if direction not in ("in", "out") or not value:
                    raise ReadbackError(f"cannot parse the budget row '{ports} {clock} {direction} {budget}'")
                names, patterns = port_patterns(ports)
                groups.append((group_name(names, direction), clock.strip("`"), direction,
                               int(value.group(1)), patterns))
        elif [cell.lower() for cell in header[1:]] == list(CORNERS):
            for row in rows:
                clock = re.fullmatch(r"``(clk_[a-z]+)``", row[0])
                values = [re.fullmatch(r"(\d+) ps", cell) for cell in row[1:]]
                if not clock or not all(values):
                    raise ReadbackError(f"cannot parse the insertion row '{' '.join(row)}'")
                insertion[clock.group(1)] = {corner: int(value.group(1)) for corner, value in zip(CORNERS, values)}
    if not groups:
        raise ReadbackError("no port budget table in 'Boundary timing'")
    for _, clock, _, _, _ in groups:
        if clock not in insertion:
            raise ReadbackError(f"no insertion delay of {clock} in 'Boundary timing'")
    return groups, skipped, insertion


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write_budgets(arguments):
    groups, skipped, insertion = read_budgets(arguments.doc)
    text = ["# Port groups and budgets from the integration notes", "set readback_groups {"]
    for name, clock, direction, budget, patterns in groups:
        text.append(f"  {{{name} {clock} {direction} {budget} {tcl_list(patterns)}}}")
        say(f"group {name} {clock} {direction} {budget} ps")
    text.append("}")
    text.append("set readback_insertion {")
    for clock, corners in insertion.items():
        text.append(f"  {clock} {{{' '.join(f'{corner} {value}' for corner, value in corners.items())}}}")
        say(f"insertion {clock} " + " ".join(f"{corner} {value} ps" for corner, value in corners.items()))
    text.append("}")
    for row in skipped:
        say(f"not timed: {row}")
    arguments.out.write_text("\n".join(text) + "\n")
    say(f"wrote {arguments.out}")


REPORT_LINES = {
    "header": re.compile(r"^(model|spef) (ss|tt|ff) (netlist|wrapper) \S+$"),
    "pins": re.compile(r"^pins (lef|liberty|both) \d+$"),
    "supply": re.compile(r"^supply (\S+) lef (POWER|GROUND) liberty (input|output|bidirect|internal)$"),
    "budget": re.compile(r"^budget (\S+) (ss|tt|ff) (input|output) max (-?[\d.]+) min (-?[\d.]+)$"),
    "annotation": re.compile(r"^annotation (unannotated|partial|nets) (\d+)$"),
    "unannotated": re.compile(r"^unannotated (\S+) (\S+) loads (\d+)$"),
    "fault": re.compile(r"^fault .+$"),
    "arrival": re.compile(r"^arrival (clk_[a-z]+) (-?[\d.]+)$"),
    "path": re.compile(r"^path (\S+) (ss|tt|ff) (setup|hold) (\S+) (\S+)$"),
    "group": re.compile(r"^group (\S+) (ss|tt|ff) ports (\d+) setup (-?[\d.]+) hold (-?[\d.]+)$"),
    "done": re.compile(r"^done (model|spef) (ss|tt|ff)$"),
}

REQUIRED = {
    "model": ("header", "pins", "budget", "path", "group", "done"),
    "spef": ("header", "annotation", "arrival", "path", "group", "done"),
}


def read_report(path, kind, corner):
    if not path.is_file():
        raise ReadbackError(f"missing report {path}")
    seen = set()
    found = {"group": {}, "arrival": {}, "annotation": {}, "done": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for form, pattern in REPORT_LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReadbackError(f"{path}:{number}: cannot parse '{line}'")
        seen.add(form)
        if form == "header" and (match.group(1), match.group(2)) != (kind, corner):
            raise ReadbackError(f"{path}:{number}: report of {match.group(1)} {match.group(2)}, expected {kind} {corner}")
        if form in ("group", "path", "budget") and match.group(2) != corner:
            raise ReadbackError(f"{path}:{number}: corner {match.group(2)} in the {corner} report")
        if form == "group":
            found["group"][match.group(1)] = {"ports": int(match.group(3)),
                                              "setup": float(match.group(4)), "hold": float(match.group(5))}
        elif form == "arrival":
            found["arrival"][match.group(1)] = float(match.group(2))
        elif form == "annotation":
            found["annotation"][match.group(1)] = int(match.group(2))
        elif form == "done":
            found["done"] = True
    if not found["done"]:
        raise ReadbackError(f"{path} ends before its done line")
    missing = [form for form in REQUIRED[kind] if form not in seen]
    if missing:
        raise ReadbackError(f"{path} has no {', '.join(missing)} lines")
    return found


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_table(arguments):
    groups, _, insertion = read_budgets(arguments.doc)
    names = [group[0] for group in groups]
    rows = []
    arrival_rows = []
    notes = []
    for corner in arguments.corners:
        model = read_report(arguments.build / f"model_{corner}.rpt", "model", corner)
        flat = read_report(arguments.build / f"spef_{corner}.rpt", "spef", corner)
        for name in names:
            for kind, report in (("model", model), ("spef", flat)):
                if name not in report["group"]:
                    raise ReadbackError(f"no group {name} in the {kind} {corner} report")
            if model["group"][name]["ports"] != flat["group"][name]["ports"]:
                raise ReadbackError(f"group {name} has {model['group'][name]['ports']} ports in the model"
                                    f" and {flat['group'][name]['ports']} in the netlist at {corner}")
            cells = [f"``{name}``", corner.upper()]
            for check in CHECKS:
                left = model["group"][name][check]
                right = flat["group"][name][check]
                cells += [f"{left:.1f}", f"{right:.1f}", f"{left - right:+.1f}"]
            rows.append(cells)
        for clock in sorted(insertion):
            if clock not in flat["arrival"]:
                raise ReadbackError(f"no mean clock arrival of {clock} in the spef {corner} report")
            arrival = flat["arrival"][clock]
            arrival_rows.append([f"``{clock}``", corner.upper(), str(insertion[clock][corner]),
                                 f"{arrival:.1f}", f"{arrival - insertion[clock][corner]:+.1f}"])
        annotation = flat["annotation"]
        for key in ("nets", "unannotated", "partial"):
            if key not in annotation:
                raise ReadbackError(f"no annotation count '{key}' in the spef {corner} report")
        notes.append(f"{corner.upper()}: {annotation['nets']} nets, {annotation['unannotated']} drivers"
                     f" unannotated, {annotation['partial']} partly annotated")
    slack = ["Group", "Corner", "Setup model", "Setup flat", "Difference",
             "Hold model", "Hold flat", "Difference"]
    clocks = ["Clock", "Corner", "Insertion used", "Mean arrival (flat)", "Difference"]
    text = ["Worst slack by port group (ps)", ""] + rst_table(slack, rows)
    text += ["", "Clock arrival (ps)", ""] + rst_table(clocks, arrival_rows)
    text += ["", "Parasitic annotation", ""] + notes
    arguments.out.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    say(f"wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    budgets = commands.add_parser("budgets")
    budgets.add_argument("--doc", type=Path, required=True)
    budgets.add_argument("--out", type=Path, required=True)
    table = commands.add_parser("table")
    table.add_argument("--doc", type=Path, required=True)
    table.add_argument("--build", type=Path, required=True)
    table.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    table.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "budgets":
            write_budgets(arguments)
        else:
            write_table(arguments)
    except (ReadbackError, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Hand-off view check

import argparse
import re
import sys
import traceback
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
DELAY_TABLES = ("cell_rise", "cell_fall")
SUPPLY_NAMES = {"VDD", "VSS"}
SHOWN = 8
MARKS = set("{}();:,")

TOKEN_RE = re.compile(
    r'[ \t\r\f]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|(\n)|([^\s{}();:,"]+))', re.S)
RANGE_RE = re.compile(r"^(.*)\[(-?\d+):(-?\d+)\]$")
BIT_RE = re.compile(r"^(.*)\[(\d+)\]$")


def report(text):
    print(f"check_views: {text}", flush=True)


def stop(text):
    report(f"FAIL {text}")
    sys.exit(1)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


# Liberty reader

def liberty_tokens(path, text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match or match.end() == position:
            if not text[position:].strip():
                break
            stop(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        _, string, mark, _, newline, word = match.groups()
        if newline:
            tokens.append(("\n", line))
        elif string:
            tokens.append((string, line))
        elif mark or word:
            tokens.append((mark or word, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    text = path.read_text()
    tokens = liberty_tokens(path, text)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        stop(f"{path}:{line}: {message}")

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position][0] == "\n":
            position += 1

    def body(group, outside=False):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                if outside:
                    return
                fail(f"group {group.kind}({group.name()}) from line {group.line} is not closed")
            word, line = tokens[position]
            if word == "}" and not outside:
                position += 1
                return
            if word in MARKS:
                fail(f"unexpected {word!r}")
            position += 1
            skip_newlines()
            mark = tokens[position][0] if position < len(tokens) else ""

            # Accept a simple attribute without its semicolon, because
            # write_timing_model writes the cell area that way.
            if mark == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position][0] not in (";", "\n", "}"):
                    value.append(unquote(tokens[position][0]))
                    position += 1
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                group.attributes[word] = " ".join(value)
                continue

            if mark != "(":
                fail(f"expected ':' or '(' after {word}")
            position += 1
            args = []
            while position < len(tokens) and tokens[position][0] != ")":
                token = tokens[position][0]
                if token not in (",", "\n"):
                    args.append(unquote(token))
                position += 1
            position += 1
            skip_newlines()
            mark = tokens[position][0] if position < len(tokens) else ""

            # group or complex attribute
            if mark == "{":
                position += 1
                child = Group(word, args, line)
                body(child)
                group.groups.append(child)
            else:
                if mark == ";":
                    position += 1
                group.complex.setdefault(word, []).append(args)

    top = Group("file", [], 1)
    body(top, outside=True)
    libraries = top.children("library")
    if len(libraries) != 1 or top.attributes or top.complex or len(top.groups) != 1:
        stop(f"{path}: expected one library group and nothing else")
    return libraries[0]


def expand_bits(name):
    match = RANGE_RE.match(name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def liberty_cell(path, top):
    report(f"reading {path}")
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name() == top]
    if len(cells) != 1:
        stop(f"{path}: {len(cells)} cells named {top}, expected exactly 1")
    others = [cell.name() for cell in library.children("cell") if cell.name() != top]
    if others:
        stop(f"{path}: cells other than {top}: {', '.join(others[:SHOWN])}")
    cell = cells[0]
    types = {group.name(): group for group in library.children("type")}
    templates = {group.name(): group for group in library.children("lu_table_template")}

    # collect bit-level pins with their timing groups
    pins = {}
    supplies = set()
    timings = {}

    def add_pin(name, direction, groups):
        for bit in expand_bits(name):
            if bit in pins or bit in supplies:
                stop(f"{path}: pin {bit} defined twice in cell {top}")
            if bit in SUPPLY_NAMES:
                supplies.add(bit)
                continue
            if not direction:
                stop(f"{path}: pin {bit} has no direction")
            pins[bit] = direction
            timings[bit] = groups

    for group in cell.children("pg_pin"):
        supplies.update(group.args)
    for pin in cell.children("pin"):
        for name in pin.args:
            add_pin(name, pin.attributes.get("direction"), pin.children("timing"))
    for bus in cell.children("bus"):
        if bus.children("timing"):
            stop(f"{path}: bus {bus.name()} carries timing groups of its own, which this check does not read")
        members = bus.children("pin")
        if members:
            for pin in members:
                direction = pin.attributes.get("direction", bus.attributes.get("direction"))
                for name in pin.args:
                    add_pin(name, direction, pin.children("timing"))
            continue
        bus_type = types.get(bus.attributes.get("bus_type", ""))
        if bus_type is None:
            stop(f"{path}: bus {bus.name()} has no type and no pins")
        first, last = bus_type.attributes.get("bit_from"), bus_type.attributes.get("bit_to")
        add_pin(f"{bus.name()}[{first}:{last}]", bus.attributes.get("direction"), [])
    if not pins:
        stop(f"{path}: cell {top} has no signal pins")
    return pins, supplies, timings, templates


def numbers(path, where, text):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        stop(f"{path}: cannot parse the table of {where}")


def read_table(path, where, group, templates):
    rows = group.complex.get("values")
    if not rows or len(rows) != 1:
        stop(f"{path}: {where} has no values, or more than one")
    values = [numbers(path, where, row) for row in rows[0]]
    if not values or any(not row or len(row) != len(values[0]) for row in values):
        stop(f"{path}: cannot parse the table of {where}")

    # take each index from the table, else from its template
    template = templates.get(group.name())
    indices = []
    for index in ("index_1", "index_2", "index_3"):
        given = group.complex.get(index) or (template.complex.get(index) if template else None)
        if given:
            indices.append(tuple(numbers(path, where, " ".join(given[0]))))
    return tuple(indices), [value for row in values for value in row]


def liberty_arcs(path, pins, timings, templates):
    arcs = {}
    skipped = 0
    for pin in sorted(pins, key=pin_order):
        if pins[pin] not in ("output", "inout"):
            skipped += len(timings[pin])
            continue
        for timing in timings[pin]:
            attributes = timing.attributes
            key = (pin, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""))
            if key in arcs:
                stop(f"{path}: {arc_name(key)} appears twice")
            tables = {}
            for table in timing.children(*DELAY_TABLES):
                if table.kind in tables:
                    stop(f"{path}: {arc_name(key)} has two {table.kind} tables")
                tables[table.kind] = read_table(path, f"{arc_name(key)} {table.kind}", table, templates)
            if not tables:
                stop(f"{path}: {arc_name(key)} has neither cell_rise nor cell_fall")
            arcs[key] = tables
    return arcs, skipped


def arc_name(key):
    pin, related, kind, sense = key
    detail = f"{kind}, {sense}" if sense else kind
    return f"arc {related or '(none)'} -> {pin} ({detail})"


def pin_order(name):
    match = BIT_RE.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# LEF reader

def lef_pins(path, top):
    report(f"reading {path}")
    text = re.sub(r"#[^\n]*", "", path.read_text())
    words = text.split()
    starts = [i for i in range(len(words) - 1) if words[i] == "MACRO" and words[i + 1] == top]
    if len(starts) != 1:
        stop(f"{path}: {len(starts)} MACRO {top} sections, expected exactly 1")
    pins = {}
    supplies = set()
    i = starts[0] + 2
    while i < len(words) - 1:
        if words[i] == "END" and words[i + 1] == top:
            break
        if words[i] != "PIN":
            i += 1
            continue

        # read one pin up to its own END
        name = words[i + 1]
        direction = use = None
        i += 2
        while i < len(words) - 1 and not (words[i] == "END" and words[i + 1] == name):
            if words[i] == "DIRECTION":
                direction = words[i + 1].lower()
            elif words[i] == "USE":
                use = words[i + 1].upper()
            i += 1
        if i >= len(words) - 1:
            stop(f"{path}: PIN {name} is not closed")
        i += 2
        if name in pins or name in supplies:
            stop(f"{path}: PIN {name} defined twice in MACRO {top}")
        if use in ("POWER", "GROUND") or name in SUPPLY_NAMES:
            supplies.add(name)
        elif not direction:
            stop(f"{path}: PIN {name} has no DIRECTION")
        else:
            pins[name] = direction
    else:
        stop(f"{path}: MACRO {top} is not closed")
    if not pins:
        stop(f"{path}: MACRO {top} has no signal pins")
    return pins, supplies


# netlist reader

def netlist_pins(path, top):
    report(f"reading {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    starts = [match.end() for match in re.finditer(rf"\bmodule\s+{re.escape(top)}\b", text)]
    if len(starts) != 1:
        stop(f"{path}: {len(starts)} modules named {top}, expected exactly 1")
    end = text.find("endmodule", starts[0])
    if end < 0:
        stop(f"{path}: module {top} has no endmodule")
    header, _, body = text[starts[0]:end].partition(";")
    header = re.sub(r"#\s*\(.*?\)\s*(?=\()", " ", header, flags=re.S)
    if "(" in header:
        header = header[header.index("(") + 1:header.rindex(")")]
    else:
        header = ""

    # declarations in the port list or in the body
    declared = {}
    order = []
    direction = width = None
    for item in header.split(","):
        words = item.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction, width = declaration(path, item)
        names = [words[-1].lstrip("\\")]
        order.extend(names)
        if direction:
            for name in names:
                declared[name] = (direction, width)
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] in ("input", "output", "inout"):
            kind, width = declaration(path, statement)
            names = re.sub(r"^\s*\w+\s*(?:(?:wire|reg|logic)\b)?\s*(?:signed\b)?\s*(?:\[[^\]]*\])?", "",
                           statement)
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                if name:
                    declared[name] = (kind, width)

    missing = [name for name in order if name not in declared]
    if missing:
        stop(f"{path}: ports without a direction: {', '.join(missing[:SHOWN])}")
    extra = [name for name in declared if name not in order]
    if extra:
        stop(f"{path}: declarations of names not in the port list: {', '.join(extra[:SHOWN])}")

    pins = {}
    supplies = set()
    for name in order:
        kind, width = declared[name]
        bits = expand_bits(f"{name}{width}") if width else [name]
        for bit in bits:
            if bit in SUPPLY_NAMES:
                supplies.add(bit)
            else:
                pins[bit] = kind
    if not pins:
        stop(f"{path}: module {top} has no signal ports")
    return pins, supplies


def declaration(path, text):
    match = re.match(r"\s*(input|output|inout)\b\s*(?:(?:wire|reg|logic)\b\s*)?(?:signed\b\s*)?"
                     r"(\[\s*-?\d+\s*:\s*-?\d+\s*\])?", text)
    if not match:
        stop(f"{path}: cannot parse declaration {text.strip()[:80]!r}")
    return match.group(1), re.sub(r"\s", "", match.group(2) or "")


# comparisons

def compare_pins(views):
    problems = []
    union = set()
    for pins in views.values():
        union.update(pins)
    for view, pins in views.items():
        missing = sorted(union - set(pins), key=pin_order)
        if missing:
            shown = ", ".join(missing[:SHOWN]) + (" ..." if len(missing) > SHOWN else "")
            problems.append(f"{view} lacks {len(missing)} of {len(union)} signal pins: {shown}")
    mixed = []
    for name in sorted(union, key=pin_order):
        directions = {view: pins[name] for view, pins in views.items() if name in pins}
        if len(set(directions.values())) > 1:
            mixed.append(name + " (" + ", ".join(f"{view} {kind}" for view, kind in directions.items()) + ")")
    if mixed:
        shown = "; ".join(mixed[:SHOWN]) + (" ..." if len(mixed) > SHOWN else "")
        problems.append(f"direction differs on {count(len(mixed), 'pin')}: {shown}")
    return problems, len(union)


def count(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def in_order(low, high):
    return low < high or (low == 0.0 and high == 0.0)


def compare_arcs(arcs):
    problems = []
    keys = set()
    for corner_arcs in arcs.values():
        keys.update(corner_arcs)
    compared = 0
    tables = 0
    for key in sorted(keys, key=lambda key: (pin_order(key[0]), key[1:])):
        absent = [corner for corner in CORNERS if key not in arcs[corner]]
        if absent:
            problems.append(f"{arc_name(key)} is missing at {', '.join(absent)}")
            continue
        compared += 1
        for table in DELAY_TABLES:
            absent = [corner for corner in CORNERS if table not in arcs[corner][key]]
            if len(absent) == len(CORNERS):
                continue
            if absent:
                problems.append(f"{arc_name(key)} {table} is missing at {', '.join(absent)}")
                continue
            indices = {corner: arcs[corner][key][table][0] for corner in CORNERS}
            values = {corner: arcs[corner][key][table][1] for corner in CORNERS}
            shapes = {(indices[corner], len(values[corner])) for corner in CORNERS}
            if len(shapes) > 1:
                problems.append(f"{arc_name(key)} {table} has different indices across the corners")
                continue
            tables += 1

            # hold every entry to ff < tt < ss
            bad = []
            for i, (ss, tt, ff) in enumerate(zip(values["ss"], values["tt"], values["ff"])):
                if not in_order(ff, ss):
                    bad.append(f"[{i}] ff {ff} not below ss {ss}")
                elif not in_order(ff, tt):
                    bad.append(f"[{i}] tt {tt} not above ff {ff}")
                elif not in_order(tt, ss):
                    bad.append(f"[{i}] tt {tt} not below ss {ss}")
            if bad:
                problems.append(f"{arc_name(key)} {table}{bad[0]}, "
                                f"{len(bad)} of {len(values['ss'])} entries out of order")
    return problems, compared, tables


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree on pins and corner order")
    parser.add_argument("--top", default="ibcref", help="cell, macro and module name")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the block")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=PATH",
                        help="timing view of one corner, for each of ss, tt and ff")
    args = parser.parse_args()

    # check the arguments and files
    liberty = {}
    for item in args.liberty:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path or corner in liberty:
            stop(f"bad --liberty {item!r}, give each of {', '.join(CORNERS)} once as CORNER=PATH")
        liberty[corner] = Path(path)
    absent = [corner for corner in CORNERS if corner not in liberty]
    if absent:
        stop(f"no Liberty view given for {', '.join(absent)}")
    files = [Path(args.lef), Path(args.netlist)] + [liberty[corner] for corner in CORNERS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        stop(f"missing view files: {', '.join(missing)}")

    # read the views
    views = {}
    supplies = {}
    arcs = {}
    for corner in CORNERS:
        pins, supply, timings, templates = liberty_cell(liberty[corner], args.top)
        arcs[corner], skipped = liberty_arcs(liberty[corner], pins, timings, templates)
        views[corner] = pins
        supplies[corner] = supply
        report(f"{corner}: {len(pins)} signal pins, {len(arcs[corner])} output arcs, "
               f"{skipped} timing groups on inputs not compared")
    views["lef"], supplies["lef"] = lef_pins(Path(args.lef), args.top)
    report(f"lef: {len(views['lef'])} signal pins")
    views["netlist"], supplies["netlist"] = netlist_pins(Path(args.netlist), args.top)
    report(f"netlist: {len(views['netlist'])} signal ports")
    for view, names in supplies.items():
        report(f"{view}: supply pins {', '.join(sorted(names)) or 'none'}, not compared")

    # compare pins across the five views
    pin_problems, pin_count = compare_pins(views)
    for problem in pin_problems:
        report(f"FAIL {problem}")
    if not pin_problems:
        report(f"{pin_count} signal pins agree in name and direction across {', '.join(views)}")

    # compare the delay tables across the corners
    arc_problems, arc_count, table_count = compare_arcs(arcs)
    for problem in arc_problems[:SHOWN * 2]:
        report(f"FAIL {problem}")
    if len(arc_problems) > SHOWN * 2:
        report(f"FAIL ... and {count(len(arc_problems) - SHOWN * 2, 'more arc fault')}")
    report(f"{arc_count} arcs and {table_count} delay tables compared across {', '.join(CORNERS)}")

    if pin_problems:
        report(f"FAIL signal pins differ between the views ({count(len(pin_problems), 'difference')})")
    if arc_problems:
        report(f"FAIL delay arcs out of corner order or missing ({count(len(arc_problems), 'fault')})")
    if table_count == 0:
        report("FAIL no delay table compared")
    if pin_problems or arc_problems or table_count == 0:
        sys.exit(1)
    report(f"PASS {pin_count} signal pins agree in all five views")
    report(f"PASS {arc_count} arcs ({table_count} delay tables) ordered ff < tt < ss")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException:
        traceback.print_exc()
        report("FAIL the check stopped on an exception")
        sys.exit(1)

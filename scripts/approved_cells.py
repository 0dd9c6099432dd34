#!/usr/bin/env python3
# Approved ASAP7 cell list

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")

# Liberty groups and releases read by the platform
GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SEQ": "220123",
    "SIMPLE": "211120",
}

CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
PIN_RE = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
ATTR_RE = re.compile(r"^\s*([a-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;")
GROUP_RE = re.compile(r"^\s*(ff|latch|statetable|bus|bundle)\s*\(")
FRACTIONAL_RE = re.compile(r"x(\d*)p(\d+)[A-Za-z]*$")
AOI_RE = re.compile(r"^(AOI|OAI|AO|OA)(\d+)")


def liberty_files(platform, flavour, corner):
    folder = platform / "lib" / "NLDM"
    files = []
    for group, release in GROUPS.items():
        name = f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner}_nldm_{release}.lib"
        for candidate in (folder / name, folder / (name + ".gz")):
            if candidate.exists():
                files.append(candidate)
                break
        else:
            sys.exit(f"approved_cells: missing Liberty file {name}")
    return files


def read_liberty(path):
    """Return {cell: {"pins": {pin: direction}, "seq": kind, "clock": expr, "functions": {pin: f}}}."""
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = seq_depth = None
    seq = None
    with opener(path, "rt") as stream:
        for line in stream:
            match = CELL_RE.match(line)
            if match and cell is None:
                cell = {"pins": {}, "seq": None, "clock": None, "functions": {}}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = PIN_RE.match(line)
                if match and pin is None and seq is None:
                    pin = match.group(1)
                    pin_depth = depth
                group = GROUP_RE.match(line)
                if group and group.group(1) in ("ff", "latch", "statetable") and seq is None:
                    seq = group.group(1)
                    seq_depth = depth
                    if cell["seq"] is None or seq != "statetable":
                        cell["seq"] = seq
                attr = ATTR_RE.match(line)
                if attr:
                    key, value = attr.group(1), attr.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell["seq"] = "clock_gate"
                    elif key == "direction" and pin is not None:
                        cell["pins"][pin] = value
                    elif key in ("function", "state_function") and pin is not None:
                        cell["functions"][pin] = value
                    elif key == "clocked_on" and seq == "ff":
                        cell["clock"] = value
            depth += line.count("{") - line.count("}")
            if seq is not None and depth <= seq_depth:
                seq = None
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if depth != 0:
        sys.exit(f"approved_cells: unbalanced braces in {path}")
    return cells


def read_cell_names(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return {m.group(1) for m in (CELL_RE.match(line) for line in stream) if m}


def read_lef_macros(path):
    """Return {macro: (class, [signal pins])} from a cell LEF."""
    macros = {}
    name = None
    pin = None
    use = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = ["", []]
            elif name and words[0] == "CLASS" and not macros[name][0]:
                macros[name][0] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    macros[name][1].append(pin)
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def base_name(cell):
    return cell.split("_ASAP7_75t_")[0]


def flavour_of(cell):
    return cell.split("_ASAP7_75t_")[1]


def signal_outputs(info):
    return [p for p, d in info["pins"].items() if d == "output"]


def is_scan_flop(info):
    return info["seq"] == "ff" and {"SE", "SI"} <= set(info["pins"])


def flop_signature(info):
    outputs = tuple(sorted((p, info["functions"].get(p, "")) for p in signal_outputs(info)))
    inputs = tuple(sorted(p for p, d in info["pins"].items() if d == "input" and p not in ("SE", "SI")))
    return info["clock"], outputs, inputs


def ban_reasons(cell, info, scan_signatures):
    reasons = []
    base = base_name(cell)
    flavour = flavour_of(cell)

    # drive rule, only for cells with a signal output
    if signal_outputs(info) and FRACTIONAL_RE.search(base):
        reasons.append("fractional drive")

    if flavour == "SL" and info["seq"] in ("ff", "latch", "statetable", "clock_gate"):
        reasons.append("SLVT sequential cell")

    family = AOI_RE.match(base)
    if family and family.group(2).count("3") >= 3:
        reasons.append("three three-input groups")

    # The flow swaps every flop for its scan twin after synthesis, so a flop
    # with no twin of the same clock edge, inputs and outputs cannot stay.
    if info["seq"] == "ff" and not is_scan_flop(info):
        if flop_signature(info) not in scan_signatures.get(flavour, set()):
            reasons.append("flop without a scan twin")
    return reasons


def main():
    parser = argparse.ArgumentParser(description="Build the approved ASAP7 cell list")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # read every flavour, and check the cell names at the other corners
    cells = {}
    for flavour in FLAVOURS:
        names_by_corner = {}
        for corner in CORNERS:
            names = set()
            for path in liberty_files(platform, flavour, corner):
                print(f"approved_cells: reading {path.name}")
                if corner == "SS":
                    corner_cells = read_liberty(path)
                    cells.update(corner_cells)
                    names |= set(corner_cells)
                else:
                    names |= read_cell_names(path)
            names_by_corner[corner] = names
        if len({frozenset(n) for n in names_by_corner.values()}) != 1:
            sys.exit(f"approved_cells: the {FLAVOURS[flavour]} corners hold different cells")

    for cell, info in cells.items():
        if info["seq"] == "ff" and not info["clock"]:
            sys.exit(f"approved_cells: no clocked_on found for {cell}")
        if not info["pins"]:
            sys.exit(f"approved_cells: no pins found for {cell}")

    # collect scan twins by flavour
    scan_signatures = {}
    for cell, info in cells.items():
        if is_scan_flop(info):
            scan_signatures.setdefault(flavour_of(cell), set()).add(flop_signature(info))

    approved = []
    banned = []
    for cell in sorted(cells):
        reasons = ban_reasons(cell, cells[cell], scan_signatures)
        if reasons:
            banned.append((cell, ", ".join(reasons)))
        else:
            approved.append(cell)

    # list physical-only cells from the LEFs
    physical = []
    for flavour in FLAVOURS:
        lef = platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        if not lef.exists():
            sys.exit(f"approved_cells: missing LEF {lef}")
        for macro, (lef_class, signal_pins) in read_lef_macros(lef).items():
            if macro in cells:
                continue
            if signal_pins or not lef_class.startswith("CORE"):
                sys.exit(f"approved_cells: {macro} has signal pins but no Liberty view")
            physical.append(macro)
    physical.sort()
    if not any(base_name(c) == "FILLERxp5" for c in physical):
        sys.exit("approved_cells: FILLERxp5 not found among the physical-only cells")

    # write the lists
    (out / "approved.txt").write_text("".join(c + "\n" for c in approved))
    (out / "dont_use.txt").write_text("".join(c + "\n" for c, _ in banned))
    (out / "banned.tsv").write_text("".join(f"{c}\t{r}\n" for c, r in banned))
    (out / "physical.txt").write_text("".join(c + "\n" for c in physical))

    counts = {}
    for _, reason in banned:
        for part in reason.split(", "):
            counts[part] = counts.get(part, 0) + 1
    print(f"approved_cells: {len(approved)} approved, {len(banned)} banned, {len(physical)} physical-only")
    for reason, count in sorted(counts.items()):
        print(f"approved_cells:   {count:4d} {reason}")
    print(f"approved_cells: lists written to {out}")


if __name__ == "__main__":
    main()

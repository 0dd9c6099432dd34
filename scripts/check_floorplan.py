# Floorplan and scan targets

import argparse
import os
import re
import sys

# odb comes with openroad -python, which runs this script
import odb

# targets from the requirements and the plan
UTILIZATION_PCT = 52.0
ASPECT = 1.4
SCAN_CHAINS = 16
MACRO_ORIENTATIONS = {"R0", "MY"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYERS = {"M8", "M9"}
EDGE_OF_PREFIX = [
    ("rc_", "west"), ("req_", "west"), ("res_", "west"), ("clk_", "west"), ("rst_", "west"),
    ("pal_", "east"), ("ref_", "east"), ("scan_", "south"),
]
CHAIN_CLOCK = {chain: "clk_core" for chain in range(15)} | {15: "clk_recon"}

failures = []


def check(condition, message):
    print(("check_floorplan: ok   " if condition else "check_floorplan: FAIL ") + message)
    if not condition:
        failures.append(message)


def setting(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan: setting {name} is not given")
    return os.environ[name]


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def read_pin_order(path):
    order = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in ("west", "east", "south", "north"):
            sys.exit(f"check_floorplan: {path}:{number}: cannot parse '{line}'")
        edge, port = words
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = 1 if first <= last else -1
            order += [(edge, f"{bus.group(1)}[{bit}]") for bit in range(first, last + step, step)]
        else:
            order.append((edge, port))
    return order


def layer_range(text):
    low, high = text.split("-")
    return SIGNAL_LAYERS.index(low) if low in SIGNAL_LAYERS else -1, \
        SIGNAL_LAYERS.index(high) if high in SIGNAL_LAYERS else len(SIGNAL_LAYERS)


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def check_settings():
    print("check_floorplan: flow settings")
    check(float(setting("CORE_UTILIZATION")) == UTILIZATION_PCT,
          f"starting utilization setting {setting('CORE_UTILIZATION')}% is {UTILIZATION_PCT}%")
    check(float(setting("CORE_ASPECT")) == ASPECT, f"aspect setting {setting('CORE_ASPECT')} is {ASPECT}")
    for name in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = layer_range(setting(name))
        check(low >= 0 and high < len(SIGNAL_LAYERS) and low <= high,
              f"{name} {setting(name)} lies within M1 to M7")
    check(int(setting("SCAN_CHAINS")) == SCAN_CHAINS, f"{setting('SCAN_CHAINS')} scan chains set, {SCAN_CHAINS} wanted")
    recon = [c for c, clock in CHAIN_CLOCK.items() if clock == "clk_recon"]
    check(int(setting("SCAN_RECON_CHAINS")) == len(recon),
          f"{setting('SCAN_RECON_CHAINS')} reconstruction chains set, as the shift constraints expect")


def check_pin_order(order):
    print("check_floorplan: pin order file")
    for edge, port in order:
        wanted = next((e for prefix, e in EDGE_OF_PREFIX if port.startswith(prefix)), None)
        if wanted != edge:
            check(False, f"pin order puts {port} on the {edge} edge, not the {wanted}")
    east = [port for edge, port in order if edge == "east"]
    palette = [i for i, port in enumerate(east) if port.startswith("pal_")]
    check(palette == list(range(len(palette))), "pal_ pins lead the east edge at its north-east corner")
    reference = [port for port in east if port.startswith("ref_data[")]
    check(reference == [f"ref_data[{bit}]" for bit in range(len(reference))], "ref_data pins run in sample order")


def check_floorplan_area(path):
    block, dbu = load(path)
    print(f"check_floorplan: starting floorplan {path}")
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += size
        else:
            cells += size
    core = block.getCoreArea()
    utilization = 100.0 * (cells + macros) / area(core, dbu)
    check(abs(utilization - UTILIZATION_PCT) <= 1.0,
          f"starting utilization {utilization:.1f}% within 1 point of {UTILIZATION_PCT}%")
    aspect = core.dy() / core.dx()
    check(abs(aspect - ASPECT) <= 0.02, f"core aspect {aspect:.3f} within 0.02 of {ASPECT}")


def clock_port(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        pin = "CLK" if name.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV)", name) else None
        if pin is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def check_placed(path, order):
    block, dbu = load(path)
    print(f"check_floorplan: placed design {path}")
    core = block.getCoreArea()
    die = block.getDieArea()
    keepout = int(round(float(setting("MACRO_KEEPOUT")) * dbu))
    site = int(round(0.054 * dbu))

    # utilization, without the fillers and decaps of a routed database
    used = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
               if not i.getMaster().getName().startswith(("FILLER", "DECAP"))) / dbu / dbu
    utilization = 100.0 * used / area(core, dbu)
    print(f"check_floorplan: placed utilization {utilization:.1f}% (cells, taps and macros over the core, fill left out)")
    check(utilization <= 75.0, f"placed utilization {utilization:.1f}% leaves room for the clock tree and hold buffers")

    # macros
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    check(len(macros) == 13, f"{len(macros)} macros placed, 13 wanted")
    for inst in macros:
        box = rect(inst.getBBox())
        name = inst.getName()
        check(inst.getOrient() in MACRO_ORIENTATIONS and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"macro {name} is fixed in {inst.getOrient()}")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
              f"macro {name} lies inside the core")
        for other in macros:
            if other.getName() > name:
                o = rect(other.getBBox())
                if box.xMin() < o.xMax() and o.xMin() < box.xMax() and box.yMin() < o.yMax() and o.yMin() < box.yMax():
                    check(False, f"macros {name} and {other.getName()} overlap")
    top = core.yMax()
    for inst in macros:
        master = inst.getMaster().getName()
        box = rect(inst.getBBox())
        if master == "fakeram_256x128":
            stacked = [o for o in macros if o.getMaster().getName() == master and o.getLocation()[0] == inst.getLocation()[0]]
            if box.yMax() == max(rect(o.getBBox()).yMax() for o in stacked):
                check(top - box.yMax() < 0.05 * dbu, f"pool column of {inst.getName()} is flush with the north edge")
            check(inst.getOrient() == "R0", f"pool macro {inst.getName()} has its pins facing its west channel")
        elif master == "fakeregfile_64x64":
            check(box.yMin() >= (core.yMin() + core.yMax()) / 2 and box.xMax() <= core.xMin() + float(setting("WEST_BAND")) * dbu + site,
                  f"index macro {inst.getName()} lies in the north half of the west band")
            check(inst.getOrient() == "R0", f"index macro {inst.getName()} has its pins facing west")
        elif master == "fakeram7_64x28":
            check(top - box.yMax() < 0.05 * dbu and core.xMax() - box.xMax() <= (float(setting("EAST_GAP")) + 0.1) * dbu,
                  f"palette macro {inst.getName()} sits at the north-east corner")

    # keep-outs: no row in a macro's halo, and no legal cell in it
    def in_halo(cell, macro):
        box = rect(macro.getBBox())
        return cell.xMax() > box.xMin() - keepout + 1 and cell.xMin() < box.xMax() + keepout - 1 and \
            cell.yMax() > box.yMin() - keepout + 1 and cell.yMin() < box.yMax() + keepout - 1

    rows = list(block.getRows())
    crossing = [r.getName() for r in rows for m in macros if in_halo(rect(r.getBBox()), m)]
    check(not crossing, f"{len(crossing)} of {len(rows)} rows enter a {setting('MACRO_KEEPOUT')} um macro keep-out")
    row_origins = {r.getOrigin()[1] for r in rows}
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.isPlaced()]
    off_row = sum(1 for i in cells if i.getLocation()[1] not in row_origins)
    if off_row:
        print(f"check_floorplan: note {off_row} cells are not on rows yet, so cells in keep-outs are left to detailed placement")
    else:
        intruders = sum(1 for i in cells if any(in_halo(rect(i.getBBox()), m) for m in macros))
        check(intruders == 0, f"{intruders} cells inside the {setting('MACRO_KEEPOUT')} um macro keep-outs")

    # pin sides and order
    position = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check(layers and layers <= SUPPLY_PIN_LAYERS, f"supply pins of {bterm.getName()} on {', '.join(sorted(layers))}")
            continue
        pins = bterm.getBPins()
        if not pins:
            check(False, f"port {bterm.getName()} has no pin")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        edge = "west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax() else \
            "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside"
        position[bterm.getName()] = (edge, x, y)
        if layer not in SIGNAL_LAYERS:
            check(False, f"pin {bterm.getName()} on {layer}, above the signal layers")
    wrong = [port for edge, port in order if position.get(port, ("missing",))[0] != edge]
    check(not wrong, f"every port on its edge as the pin order gives ({len(wrong)} not)")
    for edge in ("west", "east", "south"):
        ports = [port for e, port in order if e == edge and port in position]
        along = [(-position[p][2] if edge != "south" else position[p][1]) for p in ports]
        check(all(a < b for a, b in zip(along, along[1:])), f"{edge} pins follow the pin order")
    check(len(position) == len(order), f"{len(position)} signal ports, {len(order)} in the pin order")

    # scan chains
    scan_enable = block.findBTerm("scan_en").getNet()
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDF")]
    plain = [i.getName() for i in block.getInsts() if re.match(r"(DFF|ASYNC|DHL|DLL)", i.getMaster().getName())]
    check(not plain, f"{len(plain)} flops or latches without scan")

    def enable_root(net):
        while net is not None and net != scan_enable:
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(drivers) != 1 or not re.match(r"(BUF|HB)", drivers[0].getInst().getMaster().getName()):
                return None
            net = drivers[0].getInst().findITerm("A").getNet()
        return net

    off = [f.getName() for f in flops if enable_root(f.findITerm("SE").getNet()) != scan_enable]
    check(not off, f"every scan flop's SE on scan_en ({len(off)} not)")
    gates = [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
    off = [g.getName() for g in gates if enable_root(g.findITerm("SE").getNet()) != scan_enable]
    check(not off, f"every clock gate's SE on scan_en ({len(off)} of {len(gates)} not)")

    first_stage = re.compile(setting("SCAN_SYNC_FIRST_STAGE"))
    mode_port = block.findBTerm("scan_mode")
    scan_mode = mode_port.getNet() if mode_port is not None else None

    def buffer_root(net):
        """The net that a chain of buffers starts from."""
        while net is not None and net != scan_mode:
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(drivers) != 1 or not re.match(r"(BUF|HB)", drivers[0].getInst().getMaster().getName()):
                return net
            net = drivers[0].getInst().findITerm("A").getNet()
        return net

    def mode_gate(iterm):
        """An AND2 on a chain whose other input is scan_mode, as on each scan output."""
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if not re.match(r"AND2x", inst.getMaster().getName()) or pin not in ("A", "B"):
            return False
        other = inst.findITerm("B" if pin == "A" else "A").getNet()
        return scan_mode is not None and buffer_root(other) == scan_mode

    def reach(net):
        """Scan inputs and ports that a net reaches through buffers and scan-output gates."""
        inputs, ports, nets = [], [], [net]
        while nets:
            net = nets.pop()
            ports += [b.getName() for b in net.getBTerms()]
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI":
                    inputs.append(inst)
                elif re.match(r"(BUF|HB)", inst.getMaster().getName()) or mode_gate(iterm):
                    nets.append(inst.findITerm("Y").getNet())
        return inputs, ports

    seen = set()
    for chain in range(SCAN_CHAINS):
        members = []
        inputs, ports = reach(block.findBTerm(f"scan_in[{chain}]").getNet())
        while len(inputs) == 1 and len(members) <= len(flops):
            members.append(inputs[0])
            inputs, ports = reach(inputs[0].findITerm("QN").getNet())
        check(not inputs and f"scan_out[{chain}]" in ports,
              f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {len(members)} flops")
        clocks = {clock_port(m.findITerm("CLK")) for m in members}
        check(clocks == {CHAIN_CLOCK[chain]}, f"chain {chain} stays in {CHAIN_CLOCK[chain]} ({', '.join(sorted(map(str, clocks)))})")
        if members:
            check(not first_stage.search(members[-1].getName()), f"chain {chain} does not end on a synchronizer's first stage")
        seen.update(m.getName() for m in members)
    missing = len(flops) - len(seen)
    check(missing == 0, f"every scan flop on a chain ({missing} not)")

    # supply grid
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        layers = set()
        if net is not None:
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        layers.add(wire.getTechLayer().getName())
        check({"M8", "M9"} <= layers, f"{net_name} mesh on M8 and M9 ({', '.join(sorted(layers))})")


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan and scan to their targets")
    parser.add_argument("--floorplan", required=True, help="database straight after the floorplan stage")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()

    order = read_pin_order(args.pin_order)
    check_settings()
    check_pin_order(order)
    check_floorplan_area(args.floorplan)
    check_placed(args.placed, order)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Planted netlist faults for the DFT check self-tests

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import Connectivity, Netlist, NetlistError, model_ports, trace_chains, write_cell_models  # noqa: E402


def statement_span(text, master, name):
    """Return the start and end of an instance statement in the netlist text."""
    pattern = re.escape(master) + r"\s+(?:" + re.escape("\\" + name) + r"\s|" + re.escape(name) + r"\s*\()"
    match = re.search(pattern, text)
    if match is None:
        sys.exit(f"plant_faults: instance {name} not found in the text")
    return match.start(), text.index(";", match.start())


def pin_text(text, netlist, name, pin):
    start, end = statement_span(text, netlist.instances[name][0], name)
    match = re.compile(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)").search(text, start, end)
    if match is None:
        sys.exit(f"plant_faults: {name} has no pin {pin}")
    return match


def connect(text, netlist, name, pin, net):
    match = pin_text(text, netlist, name, pin)
    print(f"plant_faults: {name}.{pin} moved from {match.group(1).strip()} to {net}")
    return text[:match.start(1)] + net + text[match.end(1):]


def load(netlist_path, liberty, macros, build):
    netlist = Netlist(netlist_path)
    models, _, _ = write_cell_models(netlist, liberty, build, 300)
    return netlist, Connectivity(netlist, model_ports(models + [Path(m) for m in macros]))


def scan_faults(args):
    netlist, connectivity = load(args.netlist, args.liberty, args.macros, args.build)
    chains = trace_chains(connectivity, 16)
    text = args.netlist.read_text()

    # cut chain 3 in the middle
    text = connect(text, netlist, chains[3]["flops"][400], "SI", "1'b0")

    # swap the scan inputs of a clk_core flop in chain 14 and a clk_recon flop in chain 15
    core_flop = chains[14]["flops"][300]
    recon_flop = chains[15]["flops"][300]
    core_net = pin_text(text, netlist, core_flop, "SI").group(1).strip()
    recon_net = pin_text(text, netlist, recon_flop, "SI").group(1).strip()
    text = connect(text, netlist, core_flop, "SI", recon_net)
    text = connect(text, netlist, recon_flop, "SI", core_net)

    # hold one flop of chain 7 in capture, so it loads D instead of SI
    text = connect(text, netlist, chains[7]["flops"][500], "SE", "1'b0")

    # take one clock gate's test enable off scan_en
    gate = sorted(name for name, (master, _) in netlist.instances.items() if master.startswith("ICG"))[0]
    text = connect(text, netlist, gate, "SE", "1'b0")

    # gate chain 9's output with scan_en, where only scan_mode may gate it
    buffer, _ = connectivity.driver["scan_out[9]"]
    chain_end = pin_text(text, netlist, buffer, "A").group(1).strip()
    text = connect(text, netlist, buffer, "A", "planted_gate_out")
    planted = ("  wire planted_gate_out;\n"
               f"  AND2x2_ASAP7_75t_R planted_gate (.A({chain_end}), .B(scan_en), .Y(planted_gate_out));\n")
    end = text.rindex("endmodule")
    text = text[:end] + planted + text[end:]
    print("plant_faults: AND2 gate on scan_out[9] driven by scan_en")
    args.out.write_text(text)


def undriven_register(args):
    netlist, connectivity = load(args.netlist, args.liberty, args.macros, args.build)
    text = args.netlist.read_text()

    # stop the clock of the register behind the port, so it stays unknown after reset
    source = connectivity.source(args.port)
    if source is None or " " not in source:
        sys.exit(f"plant_faults: no register found behind {args.port}")
    register = source.split(" ", 1)[1]
    text = connect(text, netlist, register, "CLK", "1'b0")
    args.out.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with planted faults")
    parser.add_argument("fault", choices=["scan", "undriven"])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--port", default="req_ready")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)
    try:
        if args.fault == "scan":
            scan_faults(args)
        else:
            undriven_register(args)
    except NetlistError as error:
        sys.exit(f"plant_faults: {error}")
    print(f"plant_faults: wrote {args.out}")


if __name__ == "__main__":
    main()

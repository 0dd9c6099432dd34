#!/usr/bin/env python3
# Scan shift simulation

import argparse
import hashlib
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT_RE = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)")
MODULE_RE = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", re.S)
BUFFER_RE = re.compile(r"^(BUF|HB)")
INVERTER_RE = re.compile(r"^(INV|CKINV)")
AND_GATE_RE = re.compile(r"^AND2x")
SCAN_FLOP_RE = re.compile(r"^SDF[HL]x")
CLOCK_GATE_RE = re.compile(r"^ICGx")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"scan_shift: FAIL {message}", flush=True)
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


class Netlist:
    """Flat gate-level netlist: ports, instances and their pin connections."""

    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.ranges = {}
        self.read()

    def read(self):
        text = strip_comments(self.path.read_text())
        tokens = TOKEN_RE.findall(text)
        modules = [i for i, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: expected one flat module, found {len(modules)}")
        self.tokens = tokens
        self.position = modules[0] + 1
        self.top = self.name(self.take())
        self.skip_to(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                self.assignment()
            else:
                self.instance(token)

    def take(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            raise NetlistError(f"{self.path}: expected '{wanted}', found '{token}' near token {self.position}")

    def skip_to(self, wanted):
        while self.take() != wanted:
            pass

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self):
        """Read a range [msb:lsb] if present and return its indices."""
        if self.peek() != "[":
            return None
        self.take()
        msb = int(self.take())
        self.expect(":")
        lsb = int(self.take())
        self.expect("]")
        step = 1 if lsb >= msb else -1
        return list(range(msb, lsb + step, step))

    def declaration(self, kind):
        indices = self.bits()
        while True:
            base = self.name(self.take())
            names = [base] if indices is None else [f"{base}[{i}]" for i in indices]
            if indices is not None:
                self.ranges[base] = indices
            if kind == "input":
                self.inputs.update(names)
            elif kind == "output":
                self.outputs.update(names)
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.path}: cannot parse the declaration of {base}")

    def assignment(self):
        # a flat netlist from the flow has no assigns, and one would hide a connection
        statement = []
        while self.peek() != ";":
            statement.append(self.take())
        raise NetlistError(f"{self.path}: unsupported assign {' '.join(statement)[:100]}")

    def signal(self):
        """Read one connection expression and return its bits, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.signal())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.path}: cannot parse a concatenation near '{token}'")
        if "'" in token:
            return [f"const:{token}"]
        base = self.name(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.expect("]")
            step = 1 if lsb >= msb else -1
            return [f"{base}[{i}]" for i in range(msb, lsb + step, step)]
        if base in self.ranges:
            return [f"{base}[{i}]" for i in self.ranges[base]]
        return [base]

    def instance(self, master):
        instance_name = self.name(self.take())
        if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", master):
            raise NetlistError(f"{self.path}: cannot parse statement starting '{master} {instance_name}'")
        self.expect("(")
        pins = {}
        if self.peek() != ")":
            while True:
                self.expect(".")
                pin = self.take()
                self.expect("(")
                pins[pin] = [] if self.peek() == ")" else self.signal()
                self.expect(")")
                token = self.take()
                if token == ")":
                    break
                if token != ",":
                    raise NetlistError(f"{self.path}: cannot parse the pins of {instance_name}")
        else:
            self.take()
        self.expect(";")
        if instance_name in self.instances:
            raise NetlistError(f"{self.path}: instance {instance_name} is declared twice")
        self.instances[instance_name] = (master, pins)


def model_ports(paths):
    """Return {module: {pin: direction}} from Verilog model files."""
    ports = {}
    for path in paths:
        for module, body in MODULE_RE.findall(strip_comments(Path(path).read_text())):
            ports[module] = {pin: kind for kind, pin in PORT_RE.findall(body)}
    return ports


class Connectivity:
    """Drivers and loads of every net, with the pin directions of the models."""

    def __init__(self, netlist, ports):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for port in netlist.outputs:
            self.loads[port].append(("port", port))
        for name, (master, pins) in netlist.instances.items():
            directions = ports.get(master)
            if directions is None:
                if pins:
                    raise NetlistError(f"no model for {master} (instance {name})")
                continue
            for pin, nets in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{master} has no pin {pin} (instance {name})")
                for net in nets:
                    if net.startswith("const:"):
                        continue
                    if directions[pin] == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def master(self, name):
        return self.netlist.instances[name][0]

    def net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def source(self, net, through_gates=False):
        """Follow a net back through buffers and inverters (and clock gates) to a port."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net.startswith("const:"):
                return f"constant {net[6:]}"
            driver = self.driver.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "port":
                return pin
            master = self.master(name)
            if BUFFER_RE.match(master) or INVERTER_RE.match(master):
                net = self.net(name, "A")
            elif through_gates and CLOCK_GATE_RE.match(master):
                net = self.net(name, "CLK")
            else:
                return f"{master} {name}"
        return None

    def scan_targets(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        targets = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        targets.append(("port", pin, inversions))
                    continue
                master = self.master(name)
                if SCAN_FLOP_RE.match(master) and pin == "SI":
                    targets.append((name, pin, inversions))
                elif BUFFER_RE.match(master) or INVERTER_RE.match(master):
                    output = self.net(name, "Y")
                    if output is not None:
                        pending.append((output, inversions + (1 if INVERTER_RE.match(master) else 0)))
                elif self.is_mode_gate(name, pin):
                    output = self.net(name, "Y")
                    if output is not None:
                        pending.append((output, inversions))
        return targets

    def is_mode_gate(self, name, pin):
        """An AND2 on a chain whose other input is scan_mode, as on each scan output."""
        if not AND_GATE_RE.match(self.master(name)) or pin not in ("A", "B"):
            return False
        other = self.net(name, "B" if pin == "A" else "A")
        return other is not None and self.source(other) == "scan_mode"


def trace_chains(connectivity, chain_count):
    """Follow each chain from scan_in[i] to scan_out[i]; return per-chain results."""
    chains = []
    for chain in range(chain_count):
        flops = []
        inverters = 0
        error = None
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            targets = connectivity.scan_targets(net)
            if not targets:
                where = f"flop {flops[-1]}" if flops else f"scan_in[{chain}]"
                error = f"broken after {where}: net {net} reaches no scan input or scan_out"
                break
            if len(targets) > 1:
                names = ", ".join(f"{t[0]}.{t[1]}" if t[0] != "port" else t[1] for t in targets[:3])
                error = f"forks at net {net} into {names}"
                break
            name, pin, inversions = targets[0]
            inverters += inversions
            if name == "port":
                if pin != f"scan_out[{chain}]":
                    error = f"ends on {pin} instead of scan_out[{chain}]"
                break
            if name in visited:
                error = f"loops back to flop {name}"
                break
            visited.add(name)
            flops.append(name)
            net = connectivity.net(name, "QN")
            if net is None:
                error = f"flop {name} has no QN net"
                break
        chains.append({"flops": flops, "inverters": inverters, "error": error})
        state = f"broken, {error}" if error else f"{inverters} inverters on the path"
        print(f"scan_shift: chain {chain} traced, {len(flops)} flops, {state}", flush=True)
    return chains


def structure_checks(connectivity, chains, recon_chains, first_stage_re):
    """Clock domains, chain ends, scan enables and coverage; return a list of faults."""
    faults = []
    instances = connectivity.netlist.instances

    # check the clock domain of every chain
    for index, chain in enumerate(chains):
        expected = "clk_recon" if index in recon_chains else "clk_core"
        domains = defaultdict(list)
        for flop in chain["flops"]:
            domains[connectivity.source(connectivity.net(flop, "CLK"), through_gates=True)].append(flop)
        chain["domains"] = sorted(str(domain) for domain in domains)
        for domain, flops in domains.items():
            if domain != expected:
                faults.append(f"chain {index} mixes clock domains: {len(flops)} flops on {domain} "
                              f"(first {flops[0]}), the chain must be {expected} only")
        if chain["flops"] and re.search(first_stage_re, chain["flops"][-1]):
            faults.append(f"chain {index} ends on synchronizer first stage {chain['flops'][-1]}")

    # check that every scan flop is on exactly one chain
    on_chain = set()
    for chain in chains:
        on_chain.update(chain["flops"])
    scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP_RE.match(master)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain (first {missing[0]})")
    others = [name for name, (master, _) in instances.items()
              if re.match(r"^(DFF|DHL|DLL|ASYNC)", master)]
    if others:
        faults.append(f"{len(others)} flops or latches have no scan input (first {others[0]})")

    # check scan enables of flops and clock gates
    for name, (master, _) in instances.items():
        if SCAN_FLOP_RE.match(master) or CLOCK_GATE_RE.match(master):
            source = connectivity.source(connectivity.net(name, "SE"))
            if source != "scan_en":
                faults.append(f"{master} {name} takes SE from {source or 'an undriven net'}, not scan_en")
    return faults, len(scan_flops)


def write_cell_models(netlist, liberty, build, timeout):
    """Write cell models from the Liberty files, clock gates and empty physical cells."""
    models = build / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty)
    script += f"write_verilog -noattr {models}\n"
    (build / "cells.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-s", str(build / "cells.ys")],
                            capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or not models.exists():
        raise NetlistError(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")
    known = set(model_ports([models]))

    # write clock gate models, which read_liberty leaves out
    # The enable is latched while CLK is low, so a change of ENA or SE in the
    # high phase cannot clip the gated clock.
    gates = sorted({master for master, _ in netlist.instances.values() if CLOCK_GATE_RE.match(master)})
    text = []
    for master in gates:
        text.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                    f"  reg enable_latched;\n"
                    f"  always @(CLK or ENA or SE)\n"
                    f"    if (!CLK)\n"
                    f"      enable_latched = ENA | SE;\n"
                    f"  assign GCLK = CLK & enable_latched;\n"
                    f"endmodule\n")

    # write empty models for physical cells without a Liberty view
    physical = sorted({master for master, pins in netlist.instances.values()
                       if not pins and master not in known and master not in gates})
    for master in physical:
        text.append(f"module {master};\nendmodule\n")
    extra = build / "cells_extra.v"
    extra.write_text("".join(text))
    return [models, extra], gates, physical


def run(command, timeout, log, label):
    print(f"scan_shift: {label}", flush=True)
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{label} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-15:]))
        fail(f"{label} exited with {result.returncode} (log {log})")
    return time.time() - start


def compile_testbench(args, sources):
    """Verilate the testbench and netlist, unless the same sources were built before."""
    top = "scan_shift_tb"
    obj = args.build / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "--verilate-jobs", str(args.threads), "--top-module", top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "fast", "--x-initial", "fast",
               "-CFLAGS", "-O0", "--Mdir", str(obj), "-o", top] + [str(s) for s in sources]

    # C++ at -O0 builds in a quarter of the -O1 time, and the run is short either way
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = obj / "sources.sha256"
    binary = obj / top
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print("scan_shift: testbench already built from the same sources", flush=True)
        return binary, 0.0
    if obj.exists():
        shutil.rmtree(obj)
    elapsed = run(command, args.timeout, args.build / "compile.log", "compiling with verilator")
    if not binary.exists():
        fail(f"verilator wrote no {binary}")
    stamp.write_text(digest.hexdigest())
    print(f"scan_shift: compiled in {elapsed:.0f} s", flush=True)
    return binary, elapsed


def simulate(args, binary, cycles, stimulus, trace):
    command = [str(binary), f"+stimulus={stimulus}", f"+trace={trace}", f"+cycles={cycles}"]
    log_path = args.build / "simulate.log"
    print("scan_shift: shifting", flush=True)
    start = time.time()

    # poll the log, so progress is shown and a hung run is stopped
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        shown = 0
        while True:
            finished = process.poll() is not None
            lines = log_path.read_text().splitlines()
            for line in lines[shown:]:
                if line.startswith("scan_shift_tb:"):
                    print(line, flush=True)
            shown = len(lines)
            if finished:
                break
            if time.time() - start > args.timeout:
                process.kill()
                fail(f"simulation timed out after {args.timeout} s (log {log_path})")
            time.sleep(0.5)
    if process.returncode != 0:
        fail(f"simulation exited with {process.returncode} (log {log_path})")
    if not trace.exists():
        fail(f"simulation wrote no trace {trace}")
    print(f"scan_shift: simulated {cycles} shift cycles in {time.time() - start:.0f} s", flush=True)


def read_trace(trace, cycles, chain_count):
    """Return one string of '0', '1' or 'x' per chain, one character per cycle."""
    lines = trace.read_text().split()
    if len(lines) != cycles:
        fail(f"trace {trace} has {len(lines)} cycles, expected {cycles}")
    outputs = [[] for _ in range(chain_count)]
    for line in lines:
        if not re.fullmatch(r"[0-9a-fA-FxXzZ]{%d}" % ((chain_count + 3) // 4), line):
            fail(f"cannot parse trace line '{line}'")
        if re.search(r"[xXzZ]", line):
            bits = "".join("xxxx" if c in "xXzZ" else format(int(c, 16), "04b") for c in line)
        else:
            bits = format(int(line, 16), f"0{len(line) * 4}b")
        bits = bits[-chain_count:]
        for chain in range(chain_count):
            outputs[chain].append(bits[chain_count - 1 - chain])
    return ["".join(bits) for bits in outputs]


def observed_length(inputs, output, inversion, limit):
    """Find the shift count at which the output matches the input, if any."""
    for length in range(0, limit):
        window = range(length, len(output))
        if len(window) < 64:
            break
        if all(output[t] == str(inputs[t - length] ^ inversion) for t in window):
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift data through every scan chain of a netlist")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--build", type=Path, default=Path("build/dft/scan_shift"))
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--testbench", type=Path, default=Path("tb/scan_shift_tb.sv"))
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--recon-chains", type=int, nargs="*", default=[15])
    parser.add_argument("--first-stage", default=r"\.first_stage\b")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()

    # read the netlist and the pin directions of its cells
    if not args.netlist.exists():
        fail(f"netlist {args.netlist} does not exist")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in [*args.liberty, *args.macros, args.testbench]:
        if not Path(path).exists():
            fail(f"missing input {path}")
    args.build.mkdir(parents=True, exist_ok=True)
    print(f"scan_shift: reading {args.netlist}", flush=True)
    try:
        netlist = Netlist(args.netlist)
        print(f"scan_shift: {netlist.top} has {len(netlist.instances)} instances", flush=True)
        models, gates, physical = write_cell_models(netlist, args.liberty, args.build, args.timeout)
        ports = model_ports(models + [Path(m) for m in args.macros])
        connectivity = Connectivity(netlist, ports)
    except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
        fail(str(error))
    print(f"scan_shift: cell models written, {len(gates)} clock gate masters, "
          f"{len(physical)} physical-only masters", flush=True)

    # trace the chains and check their structure
    chains = trace_chains(connectivity, args.chains)
    faults, scan_flop_count = structure_checks(connectivity, chains, set(args.recon_chains), args.first_stage)
    print(f"scan_shift: {scan_flop_count} scan flops, "
          f"{sum(len(c['flops']) for c in chains)} on traced chains", flush=True)
    for index, chain in enumerate(chains):
        if chain["error"]:
            faults.append(f"chain {index} {chain['error']}")
    for fault in faults:
        print(f"scan_shift: FAIL {fault}", flush=True)

    # shift a random stream longer than twice the longest chain
    rng = random.Random(args.seed)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 128
    stimulus = [[rng.getrandbits(1) for _ in range(cycles)] for _ in range(args.chains)]
    stimulus_file = args.build / "stimulus.hex"
    with open(stimulus_file, "w") as output:
        for cycle in range(cycles):
            word = sum(stimulus[chain][cycle] << chain for chain in range(args.chains))
            output.write(f"{word:04x}\n")
    trace = args.build / "trace.hex"
    if trace.exists():
        trace.unlink()
    sources = models + [Path(m) for m in args.macros] + [args.netlist, args.testbench]
    binary, compile_time = compile_testbench(args, sources)
    simulate(args, binary, cycles, stimulus_file, trace)
    outputs = read_trace(trace, cycles, args.chains)

    # compare every chain output with its input, delayed and inverted as the netlist says
    print(f"scan_shift: {'chain':>5} {'clock':<10} {'flops':>6} {'inversions':>10} {'output':<9} result")
    failed_chains = 0
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        inversions = length + chain["inverters"]
        inversion = inversions % 2
        polarity = "inverted" if inversion else "true"
        clock = ",".join(chain.get("domains", [])) or "-"
        if chain["error"]:
            result = "FAIL structure"
            failed_chains += 1
        else:
            output = outputs[index]
            wrong = [t for t in range(length, cycles)
                     if output[t] != str(stimulus[index][t - length] ^ inversion)]
            if not wrong:
                result = f"PASS {cycles - length} bits"
            else:
                failed_chains += 1
                first = wrong[0]
                seen = observed_length(stimulus[index], output, inversion, cycles - 64)
                other = observed_length(stimulus[index], output, 1 - inversion, cycles - 64)
                detail = f"{len(wrong)} of {cycles - length} bits wrong, first at cycle {first} " \
                         f"(got {output[first]}, expected {stimulus[index][first - length] ^ inversion})"
                if seen is not None:
                    detail += f", data comes out after {seen} shifts"
                elif other is not None:
                    detail += f", data comes out after {other} shifts with the opposite polarity"
                result = "FAIL data"
                faults.append(f"chain {index} gives wrong data: {detail}")
        print(f"scan_shift: {index:>5} {clock:<10} {length:>6} {inversions:>10} {polarity:<9} {result}",
              flush=True)

    for fault in faults:
        print(f"scan_shift: FAIL {fault}")
    elapsed = time.time() - started
    if faults:
        print(f"scan_shift: FAIL {len(faults)} faults, {failed_chains} of {args.chains} chains fail "
              f"({args.netlist}, {elapsed:.0f} s)")
        sys.exit(1)
    print(f"scan_shift: PASS {args.chains} chains, {scan_flop_count} scan flops, {cycles} shift cycles "
          f"({args.netlist}, compile {compile_time:.0f} s, total {elapsed:.0f} s)")


if __name__ == "__main__":
    main()

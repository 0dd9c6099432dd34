#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


@dataclass
class Unit:
    shared: list
    modules: list
    top: str
    harness: str
    asserts: list
    miter: bool


UNITS = {
    "index_store": Unit(
        shared=["rtl/macros/fakeregfile_64x64.sv"],
        modules=["rtl/sram_index.sv", "rtl/index_store.sv"],
        top="index_store",
        harness="formal/index_store_miter.sv",
        asserts=["read_data_equal"],
        miter=True),
    "crop": Unit(
        shared=["rtl/ibcref_pkg.sv", "rtl/clock_gate.sv"],
        modules=["rtl/crop.sv"],
        top="crop",
        harness="formal/crop_miter.sv",
        asserts=["ref_valid_equal", "ref_error_equal", "ref_data_equal"],
        miter=True),
    "fetch_accept": Unit(
        shared=["rtl/ibcref_pkg.sv", "rtl/clock_gate.sv", "rtl/fetch_accept_lookup.sv"],
        modules=["rtl/fetch_accept.sv"],
        top="fetch_accept",
        harness="formal/fetch_accept_guarantee.sv",
        asserts=["offset_held"],
        miter=False),
}

CORRESPONDENCE_CYCLES = 2
BMC_FRAMES = 60
QUICK_BMC_SECONDS = 5
BMC_SECONDS = 60
PDR_SECONDS = 120
TOOL_SECONDS = 600

started = time.time()
name = "mutant_proof"


def report(text):
    print(f"{name}: [{time.time() - started:5.1f} s] {text}", flush=True)


def fail(text):
    report(f"FAIL {text}")
    sys.exit(1)


def run(command, log, timeout, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    return result


def prepare_sources(unit, mutant, work):
    sources = [ROOT / path for path in unit.shared]
    if mutant is None:
        return sources + [ROOT / path for path in unit.modules]

    # copy the unit and apply the mutant to the copy
    copy = work / "mutant"
    if copy.exists():
        shutil.rmtree(copy)
    for path in unit.modules:
        (copy / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / path, copy / path)
    result = run(["patch", "-p1", "-d", str(copy), "-i", str(mutant.resolve()), "--no-backup-if-mismatch"],
                 work / "patch.log", 60, work)
    if result.returncode != 0:
        fail(f"{mutant} does not apply to {', '.join(unit.modules)}, see {work / 'patch.log'}")
    changed = [path for path in unit.modules if (copy / path).read_text() != (ROOT / path).read_text()]
    if not changed:
        fail(f"{mutant} changes nothing in {', '.join(unit.modules)}")
    report(f"applied {mutant} to a copy of {', '.join(changed)}")
    if not unit.miter:
        return sources + [copy / path for path in unit.modules]

    # rename the mutant's modules so that both copies can be elaborated side by side
    names = []
    for path in unit.modules:
        names += re.findall(r"^\s*module\s+(\w+)", (copy / path).read_text(), re.M)
    for path in unit.modules:
        text = (copy / path).read_text()
        for module in names:
            text = re.sub(rf"\b{module}\b", f"{module}_mutant", text)
        (copy / path).write_text(text)
    return sources + [ROOT / path for path in unit.modules] + [copy / path for path in unit.modules]


def build_model(unit, sources, defines, work):
    harness = ROOT / unit.harness
    harness_top = re.search(r"^\s*module\s+(\w+)", harness.read_text(), re.M).group(1)
    tops = f"--top {unit.top}" + (f" --top {unit.top}_mutant" if unit.miter else "")

    # Clock gates and latches need clk2fflogic. The harness toggles clk on the solver's own
    # clock, so phase abstraction in ABC folds the two half cycles back into one step.
    script = f"""read_slang {tops} {' '.join(str(s) for s in sources)}
read_verilog -formal -sv {' '.join('-D' + define for define in defines)} {harness}
hierarchy -check -top {harness_top}
proc
flatten
opt_clean
setundef -zero -init
memory_map -formal
opt_clean
clk2fflogic
setundef -zero -init
chformal -live -fair -cover -remove
setundef -undriven -anyseq
techmap
simplemap
setundef -anyseq
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -no-startoffset -ywmap model.ywa model.aig
"""
    (work / "model.ys").write_text(script)
    for stale in ("model.aig", "model.ywa"):
        (work / stale).unlink(missing_ok=True)
    result = run(["yosys", "-q", "-l", "model.log", "model.ys"], work / "yosys.out", TOOL_SECONDS, work)
    log = (work / "model.log").read_text() if (work / "model.log").exists() else ""
    if result.returncode != 0 or not (work / "model.aig").exists():
        errors = [line for line in log.splitlines() if "ERROR" in line]
        fail(f"yosys could not build the model: {errors[0] if errors else 'no model written'}")
    resized = [line for line in log.splitlines() if "Resizing cell port" in line]
    if resized:
        fail(f"the harness does not match the unit's ports: {resized[0].strip()}")
    flops = re.findall(r"^\s+(\d+)\s+\$_FF_\s*$", log, re.M)

    # every assertion of the harness must reach the model
    witness = json.loads((work / "model.ywa").read_text())
    found = [path[-1].lstrip("\\") for path in witness["asserts"]]
    if sorted(found) != sorted(unit.asserts):
        fail(f"the model holds the assertions {found}, expected {unit.asserts}")
    report(f"model built: {flops[-1] if flops else 'unknown'} flops, assertions {', '.join(found)}")
    return found


def abc(commands, work, label, timeout):
    result = run(["yosys-abc", "-c", commands], work / f"{label}.log", timeout, work)
    if result.returncode != 0:
        fail(f"yosys-abc stopped during {label}, see {work / (label + '.log')}")
    return result.stdout + result.stderr


def constant_false(path):
    data = path.read_bytes()
    header, _, rest = data.partition(b"\n")
    fields = header.split()
    if fields[0] != b"aig":
        fail(f"{path} is not a binary AIGER file")
    latches, outputs, gates = int(fields[3]), int(fields[4]), int(fields[5])
    if outputs == 0:
        fail(f"{path} has no outputs left to check")
    lines = rest.split(b"\n")
    literals = [int(line.split()[0]) for line in lines[latches:latches + outputs]]
    return latches == 0 and gates == 0 and all(literal == 0 for literal in literals)


def describe(assertion):
    if assertion.endswith("_equal"):
        return f"{assertion[:-len('_equal')]} differs between the unit and its mutant"
    return f"property {assertion} fails"


def bounded_check(asserts, work, seconds):
    output = abc(f"read model.aig; strash; bmc3 -F {BMC_FRAMES} -T {seconds}", work, "bmc", TOOL_SECONDS)
    found = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", output)
    if found:
        index, frame = int(found.group(1)), int(found.group(2))
        fail(f"{describe(asserts[index])} in cycle {(frame + 1) // 2}, see {work / 'bmc.log'}")
    reached = re.search(r"No output asserted in (\d+) frames", output)
    if not reached:
        fail(f"no result in the bounded check, see {work / 'bmc.log'}")
    frames = int(reached.group(1))
    report(f"no counterexample within {frames // 2} cycles")
    return frames


def prove(unit, asserts, work):
    # A short bounded check first finds a planted difference long before the proof gives up.
    report(f"bounded check for at most {QUICK_BMC_SECONDS} s (yosys-abc bmc3)")
    checked = bounded_check(asserts, work, QUICK_BMC_SECONDS)

    # reduce by phase abstraction and signal correspondence
    report(f"signal correspondence over {CORRESPONDENCE_CYCLES} cycles (yosys-abc scorr)")
    abc(f"read model.aig; strash; phase -F 2; scleanup; scorr -F {CORRESPONDENCE_CYCLES}; write_aiger reduced.aig",
        work, "scorr", TOOL_SECONDS)
    if not (work / "reduced.aig").exists():
        fail("yosys-abc wrote no reduced model")
    if constant_false(work / "reduced.aig"):
        report("every assertion reduces to constant false")
        return "scorr"

    # look further for a counterexample on the unreduced model
    if checked < BMC_FRAMES:
        report(f"assertions remain, bounded check for at most {BMC_SECONDS} s (yosys-abc bmc3)")
        bounded_check(asserts, work, BMC_SECONDS)

    # prove what is left
    report(f"property directed reachability for at most {PDR_SECONDS} s (yosys-abc pdr)")
    output = abc(f"read reduced.aig; pdr -T {PDR_SECONDS}", work, "pdr", PDR_SECONDS + 60)
    if "Property proved" in output:
        return "scorr and pdr"
    if re.search(r"was asserted in frame", output):
        fail(f"pdr found a counterexample beyond the bounded check, see {work / 'pdr.log'}")
    fail(f"undecided after {PDR_SECONDS} s of pdr, see {work / 'pdr.log'}")


def main():
    global name
    parser = argparse.ArgumentParser(description="Prove a mutant equivalent to its unit, or a unit's guarantee")
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("--mutant", type=Path, help="patch against rtl/ that makes the mutant")
    parser.add_argument("--define", action="append", default=[], help="macro for the harness")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "formal")
    args = parser.parse_args()
    unit = UNITS[args.unit]
    name = f"mutant_proof {args.unit}"

    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if unit.miter and args.mutant is None:
        fail("a miter needs --mutant")
    for path in [*unit.shared, *unit.modules, unit.harness]:
        if not (ROOT / path).exists():
            fail(f"missing input {path}")
    if args.mutant is not None and not args.mutant.exists():
        fail(f"missing mutant {args.mutant}")

    label = "_".join([args.mutant.stem if args.mutant else "unit", *args.define]).lower()
    work = (args.build / args.unit / label).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kind = "miter of the unit and its mutant" if unit.miter else "the unit's guarantee to its neighbours"
    report(f"proving {kind} from {unit.harness}")

    sources = prepare_sources(unit, args.mutant, work)
    if args.define:
        report(f"harness macros {', '.join(args.define)}")
    asserts = build_model(unit, sources, args.define, work)
    engine = prove(unit, asserts, work)
    report(f"PASS {', '.join(asserts)} proved for every input sequence from the zero start ({engine})")


if __name__ == "__main__":
    main()

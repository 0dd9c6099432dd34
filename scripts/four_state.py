#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import Netlist, NetlistError, write_cell_models


def fail(message):
    print(f"four_state: FAIL {message}", flush=True)
    sys.exit(1)


def compile_design(sources, top, image, log, timeout):
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image)] + [str(s) for s in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() or "sorry" in line.lower()]
    return result.returncode == 0 and image.exists(), errors


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--netlist", type=Path, default=Path("build/flow/synth.v"))
    parser.add_argument("--source", choices=["auto", "rtl", "elaborated", "netlist"], default="auto")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--testbench", type=Path, default=Path("tb/four_state_tb.sv"))
    parser.add_argument("--build", type=Path, default=Path("build/dft/four_state"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.time()
    args.build.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in [args.design, args.testbench, *args.macros]:
        if not Path(path).exists():
            fail(f"missing input {path}")
    macros = [Path(m) for m in args.macros]
    image = args.build / "four_state_tb.vvp"
    if image.exists():
        image.unlink()

    # try the RTL first, with the macro models left uninitialised
    compiled = False
    if args.source in ("auto", "rtl"):
        rtl = json.loads(args.design.read_text())["files"]
        print(f"four_state: compiling the RTL ({len(rtl)} files) with icarus", flush=True)
        compiled, errors = compile_design(rtl + macros + [args.testbench], "four_state_tb", image,
                                          args.build / "compile_rtl.log", args.timeout)
        if compiled:
            source = "RTL"
        elif args.source == "rtl":
            fail(f"icarus cannot read the RTL: {errors[0] if errors else 'no message'}")
        else:
            print(f"four_state: icarus cannot read the RTL ({len(errors)} messages, first: "
                  f"{errors[0] if errors else 'none'})", flush=True)

    # elaborate the RTL with yosys, without mapping, so Icarus reads it at RTL semantics
    if args.source == "elaborated":
        rtl = json.loads(args.design.read_text())["files"]
        elaborated = args.build / "elaborated.v"
        script = (f"read_slang {' '.join(rtl + [str(m) for m in macros])} --top ibcref\n"
                  "hierarchy -top ibcref\nproc\nbwmuxmap\nbmuxmap\ndemuxmap\nopt_clean\n"
                  f"write_verilog -noattr {elaborated}\n")
        (args.build / "elaborate.ys").write_text(script)
        print(f"four_state: elaborating the RTL ({len(rtl)} files) with yosys", flush=True)
        try:
            result = subprocess.run(["yosys", "-q", "-s", str(args.build / "elaborate.ys")],
                                    capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"yosys timed out after {args.timeout} s")
        if result.returncode != 0 or not elaborated.exists():
            fail(f"yosys cannot elaborate the RTL: {result.stderr.strip()[-300:]}")
        compiled, errors = compile_design([elaborated, args.testbench], "four_state_tb", image,
                                          args.build / "compile_elaborated.log", args.timeout)
        if not compiled:
            fail(f"icarus cannot read the elaborated RTL: {errors[0] if errors else 'no message'}")
        source = "RTL as elaborated by yosys"

    # fall back to the synthesized netlist with cell models from the Liberty files
    if not compiled:
        if not args.netlist.exists():
            fail(f"netlist {args.netlist} does not exist")
        print(f"four_state: running on the netlist {args.netlist} with Liberty cell models", flush=True)
        try:
            netlist = Netlist(args.netlist)
            models, gates, _ = write_cell_models(netlist, args.liberty, args.build, args.timeout)
        except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
            fail(str(error))
        print(f"four_state: {len(netlist.instances)} instances, {len(gates)} clock gate masters", flush=True)
        compiled, errors = compile_design(models + macros + [args.netlist, args.testbench], "four_state_tb",
                                          image, args.build / "compile_netlist.log", args.timeout)
        if not compiled:
            fail(f"icarus cannot read the netlist: {errors[0] if errors else 'no message'}")
        source = f"netlist {args.netlist}"
    print(f"four_state: simulating the {source}", flush=True)

    # run, showing the testbench's progress and stopping a hung run
    log_path = args.build / "simulate.log"
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT)
        shown = 0
        while True:
            finished = process.poll() is not None
            lines = log_path.read_text().splitlines()
            for line in lines[shown:]:
                print(line, flush=True)
            shown = len(lines)
            if finished:
                break
            if time.time() - start > args.timeout:
                process.kill()
                fail(f"simulation timed out after {args.timeout} s")
            time.sleep(0.5)
    lines = log_path.read_text().splitlines()
    if process.returncode != 0:
        fail(f"vvp exited with {process.returncode}")
    if "four_state_tb: PASS" not in lines:
        fail(f"the testbench did not pass on the {source} ({time.time() - started:.0f} s)")
    print(f"four_state: PASS on the {source} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()

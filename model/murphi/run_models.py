#!/usr/bin/env python3
"""Protocol model runs"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
TIME_LIMIT = 300

# Each variant turns one protocol rule off and must fail with the given message.
RUNS = [
    ("messages", None, None),
    ("messages", "RECHECK_AT_ACCEPT: true", "unwritten line returned as data"),
    ("messages", "FENCE_BEFORE_REUSE: true", "line rewritten while an accepted fetch may still read it"),
    ("messages", "NEWEST_AFTER_CLEAR: true", "fetch outcome differs from the stream's history"),
    ("messages", "PUBLISH_AFTER_LINES: true", "index entry published before its lines"),
    ("messages", "MARK_ONLY_RESIDENT: true", "fetch outcome differs from the stream's history"),
    ("messages", "DROP_WHEN_FULL: true", "deadlock"),
    ("pipeline", None, None),
    ("pipeline", "RECHECK_AT_ACCEPT: true", "not an error fetch"),
    ("pipeline", "RESERVE_BY_COUNT: true", "two reads in one bank at one edge"),
    ("pipeline", "WRITES_YIELD: true", "read and write of one macro at one edge"),
    ("pipeline", "PUBLISH_AFTER_LINES: true", "fetch accepted before its lines were written"),
    ("pipeline", "NEWEST_GAP: 1", "data fetch used another CTU's index entry"),
    ("pipeline", "FENCE: 8", "freed line written before its last read"),
]

MUTATIONS = {
    "NEWEST_GAP: 1": "NEWEST_GAP: 0",
    "FENCE: 8": "FENCE: 5",
}


def mutate(text, setting):
    replacement = MUTATIONS.get(setting, setting.replace("true", "false"))
    pattern = re.compile(r"^  " + re.escape(setting) + ";$", re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        raise SystemExit(f"setting not found once: {setting}")
    return pattern.sub("  " + replacement + ";", text)


def run(build, model, setting, expected, threads):
    name = model if setting is None else model + "_" + re.sub(r"\W+", "_", setting.split(":")[0]).lower()
    text = (HERE / (model + ".m")).read_text()
    if setting is not None:
        text = mutate(text, setting)
    source = build / (name + ".m")
    source.write_text(text)

    # generate and compile the verifier
    subprocess.run(["rumur", "--threads", str(threads), "--colour", "off", str(source),
                    "--output", str(build / (name + ".c"))], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(build / name), str(build / (name + ".c")),
                    "-lpthread"], check=True)

    # run it
    start = time.monotonic()
    log = build / (name + ".log")
    try:
        with open(log, "w") as out:
            result = subprocess.run([str(build / name)], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL {name}: over {TIME_LIMIT} s")
        return False
    seconds = time.monotonic() - start
    output = log.read_text()
    states = re.search(r"(\d+) states, (\d+) rules fired", output)
    if states is None:
        print(f"FAIL {name}: no state count in {log}")
        return False
    summary = f"{name}: {states.group(1)} states, {seconds:.0f} s"

    if expected is None:
        if code != 0 or "No error found" not in output or int(states.group(1)) == 0:
            print(f"FAIL {summary}, see {log}")
            return False
        print(f"pass {summary}")
        return True

    if code == 0 or expected not in output:
        print(f"FAIL {summary}: expected the counterexample '{expected}', see {log}")
        return False
    print(f"pass {summary}, counterexample found as expected")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/model/murphi")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--only", help="messages or pipeline")
    args = parser.parse_args()

    if shutil.which("rumur") is None or shutil.which("cc") is None:
        print("FAIL rumur or cc not found (apt-get install rumur)")
        return 1

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    failures = 0
    for model, setting, expected in RUNS:
        if args.only and model != args.only:
            continue
        print(f"running {model}" + (f" without '{setting}'" if setting else ""), flush=True)
        if not run(build, model, setting, expected, args.threads):
            failures += 1
    if failures:
        print(f"{failures} model run(s) failed")
        return 1
    print("all model runs passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

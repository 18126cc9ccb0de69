#!/usr/bin/env python3
"""Run the CI stages side by side and print one closing count line."""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "ci")

# STAGES
# Every stage is a plain command run from the repository root, with its time
# limit in seconds. A stage that cannot run (missing tool, crash, time-out)
# counts as failed.
STAGES = [
    ("model-tests", "python3 -m pytest -q tests/model", 900),
    ("pin-plan", "python3 scripts/pinplan.py check && python3 -m pytest -q tests/pins", 300),
    ("flow-checks", "python3 -m pytest -q tests/flow", 300),
    ("common-primitives", "make -C tb/common test", 1800),
    ("link-receiver", "make -C tb/link test", 1800),
    ("sram-controller", "make -C tb/sram test", 1800),
    ("engine", "make -C tb/engine test", 1800),
    ("reorder-buffer", "make -C tb/reorder test", 1800),
    ("stitcher", "make -C tb/stitcher test", 1800),
    ("transmitter", "make -C tb/tx test", 1800),
    ("register-bus", "make -C tb/regbus test", 1800),
    ("splitter", "make -C tb/splitter -j3 test", 1800),
    ("top-level", "make -C tb/top test JOBS=3", 2700),
    ("planted-faults", "python3 scripts/mutants.py selftest && python3 scripts/mutants.py run --jobs 2", 2400),
    ("flow", "make lint && make synth && make pack-only", 3600),
]

# KNOWN MISSES
# A stage listed here still runs and its result is printed, but its failure is
# a known issue of the README and does not fail the run. Each has its reason.
KNOWN_MISSES = {}


def run_stage(stage):
    name, command, limit = stage
    log_path = os.path.join(LOGS, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            rc = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            rc = "time-out"
    return name, rc, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="stage names to run")
    parser.add_argument("--jobs", type=int, default=7, help="stages run side by side")
    args = parser.parse_args()
    os.makedirs(LOGS, exist_ok=True)

    # Verilator makes only the last level of its output folder, and a clean
    # checkout has an empty build folder.
    for name in os.listdir(os.path.join(ROOT, "tb")):
        if os.path.isdir(os.path.join(ROOT, "tb", name)):
            os.makedirs(os.path.join(ROOT, "build", name), exist_ok=True)
    stages = [s for s in STAGES if not args.only or s[0] in args.only]
    if args.only and len(stages) != len(args.only):
        print("ci: unknown stage in --only", file=sys.stderr)
        return 2

    # The flow stage (lint, synthesis, packing) is the longest and runs on one core, so
    # it starts first and the simulations share the other workers.
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        flow = [s for s in stages if s[0] == "flow"]
        sims = [s for s in stages if s[0] != "flow"]
        futures = [pool.submit(run_stage, stage) for stage in flow + sims]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            report(result)

    passed = [r for r in results if r[1] == 0]
    missed = [r for r in results if r[1] != 0 and r[0] in KNOWN_MISSES]
    failed = [r for r in results if r[1] != 0 and r[0] not in KNOWN_MISSES]
    for name, *_ in missed:
        print(f"known miss: {name}: {KNOWN_MISSES[name]}")
    if missed:
        print(f"ci: {len(missed)} known misses, listed in the README's known issues")
    print(f"ci: {len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def report(result):
    name, rc, seconds, log_path = result
    if rc == 0:
        print(f"PASS  {name}  ({seconds:.0f} s)", flush=True)
        return
    tag = "MISS" if name in KNOWN_MISSES else "FAIL"
    print(f"{tag}  {name}  ({seconds:.0f} s, exit {rc}), last lines of {log_path}:", flush=True)
    with open(log_path) as log:
        for line in log.readlines()[-25:]:
            print("    " + line.rstrip())


if __name__ == "__main__":
    sys.exit(main())

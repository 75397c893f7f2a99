#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py
# Formal proofs of the bank rules and their planted faults
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Configuration, task, properties it proves
PROOFS = [
    ("response_buffer", "head_accepted", ["head_ready"]),
    ("response_buffer", "data", ["last_read", "popped_data"]),
    ("response_buffer", "cover", []),
    ("bank_choice", "prove", ["no_overflow", "pending_limit", "pending_count", "both_offered"]),
    ("bank_choice", "cover", []),
    ("bank_choice", "ready_cover", []),
    ("rows", "count", ["free_count", "use_count", "use_range", "offer_taken", "last_pass",
                       "balance_step", "use_turns"]),
    ("rows", "cover", []),
]

# Configuration, task, property that the design does not hold: a response
# that E0 drops holds its bank, so the walk can wait behind it
WITNESSES = [
    ("response_buffer", "head", "head_ready"),
]

# Patch, configuration, task, property that must fail
FAULTS = [
    ("formal_response_buffer_single_read", "response_buffer", "head_accepted", "head_ready"),
    ("formal_response_buffer_next_address", "response_buffer", "data", "last_read"),
    ("formal_bank_choice_load_limit", "bank_choice", "prove", "pending_limit"),
    ("formal_bank_choice_no_flight", "bank_choice", "prove", "pending_limit"),
    ("formal_bank_choice_hits", "bank_choice", "prove", "pending_limit"),
    ("formal_record_store_pending", "bank_choice", "prove", "pending_count"),
    ("formal_rows_take_release", "rows", "count", "use_count"),
    ("formal_rows_spread_strict", "rows", "count", "balance_step"),
    ("formal_rows_turn_same", "rows", "count", "use_turns"),
]

# Tool time limit for one task, beyond the timeout in the configurations
LIMIT = 1200


def depth_of(config, task):
    depth = None
    for line in (ROOT / "tests" / "formal" / f"{config}.sby").read_text().splitlines():
        match = re.match(r"^(?:(\w+):\s*)?depth\s+(\d+)\s*$", line)
        if match and match.group(1) in (None, task):
            depth = int(match.group(2))
    return depth


def run_task(source, config, task, work):
    if work.exists():
        shutil.rmtree(work)
    work.parent.mkdir(parents=True, exist_ok=True)
    command = ["sby", "-f", f"tests/formal/{config}.sby", "-d", str(work), task]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=source, capture_output=True, text=True, timeout=LIMIT)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return {"status": "TIMEOUT", "failures": {}, "inductive": set(), "reached": [], "seconds": float(LIMIT)}
    seconds = time.monotonic() - start
    work.mkdir(parents=True, exist_ok=True)
    (work / "run.log").write_text(output)

    # The status file names the summary file, which lists every trace
    status = "ERROR"
    if (work / "status").exists():
        status = (work / "status").read_text().split()[0]
    summary = work / status
    lines = summary.read_text().splitlines() if summary.is_file() else []
    failures = {}
    inductive = set()
    reached = []
    trace = None
    for line in lines:
        found = re.match(r"\s*counterexample trace \[basecase\]: (\S+\.vcd)$", line)
        found = found or re.match(r"\s*counterexample trace: (\S+\.vcd)$", line)
        if found:
            trace = work / found.group(1)
        found = re.match(r"\s*failed assertion \S*?([A-Za-z_]\w*) at \S+ step (\d+)$", line)
        if found:
            name = found.group(1)
            cycles = int(found.group(2)) + 1
            if name not in failures or cycles < failures[name][0]:
                failures[name] = (cycles, trace)
        found = re.match(r"\s*failed assertion \S*?([A-Za-z_]\w*) at \S+$", line)
        if found:
            inductive.add(found.group(1))
        found = re.match(r"\s*reached cover statement \S+ at \S+ step (\d+)$", line)
        if found:
            reached.append(int(found.group(1)) + 1)
    return {"status": status, "failures": failures, "inductive": inductive, "reached": reached,
            "seconds": seconds}


def relative(path):
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def proofs(build):
    passed = True
    for config, task, properties in PROOFS:
        result = run_task(ROOT, config, task, build / f"{config}_{task}")
        name = f"{config}.{task}"
        seconds = f"{result['seconds']:.0f} s"
        if task.endswith("cover"):
            if result["status"] == "PASS":
                print(f"FORMAL PASS {name}: {len(result['reached'])} cover points reached, "
                      f"within {max(result['reached'], default=0)} cycles, {seconds}")
            else:
                passed = False
                print(f"FORMAL FAIL {name}: {result['status']}, a cover point was not reached, {seconds}")
            continue
        for prop in properties:
            if result["status"] == "PASS":
                print(f"FORMAL PASS {name} {prop}: proved by k-induction, depth {depth_of(config, task)}, {seconds}")
                continue
            passed = False
            if prop in result["failures"]:
                cycles, trace = result["failures"][prop]
                print(f"FORMAL FAIL {name} {prop}: counterexample of {cycles} cycles, {relative(trace)}, {seconds}")
            else:
                others = ", ".join(sorted(result["failures"])) or "none"
                unclosed = ", ".join(sorted(result["inductive"])) or "none"
                print(f"FORMAL FAIL {name} {prop}: {result['status']}, not proved at depth "
                      f"{depth_of(config, task)}, assertions failed: {others}, "
                      f"induction failed: {unclosed}, {seconds}")

    # A witness passes only with its counterexample
    for config, task, prop in WITNESSES:
        result = run_task(ROOT, config, task, build / f"{config}_{task}")
        name = f"{config}.{task}"
        seconds = f"{result['seconds']:.0f} s"
        if result["status"] == "FAIL" and prop in result["failures"]:
            cycles, trace = result["failures"][prop]
            print(f"FORMAL WITNESS {name} {prop}: not held, as specified, counterexample of {cycles} cycles, "
                  f"{relative(trace)}, {seconds}")
        else:
            passed = False
            print(f"FORMAL FAIL {name} {prop}: {result['status']}, no counterexample of a property "
                  f"that the design does not hold, {seconds}")
    return passed


def faults(build):
    passed = True
    for patch, config, task, prop in FAULTS:
        work = build / patch
        if work.exists():
            shutil.rmtree(work)
        source = work / "source"
        shutil.copytree(ROOT / "rtl", source / "rtl")
        shutil.copytree(ROOT / "tests" / "formal", source / "tests" / "formal")
        shutil.copytree(ROOT / "tests" / "reset_x", source / "tests" / "reset_x")
        applied = subprocess.run(["patch", "-s", "-p1", "--batch", "--forward", "-d", str(source),
                                  "-i", str(ROOT / "tests" / "cases" / f"{patch}.patch")],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            passed = False
            print(f"FORMAL FAULT MISSED {patch}: patch did not apply")
            continue
        result = run_task(source, config, task, work / "run")
        seconds = f"{result['seconds']:.0f} s"
        if result["status"] == "FAIL" and prop in result["failures"]:
            cycles, trace = result["failures"][prop]
            print(f"FORMAL FAULT FOUND {patch}: {prop} fails, counterexample of {cycles} cycles, {seconds}")
        else:
            passed = False
            print(f"FORMAL FAULT MISSED {patch}: {result['status']}, no counterexample of {prop}, {seconds}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Run the formal proofs or their planted faults")
    parser.add_argument("--faults", action="store_true", help="run the planted faults instead")
    parser.add_argument("--build", type=Path, default=Path("build/formal"), help="build folder")
    args = parser.parse_args()

    for tool in ("sby", "yosys", "yices-smt2"):
        if shutil.which(tool) is None:
            print(f"FORMAL FAIL: {tool} not found")
            return 2
    versions = [subprocess.run(command, capture_output=True, text=True).stdout.splitlines()[0]
                for command in (["yosys", "-V"], ["yices-smt2", "--version"])]
    print("FORMAL tools: " + ", ".join(versions))

    build = args.build if args.build.is_absolute() else ROOT / args.build
    start = time.monotonic()
    passed = faults(build) if args.faults else proofs(build)
    print(f"FORMAL {'PASS' if passed else 'FAIL'}: {time.monotonic() - start:.0f} s in all")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py
# Four-state reset simulation of the RAU under Icarus
# ----------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

CONTROLS = [
    "req_ready", "res_valid", "res_error", "res_active", "res_tag", "res_beat", "res_mask",
    "rop_valid", "rop_active", "rop_id", "rop_op", "rop_mask", "rsp_credit", "reg_ack",
]
DATA_BUSES = ["res_data", "rop_data", "rop_addr", "reg_rdata"]


def fail(message, code=1):
    print(f"RESET-X FAIL: {message}")
    sys.exit(code)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found", 2)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s", 2)
    log.write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description="Icarus check that no control output is unknown after reset")
    parser.add_argument("--patch", type=Path, help="apply this patch to a copy of rtl/ first")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "reset_x", help="build folder")
    parser.add_argument("--timeout", type=int, default=900, help="simulation time limit in seconds")
    args = parser.parse_args()

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # RTL, patched in a copy when asked
    source = ROOT
    if args.patch:
        source = work / "source"
        shutil.copytree(ROOT / "rtl", source / "rtl")
        patch = run(["patch", "-p1", "--batch", "--forward", "-d", str(source), "-i", str(args.patch.resolve())],
                    work / "patch.log", 60)
        if patch.returncode != 0:
            fail(f"patch {args.patch} did not apply, see {work / 'patch.log'}", 2)
        print(f"patched copy of rtl/ with {args.patch}")

    design = json.loads((ROOT / "design.json").read_text())
    files = [str(source / name) for name in design["files"]]
    files += sorted(str(path) for path in (source / "rtl" / "models").glob("*.sv"))
    files += [str(HERE / "ICGx2_ASAP7_75t_L.sv"), str(HERE / "rau_reset_x_tb.sv")]

    # Build
    image = work / "rau_reset_x_tb.vvp"
    build = run(["iverilog", "-g2012", "-s", "rau_reset_x_tb", "-o", str(image)] + files, work / "build.log", 600)
    if build.returncode != 0 or not image.exists():
        print(build.stdout + build.stderr)
        fail(f"iverilog failed, see {work / 'build.log'}", 2)

    # Simulate
    simulation = run(["vvp", "-n", str(image)], work / "simulation.log", args.timeout)
    lines = [line for line in simulation.stdout.splitlines() if line.strip()]
    for line in lines:
        print(line)
    if simulation.returncode != 0:
        fail(f"vvp exited with {simulation.returncode}", 2)

    # Verdict from the bench's own table
    unknown = {}
    for line in lines:
        match = re.match(r"CONTROL (\w+)\s+(\d+)\s+(\d+)", line)
        if match:
            unknown[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in CONTROLS if name not in unknown]
    if missing:
        fail(f"no result for {', '.join(missing)}")
    data_rows = [line for line in lines if line.startswith("DATA ") and line.split()[1] in DATA_BUSES]
    if len(data_rows) != len(DATA_BUSES):
        fail("data bus table incomplete")

    bad = [name for name in CONTROLS if unknown[name][1] != 0 or unknown[name][0] == 0]
    errors = [line for line in lines if line.startswith("ERROR")]
    verdicts = [line for line in lines if line.startswith("RESET-X")]
    if bad:
        fail(f"unknown control outputs: {', '.join(bad)}")
    if errors or verdicts != ["RESET-X PASS"]:
        fail("bench reported a failure")
    print("RESET-X PASS")


if __name__ == "__main__":
    main()

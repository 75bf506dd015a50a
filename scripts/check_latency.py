"""Latency of the pixel pipeline, from pixel issue to pixel out without fill stalls.

Run as: python3 scripts/check_latency.py [--log SIMULATION.log] [--build FOLDER]

The pixel pipeline's unit testbench measures it on frames whose cache is filled ahead and
whose stream is always ready, and prints LATENCY_RANGE and LATENCY. With --log, a log that
exists already is judged instead of a new run.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LIMIT = 22
BENCH = "tests/unit/dwb_pixel_pipe_tb.sv"
TOP = "dwb_pixel_pipe_tb"


def fail(message):
    print(f"FAIL latency: {message}")
    sys.exit(1)


def run_bench(build, design):
    files = json.loads(Path(design).read_text())["files"]
    models = sorted(str(path) for path in Path("tb/models").glob("*.sv"))
    missing = [name for name in files + models + [BENCH] if not Path(name).is_file()]
    if missing:
        fail(f"missing source {missing[0]}")

    build.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", TOP, "--Mdir", str(build / "obj"), "-j", str(os.cpu_count() or 4), "-o", TOP] \
        + models + files + [BENCH]
    result = subprocess.run(command, capture_output=True, text=True)
    (build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-2000:])
        fail(f"verilator stopped with exit code {result.returncode}")

    log = build / "sim.log"
    try:
        result = subprocess.run([str(build / "obj" / TOP)], capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-2000:])
        fail(f"testbench stopped with exit code {result.returncode}, see {log}")
    return log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="judge this simulation log instead of running the testbench")
    parser.add_argument("--build", default="build/checks/latency")
    parser.add_argument("--design", default="design.json", help="the design description that names the RTL")
    args = parser.parse_args()

    log = Path(args.log) if args.log else run_bench(Path(args.build), args.design)
    if not log.is_file():
        fail(f"{log} does not exist")
    text = log.read_text()

    bounds = re.search(r"^LATENCY_RANGE (\d+) (\d+)\s*$", text, re.MULTILINE)
    latency = re.search(r"^LATENCY (\d+)\s*$", text, re.MULTILINE)
    if not bounds or not latency:
        fail(f"no LATENCY_RANGE or LATENCY line in {log}")
    low, high = int(bounds.group(1)), int(bounds.group(2))
    worst = int(latency.group(1))
    if worst != high or low > high or low <= 0:
        fail(f"LATENCY {worst} does not match LATENCY_RANGE {low} {high} in {log}")

    # A latency measured on a failing run is no measurement
    passed = re.search(rf"^{TOP}: \d+ beats checked, PASS\s*$", text, re.MULTILINE)
    figure = f"{low} to {high} cycles from pixel issue to pixel out, limit {LIMIT}"
    if high > LIMIT:
        fail(figure)
    if not passed:
        fail(f"{figure}, but the testbench did not pass, see {log}")
    print(f"PASS latency: {figure}")


main()

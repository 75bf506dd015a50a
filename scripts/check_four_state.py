"""Four-state runs of the top-level bench: every run of design.json passes in Icarus Verilog.

Run as: python3 scripts/check_four_state.py [--rtl FOLDER] [--runs TEXT] [-j N] [--build FOLDER]

Sign-off's bench runs in Verilator, which has two states: a net that nothing drives reads
as 0 there. Here the same bench, the same cases and the same plusargs (with the first
clock's period added last, as sign-off does) run with four states, where such a net is
unknown. The bench fails when a beat differs from the expected one; a second top-level
module, tests/four_state/dwb_unknown_monitor.sv, fails the run through the bench when an
output is unknown after reset, or a data output while its valid is high. Icarus has no
$stable, so the RTL's own assertions are left out here; the two-state runs check them.

A run passes when it ends with exit code 0, its last BENCH line is BENCH PASS and it prints
no BENCH FAIL. --runs keeps the runs whose plusargs contain the text.
"""

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODELS = sorted(str(path) for path in Path("tb/models").glob("*.sv"))
MONITOR = "tests/four_state/dwb_unknown_monitor.sv"
MONITOR_TOP = "dwb_unknown_monitor"
RUN_TIMEOUT_S = 1800


def fail(message):
    print(f"FAIL four_state: {message}")
    sys.exit(1)


def run_one(image, plusargs, log):
    command = ["vvp", "-n", str(image)] + plusargs.split()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {RUN_TIMEOUT_S} s\n")
        return f"timed out after {RUN_TIMEOUT_S} s"
    log.write_text(result.stdout + result.stderr)
    bench_lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
    failures = [line for line in bench_lines if line.startswith("BENCH FAIL")]
    if failures:
        return failures[0]
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="folder that replaces rtl/ for every design file")
    parser.add_argument("--runs", help="keep only the runs whose plusargs contain this text")
    parser.add_argument("-j", type=int, default=os.cpu_count() or 4, help="runs at once")
    parser.add_argument("--build", default="build/checks/four_state")
    args = parser.parse_args()

    design = json.loads(Path("design.json").read_text())
    files = design["files"]
    if args.rtl:
        files = [str(Path(args.rtl) / Path(name).name) for name in files]
    bench = design["bench"]
    if bench["inc"] or design["inc"]:
        fail("include folders are not passed to Icarus here")
    sources = MODELS + files + bench["files"] + [MONITOR]
    missing = [name for name in sources if not Path(name).is_file()]
    if missing or not MODELS:
        fail(f"missing source {missing[0] if missing else 'tb/models/*.sv'}")
    period_ns = design["clocks"][0]["period_ns"]
    runs = [f"{plusargs} +period_ns={period_ns}" for plusargs in bench["plusargs"]
            if not args.runs or args.runs in plusargs]
    if not runs:
        fail(f"no run of design.json matches {args.runs!r}")

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    image = build / "bench.vvp"
    compile_command = ["iverilog", "-g2012", "-gno-assertions", "-s", bench["top"], "-s", MONITOR_TOP, "-o", str(image)] + sources
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True)
    except FileNotFoundError:
        fail("iverilog is not on the path")
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-2000:])
        fail(f"iverilog stopped with exit code {result.returncode}")

    logs = [build / f"run{index:02d}.log" for index in range(len(runs))]
    with ThreadPoolExecutor(max_workers=max(1, args.j)) as pool:
        verdicts = list(pool.map(run_one, [image] * len(runs), runs, logs))

    failed = 0
    for plusargs, log, verdict in zip(runs, logs, verdicts):
        if verdict is None:
            print(f"run {plusargs}: BENCH PASS")
        else:
            failed += 1
            print(f"run {plusargs}: {verdict} (log {log})")
    figure = f"{len(runs) - failed} of {len(runs)} runs pass with four states"
    if failed:
        fail(figure)
    print(f"PASS four_state: {figure}")


main()

"""Scan shift simulation of the stitched netlist through all eight chains.

Run as: python3 scripts/scan_shift_sim.py NETLIST.v CHAINS.txt [--build FOLDER] [--cut CHAIN:FLOP]

The chain description is the flow's scan_chains.txt. Every scan flop drives QN, so a chain
of odd length returns its pattern inverted. The chain lengths must lie within one flop of
each other. With --cut, the testbench forces the scan input of one flop low, which must
make that chain fail.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
BENCH = "tests/unit/scan_shift_tb.sv"
SCAN_CELL = re.compile(r"^SDF")
SPARE_PLAN = Path(__file__).resolve().parent.parent / "flow" / "ebro_dwb" / "spares.json"
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?")
LIBERTY_GROUPS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_chains(path):
    """{chain: (length, inverted, [flop names])} from the flow's chain description."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(maxsplit=5)
        if len(fields) < 5 or not all(field.isdigit() for field in (fields[0], fields[3], fields[4])):
            fail(f"cannot read the line starting {line[:60]!r} in {path}")
        chain, scan_in, scan_out, length, inverted = fields[:5]
        chain = int(chain)
        if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
            fail(f"chain {chain} runs from {scan_in} to {scan_out}")
        # A Tcl list: braced names keep their backslashes, which the netlist does not have
        flops = [(braced or bare).replace("\\", "")
                 for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", fields[5] if len(fields) > 5 else "")]
        chains[chain] = (int(length), int(inverted), flops)
    return chains


def check_description(chains, cells):
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    seen = {}
    for chain, (length, inverted, flops) in sorted(chains.items()):
        if length != len(flops):
            problems.append(f"chain {chain} has length {length} but lists {len(flops)} flops")
        if inverted != length % 2:
            problems.append(f"chain {chain} of {length} flops is described as inverted {inverted}")
        for flop in flops:
            if flop in seen:
                problems.append(f"{flop} is in chains {seen[flop]} and {chain}")
            seen[flop] = chain
            if flop not in cells:
                problems.append(f"{flop} of chain {chain} is not in the netlist")
            elif not SCAN_CELL.match(cells[flop]):
                problems.append(f"{flop} of chain {chain} is a {cells[flop]}, not a scan flop")
    # Spare flops stay off the chains until a metal change uses them
    spare_prefix = json.loads(SPARE_PLAN.read_text())["prefix"]
    scan_flops = {name for name, cell in cells.items()
                  if SCAN_CELL.match(cell) and not name.lstrip("\\").startswith(spare_prefix)}
    unchained = scan_flops - set(seen)
    if unchained:
        problems.append(f"{len(unchained)} scan flops are in no chain, for example {sorted(unchained)[0]}")
    return problems


def read_netlist(path):
    """{instance: cell} and the cells that are only ever instantiated without ports."""
    cells = {}
    with_ports = set()
    without_ports = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                cells[name] = match.group(1)
                (without_ports if match.group(3) else with_ports).add(match.group(1))
    return cells, without_ports - with_ports


def cell_models(build, cells, physical):
    """Liberty models of the netlist's cells, empty modules for taps and fillers."""
    modelled = set()
    models = sorted(str(path) for path in Path("tb/models").glob("*.sv"))
    for path in models:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    wanted = sorted(set(cells.values()) - modelled - physical)
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in wanted})
    unknown = [flavour for flavour in flavours if flavour not in FLAVOURS]
    if unknown:
        fail(f"no Liberty flavour for cells ending _{unknown[0]}")
    liberty = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = [str(liberty / f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_nldm_{suffix}")
             for flavour in flavours for group, suffix in LIBERTY_GROUPS]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail(f"Liberty file {missing[0]} does not exist")

    generated = build / "cells.v"
    result = subprocess.run([sys.executable, "scripts/liberty_models.py", str(generated)] + files + ["--cells"] + wanted,
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        print(result.stderr[-2000:])
        fail("the cell models could not be written")
    left_out = re.search(r"left out \(statetable\): (.*)", result.stdout)
    if left_out:
        fail(f"no model for {left_out.group(1)}")

    empty = build / "physical_cells.v"
    empty.write_text("// Written by scripts/scan_shift_sim.py: cells without pins\n"
                     + "".join(f"module {name} ();\nendmodule\n" for name in sorted(physical)))
    return [str(generated), str(empty)] + models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--cut", help="CHAIN:FLOP, force the scan input of that flop (counted from 1) low")
    args = parser.parse_args()
    for path in (args.netlist, args.chains, BENCH):
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # Chain description against the netlist
    chains = read_chains(args.chains)
    cells, physical = read_netlist(args.netlist)
    if not cells:
        fail(f"no cell found in {args.netlist}")
    problems = check_description(chains, cells)
    lengths = [chains[chain][0] for chain in sorted(chains)]
    print(f"chain lengths {lengths}")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    for problem in problems[1:10]:
        print(problem)
    if problems:
        more = f", and {len(problems) - 1} more" if len(problems) > 1 else ""
        fail(f"chain description {args.chains}: {problems[0]}{more}")

    # Simulation
    sources = cell_models(build, cells, physical)
    roots = ["-s", "scan_shift_tb"]
    if args.cut:
        chain, position = (int(value) for value in args.cut.split(":"))
        flop = chains[chain][2][position - 1]
        fault = build / "scan_shift_cut.sv"
        fault.write_text(f"// Written by scripts/scan_shift_sim.py --cut {args.cut}\n"
                         f"module scan_shift_cut;\n    initial force scan_shift_tb.dut.\\{flop} .SI = 1'b0;\nendmodule\n")
        sources.append(str(fault))
        roots += ["-s", "scan_shift_cut"]
        print(f"chain {chain} is cut at flop {position} ({flop})")

    # Icarus keeps four states, so an output with two drivers reads X, where Verilator
    # would quietly pick one of them
    image = build / "scan_shift.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(image)] + roots + sources + [args.netlist, BENCH],
                            capture_output=True, text=True)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-2000:])
        fail(f"iverilog stopped with exit code {result.returncode}")

    plusargs = []
    for chain in sorted(chains):
        length, inverted, _ = chains[chain]
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={inverted}"]
    log = build / "sim.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    log.write_text(result.stdout + result.stderr)

    # Verdict from the chain lines, never from the exit code alone
    results = re.findall(r"^CHAIN (\d+) length (\d+) inverted (\d+) checked (\d+) mismatches (\d+) first (-?\d+) seen (\w)$",
                         result.stdout, re.MULTILINE)
    for line in result.stdout.splitlines():
        if line.startswith("CHAIN"):
            print(line)
    if result.returncode != 0 or len(results) != CHAINS:
        fail(f"simulation ended with {len(results)} chain results (exit code {result.returncode}), see {log}")
    checked = sum(int(row[3]) for row in results)
    broken = [row[0] for row in results if int(row[4]) != 0 or int(row[3]) == 0]
    figure = f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {checked} bits checked at scan_out"
    if broken:
        fail(f"{figure}, chains {', '.join(broken)} wrong")
    if not re.search(r"^scan_shift_tb: PASS$", result.stdout, re.MULTILINE):
        fail(f"{figure}, but the testbench did not pass, see {log}")
    print(f"PASS scan_shift: {figure}, all as predicted")


main()

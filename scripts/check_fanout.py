"""Register fanout: no datapath register drives more than 24 sinks.

Run as: python3 scripts/check_fanout.py DATABASE.odb | NETLIST.v [--direct] [--all]

A register's sinks are the cell input pins and output ports that its output reaches,
followed through buffers and inverters, because a buffer tree from placement or repair
does not lower the load that the register's value has to reach. Clock-gate enables (ICG
ENA and SE) and scan connections (SI, SE) are not counted. With --direct only the pins on
the register's own output net are counted. Datapath registers are those without a reset,
the project's convention for wide data; registers with a reset are control state and are
listed but not judged, and so is the reset synchronizer, whose fanout is the reset tree.
The table shows the ten worst datapath registers, and --all adds every one over the limit.
"""

import argparse
import os
import re
import sys
from pathlib import Path

LIMIT = 24
REPEATER = re.compile(r"^(BUF|INV|HB)")
FLOP = re.compile(r"^(DFF|SDF)")
RESET_TREE = re.compile(r"^(reset_stage|u_reset_sync\.)")
IGNORED_PINS = {"SI", "SE"}

# Yosys names each register after its cell type: $_DFF_P_ and $_DFFE_PP_ have no reset,
# $_SDFF*, $_DFFSR* and the others do. A register without such a name is judged.
NO_RESET = re.compile(r"\$_DFFE?_[PN]{1,2}_$")
WITH_RESET = re.compile(r"\$_((SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE)_[PN01]+|DFFE?_[PN]{2}[01][PN]?)_$")


def fail(message):
    print(f"FAIL fanout: {message}")
    sys.exit(1)


def load(path):
    import odb

    if path.endswith(".odb"):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        return db.getChip().getBlock()

    from openroad import Design, Tech

    lef = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    tech = Tech()
    tech.readLef(str(lef / "asap7_tech_1x_201209.lef"))
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"):
        tech.readLef(str(lef / name))
    design = Design(tech)
    design.readVerilog(path)
    top = re.search(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE)
    if not top:
        fail(f"no module in {path}")
    design.link(top.group(1))

    # The block lives only as long as its design object
    load.design = (tech, design)
    return design.getBlock()


def sinks(net, through, found, seen):
    """Add to found every load pin that net reaches, through repeaters when asked."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("ICG") or pin in IGNORED_PINS:
            continue
        if through and REPEATER.match(master):
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    sinks(output.getNet(), through, found, seen)
        else:
            found.add((inst.getName(), pin))
    for bterm in net.getBTerms():
        found.add(("port", bterm.getName()))


def kind(name):
    if RESET_TREE.match(name):
        return "reset"
    if WITH_RESET.search(name):
        return "control"
    if NO_RESET.search(name):
        return "datapath"
    return "datapath?"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a database (.odb) or a netlist (.v)")
    parser.add_argument("--direct", action="store_true", help="count only the pins on each register's own net")
    parser.add_argument("--all", action="store_true", help="also list every datapath register over the limit")
    args = parser.parse_args()
    if not Path(args.design).is_file():
        fail(f"{args.design} does not exist")

    # The database needs OpenROAD's Python, so the script runs itself again inside it
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", __file__] + sys.argv[1:])

    block = load(args.design)
    rows = []
    for inst in block.getInsts():
        if not FLOP.match(inst.getMaster().getName()):
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        logical = set()
        direct = set()
        for iterm in outputs:
            sinks(iterm.getNet(), True, logical, set())
            sinks(iterm.getNet(), False, direct, set())
        name = inst.getName().replace("\\", "")
        count = len(direct) if args.direct else len(logical)
        rows.append((count, len(logical), len(direct), kind(name), name))
    if not rows:
        fail(f"no register found in {args.design}")

    rows.sort(key=lambda row: (-row[0], row[4]))
    judged = [row for row in rows if row[3].startswith("datapath")]
    over = [row for row in judged if row[0] > LIMIT]
    control_over = [row for row in rows if row[3] == "control" and row[0] > LIMIT]
    counting = "pins on the register's own net" if args.direct else "load pins reached through buffers and inverters"
    print(f"counted: {counting}, clock-gate enables and scan pins aside")
    print(f"registers {len(rows)}: datapath {len(judged)} (judged), "
          f"control {sum(row[3] == 'control' for row in rows)}, reset {sum(row[3] == 'reset' for row in rows)}")
    unnamed = sum(row[3] == "datapath?" for row in rows)
    if unnamed:
        print(f"{unnamed} registers carry no cell-type name and are judged as datapath (datapath?)")

    print(f"{'through':>8} {'own net':>8}  {'kind':<10} register")
    for count, logical, direct, register_kind, name in judged[:10]:
        print(f"{logical:>8} {direct:>8}  {register_kind:<10} {name}")
    if args.all and over:
        print(f"datapath registers over {LIMIT} sinks: {len(over)}")
        for count, logical, direct, register_kind, name in over:
            print(f"{logical:>8} {direct:>8}  {register_kind:<10} {name}")
    if control_over:
        print(f"control registers over {LIMIT} sinks, not judged: {len(control_over)}, worst "
              + ", ".join(f"{row[4]} ({row[0]})" for row in control_over[:3]))

    worst = judged[0] if judged else None
    if worst is None:
        fail("no datapath register to judge")
    figure = f"worst datapath register drives {worst[0]} sinks ({worst[4]}), limit {LIMIT}"
    if over:
        fail(f"{len(over)} datapath register{'s' if len(over) > 1 else ''} over {LIMIT} sinks, {figure}")
    print(f"PASS fanout: {figure}")


main()

"""Register fanout: no datapath register drives more than 24 sinks.

Run as: python3 scripts/check_fanout.py DATABASE.odb | NETLIST.v [--direct] [--control FILE]
        [--pending FILE]

A register's sinks are the cell input pins and output ports that its output reaches,
followed through buffers and inverters, because a buffer tree from placement or repair
does not lower the load that the register's value has to reach. Clock-gate enables (ICG
ENA and SE) and scan connections (SI, SE) are not counted. With --direct only the pins on
the register's own net are counted.

A datapath register is one that feeds arithmetic or selects its data, with or without a
reset. Valid bits, state machines and the pointers of queues, FIFOs and buffers are control
state, and so is the reset synchronizer, whose fanout is the reset tree. Control state is
named in the control list (scripts/fanout_control.txt) with its kind, and every register
that the list does not name is judged. A list row that names no register fails.

Rows of the pending list keyed fanout.REGISTER (* allowed) name datapath registers that are
known to be over the limit; the key has no colon, as the specification asks of the project's
own checks. When every register over the limit is on it, the result is OPEN, not PASS; a row
that matches no register over the limit fails.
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

CELL_TYPE = re.compile(r"\$_\w+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
CONTROL_KINDS = {"valid", "state", "pointer"}
PENDING_KEY = "fanout."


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


def register_name(instance):
    """The RTL name of a register: the instance name without Yosys's cell-type suffix."""
    return CELL_TYPE.sub("", instance.replace("\\", ""))


def glob(pattern):
    """A name pattern in which only * is special, since register names hold brackets."""
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def read_control(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or fields[1] not in CONTROL_KINDS:
            fail(f"{path}:{number}: expected a register and one of {sorted(CONTROL_KINDS)}: {line}")
        rows.append((glob(fields[0]), fields[0], fields[1]))
    return rows


def read_pending(path):
    patterns = []
    if not Path(path).is_file():
        return patterns
    for line in Path(path).read_text().splitlines():
        key = line.split(maxsplit=1)[0] if line.strip() else ""
        if key.startswith(PENDING_KEY):
            pattern = key[len(PENDING_KEY):]
            patterns.append((glob(pattern), pattern))
    return patterns


def kind(name, control, used):
    if RESET_TREE.match(name):
        return "reset"
    base = BIT_INDEX.sub("", name)
    for pattern, text, control_kind in control:
        if pattern.fullmatch(base):
            used.add(text)
            return control_kind
    return "datapath"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a database (.odb) or a netlist (.v)")
    parser.add_argument("--direct", action="store_true", help="count only the pins on each register's own net")
    parser.add_argument("--control", default="scripts/fanout_control.txt", help="the control-state list")
    parser.add_argument("--pending", default="signoff/pending", help="the pending list")
    args = parser.parse_args()
    if not Path(args.design).is_file():
        fail(f"{args.design} does not exist")
    if not Path(args.control).exists():
        fail(f"{args.control} does not exist")
    control = read_control(args.control)
    pending = read_pending(args.pending)

    # The database needs OpenROAD's Python, so the script runs itself again inside it
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", __file__] + sys.argv[1:])

    block = load(args.design)
    rows = []
    used = set()
    for inst in block.getInsts():
        if not FLOP.match(inst.getMaster().getName()):
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        logical = set()
        direct = set()
        for iterm in outputs:
            sinks(iterm.getNet(), True, logical, set())
            sinks(iterm.getNet(), False, direct, set())
        name = register_name(inst.getName())
        count = len(direct) if args.direct else len(logical)
        rows.append((count, len(logical), len(direct), kind(name, control, used), name))
    if not rows:
        fail(f"no register found in {args.design}")

    rows.sort(key=lambda row: (-row[0], row[4]))
    judged = [row for row in rows if row[3] == "datapath"]
    unjudged = [row for row in rows if row[3] != "datapath" and row[0] > LIMIT]
    over = [row for row in judged if row[0] > LIMIT]
    listed = [row for row in over if any(pattern.fullmatch(row[4]) for pattern, _ in pending)]
    counting = "pins on the register's own net" if args.direct else "load pins reached through buffers and inverters"
    print(f"counted: {counting}, clock-gate enables and scan pins aside")
    print(f"registers {len(rows)}: datapath {len(judged)} (judged), control {len(rows) - len(judged)}")

    print(f"{'through':>8} {'own net':>8}  {'kind':<9} register")
    for count, logical, direct, register_kind, name in judged[:10]:
        print(f"{logical:>8} {direct:>8}  {register_kind:<9} {name}")
    if over:
        print(f"datapath registers over {LIMIT} sinks: {len(over)}")
        for count, logical, direct, register_kind, name in over:
            mark = "  (pending)" if any(row[4] == name for row in listed) else ""
            print(f"{logical:>8} {direct:>8}  {register_kind:<9} {name}{mark}")
    if unjudged:
        print(f"control state over {LIMIT} sinks, listed and not judged: {len(unjudged)}")
        for count, logical, direct, register_kind, name in unjudged:
            print(f"{logical:>8} {direct:>8}  {register_kind:<9} {name}")

    stale_control = [text for _, text, _ in control if text not in used]
    if stale_control:
        fail(f"control list rows that name no register: {', '.join(stale_control)}")
    stale_pending = [text for pattern, text in pending if not any(pattern.fullmatch(row[4]) for row in over)]
    if stale_pending:
        fail(f"pending rows with no register over {LIMIT} sinks: {', '.join(stale_pending)}")

    if not judged:
        fail("no datapath register to judge")
    worst = judged[0]
    figure = f"worst datapath register drives {worst[0]} sinks ({worst[4]}), limit {LIMIT}"
    unlisted = [row for row in over if row not in listed]
    if unlisted:
        fail(f"{len(unlisted)} datapath register{'s' if len(unlisted) > 1 else ''} over {LIMIT} sinks "
             f"and not on the pending list, {figure}")
    if over:
        print(f"OPEN fanout: {len(over)} datapath register{'s' if len(over) > 1 else ''} over {LIMIT} sinks, "
              f"all on the pending list, {figure}")
        return
    print(f"PASS fanout: {figure}")


main()

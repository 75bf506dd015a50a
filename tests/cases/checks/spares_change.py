"""Copy of a database with a small change made on spares, for the spare check: each chosen
register's D input goes through a free spare NOR2, with a reset net on its other input, and a
free spare INV. With --damage the copy also carries a floating input on a used spare, a
half-made change and a spare output driving against another.

Run as: python3 tests/cases/checks/spares_change.py DATABASE.odb CHANGED.odb [--plan flow/ebro_dwb/spares.json]
        [--registers REGEX] [--damage]
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
RESET_PORT = "rst_n"
SYNCHRONIZER_STAGES = 2
DEFAULT_PLAN = Path(__file__).resolve().parents[3] / "flow" / "ebro_dwb" / "spares.json"

# The bits of both AXI_ATTR copies whose reset value the release 1.2 change sets
DEFAULT_REGISTERS = r"(arcache(_r)?\[[01]\]|arprot(_r)?\[1\]|arqos(_r)?\[[23]\])\$"


def fail(message):
    print(f"spares_change: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("changed")
    parser.add_argument("--plan", default=str(DEFAULT_PLAN))
    parser.add_argument("--registers", default=DEFAULT_REGISTERS, help="registers to change, by name")
    parser.add_argument("--damage", action="store_true",
                        help="add a floating input, a half-made change and two drivers on one net")
    args = parser.parse_args()
    if not Path(args.database).is_file():
        fail(f"{args.database} does not exist")
    plan = json.loads(Path(args.plan).read_text())
    prefix = plan["prefix"]
    cells = {entry["kind"]: entry["cell"] for entry in plan["cluster"]}

    # The database needs OpenROAD's Python, so the script runs itself again inside it
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", __file__] + sys.argv[1:])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    if db.getChip() is None:
        fail(f"no design in {args.database}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2

    def distance(a, b):
        return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / units

    def cluster_of(inst):
        match = re.match(re.escape(prefix) + r"(c\d\dr\d\d)_", inst.getName())
        return match.group(1) if match else None

    # A spare is free while its output drives nothing and its inputs sit on its own cluster's tie-low
    def free(inst):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                return False
            if iterm.isInputSignal():
                sources = [source for source in net.getITerms() if source.isOutputSignal()] if net else []
                if len(sources) != 1 or sources[0].getInst().getMaster().getName() != cells["tielo"] \
                        or cluster_of(sources[0].getInst()) != cluster_of(inst):
                    return False
        return True

    spares = {kind: [] for kind in cells}
    registers = []
    pattern = re.compile(args.registers)
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith(prefix):
            for kind, cell in cells.items():
                if inst.getMaster().getName() == cell and re.search(rf"_{kind}_?\d+$", name):
                    spares[kind].append(inst)
        elif FLOP.match(inst.getMaster().getName()) and pattern.search(name.replace("\\", "")):
            registers.append(inst)
    if not registers:
        fail(f"no register matches {args.registers}")

    # Reset tree: the nets that buffers and inverters drive after the synchronizer's last flop
    port = block.findBTerm(RESET_PORT)
    if port is None or port.getNet() is None:
        fail(f"no port {RESET_PORT}")
    reset_nets = []
    frontier = [(port.getNet(), 0)]
    seen = set()
    while frontier:
        net, stages = frontier.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            master = load.getInst().getMaster().getName()
            through = stages + 1 if FLOP.match(master) else stages
            if not (FLOP.match(master) and stages < SYNCHRONIZER_STAGES) and not REPEATER.match(master):
                continue
            for output in load.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    if through == SYNCHRONIZER_STAGES and REPEATER.match(master):
                        reset_nets.append((output.getNet(), load.getInst()))
                    frontier.append((output.getNet(), through))
    if not reset_nets:
        fail(f"no buffered reset net after the synchronizer on port {RESET_PORT}")

    # Spares and the database refuse to be rewired while dont_touch is set
    def take(kind, near):
        choices = [inst for inst in spares[kind] if free(inst)]
        if not choices:
            fail(f"no free {kind} spare is left")
        inst = min(choices, key=lambda candidate: (distance(centre(candidate), near), candidate.getName()))
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        return inst

    def pin(inst, name):
        return next(iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == name)

    def rewire(iterm, net):
        iterm.disconnect()
        if net is not None:
            iterm.connect(net)

    def inputs(inst):
        return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]

    def output(inst):
        return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())

    # D becomes D or reset through NOR2 and INV, with the reset from the nearest branch
    changed = []
    for index, register in enumerate(sorted(registers, key=lambda inst: inst.getName())):
        place = centre(register)
        data_pin = pin(register, "D")
        data_net = data_pin.getNet()
        reset_net = min(reset_nets, key=lambda row: (distance(centre(row[1]), place), row[0].getName()))[0]
        nor2 = take("nor2", place)
        inv = take("inv", place)
        first, second = inputs(nor2)
        rewire(first, data_net)
        rewire(second, reset_net)
        middle = odb.dbNet_create(block, f"spare_change_{index}_n")
        rewire(output(nor2), middle)
        rewire(inputs(inv)[0], middle)
        new_data = odb.dbNet_create(block, f"spare_change_{index}_d")
        rewire(output(inv), new_data)
        rewire(data_pin, new_data)
        changed.append((register, nor2, inv, reset_net))
        print(f"spares_change: {register.getName()} D {data_net.getName()} through {nor2.getName()} "
              f"({distance(centre(nor2), place):.1f} um) with {reset_net.getName()} and {inv.getName()} "
              f"({distance(centre(inv), place):.1f} um)")

    if args.damage:
        register, nor2, inv, reset_net = changed[0]
        floating = inputs(nor2)[1]
        rewire(floating, None)
        print(f"spares_change: damage, {nor2.getName()}/{floating.getMTerm().getName()} is left floating")

        register, nor2, inv, reset_net = changed[-1]
        half = take("nor2", centre(register))
        rewire(inputs(half)[0], reset_net)
        print(f"spares_change: damage, {half.getName()}/{inputs(half)[0].getMTerm().getName()} is moved to "
              f"{reset_net.getName()} and its output is left open")

        register, nor2, inv, reset_net = changed[len(changed) // 2]
        rival = take("inv", centre(register))
        rewire(inputs(rival)[0], reset_net)
        rewire(output(rival), pin(register, "D").getNet())
        print(f"spares_change: damage, {rival.getName()} also drives {pin(register, 'D').getNet().getName()}")

    Path(args.changed).parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(db, args.changed)
    print(f"spares_change: {len(changed)} registers changed, written to {args.changed}")


main()

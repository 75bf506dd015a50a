"""Map the changed registers' new next state onto spare gates of the base release's database.

Run inside OpenROAD: openroad -python eco/map.py BASE.odb CHANGES.csv SPARE_PLAN.json OUT_DIR NAME

The new nets are named after the change (NAME_0_nor2, NAME_0_d and so on).
"""

import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
HIGHEST_LEVEL = 4


def fail(message):
    print(f"FAIL eco map: {message}")
    sys.exit(1)


def microns(value):
    return value / UNITS


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


POINTS = {}


def pin_points(net):
    if net.getId() not in POINTS:
        POINTS[net.getId()] = [centre(iterm.getInst()) for iterm in net.getITerms()]
    return POINTS[net.getId()]


def highest_level(net):
    """The highest routing level that a net's wire uses, 0 for an unrouted net"""
    wire = net.getWire()
    if wire is None:
        return 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    level = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return level
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            level = max(level, decoder.getLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            level = max(level, decoder.getTechVia().getTopLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.VIA:
            level = max(level, decoder.getVia().getTopLayer().getRoutingLevel())


def output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        fail(f"{inst.getName()} has {len(outputs)} outputs")
    return outputs[0]


def data_inputs(inst):
    return sorted((iterm for iterm in inst.getITerms() if iterm.isInputSignal()),
                  key=lambda iterm: iterm.getMTerm().getName())


# The reset's buffer tree from its register, each net with its polarity (1 when the net is
# high in reset)
def reset_tree(register):
    root = output(register)
    polarity = 1 if root.getMTerm().getName() == "Q" else 0
    tree = []
    pending = [(root.getNet(), polarity)]
    while pending:
        net, polarity = pending.pop()
        tree.append((net, polarity))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if BUFFER.match(master):
                pending.append((output(iterm.getInst()).getNet(), polarity))
            elif INVERTER.match(master):
                pending.append((output(iterm.getInst()).getNet(), 1 - polarity))
    return tree


def cut_point(register):
    """The input pin that takes the new next state. Buffers between the register's next-state
    gate and its D pin pass the change on, so the cut goes on the first net from D back to
    that gate that is routed no higher than M4, where rerouting it leaves the upper masks
    alone. With none, it goes on the D pin."""
    load = register.findITerm("D")
    chain = []
    while True:
        net = load.getNet()
        if net is None:
            fail(f"{register.getName()}/D is not connected")
        chain.append(load)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not BUFFER.match(drivers[0].getInst().getMaster().getName()):
            break
        load = data_inputs(drivers[0].getInst())[0]
    for load in chain:
        if highest_level(load.getNet()) <= HIGHEST_LEVEL:
            return ("pin", load)
    return ("wire", chain[-1])


def gate_rewrite(load, polarity_of):
    """Where every net from the D pin back to its next-state gate runs above M4, the change
    goes in front of that gate instead. A NOR2 of a data net and a net that is high in reset
    gives old = ~a & ~reset, and new = old | reset = ~a | reset = NOR2(x, x) with
    x = a & ~reset = NOR2(~a, reset). Both of its inputs then take x, and only short nets
    around the gate change."""
    net = load.getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    gate = drivers[0].getInst() if len(drivers) == 1 else None
    if gate is None or not re.match(r"^NOR2x", gate.getMaster().getName()):
        return None
    inputs = data_inputs(gate)
    resets = [iterm for iterm in inputs if polarity_of.get(iterm.getNet().getId()) == 1]
    if len(resets) != 1:
        return None
    data = [iterm for iterm in inputs if iterm.getId() != resets[0].getId()][0]
    if max(highest_level(data.getNet()), highest_level(resets[0].getNet())) > HIGHEST_LEVEL:
        return None
    return ("gate", gate, data, resets[0])


def read_spares(block, plan):
    prefix = plan["prefix"]
    kinds = sorted((entry["kind"] for entry in plan["cluster"]), key=len, reverse=True)
    pattern = re.compile(rf"^{re.escape(prefix)}(c\d\dr\d\d)_({'|'.join(kinds)})_(\d+)$")
    clusters = defaultdict(lambda: defaultdict(list))
    for inst in block.getInsts():
        match = pattern.match(inst.getName())
        if not match:
            continue
        cluster, kind, index = match.groups()
        out = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        in_use = bool(out and out[0].getNet() and len(out[0].getNet().getITerms()) > 1)
        if kind not in ("tielo", "tiehi") and not in_use:
            clusters[cluster][kind].append(inst)
    centres = {}
    for cluster, cells in clusters.items():
        points = [centre(inst) for insts in cells.values() for inst in insts]
        centres[cluster] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    return clusters, centres


def connect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def new_net(block, name):
    if block.findNet(name) is not None or block.findInst(name) is not None:
        fail(f"the name {name} is taken")
    return odb.dbNet_create(block, name)


def main():
    global UNITS
    if len(sys.argv) != 6:
        fail("usage: map.py BASE.odb CHANGES.csv SPARE_PLAN.json OUT_DIR NAME")
    base, changes_file, plan_file, out_dir, change = sys.argv[1:6]
    prefix = f"{change}_"
    out_dir = Path(out_dir)
    db = odb.dbDatabase.create()
    odb.read_db(db, base)
    block = db.getChip().getBlock()
    UNITS = block.getDbUnitsPerMicron()
    plan = json.loads(Path(plan_file).read_text())

    registers = {}
    for inst in block.getInsts():
        if FLOP.match(inst.getMaster().getName()):
            registers[REGISTER_SUFFIX.sub("", inst.getName().replace("\\", ""))] = inst

    # The change that synthesis gave: each register's new next state is its old one ORed
    # with a register's output
    with open(changes_file) as handle:
        changes = list(csv.DictReader(handle))
    if not changes:
        fail(f"no change in {changes_file}")
    work = []
    for row in changes:
        kind, name = row["endpoint"].split(" ", 1)
        match = re.fullmatch(r"OR register (\S+)", row["change"])
        if kind != "register" or not match:
            fail(f"{row['endpoint']}: the change '{row['change']}' is not an OR with a register")
        if name not in registers or match.group(1) not in registers:
            fail(f"{row['endpoint']}: register {name} or {match.group(1)} is not in {base}")
        work.append((registers[name], registers[match.group(1)]))

    # Candidate taps on the reset tree: nets routed no higher than M4, so that a tap and the
    # reroute that it needs leave the upper masks alone
    trees = {}
    for register, source in work:
        name = source.getName()
        if name not in trees:
            tree = reset_tree(source)
            taps = [(net, polarity) for net, polarity in tree if highest_level(net) <= HIGHEST_LEVEL
                    and not net.isSpecial()]
            print(f"{REGISTER_SUFFIX.sub('', name)}: {len(tree)} nets in its buffer tree, "
                  f"{len(taps)} routed on M4 and below")
            trees[name] = taps
            polarities = {net.getId(): polarity for net, polarity in tree}

    cuts = {}
    for register, source in work:
        cut = cut_point(register)
        if cut[0] == "wire":
            cut = gate_rewrite(cut[1], polarities) or ("pin", register.findITerm("D"))
        cuts[register.getName()] = cut

    clusters, centres = read_spares(block, plan)

    # One INV and a NOR2 on a high-in-reset tap, or an INV and a NAND2 on a low-in-reset
    # tap: new = old | reset = ~NOR2(old, reset) = NAND2(~old, ~reset)
    def options(register, source):
        cut = cuts[register.getName()]
        point = centre(cut[1].getInst()) if cut[0] == "pin" else centre(cut[1])
        found = []
        for cluster, cells in clusters.items():
            if not cells["inv"]:
                continue
            forms = (("nor2", 1),) if cut[0] == "gate" else (("nor2", 1), ("nand2", 0))
            for gate, polarity in forms:
                if not cells[gate]:
                    continue
                taps = [(min(distance(centres[cluster], p) for p in pin_points(net)), net)
                        for net, net_polarity in trees[source.getName()] if net_polarity == polarity]
                if not taps:
                    continue
                tap_distance, tap = min(taps, key=lambda item: item[0])
                cost = distance(point, centres[cluster]) + tap_distance
                found.append((cost, cluster, gate, tap, tap_distance))
        return sorted(found, key=lambda item: (item[0], item[1], item[2]))

    # Each cluster serves two registers, since it has two inverters. Registers take their
    # nearest clusters, then moves and swaps shorten the longest connection while they can.
    best_option = {}
    for register, source in work:
        for cost, cluster, gate, tap, tap_distance in options(register, source):
            best_option.setdefault((register.getName(), cluster), (cost, cluster, gate, tap, tap_distance))
    capacity = {cluster: min(len(cells["inv"]), len(cells["nor2"]) + len(cells["nand2"]))
                for cluster, cells in clusters.items()}

    def cost(register, cluster):
        option = best_option.get((register.getName(), cluster))
        return option[0] if option else float("inf")

    assignment = {}
    load = defaultdict(int)
    for register, source in sorted(work, key=lambda item: min(cost(item[0], c) for c in clusters)):
        cluster = min((c for c in clusters if load[c] < capacity[c]), key=lambda c: (cost(register, c), c))
        assignment[register.getName()] = cluster
        load[cluster] += 1

    by_name = {register.getName(): register for register, source in work}

    def score(candidate):
        costs = [cost(by_name[name], cluster) for name, cluster in candidate.items()]
        return max(costs), sum(costs)

    improved = True
    while improved:
        improved = False
        current = score(assignment)
        for name in sorted(assignment):
            for cluster in sorted(clusters):
                trial = dict(assignment)
                if cluster == assignment[name]:
                    continue
                if load[cluster] < capacity[cluster]:
                    trial[name] = cluster
                else:
                    others = [other for other in assignment if assignment[other] == cluster]
                    swaps = [dict(trial, **{name: cluster, other: assignment[name]}) for other in others]
                    trial = min(swaps, key=score) if swaps else trial
                if score(trial) < current:
                    load[assignment[name]] -= 1
                    assignment = trial
                    load = defaultdict(int)
                    for chosen_cluster in assignment.values():
                        load[chosen_cluster] += 1
                    current = score(assignment)
                    improved = True

    chosen = []
    for register, source in work:
        cost_value, cluster, gate, tap, tap_distance = best_option[(register.getName(), assignment[register.getName()])]
        if not clusters[cluster][gate]:
            gate = "nand2" if gate == "nor2" else "nor2"
            option = [item for item in options(register, source) if item[1] == cluster and item[2] == gate]
            if not option or not clusters[cluster][gate]:
                fail(f"cluster {cluster} has no free gate left for {register.getName()}")
            cost_value, cluster, gate, tap, tap_distance = option[0]
        inverter = clusters[cluster]["inv"].pop(0)
        logic = clusters[cluster][gate].pop(0)
        chosen.append((register, cluster, inverter, logic, gate, tap, tap_distance))

    # The edit
    touched = set()
    rows = []
    for index, (register, cluster, inverter, logic, gate, tap, tap_distance) in enumerate(chosen):
        cut = cuts[register.getName()]
        ties = {iterm.getNet() for cell in (inverter, logic) for iterm in data_inputs(cell)}
        inner = new_net(block, f"{prefix}{index}_{gate}")
        outer = new_net(block, f"{prefix}{index}_{'x' if cut[0] == 'gate' else 'd'}")
        inverter_input = data_inputs(inverter)[0]
        logic_a, logic_b = data_inputs(logic)
        if cut[0] == "pin":
            cut_pin = cut[1]
            old = cut_pin.getNet()
            moved = [cut_pin]
            where = f"{cut_pin.getInst().getName()}/{cut_pin.getMTerm().getName()}"
            cut_point_xy = centre(cut_pin.getInst())
        else:
            next_state_gate, data_pin, reset_pin = cut[1:]
            old = data_pin.getNet()
            reset_net = reset_pin.getNet()
            moved = [data_pin, reset_pin]
            where = f"{next_state_gate.getName()} (inputs)"
            cut_point_xy = centre(next_state_gate)
            if gate != "nor2":
                fail(f"{register.getName()}: a rewrite in front of {next_state_gate.getName()} needs a NOR2")

        # Spares and their tie nets are dont_touch, which odb enforces on every connection
        held = [cell for cell in (inverter, logic) if cell.isDoNotTouch()]
        held_nets = [net for net in ties | {old, tap} if net.isDoNotTouch()]
        for item in held + held_nets:
            item.setDoNotTouch(False)
        for pin in moved:
            pin.disconnect()
        if cut[0] == "gate":
            # x = NOR2(~a, reset) into both inputs of the next-state gate
            connect(inverter_input, old)
            connect(output(inverter), inner)
            connect(logic_a, inner)
            connect(logic_b, tap)
            connect(output(logic), outer)
            touched.add(reset_net)
        elif gate == "nor2":
            connect(logic_a, old)
            connect(logic_b, tap)
            connect(output(logic), inner)
            connect(inverter_input, inner)
            connect(output(inverter), outer)
        else:
            connect(inverter_input, old)
            connect(output(inverter), inner)
            connect(logic_a, inner)
            connect(logic_b, tap)
            connect(output(logic), outer)
        for pin in moved:
            pin.connect(outer)
        for item in held + held_nets:
            item.setDoNotTouch(True)
        touched |= {old, tap, inner, outer} | ties
        name = REGISTER_SUFFIX.sub("", register.getName().replace("\\", ""))
        rows.append({
            "register": name,
            "cluster": cluster,
            "cells": f"{inverter.getName()} {inverter.getMaster().getName()}, "
                     f"{logic.getName()} {logic.getMaster().getName()}",
            "cut": where.replace("\\", ""),
            "distance_um": f"{microns(distance(cut_point_xy, centres[cluster])):.1f}",
            "register_distance_um": f"{microns(distance(centre(register), centres[cluster])):.1f}",
            "reset_tap": tap.getName(),
            "tap_distance_um": f"{microns(tap_distance):.1f}",
            "old_d_net": old.getName(),
        })
        print(f"{name}: cut at {rows[-1]['cut']}, cluster {cluster}, {inverter.getName()} and "
              f"{logic.getName()} ({gate}), {rows[-1]['distance_um']} um from the cut and "
              f"{rows[-1]['register_distance_um']} um from the register; "
              f"reset from {tap.getName()}, {microns(tap_distance):.1f} um away")

    # Every touched net is routed again, so its old wire goes. A wire above M4 would change
    # an upper mask.
    levels = {net.getName(): highest_level(net) for net in touched}
    high = sorted(name for name, level in levels.items() if level > HIGHEST_LEVEL)
    print(f"old wires of the touched nets reach M{max(levels.values())}"
          + (f"; above M{HIGHEST_LEVEL}: {', '.join(high)}" if high else ""))
    for net in touched:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())

    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "eco_spares.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    (out_dir / "eco_nets.txt").write_text("\n".join(sorted(net.getName() for net in touched)) + "\n")
    odb.write_db(db, str(out_dir / "7_eco_map.odb"))
    print(f"PASS eco map: {len(chosen)} registers on {len(chosen) * 2} spare cells in "
          f"{len({row['cluster'] for row in rows})} clusters, {len(touched)} nets to route")


if __name__ == "__main__":
    main()

"""Hold a placed Ebro-DWB database and the flow's settings to the floorplan and scan targets.

Run as: openroad -no_init -exit -python scripts/check_floorplan.py PLACED.odb [FLOORPLAN.odb]
"""

import json
import re
import sys
from pathlib import Path

import odb

# Targets from the specification's floorplan, pin and scan rules
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.70
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.005
HALO_UM = 2.0
UPRIGHT = {"R0", "R180", "MX", "MY"}
PIN_LAYERS = {"M3", "M5", "M7"}
SIGNAL_LAYERS = [f"M{i}" for i in range(1, 8)]
SUPPLY_PIN_LAYER = "M7"
CHAINS = 8
SPARE_PLAN = Path(__file__).resolve().parent.parent / "flow" / "ebro_dwb" / "spares.json"
PIN_GROUPS = [
    ("read address", r"m_axi_ar"),
    ("read data", r"m_axi_r"),
    ("clock and reset", r"(clk|rst_n)$"),
    ("command stream", r"cmd_"),
    ("pixel stream", r"pix_"),
    ("scan", r"scan_"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def settings(path):
    """The plain `set NAME VALUE` lines of a block's setup file."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    core = block.getCoreArea()
    return used / (core.dx() * core.dy())


def check_outline(block, floorplan_block, setup):
    if abs(float(setup["core_utilization"]) - UTILIZATION) > 1e-9:
        fail(f"flow setting core_utilization {setup['core_utilization']} is not {UTILIZATION}")
    if abs(float(setup["aspect_ratio"]) - ASPECT_RATIO) > 1e-9:
        fail(f"flow setting aspect_ratio {setup['aspect_ratio']} is not {ASPECT_RATIO}")
    core = block.getCoreArea()
    aspect = core.dx() / core.dy()
    print(f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, aspect {aspect:.4f}")
    if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
        fail(f"core aspect ratio {aspect:.4f} is not {ASPECT_RATIO}")
    if floorplan_block is not None:
        start = utilization(floorplan_block)
        print(f"floorplan utilization {100 * start:.1f}%")
        if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
            fail(f"floorplan utilization {100 * start:.1f}% is not {100 * UTILIZATION:.0f}%")
    placed = utilization(block)
    print(f"placed utilization {100 * placed:.1f}%")
    if placed > PLACED_UTILIZATION_MAX:
        fail(f"placed utilization {100 * placed:.1f}% is over {100 * PLACED_UTILIZATION_MAX:.0f}%")


def check_macros(block):
    core = block.getCoreArea()
    rows = list(block.getRows())
    site = rows[0].getSite()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 8:
        fail(f"{len(macros)} macros, not 8")
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    keepouts = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if inst.getOrient() not in UPRIGHT:
            fail(f"macro {name} is turned {inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
        if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
            fail(f"macro {name} is off the placement grid")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"macro {name} leaves the core")
        keepouts.append((name, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    for a in range(len(macros)):
        for b in range(a + 1, len(macros)):
            first, second = macros[a].getBBox(), macros[b].getBBox()
            if first.xMin() < second.xMax() and second.xMin() < first.xMax() and \
                    first.yMin() < second.yMax() and second.yMin() < first.yMax():
                fail(f"macros {macros[a].getName()} and {macros[b].getName()} overlap")
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {inst.getName()} lies in the {HALO_UM} um keep-out of {name}")
    print(f"{len(macros)} macros checked, {intruders} cells in keep-outs")


def group_of(name):
    for index, (label, pattern) in enumerate(PIN_GROUPS):
        if re.match(pattern, name):
            return index
    return None


def check_pins(block):
    die = block.getDieArea()
    spans = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
            if layers != {SUPPLY_PIN_LAYER}:
                fail(f"supply pins of {name} are on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
            continue
        if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            fail(f"pin {name} is not placed")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        if layer not in PIN_LAYERS:
            fail(f"pin {name} is on {layer}")
        if box.yMin() != die.yMin():
            fail(f"pin {name} is not on the south edge")
        group = group_of(name)
        if group is None:
            fail(f"pin {name} belongs to no group")
            continue
        low, high = spans.get(group, (box.xMin(), box.xMax()))
        spans[group] = (min(low, box.xMin()), max(high, box.xMax()))
    order = sorted(spans)
    for before, after in zip(order, order[1:]):
        if spans[before][1] >= spans[after][0]:
            fail(f"pin group {PIN_GROUPS[before][0]} reaches past the start of {PIN_GROUPS[after][0]}")
    for index in order:
        low, high = spans[index]
        print(f"pins {PIN_GROUPS[index][0]}: {microns(block, low):.2f} to {microns(block, high):.2f} um")


def check_layers(block, setup):
    for key in ("min_routing_layer", "max_routing_layer"):
        if setup.get(key) not in SIGNAL_LAYERS:
            fail(f"flow setting {key} {setup.get(key)} is outside M1 to M7")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                    fail(f"supply wire of {net.getName()} on {layer.getName()}")
                    return


def follow(net, seen):
    """The scan flops and output ports that a net reaches through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif re.match(r"(BUF|INV|HB)", master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(follow(output.getNet(), seen))
    found.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return found


def check_chains(block):
    # Spare flops stay off the chains until a metal change uses them
    spare_prefix = json.loads(SPARE_PLAN.read_text())["prefix"]
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith(spare_prefix)}
    chained = set()
    lengths = []
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        net = start.getNet() if start else None
        length = 0
        last = None
        while net is not None:
            reached = [item for item in follow(net, set()) if isinstance(item, odb.dbBTerm) or item.getName() in scan_flops]
            flops = [item for item in reached if not isinstance(item, odb.dbBTerm)]
            ports = [item for item in reached if isinstance(item, odb.dbBTerm) and item.getName().startswith("scan_out")]
            if ports:
                if ports[0].getName() != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {ports[0].getName()}")
                break
            if len(flops) != 1:
                fail(f"chain {chain} branches or stops after {length} flops")
                break
            last = flops[0]
            if last.getName() in chained:
                fail(f"chain {chain} loops at {last.getName()}")
                break
            chained.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
        if last is not None and re.search(r"reset_stage|u_reset_sync", last.getName()):
            fail(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        lengths.append(length)
    print(f"scan chains {lengths}")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"scan chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    unchained = scan_flops - chained
    if unchained:
        fail(f"{len(unchained)} scan flops are in no chain, for example {sorted(unchained)[0]}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main():
    if len(sys.argv) < 2:
        print("usage: check_floorplan.py PLACED.odb [FLOORPLAN.odb]")
        sys.exit(2)
    block = load(sys.argv[1])
    floorplan_block = load(sys.argv[2]) if len(sys.argv) > 2 else None
    setup = settings(Path("flow") / block.getName() / "setup.tcl")
    check_outline(block, floorplan_block, setup)
    check_macros(block)
    check_pins(block)
    check_layers(block, setup)
    check_chains(block)
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: floorplan and scan targets met")


main()

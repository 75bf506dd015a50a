"""Route the nets that the ECO touched, with every other wire held as it is.

Run inside OpenROAD: openroad -python -threads N eco/route.py MAP.odb NETS.txt OUT.odb REPORT_DIR

The router rips up and moves wires of nets that it was not asked to route, so it runs on a
scratch copy in which every other net's wire is an obstruction of the same shapes. The touched
nets' new wires are then copied into the mapped database.
"""

import sys
from pathlib import Path

import odb
import openroad

LAYERS = ("M2", "M4")


def fail(message):
    print(f"FAIL eco route: {message}")
    sys.exit(1)


def hold_as_obstructions(block):
    """Every other routed net becomes obstructions of its wire's shapes, and the net goes, so
    that its pins are pins of no net. Special nets of signals stop the router when it writes
    their pins' access points, so they are not used for this."""
    held = 0
    shapes = 0
    for net in list(block.getNets()):
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName() in TOUCHED:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    x, y = item.getViaXY()
                    for box in via.getBoxes():
                        odb.dbObstruction_create(block, box.getTechLayer(), box.xMin() + x, box.yMin() + y,
                                                 box.xMax() + x, box.yMax() + y)
                        shapes += 1
                else:
                    odb.dbObstruction_create(block, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(),
                                             item.yMax())
                    shapes += 1
        net.setDoNotTouch(False)
        for iterm in net.getITerms():
            iterm.getInst().setDoNotTouch(False)
        odb.dbNet_destroy(net)
        held += 1
    return held, shapes


def copy_wire(source_net, target_net, target_block):
    """Decode one wire and encode it again on the same net of another database"""
    source = source_net.getWire()
    if source is None:
        fail(f"{source_net.getName()} has no wire after routing")
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    target = odb.dbWire_create(target_net)
    tech = target_block.getDb().getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(target)
    junctions = {}
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            last = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            last = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            last = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            copy = target_block.findVia(via.getName()) or odb.dbVia_copy(target_block, via)
            last = encoder.addVia(copy)
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's getRect takes C++ references, which Python cannot pass. A patch
            # is stored as its opcode and three operands, each holding one offset.
            index = decoder.getJunctionId()
            last = encoder.addRect(*(source.getData(index + offset) for offset in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = target_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
            continue
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
            continue
        elif opcode == odb.dbWireDecoder.RULE:
            fail(f"{source_net.getName()}: a non-default rule in the new wire")
        elif opcode == odb.dbWireDecoder.VWIRE:
            fail(f"{source_net.getName()}: a virtual wire in the new wire")
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.TECH_VIA,
                      odb.dbWireDecoder.VIA, odb.dbWireDecoder.RECT):
            junctions[decoder.getJunctionId()] = last
    encoder.end()


def main():
    global TOUCHED
    mapped, nets_file, out_odb, report_dir = sys.argv[1:5]
    report_dir = Path(report_dir)
    report_dir.mkdir(parents=True, exist_ok=True)
    TOUCHED = set(Path(nets_file).read_text().split())

    # Scratch copy
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(mapped)
    block = design.getBlock()
    missing = [name for name in TOUCHED if block.findNet(name) is None]
    if missing:
        fail(f"nets {', '.join(sorted(missing)[:5])} are not in {mapped}")
    routed = [name for name in TOUCHED if block.findNet(name).getWire() is not None]
    if routed:
        fail(f"nets {', '.join(sorted(routed)[:5])} still have wires")

    held, shapes = hold_as_obstructions(block)

    # The base release's guides reach above M4, and the router refuses any guide outside its
    # layers, so the touched nets get new ones
    for net in block.getNets():
        net.clearGuides()
    print(f"ECO route: {held} nets held as {shapes} obstructions, {len(TOUCHED)} nets to route", flush=True)

    # The global router takes the higher of the signal and the clock ranges
    low, high = LAYERS
    for command in [
        f"set_routing_layers -signal {low}-{high} -clock {low}-{high}",
        f"global_route -allow_congestion -congestion_report_file {report_dir}/eco_congestion.rpt",
        f"detailed_route -output_drc {report_dir}/eco_drc.rpt -verbose 1",
    ]:
        print(f"ECO route: {command}", flush=True)
        design.evalTclString(f"set eco_status [catch {{{command}}} eco_message]")
        if design.evalTclString("set eco_status") != "0":
            fail(f"{command.split()[0]} stopped: {design.evalTclString('set eco_message')}")

    markers = sum(1 for line in Path(f"{report_dir}/eco_drc.rpt").read_text().splitlines()
                  if line.startswith("violation type"))
    print(f"ECO route: {markers} router violations", flush=True)
    if markers:
        fail(f"{markers} router violations, in {report_dir}/eco_drc.rpt")

    # The new wires go into the mapped database, which holds every other wire as it was
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, mapped)
    target_block = target_db.getChip().getBlock()
    for name in sorted(TOUCHED):
        copy_wire(block.findNet(name), target_block.findNet(name), target_block)
    print(f"ECO route: new wires of {len(TOUCHED)} nets copied", flush=True)
    odb.write_db(target_db, out_odb)
    print(f"PASS eco route: {len(TOUCHED)} nets routed on {low} to {high}, {held} nets held")


if __name__ == "__main__":
    main()

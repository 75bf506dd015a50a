"""Damaged copy of a database with spares: a hole around the cluster nearest the core's centre,
and another cluster's flop swapped for a different cell.

Run as: python3 tests/cases/checks/spares_damage.py DATABASE.odb DAMAGED.odb [--plan flow/ebro_dwb/spares.json]
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF)")
DEFAULT_PLAN = Path(__file__).resolve().parents[3] / "flow" / "ebro_dwb" / "spares.json"


def fail(message):
    print(f"spares_damage: {message}")
    sys.exit(1)


def signal_pins(master):
    return {mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("damaged")
    parser.add_argument("--plan", default=str(DEFAULT_PLAN))
    args = parser.parse_args()
    if not Path(args.database).is_file():
        fail(f"{args.database} does not exist")
    plan = json.loads(Path(args.plan).read_text())
    prefix = plan["prefix"]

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
    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()

    # Clusters and their centres
    clusters = defaultdict(list)
    for inst in block.getInsts():
        match = re.match(re.escape(prefix) + r"(c\d\dr\d\d)_", inst.getName())
        if match:
            clusters[match.group(1)].append(inst)
    if len(clusters) < 2:
        fail(f"{args.database} has {len(clusters)} spare clusters, two are needed")
    core_x = (core.xMin() + core.xMax()) / 2
    core_y = (core.yMin() + core.yMax()) / 2
    centres = {}
    for cluster, members in clusters.items():
        boxes = [inst.getBBox() for inst in members]
        centres[cluster] = ((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2,
                            (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2)
    nearest = min(sorted(clusters),
                  key=lambda cluster: abs(centres[cluster][0] - core_x) + abs(centres[cluster][1] - core_y))

    # One cluster alone leaves no gap, because its neighbours are at most a pitch away and the
    # limit is more than that. Every cluster within one and a half pitches of the nearest one
    # goes with it, so the registers at the hole's middle are past the limit.
    hole_x, hole_y = centres[nearest]
    radius = 1.5 * float(plan["pitch_um"]) * units
    removed = sorted(cluster for cluster, (x, y) in centres.items() if abs(x - hole_x) + abs(y - hole_y) < radius)

    # Another cell for a flop outside the hole
    flops = [inst for cluster in sorted(clusters) if cluster not in removed
             for inst in clusters[cluster] if FLOP.match(inst.getMaster().getName())]
    if not flops:
        fail("no spare flop outside the hole")
    flop = flops[0]
    original = flop.getMaster()
    suffix = original.getName().split("_", 1)[-1]
    candidates = sorted((master for library in db.getLibs() for master in library.getMasters()
                         if master.getName() != original.getName() and FLOP.match(master.getName())
                         and master.getName().endswith(suffix)
                         and signal_pins(master) == signal_pins(original)),
                        key=lambda master: master.getName())
    if not candidates or not flop.swapMaster(candidates[0]):
        fail(f"no other flop cell could replace {original.getName()} in {flop.getName()}")
    print(f"spares_damage: {flop.getName()} is now {candidates[0].getName()} instead of {original.getName()}")

    # The hole's tie nets go with its cells. Both are dont_touch, and the database refuses to
    # disconnect or destroy them until that is cleared.
    cells = [inst for cluster in removed for inst in clusters[cluster]]
    nets = {iterm.getNet().getName(): iterm.getNet() for inst in cells for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None}
    for net in nets.values():
        net.setDoNotTouch(False)
    for inst in cells:
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    for net in nets.values():
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet.destroy(net)
    print(f"spares_damage: clusters {' '.join(removed)} removed ({len(cells)} cells), all within "
          f"{radius / units:.1f} um of {nearest} at {hole_x / units:.2f} {hole_y / units:.2f} um, "
          f"the cluster nearest the core's centre {core_x / units:.2f} {core_y / units:.2f} um")

    Path(args.damaged).parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(db, args.damaged)


main()

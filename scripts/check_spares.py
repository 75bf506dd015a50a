"""Spare-cell clusters for metal-only changes: counts, wiring, placement, reach and the spares in use.

Run as: python3 scripts/check_spares.py DATABASE.odb [--plan flow/ebro_dwb/spares.json] [--table FILE.rst]
        [--used-table FILE.rst]
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

CLOCK_PORT = "clk"
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_REPEATER = re.compile(r"^(BUF|INV|HB)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACED = {"PLACED", "FIRM", "LOCKED"}
CLUSTER_ID = re.compile(r"^(c\d\dr\d\d)_(.+)$")
SHOWN = 5
CONE_DEPTH = 3
TIMEOUT = 600
DEFAULT_PLAN = Path(__file__).resolve().parent.parent / "flow" / "ebro_dwb" / "spares.json"


def fail(message):
    print(f"FAIL spares: {message}")
    sys.exit(1)


def read_plan(path):
    try:
        plan = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the plan {path}: {error}")
    try:
        prefix = str(plan["prefix"])
        settings = {
            "prefix": prefix,
            "pitch": float(plan["pitch_um"]),
            "max_distance": float(plan["max_distance_um"]),
            "min_clusters": int(plan["min_clusters"]),
            "kinds": [(str(entry["kind"]), str(entry["cell"]), int(entry["count"])) for entry in plan["cluster"]],
        }
    except (KeyError, TypeError, ValueError) as error:
        fail(f"the plan {path} has no usable {error}")
    kinds = [kind for kind, cell, count in settings["kinds"]]
    if not prefix or not kinds or len(set(kinds)) != len(kinds):
        fail(f"the plan {path} needs a prefix and distinct kinds")
    if any(count < 1 for kind, cell, count in settings["kinds"]):
        fail(f"the plan {path} has a kind with no cells")
    return settings


def role(cell):
    if cell.startswith("TIELO"):
        return "tielo"
    if cell.startswith("TIEHI"):
        return "tiehi"
    if FLOP.match(cell):
        return "flop"
    return "gate"


def parse(name, prefix, kinds):
    """Cluster, kind and index of a spare's name, or None."""
    match = CLUSTER_ID.match(name[len(prefix):])
    if not match:
        return None
    cluster, tail = match.groups()

    # Kinds such as nand2 end in a digit, so the longest kind that leaves a bare index wins
    for kind in sorted(kinds, key=len, reverse=True):
        index = re.fullmatch(r"_?(\d+)", tail[len(kind):]) if tail.startswith(kind) else None
        if index:
            return cluster, kind, int(index.group(1))
    return None


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def net_name(net):
    return net.getName().replace("\\", "") if net is not None else "-"


def loads(net, driver):
    return [iterm for iterm in net.getITerms() if iterm.getId() != driver.getId() and iterm.isInputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT")]


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]


def describe(load):
    return pin_name(load) if isinstance(load, odb.dbITerm) else f"port {load.getName()}"


def registers_reached(net, driver):
    """Registers that a net reaches through at most CONE_DEPTH cells, the spare itself included."""
    reached = {}
    seen = {driver.getInst().getId()}
    frontier = [(net, driver)]
    for depth in range(CONE_DEPTH):
        following = []
        for current, source in frontier:
            for load in loads(current, source):
                if not isinstance(load, odb.dbITerm):
                    continue
                inst = load.getInst()
                if inst.getId() in seen or inst.getMaster().isBlock():
                    continue
                seen.add(inst.getId())
                if FLOP.match(inst.getMaster().getName()):
                    reached[inst.getId()] = inst
                elif depth + 1 < CONE_DEPTH:
                    following += [(output.getNet(), output) for output in inst.getITerms()
                                  if output.isOutputSignal() and output.getNet() is not None]
        frontier = following
    return list(reached.values())


def clock_fault(net):
    """Why a clock pin's net does not reach the clock port through repeaters, or None."""
    seen = set()
    while True:
        if net is None:
            return "is not connected"
        if any(bterm.getName() == CLOCK_PORT for bterm in net.getBTerms()):
            return None
        if net.getId() in seen:
            return f"loops at net {net.getName()}"
        seen.add(net.getId())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return f"stops at net {net.getName()}, which has {len(drivers)} drivers"
        inst = drivers[0].getInst()
        name = inst.getName().replace("\\", "")
        master = inst.getMaster().getName()
        if not CLOCK_REPEATER.match(master):
            return f"stops at {name} ({master})"
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return f"stops at {name} ({master}), which has {len(inputs)} inputs"
        net = inputs[0].getNet()


def write_list_table(path, header, rows):
    lines = [".. generated by scripts/check_spares.py", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   {'*' if column == 0 else ' '} - {value}" for column, value in enumerate(row)]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="a placed or routed database (.odb)")
    parser.add_argument("--plan", default=str(DEFAULT_PLAN), help="the spare plan (JSON)")
    parser.add_argument("--table", help="also write the clusters as a reStructuredText list-table")
    parser.add_argument("--used-table", help="also write the used spares as a reStructuredText list-table")
    args = parser.parse_args()
    if not Path(args.database).is_file():
        fail(f"{args.database} does not exist")
    plan = read_plan(args.plan)

    # The database needs OpenROAD's Python, so the script runs itself again inside it. A
    # database that OpenROAD cannot read aborts it without a verdict, hence the wrapper.
    if odb is None:
        command = ["openroad", "-no_init", "-exit", "-python", __file__] + sys.argv[1:]
        try:
            run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 timeout=TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad did not finish: {error}")
        sys.stdout.write(run.stdout)
        if run.returncode != 0 or not re.search(r"^PASS spares:", run.stdout, re.MULTILINE):
            if not re.search(r"^FAIL spares:", run.stdout, re.MULTILINE):
                status = f"signal {-run.returncode}" if run.returncode < 0 else f"exit status {run.returncode}"
                fail(f"openroad stopped on {status} before a verdict")
            sys.exit(1)
        sys.exit(0)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no design in {args.database}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    if core.dx() <= 0 or core.dy() <= 0:
        fail(f"{args.database} has no core area")
    if block.findBTerm(CLOCK_PORT) is None:
        fail(f"{args.database} has no port {CLOCK_PORT}")

    prefix = plan["prefix"]
    cells = {kind: cell for kind, cell, count in plan["kinds"]}
    roles = {kind: role(cell) for kind, cell, count in plan["kinds"]}
    missing = [cell for cell in cells.values() if db.findMaster(cell) is None]
    if missing:
        fail(f"the plan's cells {', '.join(missing)} are not in the library")
    if "tielo" not in roles.values():
        fail("the plan has no tie-low cell for the spare inputs")

    faults = defaultdict(list)

    # Spares by kind and cluster, registers, standard cells
    found = Counter()
    clusters = defaultdict(list)
    spares = {}
    registers = []
    standard_cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if not master.isBlock() and not PHYSICAL_ONLY.match(master.getName()):
            standard_cells += 1
        if name.startswith(prefix):
            parsed = parse(name, prefix, cells)
            if parsed is None:
                faults["name"].append(f"unparsed name: {name} is not {prefix}cCCrRR_<kind><N> "
                                      f"for a kind of the plan")
                continue
            cluster, kind, index = parsed
            if master.getName() != cells[kind]:
                faults["cell"].append(f"wrong cell: {name} is {master.getName()}, "
                                      f"the plan's {kind} cell is {cells[kind]}")
            found[kind] += 1
            clusters[cluster].append((inst, kind))
            spares[name] = (cluster, kind)
        elif FLOP.match(master.getName()) and not master.isBlock():
            registers.append(inst)
    if not spares:
        fail(f"no spare cell (prefix {prefix}) in {args.database}")
    if not registers:
        fail(f"no register in {args.database}")

    def own_tie(net, cluster):
        if net is None or net.getBTerms():
            return False
        sources = drivers(net)
        if len(sources) != 1:
            return False
        tie = sources[0].getInst().getName()
        return tie in spares and roles[spares[tie][1]] == "tielo" and spares[tie][0] == cluster

    # Wiring and placement of every spare. A spare is used once its output drives a load or
    # an input leaves its cluster's tie-low. A tie is used when it ties a spare of another
    # cluster, or for a tie-high, anything.
    used = []
    free = defaultdict(list)
    for cluster, members in clusters.items():
        for inst, kind in members:
            name = inst.getName()
            status = inst.getPlacementStatus()
            box = inst.getBBox()
            if status not in PLACED:
                faults["placement"].append(f"not placed: {name} is {status}")
            elif (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                  or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
                faults["placement"].append(f"not placed: {name} lies outside the core")

            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            inputs = []
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() == "CLK":
                    reason = clock_fault(iterm.getNet())
                    if reason:
                        faults["clock"].append(f"clock: {name}/{iterm.getMTerm().getName()} does not reach port "
                                               f"{CLOCK_PORT} through buffers and inverters, it {reason}")
                else:
                    inputs.append(iterm)
            output = outputs[0] if outputs else None
            out_net = output.getNet() if output is not None else None
            out_loads = loads(out_net, output) if out_net is not None else []

            if roles[kind] in ("tielo", "tiehi"):
                stray = []
                elsewhere = []
                for load in out_loads:
                    owner = load.getInst().getName() if isinstance(load, odb.dbITerm) else None
                    if owner not in spares:
                        stray.append(load)
                    elif spares[owner][0] != cluster:
                        elsewhere.append(load)
                if stray:
                    more = f", and {len(stray) - 1} more" if len(stray) > 1 else ""
                    faults["output"].append(f"output in use: {pin_name(output)} ties {describe(stray[0])}, "
                                            f"which is no spare{more}")
                if stray or elsewhere or (roles[kind] == "tiehi" and out_loads):
                    used.append((cluster, inst, kind, output))
                elif status in PLACED:
                    free[kind].append(centre(box))
                continue

            moved = [iterm for iterm in inputs if iterm.getNet() is not None and not own_tie(iterm.getNet(), cluster)]
            if not out_loads and not moved:
                for iterm in inputs:
                    if iterm.getNet() is None:
                        faults["tie"].append(f"not tied: {pin_name(iterm)} is not connected")
                if status in PLACED:
                    free[kind].append(centre(box))
                continue

            # A used spare
            used.append((cluster, inst, kind, output))
            for iterm in inputs:
                if iterm.getNet() is None:
                    faults["floating"].append(f"floating input: {pin_name(iterm)} of a used spare is not connected")
                elif not drivers(iterm.getNet()):
                    faults["floating"].append(f"floating input: {pin_name(iterm)} of a used spare is on net "
                                              f"{net_name(iterm.getNet())}, which nothing drives")

            # An output in use with every input still tied gives only a constant, which is a tie
            # cell's job, so that counts as a change left half-made too
            if not out_loads:
                faults["half"].append(f"half-made: {pin_name(moved[0])} is on net {net_name(moved[0].getNet())}, "
                                      f"off the cluster's tie-low, but {pin_name(output)} drives nothing")
            elif not moved and all(iterm.getNet() is not None for iterm in inputs):
                faults["half"].append(f"half-made: {pin_name(output)} drives {describe(out_loads[0])}, but every "
                                      f"input of {name} is still on the tie-low")
            if out_net is not None and len(drivers(out_net)) > 1:
                other = next(source for source in drivers(out_net)
                             if not (isinstance(source, odb.dbITerm) and source.getId() == output.getId()))
                faults["contention"].append(f"output contention: {pin_name(output)} shares net {net_name(out_net)} "
                                            f"with {describe(other)}")
            if kind == "flop" or FLOP.match(inst.getMaster().getName()):
                registers.append(inst)

    # Clusters, full ones and their centres
    full = []
    table = []
    incomplete = []
    for cluster in sorted(clusters):
        members = clusters[cluster]
        held = Counter(kind for inst, kind in members)
        short = [f"{kind} {held[kind]} of {count}" for kind, cell, count in plan["kinds"] if held[kind] < count]
        boxes = [inst.getBBox() for inst, kind in members]
        x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
        y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
        table.append([cluster, f"{(x - die.xMin()) / units:.2f}", f"{(y - die.yMin()) / units:.2f}", len(members),
                      sum(1 for row in used if row[0] == cluster)])
        if short:
            incomplete.append(f"{cluster} ({', '.join(short)})")
        else:
            full.append((cluster, x, y))

    if len(full) < plan["min_clusters"]:
        faults["count"].append(f"too few: {len(full)} full clusters, "
                               f"the plan asks for at least {plan['min_clusters']}")
    for kind, cell, count in plan["kinds"]:
        if found[kind] < count * plan["min_clusters"]:
            faults["count"].append(f"too few: {found[kind]} {kind} cells, the plan asks for at least "
                                   f"{count * plan['min_clusters']}")

    # Reach: Manhattan distance from each register's centre to the nearest full cluster's centre
    distances = []
    points = []
    for inst in registers:
        if inst.getPlacementStatus() not in PLACED:
            faults["register"].append(f"register not placed: {inst.getName()} is {inst.getPlacementStatus()}")
            continue
        x, y = centre(inst.getBBox())
        points.append((x, y, inst.getName().replace("\\", "")))
        if not full:
            continue
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, cx, cy in full)
        distances.append((distance / units, inst.getName().replace("\\", ""), cluster))
    if not full:
        faults["count"].append("too few: no full cluster, so no register has one in reach")
    distances.sort(reverse=True)
    over = [row for row in distances if row[0] > plan["max_distance"]]
    for distance, register, cluster in over:
        faults["distance"].append(f"too far: register {register} is {distance:.1f} um from the nearest full cluster "
                                  f"{cluster}, limit {plan['max_distance']:.1f} um")

    # Free reach: for each kind, the farthest register from its nearest free cell of that kind.
    # It is reported and not judged, because a change uses the spares nearest to it and so
    # always leaves its own region further from the free ones.
    reach = {}
    for kind, cell, count in plan["kinds"]:
        sites = free[kind]
        if not sites or not points:
            continue
        distance, register = max((min(abs(x - sx) + abs(y - sy) for sx, sy in sites), name) for x, y, name in points)
        reach[kind] = (distance / units, register)

    # Used spares with their pins and the registers that their outputs reach
    used_rows = []
    for cluster, inst, kind, output in sorted(used, key=lambda row: (row[0], row[1].getName())):
        pins = " ".join(f"{iterm.getMTerm().getName()}={net_name(iterm.getNet())}" for iterm in inst.getITerms()
                        if iterm.isInputSignal() or iterm.isOutputSignal())
        x, y = centre(inst.getBBox())
        reached = []
        if output is not None and output.getNet() is not None:
            reached = sorted((abs(x - rx) + abs(y - ry)) / units
                             for rx, ry in (centre(register.getBBox()) for register in
                                            registers_reached(output.getNet(), output)))
        if not reached:
            span = "-"
        elif len(reached) == 1:
            span = f"{reached[0]:.1f}"
        else:
            span = f"{reached[0]:.1f} to {reached[-1]:.1f}"
        used_rows.append([cluster, inst.getName(), inst.getMaster().getName(), pins, len(reached), span])

    # Report
    print(f"plan {os.path.relpath(args.plan)}: prefix {prefix}, pitch {plan['pitch']:.1f} um, "
          f"at least {plan['min_clusters']} full clusters, every register within {plan['max_distance']:.1f} um of one")
    width = max(len(cell) for cell in cells.values())
    print(f"{'kind':<7} {'cell':<{width}} {'per cluster':>11} {'found':>6} {'used':>5} {'free':>5} "
          f"{'reach (um)':>10}  farthest register")
    for kind, cell, count in plan["kinds"]:
        taken = sum(1 for row in used if row[2] == kind)
        distance, register = reach.get(kind, (None, "-"))
        shown = f"{distance:.1f}" if distance is not None else "-"
        print(f"{kind:<7} {cell:<{width}} {count:>11} {found[kind]:>6} {taken:>5} {len(free[kind]):>5} "
              f"{shown:>10}  {register}")
    total = sum(found.values())
    print(f"clusters {len(clusters)}, full {len(full)}")
    for line in incomplete[:SHOWN]:
        print(f"incomplete cluster {line}")
    if len(incomplete) > SHOWN:
        print(f"incomplete clusters: {len(incomplete) - SHOWN} more")
    print(f"spare cells {total} of {standard_cells} standard cells ({100 * total / standard_cells:.2f}%), "
          f"taps, fillers and decaps not counted")
    if distances:
        worst, register, cluster = distances[0]
        ordered = sorted(row[0] for row in distances)
        percentile = ordered[math.ceil(0.99 * len(ordered)) - 1]
        mean = sum(ordered) / len(ordered)
        print(f"registers {len(distances)}: farthest {register} at {worst:.1f} um from full cluster {cluster}, "
              f"mean {mean:.1f} um, 99th percentile {percentile:.1f} um")
    print("free reach: the farthest register from the nearest free cell of each kind, reported and not judged")

    header = ["Cluster", "Instance", "Cell", "Pins", "Registers", "Distance (um)"]
    if used_rows:
        print(f"used spares {len(used_rows)}, distance is Manhattan from the spare's centre to each register "
              f"that its output reaches through at most {CONE_DEPTH} cells, itself included")
        widths = [max(len(str(row[column])) for row in [header] + used_rows) for column in range(len(header))]
        for row in [header] + used_rows:
            print("  ".join(f"{str(value):<{widths[column]}}" for column, value in enumerate(row)).rstrip())
    else:
        print("used spares: none")

    if args.table:
        try:
            write_list_table(args.table, ["Cluster", "x (um)", "y (um)", "Cells", "Used"], table)
            print(f"cluster table: {args.table} ({len(table)} clusters)")
        except OSError as error:
            faults["table"].append(f"table not written: {error}")
    if args.used_table:
        try:
            write_list_table(args.used_table, header, used_rows)
            print(f"used spare table: {args.used_table} ({len(used_rows)} spares)")
        except OSError as error:
            faults["table"].append(f"table not written: {error}")

    if faults:
        for group in faults.values():
            for line in group[:SHOWN]:
                print(line)
            if len(group) > SHOWN:
                print(f"{group[0].split(':')[0]}: {len(group) - SHOWN} more")
        summary = {
            "name": ("spare", "spares", "with an unparsed name"),
            "cell": ("spare", "spares", "of the wrong cell"),
            "placement": ("spare", "spares", "not placed in the core"),
            "tie": ("unused spare input", "unused spare inputs", "not on a tie-low of the cluster"),
            "output": ("tie output", "tie outputs", "on a cell that is no spare"),
            "clock": ("spare clock pin", "spare clock pins", "off the clock"),
            "floating": ("used spare input", "used spare inputs", "floating"),
            "half": ("spare", "spares", "half-made"),
            "contention": ("spare output", "spare outputs", "sharing a net with another driver"),
            "count": ("count", "counts", "under the plan"),
            "register": ("register", "registers", "not placed"),
            "distance": ("register", "registers", f"beyond {plan['max_distance']:.1f} um of a full cluster"),
            "table": ("table", "tables", "not written"),
        }
        fail(", ".join(f"{len(group)} {summary[key][len(group) > 1]} {summary[key][2]}"
                       for key, group in faults.items()))
    worst = distances[0]
    farthest_free = max((distance for distance, register in reach.values()), default=0.0)
    print(f"PASS spares: {len(full)} full clusters (at least {plan['min_clusters']}), every register within "
          f"{worst[0]:.1f} um of one (limit {plan['max_distance']:.1f} um), {len(used_rows)} spares used, free cells "
          f"of every kind within {farthest_free:.1f} um of every register")


main()

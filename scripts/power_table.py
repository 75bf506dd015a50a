"""Standard-cell power of a sign-off run by class, from its per-instance power table.

Run as: python3 scripts/power_table.py SIGNOFF_OUT --db FINAL.odb [--clock-pins CLOCK_PINS.tsv]
            [--rst TABLE.rst] [--csv TABLE.csv]
"""

import argparse
import csv
import io
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict, deque

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE = re.compile(r"^TIE")
SYNTHESIZED = re.compile(r"^_\d+_$")

# Names that the flow's repair and buffering commands give their cells
REPAIR = re.compile(r"^(place|rebuffer|wire|split|max_length|load_slew|clone)\d")
PORT_BUFFER = re.compile(r"^(input|output)\d")
HOLD = re.compile(r"^hold\d")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkdelay|delaybuf|macro_clkbuf|macro_tapbuf)")

UNIT_ORDER = ("u_decoder", "u_blender", "u_prefetcher", "u_pixel_pipe", "u_reset_sync", "top", "unassigned")
UNIT_LABELS = {"top": "top level (port registers)", "unassigned": "no register or named net in reach"}

CLASSES = [
    ("clock", "Clock tree buffers and clock gates"),
    ("register_clock", "Register clock pins"),
    ("register_data", "Registers, data pins, output and leakage (same cells)"),
    ("register", "Registers, all power"),
    ("hold", "Hold buffers"),
    ("repair", "Repair and design-rule buffers"),
    ("port", "Port buffers"),
    ("datapath", "Datapath logic"),
    ("scan", "Scan-enable tree"),
    ("spare", "Spare cells"),
    ("tie", "Tie cells"),
    ("physical", "Taps, fillers and decaps"),
]


def fail(message):
    print(f"FAIL power table: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def unit_of_name(name):
    """The unit instance and, where it has one, the sub-unit instance below it."""
    parts = plain(name).split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if len(parts) > 2 and parts[1].startswith("u_") and not parts[1].endswith("_gate"):
        return ".".join(parts[:2])
    return parts[0]


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            fail(f"{path}: header is {header}, expected {list(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            if not line.endswith("\n"):
                fail(f"{path} line {number} has no line end, so the file is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-18):
                fail(f"{path} line {number}: the three parts do not add up to the total")
            if fields[0] in rows:
                fail(f"{path} line {number} repeats instance {fields[0]}")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_clock_pins(path):
    """Per register: its internal power with every pin active, and with only the clock pin active."""
    shares = {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        if next(reader, None) != ["instance", "internal_w", "clock_internal_w"]:
            fail(f"{path} has an unexpected header")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 3:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                internal, clock_internal = float(fields[1]), float(fields[2])
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number")
            shares[plain(fields[0])] = clock_internal / internal if internal > 0 else 1.0
    if not shares:
        fail(f"{path} holds no register")
    return shares


def read_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    cells = {}
    drivers = {}
    sinks = defaultdict(list)
    for inst in block.getInsts():
        name = plain(inst.getName())
        inputs, outputs = [], []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            net_name = plain(net.getName())
            if iterm.isOutputSignal():
                outputs.append(net_name)
                drivers[net_name] = name
            else:
                inputs.append(net_name)
                sinks[net_name].append(name)
        cells[name] = (inst.getMaster().getName(), inputs, outputs)
    clock_port = block.findBTerm("clk")
    if clock_port is None or clock_port.getNet() is None:
        fail(f"{path} has no clk port net")
    return cells, drivers, sinks, plain(clock_port.getNet().getName())


def clock_network(cells, sinks, clock_net):
    """Every cell reached from the clk port before a register, a macro or a clock gate's output ends."""
    tree = set()
    queue = deque([clock_net])
    seen = {clock_net}
    while queue:
        net = queue.popleft()
        for name in sinks.get(net, ()):
            master, _, outputs = cells[name]
            if SEQUENTIAL.match(master) or MACRO.match(master):
                continue
            tree.add(name)
            for output in outputs:
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return tree


def classify(name, master, clock_tree, clock_pins):
    if PHYSICAL_ONLY.match(master):
        return "physical"
    if name.startswith("spare_"):
        return "spare"
    if name in clock_tree or CLOCK_GATE.match(master):
        return "clock"
    if SEQUENTIAL.match(master):
        return "register_clock" if clock_pins is not None else "register"
    if TIE.match(master):
        return "tie"
    if name.startswith("scan_enable_"):
        return "scan"
    if HOLD.match(name):
        return "hold"
    if PORT_BUFFER.match(name):
        return "port"
    if REPAIR.match(name):
        return "repair"
    return "datapath"


def assign_units(cells, drivers, sinks, classes):
    """Each datapath cell takes the unit of the nearest register or named net in its fan-out, or
    failing that in its fan-in. Buffers of the other classes are walked through, not labelled."""
    unit = {}
    for name, (master, _, outputs) in cells.items():
        if classes.get(name) in ("register", "register_clock"):
            unit[name] = unit_of_name(name) or "top"
            continue
        for output in outputs:
            found = unit_of_name(output)
            if found:
                unit[name] = found
                break

    walkable = {name for name, kind in classes.items() if kind in ("datapath", "hold", "repair", "port")}

    # Backward from the labelled cells: a driver joins the unit of the cells it feeds
    queue = deque(unit)
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            driver = drivers.get(net)
            if driver in walkable and driver not in unit:
                unit[driver] = unit[name]
                queue.append(driver)

    # Forward for what drives no register, for example logic into an output port
    queue = deque(unit)
    while queue:
        name = queue.popleft()
        for net in cells[name][2]:
            for sink in sinks.get(net, ()):
                if sink in walkable and sink not in unit:
                    unit[sink] = unit[name]
                    queue.append(sink)
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("--db", required=True)
    parser.add_argument("--clock-pins")
    parser.add_argument("--rst")
    parser.add_argument("--csv")
    args = parser.parse_args()

    for path in (args.db, args.clock_pins):
        if path and not os.path.isfile(path):
            fail(f"{path} does not exist")

    # The database needs OpenROAD's Python, so the script runs itself again inside it
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", __file__] + sys.argv[1:])

    figures = read_figures(args.signoff_out)
    rows = read_instances(args.signoff_out)
    clock_pins = read_clock_pins(args.clock_pins) if args.clock_pins else None
    cells, drivers, sinks, clock_net = read_database(args.db)

    missing = [name for name in rows if name not in cells]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in {args.db}, for example {missing[0]}")
    unpowered = [name for name in cells if name not in rows]
    if unpowered:
        fail(f"{len(unpowered)} instances of {args.db} have no power row, for example {unpowered[0]}")

    clock_tree = clock_network(cells, sinks, clock_net)
    classes = {}
    for name, (master, _, _) in cells.items():
        if not MACRO.match(master):
            classes[name] = classify(name, master, clock_tree, clock_pins)

    # The clock tree is found by connection, so a clock-named cell outside it is a surprise
    stray = sorted(name for name, kind in classes.items() if kind != "clock" and CLOCK_NAME.match(name))
    if stray:
        fail(f"{len(stray)} clock-named cells are not on the clock network, for example {stray[0]}")

    units = assign_units(cells, drivers, sinks, classes)

    # Sums by row
    sums = defaultdict(lambda: [0, [], [], [], []])

    def add(key, values, count=1):
        entry = sums[key]
        entry[0] += count
        for index, value in enumerate(values):
            entry[index + 1].append(value)

    macro_rows = []
    for name, (master, internal, switching, leakage, total) in rows.items():
        if MACRO.match(master):
            macro_rows.append((internal, switching, leakage, total))
            continue
        kind = classes[name]
        if kind == "register_clock":
            if name not in clock_pins:
                fail(f"register {name} is not in {args.clock_pins}")
            clock_part = internal * clock_pins[name]
            add(("register_clock", ""), (clock_part, 0.0, 0.0, clock_part))
            rest = internal - clock_part
            add(("register_data", ""), (rest, switching, leakage, total - clock_part), count=0)
        elif kind == "datapath":
            add(("datapath", units.get(name, "unassigned")), (internal, switching, leakage, total))
        else:
            add((kind, ""), (internal, switching, leakage, total))

    # Totals against sign-off's own figures
    standard_cells = figures["power_mw"] - figures["macro_power_mw"]
    table_total = math.fsum(math.fsum(entry[4]) for entry in sums.values()) * 1e3
    macro_total = math.fsum(row[3] for row in macro_rows) * 1e3
    cell_count = sum(entry[0] for entry in sums.values())
    standard_rows = sum(1 for name in rows if not MACRO.match(rows[name][0]))
    problems = []
    if not math.isclose(table_total, standard_cells, rel_tol=1e-9):
        problems.append(f"classes add up to {table_total:.6f} mW, sign-off's standard-cell power is {standard_cells:.6f} mW")
    # Sign-off adds each macro's configured estimate (macro_mw) to the macro power on top of its
    # Liberty power, so the macro figure may only exceed the rows
    macro_addition = figures["macro_power_mw"] - macro_total
    if macro_addition < -1e-6:
        problems.append(f"SRAM rows add up to {macro_total:.6f} mW, more than sign-off's macro power "
                        f"{figures['macro_power_mw']:.6f} mW")
    if cell_count != standard_rows:
        problems.append(f"classes hold {cell_count} cells, the power table {standard_rows}")
    for key in ("internal", "switching", "leakage"):
        index = ("internal", "switching", "leakage").index(key) + 1
        part = (math.fsum(math.fsum(entry[index]) for entry in sums.values())
                + math.fsum(row[index - 1] for row in macro_rows)) * 1e3
        if not math.isclose(part, figures[f"{key}_power_mw"], rel_tol=1e-6):
            problems.append(f"{key} power adds up to {part:.6f} mW, sign-off reports {figures[key + '_power_mw']:.6f} mW")

    # Table
    lines = []
    order = [key for key, _ in CLASSES]
    labels = dict(CLASSES)
    def unit_rank(unit):
        head = unit.split(".")[0]
        return (UNIT_ORDER.index(head) if head in UNIT_ORDER else len(UNIT_ORDER), unit)

    keys = sorted(sums, key=lambda key: (order.index(key[0]), unit_rank(key[1])))
    for key in keys:
        count, internal, switching, leakage, total = sums[key]
        label = labels[key[0]]
        if key[0] == "datapath":
            label = f"Datapath, {UNIT_LABELS.get(key[1], key[1])}"
        values = [math.fsum(part) * 1e3 for part in (internal, switching, leakage, total)]
        lines.append((label, count, *values, 100 * values[3] / standard_cells))
    totals = [math.fsum(line[index] for line in lines) for index in (2, 3, 4, 5)]
    lines.append(("Standard cells", cell_count, *totals, 100 * totals[3] / standard_cells))
    macro_values = [math.fsum(row[index] for row in macro_rows) * 1e3 for index in range(4)]
    lines.append(("SRAM macros, Liberty power (not in the standard-cell total)", len(macro_rows), *macro_values, None))
    lines.append(("SRAM macros, sign-off's added estimate", 0, 0.0, 0.0, 0.0, macro_addition, None))

    rst = io.StringIO()
    rst.write(".. list-table:: Standard-cell power on the workload at TT, by class (mW)\n")
    rst.write("   :header-rows: 1\n\n")
    header = ("Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share")
    rst.write("   * - " + "\n     - ".join(header) + "\n")
    for label, count, internal, switching, leakage, total, share in lines:
        shown = "" if share is None else f"{share:.1f}%"
        cells_shown = "" if count == 0 else str(count)
        fields = [label, cells_shown, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}", shown]
        rst.write("   * - " + "\n     - ".join(fields) + "\n")

    table = io.StringIO()
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"])
    for label, count, internal, switching, leakage, total, share in lines:
        writer.writerow([label, count, f"{internal:.6f}", f"{switching:.6f}", f"{leakage:.6f}", f"{total:.6f}",
                         "" if share is None else f"{share:.3f}"])

    print(rst.getvalue())
    print(table.getvalue())
    if problems:
        for problem in problems:
            print(f"FAIL power table: {problem}")
        sys.exit(1)

    for path, text in ((args.rst, rst.getvalue()), (args.csv, table.getvalue())):
        if path:
            with open(path, "w") as output:
                output.write(text)
    print(f"PASS power table: {len(lines) - 2} rows add up to sign-off's standard-cell power "
          f"({standard_cells:.4f} mW, difference {table_total - standard_cells:+.2e} mW)")


main()

"""Decap and filler cells in a database, with their decoupling capacitance and leakage at TT.

Run as: python3 scripts/decap_report.py DATABASE.odb [--table flow/ebro_dwb/decap_cells.csv]

Capacitance and leakage per cell come from the table that scripts/decap_table.py writes.
"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

DEFAULT_TABLE = Path(__file__).resolve().parent.parent / "flow" / "ebro_dwb" / "decap_cells.csv"
DECAP = re.compile(r"^DECAPx")
FILLER = re.compile(r"^FILLER")
COLUMNS = ("cell", "width_um", "cap_fF", "leakage_nW")


def fail(message):
    print(f"FAIL decap report: {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"no decap table {path}")
    with open(path, newline="") as stream:
        rows = [line for line in stream if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(rows)
    missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{path} has no column {missing[0]}")
    table = {}
    for row in reader:
        try:
            table[row["cell"]] = {key: float(row[key]) for key in COLUMNS[1:]}
        except (TypeError, ValueError):
            fail(f"unreadable row in {path}: {row}")
    if not table:
        fail(f"{path} lists no cell")
    return table


def load(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db, db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="a database (.odb)")
    parser.add_argument("--table", default=str(DEFAULT_TABLE), help="cell table from scripts/decap_table.py")
    args = parser.parse_args()
    if not Path(args.database).is_file():
        fail(f"{args.database} does not exist")
    table = read_table(Path(args.table))

    # The database needs OpenROAD's Python, so the script runs itself again inside it
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-threads", "4", "-no_init", "-exit", "-python", __file__]
                  + sys.argv[1:])

    db, block = load(args.database)
    microns = db.getTech().getDbUnitsPerMicron()

    counts = defaultdict(int)
    widths = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if DECAP.match(name) or FILLER.match(name):
            counts[name] += 1
            widths[name] = master.getWidth() / microns

    unknown = sorted(name for name in counts if DECAP.match(name) and name not in table)
    if unknown:
        fail(f"decap master {unknown[0]} ({counts[unknown[0]]} instances) is not in {args.table}")
    for name in counts:
        if name in table and abs(table[name]["width_um"] - widths[name]) > 1e-3:
            fail(f"{name} is {widths[name]:.3f} um wide in the database and {table[name]['width_um']:.3f} um "
                 f"in {args.table}")

    print(f"{'master':<24} {'count':>8} {'width_um':>10} {'cap_pF':>9} {'leakage_uW':>11}")
    totals = defaultdict(float)
    for name in sorted(counts, key=lambda master: (not DECAP.match(master), master)):
        count = counts[name]
        width = count * widths[name]

        # Fillers hold no devices, so one missing from the table counts as zero
        cell = table.get(name, {"cap_fF": 0.0, "leakage_nW": 0.0})
        capacitance = count * cell["cap_fF"] * 1e-3
        leakage = count * cell["leakage_nW"] * 1e-3
        print(f"{name:<24} {count:>8} {width:>10.3f} {capacitance:>9.4f} {leakage:>11.6f}")
        kind = "decap" if DECAP.match(name) else "filler"
        totals[f"{kind} count"] += count
        totals[f"{kind} width"] += width
        totals["capacitance"] += capacitance
        totals["leakage"] += leakage

    if not counts:
        print("no decap or filler instance in the database")
    print(f"{'decap total':<24} {int(totals['decap count']):>8} {totals['decap width']:>10.3f} "
          f"{totals['capacitance']:>9.4f} {totals['leakage']:>11.6f}")
    print(f"{'filler total':<24} {int(totals['filler count']):>8} {totals['filler width']:>10.3f}")
    print(f"decoupling capacitance {totals['capacitance']:.4f} pF, decap leakage {totals['leakage']:.6f} uW "
          f"at TT ({Path(args.table).name})")


main()

"""Where in the clock tree the routed arrivals leave the tree stage's estimate.

Run as: python3 scripts/clock_branches.py ESTIMATED.csv ROUTED.csv NETS.csv ROUTED.spef

ESTIMATED.csv and ROUTED.csv are the register tables of flow/lib/clock_compare.tcl (make
clock-compare), NETS.csv the table of flow/lib/clock_nets.tcl on the routed database. For
each half of the tree it prints the spread of routed minus estimated arrival at the
registers, and what is left of it within groups of registers that share a net k levels
above their leaf: a spread that stays small up to level k and grows above it comes from the
nets above level k. It then lists the tree nets that feed at least a twentieth of a half's
registers, with the mean difference below each, and the net's extracted wire capacitance
against its Steiner length. A least-squares fit of every clock net's extracted wire
capacitance to its Steiner length and pin count comes first.
"""

import collections
import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fit_clock_rc import read_spef  # noqa: E402

LEVELS = 7


def fail(message):
    print(f"FAIL clock_branches: {message}")
    sys.exit(1)


def read_rows(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(line for line in handle if not line.startswith("#")))
    except (OSError, csv.Error) as error:
        fail(f"cannot read {path}: {error}")


def arrivals(path):
    table = {}
    for row in read_rows(path):
        if row.get("kind") == "register":
            try:
                table[row["name"]] = (row["half"], float(row["arrival_ps"]))
            except (KeyError, ValueError):
                fail(f"{path}: unparsed register row {row}")
    if not table:
        fail(f"{path} has no register rows")
    return table


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            fail("singular fit")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def spread_within(groups):
    count = sum(len(values) for values in groups.values())
    square = sum(sum((value - statistics.fmean(values)) ** 2 for value in values) for values in groups.values())
    return (square / count) ** 0.5


def main():
    if len(sys.argv) != 5:
        fail("usage: clock_branches.py ESTIMATED.csv ROUTED.csv NETS.csv ROUTED.spef")
    estimated = arrivals(sys.argv[1])
    routed = arrivals(sys.argv[2])
    parent, info, leaf = {}, {}, {}
    for row in read_rows(sys.argv[3]):
        if row.get("kind") == "net":
            parent[row["name"]] = row["parent"]
            try:
                info[row["name"]] = (int(row["pins"]), float(row["steiner_um"]), row["driver"], row["master"],
                                     float(row["x_um"]), float(row["y_um"]))
            except (KeyError, ValueError):
                fail(f"{sys.argv[3]}: unparsed net row {row}")
        elif row.get("kind") == "register":
            leaf[row["name"]] = row["parent"]
        else:
            fail(f"{sys.argv[3]}: unknown row {row}")
    if not info or not leaf:
        fail(f"{sys.argv[3]} has no nets or no registers")
    spef = read_spef(sys.argv[4], {name.replace("\\", "") for name in info})

    # Extracted wire capacitance against Steiner length and pin count, least squares
    rows = []
    for name, (pins, length, *_rest) in info.items():
        key = name.replace("\\", "")
        if key in spef and pins > 0:
            rows.append((length, float(pins), 1.0, spef[key][0]))
    if len(rows) < 3:
        fail("too few clock nets with extracted parasitics for the fit")
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(3)] for i in range(3)]
    target = [sum(row[i] * row[3] for row in rows) for i in range(3)]
    per_um, per_pin, offset = solve(normal, target)
    print(f"clock nets: {len(rows)}, extracted wire capacitance = {per_um:.4f} fF/um x Steiner length "
          f"+ {per_pin:.4f} fF x pins + {offset:.3f} fF")

    for half in ("free", "gated"):
        names = [name for name, (kind, _) in estimated.items() if kind == half]
        if not names:
            fail(f"no {half} registers in {sys.argv[1]}")
        paths, differences = {}, {}
        for name in names:
            if name not in routed:
                fail(f"register {name} is not in {sys.argv[2]}")
            if name not in leaf:
                fail(f"register {name} has no leaf net in {sys.argv[3]}")
            path, net = [], leaf[name]
            while net:
                if net not in parent:
                    fail(f"net {net} above {name} is not in {sys.argv[3]}")
                path.append(net)
                net = parent[net]
            paths[name] = path
            differences[name] = routed[name][1] - estimated[name][1]
        values = list(differences.values())
        print(f"{half} half: {len(values)} registers, routed - estimated mean {statistics.fmean(values):.1f} ps, "
              f"sd {statistics.pstdev(values):.1f} ps")
        for level in range(LEVELS):
            groups = collections.defaultdict(list)
            for name in names:
                path = paths[name]
                groups[path[min(level, len(path) - 1)]].append(differences[name])
            print(f"  sharing a net {level} levels above the leaf: {len(groups)} groups, "
                  f"sd within them {spread_within(groups):.1f} ps")
        below = collections.defaultdict(list)
        depth = {}
        for name in names:
            for height, net in enumerate(reversed(paths[name])):
                below[net].append(differences[name])
                depth[net] = height
        print(f"  nets feeding {len(names) // 20} or more {half} registers, from the root down:")
        print("    net  registers  mean_ps  sd_ps  pins  steiner_um  extracted_fF  fF_per_um  driver  x_um  y_um")
        for net in sorted(below, key=lambda net: (depth[net], -len(below[net]))):
            values = below[net]
            if len(values) < len(names) // 20:
                continue
            pins, length, driver, master, x, y = info[net]
            key = net.replace("\\", "")
            if key not in spef:
                fail(f"net {net} is not in {sys.argv[4]}")
            capacitance = spef[key][0]
            per_um = capacitance / length if length > 0 else float("nan")
            print(f"    {net}  {len(values)}  {statistics.fmean(values):.1f}  {statistics.pstdev(values):.1f}  "
                  f"{pins}  {length:.1f}  {capacitance:.2f}  {per_um:.3f}  {master}  {x:.1f}  {y:.1f}")


if __name__ == "__main__":
    main()

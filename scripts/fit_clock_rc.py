"""Clock wire resistance and capacitance per um of estimated length, from an extracted tree.

Run as: python3 scripts/fit_clock_rc.py NETS.csv ROUTED.spef

NETS.csv comes from flow/lib/clock_nets.tcl on the routed database, so that both files
describe the same nets. A net's extracted wire capacitance (the SPEF total) and the
sum of its resistors are divided by its Steiner length, which is the length that the tree
stage's estimate uses. Nets routed at more than twice their Steiner length are left out of
the fit and listed, since a detour is a routing fault rather than a property of the wire.
"""

import csv
import re
import sys

DETOUR = 2.0


def fail(message):
    print(f"FAIL fit_clock_rc: {message}")
    sys.exit(1)


def read_spef(path, wanted):
    names = {}
    nets = {}
    unit = {"C": None, "R": None}
    scale = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                unit["C"] = float(fields[1]) * scale[fields[2].upper()]
            elif fields[0] == "*R_UNIT":
                unit["R"] = float(fields[1]) * scale[fields[2].upper()]
            elif fields[0].startswith("*") and fields[0][1:].isdigit() and section is None and current is None:
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    nets[current] = [float(fields[2]), 0.0]
                section = "net"
            elif fields[0] in ("*CONN", "*CAP"):
                section = fields[0]
            elif fields[0] == "*RES":
                section = "*RES"
            elif fields[0] == "*END":
                current = None
                section = "done"
            elif section == "*RES" and current and len(fields) >= 4:
                nets[current][1] += float(fields[3])
    if unit["C"] is None or unit["R"] is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT")
    return {name: (c * unit["C"], r * unit["R"]) for name, (c, r) in nets.items()}


def main():
    if len(sys.argv) != 3:
        fail("usage: fit_clock_rc.py NETS.csv ROUTED.spef")
    try:
        with open(sys.argv[1]) as handle:
            rows = csv.DictReader(line for line in handle if not line.startswith("#"))
            lengths = {row["name"].replace("\\", ""): float(row["steiner_um"]) for row in rows
                       if row["kind"] == "net" and row["master"] != "port"}
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    if not lengths:
        fail(f"{sys.argv[1]} lists no nets")
    extracted = read_spef(sys.argv[2], set(lengths))
    missing = [name for name in lengths if name not in extracted and lengths[name] > 0]
    if missing:
        fail(f"{len(missing)} clock nets have no parasitics, such as {missing[0]}")

    estimated_cap = 0.17159  # M5, the tree stage's layer before the fit, fF/um
    kept_length = kept_cap = kept_res = 0.0
    detours = []
    for name, length in sorted(lengths.items()):
        if length <= 0:
            continue
        cap, res = extracted[name]
        if cap / length > DETOUR * estimated_cap:
            detours.append((name, length, cap))
            continue
        kept_length += length
        kept_cap += cap
        kept_res += res
    if kept_length == 0:
        fail("no clock net left to fit")
    print(f"clock nets fitted: {len(lengths) - len(detours)}, {kept_length:.0f} um of Steiner length")
    print(f"capacitance {kept_cap / kept_length:.5f} fF/um, resistance {kept_res / kept_length:.5f} kohm/um")
    print(f"nets left out as detours (over {DETOUR:.0f}x the M5 estimate): {len(detours)}")
    for name, length, cap in detours:
        print(f"  {name}: {length:.1f} um estimated, {cap:.2f} fF extracted, {cap / (estimated_cap * length):.2f}x")


if __name__ == "__main__":
    main()

"""Routed minus estimated clock arrival at the registers, by half of the tree.

Run as: python3 scripts/clock_compare.py ESTIMATED.csv ROUTED.csv

Both tables come from flow/lib/clock_compare.tcl: the estimate from the tree stage's
database, the routed one from the routed database with its extracted parasitics. The delay
cells are counted from the estimated table, which is the tree that detailed routing gets.
"""

import csv
import statistics
import sys


def fail(message):
    print(f"FAIL clock_compare: {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    registers = {}
    delays = []
    for row in csv.DictReader(lines):
        try:
            if row["kind"] == "register":
                registers[row["name"]] = (row["half"], float(row["arrival_ps"]))
            elif row["kind"] == "delay":
                delays.append((row["name"], row["half"], float(row["delay_ps"])))
            else:
                fail(f"{path}: unknown row kind {row['kind']!r}")
        except (KeyError, ValueError) as error:
            fail(f"{path}: unreadable row {row}: {error}")
    if not registers:
        fail(f"{path} has no registers")
    return registers, delays


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_compare.py ESTIMATED.csv ROUTED.csv")
    estimated, delays = read_table(sys.argv[1])
    routed, _ = read_table(sys.argv[2])

    missing = sorted(set(estimated) ^ set(routed))
    if missing:
        fail(f"{len(missing)} registers are in one table only, such as {missing[0]}")

    print("half    registers  estimated mean  routed mean  routed - estimated: mean    sd   min    max")
    for half in ("free", "gated", "all"):
        names = [name for name, (side, _) in estimated.items() if half in ("all", side)]
        if not names:
            fail(f"no registers on the {half} half")
        before = [estimated[name][1] for name in names]
        after = [routed[name][1] for name in names]
        difference = [a - b for a, b in zip(after, before)]
        print(f"{half:7} {len(names):9}  {statistics.mean(before):14.1f}  {statistics.mean(after):11.1f}"
              f"  {statistics.mean(difference):24.1f} {statistics.pstdev(difference):5.1f}"
              f" {min(difference):5.1f} {max(difference):6.1f}")

    total = sum(delay for _, _, delay in delays)
    print(f"delay cells on the tree: {len(delays)}, {total:.1f} ps in all at SS")
    for half in ("free", "gated"):
        share = [delay for _, side, delay in delays if side == half]
        print(f"  {half}: {len(share)}, {sum(share):.1f} ps")


if __name__ == "__main__":
    main()

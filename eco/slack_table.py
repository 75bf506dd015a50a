"""Slack of the changed registers before and after the ECO, from the tables of eco/slack.tcl.

Run as: python3 eco/slack_table.py ECO_BUILD_DIR
"""

import csv
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def read(path):
    if not path.is_file():
        print(f"FAIL slack table: {path} is missing")
        sys.exit(1)
    with open(path) as handle:
        return {row["register"]: row for row in csv.DictReader(handle)}


def main():
    folder = Path(sys.argv[1])
    tables = {(release, corner): read(folder / f"slack_{release}_{corner}.csv")
              for release in ("base", "eco") for corner in CORNERS}
    registers = list(tables[("eco", "SS")])
    print("register," + ",".join(f"{kind}_{corner}_{release}" for corner in CORNERS
                                 for kind in ("setup", "hold") for release in ("base", "eco")))
    for register in registers:
        values = []
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                for release in ("base", "eco"):
                    values.append(tables[(release, corner)][register][f"{kind}_ps"])
        print(register + "," + ",".join(values))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Points a patched copy's design.json at the copy's own sources and case data."""

import json
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "model", "tests")
CASE_FILES = ("commands.hex", "counts.hex", "expected.hex", "memory.hex")


def moved(path, prefix):
    return f"{prefix}/{path}" if Path(path).parts[0] in COPIED else path


def run_case(plusargs):
    settings = dict(word[1:].split("=", 1) for word in plusargs.split() if "=" in word)
    return settings.get("case", settings.get("test", "workload"))


def main(copy, prefix):
    copy = Path(copy)
    design_path = copy / "design.json"
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    problems = []

    # Sources and data of the copy
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["inc"] = [moved(path, prefix) for path in design["inc"]]
    design["model"] = moved(design["model"], prefix)
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, prefix) for path in bench[key]]

    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if path.startswith(prefix + "/") and not (copy / path[len(prefix) + 1:]).exists():
            problems.append(f"{path} is missing from the copy")

    # The bench reads tests/cases unless told otherwise, and runs from the project's root
    for case in sorted({run_case(plusargs) for plusargs in bench["plusargs"]}):
        for name in CASE_FILES:
            if not (copy / "tests" / "cases" / case / name).is_file():
                problems.append(f"case {case} has no {name} in the copy")
    bench["plusargs"] = [f"{plusargs} +cases={prefix}/tests/cases" for plusargs in bench["plusargs"]]

    if problems:
        for problem in problems:
            print(f"copy_design: {problem}", file=sys.stderr)
        return 1
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy_design: {len(design['files'])} RTL files, {len(bench['plusargs'])} bench runs under {prefix}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: copy_design.py COPY_FOLDER PREFIX")
    sys.exit(main(sys.argv[1], sys.argv[2].rstrip("/")))

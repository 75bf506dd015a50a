"""Functional difference between two synthesized netlists of the same design.

Run as: python3 eco/netlist_diff.py BASE.v PATCHED.v --changes CHANGES.csv --report REPORT.txt
"""

import argparse
import csv
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

LIBERTY_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBERTY_GLOBS = ["asap7sc7p5t_*_LVT_SS_nldm_*.lib*", "asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib"]
FLOP = re.compile(r"^(DFF|SDF)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
WIDTH = 4096
CONE_LIMIT = 40


def fail(message):
    print(f"FAIL netlist_diff: {message}")
    sys.exit(1)


def liberty_dir():
    import os
    flow_home = os.environ.get("FLOW_HOME")
    return Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM" if flow_home else LIBERTY_DIR


# Liberty: each combinational output's function, as a Python expression over its input pins
def read_functions():
    functions = {}
    directions = {}
    files = [path for pattern in LIBERTY_GLOBS for path in sorted(liberty_dir().glob(pattern))]
    if not files:
        fail(f"no Liberty files in {liberty_dir()}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[name] = direction.group(1) if direction else "input"
                if function and pins[name] == "output" and not sequential:
                    functions[(cell, name)] = to_python(function.group(1))
            directions[cell] = pins
    return functions, directions


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|^~()]", expression):
        fail(f"cannot read the Liberty function {function}")
    return compile(expression, function, "eval")


# Gate-level Verilog as Yosys writes it: one instance per statement, named pins
def read_netlist(path, directions):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind

    drivers = {}
    loads = []
    gates = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        name = name.lstrip("\\")
        pin_directions = directions.get(cell)
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            bits = [net_name(bit) for bit in split_concat(expression)]
            connections[pin] = bits
        gates[name] = (cell, connections)
        for pin, bits in connections.items():
            direction = pin_directions.get(pin) if pin_directions else None
            if pin_directions is None:
                # A macro: its Liberty is not read, so pins are told apart by name
                direction = "output" if re.search(r"out", pin) else "input"
            for index, bit in enumerate(bits):
                if bit is None:
                    continue
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                if direction == "output":
                    drivers[bit] = (name, cell, pin_bit)
                else:
                    loads.append((bit, name, cell, pin_bit))

    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[net_name(left)] = net_name(right)
    return ports, drivers, loads, gates, aliases


def split_concat(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def net_name(expression):
    expression = expression.strip()
    if expression == "":
        return None
    if expression.startswith("\\"):
        return expression[1:].strip()
    return re.sub(r"\s+", "", expression)


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


class Evaluator:
    """Bit-parallel random simulation, with every state and input named so that two netlists
    of the same design see the same values"""

    def __init__(self, netlist, functions):
        self.ports, self.drivers, self.loads, self.gates, self.aliases = netlist
        self.functions = functions
        self.values = {}
        self.mask = (1 << WIDTH) - 1

    def leaf(self, name):
        generator = random.Random(name)
        return generator.getrandbits(WIDTH)

    def value(self, net):
        visiting = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            if expanded:
                self.values[current] = self.compute(current)
                visiting.discard(current)
                continue
            if current in visiting:
                fail(f"combinational loop through {current}")
            visiting.add(current)
            stack.append((current, True))
            stack.extend((child, False) for child in self.inputs_missing(current))
        return self.values[net]

    def source(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def inputs_missing(self, net):
        source = self.source(net)
        if source != net:
            return [] if source in self.values or self.constant(source) is not None else [source]
        driver = self.drivers.get(net)
        if driver is None:
            return []
        instance, cell, pin = driver
        if (cell, pin) not in self.functions:
            return []
        connections = self.gates[instance][1]
        outputs = {name for (gate, name) in self.functions if gate == cell}
        return [bits[0] for name, bits in connections.items() if bits and name not in outputs
                and bits[0] not in self.values and self.constant(bits[0]) is None]

    def constant(self, net):
        match = re.fullmatch(r"1'[bh]([01])", net or "")
        if not match:
            return None
        return self.mask if match.group(1) == "1" else 0

    def compute(self, net):
        fixed = self.constant(net)
        if fixed is not None:
            return fixed
        source = self.source(net)
        if source != net:
            return self.constant(source) if self.constant(source) is not None else self.values[source]
        driver = self.drivers.get(net)
        if driver is None:
            if self.ports.get(net) == "input":
                return self.leaf(f"port {net}")
            return self.leaf(f"undriven {net}")
        instance, cell, pin = driver
        if FLOP.match(cell):
            state = self.leaf(f"register {register_name(instance)}")
            return state if pin == "Q" else state ^ self.mask
        if (cell, pin) not in self.functions:
            return self.leaf(f"macro {instance}/{pin}")
        connections = self.gates[instance][1]
        arguments = {}
        outputs = {name for (gate, name) in self.functions if gate == cell}
        for input_pin, bits in connections.items():
            if input_pin in outputs or not bits:
                continue
            bit = bits[0]
            fixed = self.constant(bit)
            arguments[input_pin] = fixed if fixed is not None else self.values[bit]
        return eval(self.functions[(cell, pin)], {}, arguments) & self.mask

    def cone(self, net):
        """Gates and leaves in the fan-in of a net, up to the registers, ports and macros"""
        gates = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = self.source(stack.pop())
            if current in seen or self.constant(current) is not None:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                leaves.add(f"port {current}")
                continue
            instance, cell, pin = driver
            if FLOP.match(cell):
                leaves.add(f"register {register_name(instance)}")
                continue
            if (cell, pin) not in self.functions:
                leaves.add(f"macro {instance}/{pin}")
                continue
            connections = self.gates[instance][1]
            outputs = {name for (gate, name) in self.functions if gate == cell}
            inputs = [bits[0] for name, bits in sorted(connections.items()) if name not in outputs and bits]
            gates.append(f"{cell} {instance} ({', '.join(inputs)}) -> {current}")
            if len(gates) > CONE_LIMIT:
                gates.append("...")
                break
            stack.extend(inputs)
        return gates, sorted(leaves)


def endpoints(evaluator, combinational):
    """Every register's next state, the inputs of clock gates and macros, and the output
    ports, by names that both netlists share"""
    found = {}
    for bit, instance, cell, pin in evaluator.loads:
        if FLOP.match(cell):
            if pin == "D":
                found[f"register {register_name(instance)}"] = bit
        elif cell not in combinational and pin not in ("CLK", "clk"):
            found[f"input {instance}/{pin}"] = bit
    for port, kind in evaluator.ports.items():
        if kind == "output":
            found[f"port {port}"] = port
    return found


def classify(old, new, leaf_values, mask):
    """A change of the form new = old | leaf, old & ~leaf, and so on"""
    forms = []
    for leaf, value in leaf_values.items():
        if new == (old | value) & mask:
            forms.append(f"OR {leaf}")
        elif new == (old | (value ^ mask)) & mask:
            forms.append(f"OR NOT {leaf}")
        elif new == (old & value) & mask:
            forms.append(f"AND {leaf}")
        elif new == (old & (value ^ mask)) & mask:
            forms.append(f"AND NOT {leaf}")
    return forms


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--changes", required=True, help="CSV of the changed registers and their change")
    parser.add_argument("--report", required=True, help="the changed cones, in text")
    args = parser.parse_args()

    functions, directions = read_functions()
    base = Evaluator(read_netlist(args.base, directions), functions)
    patched = Evaluator(read_netlist(args.patched, directions), functions)
    combinational = {cell for cell, pin in functions}
    base_points = endpoints(base, combinational)
    patched_points = endpoints(patched, combinational)
    if len(base_points) < 1000:
        fail(f"only {len(base_points)} endpoints in {args.base}")

    only_base = sorted(set(base_points) - set(patched_points))
    only_patched = sorted(set(patched_points) - set(base_points))
    changed = []
    for point in sorted(set(base_points) & set(patched_points)):
        old = base.value(base_points[point])
        new = patched.value(patched_points[point])
        if old != new:
            changed.append((point, old, new))

    lines = [f"endpoints compared: {len(set(base_points) & set(patched_points))} "
             f"({len(base_points)} in {Path(args.base).name}, {len(patched_points)} in {Path(args.patched).name})",
             f"endpoints in one netlist only: {len(only_base) + len(only_patched)}"]
    lines += [f"  only in the base: {point}" for point in only_base[:20]]
    lines += [f"  only in the patched netlist: {point}" for point in only_patched[:20]]
    lines.append(f"endpoints whose function changed: {len(changed)}")

    rows = []
    for point, old, new in changed:
        gates, leaves = patched.cone(patched_points[point])
        leaf_values = {leaf: patched.leaf(leaf) for leaf in leaves}
        forms = classify(old, new, leaf_values, patched.mask)
        lines.append("")
        lines.append(f"{point}: {len(gates)} gates, support {', '.join(leaves)}")
        lines.append(f"  change: {' or '.join(forms) if forms else 'not a single-leaf OR or AND'}")
        lines += [f"  {gate}" for gate in gates]
        rows.append({"endpoint": point, "change": forms[0] if len(forms) == 1 else "",
                     "support": " ".join(leaf.split(" ", 1)[1] for leaf in leaves), "gates": len(gates)})

    Path(args.report).write_text("\n".join(lines) + "\n")
    with open(args.changes, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["endpoint", "change", "support", "gates"])
        writer.writeheader()
        writer.writerows(rows)
    print("\n".join(lines))

    if only_base or only_patched:
        fail("the netlists do not have the same registers, macro inputs and ports")
    if not changed:
        fail("the netlists have the same function")
    if any(not row["change"] for row in rows):
        fail("a change is not a single-leaf OR or AND of the old next state")
    print(f"PASS netlist_diff: {len(changed)} endpoints changed")


if __name__ == "__main__":
    main()

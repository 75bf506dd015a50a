"""Decoupling capacitance and leakage of the ASAP7 decap cells at the TT corner.

Run as: python3 scripts/decap_table.py [--out flow/ebro_dwb/decap_cells.csv] [--cells BASE...]
                                       [--scratch FOLDER]

The kit ships no Liberty for DECAP*, so each cell's extracted netlist is simulated with
ngspice and the kit's BSIM-CMG models, at the nominal voltage and temperature of the TT
Liberty, with VSS at 0 and VDD at nominal. Capacitance is the small-signal one between VDD
and VSS from an AC analysis at 1 MHz, checked against the charge drawn by a 10 mV supply
step. INVx1 and BUFx4 are run the same way and shown beside their Liberty leakage_power.

A decap's leakage is gate tunnelling in its on devices, whose gates sit at one rail and
channels at the other, so it is taken as the sum of their gate currents (igtot) at the DC
operating point. The DC supply current must agree with it, but is only resolved to about
1 pA, because the model's 1 mOhm contact resistances put kilosiemens terms into the node
equations and the pA result is their rounded sum.
"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "")) / "asap7"
PLATFORM = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
MODELS = PDK / "models" / "ngspice" / "7nm_TT.pm"
OSDI = PDK / "models" / "osdi" / "bsimcmg.osdi"

FLAVOURS = {
    "L": {"netlist": "asap7sc7p5t_28_L.sp", "lef": "asap7sc7p5t_28_L_1x_220121a.lef",
          "liberty": "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"},
    "SL": {"netlist": "asap7sc7p5t_28_SL.sp", "lef": "asap7sc7p5t_28_SL_1x_220121a.lef",
           "liberty": "asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz"},
}
DECAPS = ["DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]
FILLERS = ["FILLER", "FILLERxp5"]
REFERENCES = ["INVx1", "BUFx4"]

AC_FREQUENCY = 1e6
MINIMUM_OHMS = 1e-3
SUPPLY_RESOLUTION = 1e-12
STEP_VOLTS = 0.01
STEP_AGREEMENT = 0.05
LIBERTY_AGREEMENT = 0.10
UNIT_SCALE = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def fail(message):
    print(f"FAIL decap table: {message}")
    sys.exit(1)


def cell_name(base, flavour):
    return f"{base}_ASAP7_75t_{flavour}"


# Liberty header and leakage

def read_liberty(path):
    if not path.is_file():
        fail(f"no Liberty {path.name}")
    with gzip.open(path, "rt") as stream:
        text = stream.read()
    header = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.eE+]+)\s*;", text, re.MULTILINE)
        if not match:
            fail(f"no {key} in {path.name}")
        header[key] = float(match.group(1))
    match = re.search(r'^\s*leakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([munpf]?)W\s*"?\s*;', text, re.MULTILINE)
    if not match:
        fail(f"no readable leakage_power_unit in {path.name}")
    header["unit_text"] = f"{match.group(1)}{match.group(2)}W"
    header["unit_watts"] = float(match.group(1)) * UNIT_SCALE[match.group(2)]
    header["text"] = text
    return header


def liberty_leakage(liberty, cell):
    """Return [(when, value)] of the cell's VDD leakage_power groups, in the Liberty's unit."""
    start = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", liberty["text"], re.MULTILINE)
    if not start:
        fail(f"{cell} is not in the TT Liberty")
    following = re.compile(r"^\s*cell\s*\(", re.MULTILINE).search(liberty["text"], start.end())
    body = liberty["text"][start.end():following.start() if following else None]
    groups = []
    for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.DOTALL):
        value = re.search(r"value\s*:\s*([-\d.eE+]+)", group.group(1))
        when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
        pin = re.search(r"related_pg_pin\s*:\s*(\w+)", group.group(1))
        if not value or not pin:
            fail(f"unreadable leakage_power group in {cell}")
        if pin.group(1) == "VDD":
            groups.append((when.group(1) if when else "", float(value.group(1))))
    return groups


def condition_holds(when, state):
    """True when a product of pins such as (!A * Y) matches state {pin: 0 or 1}."""
    for literal in when.strip("() ").split("*"):
        literal = literal.strip()
        pin = literal.lstrip("!")
        if pin not in state:
            fail(f"when condition {when} names pin {pin}, which was not simulated")
        if state[pin] != (0 if literal.startswith("!") else 1):
            return False
    return True


# Netlist and LEF

def read_subckts(path):
    if not path.is_file():
        fail(f"no netlist {path.name}")
    subckts = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("+") and current is not None and subckts[current]:
            subckts[current][-1] += " " + line[1:]
            continue
        lowered = line.lower()
        if lowered.startswith(".subckt"):
            current = line.split()[1]
            subckts[current] = [line]
        elif current is not None:
            if line.strip() and not line.startswith("*"):
                subckts[current].append(line)
            if lowered.startswith(".ends"):
                current = None
    return subckts


def model_names():
    if not MODELS.is_file():
        fail(f"no model file {MODELS.name}")
    return set(re.findall(r"^\.model\s+(\S+)", MODELS.read_text(), re.MULTILINE | re.IGNORECASE))


def cell_deck(subckts, cell, models):
    """Return the cell's subcircuit and those it calls, ready for ngspice."""
    if cell not in subckts:
        fail(f"{cell} is not in the netlist")
    order = []
    pending = [cell]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        if name not in subckts:
            fail(f"{cell} calls {name}, which is not in the netlist")
        order.append(name)
        for line in subckts[name][1:]:
            if line[:1] in "xX":
                pending.append(line.split("$")[0].split()[-1])

    # The models are Verilog-A (OSDI) modules, which ngspice only binds to N elements,
    # so each M device becomes an N device. BSIM-CMG takes its width from NFIN and has no W.
    # The extraction joins some nodes with 10 uOhm resistors. With them the DC solution of
    # BUFx4_ASAP7_75t_L and DECAPx2_ASAP7_75t_SL does not converge and the supply current
    # of others is off by several pA, so they are raised to the model's own 1 mOhm floor.
    lines = []
    devices = []
    for name in reversed(order):
        for line in subckts[name]:
            fields = line.split()
            if line[:1] in "mM":
                if len(fields) < 6 or fields[5].lower() not in models:
                    fail(f"device in {name} uses a model the TT file lacks: {line}")
                if name != cell:
                    fail(f"{cell} has a device inside {name}, which the gate-current sum does not reach")
                line = "N" + re.sub(r"\s[wW]=\S+", "", line)
                devices.append(f"n.xcell.n{fields[0].lower()}")
            elif line[:1] in "rR":
                try:
                    ohms = float(fields[3])
                except (IndexError, ValueError):
                    fail(f"unreadable resistor in {name}: {line}")
                if ohms < MINIMUM_OHMS:
                    fields[3] = f"{MINIMUM_OHMS:g}"
                    line = " ".join(fields)
            lines.append(line)
    return lines, subckts[cell][0].split()[2:], devices


def read_widths(path):
    if not path.is_file():
        fail(f"no LEF {path.name}")
    widths = {}
    macro = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            macro = fields[1]
        elif fields[:1] == ["SIZE"] and macro:
            widths[macro] = float(fields[1])
            macro = None
    return widths


# Simulation

def simulate(cell, deck, ports, devices, volts, celsius, folder, input_volts=None):
    """Run one cell and return its RESULT values: supply current, and capacitance or output level."""
    nodes = {"VSS": "0", "VDD": "vdd"}
    for port in ports:
        if port.upper() not in nodes and input_volts is None:
            fail(f"{cell} has signal port {port}, but no input level was given")
    instance = " ".join(nodes.get(port.upper(), port.lower()) for port in ports)

    text = [f"* {cell} at {volts:g} V and {celsius:g} C", f".include {MODELS}", *deck, f".temp {celsius:g}",
            ".options abstol=1e-15", f"xcell {instance} {cell}"]
    control = [".control", f"pre_osdi {OSDI}", "op", "let supply_current = -i(vsupply)",
               'echo "RESULT current $&supply_current"']
    if input_volts is None:
        step_end = 5e-9
        text.append(f"vsupply vdd 0 dc {volts} ac 1 pwl(0 {volts} 1n {volts} 2n {volts + STEP_VOLTS})")
        gate_sum = " + ".join(f"abs(@{device}[igtot])" for device in devices)
        control += [f"let gate_current = {gate_sum}", 'echo "RESULT gate $&gate_current"',
                    f"ac lin 1 {AC_FREQUENCY} {AC_FREQUENCY}",
                    f"let cap_ac = -imag(i(vsupply)) / (2 * pi * {AC_FREQUENCY})",
                    'echo "RESULT cap_ac $&cap_ac"',
                    f"tran 10p {step_end} 0 10p",
                    f"meas tran drawn integ i(vsupply) from=0 to={step_end}",
                    'echo "RESULT charge $&drawn"']
    else:
        text.append(f"vsupply vdd 0 dc {volts}")
        text.append(f"vinput a 0 dc {input_volts}")
        control += ["let output_level = v(y)", 'echo "RESULT output $&output_level"']
    text += control + [".endc", ".end"]

    deck_path = folder / f"{cell}_{'cap' if input_volts is None else 'in' + str(input_volts)}.sp"
    deck_path.write_text("\n".join(text) + "\n")
    (folder / ".spiceinit").write_text("set num_threads=1\n")
    environment = dict(os.environ, HOME=str(folder), OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", deck_path.name], cwd=folder, capture_output=True, text=True,
                             timeout=300, env=environment)
    except subprocess.TimeoutExpired:
        fail(f"ngspice timed out on {cell}")
    log = run.stdout + run.stderr
    deck_path.with_suffix(".log").write_text(log)
    log_lines = log.splitlines()
    errors = [number for number, line in enumerate(log_lines) if re.search(r"\berror\b", line, re.IGNORECASE)]
    if run.returncode != 0 or errors:
        detail = " ".join(log_lines[errors[0]:errors[0] + 2]) if errors else log.strip()[-200:]
        fail(f"ngspice failed on {cell} (exit {run.returncode}): {detail}")

    # A transient operating point stops on a time limit, not on convergence, and can leave
    # the pA supply current several times off
    if "Transient op started" in log:
        fail(f"the DC operating point of {cell} did not converge (ngspice fell back to a transient op)")

    results = {}
    for match in re.finditer(r"^RESULT (\w+) (\S+)[ \t]*$", log, re.MULTILINE):
        try:
            results[match.group(1)] = float(match.group(2))
        except ValueError:
            fail(f"unparsed ngspice value for {cell}: {match.group(0)}")
    wanted = ["current"] + (["gate", "cap_ac", "charge"] if input_volts is None else ["output"])
    missing = [key for key in wanted if key not in results]
    if missing:
        fail(f"no {missing[0]} in the ngspice output for {cell}")
    if input_volts is None:
        # meas integ gives the charge into the source's positive node, so the drawn charge is its negative
        results["cap_step"] = (-results["charge"] - results["current"] * step_end) / STEP_VOLTS
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="flow/ebro_dwb/decap_cells.csv")
    parser.add_argument("--cells", nargs="+", default=DECAPS, help="decap base names, as DECAPx4")
    parser.add_argument("--scratch", help="keep the decks and ngspice logs in this folder")
    args = parser.parse_args()

    if shutil.which("ngspice") is None:
        fail("ngspice is not on PATH")
    if not OSDI.is_file():
        fail(f"no BSIM-CMG OSDI library {OSDI.name}")
    models = {name.lower() for name in model_names()}

    # Corner from the TT Liberty
    libraries = {flavour: read_liberty(PLATFORM / "lib" / "NLDM" / files["liberty"])
                 for flavour, files in FLAVOURS.items()}
    corners = {(lib["nom_voltage"], lib["nom_temperature"]) for lib in libraries.values()}
    if len(corners) != 1:
        fail(f"the TT Liberty files disagree on the corner: {sorted(corners)}")
    volts, celsius = corners.pop()
    unit = libraries["L"]["unit_text"]
    print(f"corner: TT models, {volts:g} V, {celsius:g} C (nom_voltage and nom_temperature of the TT Liberty)")
    print(f"Liberty leakage_power_unit: {unit}")

    rows = []
    references = []
    with tempfile.TemporaryDirectory(prefix="decap_table_") as scratch:
        folder = Path(args.scratch or scratch)
        folder.mkdir(parents=True, exist_ok=True)
        for flavour, files in FLAVOURS.items():
            subckts = read_subckts(PDK / "netlist" / files["netlist"])
            widths = read_widths(PLATFORM / "lef" / files["lef"])

            # Decaps
            for base in args.cells:
                cell = cell_name(base, flavour)
                deck, ports, devices = cell_deck(subckts, cell, models)
                if cell not in widths:
                    fail(f"{cell} is not in {files['lef']}")
                result = simulate(cell, deck, ports, devices, volts, celsius, folder)
                if result["gate"] <= 0 or result["cap_ac"] <= 0:
                    fail(f"{cell}: gate current {result['gate']:.3e} A and capacitance "
                         f"{result['cap_ac']:.3e} F, expected both positive")
                spread = abs(result["cap_step"] - result["cap_ac"]) / result["cap_ac"]
                if spread > STEP_AGREEMENT:
                    fail(f"{cell}: AC capacitance {result['cap_ac'] * 1e15:.4f} fF and step capacitance "
                         f"{result['cap_step'] * 1e15:.4f} fF differ by {spread:.1%}")
                if abs(result["gate"] - result["current"]) > SUPPLY_RESOLUTION + 0.05 * result["gate"]:
                    fail(f"{cell}: supply current {result['current'] * 1e12:.3f} pA and gate current "
                         f"{result['gate'] * 1e12:.3f} pA differ by more than 1 pA and 5%")
                rows.append((cell, widths[cell], result["cap_ac"] * 1e15, result["cap_step"] * 1e15,
                             result["gate"] * 1e9, result["current"] * 1e9, result["gate"] * volts * 1e9))

            # Fillers hold no devices, and the netlist has no subcircuit for them
            for base in FILLERS:
                cell = cell_name(base, flavour)
                if cell not in widths:
                    fail(f"{cell} is not in {files['lef']}")
                if cell in subckts:
                    fail(f"{cell} has a subcircuit in {files['netlist']}, so it must be simulated")
                rows.append((cell, widths[cell], 0.0, 0.0, 0.0, 0.0, 0.0))

            # Reference cells against their Liberty
            for base in REFERENCES:
                cell = cell_name(base, flavour)
                deck, ports, devices = cell_deck(subckts, cell, models)
                groups = liberty_leakage(libraries[flavour], cell)
                for level in (0, 1):
                    result = simulate(cell, deck, ports, devices, volts, celsius, folder, input_volts=level * volts)
                    state = {"A": level, "Y": 1 if result["output"] > volts / 2 else 0}
                    matching = [(when, value) for when, value in groups if when and condition_holds(when, state)]
                    if len(matching) != 1:
                        fail(f"{cell} with A={level}: {len(matching)} Liberty leakage_power groups match")
                    simulated = result["current"] * volts / libraries[flavour]["unit_watts"]
                    references.append((cell, level, matching[0][0], simulated, matching[0][1]))

    print()
    print(f"{'cell':<24} {'width_um':>8} {'cap_fF':>8} {'step_fF':>8} {'gate_nA':>9} {'supply_nA':>9} "
          f"{'leakage_nW':>10}")
    for cell, width, cap, step, gate, supply, leakage in rows:
        print(f"{cell:<24} {width:>8.3f} {cap:>8.4f} {step:>8.4f} {gate:>9.6f} {supply:>9.6f} {leakage:>10.6f}")

    print()
    print(f"reference cells, leakage at VDD in the Liberty's unit ({unit})")
    print(f"{'cell':<20} {'A':>2} {'when':<12} {'simulated':>10} {'Liberty':>10} {'ratio':>6}")
    ratios = []
    for cell, level, when, simulated, liberty in references:
        ratios.append(simulated / liberty)
        print(f"{cell:<20} {level:>2} {when:<12} {simulated:>10.2f} {liberty:>10.2f} {ratios[-1]:>6.2f}")
    low, high = min(ratios), max(ratios)
    if max(abs(1 - low), abs(1 - high)) <= LIBERTY_AGREEMENT:
        agreement = f"simulated leakage is {low:.2f} to {high:.2f} of the TT Liberty, within {LIBERTY_AGREEMENT:.0%}"
    else:
        agreement = (f"simulated leakage is {low:.2f} to {high:.2f} of the TT Liberty, "
                     f"so the method does not reproduce the Liberty within {LIBERTY_AGREEMENT:.0%}")
    print(agreement)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# generated by scripts/decap_table.py from the kit netlists {FLAVOURS['L']['netlist']} and "
             f"{FLAVOURS['SL']['netlist']}, TT models, {volts:g} V, {celsius:g} C, cap from AC at 1 MHz, "
             f"leakage from the gate current (current_nA) and checked against the DC supply current (supply_nA)",
             f"# reference INVx1 and BUFx4: {agreement}",
             "cell,width_um,cap_fF,leakage_nW,current_nA,supply_nA"]
    for cell, width, cap, step, gate, supply, leakage in rows:
        lines.append(f"{cell},{width:.3f},{cap:.4f},{leakage:.6f},{gate:.6f},{supply:.6f}")
    out.write_text("\n".join(lines) + "\n")
    print(f"wrote {out} ({len(rows)} cells)")


main()

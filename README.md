# Ebro-DWB

Ebro-DWB is the eyebox-blended distortion and vignetting corrector of an AR display
processor, one instance per eye. For every output pixel it interpolates a distortion mesh,
filters the source frame bilinearly at the corrected position and multiplies the result by a
per-channel gain. The mesh and the gains are blended every frame from the four calibration
zones nearest the measured eye position. It is built as a flat ASAP7 hard macro for
1.125 GHz, with eight SRAM macros, and reads its tables and source tiles over a 256-bit AXI4
read port.

![Routed Ebro-DWB](runs/layout.png)

The picture shows the routed design of run 06. The four tile-cache banks stand on the south
edge behind the read-data pins, the vertex buffers sit in the north-west corner and the
staging buffers in the north-east corner.

## Status

**Not signed off.** RTL freeze is declared at commit `13ac16b`, and the outline is fixed
from its synthesized area (core 244.512 x 152.820 um, die 246.672 x 154.980 um). From here
an RTL change needs a reason from a report, a review finding or a failing test, given in
its commit. Run 06 took the frozen RTL from a clean checkout through `make signoff` to GDS
and one whole `signoff run` in both modes at SS, TT and FF: `SIGNOFF FAIL`, 22 checks
passed, and slack (setup -7.8 ps, hold -28.8 ps), electrical (28 slew pins), routing and
DRC (one M3 corner spacing) fail, and record failed until `runs/signoff.csv` was written by a second run with `--record`. The timing ECO repairs setup and hold on the
routed database, but its reroute stopped with DRT-1231, so `final` reads the routed
database without it. Every open item stands in `signoff/pending` with its figure. The
figures below come from run 06 at commit `e305e30` unless a row names another run; the
records are in `runs/`.

| Target (the specification's) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, 889 ps with OCV | slack >= 0 | -7.8 ps (tile-cache bank read data into P5, 3 endpoints) | 06, sign-off slack | open |
| Hold at SS, TT, FF | slack >= 0 | -19.6, -22.5, -28.8 ps (the AXI reader's skid buffer, 330 endpoints at FF) | 06, sign-off slack | open |
| Shift mode at 100 MHz | slack >= 0 | setup +5.54 ns, hold as func | 06, sign-off | open (hold) |
| Throughput, sustained workload, 300 ns read latency | >= 1.18 pixels/cycle | 1.62 | 06, bench | met |
| Latency, pixel issue to pixel out | <= 22 cycles | 8 to 13 | 06, own check | met |
| Cells | about 50,000 | 73,905 synthesized at `BLEND_MULTIPLIERS` = 5, 81,954 placed | 06 | planned size corrected in the specification |
| Outline | 1.6:1, long edge south | 246.672 x 154.980 um die, core 244.512 x 152.820 um | 06 | met, fixed at RTL freeze |
| Starting utilization | 54% | 54.9% at placement, 56.7% after routing | 06 | met |
| Pins | all on the south edge, in the neighbours' order | all 475 | 06, floorplan check in CI | met |
| Macros | upright only, 2 um halos | all eight upright | 06, sign-off macros | met |
| Signal layers | M1 to M7 | M2 to M7 used, none above | 06, sign-off routing | met |
| SLVT share | <= 25% of cells | 0.3% | 06, own check | met |
| Scan | eight chains within one flop, shift through every chain | six of 1,411 and two of 1,410; 1,026 bits shifted through all eight, all as predicted | 06, own scan shift check | met |
| Static IR drop | <= 3% per rail | 0.85% (5.9 mV) | 06, sign-off | met |
| LVS | clean | passes | 06, sign-off | met |
| DRC and routing | clean | one M3 corner spacing at (107.09, 105.39) um | 06, sign-off | open |
| Port register skew | within 5% or 30 ps of the mean | 28.4 ps | 06, sign-off clocks | met |
| Clock-pin slew at TT | <= 60 ps | 50.1 ps | 06, sign-off clocks | met |
| Slew and capacitance | Liberty's limits | 28 pins over slew at SS, worst 367 ps | 06, sign-off electrical | open |
| Stage balance at SS | every pixel stage 70% to 100% | P5 100.9%, P6 100.2%, the others within | 06, own check | open |
| Register fanout | <= 24 sinks per datapath register | worst 24 | 06, own check | met |
| Netlist against RTL | equal | equiv and rtl pass | 06, sign-off | met |

The testbench passes all eleven runs on the RTL and on the final netlist (gatesim), coverage
is 99.7% of lines and 99.4% of branches, and the mutant bars pass (29 of 30 and 18 of 20
caught). Three mutants survive with no effect that a port can show; `doc/design_review.rst`
gives the reason for each. Power on the workload is 46.2 mW, of which the macros' Liberty
and the specification's estimates give 24.6 mW. All these are run 06's.

## Using it

The project needs these tools on the path: Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which is
the project's sign-off and the only judge of it. ASAP7 is read in place from the
OpenROAD flow scripts' platform folder (`$FLOW_HOME/platforms/asap7`).

The test command, which CI runs:

    make ci

It runs the reference model's tests, the RTL's functional sign-off checks (lock, design,
bench, coverage and mutants), the project's RTL-level checks, and the flow through
placement with its floorplan and constraint checks and sign-off's early run.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | One stage each, from the previous stage's database in `build/ebro_dwb/` |
| `make eco` | The timing ECO on the routed database: repair on extracted parasitics, then a partial reroute, started again from the repaired database with more wires cleared while a pin has no access point. Its reroute has not finished on this design yet (run 06), so `final` reads the routed database |
| `make signoff` | Every stage from a clean build folder to GDS, the whole `signoff run`, then the project's own checks |
| `make checks`, `make checks-bad` | The project's own checks, and each check on a bad input that it must fail |
| `python3 model/make_cases.py` | Regenerates the test cases in `tests/cases/` from the reference model |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ebro_dwb` |
| `tb/` | The top-level testbench, the AXI memory model, and the project's own models of the SRAM macros and two kit cells |
| `model/` | The Python reference model and the test case generator |
| `tests/` | Generated cases, unit testbenches, and bad inputs for the project's checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | The Tcl flow library (`lib/`) and the block's setup, floorplan, clock and ECO files |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits, and the pending list |
| `doc/` | Specification, interface, integration notes and the design review table |
| `runs/` | The table of runs and a record of each run that decided something |

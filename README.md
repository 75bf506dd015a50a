# Ebro-DWB

Ebro-DWB is the eyebox-blended distortion and vignetting corrector of an AR display
processor, one instance per eye. For every output pixel it interpolates a distortion mesh,
filters the source frame bilinearly at the corrected position and multiplies the result by a
per-channel gain. The mesh and the gains are blended every frame from the four calibration
zones nearest the measured eye position. It is built as a flat ASAP7 hard macro for
1.125 GHz, with eight SRAM macros, and reads its tables and source tiles over a 256-bit AXI4
read port.

![Routed Ebro-DWB](runs/layout.png)

The picture shows the routed design of run 08. The four tile-cache banks stand on the south
edge behind the read-data pins, the vertex buffers sit in the north-west corner and the
staging buffers in the north-east corner.

## Status

**Signed off. Release 1.0** is the design at commit `1c4f95c` and its run 08. Run 08 is
`make signoff` from a clean checkout at that commit, with an empty build folder, on 8 threads. It built every stage from synthesis to
GDS and the hand-off views, and its whole `signoff run` in both modes at SS, TT and FF
gave `SIGNOFF PASS` with 30 checks passed. Every one of the project's own checks passed
on its final database. The make still exited with an error from its last step, which read
the sign-off log from a folder that did not yet exist when `tee` opened it. The Makefile
now makes that folder first, and no clean run has been made with the fix.
`signoff run signoff/ebro_dwb.toml --release` on run 08's build gave `SIGNOFF PASS`
with 30 checks passed (`runs/08_threshold_swap_release.rst`). The figures below are run 08's.

RTL freeze is declared at commit `13ac16b`, and the outline is fixed from its synthesized
area (core 244.512 x 152.820 um, die 246.672 x 154.980 um). From there an RTL change needs
a reason from a report, a review finding or a failing test, given in its commit.

| Target (the specification's) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, 889 ps with OCV | slack >= 0 | +2.9 ps (tile-cache bank 1 read data into P5) | 08, sign-off slack | met |
| Hold at SS, TT, FF | slack >= 0 | +16.0, +13.5, +6.0 ps | 08, sign-off slack | met |
| Shift mode at 100 MHz | slack >= 0 | setup +5.53 ns, hold as func | 08, sign-off slack | met |
| Throughput, sustained workload, 300 ns read latency | >= 1.18 pixels/cycle | 1.62 | 08, bench | met |
| Latency, pixel issue to pixel out | <= 22 cycles | 8 to 13 | 08, own check | met |
| Cells | about 50,000 | 73,905 synthesized at `BLEND_MULTIPLIERS` = 5, 83,950 placed | 08 | planned size corrected in the specification |
| Outline | 1.6:1, long edge south | 246.672 x 154.980 um die, core 244.512 x 152.820 um | 08, sign-off goals | met, fixed at RTL freeze |
| Starting utilization | 54% | 54.9% at placement, 56.9% after routing | 08 | met |
| Pins | all on the south edge, in the neighbours' order | all 475 | 08, floorplan check in CI | met |
| Macros | upright only, 2 um halos | all eight upright | 08, sign-off macros | met |
| Signal layers | M1 to M7 | M2 to M7 used, none above | 08, sign-off routing | met |
| SLVT share | <= 25% of cells | 1.1% | 08, own check | met |
| Scan | eight chains within one flop, shift through every chain | six of 1,411 and two of 1,410 | 08, own scan shift check | met |
| Static IR drop | <= 3% per rail | 0.84% (5.9 mV) | 08, sign-off | met |
| LVS | clean | passes | 08, sign-off | met |
| DRC and routing | clean | clean | 08, sign-off | met |
| Port register skew | within 5% or 30 ps of the mean | 33.9 ps, within 44.5 ps | 08, sign-off clocks | met |
| Clock-pin slew at TT | <= 60 ps | 57.2 ps | 08, sign-off clocks | met |
| Slew and capacitance | Liberty's limits | 0 pins over, worst 316 ps of 320 at SS | 08, sign-off electrical | met |
| Stage balance at SS | every pixel stage 70% to 100% | all seven within | 08, own check | met |
| Register fanout | <= 24 sinks per datapath register | worst 24 | 08, own check | met |
| Netlist against RTL | equal | equiv and rtl pass | 08, sign-off | met |

The testbench passes all eleven runs on the RTL and on the final netlist (gatesim), coverage
is 99.7% of lines and 99.4% of branches, and the mutant bars pass (29 of 30 and 18 of 20
caught). Three mutants survive with no effect that a port can show; `doc/design_review.rst`
gives the reason for each. Power on the workload is 46.3 mW, of which the macros' Liberty
and the specification's estimates give 24.6 mW, so power and IR drop are estimates. All
these are run 08's. Short excerpts of its reports are in `runs/08_report_excerpts.txt`.

Two findings stay open without failing a check. The tree stage's estimate misses the
routed trunk of the gated half of the clock tree by about 17 ps, which delay cells repair
before detailed routing (`runs/08_threshold_swap_release.rst`). Run 06's single M3 corner
spacing was never explained, and no later run has one (`runs/07_repair_before_routing.rst`).

## Hand-off views

`make views` builds the views for the display-processor top from the final database into
`build/ebro_dwb/views/`: the LEF abstract, the final netlist with and without supply pins,
SS and FF Liberty models, SS and FF SPEF, SDC for the modes `func` and `shift`, and the pin
order from west to east. `make signoff` builds them before its sign-off run. The LEF, both
Liberty models and the pin order file are committed in `handoff/`, byte-equal to run
08's, and sign-off holds each equal to the rebuilt one. The Liberty models rest on the
SRAMs' typical-only views, so their figures are estimates. `doc/integration.rst` gives what the top needs.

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
| `make eco` | The timing ECO on the routed database: clock leaf sizing, design, setup and hold repair on extracted parasitics, then detailed routing of the whole design again from its guides |
| `make eco-vt` | Hold misses under 6 ps that the ECO's reroute leaves, closed by LVT/SLVT swaps that move no wire. `final` reads its database |
| `make views` | The hand-off views of the final database in `build/ebro_dwb/views/`, and the check that their port lists agree (`make views-bad-case` shows it failing on damaged views) |
| `make signoff` | Every stage from a clean build folder to GDS and the views, the whole `signoff run`, then the project's own checks |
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
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes and the design review table |
| `runs/` | The table of runs and a record of each run that decided something |
| `handoff/` | The committed hand-off views (LEF, SS and FF Liberty, pin order), written by `make views` |

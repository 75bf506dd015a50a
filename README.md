# Ebro-DWB

Ebro-DWB is the eyebox-blended distortion and vignetting corrector of an AR display
processor, one instance per eye. For every output pixel it interpolates a distortion mesh,
filters the source frame bilinearly at the corrected position and multiplies the result by a
per-channel gain. The mesh and the gains are blended every frame from the four calibration
zones nearest the measured eye position. It is built as a flat ASAP7 hard macro for
1.125 GHz, with eight SRAM macros, and reads its tables and source tiles over a 256-bit AXI4
read port.

![Routed Ebro-DWB](runs/layout.png)

The picture shows release 1.3's routed design, from run 15, whose final database run 16
rebuilt byte for byte. The four
tile-cache banks stand on the south edge behind the read-data pins, the vertex buffers sit
in the north-west corner and the staging buffers in the north-east corner.

## Status

**Release 1.3** is a base-layer revision, and it is not signed off: its power goal is
open. It keeps release 1.2's outline, pins and function and rebuilds every layer below the
top metal. Release 1.2's AXI_ATTR reset stands in `rtl/`, the testbench, the model and the
cases, and the bench's twelve runs, coverage and the mutant bars pass on `rtl/` itself. The
clock port drives its own buffer beside the pin, tree buffers stay out of the bank field
where their nets would cross a bank, hold repair may use the kit's HB hold cells, and the
bank leads follow the routed bank slacks. Every datapath register drives at most 24 sinks:
the pair counter, the zone scan index and the descriptor builder's lerp step have copies
that take the register's next value. The ECO stage moves port registers that lie far from
the mean clock arrival to a nearer leaf, and the threshold-swap stage closes the last setup
misses, judged one corner a session (`runs/15_release_1_3_fanout_signing.rst`).

The bench's twelve runs also run with four states, in Icarus Verilog (`make
check-four-state`, in CI), where a net that nothing drives is unknown. Beside the bench, a
second top-level module (`tests/four_state/dwb_unknown_monitor.sv`) fails the run when an
output is unknown after reset, or a data output while its valid is high; the bench itself is
the locked one and is not changed. Sign-off's bench and mutants run with two states, where
such a net reads as 0. On `rtl/` all twelve runs pass with four states (the check's run on
the commit that adds the monitor, 4 min 59 s on 8 threads).
Removing the driver of the smoothstep's clamp below zero (`smooth_below` in the zone
blender) passes every two-state run, and no two-state run can show it: the clamp never
acts, since the cube is never above the square and three squares less two cubes is never
negative. With four states the net is unknown, and on a copy of `rtl/` without that line
all twelve runs fail on an unknown read address (the check's run on the commit that adds
the monitor); `make checks-bad` shows it on the identity run.

Run 15 is release 1.3's signing run. It began as `make signoff` from a clean checkout of
`048fba9` with an empty build folder and ran to detailed routing. The ECO stage then
stopped on a fault of OpenROAD's repair, and `make` went on in the same build folder at the
commits that mend it (up to `7ef25ca`), which leave every earlier stage's inputs unchanged;
a first sign-off there missed setup by 1.3 ps, and the threshold-swap stage now closes
such misses. `signoff run --record` on the build at `f5113d7`, whose views are in
`handoff/`, gave `SIGNOFF OPEN` with 28 checks passed and only the power goal open, and
every own check passed on its final database.

Run 16 is `make signoff` from a clean checkout of `2b77b6d` with an empty build folder,
start to end in one call (2 h 46 min on 8 threads). Every stage output equals run 15's byte
for byte, apart from dates and the order of two lines in each view SDC, so the figures
below are both runs'. Its sign-off gave `SIGNOFF OPEN` with 29 checks passed, `rebuilt`
and `record` among them, and only the power goal open, and every own check passed
(`runs/16_release_1_3_clean_signing.rst`).

| Item | Limit or goal | Runs 15 and 16 | Run 14 | Release 1.2 (run 12) | State |
|---|---|---|---|---|---|
| Port register skew | within 44.45 ps of the mean arrival | 31.5 ps at SS, 23.6 at TT, 33.4 at FF | 56.3, 48.3, 54.2 ps | 32.0 ps | met |
| Standard-cell power on the workload | <= 19.488 mW (90% of 21.654) | 20.936 mW (-3.3%) | 20.742 mW | 21.654 mW | open, on `signoff/pending` |
| Clock-pin slew at TT | <= 60 ps | 50.1 ps | 52.3 ps | 48.1 ps | met |
| Setup at SS after power recovery | >= +5 ps | +7.1 ps | +11.9 ps | +6.6 ps | met |
| Hold at SS, TT, FF | >= +5 ps | +8.0, +12.8, +7.8 ps | +9.9, +11.9, +8.7 ps | +16.6, +13.6, +6.4 ps | met |
| Placed cells, cell area | <= 84,238, <= 11,291.72 um2 | 83,496, 11,262.8 um2 | 82,602, 11,169.1 | 84,238, 11,291.7 | met |
| Register fanout | <= 24 sinks per datapath register | 24 at most, none pending | 4 registers over, pending | pair counter 256, not judged | met |

The `clk` pin presents 0.79 fF at SS (14.4 fF in release 1.2). Leakage at SS, 100 C with
the workload's activity is 2.05 mW (release 1.2: 2.12 mW). Standard-cell power is 0.19 mW
above run 14's, and the goal stays on the pending list; the run record splits it by class.

Release 1.3 is not signed off: only `SIGNOFF PASS` is, and the power goal keeps sign-off
at `SIGNOFF OPEN`. `signoff run --release` cannot pass while that goal is open.

**Release 1.2** is a metal-only change on release 1.1's base layers: both copies of
AXI_ATTR reset to 0x0C23 instead of 0 (`doc/interface.rst`, section Registers). It is made
on 20 of release 1.1's spare cells, with no cell added, removed, moved or resized and the fill
unchanged. 41 nets are routed again on M2 to M4, and M5 to M9 and V4 upward keep release
1.1's shapes (`runs/11_release_1_2_eco.rst`). From release 1.3 on, `rtl/`, the testbench,
the model and the cases carry release 1.2's function, and release 1.2's patches and copy of
the sources are gone from the make chain.

Release 1.2 is commit `4645b02` and is signed off. It builds from that commit with `make
signoff`, which makes release 1.1's database and the ECO on it. Run 12 is `make signoff`
from a clean checkout of `4645b02` with an empty build folder (3 h 48 min): it rebuilt release 1.1's
database from the locked flow, made the ECO on it, and gave `SIGNOFF PASS` for both
configurations in both modes at SS, TT and FF (release 1.1's 30 checks, with `rebuilt`
against `handoff/release_1.1/`; release 1.2's 31 checks, with `frozen` and `rebuilt` against
`handoff/`). Every own check passed on release 1.2's final database, and `signoff run
signoff/ebro_dwb_eco1.toml --release` on run 12's build passed too
(`runs/12_release_1_2_signing.rst`). Run 11 made the ECO first, on a copy of run 10's build,
and run 12 repeats its figures to the last digit printed (`runs/11_release_1_2_eco.rst`).

**Release 1.1** is commit `3574ee2` and is signed off. Release 1.1 has the function, pins
and LEF abstract of release 1.0. It adds 76 clusters of spare cells (1,140 cells, 1.35% of
the standard cells) for metal-only changes, decap cells (200.6 pF) in the row gaps, and
moves the top of the clock tree out of the bank field (`runs/09_spares_decap_trunk.rst`).
Run 10 is `make signoff` from a clean checkout of `3574ee2` (3 h 27 min). Its whole `signoff
run` in both modes at SS, TT and FF gave `SIGNOFF PASS` with 30 checks passed, every one of
the project's own checks passed, and `signoff run --release` on its build passed too
(`runs/10_release_confirmation.rst`). Release 1.1 builds from its commit. Run 12 rebuilt
its database from release 1.2's commit with the same sign-off figures.

The figures below are release 1.2's, from run 11's sign-off, which run 12 repeated exactly,
unless a row says otherwise. Release 1.3's are above. Where they differ from release 1.1's (run 10), the row gives both.

**Release 1.0** (commit `1c4f95c`, run 08) is the previous release and is signed off. It
builds from that commit with `make signoff`.

RTL freeze is declared at commit `13ac16b`, and the outline is fixed from its synthesized
area (core 244.512 x 152.820 um, die 246.672 x 154.980 um). From there an RTL change needs
a reason from a report, a review finding or a failing test, given in its commit.

| Target (the specification's) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, 889 ps with OCV | slack >= 0 | +6.6 ps (tile-cache bank 1 read data into P5) | 11, sign-off slack | met |
| Hold at SS, TT, FF | slack >= 0 | +16.6, +13.6, +6.4 ps (release 1.1: +16.6, +13.7, +6.4) | 11, sign-off slack | met |
| Shift mode at 100 MHz | slack >= 0 | setup +5.53 ns, hold as func | 11, sign-off slack | met |
| Throughput, workload frame (24 x 8 tiles, barrel mesh), 300 ns read latency | >= 1.18 pixels/cycle | 1.62 | 11, bench | met |
| Latency, pixel issue to pixel out | <= 22 cycles | 8 to 13 | 11, own check | met |
| Cells | about 50,000 | 73,905 synthesized at `BLEND_MULTIPLIERS` = 5 (74,694 from release 1.2's patched RTL), 84,238 placed with 1,140 spares | 10, 11 | planned size corrected in the specification |
| Outline | 1.6:1, long edge south | 246.672 x 154.980 um die, core 244.512 x 152.820 um | 10, sign-off goals | met, fixed at RTL freeze |
| Starting utilization | 54% | 55.2% at placement, 57.0% after routing (decap and filler not counted) | 10 | met |
| Pins | all on the south edge, in the neighbours' order | all 475 | 10, floorplan check in CI | met |
| Macros | upright only, 2 um halos | all eight upright | 11, sign-off macros | met |
| Signal layers | M1 to M7 | M2 to M7 used, none above | 11, sign-off routing | met |
| SLVT share | <= 25% of cells | 1.0% (858 of 84,238) | 11, own check | met |
| Scan | eight chains within one flop, shift through every chain | six of 1,411 and two of 1,410 | 11, own scan shift check | met |
| Static IR drop | <= 3% per rail | 0.78% (5.5 mV) | 11, sign-off | met |
| LVS | clean | passes | 11, sign-off | met |
| DRC and routing | clean | clean | 11, sign-off | met |
| Port register skew | within 5% or 30 ps of the mean | 32.0 ps, within 44.5 ps | 11, sign-off clocks | met |
| Clock-pin slew at TT | <= 60 ps | 48.1 ps | 11, sign-off clocks | met |
| Slew and capacitance | Liberty's limits | 0 pins over, worst 284 ps of 320 at SS | 11, sign-off electrical | met |
| Stage balance at SS | every pixel stage 70% to 100% | all seven within | 11, own check | met |
| Register fanout | <= 24 sinks per datapath register, with or without a reset | 24 at most (`u_blender.vertex_read_buffer_r`) | 15, own check | met |
| Netlist against RTL | equal | equiv and rtl pass against release 1.2's patched RTL | 11, sign-off | met |
| Spare cells | about 1%, a full cluster within 25 um of every register | 1,140 cells in 76 clusters, farthest register 22.0 um, 20 used by release 1.2 | 11, own check | met |
| Metal-only change (release 1.2) | no cell added, removed, moved or resized, upper masks kept | 0 cells changed, 41 nets rerouted on M2 to M4, M5 to M9 and V4 upward unchanged | 11, sign-off frozen | met |

On release 1.2's patched sources the testbench passes all twelve runs (the twelfth checks
AXI_ATTR's reset value) on the RTL and on both netlists (gatesim), coverage is 99.7% of lines
and 99.4% of branches, and the mutant bars pass (29 of 30 and 18 of 20 caught). Release
1.1's eleven runs gave the same figures. Three mutants survive with no effect that a port can show; `doc/design_review.rst`
gives the reason for each. Power on the workload is 46.2 mW (clock 4.6 mW) in both releases, of which the
macros' Liberty and the specification's estimates give 24.6 mW, so power and IR drop are
estimates. The decap cells add 200.6 pF between the rails and about 0.8 uW of leakage at
TT, which the power check does not see, since the kit has no Liberty for them. These are
run 11's, and the decap figures run 10's. Short excerpts of the reports are in
`runs/11_report_excerpts.txt` and `runs/10_report_excerpts.txt`.

Open findings that fail no check:

- Release 1.1's free-half clock spread (8.8 ps) is 7.0 ps in run 15 (run 14: 6.9 ps, run
  13: 3.6 ps; aim 5 ps), and the gated half's spread rose to 12.4 ps (run 14: 6.0 ps). The
  gated spread lies between subtrees: the routed tree reaches the mesh fetch's registers
  15.5 ps and the AXI reader's 22.9 ps later than the tree stage's estimate, and the
  filters' 11 to 13 ps and the phase weights' 20.4 ps earlier; why was not traced. With
  leads from run 13's routed slacks every bank of run 15 kept at least 18.2 ps of setup on
  both sides before the ECO (bank 0's output side; run 14: 29 ps).
- The flow's stages before the threshold swap read the SDC before the parasitics, so its
  port budgets hang from another reference register than sign-off's, and their repairs
  judge input and output paths against it (run 15, SS alone with the SDC read first: -36.2
  ps on one input path where sign-off reads -1.3 ps). Only the threshold swap's setup
  sessions read them in sign-off's order.
- Sign-off's `rtl` check passes in runs 15 and 16, but 719 of its 35,574 compare points
  (`u_blender.product_blue_high_r` among them) rest on 20,000 random cycles, not on a
  proof.
- In release 1.2 the two shadow AXI_ATTR bits whose spares are 44 um away
  (`shadow_arcache_r[1]`, `shadow_arqos_r[3]`) lost about 360 ps of setup slack at SS in the
  flow's timing, and keep 163 ps. The ten changed registers all gained hold margin.
- OpenROAD stopped on signal 11 when the router wrote access points in a copy whose held
  nets were special nets, so the ECO holds the other wires as obstructions instead
  (`runs/11_release_1_2_eco.rst`).
- Run 06's single M3 corner spacing was never explained, and no later run has one
  (`runs/07_repair_before_routing.rst`).

## Hand-off views

`make views` builds the views for the display-processor top from the final database into
`build/ebro_dwb/views/`: the LEF abstract, the final netlist with and without supply pins,
SS and FF Liberty models, SS and FF SPEF, SDC for the modes `func` and `shift`, and the pin
order from west to east, and `make signoff` builds them before its sign-off run, whose
`rebuilt` check holds them equal to the views committed in `handoff/`. `handoff/` holds run 15's
LEF, both Liberty models and pin order file, release 1.3's signing run, which run 16
rebuilt byte-equal from a clean checkout. Its LEF pin
sections and pin order are byte-equal to release 1.2's, whose views build from commit
`4645b02`. The Liberty models rest on the
SRAMs' typical-only views, so their figures are estimates. `doc/integration.rst` gives what the top needs.

## Using it

The project needs these tools on the path: Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which is
the project's sign-off and the only judge of it. ASAP7 is read in place from the
OpenROAD flow scripts' platform folder (`$FLOW_HOME/platforms/asap7`).

The test command, which CI runs:

    make ci

It runs the reference model's tests, the RTL's functional sign-off checks on `rtl/` (lock,
design, bench with its twelve runs, coverage and mutants), the project's RTL-level checks
(four-state reset, the bench's runs with four states, latency), and the flow through
placement with its floorplan and constraint checks and sign-off's early run.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | One stage each, from the previous stage's database in `build/ebro_dwb/` |
| `make eco` | The timing ECO on the routed database: clock leaf sizing, design, setup and hold repair on extracted parasitics, then detailed routing of the whole design again from its guides |
| `make eco-vt` | LVT/SLVT swaps that move no wire: setup misses under 6 ps at SS, chosen with SS alone and kept only where FF and TT alone keep 6 ps of hold through the cell, then hold misses under 6 ps that the ECO's reroute leaves. `final` reads its database |
| `make views` | The hand-off views of the final database in `build/ebro_dwb/views/`, and the check that their port lists agree (`make views-bad-case` shows it failing on damaged views) |
| `make signoff` | Every stage from a clean build folder to the GDS and views, the whole `signoff run` of `signoff/ebro_dwb.toml`, then the project's own checks on the final database |
| `make metal-eco-final ECO=eco/NAME`, `metal-eco-views` | A metal-only change on the final database (synthesis of the changed sources, the netlist comparison, the mapping onto spares, the routing of the touched nets, GDS) and its views, in `build/ebro_dwb_NAME/` (`doc/integration.rst`, section Metal-only changes) |
| `make metal-eco-slack ECO=eco/NAME` | Setup and hold slack of the changed registers at SS, TT and FF, before and after the change |
| `make metal-eco-diff-bad` (or `eco1-diff-bad`) | The netlist comparison on two equal netlists, which it must fail |
| `make checks`, `make checks-bad` | The project's own checks (reset, the bench's runs with four states, latency, stage balance, fanout, SLVT share, scan shift, spare cells), and each check on a bad input that it must fail |
| `make clock-compare` | Routed minus estimated clock arrival at the registers, for the free and the gated half of the tree, and the delay cells that balancing placed |
| `make clock-branches` | The same difference traced up the tree: its spread within groups of registers that share a net, the branch nets' extracted capacitance against their Steiner length, and a fit of every clock net's capacitance to length and pin count |
| `make bank-slacks` | Each SRAM's routed setup and hold slack on its input and output side, its clock lead and the delay cells on its branch, before the ECO |
| `make power-table SIGNOFF_OUT=build/signoff/ebro_dwb` | Sign-off's standard-cell power split by class (clock tree, register clock pins, hold, repair and port buffers, datapath by unit, spares), failing unless the classes add up; `make power-table-bad` shows it refusing damaged tables |
| `make leakage-ss`, `leakage-tt` | Power and leakage of the final database at SS (100 C) or TT in the flow's own timing, with the sign-off run's per-pin workload activity |
| `make decap-report` | Decap and filler cells in the final database, with the decap capacitance and leakage at TT from `flow/ebro_dwb/decap_cells.csv` |
| `python3 scripts/decap_table.py` | Regenerates `flow/ebro_dwb/decap_cells.csv` from the kit's transistor netlists in ngspice |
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
| `scripts/` | The project's own checks and report scripts |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes and the design review table |
| `runs/` | The table of runs and a record of each run that decided something |
| `handoff/` | The committed hand-off views (LEF, SS and FF Liberty, pin order), now run 15's |
| `eco/` | The scripts and make stages of a metal-only change on spare cells. Release 1.2's change on them runs at commit `4645b02`, which holds its patches; no change folder is in the tree now |

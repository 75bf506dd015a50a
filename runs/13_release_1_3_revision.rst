Run 13: release 1.3, a base-layer revision
==========================================

Release 1.3 keeps release 1.2's outline, pins and function and rebuilds every layer below
the top metal. It takes release 1.2's AXI_ATTR reset into ``rtl/``, the clock changes that
runs 10 and 10L called for, and a power recovery. Run 13 is the flow of ``0d96791`` in the
working checkout, with a build folder that was empty at the start of the session and
``NUM_CORES=8``. The ECO stage stopped once on a bug that ``0d96791`` fixed, and then ran
again from the extraction. Run 13 is the run that this release's settings were judged on,
not its signing run, and it is not signed off.

Sources
-------

The patches of ``eco/eco1`` are folded into ``rtl/``, the testbench, the model and
``design.json``, as the lock holds them, and ``model/make_cases.py`` regenerates all nine
cases with the eight older ones byte-equal. The model's 13 tests pass. Sign-off's function
groups on ``rtl/`` itself (lock, design, bench, coverage, mutants) pass at release 1.2's
bars: twelve of twelve bench runs, 99.68% of lines and 99.45% of branches, 29 of 30 and 18
of 20 mutants caught, with the known survivors 15, 107 and 110.

Where release 1.2's power goes
------------------------------

``make power-table`` splits sign-off's standard-cell power on the workload (run 12, TT,
21.654 mW, ``power_mw`` less ``macro_power_mw``) by class. The classes add up to that
figure exactly, and the script fails when they do not.

.. list-table:: Standard-cell power on the workload at TT by class (mW), from ``make power-table`` on sign-off's output
   :header-rows: 1
   :widths: 44 14 14 14

   * - Class
     - Run 12 (release 1.2)
     - Run 13
     - Change
   * - Clock tree buffers and clock gates
     - 4.594
     - 3.632
     - -0.962
   * - Register clock pins
     - 3.960
     - 3.978
     - +0.018
   * - Registers, data pins, outputs and leakage
     - 1.797
     - 1.836
     - +0.039
   * - Hold buffers
     - 0.229 (4,029 cells)
     - 0.080 (2,081 cells)
     - -0.149
   * - Repair and design-rule buffers
     - 2.688
     - 2.618
     - -0.070
   * - Port buffers
     - 0.176
     - 0.178
     - +0.002
   * - Datapath logic, all units
     - 8.100
     - 8.190
     - +0.090
   * - Spares, scan enable, ties
     - 0.110
     - 0.110
     - 0
   * - Standard cells
     - 21.654
     - 20.622
     - -1.032 (-4.8%)


The registers' clock pins (3.96 mW) and the 1,657 ungated registers (2.45 mW of register
power in all) are set by the RTL's clock gating, which is locked. The datapath logic is set
by synthesis. That leaves the clock tree's buffers (4.59 mW), the repair buffers (2.69 mW)
and the hold buffers as the classes that the flow decides.

Levers
------

Each lever was judged at the tree stage or at global route with the workload's activity,
by a one-off estimate that is not in the repository: release 1.2's sign-off activity
annotated by name on the register and clock-gate pins and the input ports, OpenSTA's
propagation for the logic, and placement parasitics. On release 1.2's final database with
its sign-off parasitics this method gives 21.62 mW against sign-off's 21.65 mW. At the
tree stage and at global route it reads about 1.2 mW higher, so only the differences
between variants were used.

.. list-table:: Levers tried, on release 1.2's netlist unless a row says otherwise
   :header-rows: 1
   :widths: 28 14 40 18

   * - Lever
     - Judged at
     - Effect
     - Outcome
   * - Gated trees' branch buffers and the clock gates' delay chain sized from BUFx4,
       no dummy loads
     - Tree stage
     - Clock buffers 4.79 to 3.86 mW, standard cells 22.82 to 22.03 mW; register mean
       clock arrival 454 to 480 ps with the port buffer
     - Carried to run 13
   * - The same branch buffers removed, so that each gated root drives its leaves
     - Tree stage
     - The largest gated nets (1,024 and 608 registers) came 120 ps later, and the register
       target rose from 458 to 578 ps
     - Dropped
   * - HB hold cells for hold repair (run 13's netlist)
     - Tree stage
     - 1,445 hold cells in place of 3,032 BUFx2 with the same tree, and 2,081 hold cells
       in the final design against release 1.2's 4,029
     - Carried to run 13
   * - ``repair_timing -recover_power 100`` on global-route parasitics
     - Global route
     - 1,700 cells resized, standard cells 22.95 to 22.83 mW, worst setup unchanged at
       -10.4 ps but total negative slack -0.14 to -2.58 ns
     - Dropped
   * - Global placement without keeping its timing-driven buffers
     - Tree stage
     - 2,044 repair buffers in place of 5,167, but the tree stage started at -1,212 ps
       (release 1.2: -215 ps) and the first repair ended at -399 ps
     - Dropped
   * - Brent-Kung carry network in place of Kogge-Stone (run 13's netlist)
     - Tree stage
     - 4,352 fewer cells and 378 um2 less area at equal timing, but 2.76 mW more
       (21.69 to 24.44 mW), in the sum and carry logic and the repair buffers behind it
     - Dropped
   * - Leaves sized from BUFx4 too
     - Tree stage
     - Clock buffers 0.26 mW lower, registers 0.07 mW higher with the slower clock edges,
       register mean clock arrival 17 ps later
     - Not carried, for the clock-pin slew at sign-off


Clock
-----

The bank leads started at 75, 100, 90 and 120 ps. ``make bank-slacks`` on run 13's routed
database before the ECO gives:

.. list-table:: Routed bank slacks before the ECO, SS, ps (``make bank-slacks``)
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Bank
     - Planned lead
     - Lead as built
     - P4 setup (input)
     - P5 setup (output)
     - Input hold
   * - 0
     - 75
     - 89.5
     - 63.7
     - 1.2
     - 25.4
   * - 1
     - 100
     - 108.8
     - 63.5
     - 16.0
     - 20.6
   * - 2
     - 90
     - 111.9
     - 55.1
     - 18.3
     - 37.6
   * - 3
     - 120
     - 128.8
     - 82.1
     - 67.9
     - 39.5

P5 is the short side of every bank. Moving half the difference over, to the nearest 5 ps,
gives the final leads of 105, 125, 110 and 125 ps, which the release commit sets. No run
has used them yet.

``make clock-compare`` (routed before the ECO against the tree stage's estimate) puts the
free half at -7.9 ps with a spread of 3.6 ps, against 8.8 ps in runs 09 and 10 and the aim
of 5 ps. The four free-tree branch buffers that reached across a bank stood above the field.
The gated half is at +3.4 ps with a spread of 9.6 ps (run 09: 8.1 ps).

The ``clk`` pin now drives one BUFx4 beside it. The Liberty models give it 1.47 fF at SS and
1.70 fF at FF, against 14.39 and 14.62 fF in release 1.2. The mean clock arrival at the
registers is 449.4 ps at SS (release 1.2: 424.3 ps), the port buffer and the smaller branch
buffers included.

Result
------

``signoff run signoff/ebro_dwb.toml --record`` on run 13's build, after its views were
copied to ``handoff/``:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 112.02 ps (at most 60), u_pixel_pipe.u_arbiter.g_lane[1].p4_row_low_copy_r[10]$_DFF_P_/CLK; 8 of 11364 pins over
   FAIL  goals        8 of 10 items passed
           fail standard_cell_power_mw: 20.622 (at most 19.488)
           fail setup_slack_func_SS_ns: 0.001404 (at least 0.005)
   SIGNOFF FAIL ebro_dwb (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, antenna, levels, faults, record

Every other check passed, ``rebuilt`` and ``lvs`` among them, and every own check passed
(reset, latency 8 to 13 cycles, stage balance, fanout 24, SLVT 1.7%, scan shift, spares
with 76 free clusters and every register within 22.0 um of one). The decap report gives
202.5 pF.

.. list-table:: Sign-off figures, release 1.2 (run 12) and run 13
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run 12
     - Run 13
   * - Setup at SS, TT, FF (ps)
     - +6.6, +157.9, +233.2
     - +1.4, +163.1, +235.4
   * - Hold at SS, TT, FF (ps)
     - +16.6, +13.6, +6.4
     - +9.9, +12.4, +7.4
   * - Standard-cell power (mW)
     - 21.654
     - 20.622
   * - Power on the workload, macros included (mW)
     - 46.209
     - 45.210
   * - Leakage at SS, 100 C, flow's own timing with the workload's activity (mW)
     - 2.122 (cells 1.091)
     - 2.088 (cells 1.056)
   * - Placed cells, cell area (um2)
     - 84,238, 11,291.7
     - 82,990, 11,162.6
   * - Clock-pin slew at TT (ps)
     - 48.1
     - 112.0 (8 pins over 60)
   * - Port register skew (ps)
     - 32.0
     - 31.1
   * - IR drop
     - 0.78%
     - 0.62%
   * - Wire (um)
     - 457,305
     - 462,002

The eight slow clock pins hang on one gated net of ``u_arbiter.g_lane[1]``. The tree
builder placed that net's last buffer at x = 102.3 um, in the channel between banks 2 and
1, and its nine registers stand west of bank 2 (x 67 to 80 um), so the net crosses the bank
on M6. The routed clock-pin target of the ECO stage stepped three drivers up in its three
passes and stopped with three still over. The setup miss is bank read data into P5
(``u_filter0.p5_top_r[62]``, +1.4 ps), where bank 0 had 1.2 ps before the ECO, and the
ECO stage repaired only negative slack.

The release commit answers each miss at its cause. The leads move P5 time to every bank,
the ECO stage repairs setup to a margin of 6 ps, and a tree buffer that drives registers
on one side of a bank now stands beside them. On run 13's placed database the tree stage of the
release commit moved 31 buffers this way (27 drivers of registers and four free-tree
branches), and before its timing repair its register arrivals spanned 377 to 529 ps, as in
run 13, with a target 13 ps later. The same rule applied to every tree buffer had made the
target 53 ps later, so it was narrowed to these two kinds. None of this has been routed.

The power goal stays open. The classes that the flow decides came down by 1.18 mW, but
the registers' clock pins and data pins (5.8 mW) follow the RTL's clock gating, the
datapath logic follows synthesis, and no lever tried above moved either of them without
losing timing or power elsewhere.

Stages
------

On 8 threads, from the stage logs: synthesis 1 min, floorplan and placement 5, tree 20,
global route with repair and detailed route 72, extraction and ECO repair 5, the ECO's
detailed reroute 66, threshold swap and final 5, views 4, sign-off 22.

What failed or went unchecked
-----------------------------

- Sign-off failed on clock-pin slew, the power goal and the setup guard, as above.
- The ECO stage stopped once: its lookup of a clock net by name returned nothing for a name
  with escaped brackets, the first time a routed clock pin was over its target.
- The levers were judged by an estimate whose script is not in the repository.
- The final leads, the ECO's setup margin and the moved register drivers have not been
  routed. Release 1.3 is signed off only by a later ``make signoff`` from a clean checkout
  of its release commit.
- ``signoff run --release`` was not run. With the power goal on the pending list it would
  fail, since the release bars allow nothing open.

Run 10: release 1.1 rebuilt from a clean checkout, and two traces on its routed tree
======================================================================================

Run 10 is ``make signoff`` in a fresh clone of ``3574ee2``, the commit that declares release
1.1, with an empty build folder, ``NUM_CORES=8``, started 2 minutes into a session. It is the
confirming run that release 1.1 still lacked: run 09, whose layout release 1.1 is, was made
at a commit that held release 1.0's Liberty models, and its sign-off failed ``rebuilt`` for
that reason.

Result
------

``make signoff`` exited 0 after 3 h 27 min. The whole ``signoff run`` in both modes at SS, TT
and FF gave ``SIGNOFF PASS`` with 30 checks passed (not applicable: frozen, antenna, levels,
faults). ``rebuilt`` passed: the LEF abstract, both Liberty models and the pin order that
the run built are equal to those in ``handoff/``. ``record`` passed: every figure lies within
2% of ``runs/signoff.csv``. All of the project's own checks passed, the spare-cell check and
the spare-aware scan shift check among them. ``signoff run --release`` on the same build also
gave ``SIGNOFF PASS`` (below).

Every figure that sign-off reports is the same as run 09's, to the last digit printed: setup
+6.633 ps at SS (tile-cache bank 1 read data into ``u_filter1.p5_top_r[62]``), hold +16.6,
+13.7 and +6.4 ps at SS, TT and FF, shift setup +5.53 ns, port register skew 32.0 ps at SS,
clock-pin slew 48.1 ps at TT, 84,238 standard cells, 11,292 um2 of cell area, 456,600 um of
wire and 46.208 mW on the workload. The ECO added the same 344 cells and the threshold
swap again swapped nothing. ``make clock-compare`` gives run 09's table again (free half
-5.0 ps, sd 8.8; gated half +1.5 ps, sd 8.1; 314 delay cells, 7,677.1 ps). At a fixed
thread count the flow repeats exactly.

.. list-table:: Run 10's stages on 8 threads (from the stage logs' times)
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Minutes
   * - Synthesis, floorplan, placement with scan and spares
     - 5
   * - Clock tree, repair and balancing
     - 24
   * - Global route with repair, detailed route, extraction
     - 81
   * - ECO: repair on extracted parasitics, then the detailed reroute
     - 63
   * - Threshold swap, fill, GDS, views
     - 6
   * - ``signoff run`` and the own checks
     - 30

Tile-cache bank slacks and clock leads
--------------------------------------

``make bank-slacks`` reads the routed database before the ECO, with its extracted
parasitics, and gives each SRAM's worst setup slack on its input side (for a bank, the
address stage P4) and its output side (the read stage P5), the worst hold slack at both
sides over both corners, the clock lead that the macro got against the mean register
arrival at SS (454.2 ps), and the delay cells on its clock branch.

.. list-table:: Run 10 before the ECO, ps (``make bank-slacks``)
   :header-rows: 1
   :widths: 14 12 12 12 12 12 12 12

   * - Bank
     - Planned lead
     - Lead
     - P4 setup
     - P5 setup
     - Input hold
     - Output hold
     - Delay cells
   * - 0
     - 80
     - 109.2
     - 32.1
     - 45.4
     - 36.2
     - 172.5
     - 2
   * - 1
     - 70
     - 86.6
     - 64.6
     - 5.2
     - 14.1
     - 194.9
     - 1
   * - 2
     - 80
     - 105.7
     - 48.3
     - 30.2
     - 27.2
     - 169.6
     - 2
   * - 3
     - 90
     - 101.7
     - 85.6
     - 27.4
     - 29.8
     - 190.1
     - 2

Every bank's clock lands 12 to 29 ps earlier than planned. The balancing pads a branch in
whole delay stages of about 20 ps, and the routed tree moves the taps again. Bank 1 holds
the design's worst setup path, with 59 ps between its P4 and P5 margins; bank 3 has 58 ps
between them. Moving each lead by half the difference balances them: 75, 100, 90 and 120 ps
in place of 80, 70, 80 and 90.

These leads are not in release 1.1. A new tree changes the Liberty models, so a lead
change needs one build to write the views and a second clean run to confirm them, which did
not fit the session. They were tried instead as run 10L: run 10's placement, then the clock
stage and detailed routing (6 threads) with ``macro_clock_leads`` set to 75, 100, 90 and
120 ps in ``flow/ebro_dwb/clock.tcl``, nothing else changed, then extraction and ``make
bank-slacks``, and the ECO stage's report of the extracted timing before its repair. The
ECO, fill and sign-off were not run on it.

.. list-table:: Run 10L before the ECO, ps (``make bank-slacks``; mean register arrival 453.6 ps)
   :header-rows: 1
   :widths: 14 12 12 12 12 12 12 12

   * - Bank
     - Planned lead
     - Lead
     - P4 setup
     - P5 setup
     - Input hold
     - Output hold
     - Delay cells
   * - 0
     - 75
     - 88.8
     - 57.5
     - 31.0
     - 19.7
     - 182.6
     - 3
   * - 1
     - 100
     - 116.2
     - 51.7
     - 58.2
     - 26.5
     - 175.8
     - 1
   * - 2
     - 90
     - 106.0
     - 42.9
     - 39.6
     - 28.2
     - 164.2
     - 2
   * - 3
     - 120
     - 142.5
     - 77.8
     - 94.9
     - 49.5
     - 166.1
     - 1

Every bank now keeps at least 31 ps of setup on both sides (run 10: 5.2 ps on bank 1's P5).
The detailed route has no violation. Over the whole design, setup before the ECO is +14.0 ps
at SS, against +5.2 in run 10, and the worst path is no longer a bank's: it is
``u_filter0.p6_value_r[18]``, which was at +12.2 ps in run 10. Hold before the ECO is
-6.8 ps over four endpoints, all scan inputs (run 10: -28.8 ps over three), misses of the
kind that the ECO repaired in run 10. The leads land 14 to 23 ps over the plan, as in run 10. The vertex
buffers' input hold stays the lowest of any macro (4.3 and 4.5 ps before the ECO; their
lead is 0). These are figures before the ECO, so they are evidence for the leads and not
sign-off figures. The leads are the next base-layer change to make, with a clean run to
confirm them.

Where the free half's spread comes from
---------------------------------------

Release 1.1 left two things untraced: the growth of the free half's spread (routed minus
estimated clock arrival, sd 4.6 ps in release 1.0 and 8.8 ps in run 09), and leaf nets
whose extracted wire reads three to five times their Steiner estimate. ``make
clock-branches`` groups the registers by the tree net that they share k levels above their
leaf, and gives the spread left within the groups, and the extracted capacitance of every
net that feeds a twentieth of a half or more.

- **Leaves.** Within a leaf the spread is 1.1 ps on the free half and 0.7 ps on the gated
  half, so the leaf wires explain almost none of it. A least-squares fit over the 1,566
  clock nets gives an extracted wire capacitance of 0.130 fF per um of Steiner length plus
  0.22 fF per pin. The second term is the via stack and pin access at each load, which an
  estimate by length alone leaves out. ``scripts/fit_clock_rc.py`` on run 10's routed
  tree lists 785 nets under 14 um of Steiner length that read three times its estimate or
  more. For all but four of them the pin term is as large as the length term or larger
  (counted by a one-off probe over that list, which is not in the repository), so they are
  not detours. The four others are detours, for example
  ``clknet_4_8__leaf_u_pixel_pipe.clk_p5_lane0`` (13.3 um, four pins, 3.9 times).
- **Branches.** The free half's spread builds up from level 1 to level 5 above the leaves
  (3.2, 4.3, 6.0, 7.3 and 8.3 ps within the groups). It comes from its level 1 to level 3
  branch nets, 50 to 120 um long, whose extracted capacitance per um of Steiner length
  ranges from 0.10 to 0.24 fF against the fitted 0.130. The registers below follow it:

.. list-table:: Free half's branch nets in run 10 (``make clock-branches``)
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Net
     - Registers
     - Mean (ps)
     - Steiner (um)
     - fF per um
     - Driver at (um)
   * - ``clknet_1_0_0_clk_regs``
     - 1,067
     - -9.5
     - 81.0
     - 0.109
     - 72.2, 87.2
   * - ``clknet_1_1_0_clk_regs``
     - 590
     - +3.0
     - 57.8
     - 0.118
     - 141.0, 87.8
   * - ``clknet_2_1_0_clk_regs``
     - 482
     - -13.0
     - 51.1
     - 0.103
     - 42.5, 57.2
   * - ``clknet_2_2_0_clk_regs``
     - 420
     - +7.0
     - 58.6
     - 0.238
     - 141.9, 30.2
   * - ``clknet_3_3_0_clk_regs``
     - 202
     - -16.2
     - 70.8
     - 0.101
     - 32.5, 82.3
   * - ``clknet_3_5_0_clk_regs``
     - 200
     - +7.6
     - 79.9
     - 0.124
     - 168.4, 18.6

  The nets that read long are those that cross a bank sideways. ``clknet_2_2_0_clk_regs``
  runs from its driver at (141.9, 30.2) in the channel between banks 1 and 3 to a load at
  (168.4, 18.6), east of bank 3 (x 144.8 to 161.6 um): 0.238 fF per um, 1.8 times the fit,
  and its 420 registers run 7.0 ps late. The gated half's nets across bank 3 read long too
  (``delaynet_15_clk`` 0.301, ``clknet_leaf_11_clk`` 0.240, ``net16898`` 0.187). Over a bank
  the macro blocks M1 to M4, so M6 is the only horizontal layer, shared with the straps, which
  is the mechanism that run 09's record found on release 1.0's ``clknet_0_clk``. The nets
  that read short run west of the bank field (x under 46.8 um) or above it, and their
  registers run 10 to 16 ps early. Whether lifting the trunk is what grew the spread from
  release 1.0's 4.6 ps was not shown: release 1.0's routed tree was not traced this way.

What would cut the spread: branch nets that cross a bank routed and extracted before the
balancing, so that it pads against their real delay, or a tree whose branches do not cross a
bank sideways (the tree builder's clustering does not know the banks). Neither was tried.

Release run
-----------

``signoff run signoff/ebro_dwb.toml --release`` on run 10's build, with an output folder of
its own, gave ``SIGNOFF PASS`` with 30 checks passed (not applicable: frozen, antenna,
levels, faults). Short excerpts of run 10's reports, with the outputs of ``make
bank-slacks`` and ``make clock-branches`` on its build, are in ``runs/10_report_excerpts.txt``.
The layout picture drawn from run 10's final database is byte-equal to run 09's
``runs/layout.png``.

Run 08: threshold swap after the ECO, and the release run
=========================================================

Run 07 ended with one hold endpoint at -0.4 ps at FF. The ECO had repaired that path to
+10 ps on the routed parasitics, and its reroute of the whole design took the margin back.
Another routing round could do the same again, and each one costs about an hour, so we
closed the last misses without touching a wire.

The threshold-swap stage
------------------------

The kit's LVT and SLVT cells have the same pins and metal. Their LEF macros differ only in
the implant layers (``LVTN``/``LVTP`` against ``SLVTN``/``SLVTP``), and run 07's layout
already has 657 LVT and SLVT cells abutting with clean DRC. A swap therefore leaves the
extracted parasitics of the routed database valid.

``flow/lib/eco_vt.tcl`` runs after the ECO's reroute, on its database and SPEF, with SS, TT
and FF loaded together. For each hold endpoint under 6 ps it tries, nearest the endpoint
first, an LVT clock buffer on the capture flop's own branch (to SLVT), an SLVT buffer on the
launch branch (to LVT) and an SLVT cell on the data path (to LVT). A swap stays only where
it lowers the number of endpoints under 6 ps, or raises the worst of them, at all three
corners together, and where setup stays at least at the smaller of its slack before and
2 ps. The stage's slack equals sign-off's on run 07's ECO database (-0.4 ps hold and
+2.9 ps setup in both). We gave hold 6 ps rather than the 0.1 ps that this agreement
needs, because flat timing at the top can read a block's own hold paths a few ps worse than
the block alone.

Run 07c: the stage on run 07's ECO database
--------------------------------------------

The stage ran in run 07's build at ``0e2060f``, followed by ``final``, ``make views`` and a
whole ``signoff run`` (6 jobs) at ``1c4f95c``. It swapped four clock buffers of the mesh
fetch's odd branch::

    VT swap: 2 hold endpoints under 6.0 ps, worst hold -0.45 ps, worst setup 2.88 ps
    VT swap: clkbuf_leaf_26_u_prefetcher.u_mesh_fetch.odd_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: 2 endpoints under target, worst hold 1.43 ps, worst setup 2.88 ps
    VT swap: clkdelay17113 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL: 2 endpoints under target, worst hold 3.06 ps, worst setup 2.88 ps
    VT swap: clkbuf_leaf_49_u_prefetcher.u_mesh_fetch.odd_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: 2 endpoints under target, worst hold 3.61 ps, worst setup 2.88 ps
    VT swap: clkbuf_2_3_0_u_prefetcher.u_mesh_fetch.odd_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: 0 endpoints under target, worst hold 6.04 ps, worst setup 2.88 ps

The LEF, both Liberty models and the pin order came out byte-equal to the committed ones.
Sign-off gave ``SIGNOFF PASS`` with 30 checks passed::

    PASS  slack        42 of 42 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ebro_dwb: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Run 07 against run 07c, sign-off slack (ps)
   :header-rows: 1

   * - Check
     - Run 07
     - Run 07c
   * - Setup, SS
     - +2.9
     - +2.9
   * - Hold, SS / TT / FF
     - +15.2 / +4.5 / -0.4
     - +16.0 / +13.5 / +6.0
   * - Clock-pin slew at TT
     - 57.2
     - 57.2
   * - Port skew at SS
     - 34.1
     - 33.9

The project's own checks did not run on run 07c. Run 08 runs them.

Why the gated registers' clock moved after routing
--------------------------------------------------

Runs 06 and 07 showed the routed clock arriving earlier than the tree stage's estimate, by
different amounts on gated and free branches. We compared, net by net, the latest clock
arrivals (SS) of run 07's tree stage (placement estimate, clock wire as M5) with its routed
and extracted database. The tree is the same in both, instance for instance.

.. list-table:: Routed minus estimated clock arrival at the register clock pins (ps)
   :header-rows: 1

   * - Registers
     - Count
     - Mean
     - Spread (sd)
   * - Free tree
     - 1,579
     - -25.6
     - 4.6
   * - Behind a clock gate or on the macro tree
     - 9,707
     - -2.3
     - 15.6

Two effects add up to the 23 ps between the halves.

- The free tree's stages each come 0.2 to 2.7 ps faster than estimated, over 14 stages,
  because its routed nets carry 25 to 35% less wire capacitance than the M5 estimate
  (``clknet_0_clk_regs`` 12.0 against 9.3 fF, ``clknet_1_0_0_clk_regs`` 11.7 against 7.7).
- The other half hangs on one trunk net, ``clknet_0_clk`` (``clkbuf_0_clk`` to
  ``clkbuf_1_1_0_clk`` and ``delaybuf_39_clk``). Its pins are 9.9 um apart on one row near
  the south edge, but the router takes it 6.7 um north to y = 23.7 um and back down in a
  staircase on M4 and M5, about 23 um in all. Its wire capacitance is 12.9 fF against
  6.8 fF estimated, the slew at ``clkbuf_0_clk`` rises from 19.7 to 26.5 ps, and the net and
  the two cells around it add 16.9 ps to every register below it.

The coordinates and lengths in the item above are a factor of four too small, since the probe
converted database units wrongly. The pins are 39.6 um apart on the row at y = 68 um, in
the bank field, and the routed net is 95.4 um long, round the north end of bank 1 at
y = 94.9 um. The capacitances stand. The run 09 record gives the routed wire and the cause.

The trunk's detour is the cause that run 07 did not find. We did not establish why the
router leaves the row. The net has the tree's double-spacing rule and lies among the
south edge's pin escapes, which is the likely reason, but this was not checked. The fixes
that follow are to place the gated tree's root buffers out of the pin band, or to route the
trunk nets first and extract them before the tree's repair, and to take the clock wire's
capacitance per micron from the extracted free tree. Neither is in this release. The skew
is repaired by delay cells before detailed routing, as in run 07.

Run 08: ``make signoff`` from a clean checkout
----------------------------------------------

Run 08 is ``make signoff NUM_CORES=8`` in a fresh clone at ``1c4f95c`` with an empty build
folder, started 23 minutes into a session. Synthesis, floorplan, placement, the tree and
routing gave databases byte-equal to run 07's, and so did the ECO and the threshold swap
to run 07c's. The swap stage's log lines are the four above.

.. list-table:: Stages of run 08
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis to placement
     - 6
   * - Clock tree and repair
     - 20
   * - Global routing, repair, detailed routing
     - 64
   * - ECO repair and whole-design reroute
     - 70
   * - Threshold swap, final, views
     - 10
   * - Sign-off (8 jobs) and own checks
     - 24

The whole ``signoff run`` gave ``SIGNOFF PASS`` with 30 checks passed, and every own check
passed::

    SIGNOFF PASS ebro_dwb: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS stage_balance: all seven stages inside the window 0 to 258.6 ps of slack (70% to 100% of 862 ps)
    PASS fanout: worst datapath register drives 24 sinks (u_blender.operand_vertex_r[13]$_DFF_P_), limit 24
    PASS slvt: 1.1% SLVT (932 of 83950 cells), limit 25%
    PASS scan_shift: 8 chains of 1410 to 1411 flops, 1026 bits checked at scan_out, all as predicted
    checks passed

``make signoff`` itself still exited with an error, because ``tee`` opened the sign-off
log in ``build/signoff/`` before the sign-off command had made that folder, and the last
step then found no log to read::

    tee: build/signoff/ebro_dwb.log: No such file or directory
    grep: build/signoff/ebro_dwb.log: No such file or directory
    not signed off: see build/signoff/ebro_dwb.log

Earlier runs had that folder already. The Makefile now makes it first. The verdict and the
checks above are in the make's own output, which ``tee`` also printed.

After the make, ``runs/signoff.csv`` was renewed with ``--record --only slack`` on run
08's build (hold had moved from -0.4 to +6.0 ps), and ``signoff run --release`` ran on the
same build at ``1c4f95c``::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS ebro_dwb: 30 passed; not applicable: frozen, antenna, levels, faults

What was not done or not checked
--------------------------------

- No second ``make signoff`` ran with the Makefile's fix for the log folder.
- The tree's trunk detour above is diagnosed but not fixed, and its cause in the router was
  not checked.
- Run 06's M3 corner spacing stays unexplained. Runs 07 and 08 have none.

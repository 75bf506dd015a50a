Runs
====

One row for each run that decided something. Timing is at SS for setup and FF for hold,
with both corners loaded in the flow's own session, except runs 03, 06, 07a, 07, 07c, 08, 09, 10, 11, 12, 13, 14, 15 and 16, whose
figures are sign-off's on extracted parasitics. Area is the standard-cell area with scan flops (macros,
9,831 um2, come on top). Each run has a record beside this table. ``signoff.csv`` holds
sign-off's main figures of run 09, written by ``signoff run signoff/ebro_dwb.toml --record``
on that build at ``74333b9``, for its record check. Run 10's sign-off passed that check
with the same figures. The rows of ``ebro_dwb_eco1`` are release 1.2's, from run 11, written
by ``signoff run signoff/ebro_dwb_eco1.toml --record`` on run 11's build at ``64597bd``.
The same run with ``--record`` on run 12's build, the release run, wrote them again
byte-equal. The rows of ``ebro_dwb`` are now run 15's, written by ``signoff run
signoff/ebro_dwb.toml --record`` on its build at ``f5113d7``. Run 16's sign-off passed that check
with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 12 12 10 10 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - Placement, ``BLEND_MULTIPLIERS`` 20
     - -459.7
     - -495.6
     - -13.9
     - not run
     - not run
     - 
   * - 01
     - Placement, fanout limit 24 in repair
     - -385.0
     - -80.3
     - -14.1
     - not run
     - not run
     - 
   * - 01
     - Placement, final settings
     - -50.9
     - -19.7
     - -14.1
     - 0 (trial)
     - not run
     - 10,124
   * - 02
     - Clock tree and repair
     - -2.2
     - -0.007
     - +6.2
     - 
     - 
     - 
   * - 03
     - Routed, GDS, sign-off (SS, TT, FF, both modes)
     - -177.4
     - -15.05
     - -44.7
     - 0
     - 0
     - 11,468
   * - 04
     - ECO trial on run 03, repair done, reroute not finished
     - 0.0 (before reroute)
     - 
     - +10.0 (before reroute)
     - 
     - not run
     - 
   * - 05
     - Balanced tree, routed, sign-off slack, clocks and electrical only
     - -159.5
     - -7.77
     - -15.4
     - 0
     - 0 (router)
     - 10,895 (after the tree)
   * - 05
     - ECO on run 05, repair done, reroute stopped (DRT-1231)
     - +0.1 (before reroute)
     - 
     - +10.0 (before reroute)
     - 
     - not run
     - 
   * - 06
     - Frozen RTL, clean checkout, routed, GDS, whole sign-off (SS, TT, FF, both modes)
     - -7.8
     - -0.010
     - -28.8
     - 0
     - 1
     - 11,175
   * - 06
     - ECO on run 06, repair done, reroute stopped (DRT-1231)
     - +0.2 (before reroute)
     - 
     - +10.0 (before reroute)
     - 
     - not run
     - 
   * - 07a
     - Repair at global route, routed; sign-off on the routed database without the ECO
     - -5.9
     - -0.007
     - -6.7 (SS)
     - 0
     - 0
     - 11,224
   * - 07
     - ECO (whole-design reroute), final, views, whole sign-off (SS, TT, FF, both modes)
     - +2.9
     - 0
     - -0.4 (FF, 1 endpoint)
     - 0
     - 0
     - 11,249
   * - 07c
     - Threshold swap on run 07's ECO database, final, views, whole sign-off
     - +2.9
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 11,249
   * - 08
     - Release: ``make signoff`` from a clean checkout, whole sign-off, ``SIGNOFF PASS``
     - +2.9
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 11,249
   * - 08r
     - Release 1.0 rebuilt to detailed routing, for the clock comparison
     - 
     - 
     - 
     - 0
     - 
     - 
   * - 09
     - Spares, decap, lifted trunk: ``make signoff`` from a clean checkout, all checks pass but ``rebuilt``
     - +6.6
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 11,292
   * - 10
     - Release 1.1 confirmed: ``make signoff`` from a clean checkout of ``3574ee2``, ``SIGNOFF PASS``, all own checks pass
     - +6.6
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 11,292
   * - 10L
     - Bank leads 75, 100, 90, 120 ps on run 10's placement, to detailed routing; figures before the ECO on extracted parasitics
     - +14.0
     - 0
     - -6.8 (FF)
     - 0
     - 0
     - 
   * - 11
     - Release 1.2, the metal-only ECO (AXI_ATTR resets to 0x0C23) on run 10's database: 20 spares, 41 nets on M2 to M4, M5 and up unchanged; sign-off passes but for ``record`` (no rows yet), then ``--record``
     - +6.6
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 11,292
   * - 12
     - Release 1.2 signing run: ``make signoff`` from a clean checkout of ``4645b02``, release 1.1's base and the ECO; both configurations ``SIGNOFF PASS``, and ``--release`` on release 1.2's passes
     - +6.6
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 11,292
   * - 13
     - Release 1.3's base-layer revision at ``0d96791``: release 1.2's function in the RTL, new clock tree, HB hold cells; ``SIGNOFF FAIL`` on clock-pin slew (8 pins), the power goal (20.62 of 19.49 mW) and the setup guard
     - +1.4
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 11,163
   * - 14
     - Release 1.3's signing run: ``make signoff`` from a clean checkout of ``dc6ec35`` (pair-counter copies, leads from run 13); ``SIGNOFF FAIL`` on port register skew (56.3 ps at SS, limit 44.45), power goal open (20.74 of 19.49 mW)
     - +11.9
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 11,169
   * - 15
     - Release 1.3 with the scan index and lerp step copies: ``make signoff`` from a clean checkout of ``048fba9`` to detailed routing, then the ECO and later stages in the same build at ``7ef25ca`` after the ECO's repair stopped (RSZ-0074); ``SIGNOFF OPEN``, 28 passed, only the power goal open (20.94 of 19.49 mW)
     - +7.1
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 11,263
   * - 16
     - Release 1.3 from one clean checkout: ``make signoff`` of ``2b77b6d`` start to end (2 h 46 min); every stage output equals run 15's apart from dates and the order of two SDC lines; ``SIGNOFF OPEN``, 29 passed, only the power goal open (20.94 of 19.49 mW)
     - +7.1
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 11,263

Run 12: release 1.2 built and signed off from a clean checkout
===============================================================

Run 12 is ``make signoff`` in a fresh clone of ``4645b02``, with an empty build folder,
``NUM_CORES=8``, started in the first minute of a session. It is the signing run that release 1.2
still lacked: run 11 made the ECO on a copy of run 10's build, so it did not show that the
release commit rebuilds release 1.1's database and the ECO on it from nothing. ``4645b02``
is release 1.2's commit. Later commits change only records and documents.

Result
------

``make signoff`` exited 0 after 3 h 48 min. It built release 1.1's base from synthesis to
GDS and views, then release 1.2's patched copy, its synthesis, the netlist comparison, the
spare mapping, the ECO route, the final database and its views, and ran both sign-off
configurations side by side in both modes at SS, TT and FF:

.. code-block:: text

   SIGNOFF PASS ebro_dwb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ebro_dwb_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.1's configuration passed ``rebuilt``: the LEF abstract, both Liberty models and
the pin order that make rebuilt are equal to ``handoff/release_1.1/``. Release 1.2's passed
``rebuilt`` against ``handoff/``, ``frozen`` against the rebuilt release 1.1 database (15 of 15
items: ``base_layers``, ``pins``, ``pin_order`` and ``outline`` unchanged, 0 changes on each
of M5 to M9 and V4 to V9, ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, ``nets_rerouted`` 41), and ``record`` against ``runs/signoff.csv``.

Every figure that sign-off reports is run 11's again, to the last digit printed. Release 1.2:
setup +6.625 ps at SS, hold +16.6, +13.6 and +6.4 ps at SS, TT and FF, shift setup
+5.53 ns, port register skew 32.0 ps, clock-pin slew 48.1 ps at TT, IR drop 0.78%,
46.209 mW on the workload and 457,305 um of wire. Release 1.1: setup +6.633 ps, hold
+16.6, +13.7 and +6.4 ps, 46.208 mW and 456,597 um, which are run 10's. The netlist
comparison found the same ten changed endpoints, the mapping chose the same 20 spare cells in
clusters c06r00, c07r00, c08r00, c08r01 and c09r00, with the same cuts and reset nets, and
the ECO route again ended with 0 violations after six iterations (295, 30, 12, 1, 1, 0).
``make eco1-slack`` gives run 11's table of the ten registers unchanged.

Every own check passed on release 1.2's final database, with the patched sources for the RTL
checks: reset, latency (8 to 13 cycles), stage balance, fanout (24), SLVT share (1.0%),
scan shift through all eight chains, and the spare check (20 spares used, every register
within 22.0 um of a full cluster, free cells of every kind within 53.5 um of every
register). The decap report gives 200.55 pF.

.. list-table:: Run 12's stages on 8 threads (from the stage logs' times)
   :header-rows: 1
   :widths: 50 14

   * - Stage
     - Minutes
   * - Release 1.1: synthesis, floorplan, placement with scan and spares
     - 6
   * - Release 1.1: clock tree, repair and balancing
     - 24
   * - Release 1.1: global route with repair, detailed route, extraction
     - 73
   * - Release 1.1: ECO repair on extracted parasitics, then the detailed reroute
     - 64
   * - Release 1.1: threshold swap, fill, GDS, views
     - 6
   * - Release 1.2: patched copy, synthesis, netlist comparison, mapping
     - 1
   * - Release 1.2: ECO route of the 41 nets
     - 14
   * - Release 1.2: final database, GDS, views
     - 6
   * - Both ``signoff run`` side by side
     - 26
   * - Own checks, decap report, ``make eco1-slack``
     - 8

Release and record runs
-----------------------

``signoff run signoff/ebro_dwb_eco1.toml --release`` on run 12's build, with an output folder
of its own, gave ``SIGNOFF PASS ebro_dwb_eco1: 31 passed`` (not applicable: antenna, levels,
faults).

A whole ``signoff run signoff/ebro_dwb_eco1.toml --record`` on the same build, in a second
clone of ``4645b02`` so that it could run beside the release run, gave ``SIGNOFF PASS`` with
30 checks passed (record is not applicable while recording) and wrote the rows of
``ebro_dwb_eco1`` into ``runs/signoff.csv`` again. The file came out byte-equal to the
committed one, so release 1.2's recorded figures are this release run's as well as run 11's.

Short excerpts of the logs and reports are in ``runs/12_report_excerpts.txt``. The layout
picture ``runs/layout.png`` stays the one drawn from run 11's final database. It was not
drawn again from run 12's.

What failed and what went unchecked
-----------------------------------

- Nothing failed in this run.
- Run 12's final databases were not compared with run 11's file for file: run 11's build
  folder was gone. That the rebuild is exact rests on sign-off's ``rebuilt`` check of both
  configurations (views equal to ``handoff/release_1.1/`` and ``handoff/``), on ``frozen``
  and on equal sign-off figures.
- The two sign-off runs inside ``make signoff`` ran side by side at 8 cores each on a
  15-core machine, so they shared the cores; their times in the table are not those of a
  run alone.
- What run 11's record lists as unchecked still holds: the ten registers' slack is the
  flow's timing without sign-off's OCV, the SRAM models are typical-only, the Liberty models
  carry no OCV, and the three surviving mutants are release 1.1's.

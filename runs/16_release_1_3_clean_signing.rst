Run 16: release 1.3 from a clean checkout, start to end
=======================================================

Run 16 is ``make signoff`` in a fresh clone of ``2b77b6d``, with an empty build folder and
``NUM_CORES=8``, started in the first minute of a session. Run 15 reached its result in one
build folder that went on across the commits from ``048fba9`` to ``7ef25ca``; run 16 runs
every stage, the views, the whole ``signoff run`` of ``signoff/ebro_dwb.toml``, the
project's own checks and the decap report in one call of ``make`` at one commit. It took
2 h 45 min 39 s, gave ``SIGNOFF OPEN`` with 29 checks passed and only the power goal open,
and every own check passed. Its stage outputs equal run 15's byte for byte, apart from
dates, so its figures are run 15's (``runs/15_release_1_3_fanout_signing.rst``). Report
excerpts are in ``runs/16_report_excerpts.txt``.

Repeatability
-------------

Each stage output of run 16 was compared with ``cmp`` against run 15's:

- Equal byte for byte: the synthesized netlist, the floorplan, placement, tree, global
  route, detailed route, repaired, ECO and threshold-swap databases, the final database,
  netlist and DEF, the threshold swap's list of setup swaps, and the views' LEF, SS and FF
  Liberty models, pin order and both final netlists.
- Different only in dates: the SPEF files (their ``*DATE`` line) and the GDS (its BGNLIB
  record and its 155 BGNSTR records, read record by record).
- Different only in order: in each of the two view SDC files, the two
  ``set_timing_derate`` lines of one SRAM type come in another place.

The ECO stage moved the same three R skid buffer registers to the same leaf, added 305
cells and routed 468 nets again; the threshold swap made the same two swaps, to a worst
setup of +7.1 ps. On the machine's clock, synthesis took 46 s, floorplan 15 s, placement
3.5 min, the tree 18.5 min, global route with its repair 5.5 min, detailed routing 51 min,
the ECO's repair 3 min and its reroute 53 min, the threshold swap 4.6 min, the final stage
1.3 min, the views 3 min, sign-off 17.5 min and the own checks with the decap report 3 min.

Result
------

``signoff run signoff/ebro_dwb.toml -j 8``, as ``make signoff`` calls it:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   OPEN  goals        9 of 10 items passed, 0 s
           fail standard_cell_power_mw: 20.936 (at most 19.488) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN ebro_dwb (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

``rebuilt`` holds the views equal to ``handoff/``, which holds run 15's, and ``record``
holds sign-off's figures within its tolerance of ``runs/signoff.csv``, which run 15's
``--record`` wrote. Of the 89 figures in sign-off's report, every one equals run 15's
except the RTL simulation's run time (3.2 s against 4.6 s): setup +7.1, +160.1 and
+225.8 ps at SS, TT and FF, hold +8.0, +12.8 and +7.8 ps, port register skew 33.4 ps at the
worst corner, clock-pin slew 50.1 ps at TT, standard-cell power 20.936 mW, power on the
workload 45.48 mW, IR drop 0.62%, 83,496 placed cells in 11,262.8 um2, 454,283 um of wire,
74,821 synthesized cells, 47,950 timed and 102 excepted endpoints.

``signoff run --release`` was not run: the power goal is on the pending list, so it cannot
pass, and release 1.3 is not signed off.

Own checks
----------

``make signoff`` ran the own checks on the final database with the slow corner's extracted
parasitics from this sign-off: reset (0 of 2,506 cycles with an unknown handshake output),
latency 8 to 13 cycles, stage balance (all seven stages inside the window), fanout (worst
24, ``u_blender.vertex_read_buffer_r``), SLVT 1.0% (824 of 83,496 cells), scan shift
through 8 chains of 1,424 to 1,425 flops, and spares (75 full clusters, every register
within 22.0 um of one); all passed. The decap report gives 200.69 pF. ``make checks-bad``
in the same clone failed every check on its bad input, as it must.

Because the databases are byte-equal, the figures that ``make power-table``, ``make
bank-slacks`` and ``make clock-compare`` take from them are run 15's; those targets were
not run again on this build.

What failed or went unchecked
-----------------------------

- The power goal stays open at 20.936 mW against 19.488 mW.
- Sign-off's ``rtl`` check passes, and notes that 719 of its 35,574 compare points
  (``u_blender.product_blue_high_r`` among them) rest on 20,000 random cycles rather than a
  proof; run 15 had the same note.
- The open findings of run 15 stand, since the layout is the same: the flow's repair stages
  read the SDC before the parasitics; the excepted-endpoint count's change from run 14 (126
  to 102) was not traced; ``port_clock_root`` repeats the tree stage's ``clock_branch``.
- The gated half's clock spread of 12.4 ps (routed against estimated arrival, run 15's
  ``make clock-compare`` tables) lies between subtrees rather than within them: the mesh
  fetch's 2,048 registers arrive 15.5 ps later than estimated on average (spread 4.7 ps),
  the AXI reader's 256 22.9 ps later, the two filters' 540 registers 11 to 13 ps earlier
  and the phase weights' 101 20.4 ps earlier. Why the estimate misses those subtrees in
  opposite directions was not traced.

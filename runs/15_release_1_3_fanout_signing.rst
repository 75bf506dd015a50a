Run 15: release 1.3 with every datapath register at 24 sinks or fewer
=====================================================================

Run 15 is ``make signoff`` in a fresh clone of ``048fba9``, with an empty build folder and
``NUM_CORES=8``, started nine minutes into a session. It is the first layout with the
tree-stage changes that followed run 14 (commits ``17fceaf`` and ``dd26e11``) and with
copies of the four registers that run 14's fanout check left on the pending list. The ECO
stage stopped on a fault of OpenROAD's repair, four times; the fix that held,
``b4b8dd6``, also moves port registers that the routed tree left near sign-off's skew
limit. ``make signoff`` then went on in the same build folder at ``b4b8dd6``: the stages up
to detailed routing have the same inputs there, byte for byte, so make kept them, and it
ran the ECO stage and everything after it again. That sign-off missed setup at SS by
1.3 ps on one input path, and the threshold-swap stage of ``7ef25ca`` closes it; ``make
views`` reran that stage, the final stage and the views. ``signoff run --record`` on the
build at ``f5113d7``, which commits the new views to ``handoff/``, gave ``SIGNOFF OPEN``
with 28 checks passed and only the power goal open, and every own check passed. From the
first step to the last own check the run took 4 h 08 min on 8 threads. No ``make signoff``
from one clean checkout ran start to end for this release.

Copies of the zone scan index and of the lerp step
--------------------------------------------------

The fanout check of run 14 judged four registers of the zone blender and the descriptor
builder over 24 sinks, and ``signoff/pending`` held them as ``own:fanout`` rows. The
specification asks for a key without a colon for the project's own checks, so the check now
reads rows keyed ``fanout.REGISTER``, and the three rows are gone.

- ``u_blender.scan_index_r`` selects the zone centre that the cell search compares, one
  eight-way select for each of the 32 centre bits. It now has 16 copies, each selecting one
  bit position of both centres and feeding one copy of the candidate index.
- The descriptor builder's ``step_r[3]`` (the lerp axis) selects the x or y offset of the
  four 15-bit fields, and ``step_r[1]`` the horizontal or vertical operands. The axis has
  nine copies, eight for the offset fields (bits 0 to 7 and 8 to 14 of each field) and one
  for the corner base. Bit 1 has six copies, one for each half of the two operands and one
  each for the fraction and its copy. Once the operand select took a copy of bit 1,
  synthesis no longer folded bit 0 into it, and bit 0 drove 69 sinks, so bit 0 has four
  copies for the operand halves too.

Each register and its copies take one shared next value, so every copy equals its register
in every cycle, and an assertion in each unit says so after reset. With one copy broken
on purpose (the scan index's copy 5, or bit 1's copy 2, given the register's present value
in place of its next), each of the two assertions failed all twelve bench runs. The
registers themselves carry ``keep`` like their copies: without it synthesis merged each
register into one of its copies, and ``step_r[0]`` drove 23 sinks.

.. list-table:: The fanout check without pending rows on the synthesized netlist
   :header-rows: 1
   :widths: 44 28 28

   * - Register
     - ``38ef2fc`` (before)
     - ``048fba9`` (after)
   * - ``u_blender.scan_index_r[0]``, ``[1]``, ``[2]``
     - 260, 133, 24 or fewer
     - 5, 4, 5; copies at most 17
   * - ``u_builder.axis`` (``step_r[3]``)
     - 140
     - 2; copies 14 to 18
   * - ``u_builder.step_r[1]``
     - 41
     - 8; copies 4 to 16
   * - ``u_builder.step_r[0]``
     - 24 or fewer
     - 11; copies 14 to 16
   * - Result
     - FAIL, 4 registers over 24
     - PASS, worst 24 (``u_blender.vertex_read_buffer_r``)

Both columns are ``python3 scripts/check_fanout.py 1_synth.v --pending /dev/null`` on the
netlist that ``make synth`` wrote at that commit. A pending row ``fanout.u_blender.scan_index_r[*]``
on the new netlist fails the check as stale, and the four old registers, given as
``fanout.`` rows, bring the old netlist to OPEN. The synthesized netlist has 74,829 cells
(run 14: 74,117).

On run 15's final database the check passes with the same figures as on the netlist: the
scan index's copies drive 2 to 17 sinks, the axis copies 14 to 18, the copies of bits 0
and 1 at most 16, and the registers themselves 2 to 11. The worst datapath register is
``u_blender.vertex_read_buffer_r`` at 24.

The ECO stage
-------------

Synthesis, floorplan, placement, the tree and routing ran as at ``048fba9``. The tree stage
moved 23 registers to a nearer leaf (run 14: 18), and its estimate put every port register
within -27.9 to +9.8 ps of the mean register arrival by the latest path and -6.8 to +35.0
ps by the earliest. Setup after its repair read -28.8 ps on one pixel queue entry's paths
into the banks' address pins, and global route with its repair reached +0.1 ps, with 508
hold buffers. Detailed routing ended with no violations. On the routed database before the
ECO, setup was -7.6 ps on nine endpoints.

The ECO stage's setup repair stopped at its first endpoint with RSZ-0074: building a tree
from the global routes of a four-pin net (``_011539_``, driven by the bank arbiter's
``p4_row_high_copy_r[4]`` and loaded by its scan successor and two gates) reached one of
its three loads. On extracted parasitics the
repair builds its trees from global routes. Four fixes were tried in turn, each from the
routed database:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Commit
     - Change
     - Result
   * - ``63daa87``
     - A fresh global route of the whole design before the repair
     - RSZ-0074 on the same net
   * - ``ad54e71``
     - Repair without any global route open, on Steiner trees
     - The first pin swap crashed (signal 11) in the router's net update
   * - ``fe84f71``
     - The incremental global route open as before, and setup repair without rebuffering
     - RSZ-0074 on the same net
   * - ``b4b8dd6``
     - The incremental global route open as before, and setup repair without adding or
       removing buffers
     - Repair from -7.6 ps to +6.5 ps with 14 resized cells

A trial of the repair alone on the routed database found that buffer removal, not
rebuffering, is the move that builds the failing tree: with rebuffering and cloning left
out it still stopped, and with rebuffering and buffer removal left out it passed.

Port registers on the routed tree
---------------------------------

Sign-off holds each port register within 44.45 ps of the mean register arrival at SS, TT
and FF. On the routed database with its extracted parasitics, by the latencies of sign-off's
SDC helper (midway between early and late), three registers of the AXI read path stood
44.1 to 44.2 ps after the mean at FF: ``r_id`` and the R skid buffer's ``main_data_r[31]``
and ``[54]``. They hang 32 um from their leaf buffer, under the tree stage's regrouping
distance of 50 um. The ECO stage now moves any port register more than 34 ps from the mean
at SS or FF to the leaf of the same clock root whose register within 20 um is clocked
nearest the mean, when that gains 5 ps. In run 15 it moved those three to a leaf whose
nearest register stood 21.0 ps from the mean, and left ``axi_error_r`` at 37.6 ps, with no
nearer leaf within 20 um. The ECO added 305 cells, and 468 nets were routed again
globally.

Setup at SS, one corner a session
---------------------------------

After the ECO's reroute the flow's two-corner report read +2.6 ps of setup, and the
threshold swap's three-corner session -17.8 ps, on the input path from ``m_axi_rvalid`` to
``axi_error_r``. Sign-off on that database read -1.3 ps on the same path, and +2.6 ps on a
P5 row of filter 1. The port budgets hang from the register nearest the mean clock arrival,
which the SDC picks when it is read: with several corners loaded it is the register nearest
the mean at all of them, and with the SDC read before the parasitics it is picked on
arrivals without wires. A session with SS alone that read the SDC first read -36.2 ps on
the input path, and one that read the parasitics first read sign-off's -1.3 ps.

The threshold-swap stage now starts with a session of SS alone, parasitics first, that
swaps LVT cells on each path under 6 ps to SLVT, longest delay first, while the path gains
and the worst slack does not fall. Sessions of FF alone and TT alone then drop any swap
that takes hold through the cell under 6 ps. In run 15 it swapped the hold buffer
``hold18248`` on the input path (-1.3 to +19.3 ps) and one XOR of the P5 row (+2.6 to
+10.8 ps); hold through them stays 38.9 and 129.8 ps at FF and 76.6 and 173.5 ps at TT.
The hold swaps found nothing under 6 ps.

Result
------

``signoff run signoff/ebro_dwb.toml --record`` on run 15's build at ``f5113d7``:

.. code-block:: text

   OPEN  goals        9 of 10 items passed
           fail standard_cell_power_mw: 20.936 (at most 19.488) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ebro_dwb (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Sign-off figures, release 1.2 (run 12), run 14 and run 15
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 12
     - Run 14
     - Run 15
   * - Setup at SS, TT, FF (ps)
     - +6.6, +157.9, +233.2
     - +11.9, +159.2, +223.1
     - +7.1, +160.1, +225.8
   * - Hold at SS, TT, FF (ps)
     - +16.6, +13.6, +6.4
     - +9.9, +11.9, +8.7
     - +8.0, +12.8, +7.8
   * - Port register skew at SS, TT, FF (ps, limit 44.45)
     - 32.0
     - 56.3, 48.3, 54.2
     - 31.5, 23.6, 33.4
   * - Clock-pin slew at TT (ps)
     - 48.1
     - 52.3
     - 50.1
   * - Standard-cell power (mW)
     - 21.654
     - 20.742
     - 20.936
   * - Power on the workload, macros included (mW)
     - 46.209
     - 45.313
     - 45.480
   * - Leakage at SS, 100 C, flow's own timing with the workload's activity (mW)
     - 2.122 (cells 1.091)
     - 2.046 (cells 1.015)
     - 2.054 (cells 1.023)
   * - Placed cells, cell area (um2)
     - 84,238, 11,291.7
     - 82,602, 11,169.1
     - 83,496, 11,262.8
   * - IR drop
     - 0.78%
     - 0.86%
     - 0.62%
   * - Wire (um)
     - 457,305
     - 454,100
     - 454,283
   * - Mean clock arrival at the registers, SS (ps)
     - 424.3
     - 465.8
     - 441.1

Standard-cell power by class at TT (``make power-table``), the largest rows: register clock
pins 4.09 mW, clock tree buffers and gates 3.68, repair and design-rule buffers 2.60, the
two filters 2.43 and 2.46, the registers' data pins and leakage 1.93, the front end 1.52,
hold buffers 0.12; the rows add up to sign-off's 20.936 mW. The power goal stays on the
pending list with run 15's figure.

Clock and banks
---------------

``make bank-slacks`` on the routed database before the ECO (ps):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Bank
     - Planned lead
     - Lead as built
     - P4 setup (input)
     - P5 setup (output)
     - Input hold
   * - 0
     - 105
     - 111.7
     - 41.2
     - 18.2
     - 44.2
   * - 1
     - 125
     - 140.1
     - 37.5
     - 58.9
     - 48.7
   * - 2
     - 110
     - 128.9
     - 51.6
     - 42.3
     - 52.3
   * - 3
     - 125
     - 137.5
     - 38.5
     - 51.1
     - 56.4

Every bank keeps at least 18.2 ps on both sides before the ECO (run 14: 29.2 ps). The
vertex buffers' input hold was -0.4 and -1.4 ps before the ECO, which the ECO's hold repair
closed. ``make clock-compare`` (its recipe's commands, on run 15's build) puts the free half
at -9.0 ps with a spread of 7.0 ps (run 14: 6.9 ps) and the gated half at -0.5 ps with a
spread of 12.4 ps (run 14: 6.0 ps); the gated spread was not traced.

Own checks
----------

Every own check passed on run 15's final database with the slow corner's extracted
parasitics from the record run: reset (no unknown handshake output), latency 8 to 13
cycles, stage balance (all seven stages inside the window), fanout (worst 24), SLVT 1.0%
(824 of 83,496 cells), scan shift through 8 chains of 1,424 to 1,425 flops, and spares (75
full clusters, every register within 22.0 um of one). ``make checks-bad`` failed every
check on its bad input, as it must. The decap report gives 200.7 pF. The LEF's pin sections
and the pin order file are byte-equal to release 1.2's; the LEF's blanket obstruction ends
at y = 154.067 um (run 14: 153.923 um).

Stages
------

On 8 threads, by the machine's clock: synthesis to detailed routing 1 h 30 min (08:53 to
10:23); the four ECO attempts that stopped, with the fixes between them, 20 min; the ECO
stage with its reroute, the threshold swap, final and views 76 min; the first sign-off 21
min and its own checks 4 min; the threshold-swap fix's stage, final and views 9 min; the
record sign-off 20 min; the own checks on the record build 5 min.

What failed or went unchecked
-----------------------------

- The ECO stage's repair stopped four times (RSZ-0074 three times, signal 11 in a pin swap
  once), a fault of OpenROAD's repair on one net's global routes; the ECO now repairs setup
  without adding or removing buffers.
- The first sign-off of the finished build missed setup at SS by 1.3 ps and the +5 ps
  guard on two endpoints; the threshold-swap stage that closes them ran on the same ECO
  database.
- No ``make signoff`` ran from one clean checkout to the end for this release; run 15 is
  one build folder that went on across six commits, whose earlier stages' inputs did not
  change.
- The flow's repair stages read the SDC before the parasitics, so their port budgets hang
  from another reference register than sign-off's; only the threshold swap's setup
  sessions read them in sign-off's order.
- Sign-off counts 102 excepted endpoints against run 14's 126, with the same eight
  exceptions. CI's early run on the placed design read 112 at ``14f419b``, before the scan
  index and step registers took ``keep``, and 102 at ``378e303``, so the count follows the
  synthesized netlist; which endpoints left was not traced.
- The gated half's clock spread rose to 12.4 ps and was not traced.
- ``port_clock_root`` in ``flow/lib/port_clock.tcl`` repeats ``clock_branch`` of the tree
  stage, which could not change without running the tree stage again.
- ``signoff run --release`` was not run, since the power goal is on the pending list.

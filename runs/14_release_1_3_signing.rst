Run 14: release 1.3 built from a clean checkout
===============================================

Run 14 is ``make signoff`` in a fresh clone of ``dc6ec35``, with an empty build folder and
``NUM_CORES=8``, started seven minutes into a session. ``dc6ec35`` is release 1.3's commit
with run 13's answers (bank leads of 105, 125, 110 and 125 ps, setup repair to a 6 ps
margin in the ECO stage, register drivers moved beside their registers) and one RTL change,
the copies of the pair counter's low bits below. The whole run took 3 h 01 min. It is not
signed off: sign-off failed on port register skew.

Pair counter copies and the fanout check
----------------------------------------

The P1 mesh x fraction of every lerp copy was ``{tile_x_fraction[e], p1_pair_r[2:0],
lane}``. The top bit had 14 copies, but the three middle bits came straight from the pair
counter, so each reached every offset and gain lerp row of P1 in both lanes. The fanout
check took a register with a reset for control state and did not judge it, and the pair
counter has a synchronous reset. ``dwb_pixel_front`` now holds 14 copies of the three bits,
one for each fraction copy. They load 0 on ``accept`` and the counter plus one on
``issue``, and they need no reset, because no pair issues before the first accept.
Synthesis infers the load of 0 as a synchronous reset (``$_SDFFE_PP0P_``).

The check now judges every register that its control list (``scripts/fanout_control.txt``)
does not name as a valid bit, a state machine or a queue, FIFO or buffer pointer, with or
without a reset. Registers over the limit in RTL that the lock holds stand in
``signoff/pending`` as ``own:fanout`` rows, and the check then ends OPEN. A list row that
names no register fails, and so does a pending row with nothing over the limit under it.

.. list-table:: The fanout check before and after the change (sinks through buffers and inverters)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Register
     - Old check, placed before the change
     - New check, placed before the change
     - New check, run 14 final
   * - ``u_front.p1_pair_r[0]``, ``[1]``, ``[2]``
     - 256, 244, 246, not judged
     - 256, 244, 246, fail
     - under 24
   * - ``u_blender.scan_index_r[0]``, ``[1]``
     - 260, 133, not judged
     - 260, 133, on the pending list
     - 260, 133, on the pending list
   * - ``u_builder.axis`` (``step_r[3]``)
     - 140, not judged
     - 140, on the pending list
     - 140, on the pending list
   * - ``u_builder.step_r[1]``
     - 42, not judged
     - 42, on the pending list
     - 41, on the pending list
   * - Result
     - PASS, worst 24
     - FAIL, 3 registers not on the pending list
     - OPEN, 4 registers on the pending list

"Placed before the change" is the release's previous commit, ``3267a1b``, built to
placement on 4 threads, because run 13's final database is gone with the machine that
held it. The old check passed the synthesized netlist of ``3267a1b`` with a worst of 24
sinks too. The zone scan index selects the zone centres of the cell search, and the lerp
axis and step bit select the descriptor builder's lerp operands. Both files are locked, so
the three rows stay open. The check's bad inputs now include a lerp fraction with a
synchronous reset that feeds 26 partial-product gates, and the check fails on it. The
control state that the check lists on run 14's final database:

.. code-block:: text

   control state over 24 sinks, listed and not judged: 18
       1367       25  pointer   u_prefetcher.u_queue.head_r[0]
        890        4  reset     reset_stage2_r
        684       12  pointer   u_prefetcher.u_queue.head_r[1]
        595       30  pointer   u_pixel_pipe.u_fifo.read_pointer_r[0]
        535        4  pointer   u_pixel_pipe.u_queue.read_pointer_r[0]
        520        3  pointer   u_prefetcher.u_mesh_fetch.word_r[0]
        515       20  valid     u_prefetcher.u_axi_reader.u_r_skid.skid_valid_r
   ...
         41        8  pointer   u_prefetcher.u_axi_reader.pending_head_r[0]

The mesh fetch's ``word_r`` is listed as a pointer, because it is both the merge buffer's
read pointer and the staging write address, although its 520 sinks are the selects of that
read.

Result
------

``signoff run signoff/ebro_dwb.toml --record`` on run 14's build, after its views were
copied to ``handoff/``:

.. code-block:: text

   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/clk: 0.056271 ns (at most 0.04445), m_axi_arcache[1]$_SDFF_PP1_/CLK at 0.5221, mean 0.4658; 2 of 775 port registers over
           fail port_skew/func/TT/clk: 0.048348 ns (at most 0.04445), m_axi_arcache[1]$_SDFF_PP1_/CLK at 0.3939, mean 0.3455; 34 of 775 port registers over
           fail port_skew/func/FF/clk: 0.054239 ns (at most 0.04445), u_prefetcher.u_axi_reader.u_r_skid.main_data_r[119]$_DFFE_PP_/CLK at 0.3302, mean 0.276; 57 of 775 port registers over
   OPEN  goals        9 of 10 items passed
           fail standard_cell_power_mw: 20.742 (at most 19.488) [open: ...]
   SIGNOFF FAIL ebro_dwb (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, antenna, levels, faults, record

The first run inside ``make signoff`` failed ``rebuilt`` as well, since ``handoff/`` still
held run 13's views, and ``record``. Every other check passed, ``equiv`` among them with
the new copies. Run 13's three misses are gone: the clock-pin slew at TT is 52.3 ps, and
setup at SS is +11.9 ps against the +5 ps guard.

.. list-table:: Sign-off figures, release 1.2 (run 12), run 13 and run 14
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 12
     - Run 13
     - Run 14
   * - Setup at SS, TT, FF (ps)
     - +6.6, +157.9, +233.2
     - +1.4, +163.1, +235.4
     - +11.9, +159.2, +223.1
   * - Hold at SS, TT, FF (ps)
     - +16.6, +13.6, +6.4
     - +9.9, +12.4, +7.4
     - +9.9, +11.9, +8.7
   * - Standard-cell power (mW)
     - 21.654
     - 20.622
     - 20.742
   * - Power on the workload, macros included (mW)
     - 46.209
     - 45.210
     - 45.313
   * - Leakage at SS, 100 C, flow's own timing with the workload's activity (mW)
     - 2.122 (cells 1.091)
     - 2.088 (cells 1.056)
     - 2.046 (cells 1.015)
   * - Placed cells, cell area (um2)
     - 84,238, 11,291.7
     - 82,990, 11,162.6
     - 82,602, 11,169.1
   * - Clock-pin slew at TT (ps)
     - 48.1
     - 112.0 (8 pins over 60)
     - 52.3
   * - Port register skew (ps, limit 44.45)
     - 32.0
     - 31.1
     - 56.3 (SS), 48.3 (TT), 54.2 (FF)
   * - IR drop
     - 0.78%
     - 0.62%
     - 0.86%
   * - Wire (um)
     - 457,305
     - 462,002
     - 454,100

Standard-cell power rose 0.12 mW from run 13, most of it the 42 copies on the free clock
(register clock pins 3.98 to 4.06 mW). The power goal stays on the pending list at 4.2%
under release 1.2.

Port register skew
------------------

Sign-off measures each port register's clock arrival against the mean arrival of all
registers, which at FF is 276.0 ps. The late port registers hang on 13 leaves of one
free-tree branch, ``clkbuf_3_4_0_clk_regs``, and hold the R skid buffer and the decoder's
skid buffer in the channels between the banks. That branch stood above the bank field,
lifted by the tree stage because its leaves lie on both sides of bank 1, but its parent
``clkbuf_2_2_0_clk_regs`` stayed in the channel between banks 1 and 3 at y = 32.4 um. The
path ran from the trunk at y = 87.8 um down to the parent, back up to the branch and down
again to the leaves. Their inputs came 53 ps after those of the neighbouring branch at SS
(464.2 against 411.1 ps), and their registers 31 to 34 ps after the port registers' own
mean at FF.

The two registers over the limit at SS (``m_axi_arcache[1]`` and one beside it) have a
cause of their own. Leaf 30 of the decoder's gated tree gathers the active AXI_ATTR
registers along 100 um of the south edge, and two wire buffers that the tree stage's
repair added carry its clock from x = 164 um to x = 80 and 66 um and back to x = 135 um.

The release commit now lifts every free-tree branch that feeds a lifted one. On run 14's
placed database the tree stage with that rule lifted two more buffers, and its estimate put
the free tree's port registers within +6 ps of the mean register arrival (run 14's tree
stage: +35 ps). Setup after the tree stage's repair was +0.06 ps (run 14: -3.0 ps) and hold
+7.0 ps. Global route with its repair then read -8.1 ps of setup and -0.12 ns in all (run
14: -0.3 ps), on the zone blender's ``y_term_r`` and pixel queue entries, and the trial
stopped there, before detailed routing. The two AXI_ATTR registers stayed at +62 ps in the
tree-stage estimate, so the rule does not mend them.

The tree stage's regrouping of far registers measured each register's distance from the
driver of its own net, and for these two that was a wire buffer 30 um away. It now
measures from the leaf buffer behind the wire buffers. With both changes the tree stage on
run 14's placement moved 20 registers to a nearer leaf (run 14: 18), the two AXI_ATTR
registers among them, and its estimate put every port register within -19 to +27 ps of the
mean register arrival by the latest path and -8 to +29 ps by the earliest (run 14's tree
stage: +50 ps, 34 registers over 40 ps). Timing after the tree stage's repair was the same
as with the lifting rule alone. Global route with its repair then read -4.3 ps of setup and
-0.05 ns in all, on entries of the pixel queue, and this trial also stopped before detailed
routing. Neither change has been routed.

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
     - 130.1
     - 38.8
     - 29.2
     - 45.1
   * - 1
     - 125
     - 131.8
     - 59.8
     - 102.7
     - 51.6
   * - 2
     - 110
     - 129.6
     - 58.6
     - 42.7
     - 39.3
   * - 3
     - 125
     - 138.3
     - 61.6
     - 103.3
     - 72.8

Every bank keeps at least 29 ps on both sides before the ECO, against 1.2 ps on bank 0's
output side in run 13. ``make clock-compare`` puts the free half at -7.0 ps with a spread
of 6.9 ps (run 13: 3.6 ps) and the gated half at +2.3 ps with a spread of 6.0 ps (run 13:
9.6 ps). The ECO stage added 134 cells (31 hold buffers) and rerouted 252 nets, and the
threshold swap found nothing under its 6 ps hold target.

Own checks
----------

Every own check passed on run 14's final database with the slow corner's extracted
parasitics, the fanout check as OPEN: reset (no unknown handshake output), latency 8 to 13
cycles, stage balance (all seven stages inside the window), SLVT 0.9% (765 of 82,602
cells), scan shift through 8 chains of 1,416 flops, and spares (75 full clusters, every
register within 21.7 um of one). Each check also failed on its bad input (``make
checks-bad``). The decap report gives 202.6 pF. The LEF's pin sections and the pin order
file are byte-equal to release 1.2's.

Stages
------

On 8 threads, from the stage logs: synthesis 1 min, floorplan and placement 5, tree 24,
global route with repair and detailed route 62, extraction and ECO repair 3, the ECO's
detailed reroute 57, threshold swap and final 3, views 4, sign-off 21, checks 3.

What failed or went unchecked
-----------------------------

- Sign-off failed on port register skew at SS, TT and FF, as above.
- The lifting rule of the release commit and the AXI_ATTR leaf are not routed or mended.
- The fanout check's OPEN result stands on three pending rows for registers in locked RTL.
- The "before" side of the fanout comparison is a placed database, not a final one.
- ``signoff run --release`` was not run, since the power goal is on the pending list.

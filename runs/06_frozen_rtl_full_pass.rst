Run 06: the frozen RTL from a clean checkout to GDS and sign-off
================================================================

This is the first run of the frozen RTL (commit ``13ac16b``) from a clean checkout to GDS,
with the whole ``signoff run`` in both modes at SS, TT and FF and the project's own checks.
``make signoff`` ran on 8 threads and was started four times in the same build folder. Each
later start picked up at the first stage whose inputs had changed, so every stage ran once
from the commit named here:

- at ``1e345ed`` synthesis through routing ran; the ECO's reroute stopped on a clock setting
  that its script did not read;
- at ``e8d6b98`` the ECO ran again and its reroute stopped with DRT-1231 (below);
- at ``5c4e0ed`` final read the routed database, and sign-off ran (run 06a);
- at ``e305e30`` final renamed the nets that shared a buffer's name, and sign-off and the
  own checks ran again (run 06b). The figures below are those of 06b.

What changed since run 05
-------------------------

- Register clones, so that no datapath register drives more than 24 sinks. The worst had
  been the crossbar's tap selects with 480, which also started the worst setup path.
- ``memory -nowiden`` in synthesis, which keeps the slot table's counters at the RTL's
  width.
- The clock tree puts a buffer beside each SRAM clock gate at its tap, and steps up clock
  buffers and gates while a pin of their net is over 75 ps at SS on the placement estimate.
- The ECO's reroute runs in a session of its own, and starts again with more wires cleared
  when a pin has no access point.
- The outline is fixed from the frozen RTL's synthesized area.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Notes
   * - Synthesis
     -
     -
     -
     - 73,913 cells, 11,286 flops
   * - Placement
     - -92.3
     - -11.49
     - -13.0
     - 76,612 cells, 54.9% utilization
   * - Clock tree and repair
     - -5.6
     - -0.036
     - +8.7
     - registers 447 to 494 ps (1% to 99%), banks 60 to 71 ps early
   * - Global routing
     - -26.4
     - -0.476
     - -36.1
     - no overflow
   * - Detailed routing, extracted
     - -1.4
     - -0.001
     - -28.5
     - 0 router violations, 449,049 um of wire, 774,116 vias, 56 minutes
   * - ECO repair, before reroute
     - +0.2
     - 0
     - +10.0
     - 14 slew buffers, 1,368 hold buffers, not routed (below)
   * - Sign-off (06b), routed database
     - -7.8
     - -0.010
     - -28.8
     - 81,954 cells, 11,175 um2, 56.7%, 1 DRC violation

Global routing finished without overflow (it stops on overflow, and no ``-allow_congestion``
is set). Detailed routing took 56 minutes and 30 GB at its peak and converged from 19,469
violations after the first iteration to none.

Sign-off
--------

Run 06b: ``SIGNOFF FAIL ebro_dwb (not signed off): 22 passed; failed: rtl, routing, drc,
clocks; open: slack, electrical, record``. The rtl and clocks checks failed only because
their pending rows had nothing left to cover (``nothing fails under the pending row ...:
remove the row``), so both rows are gone. Equivalence, gate-level simulation of the final
netlist, structure, crossings, LVS, grid, IR drop, power, parasitics and the constraint
checks pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06b
   * - Setup slack, func, SS / TT / FF
     - -159.5 ps / not run / not run
     - -7.8 / +165.0 / +237.5 ps
   * - Hold slack, func, SS / TT / FF
     - not run / not run / -15.4 ps
     - -19.6 / -22.5 / -28.8 ps
   * - Clock latency, skew, slew at TT
     - slew 77.5 ps on 33 pins
     - 424 ps (SS), 133 ps, 50.1 ps
   * - Port register skew
     - passes
     - 28.4 ps, passes
   * - Slew at SS
     - 62 pins, worst 391 ps
     - 28 pins, worst 367 ps
   * - Cells placed, standard-cell area, utilization
     - 
     - 81,954, 11,175 um2, 56.7%
   * - Wire length, vias
     - 
     - 449,050 um, 774,116
   * - DRC violations
     - 0
     - 1 (27,342 markers in rules that stock blocks break too)
   * - Power on the workload, macros
     - 
     - 46.2 mW, 24.6 mW
   * - Static IR drop
     - 
     - 0.85% (5.9 mV)

The tool's lines for each class that failed::

    fail setup/func/SS: -0.007774 ns (at least 0), u_pixel_pipe.u_tile_cache.g_bank[3].u_bank.u_macro/rd_out[55] to u_pixel_pipe.u_filter1.p5_top_r[62]$_DFF_P_/D; 3 of 23629 endpoints miss, by 0.01037 ns in all
    fail hold/func/FF: -0.028834 ns (at least 0), u_prefetcher.u_axi_reader.u_r_skid.main_data_r[10]$_DFFE_PP_/QN to u_prefetcher.u_axi_reader.held_beat_r[10]$_DFF_P_/D; 330 of 23629 endpoints miss, by 1.798 ns in all
    fail slew/func/SS: 28 pins over; worst u_prefetcher.u_queue.g_entry[1].vertices_r[95]$_DFF_P_/SI 0.3671 ns (at most 0.32), u_pixel_pipe.u_queue.g_entry[1].u_entry_gate.u_icg/SE 0.3547 ns (at most 0.32)
    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _007235_ and net17036 at 107.091 105.392 um
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (107.09, 105.39) in ebro_dwb; stock blocks have none

What each class needs next:

- Setup and hold: the ECO on the routed database. Its repair reached +0.2 ps of setup and
  +10 ps of hold on extracted parasitics with 1,382 cells, but the reroute stopped in its
  third iteration with ``[ERROR DRT-1231] Pin u_decoder.active_zone_cy_r\[83\]$_SDFF_PP0_/SI
  does not have access point``, a scan input beside a new hold buffer. The router's error
  names only the code, so the script's retry list stayed empty; make now reads the cell
  from the log. Each try reroutes about 30,000 nets (26,000 of them on cells within 1 um of
  a new cell) and took over 40 minutes, which left no time for a second try in this run.
- Electrical: the slew misses are scan inputs and clock-gate SE pins on the scan-enable
  tree, which the ECO's ``repair_design`` buffers (5 nets, 14 buffers).
- Routing and DRC: one M3 corner spacing that the router did not report. The ECO's reroute
  covers that region, and a rerun of it is the first thing to check.
- Record: ``runs/signoff.csv`` now holds the figures of a second whole run with
  ``--record`` on this database, whose verdict matched 06b apart from the pending rows that
  it still carried.

Run 06a, on the same layout before the nets were renamed, failed equivalence, rtl,
structure, crossings, power, IR drop and gate-level simulation because Yosys stopped
reading the final netlist (``Cannot add cell `\clkdelay17112' because a signal with the
same name was already created``), and parasitics because 305 padding nets lost theirs. The
clock padding had named a buffer and a net alike; final now renames such nets (357).

Own checks
----------

On run 06b: reset (0 of 2,506 cycles with an unknown handshake output), latency (8 to 13
cycles), fanout (worst datapath register 24 sinks), SLVT share (0.3%) and the scan shift
simulation (eight chains of 1,410 and 1,411 flops, 1,026 bits checked at ``scan_out``, all as
predicted) pass. Stage balance fails narrowly: ``P5 -8 ps (100.9%), P6 -2 ps (100.2%)``.

Clock tree
----------

On the placement estimate at SS the worst clock-pin slew after the tree was 133 ps on one
register (``u_blender.cell_y_r[0]``), with 57 pins over 75 ps; sign-off measured 50.1 ps
at TT after routing, under the 60 ps limit. Registers arrive 447 to 494 ps (1% to 99%),
and the tile-cache banks 60 to 71 ps before the register mean, as planned.

Run 09: spare cells, decap fill and the clock trunk out of the bank field
========================================================================

Release 1.1 changes the base layers only. The RTL, the constraints and the testbench are
those of release 1.0. It adds a spare-cell set, fills the rows with decap cells, and moves
the top of the clock tree out of the bank field, where the router had taken the gated
tree's root net round a bank. Run 09 is ``make signoff`` from a clean checkout of the
commit that holds all three.

Why the root net left its row
-----------------------------

We rebuilt release 1.0 from a clean checkout (run 08r, 8 threads) up to detailed routing.
Its databases carry the same tree as run 08, and ``make clock-compare`` gives run 08's
figures again (routed minus estimated arrival: free half -25.5 ps with an sd of 4.6 ps,
gated half -2.3 ps with an sd of 15.6 ps, 347 delay cells).

The routed wire of ``clknet_0_clk`` reads::

    clkbuf_0_clk (105.1, 68.0) -> clkbuf_1_1_0_clk (141.9, 67.8), delaybuf_39_clk (102.3, 68.0)
    Steiner estimate 39.8 um; routed 95.4 um (M4 39.7, M5 54.6, M3 0.9, M2 0.3), no M6
    M5 up from y 68.3 to 94.9 at x 105.5, M4 east at y 94.9, M5 down in steps to y 67.9 at x 131.9

The run 08 record placed this net near the south edge with its pins 9.9 um apart and the
detour reaching y = 23.7 um. Those coordinates were wrong by a factor of four, since the
probe that measured them converted database units wrongly. The pins are 39.6 um apart on
the row at y = 68 um, in the bank field, and the detour goes round the north end of bank 1
(x 108.2 to 124.9 um, up to y 85.1 um). The wire capacitance (12.9 fF against 6.8 fF) was
read from the extracted parasitics and stands.

The tree builder places its top buffers at the centre of the sinks, and that centre lies in
the bank field. Both trees' first branches cross a bank (``clkbuf_0_clk`` sits in the
8 um gap between banks 2 and 1, its children in the channels on either side). Over a bank
the macro blocks M1 to M4, so M6 is the only horizontal layer, and it also carries the M6
straps and the data that crosses the bank field. Over bank 1 between y 55 and 85 um, 157 of
the 468 M6 tracks carry signal wire and the straps take about 90 more. The global route
already has the detour: its guides take the net up M5 to y = 95 um and along M4. With the
net's double-spacing rule removed, global routing took it over the bank on M6, but at
y = 80 um, 12 um off its row. So the trunk needs three free M6 tracks in every global cell
across the bank, and global routing finds them only beyond the bank's end. The double
spacing against the pins' shapes on the south edge, which the run 08 record suspected,
plays no part, since the net is 68 um from that edge.

Fixes
-----

- **Trunk.** After the tree is built, every buffer from the clock port down to the first
  branch buffers (``clkbuf_1_*``) of each tree moves to the first rows above the bank field
  (y = 87.75 um), at its own x. The trunks then run over cells, where M4 is free as well as
  M6, and the drops to the branches run down the channels on the vertical layers. 16
  buffers moved. On run 09's tree-stage database, global routing gives ``clknet_0_clk``
  50.2 um of guide for 42.4 um estimated, against 92.9 for 39.8 in run 08r, and
  ``clknet_0_clk_regs`` 73.0 for 69.3 (77.0 for 69.9 before).
- **Clock wire RC.** The estimate used M5's 19 ohm and 0.172 fF a um. Summing the extracted
  resistors and capacitance of the routed clock nets over their Steiner length gives
  32 ohm and 0.142 fF a um, but an estimate with those values left the free half 19.7 ps
  late, since much of that resistance is in vias and pin access next to the loads. We
  fitted the values to the free half's routed arrivals on the same tree instead, by
  estimating it again with the candidates: 25 ohm and 0.130 fF a um leave it 2.6 ps late
  with an sd of 3.8 ps (19.3 ohm and 0.142 fF: 2.5 ps, sd 4.6). The gated half, with its
  detour still in the routed tree, then reads 22.9 ps, which is the detour's share.

.. list-table:: Routed minus estimated clock arrival at the registers, SS
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Tree
     - Free mean (ps)
     - Free sd (ps)
     - Gated mean (ps)
     - Gated sd (ps)
     - Delay cells (count, ps)
   * - Run 08r (release 1.0 layout)
     - -25.5
     - 4.6
     - -2.3
     - 15.6
     - 347, 8,751
   * - Run 09
     - -5.0
     - 8.8
     - +1.5
     - 8.1
     - 314, 7,677

Run 09's free half counts 1,657 registers, the 76 spare flops among them. Both means are
now within 5 ps of the estimate, and the gated half's spread is half of what it was. The
free half's spread grew from 4.6 to 8.8 ps. We did not trace that.

Global routing still takes some leaf nets of both trees three to five times their Steiner
length (for example ``clknet_4_14__leaf_u_pixel_pipe.clk_p6``, 15.1 um estimated and
78.7 um of guide), as it did in run 08r. These nets are short and their loads few, so they
move single registers, which is part of the spread. We did not look for their cause.

Run 09
------

Run 09 is ``make signoff NUM_CORES=8`` in a fresh clone at ``3503f3c`` with an empty build
folder. Placement inserted 76 spare clusters (1,140 cells), and the tree stage lifted 16
buffers. The ECO before the final reroute found setup at +5.2 ps and three hold endpoints
under zero (worst -28.8 ps, a scan input), added 344 cells and routed 504 nets again, with
no router violation left. The threshold swap found no hold endpoint under 6 ps and swapped
nothing. The fill placed 62,298 decap cells and 46,151 fillers.

The whole sign-off run passed 29 checks and failed ``rebuilt``, since the Liberty models
in ``handoff/`` at that commit were release 1.0's (the LEF abstract and pin order came out
byte-equal). Every own check passed except the scan shift check, which counted the spare
flops as scan flops outside the chains. Both the floorplan check (found by CI) and the
scan shift check now leave spare flops out. The scan shift check, run again on run 09's
final netlist, passes.

.. list-table:: Release 1.0 (run 08) against run 09, sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 08
     - Run 09
   * - Setup slack at SS
     - +2.9 ps
     - +6.6 ps
   * - Hold slack at SS, TT, FF
     - +16.0, +13.5, +6.0 ps
     - +16.6, +13.7, +6.4 ps
   * - Placed cells
     - 83,950
     - 84,238 (1,140 spares)
   * - Cell area
     - 11,249 um2
     - 11,292 um2
   * - Utilization
     - 56.9%
     - 57.0%
   * - Power on the workload, TT
     - 46.3 mW
     - 46.2 mW
   * - Clock power
     - not recorded
     - 4.59 mW
   * - Mean clock arrival at the registers, SS
     - 427.0 ps
     - 424.2 ps
   * - Clock skew (sign-off's figure), SS
     - not recorded
     - 114.6 ps
   * - Port register skew, SS
     - 33.9 ps
     - 32.0 ps
   * - Clock-pin slew, TT
     - 57.2 ps
     - 48.1 ps
   * - Static IR drop
     - 0.84%
     - 0.78%
   * - Wire length
     - 460,882 um
     - 456,597 um
   * - Decap capacitance, leakage at TT
     - none
     - 200.6 pF, 0.83 uW

The ``clk`` pin's capacitance in the Liberty models rose from 8.7 to 14.4 fF at SS,
because the clock port's buffer now stands above the bank field and the port's wire runs
about 90 um up to it. No slack ended below release 1.0's.

Delay cells still stand on every bank's clock branch in run 09, one or two each (one to
three in run 08r, where bank 1 had ``clkdelay17246`` and ``clkdelay17253``). They are the
balancing that brings each bank's tap up to its lead, since the taps land early.

At ``74333b9``, which adds run 09's views and changes no stage input, a whole sign-off run
on run 09's build with ``--record`` gave ``SIGNOFF PASS`` (29 checks passed, record not
applicable while it records) and rewrote ``runs/signoff.csv``. ``signoff run --release``
on the same build gave ``SIGNOFF PASS`` with 30 checks passed.

What was not done: the bank clock leads were not set again from run 09's routed P4 and P5
slacks, the growth of the free half's spread was not traced, and no second clean
``make signoff`` was run at the commit that holds run 09's views.

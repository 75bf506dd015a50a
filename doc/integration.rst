===========================
Ebro-DWB integration notes
===========================

Ebro-DWB is a hard macro for the display-processor top, placed once per eye. Each instance
has a separate AXI4 read port, command stream and pixel stream, and one clock. The outline
was fixed at RTL freeze from the synthesized area: a core of 244.512 x 152.820 um and a die
of 246.672 x 154.980 um (38,229 um2), with the long edge south. All 475 signal pins are on
the south edge, and the block uses M1 to M7.

The views in ``handoff/`` are those of run 15, the signing build of release 1.3, a
base-layer revision with release 1.2's function (section Release 1.3 below). Run 16, a
``make signoff`` from a clean checkout of ``2b77b6d``, rebuilt them byte-equal. Release 1.3
is not signed off while its power goal stays open (README, section Status).
Release 1.2 (commit ``4645b02``) is the current signed-off release, a metal-only change on
release 1.1's base layers in which AXI_ATTR resets to 0x0C23, and earlier releases build
their views from their own commits. The clock figures below come from the views that
``make views`` built from the final database of run 09, release 1.1, unless a line names
release 1.3. Release 1.1 has the same function, pins and LEF abstract as release 1.0 (run
08, commit ``1c4f95c``), and adds spare cells and
decap fill. Figures that name run 06 were measured on its routed database
(commit ``e305e30``), and the pins and chains are unchanged since then. Hold inside the
block closes with at least 6 ps at FF, which is kept for flat timing at the top, where a
block's own hold paths can read a few ps worse than in the block alone.


Hand-off views
==============

``make views`` writes every view except the GDS from the final database into
``$(BUILD_DIR)/views``, together with ``SHA256SUMS`` over the files. The GDS is
``$(BUILD_DIR)/6_final.gds`` from ``make final``, in which the SRAM macros are empty
placeholders because the kit ships no layout for them.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - File
     - Content
     - Corner or mode
   * - ``ebro_dwb.lef``
     - Abstract with the outline, signal pins on M5 and M7, supply pins on the M7 straps
       and obstructions on M1 to M7. M8 and M9 are free
     -
   * - ``ebro_dwb.v``, ``ebro_dwb_pg.v``
     - Final gate-level netlist with the scan chains, and the same with ``VDD`` and ``VSS``
       ports and cell supply connections for the top's LVS
     -
   * - ``ebro_dwb_SS.lib``, ``ebro_dwb_FF.lib``
     - Timing model of the ports and the clock pin, from the routed block with extracted
       parasitics. Supplies are pg_pins
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), mode func
   * - ``ebro_dwb_SS.spef``, ``ebro_dwb_FF.spef``
     - Parasitics of the routed block
     - SS and FF
   * - ``ebro_dwb_func.sdc``, ``ebro_dwb_shift.sdc``
     - The block's sign-off constraints as plain SDC, in ps and fF
     - Modes func and shift
   * - ``ebro_dwb_pins.txt``
     - Every signal pin from west to east with its direction, layer, x position and group
     -

The kit has one extraction rule set, so the SS and FF parasitics are the same extraction,
written by ``make final``. On run 06 it was identical to the sign-off extraction.

Each Liberty model is written in an OpenROAD session that holds only its own corner's
libraries, because with both corners loaded the fast model gets the slow clock-to-output.
The model is made from a copy of the func constraints in which the clock port has no
driving cell, since ``write_timing_model`` would add that cell's delay (about 20 ps at SS)
to every arc. The tool sets the port delays, loads and derates aside while it works, so the
arcs carry neither OCV derate nor clock uncertainty, and the top applies its own. Only mode
func has a model, with ``scan_en`` held at 0.

The SRAM macros have a typical view only, which the block's sign-off derates by 10%. No
port arc passes through a macro, because every input goes straight into a flop and every
output comes from one, but the block's internal slack is an estimate for that reason.

The SDC views hold the constraints that sign-off reads, rewritten by ``write_sdc``. The
register that the sign-off helper's ``at_mean_arrival`` picks is named as the reference pin
of each port delay, so a reader needs no helper but must link the block's netlist to find
that pin.


Pins
====

All signal pins are on the south edge, 0.5 um deep, and alternate between M5 (0.024 um
wide, 0.048 um track pitch) and M7 (0.032 um wide, 0.064 um track pitch). There are 238 on
M5 and 237 on M7, each on a track clear of the supply straps. Two pins on the same layer
are at least 0.192 um apart, centre to centre. The groups follow the neighbours' order
along the display-pipeline spine, from west to east.

.. list-table:: Pin groups on run 06
   :header-rows: 1
   :widths: 40 10 26 24

   * - Group
     - Pins
     - x (um)
     - Average pitch (um)
   * - Read address (``m_axi_ar*``)
     - 62
     - 2.412 to 45.392
     - 0.705
   * - Read data (``m_axi_r*``)
     - 262
     - 47.004 to 161.424
     - 0.438
   * - Clock and reset (``clk``, ``rst_n``)
     - 2
     - 162.636, 163.664
     -
   * - Command stream (``cmd_*``)
     - 66
     - 164.892 to 200.272
     - 0.544
   * - Pixel stream (``pix_*``)
     - 66
     - 200.796 to 236.176
     - 0.544
   * - Scan (``scan_*``)
     - 17
     - 236.700 to 245.388
     - 0.543

Within a group the handshake and ID pins come first and the buses follow from bit 0 in the
west. The read-data group spans the tile-cache banks, with ``m_axi_rdata[127:0]`` in its
west half, ``m_axi_rdata[255:128]`` in its east half and the R control pins between them.
The scan group is ``scan_en`` followed by ``scan_in[i]`` and ``scan_out[i]`` for each chain
in turn. The exact positions are in the pin order file and the LEF, and the ports are
described in the interface specification.


Placement
=========

The two instances stand upright in R0 (N), side by side along the spine with their pins
facing it. A mirrored copy (MY) would reverse the pin order against the neighbours' and
move its pins half a pitch off the top's tracks, and R180 or MX would put the pins on the
north edge.

The pins lie on the kit's standard tracks counted from the block's origin (M5 at 0.012 +
0.048 n um, M7 at 0.016 + 0.064 n um). Each instance's origin must therefore be placed at
an x that is a multiple of 0.192 um, so that the pins fall on the top's M5 and M7 tracks.

The LEF obstructs M1 to M7 from the south edge up to 1.08 um below the north edge, and to
within 1.08 um of the west and east edges. The block has no metal outside that area, and
the top puts no shapes on M1 to M7 over the block.


Supply
======

``VDD`` and ``VSS`` are the block's M7 straps, 23 of each, 0.544 um wide and 10.8 um apart,
running north to south from y = 1.071 um to y = 153.909 um. The first ``VSS`` strap starts
at x = 2.808 um and the first ``VDD`` strap at x = 3.852 um. The top grid lands on them
from east-west M8 straps with V7 vias at every crossing. M8 and M9 over the block belong to
the top grid. The specification's SRAM estimates are 2.0 mW for each of the six 256x128
macros and 1.2 mW for each of the two 256x64 macros, 14.4 mW in all. The block drew
46.2 mW on the workload run of run 09, of which the macros take 24.6 mW and the clock
tree 4.6 mW.

IR-drop share
-------------

The static drop limit is 3% per rail (21 mV at 0.7 V) from the bumps to the cells. The
block's own drop, measured by sign-off from its M7 supply pins, was 0.84% (5.9 mV) in run
08 at commit ``1c4f95c``. Drops along the path add, so the top's grid may drop at most
2.16% (15.1 mV) from the bumps to the block's M7 pins.


Clock and reset
===============

``clk`` is the only clock, at 1.125 GHz in mode func and 100 MHz in mode shift. The block
contains its clock tree from the pin. The port budgets count from the mean clock arrival at
the block's registers, so the top's tree must deliver the edge to ``clk`` early by the mean
insertion delay, which brings it to the block's registers together with the top's own.

.. list-table:: Clock insertion delay from an ideal edge at ``clk``, run 09
   :header-rows: 1
   :widths: 34 30 36

   * - Corner
     - Mean at the registers (ps)
     - Clock tree path in the model, min to max (ps)
   * - SS (0.63 V, 100 C)
     - 401.7 (run 08: 406.7)
     - 296.2 to 451.1
   * - FF (0.77 V, 0 C)
     - 247.3 (run 08: 250.8)
     - 182.2 to 287.1

In releases 1.1 and 1.2 the ``clk`` pin presents 14.4 fF at SS (8.7 fF in release 1.0),
because the port's wire runs about 90 um north to the tree's first buffer above the bank
field. In release 1.3 the pin drives one buffer beside it and presents 0.79 fF at SS and
0.91 fF at FF (run 15's Liberty models).

The mean is printed in the log of each model's session, and the minimum and maximum are
the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs for a rising edge. With
the ``BUFx4_ASAP7_75t_L`` that drives ``clk`` in the block's own sign-off, the SS mean was
about 20 ps later on run 06. The model's setup, hold and clock-to-output arcs already contain the insertion
delay, so a top timed with the Liberty model sees it at the clock pin.

``rst_n`` is asynchronous and active low, and may be asserted and released at any time.
Assertion acts at once. ``m_axi_arvalid`` and ``m_axi_rready`` fall without a clock edge,
and ``cmd_ready`` and ``pix_valid`` fall at the second or third rising edge. Release is
synchronized, and the internal reset ends at the fourth rising edge after ``rst_n`` rises,
or the fifth when ``rst_n`` rises within the recovery window before the first. The top
must also reset the interconnect port that serves the block from the same ``rst_n``, so
that reads outstanding at a reset are dropped on both sides. The timing of
each port at a reset is given in the interface specification, section Reset.

In the Liberty model ``rst_n`` has a setup arc to ``clk`` but no hold arc, and no arc to an
output. The path from ``rst_n`` through the synchronizer's asynchronous set and reset to
``m_axi_arvalid`` and ``m_axi_rready`` is not part of the model, and the block's
constraints bound it to one period inside the block.


Port budgets
============

Each budget is the part of the 889 ps period that the top may use outside the block,
counted from the mean clock arrival at the block's registers. It applies to every pin of
the interface, the handshake signal that runs the other way included. An input must arrive
at the block's pin no later than the budget after that edge, and must not change before the
edge. An output leaves the top the budget for wire and setup at the neighbour's register,
and changes no earlier than the edge, so the neighbour's hold must be met with zero delay
from it.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Interface
     - Pins
     - Outside, max
     - Outside, min
   * - AXI read data (``m_axi_r*``)
     - 262
     - 355 ps
     - 0 ps
   * - AXI read address (``m_axi_ar*``)
     - 62
     - 400 ps
     - 0 ps
   * - Command stream (``cmd_*``)
     - 66
     - 445 ps
     - 0 ps
   * - Pixel stream (``pix_*``)
     - 66
     - 400 ps
     - 0 ps
   * - Scan ports in mode func (``scan_*``)
     - 17
     - 445 ps in, 400 ps out
     - 0 ps

The block is timed with each input driven by a ``BUFx4_ASAP7_75t_L`` and each output
loaded with 10 fF, so a neighbour that is weaker or farther away needs a buffer near the
pins. In mode shift the top may use 40% of the 10 ns period on each side. ``rst_n`` carries
no budget.


Scan
====

Full scan uses eight chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by placement.
``scan_en`` is 1 in mode shift at 100 MHz and 0 in functional operation, and ``rst_n`` must
be held high during shift. The kit's scan flops shift through their inverting output, so
a chain of odd length returns its pattern inverted. Only the two synchronizer flops of the
reset are outside the chains.

.. list-table:: Chains on run 06
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops each
     - ``scan_out[i]`` against ``scan_in[i]``
   * - 0 to 5
     - 1,411
     - inverted
   * - 6 and 7
     - 1,410
     - not inverted

The flops of each chain, in shift order, are listed in ``$(BUILD_DIR)/scan_chains.txt``.


Spare cells
===========

The block carries 76 clusters of spare cells for metal-only changes, one on each point of
a 22 um grid that is clear of the macros, with points next to a macro moved beside it. A
cluster holds two ``INVx2``, two ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, one
``AOI22x1``, one ``OAI22x1``, one ``XOR2x2``, one ``SDFHx1``, two ``TIELOx1`` and one
``TIEHIx1`` (all LVT). Every register of the block has a full cluster within 22.0 um
(Manhattan distance between cell centres, run 09).

Instances are named ``spare_cCCrRR_KIND_N``. The tie-low cells hold every spare input, so a
change cuts the input from its tie net (``spare_cCCrRR_tieN_net``) and routes the new net
to it, and connects the spare's output, which is left open. The gates and ties are
``dont_touch`` in the database. The flop's clock pin is already on the nearest leaf of the
clock tree, so using it needs no new clock route. It is on no scan chain. A change that
uses it can hook it into the nearest chain (``SI`` from the neighbour's ``QN``, ``SE`` from
the scan-enable buffer of that neighbour) in the same metal change.

``python3 scripts/check_spares.py DATABASE.odb --table FILE --used-table FILE`` lists the
clusters with their centres and the spares that a change used. The tables below were
written by it from release 1.2's final database (run 11). Release 1.2 uses 20 spares of six
clusters near the command decoder, all 76 clusters keep their cells in place, and every
register still has a cluster within 22.0 um. The free cells of every kind are within
53.5 um of every register; INV and NOR2 are the kinds that reach furthest, from the
decoder's skid buffer.

.. include:: spare_clusters.rst

.. include:: spare_used.rst


Release 1.2
===========

Release 1.2 changes one register field. Both copies of AXI_ATTR, the shadow and the active
one, reset to 0x0C23 instead of 0, so a frame that starts before software writes AXI_ATTR
reads with arcache 0011, arprot 010 (non-secure) and arqos 1100 (display priority). A
REG_WRITE still sets all eleven bits. ``m_axi_arcache``, ``m_axi_arprot`` and
``m_axi_arqos`` show the active copy in every cycle, so after a reset they carry 0x0C23
until the first frame packet is taken.

The change was made in the metal layers alone, on release 1.1's spare cells. No cell was
added, removed, moved or resized, and the fill is release 1.1's. Ten registers take the OR
of their old next state with the internal reset, each through a spare INV and a spare NOR2
or NAND2. 41 nets were routed again, on M2 to M4. The masks that change are M1 (via landing
pads on the cell pins), V1, M2, V2, M3, V3 and M4. M5 to M9 and V4 upward are release 1.1's,
shape for shape, as sign-off's ``frozen`` check shows. The pins, the LEF abstract and the
outline are unchanged.

Release 1.2 builds from its commit, ``4645b02``, where its RTL, model and testbench changes
are patches that make applies to a copy of release 1.1's sources. From release 1.3 on, the
change is part of ``rtl/``, the testbench, the model and the cases.


Release 1.3
===========

Release 1.3 rebuilds every layer below the top metal with release 1.2's function, outline
and pins. The LEF's pin sections are byte-equal to release 1.2's, and the pin order file is
unchanged. The LEF's blanket obstruction on each of its eleven layers now ends at
y = 154.067 um instead of 153.959 um. The top sees these changes in run 15's views:

.. list-table:: Liberty models, release 1.2 against run 15 (ps unless stated)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2, SS / FF
     - Run 15, SS / FF
   * - ``clk`` pin capacitance (fF)
     - 14.39 / 14.62
     - 0.79 / 0.91
   * - Clock tree path, min to max
     - 296.2 to 451.1 / 182.2 to 287.1
     - 307.5 to 506.0 / 186.2 to 298.7
   * - Clock to output, range
     - 541.7 to 957.2 / 319.9 to 529.4
     - 559.5 to 985.9 / 320.0 to 556.1
   * - Input hold arcs, range
     - 244.6 to 300.7 / 147.3 to 191.7
     - 171.6 to 311.2 / 134.4 to 194.9

The mean clock arrival at the registers is 441.1 ps at SS in run 15, against 424.3 ps in
release 1.2, because the port buffer, the smaller branch buffers and the longer bank leads
add delay. The block drew 45.5 mW on the workload in run 15, 20.9 mW of it in
standard cells, against 46.2 and 21.7 mW in release 1.2. The macros' share is unchanged.


Metal-only changes
==================

A later change can be made the same way as release 1.2's, on the spare cells of a signed-off
release and in the metal layers alone. The base release's sources and flow stay as they are,
so that make rebuilds its final database in ``$(BUILD_DIR)``. The change gets a folder of
its own, ``eco/NAME``, with a design description (``design.json``) that names its sources,
the changed files among them. Its sign-off configuration, ``signoff/ebro_dwb_NAME.toml``,
takes the same limits and reads that description and the change's build folder. It also
carries a ``[frozen]`` table against the base release's final database for M5 to M9 and
V4 upward, and goals of zero cells added, removed, resized and moved. Release 1.2's
configuration, ``signoff/ebro_dwb_eco1.toml`` at ``4645b02``, is the example.

``make metal-eco-final ECO=eco/NAME`` runs the stages below into
``$(BUILD_DIR)_NAME`` (``ECO_DIR`` can name another folder). Each reruns when the content
of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Stage
     - Work
     - Output
   * - Synthesis
     - The changed sources through the base release's synthesis script
     - ``1_synth.v``
   * - Netlist comparison (``eco/netlist_diff.py``)
     - A bit-parallel random simulation of both netlists finds the registers whose next
       state changed, their cones and the change. Only an OR with another register's output
       is mapped at present
     - ``changes.csv``, ``cones.txt``
   * - Mapping (``eco/map.py``)
     - Each change goes on a spare INV and a NOR2 or NAND2 of the nearest free clusters,
       with its second input from the nearest branch of the other register's buffer tree
       that is routed no higher than M4. The new nets are named ``NAME_*``
     - ``7_eco_map.odb``, ``eco_nets.txt``, ``eco_spares.csv``
   * - Routing (``eco/route.py``)
     - The touched nets are routed on M2 to M4 in a scratch copy in which every other wire
       is an obstruction, and the new wires are copied into the database
     - ``7_eco_route.odb``
   * - Final (``eco/finish.tcl``)
     - Database, netlist, parasitics, and GDS by the base flow's own GDS step
     - ``6_final.odb``, ``6_final.spef``, ``6_final.gds``

``make metal-eco-views ECO=eco/NAME`` writes the hand-off views from the change's final
database by the base release's recipe, and ``make metal-eco-slack ECO=eco/NAME`` gives the
setup and hold slack of each changed register at SS, TT and FF before and after the change.
``make metal-eco-diff-bad`` (also ``make eco1-diff-bad``) shows the netlist comparison
failing on two equal netlists, as it must. The spare-cell check
(``scripts/check_spares.py``) lists the spares that a change used, and ``make
check-spares-bad`` shows it failing on an unfinished change.


Decoupling capacitance
======================

Row gaps are filled with ``DECAPx10`` to ``DECAPx1`` where they fit and with filler
elsewhere. The kit ships no Liberty view of the decap cells, so the sign-off power check
counts neither their capacitance nor their leakage. Both come from the kit's transistor
netlists in ngspice at TT (0.7 V, 25 C), the power check's corner, in
``flow/ebro_dwb/decap_cells.csv``, which ``scripts/decap_table.py`` writes.

.. list-table:: Decap and filler in the final database of run 09 (``make decap-report``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cells, LVT and SLVT
     - Count
     - Capacitance (pF)
     - Leakage at TT (uW)
   * - ``DECAPx10``
     - 24,903
     - 135.0
     - 0.561
   * - ``DECAPx6``
     - 9,469
     - 31.1
     - 0.128
   * - ``DECAPx4``
     - 7,359
     - 16.3
     - 0.066
   * - ``DECAPx2``
     - 11,215
     - 12.9
     - 0.051
   * - ``DECAPx1``
     - 9,352
     - 5.3
     - 0.021
   * - All decap cells
     - 62,298
     - 200.6
     - 0.827
   * - ``FILLER`` and ``FILLERxp5``
     - 46,151
     - 
     - 

The leakage is gate tunnelling in the decap transistors. The same ngspice set-up reads
0.56 to 0.80 of the TT Liberty's leakage on reference inverters and buffers, so the decap
leakage is good to about a factor of two. It is small either way.


Memory port
===========

The block tolerates a read latency of about 450 ns at full rate and keeps the display rate
up to about 650 ns. Both figures are derived from the prefetch depth in
the interface specification, section Read latency, and are not measured. The testbench's
workload run uses 300 ns. Each instance reads about 10.6 GB/s at the display rate and up
to about 14.4 GB/s while it runs at full rate.


What the top provides
=====================

- ``clk`` balanced against the block's mean insertion delay, and ``rst_n`` shared with the
  block's interconnect port.
- An AXI4 read port with 256-bit data, 40-bit addresses and a 1-bit ID. ARSIZE is tied to
  32 bytes and ARBURST to INCR at the interconnect, and ARLOCK to a normal access. The port
  returns exactly ARLEN + 1 beats per read and never a beat with an ID that has no open
  read. Beats of the two IDs may interleave.
- Acceptance of up to 18 open reads (2 mesh and 16 tile bursts) for the full prefetch
  depth. Fewer only slows the block through ``m_axi_arready``.
- A command source and a pixel sink with valid/ready handshakes within the port budgets.
  The sink may apply back-pressure at any time.
- The eight scan chains connected to the chip's scan controller.
- The M8 grid over the block, landing on its M7 straps within the top's share of the IR
  drop, and no top shapes on M1 to M7 over the block.


Rebuilding the views
====================

After ``make final``, ``make views`` writes the views in five OpenROAD sessions (abstract
and netlists, a model for each corner, an SDC for each mode), with logs under
``$(BUILD_DIR)/logs``. It reruns when the final database, its parasitics, the view script,
the flow settings, the constraints or the sign-off SDC helper change. Before it writes
``SHA256SUMS`` it runs ``scripts/check_views.py``, which compares the port names,
directions and bus widths of the LEF, both models, both netlists and the pin order file,
and holds the LEF to the layer rules above. ``make check-views`` runs that check alone,
and ``make views-bad-case`` shows it failing on a LEF without ``pix_ready`` and a fast
model in which ``cmd_valid`` is an output. On run 06 the sessions took 12 to 67 s each and
under 4 minutes in all, with at most 2.5 GB of memory.

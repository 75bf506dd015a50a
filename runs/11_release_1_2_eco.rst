Run 11: release 1.2, AXI_ATTR resets to 0x0C23, made on release 1.1's spare cells
===================================================================================

Display-processor integration asked that both copies of AXI_ATTR, the shadow and the active
one, reset to 0x0C23 instead of 0 (arcache 0011, arprot 010, arqos 1100). The display port of
the interconnect answers a secure read with an error, so a frame sent after reset and before
software writes AXI_ATTR had every beat flagged, and reads at QoS 0 lose arbitration to the
CPUs. A REG_WRITE still sets all eleven bits. Release 1.1's base layers are fixed, so the
change is made in the metal layers alone, on the spare cells that release 1.1 placed.

Run 11 is the ECO as ``make`` builds it (``eco/eco1/flow.mk``) at ``7bfd2d0``, on run 10's
build of release 1.1, which was copied in unchanged (every base stage's inputs hash the same,
so make reran none of them). Both sign-off configurations then ran in full on that build.

The change that synthesis gave
------------------------------

``eco/eco1/decoder.patch`` changes the two reset branches. ``make eco1-source`` applies it,
with the patches of the reference model, the testbench and the design description, to a copy
in ``build/eco1``, and the copy is synthesized exactly as release 1.1 was.
``eco/eco1/netlist_diff.py`` simulates both netlists side by side on 4,096 random vectors, with
every register state, input and macro output named so that both see the same values. Of
12,578 endpoints (register next states, clock gate and macro inputs, output ports) exactly
ten changed, and for each the new function is the old one ORed with ``reset_stage2_r``, the
internal reset.

.. code-block:: text

   endpoints compared: 12578 (12578 in 1_synth.v, 12578 in 1_synth.v)
   endpoints whose function changed: 10

   register m_axi_arcache[0]: 4 gates, support register reset_stage2_r, register u_decoder.shadow_arcache_r[0]
     change: OR register reset_stage2_r
     NAND2x1_ASAP7_75t_L _109396_ (_049072_, _002505_) -> _011781_
     BUFx2_ASAP7_75t_L _109395_ (_044591_) -> _049072_
     BUFx2_ASAP7_75t_L _102742_ (_044218_) -> _044591_
     BUFx2_ASAP7_75t_L _102367_ (_011501_) -> _044218_

Synthesis builds each new next state as a NAND2 of the source register's inverted output and
a buffered low-active reset (``m_axi_arcache[0]`` is the active copy's bit, named after the
port that it drives). The full list is ``build/ebro_dwb_eco1/cones.txt``.

Spares used
-----------

``eco/eco1/map.py`` puts each OR on a spare INV and a spare NOR2 (with a reset net that is
high in reset) or NAND2 (with one that is low), taken from the free clusters nearest the
cut. A cluster has two INVs, so it serves two registers, and the ten changes all sit near the
command decoder. The reset comes from the nearest net of ``reset_stage2_r``'s buffer tree
that is routed no higher than M4, never from its root.

.. list-table:: Spares used by run 11 (``build/ebro_dwb_eco1/eco_spares.csv``)
   :header-rows: 1
   :widths: 24 8 22 24 8 8 10

   * - Register
     - Cluster
     - Cells
     - Cut
     - To cut (um)
     - To register (um)
     - Reset net
   * - ``m_axi_arcache[0]``
     - c06r00
     - INV, NAND2
     - ``place14434/A``
     - 39.2
     - 107.8
     - ``net20382``
   * - ``m_axi_arcache[1]``
     - c07r00
     - INV, NOR2
     - ``place14435/A``
     - 12.9
     - 98.8
     - ``_047962_``
   * - ``m_axi_arprot[1]``
     - c08r00
     - INV, NOR2
     - in front of ``_107924_``
     - 20.4
     - 57.9
     - ``net15721``
   * - ``m_axi_arqos[2]``
     - c07r00
     - INV, NOR2
     - ``place14431/A``
     - 14.4
     - 102.9
     - ``_047962_``
   * - ``m_axi_arqos[3]``
     - c08r00
     - INV, NOR2
     - in front of ``_130314_``
     - 21.3
     - 151.6
     - ``net15721``
   * - ``shadow_arcache_r[0]``
     - c06r00
     - INV, NAND2
     - D
     - 38.0
     - 38.0
     - ``net20382``
   * - ``shadow_arcache_r[1]``
     - c09r00
     - INV, NOR2
     - D
     - 44.8
     - 44.8
     - ``net15712``
   * - ``shadow_arprot_r[1]``
     - c08r01
     - INV, NOR2
     - D
     - 42.3
     - 42.3
     - ``net15708``
   * - ``shadow_arqos_r[2]``
     - c08r01
     - INV, NOR2
     - D
     - 44.0
     - 44.0
     - ``net15708``
   * - ``shadow_arqos_r[3]``
     - c09r00
     - INV, NOR2
     - D
     - 42.9
     - 42.9
     - ``net15712``

Holding the upper masks
-----------------------

Every net whose pins change is routed again, so its old wire goes. The five active-copy
registers stand along the south edge between x = 40 and 138 um, while the gates that make
their next state sit beside the shadow copy at x = 170 um. Their D nets run up to 130 um on
M5 and M6. Three attempts were made.

1. Cut at every D pin (the first mapping). The old wires of five touched nets reached M6
   (``_011782_``, ``net14348``, ``net14431``, ``net14433``, ``net14435``), so rerouting them
   on M2 to M4 would have changed M5 and M6. This mapping was routed once with the other nets
   held as special nets: the router reached 0 violations and then OpenROAD stopped on signal
   11 in ``dbITerm::setAccessPoint`` while writing access points. ``pin_access`` alone stops
   the same way on such a copy, so special signal nets cannot hold the other wires here.
2. Cut on the first net from D back to the next-state gate that runs no higher than M4. The
   buffers between the gate and the long net pass the change on, so three of the five moved
   to the short net at the gate. Two registers have no such net (``m_axi_arprot[1]`` and
   ``m_axi_arqos[3]``, whose long net is the gate's own output).
3. For those two, the change goes in front of the gate. Each is a NOR2 of a data net ``a``
   and a reset net that is high in reset, so old = ~a & ~reset and new = ~a | reset =
   NOR2(x, x) with x = NOR2(~a, reset). The spare INV and NOR2 make x, which drives both
   inputs of the gate. The nets that change are the short ones around the gate. With this,
   every touched net's old wire lies on M4 or below (map log: "old wires of the touched nets
   reach M4").

``eco/eco1/route.py`` then routes the 41 touched nets in a scratch copy of the mapped
database in which every other net's wire is an obstruction of the same shapes (2,953,985 of
them) and the net itself is gone, so the router cannot move it. Global and detailed routing
are held to M2 to M4. The router's violations went 295, 30, 12, 1, 1, 0 over six iterations,
and the stage took 16 minutes on 8 threads, with 940 um of new wire. The new wires are then decoded from the
scratch copy and encoded on the same nets of the mapped database, which still holds every
other wire as release 1.1 had it. The copy was checked against 3,000 of release 1.1's nets:
the copied wires equal the originals, opcode for opcode.

Sign-off's ``frozen`` check against release 1.1's final database:

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   base_layers 0 changes, pins 0, pin_order 0, outline 0
   layer/M5 ... layer/M9, layer/V4 ... layer/V9: 0 changes each
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 41

The masks that change are M1 (the via landing pads on the cell pins), V1, M2, V2, M3, V3 and
M4. On the 41 nets, release 1.1 had 958 shapes on M2, 724 on M3 and 106 on M4, and release
1.2 has 1,272, 1,430 and 510.

Timing, before and after
------------------------

Sign-off's slack in both modes at SS, TT and FF, on run 10's final database (release 1.1)
and on run 11's (release 1.2), with the same parasitic extraction and 5% OCV. Both runs are
``signoff run`` of each configuration on run 11's build.

.. list-table:: Worst slack in mode func, ps (sign-off)
   :header-rows: 1
   :widths: 24 14 14 40

   * - Check
     - Release 1.1
     - Release 1.2
     - Path of release 1.2
   * - Setup at SS
     - +6.633
     - +6.625
     - bank 1 read data into P5
   * - Hold at SS
     - +16.6
     - +16.6
     - blender phase copy
   * - Hold at TT
     - +13.7
     - +13.6
     - active to shadow zone register
   * - Hold at FF
     - +6.4
     - +6.4
     - lane dx into the decoder
   * - Output setup at SS
     - +135.9
     - +134.5
     - ``reset_stage2_r`` to ``pix_valid``

Shift mode keeps +5.53 ns of setup at SS and the func hold figures. Port register skew is
32.0 ps at SS (limit 44.5), clock-pin slew 48.1 ps at TT, and no pin is over its slew or
capacitance limit. IR drop is 0.67% on VDD and 0.78% on VSS, and power on the workload is
46.209 mW (46.208 before).

The ten registers, from ``make eco1-slack`` (the flow's timing of ``eco/eco1/slack.tcl``, one
corner a session, on each final database with its extracted parasitics; sign-off's OCV is
not in these figures):

.. list-table:: Slack at the changed registers' D pins, ps
   :header-rows: 1
   :widths: 30 12 12 12 12

   * - Register
     - Setup SS, 1.1
     - Setup SS, 1.2
     - Hold FF, 1.1
     - Hold FF, 1.2
   * - ``m_axi_arcache[0]``
     - 411.1
     - 270.3
     - 64.3
     - 119.5
   * - ``m_axi_arcache[1]``
     - 455.7
     - 402.1
     - 53.0
     - 73.3
   * - ``m_axi_arprot[1]``
     - 504.7
     - 378.1
     - 15.0
     - 48.6
   * - ``m_axi_arqos[2]``
     - 448.3
     - 381.9
     - 57.0
     - 81.4
   * - ``m_axi_arqos[3]``
     - 414.1
     - 285.5
     - 55.5
     - 90.1
   * - ``shadow_arcache_r[0]``
     - 527.0
     - 388.4
     - 40.2
     - 71.7
   * - ``shadow_arcache_r[1]``
     - 527.8
     - 169.8
     - 15.5
     - 58.4
   * - ``shadow_arprot_r[1]``
     - 529.2
     - 365.3
     - 20.0
     - 66.2
   * - ``shadow_arqos_r[2]``
     - 528.1
     - 368.1
     - 19.9
     - 67.6
   * - ``shadow_arqos_r[3]``
     - 530.9
     - 162.6
     - 28.3
     - 73.5

Every changed register gains hold margin and keeps at least 162 ps of setup. The two shadow
bits that took cluster c09r00, about 44 um away, lost the most, on a round trip of about
90 um on M2 to M4. The full table, with TT, is ``build/ebro_dwb_eco1/slack.csv``.

Sign-off
--------

Release 1.1's configuration (``signoff/ebro_dwb.toml``) gave ``SIGNOFF PASS`` with 30 checks
passed, ``rebuilt`` against ``handoff/release_1.1`` among them. The split of the shared
settings into ``signoff/ebro_dwb.common.toml`` changed none of its figures.

Release 1.2's configuration (``signoff/ebro_dwb_eco1.toml``) passed every check but one:
``SIGNOFF FAIL ebro_dwb_eco1 (not signed off): 30 passed; failed: record``. The record check
needs rows for the configuration in ``runs/signoff.csv``, which did not exist yet. A second
whole run on the same build with ``--record`` gave ``SIGNOFF PASS ebro_dwb_eco1: 30 passed``
and wrote the 16 rows of ``ebro_dwb_eco1``, with the same figures as the first run. DRC found
no marker (258 rules), LVS passed with no short, routing has no open, short or rule
violation, and the kit has no antenna rules (antenna N/A, as for release 1.1). equiv proved
all 11,296 registers' next states against the patched RTL's synthesis, and rtl compared the
netlist with the patched RTL. The bench passed all twelve runs on the patched copy and on
both netlists from three random starts and all ones, coverage was 99.7% of lines and 99.4%
of branches, and the mutant bars passed (29 of 30, 18 of 20).

Every own check passed on the ECO's final database, with the patched sources for the RTL
checks: reset (no unknown output), latency (8 to 13 cycles), stage balance, fanout (24),
SLVT share (1.0%), scan shift through all eight chains, and the spare check (20 spares used,
every register within 22.0 um of a full cluster, free cells of every kind within 53.5 um).

What failed and what went unchecked
-----------------------------------

- The first full sign-off of release 1.2 failed ``record``, because ``runs/signoff.csv`` had
  no rows for it. The ``--record`` run above wrote them.
- The first routing attempt, with the other nets held as special nets, stopped on signal 11
  after routing. Attempts 1 and 2 are judged on the mapping's own figure (the highest layer of
  the wires that they would reroute); attempt 2 was never routed.
- ``rtl`` proved 10,677 of release 1.2's 11,391 registers and left 714 compare points to 64
  random runs of 20,000 cycles, against 10,679 and 712 for release 1.1. None of the ten
  changed registers is among them, and ``equiv`` proved all 11,296 registers against the
  patched RTL's synthesis.
- The slack of the ten registers comes from the flow's timing without sign-off's OCV.
  Sign-off's own figures cover them only through the design's worst paths.
- The SRAM models are typical-only and the Liberty models carry no OCV, as in release 1.1.
  The three surviving mutants are release 1.1's.
- This run does not show that the head rebuilds release 1.2 from a clean checkout. That is
  the signing run's job (README, section Status).

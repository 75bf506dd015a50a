===========================
Ebro-DWB integration notes
===========================

Ebro-DWB is a hard macro for the display-processor top, placed once per eye. Each instance
has a separate AXI4 read port, command stream and pixel stream, and one clock. The outline
was fixed at RTL freeze from the synthesized area: a core of 244.512 x 152.820 um and a die
of 246.672 x 154.980 um (38,229 um2), with the long edge south. All signal pins are on the
south edge, and the block uses M1 to M7.


Hand-off views
==============

The Makefile builds all views from a clean checkout of the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - View
     - Content
     - Corner or mode
   * - GDS
     - Layout of the block. The kit's SRAM macros have no drawn layout, so their cells
       are placeholders
     -
   * - LEF
     - Outline, signal pins on M5 and M7, supply pins on the M7 straps, obstructions on
       M1 to M7
     -
   * - Liberty
     - Timing model of the ports and the clock pin
     - SS (0.63 V, 100 C) and FF, mode func
   * - Netlist
     - Final gate-level Verilog with the scan chains
     -
   * - SPEF
     - Parasitics extracted from the routed block
     -
   * - SDC
     - Clock, port budgets and exceptions
     - Modes func and shift
   * - Pin order file
     - The signal pins from west to east, each with its layer and position
     -

The Liberty model and the SDC describe the block only in the modes and corners listed.
Figures that rest on the typical-only SRAM views are estimates.


Pins
====

All 475 signal pins are on the south edge, on M5 and M7, in groups from west to east: read
address, read data, clock and reset, command stream, pixel stream and scan. This is the
order of the neighbours along the display-pipeline spine. Within a group the buses run
from bit 0 in the west. The read-data group spans the tile-cache banks at about 0.43 um a
pin, with ``m_axi_rdata[127:0]`` in its west half, ``m_axi_rdata[255:128]`` in its east
half and the R control pins between them. The exact positions are in the pin order file
and the LEF. The ports themselves are described in the interface specification.


Supply
======

VDD and VSS are the block's M7 straps, which run north to south across the block. The top
grid lands on them from M8 with vias at every crossing. M8 and M9 over the block belong to
the top grid, and the top puts no shapes on M1 to M7 over the block. The specification's
SRAM estimates are 2.0 mW for each of the six 256x128 macros and 1.2 mW for each of the
two 256x64 macros, 14.4 mW in all. The power of the logic comes from the workload run's
activity and is reported in the README.

IR-drop share
-------------

The block keeps its static drop to at most 3% per rail (21 mV at 0.7 V), measured from its
M7 supply pins. The drop of the top grid down to those pins adds to it, so the top must
keep the drop of its grid at the block's pins within the chip's budget less these 3%.


Clock and reset
===============

``clk`` is the only clock, at 1.125 GHz in mode func and 100 MHz in mode shift. The block
contains its clock tree from the pin. The Liberty model carries the insertion delay from
the pin to the registers, and the top balances the block's clock pin against it, because
the port budgets count from the mean clock arrival at the block's registers.

``rst_n`` is asynchronous and active low. It may be asserted at any time and released at
any time, since the block synchronizes the release. It must also reset the interconnect
port that serves the block, so that reads outstanding at a reset are dropped on both
sides. During scan shift ``rst_n`` is held high and ``scan_en`` is 1. In functional
operation ``scan_en`` is 0. The behaviour of each port at a reset is given in the
interface specification, section Reset.


Port budgets
============

Each budget is the part of the 889 ps period that the top may use outside the block,
counted from the mean clock arrival at the block's registers. It applies to every pin of
the interface, the handshake signal that runs the other way included.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Interface
     - Pins
     - Outside budget
   * - AXI read data (``m_axi_r*``)
     - 262
     - 355 ps
   * - AXI read address (``m_axi_ar*``)
     - 62
     - 400 ps
   * - Command stream (``cmd_*``)
     - 66
     - 445 ps
   * - Pixel stream (``pix_*``)
     - 66
     - 400 ps

The block is timed with each input driven by a ``BUFx4_ASAP7_75t_L`` and each output
loaded with 10 fF. In mode shift the top may use 40% of the 10 ns period on each side.
``rst_n`` carries no budget. Its assertion must reach the block's synchronizer and AXI
handshake gate within one period of the pin.


Memory port
===========

The block tolerates a read latency of about 450 ns at full rate and keeps the display rate
up to about 650 ns. Both figures are derived from the prefetch depth in
the interface specification, section Read latency, and are not measured. The testbench's
workload run uses 300 ns. Each instance reads about 10.6 GB/s at the display rate and up
to about 14.4 GB/s while it runs at full rate.


What the top provides
=====================

- ``clk`` balanced against the block's insertion delay, and ``rst_n`` shared with the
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
- The M8 grid over the block, landing on its M7 straps, and no top shapes on M1 to M7
  over the block.

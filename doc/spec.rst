======================
Ebro-DWB specification
======================

Ebro-DWB corrects lens distortion and vignetting for one eye of the AR display
processor. For every output pixel it interpolates a mesh of offsets to find a source
position, filters the source frame bilinearly at that position and multiplies each colour
channel by a gain. The mesh and its gains are not fixed. They are blended every frame from
the four calibration zones of the eyebox nearest to the measured eye position. The chip
carries two instances, one per eye, and each drives a 3,840 x 3,840 microdisplay at 90 Hz.

The display needs 3,840 x 3,840 x 90 = 1.327 Gpixel/s, which at 1.125 GHz is 1.18 pixels
per cycle averaged over a frame. The block produces two pixels per cycle between tile fills
(2.25 Gpixel/s) while each pair fits one read window, as every pair does whose two source
positions are at most one pixel apart. A split pair takes a second bank cycle. With the
fills of a typical tile counted it sustains about 1.6 pixels per cycle, which leaves about
35% in hand for the read latency and for tiles that need more fills.

The block is one flat hard macro in ASAP7 with one clock. The level, its top module and
its sign-off configuration are all named ``ebro_dwb``. We keep it flat because a flat run
of about 50,000 cells is short, and because the tightest paths run from the tile-cache
macros through the tap crossbar into both lanes, which is where a partition boundary would
have to be budgeted.

What is seen at the ports, the packet and register formats and the memory layouts are
given in the interface specification. This document covers the inside of the block.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Value
   * - Clock
     - 1.125 GHz (889 ps) at SS (0.63 V, 100 C) with OCV, hold also at FF. Setup
       uncertainty 27 ps, hold uncertainty 8 ps
   * - Rate
     - 1.18 pixels per cycle sustained, the display's 1.327 Gpixel/s
   * - Modes
     - Functional, and scan shift at 100 MHz. Full scan in eight chains of similar length,
       clock gating throughout
   * - Port budgets
     - AXI read data and response 355 ps, read address 400 ps, command stream 445 ps, pixel
       stream 400 ps
   * - Outline
     - 1.6:1 rectangle with the long edge south, 54% starting utilization, fixed at RTL
       freeze: core 244.512 x 152.820 um, die 246.672 x 154.980 um
   * - Pins
     - About 480 signal pins, all on the south edge, from west to east read address, read
       data, command stream, pixel stream
   * - Layers
     - M1 to M7 for signals. M8 and M9 belong to the top grid
   * - Vt mix
     - SLVT at most 25% of cells, LVT unrestricted
   * - IR drop
     - Static drop at most 3% per rail, with 2.0 mW per 256x128 macro and 1.2 mW per
       256x64 macro as estimates
   * - Latency
     - Pixel issue to pixel out, without fill stalls, at most 22 cycles
   * - Stage balance
     - At SS, each pixel-pipeline stage's worst path between 70% and 100% of the period
       after uncertainty
   * - Fanout
     - No datapath register drives more than 24 sinks


Data flow
=========

Configuration arrives as packets on the command stream. A frame packet starts a frame and
carries the eye position. The zone blender turns the eye position into four weights and
blends the meshes of the four zones, one mesh row at a time, into the blended-vertex
buffers. The prefetcher walks the output frame in 16 x 16 tiles, a few tiles ahead of the
lanes. For each output tile it reads the four blended vertices of the tile's mesh cell,
works out which 16 x 16 source tiles the tile's pixels can touch, fetches those that are
not already in the tile cache and queues a descriptor. The pixel pipeline takes the
descriptors in order and produces each tile, two horizontally adjacent pixels per cycle,
into the output FIFO, which drives the pixel stream.

Mesh rows and source tiles share one AXI read port with 256-bit data. Mesh beats pass
through a merge buffer into the staging buffers. Tile beats are paired and written
straight into the four tile-cache banks.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Job
   * - Packet decoder
     - ``dwb_cmd_decoder``
     - Command skid buffer, packet parsing, shadow and active register sets, frame start
       and the held frame packet
   * - Zone blender
     - ``dwb_zone_blender``
     - Zone cell and smoothstep weights, four-zone blend vertex by vertex, the two staging
       buffers and the two blended-vertex buffers
   * - Prefetcher
     - ``dwb_prefetcher``
     - Output-tile walker, descriptor builder, slot table, AXI read master, R skid buffer,
       merge buffer and fill writes
   * - Pixel pipeline
     - ``dwb_pixel_pipe``
     - Front ends of both lanes, pair queue, bank arbiter, the four tile-cache banks and the
       tap crossbar, back ends of both lanes, output FIFO

Each SRAM, clock gate and synchronizer sits behind a wrapper: ``dwb_sram_256x128``,
``dwb_sram_256x64``, ``dwb_clock_gate`` and ``dwb_sync``. All linear interpolation uses
``dwb_lerp``. The sizing parameter ``BLEND_MULTIPLIERS`` of the top module sets the number
of 17 x 15 multipliers in the zone blender (20, 10 or 5).


Arithmetic
==========

All arithmetic is on integers, and the reference model follows this section bit for bit.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 40 36 24

   * - Quantity
     - Format
     - Bits
   * - Pixel channel (R, G, B)
     - unsigned integer
     - 10
   * - Mesh offsets dx, dy
     - signed 9.6 (1/64 pixel)
     - 15
   * - Channel gains
     - unsigned 1.9
     - 10
   * - Eye position, zone centres cx, cy
     - unsigned
     - 16
   * - Reciprocal cell widths rx, ry
     - unsigned
     - 16
   * - Cell position t, smoothstep h, weights w
     - unsigned 1.16 (0 to 65,536)
     - 17
   * - Source coordinate sx, sy
     - signed, 1/64 pixel
     - 19 before the clamp, 18 after
   * - Mesh-cell fractions fx, fy
     - unsigned, 1/32
     - 5
   * - Filter fractions ax, ay
     - unsigned, 1/64
     - 6

Linear interpolation
--------------------

The block interpolates with one function ::

    lerp(a, b, f, n) = a + (((b - a) * f + 2^(n-1)) >>> n)

with an arithmetic shift. It rounds to nearest with ties up, and the result always lies
between ``a`` and ``b``, so no width grows. For example ``lerp(100, 103, 32, 6)`` and
``lerp(103, 100, 32, 6)`` both give 102, since 101.5 rounds up in either direction.
``dwb_lerp`` implements it for signed and unsigned operands.

Zone weights
------------

The weights are computed once per frame, when the frame starts. Along x, the cell index
``i`` is the largest index in 0 to nx-2 with ``cx[i] <= eye_x``, or 0 when there is none.
Then ::

    d  = eye_x - cx[i]                      17 bits, signed
    t  = 0                                  when d < 0
    t  = min((d * rx[i]) >> 8, 65536)       otherwise, 16 x 16 = 32-bit product
    t2 = (t * t + 32768) >> 16
    t3 = (t2 * t + 32768) >> 16
    hx = min(max(3 * t2 - 2 * t3, 0), 65536)

The same steps with cy, ry, ny and eye_y give ``j`` and ``hy``. The products of the
smoothstep are 17 x 17 bits. Software sets ``rx[i]`` near 2^24 / (cx[i+1] - cx[i]), so
that ``t`` reaches 1.0 at the next centre. Because ``rx`` has 16 bits, a cell must be at
least 256 units wide for that. The weights are ::

    w01 = (hx * (65536 - hy)) >> 16
    w10 = ((65536 - hx) * hy) >> 16
    w11 = (hx * hy) >> 16
    w00 = 65536 - w01 - w10 - w11

Truncation keeps ``w00`` non-negative, and the four weights sum to 65,536 without error.
They belong to zones ``z00 = j * nx + i``, ``z01 = z00 + 1``, ``z10 = z00 + nx`` and
``z11 = z10 + 1``. As a check, an eye halfway between the centres on both axes gives
``t = 32768``, ``h = 32768`` and four weights of 16,384.

Zone blend
----------

Each blended vertex field is a weighted sum with one rounding at the end ::

    F = (w00 * F00 + w01 * F01 + w10 * F10 + w11 * F11 + 32768) >>> 16

for the five fields dx, dy (15 bits, signed) and the R, G, B gains (10 bits, unsigned). An
offset product is 17 x 15 bits and fits in 32 bits signed, and the sum of four fits in 32
bits as well because the weights sum to 2^16. A gain product needs 26 bits. The result
always lies within the range of its four inputs, so nothing saturates. The spare bits of
a blended vertex are 0.

With 20 multipliers the blender finishes one vertex per cycle, with 10 two cycles a vertex
and with 5 four. The sums are exact, so the blended mesh does not depend on the setting.

Mesh interpolation and source coordinate
----------------------------------------

An output pixel (x, y) lies in mesh cell (x >> 5, y >> 5) at fractions ``fx = x & 31`` and
``fy = y & 31``. The cell's vertices are v00, its x neighbour v01, its y neighbour v10 and
v11. Each of the five fields is interpolated along x on both edges and then along y ::

    top    = lerp(F(v00), F(v01), fx, 5)
    bottom = lerp(F(v10), F(v11), fx, 5)
    F      = lerp(top, bottom, fy, 5)

The source coordinate in 1/64 pixel is ``sx = (x << 6) + dx`` and ``sy = (y << 6) + dy``.
It needs 19 bits signed and is clamped to 0 to (W-1) * 64 and 0 to (H-1) * 64, where W and
H are the frame's width and height in pixels. Then ``ix = sx >> 6`` and ``ax = sx & 63``,
and likewise ``iy`` and ``ay``. The taps are ::

    x0 = ix        x1 = ix + (ax != 0)
    y0 = iy        y1 = iy + (ay != 0)

Because of the clamp, ``x1`` stays at or below W-1 and a coordinate pushed outside the
frame repeats the edge pixel. Taking the second tap only for a non-zero fraction changes
no result, since ``lerp(a, b, 0, 6) = a``, but it keeps an output tile that is not shifted
inside a single source tile (see Descriptor box).

Bilinear filter and gain
------------------------

Each channel c is filtered from the four taps ::

    top    = lerp(P(x0, y0).c, P(x1, y0).c, ax, 6)
    bottom = lerp(P(x0, y1).c, P(x1, y1).c, ax, 6)
    v      = lerp(top, bottom, ay, 6)

and then multiplied by its 1.9 gain g, rounded to nearest even at the binary point and
saturated ::

    p = v * g                   10 x 10 = 20 bits
    q = p >> 9,  r = p & 511
    q = q + 1                   when r > 256, or r == 256 and q is odd
    out = min(q, 1023)

For example v = 1 with g = 0.5 gives 0, v = 3 with g = 0.5 gives 2, and v = 700 with
g = 1.5 gives 1,050, which saturates to 1,023.


Pixel pipeline
==============

Lane 0 takes the even pixel and lane 1 the odd pixel of each pair. The lanes run in two
parts joined by a four-entry pair queue.

The front end (P1 to P3) walks the current descriptor's output tile, row by row from the
top and pair by pair from the left, 128 pairs a tile. It interpolates the mesh, forms both
source coordinates and their taps, decides whether the pair fits one read window and
writes the pair into the queue with its bank addresses. The front end stalls as a whole on
a registered almost-full from the queue.

The back end (P4 to P7) has no stall signal. Its first stage is the bank arbiter. Each
cycle it grants the banks either to a fill write, which has priority, or to the pair at
the head of the queue. The head pair is granted only when every slot in its tile's slot
mask is filled (cache rule 1) and the output FIFO has a free entry for every pair in P4 to
P7. A pair that fits one window takes one bank cycle. Any other pair is split and takes
two, lane 0 first, each lane with a window of its own, and its beat enters the FIFO when
lane 1 leaves P7. Because of the credit check, back-pressure on ``pix_ready`` does not
reach a pipeline register, and the SRAM outputs need not be held.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 14 76

   * - Stage
     - Part
     - Work
   * - P1
     - Front end
     - Output coordinates, mesh-cell fractions, lerps along x for the five fields, both
       lanes
   * - P2
     - Front end
     - Lerps along y
   * - P3
     - Front end
     - Source coordinate, clamp, taps, window check, bank addresses, queue write
   * - P4
     - Back end
     - Bank arbiter, rule 1 and credit check, bank addresses and fill data to the SRAM
       pins
   * - P5
     - Back end
     - SRAM access, tap crossbar, start of the horizontal filter lerps
   * - P6
     - Back end
     - Rest of the horizontal lerps, vertical lerps
   * - P7
     - Back end
     - Gain product, rounding, saturation, output FIFO write

Each pixel-pipeline register carries its stage in its name (``p1_..._r`` to ``p7_..._r``,
for example ``p5_tap_r``), so the stage-balance script can group endpoints by stage.

Latency
-------

From issue in P1 to ``pix_valid``, a pair takes the seven stages, one cycle in the pair
queue and one in the output FIFO, which is 9 cycles with ``pix_ready`` high and no fill in
the way. A split pair takes one cycle more. The target is at most 22 cycles, which
leaves 12 cycles even for a split pair. That is room for any cut that stage balance adds,
and each added cut must still reach the stage floor.

Read windows and banks
----------------------

The cache stores 2 x 2 pixel quads. The global quad of pixel (x, y) is ``qx = x >> 1``,
``qy = y >> 1``, and it lives in bank ``k = 2 * qy[0] + qx[0]``. A read window is 2 x 2
quads with origin ``qwx = min(x0 of both lanes) >> 1`` and ``qwy = min(y0 of both lanes)
>> 1``, and each bank reads the quad of the window that has its parity. A pair fits one
window when every tap of both lanes lies in x 2qwx to 2qwx+3 and y 2qwy to 2qwy+3.
Adjacent output pixels whose source positions are at most one pixel apart always fit,
because three consecutive pixel columns lie in two quad columns. At larger local scales
some pairs split. At a local scale of 1.1, for example, the pair at x = 2,000 and 2,001
has source x 2,101.95 and 2,103.05, so its taps span columns 2,101 to 2,104 and the window
ends at 2,103.

The quads of one window can lie in different source tiles. Each bank finds the slot of the
tile holding its quad in the descriptor's slot map, which is a 16-way select with no tag
compare. A bank whose quad holds no tap of the granted lanes is not enabled.


Memories
========

All eight macros are ASAP7 fakeram instances and stand upright. They are single-ported,
have no write mask and drive an undefined output in any cycle that does not follow a read.
Their typical-only views give an access time of 218 ps and setup and hold of 50 ps. A
256x128 macro is 16.72 um wide and 84 um tall, a 256x64 macro 16.72 um by 42 um, and all
signal pins are on the west edge in the unrotated orientation.

.. list-table:: Memories
   :header-rows: 1
   :widths: 20 14 38 14 14

   * - Instances
     - Macro
     - Organization
     - Written by
     - Read by
   * - Tile-cache banks 0 to 3
     - 256x128
     - One 2 x 2 pixel quad a word. Bank = (quad row parity, quad column parity). Word
       address {slot[3:0], quad y in tile[2:1], quad x in tile[2:1]}
     - Fill writes
     - Both lanes
   * - Staging buffers 0, 1
     - 256x128
     - Word = vertex v of z00 and z01 (buffer 0) or of z10 and z11 (buffer 1). Two mesh
       rows of 128 words at {mesh row[0], v[6:0]}
     - Merge buffer
     - Zone blender
   * - Blended-vertex buffers 0, 1
     - 256x64
     - Word = one blended vertex. Row m in buffer m[0] at {m[1], v[6:0]}, four rows in all
     - Zone blender
     - Descriptor builder

The kit's simulation view ORs each write into the old word. The project keeps its own
model of each macro with whole-word writes (``tb/models``), and all simulations use it.
Read data is valid in the cycle after a read and is registered there by its reader.

Tile cache
----------

The cache holds 16 source tiles in 16 slots of 16 words per bank. A source tile is 1 KB in
DRAM, laid out so that beats 2b and 2b+1 of its 32-beat burst hold the four quads of one
2 x 2 block of quads (the interface specification, section Memory layout). Two beats make
one fill write, which puts one quad into each bank at the same address {slot, by, bx}. A
tile therefore costs 16 bank cycles.

Staging and vertex buffers
--------------------------

A mesh beat holds four vertices of one zone, while a staging word holds one vertex of two
zones and has no write mask, so each word must be written once, whole. The prefetcher
therefore requests the two zones of a staging buffer as a pair of bursts of up to four
beats, only when the 8-beat merge buffer is free. The merge buffer then writes up to 16
staging words, one a cycle. Staging writes take priority over blender reads. The
prefetcher keeps at most two staging rows filled or filling and not yet freed by the
blender, so it does not write a row that the blender still reads.

The blended-vertex buffers hold four mesh rows. The descriptor builder needs rows c and
c+1 for cell row c, and the other two let the blender work ahead. The blender writes row m
only when at most three older rows are still held, and the descriptor builder releases row
c when it has finished cell row c. Blender writes take priority over descriptor reads.

A mesh row of at most 121 vertices serves 32 output rows, which take at least 61,000
cycles at full width. Even at 5 multipliers the blender needs about 500 cycles a row, so
it is idle most of the time and ``BLEND_MULTIPLIERS`` trades only area.


Prefetcher and tile cache rules
===============================

Slot table
----------

Each of the 16 slots has a valid bit, its tile coordinate (tx, ty), a 4-bit count of the
queued output tiles that use it and a filled bit. The filled bit is set when the slot's
last fill write is granted and is usable from the next cycle. A slot with count 0 stays
valid and can be hit again until it is reallocated. When a frame starts, every slot is
invalidated, since the source frame in DRAM is new.

Descriptor box
--------------

For each output tile (tx, ty), the descriptor builder computes the source coordinates of
the four corner pixels (16tx, 16ty), (16tx+15, 16ty), (16tx, 16ty+15) and (16tx+15,
16ty+15) with the same arithmetic as the lanes, before the clamp. The mesh is bilinear
inside a cell and an output tile lies inside one cell, so the corners bound the exact
coordinates of all pixels of the tile. The rounding of the two-level lerp can move an
inner pixel one 1/64 pixel beyond the corners, though, so the box is widened as follows.

1. Take ``min_sx`` and ``max_sx`` over the four corners.
2. If the dx of v00, v01, v10 and v11 are not all equal, subtract 1 from ``min_sx`` and add
   1 to ``max_sx``. When they are equal, each pixel's dx is that value and no widening is
   needed.
3. Clamp both to 0 to (W-1) * 64.
4. ``px_lo = min_sx >> 6`` and ``px_hi = (max_sx + 63) >> 6``, which bound the taps x0 and
   x1 of all pixels of the tile.
5. ``tx0 = px_lo >> 4`` and ``tx1 = px_hi >> 4``.

The same steps with sy and dy give ``ty0`` and ``ty1``. An identity mesh (all offsets 0)
gives the box of the output tile itself, one source tile. A widening by a whole pixel
would have given 3 x 3 source tiles there. Simulation assertions in the lanes check that
each bank read hits the tile that its slot holds.

A tile with ``tx1 - tx0 >= 4`` or ``ty1 - ty0 >= 4`` cannot be cached. At local scales up
to about 3 this does not happen. Its beats pass through the pipeline with no bank enabled,
carry pixel value 0 and have the error flag set.

Each tile (i, j) of the window, with i from 0 to tx1-tx0 and j from 0 to ty1-ty0, is
looked up in the slot table. A hit increments the slot's count. A miss takes a free slot
with count 0, preferring invalid slots, sets its tile, a count of 1 and filled 0, and
queues a tile read. The descriptor carries the tile's four vertices, the window origin
(tx0, ty0), the slot map (the slot of window tile (i, j) at entry 4j + i) and the slot
mask.

Cache rules
-----------

Three rules keep the cache correct.

1. A pair is granted only when every slot in its tile's slot mask is filled.
2. A slot's count reaches 0 only after the bank arbiter has granted the last pair of the
   last output tile that uses it. When the arbiter grants the last pair of a tile, each
   slot in the tile's mask is decremented once. Fill writes and pair reads reach the banks
   in the order of their grants.
3. A read is requested on AXI only when its data already has a reserved place, a slot for
   a tile and the merge buffer for a mesh pair. Mesh and tile beats share the R channel,
   so no consumer may hold ``m_axi_rready`` low. The fill-pair register empties in the
   cycle it is offered, because fills have priority, and the merge buffer always has room.

Reads
-----

Mesh rows are read in order. For each row, staging buffer 0 (zones z00 and z01) and then
staging buffer 1 (z10 and z11), and for each segment of 16 vertices, the prefetcher
requests one burst for z00 (or z10) and then one for z01 (or z11). A row is requested only
when a staging row is free. Tile reads are requested one per allocated slot, in allocation
order. When both wait, a mesh request goes first. R beats with ID 0 belong to the oldest
mesh burst still open and beats with ID 1 to the oldest tile read, and two tile beats make
one fill write.

Prefetch depth
--------------

With a typical output tile holding four slots and fetching two new tiles, the 16 slots
would let the prefetcher run five output tiles ahead of the lanes and still keep two slots
spare for windows three tiles wide. The descriptor queue sets a shorter lead. It has four
entries and the newest one is built in place, so the builder starts tile T+5 when the
front end takes tile T+1. That is a lead of four tiles, 640 cycles at full rate. The read
latency that this lead hides is derived in the interface specification, section Read
latency. A fifth entry (369 bits) would add one tile, 160 cycles, to the lead.

At a scale near one each output tile of 128 beats needs about two new source tiles of 16
fill cycles each, which gives 2 x 128 / (128 + 32) = 1.6 pixels per cycle. Each source
tile is then fetched about twice per frame, about 10.6 GB/s of reads per instance at the
display rate. An identity mesh needs one source tile per output tile and runs at 2 x 128 /
144 = 1.78 pixels per cycle.

The sustained rate is stated for the workload mesh. A mesh that minifies is slower, by one
bank cycle for each split pair.


Configuration and frames
========================

Register writes go to a shadow register set. A frame packet copies the shadow set to the
active set, loads the frame fields of its header (size and eye position) into the active
set, clears the frame's error state and starts the frame with a one-cycle ``frame_start``.
The active set stays stable until the next frame starts, so pairs still in the pipeline
always see the configuration of the frame they belong to.

While a frame runs, a further frame packet waits in the output entry of the command skid
buffer. One more beat can enter the skid entry behind it, and the registered ``cmd_ready``
then falls. The held packet is taken once the running frame's last beat has been
written into the output FIFO (``frame_done``), so frames do not overlap. Other packets are
processed as they arrive until a frame packet is held. A frame packet always produces one
frame, and no packet other than a held frame packet can stall the decoder. The packet
formats and the rules for illegal, unknown and truncated packets are in the interface
specification, section Command stream.

Frame width and height are programmable in whole tiles from 16 to 3,840 pixels, so the
testbench can run short frames on the full-size design.


Reset
=====

``rst_n`` is asynchronous at the pin. ``dwb_sync`` holds two kit flops with asynchronous
set and reset (``DFFASRHQNx1_ASAP7_75t_L``). Its output ``rst_async_n`` goes low at once
when ``rst_n`` falls and is released on the second rising edge of ``clk`` after ``rst_n``
rises. These two flops are the only flops outside the scan chains.

Two ordinary flops follow, ``reset_stage1_r`` and ``reset_stage2_r``, and the second one
is the internal reset ``rst``, active high. Without them the asynchronous assertion would
change ``cmd_ready`` and ``pix_valid`` at an arbitrary time, inside the setup window of
the neighbours' flops. With them, ``rst`` and everything reset from it change only on
clock edges. The first of the two can go metastable when ``rst_n`` falls close to an edge,
and the second gives it a cycle to settle.

All control state (valid bits, counters, state machines, pointers, flags and
configuration) is reset synchronously from ``rst``. Wide datapath registers that are
always qualified by a valid bit are not reset, and nothing reads them while they are
invalid. The enable of every clock gate includes ``rst``, so registers behind a gate see
the reset too. ``cmd_ready`` and ``pix_valid`` are low in every cycle in which ``rst`` is
high.

From release 1.2 on, both copies of AXI_ATTR, shadow and active, reset to 0x0C23 (arcache
0011, arprot 010, arqos 1100), so a frame that starts before software writes AXI_ATTR reads
non-secure and at display priority. The interface specification, section Registers, gives
the reason. Release 1.1 resets them to 0. Release 1.2 made the change in metal on release
1.1's spare cells, and release 1.3 carries it in ``rtl/``. Five bits of each copy reset to
1, and for each of these ten registers the change is an OR of its next state with ``rst``.

The AXI handshakes ``m_axi_arvalid`` and ``m_axi_rready`` are ANDed with ``rst_async_n &
~rst``. They fall with ``rst_n`` at once and stay low until both resets have ended,
because the interconnect port is reset by the same pin and must see no transfer from then
on. Reads outstanding at a reset are dropped by both sides. The timing of every port at a
reset is given in the interface specification, section Reset.


Errors
======

The pixel stream is the block's only output, so every error that the block can report
travels on it, as bit 63 of a beat. A beat is flagged when any of these holds:

- the frame's configuration error, set by an illegal field of the frame packet, by a frame
  packet with a payload, or by an earlier skipped packet or illegal register value,
- the frame's AXI error state, as sampled when the bank arbiter grants the pair,
- the output tile cannot be cached (its pixel data are 0).

The AXI error state is set in the cycle after any R beat of the frame, mesh or tile, is
accepted with a non-zero response, and it is cleared when a frame starts. An error is not
retried, and the data are used as returned. A fill write is offered no earlier than the
cycle after its last beat is accepted, so the state is visible no later than the grant of
the fill that holds the bad data, and every pair that reads that data is granted later
(rule 1). Sampling at the grant rather than at the queue write matters because pairs can
wait in the queue for their fill. A split pair samples at its last bank cycle. Since the
state only rises within a frame and the FIFO keeps grant order, every beat after the first
flagged one is flagged too. The error flag travels with each pair into its FIFO entry.


Clocking, modes and test
========================

There is one clock domain, ``clk``. The block has two modes.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 18 14 54

   * - Mode
     - Period
     - scan_en
     - Use
   * - ``func``
     - 0.889 ns (1.125 GHz)
     - 0
     - Normal operation, signed off at SS and FF
   * - ``shift``
     - 10 ns (100 MHz)
     - 1
     - Scan shift through the eight chains, signed off at SS and FF

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Timing is signed off
at SS (0.63 V, 100 C) and FF, with 5% OCV on cells and nets and 10% on the typical-only
SRAM views.

The tile-cache banks are clocked early against the register tree, by 60 ps at first and
then by the amount that routed timing asks for. The routed P4 and P5 slacks of run 06 set
the leads of banks 0 to 3 to 80, 70, 80 and 90 ps, and those of run 10 to 75, 100, 90 and
120 ps. Release 1.3 takes 105, 125, 110 and 125 ps from run 13's routed slacks, which left
the read stage (P5) the short side of every bank. The lead gives the SRAM read stage more time and covers
the 50 ps hold at the macro inputs. The SRAM clock pins are taken off the tree before it is
built and hung on their planned branch afterwards. Each macro's clock is gated on its chip
enable. The staging and vertex buffers are idle in over 97% of cycles, and the macros'
Liberty views charge 1.345 pJ on each clock edge, about 3 mW per macro with an ungated
clock.

The ``clk`` port drives a single BUFx4 beside its pin, so the pin's load is one buffer input
and a short wire, and that buffer drives the tree's top in the rows above the bank field.
Branch buffers of the free tree that would reach across a bank stand above the field too,
and so does every free-tree branch that feeds one of them, so that no path runs down into
a channel and back up. A tree buffer that drives registers on one side of a bank stands
beside them, so no clock net crosses a bank sideways below its top edge. The branch buffers of the gated
trees and the chain that times the clock gates start at BUFx4 and are sized up only where
the 75 ps slew target at SS needs it.

Flops and clock buffers are LVT. SLVT cells are used on critical paths only and stay at or
below 25% of the cells.

Scan
----

Full scan uses eight chains from ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ
by at most one flop. Scan flops replace the functional flops after synthesis, and the
chains are stitched in placement order. The scan ports stand in the RTL with ``scan_out``
tied low until stitching. Only the two synchronizer flops stay outside the chains. The two
reset stage flops are ordinary scan flops. In shift mode ``rst_n`` is held high.

Mode shift may be entered in any state. It leaves the functional state undefined, so a
reset must follow before mode func.

Clock gating
------------

Clock gating is used throughout. Pipeline stage groups are gated by their valid bits,
register sets by their write enables and FIFO entries by their writes. Each gate is a
``dwb_clock_gate`` whose test enable is ``scan_en``, so all registers are clocked during
shift.


Floorplan
=========

Outline
-------

Utilization is the standard-cell area of the synthesized netlist with scan flops, plus
taps, plus the macro area, over the core area. The core lies 1.08 um (four rows) inside
the die on every side and is rounded to the placement grid (0.054 um sites, 0.27 um rows).

.. list-table:: Outline, first estimate
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells, about 50,000 at about 0.146 um2 each
     - 7,300 um2
   * - Macros, 6 x 1,404.5 + 2 x 702.2 um2
     - 9,831 um2
   * - Core at 54% utilization, 17,131 / 0.54
     - 31,725 um2
   * - Core at 1.6:1
     - 225.3 x 140.9 um (4,173 sites, 522 rows)
   * - Die, core plus 1.08 um on each side
     - 227.5 x 143.1 um

These figures were the planned first estimate, from the estimates of the units. The first
synthesis of the full RTL replaced them. It gave 75,612 cells with ``BLEND_MULTIPLIERS`` at
5, the setting nearest the planned 50,000 (at 20 the blender alone is about 22,600 cells,
at 5 about 9,000, with the same blended mesh). The lanes need 30 mesh lerps, 18 filter
lerps and six gain multipliers, and the prefetcher about 5,400 flops of storage, so the
planned size of about 50,000 cells was low. The design is not cut to reach it.

.. list-table:: Outline from the synthesized area (run 01)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells with scan flops, 75,612 cells
     - 10,124 um2
   * - Taps
     - 173 um2
   * - Macros
     - 9,831 um2
   * - Core at 54% utilization
     - 37,366 um2
   * - Core at 1.6:1
     - 244.512 x 152.820 um
   * - Die, core plus 1.08 um on each side
     - 246.672 x 154.980 um

The coordinates in the rest of this section were drawn on the first estimate's core and
scale with it. The floorplan script places every macro relative to the core's edges, so
the same arrangement stands on the synthesized core.

Macro placement
---------------

A 90-degree macro turn is not manufacturable in a FinFET process, so all eight macros
stand upright, in orientations R0, R180, MX and MY only (N, S, FS and FN in LEF terms). In
R0 a 256x128 macro has its read outputs in the lowest 37 um of the west edge, its write
data in the middle and its address, enables and clock in the top 6 um. Macros sit on the
placement grid with a 2 um halo, flush with the core edge where they meet it, because rows
shorter than 14 um beside a macro get no taps. At the north edge they are flush to within
one row, since the macro heights are not a whole number of rows. The coordinates below are
measured from the core's lower-left corner and rounded.

.. list-table:: Macro placement, first floorplan on a 225.3 x 140.9 um core
   :header-rows: 1
   :widths: 18 22 18 16 26

   * - Macro
     - x (um)
     - y (um)
     - Orientation
     - Pins and read outputs
   * - Bank 0
     - 42.1 to 58.8
     - 0 to 84
     - R180
     - East, on the channel, reads at top
   * - Bank 2
     - 78.8 to 95.5
     - 0 to 84
     - MX
     - West, on the channel, reads at top
   * - Bank 1
     - 103.5 to 120.3
     - 0 to 84
     - R180
     - East, on the channel, reads at top
   * - Bank 3
     - 140.3 to 157.0
     - 0 to 84
     - MX
     - West, on the channel, reads at top
   * - Staging 0
     - 171.9 to 188.6
     - 56.7 to 140.7
     - MY
     - East, on the channel, reads at bottom
   * - Staging 1
     - 208.6 to 225.3
     - 56.7 to 140.7
     - R0
     - West, on the channel, reads at bottom
   * - Vertex 0
     - 0 to 16.7
     - 98.8 to 140.8
     - MY
     - East, on the channel, reads at bottom
   * - Vertex 1
     - 28.7 to 45.4
     - 98.8 to 140.8
     - R0
     - West, on the channel, reads at bottom

The banks stand on the south edge as two facing pairs with a 20 um channel each and 8 um
between the pairs. Banks 0 and 2 hold the quads of even column parity, which arrive in the
low half of each read beat, so their pair stands behind ``m_axi_rdata[127:0]``. Banks 1
and 3 stand behind the high half. In each pair the west bank is turned 180 degrees and the
east bank is mirrored about its horizontal axis, so both have their pins on the channel
and their read outputs at the top, facing the lanes. Each bank then reaches both lanes'
tap registers within about 60 um. The channels hold the R skid buffer, the fill-pair
register and the bank address registers, right behind the read-data pins.

The staging buffers cannot stand above the bank field, since 84 + 4 + 84 um exceeds the
141 um core, so they stand as a facing pair with a 20 um channel in the north-east corner,
flush with the north and east edges. Their read outputs are at the bottom, toward the
blender, and their write data in the upper half of the channel, where the merge buffer
sits. The vertex buffers stand as a facing pair in the north-west corner, flush with the
west and north edges. Their 12 um channel carries the wiring of their pins, and their read
outputs face down toward the descriptor builder. The blender's vertex writes cross the
block once, about 150 um, and are the longest register-to-macro path in the floorplan.

.. list-table:: Regions
   :header-rows: 1
   :widths: 18 34 48

   * - Region
     - Extent (um)
     - Contents
   * - West strip
     - x 0 to 42, y 0 to 97
     - Prefetcher: AR issue near the read-address pins, slot table, descriptor builder
       below the vertex buffers
   * - Vertex pair
     - x 0 to 47, y 97 to 141
     - Blended-vertex buffers and their channel
   * - Bank field
     - x 42 to 157, y 0 to 86
     - Four banks. R skid buffer, fill-pair register and bank address registers in the two
       channels
   * - Lane field
     - x 42 to 137, y 86 to 141, less the vertex pair's corner
     - Front ends, pair queue, tap crossbar, both back ends
   * - Blender
     - x 137 to 170 above y 86, x 157 to 170 from y 55, and x 157 to 225, y 30 to 55
     - Zone blender datapath, with its staging read registers in the lower part of the
       staging channel
   * - Staging pair
     - x 170 to 225, y 55 to 141
     - Staging buffers, merge buffer in the upper part of the channel
   * - South-east
     - x 157 to 225, y 0 to 30
     - Decoder and registers near the command pins, output FIFO near the pixel pins

At 0.146 um2 a cell, the lanes and most of the crossbar (about 18,500 cells) fill about
half of the lane field, the blender at 20 multipliers (15,000) a little more than half of
its region, and the decoder and FIFO (7,000) half of the south-east corner. The west strip
is used to about a quarter and is the first place to give area to if the lanes or the
blender run dense. The prefetcher's storage alone (the 2,048-flop merge buffer, about
1,040 flops of R skid buffer and fill pair, and four descriptors of 369 bits) is about
4,600 flops, so its estimate of 7,000 cells is likely low. The synthesized area settled
that at RTL freeze (commit 13ac16b): 73,913 cells, 11,286 flops and 10,158 um2 of cells
with scan flops beside 9,831 um2 of macros. At 54% and 1.6:1 that fixes the core at
244.512 x 152.820 um and the die at 246.672 x 154.980 um (38,229 um2). This is a first floorplan. It is judged at the first placement by the
worst paths and the congestion map, and changed where they show it is wrong.

Pins
----

All 475 signal pins are on the south edge in the neighbours' order. Consecutive pins
alternate between M5 and M7, and each takes the nearest track that no supply strap runs
down on. Within a group the handshake and ID pins come first and the buses follow from bit
0 upward. The scan group is ``scan_en`` followed by ``scan_in[i]`` and ``scan_out[i]`` for
each chain in turn.

.. list-table:: Pin plan, on the first floorplan
   :header-rows: 1
   :widths: 40 10 24 26

   * - Group
     - Pins
     - x (um)
     - Average pitch (um)
   * - Read address (``m_axi_ar*``)
     - 62
     - 1 to 41
     - 0.65
   * - Read data, low half (``m_axi_rdata[127:0]``)
     - 128
     - 42 to 97.5
     - 0.43
   * - Read control (``rvalid``, ``rready``, ``rresp``, ``rlast``, ``rid``)
     - 6
     - 97.5 to 101.5
     - 0.67
   * - Read data, high half (``m_axi_rdata[255:128]``)
     - 128
     - 101.5 to 157
     - 0.43
   * - Clock and reset
     - 2
     - 157.5 to 159.5
     - 1.0
   * - Command stream (``cmd_*``)
     - 66
     - 160 to 189
     - 0.44
   * - Pixel stream (``pix_*``)
     - 66
     - 189 to 218
     - 0.44
   * - Scan (``scan_*``)
     - 17
     - 218 to 225.4
     - 0.44

Spreading the read data over the width of the bank field gives 0.43 um a pin, about nine
M5 tracks. The edge rule comes from the display-pipeline spine along the south side of the
chip.

Power grid and layers
---------------------

Signals route on M1 to M7. M8 and M9 belong to the chip's top grid. The block's grid has
M1 and M2 rails on the rows, M5 and M6 straps at a 5.4 um pitch, and M7 straps 0.544 um
wide at a 10.8 um pitch, which are also the block's supply pins, where the top grid lands.
Over each macro, M5 straps at a 2.7 um pitch reach its M4 supply pins. Over the bank field
they are sized for about 5 mW a bank. Static IR drop is at most 3% per rail, 21 mV at the
nominal 0.7 V.

The IR analysis adds the macro estimates of the IR target (2.0 mW for each 256x128 and
1.2 mW for each 256x64 macro, 14.4 mW in all) to the macros' Liberty power (about
3.03 mW each with an ungated clock, plus 0.13 mW leakage), so the analysis is pessimistic.

Spare cells
-----------

The base layers carry spare cells so that a logic fix found after tape-out of the base
layers can be made in metal only. The set is sized at about 1% of the standard cells and
grouped in clusters, so that a fix finds every kind of gate it may need in one place.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 25 45 30

   * - Kind
     - Cell
     - Count
   * - Inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
   * - Buffer
     - ``BUFx4_ASAP7_75t_L``
     - 2
   * - NAND
     - ``NAND2x1_ASAP7_75t_L``
     - 2
   * - NOR
     - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - AOI
     - ``AOI22x1_ASAP7_75t_L``
     - 1
   * - OAI
     - ``OAI22x1_ASAP7_75t_L``
     - 1
   * - XOR
     - ``XOR2x2_ASAP7_75t_L``
     - 1
   * - Flip-flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
   * - Tie low
     - ``TIELOx1_ASAP7_75t_L``
     - 2
   * - Tie high
     - ``TIEHIx1_ASAP7_75t_L``
     - 1

The clusters stand on a 22 um grid over the core, starting half a pitch from its
lower-left corner. A grid point that falls on a macro or its halo moves sideways to the
nearer free edge, 3 um clear of the halo, and a point within a third of a pitch of another
is dropped. After global placement one more cluster goes at every register that is still
more than a pitch from a cluster. On the grid alone the farthest a point can be from a
cluster is one pitch (half a pitch in x plus half in y), so every register has a full
cluster within 25 um once legalization has moved the cells. The plan is kept in
``flow/ebro_dwb/spares.json``, which the flow and the spare check both read.

Spare instances are named ``spare_cCCrRR_KIND_N`` after their cluster's grid column and
row (row 99 for the added clusters). The two tie-low cells of a cluster hold every input
of its gates and of its flop's D, SI and SE, and all other outputs are left open, so a
fix only needs to cut a tie connection and route the new nets. The gates and ties are
``dont_touch``. The flop is not, because the tree builder has to connect its clock pin.
It is a sink of the clock tree from the start, on the nearest leaf, so a fix that uses it
does not have to route or balance a new clock branch. It is not on a scan chain. A fix
that uses it can stitch it into the nearest chain in the same metal change, with ``SE``
taken from the scan-enable buffer of its neighbours.

Decoupling capacitance
----------------------

Row gaps are filled with the kit's decap cells (``DECAPx10`` down to ``DECAPx1``, in the
flavour of their neighbours) wherever one fits, and with plain filler elsewhere. The fill
goes in after the timing ECO, once the routing is final, and the decap cells keep their
first-metal shapes inside their outline, where no signal wire runs. The kit has no
Liberty view of the decap cells, so their capacitance and leakage come from the kit's
transistor netlists in ngspice, in ``flow/ebro_dwb/decap_cells.csv``.


Timing budgets
==============

.. list-table:: Period
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Period at 1.125 GHz
     - 889 ps
   * - Setup uncertainty
     - 27 ps
   * - Usable period
     - 862 ps
   * - Stage window, 70% to 100% of 862 ps
     - worst slack 0 to 259 ps
   * - SRAM access, 218 ps plus 10%
     - 240 ps
   * - SRAM setup or hold, 50 ps plus 10%
     - 55 ps
   * - Bank clock lead, first setting
     - 60 ps

Stage balance
-------------

A stage's fill is its worst setup slack at SS against each endpoint's own clock, with
propagated clocks, OCV and uncertainty in. Each pixel-pipeline stage must have a worst
slack between 0 and 259 ps. The floor is as binding as the ceiling, so the cuts are set
from trial synthesis and placed timing rather than added freely.

The two stages at the banks are the hard ones. P4 ends at the SRAM input pins, whose clock
arrives 60 ps early, so it has 889 - 60 - 27 - 55 = 747 ps for clock-to-output, the
arbiter, the address select and the wire, and it must use at least 488 ps of it. P5 starts
at the early SRAM clock and ends at the tap registers, which gives 889 + 60 - 27 = 922 ps
less the flop setup. The macro takes 240 ps of that, leaving about 680 ps for logic, of
which at least about 420 ps must be used. The tap crossbar alone (a 4-way select and up to
60 um of wire) falls short of that, so P5 also carries the difference and the start of the
first multiply of the horizontal filter lerps.

Ports
-----

Each interface's budget is the part of the period taken outside the block, and it applies
to every pin of the interface, the handshake signal that runs the other way included. Port
delays count from the mean clock arrival at the registers. Each port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

.. list-table:: Port budgets in mode func
   :header-rows: 1
   :widths: 40 20 40

   * - Interface
     - Outside (ps)
     - Inside, 889 - outside - 27 (ps)
   * - AXI read data (``m_axi_r*``)
     - 355
     - 507
   * - AXI read address (``m_axi_ar*``)
     - 400
     - 462
   * - Command stream (``cmd_*``)
     - 445
     - 417
   * - Pixel stream (``pix_*``)
     - 400
     - 462
   * - Other inputs and outputs (scan ports)
     - 445 in, 400 out
     - 417 in, 462 out

Every input goes straight into a flop, and every output comes from a flop through at most
the reset gate. No synchronous path runs from an input port to an output port, because 889
ps cannot hold an input budget and an output budget at once. Ready signals are therefore
registered, with a two-entry skid buffer behind each stream input. The only
input-to-output paths are from ``rst_n`` through the synchronizer's asynchronous arcs to
``m_axi_arvalid`` and ``m_axi_rready``. The paths from ``rst_n`` are asynchronous by
design and carry no port budget. The constraints bound them to one period, so that the
assertion reaches the synchronizer and the AXI handshake gate within 889 ps, and they have
no hold check, since no clock launches ``rst_n``. In mode ``shift`` 40% of the 10 ns
period is taken outside the block in each direction.

Fanout
------

No datapath register drives more than 24 sinks. A datapath register is one that feeds
arithmetic or selects its data (lerp fractions, and bank, tap and blender operand selects),
with or without a reset. Valid bits, state machines and the pointers of queues, FIFOs and
buffers are control state. The lerp-fraction and bank-select registers need clones. Each
bit of a lane's ``ax``, for example, feeds the partial products of six horizontal filter
lerps of 12 bits, about 72 gate inputs, so it is held in six registers, one for each lerp.
Clones are chosen on the synthesized netlist by the logic that they feed, so that no copy
drives more than 24 sinks, and they pass equivalence. The crossbar's tap selects are split
by row and column slice, the fractions by lerp and the blender's selects by operand bits.
A sequence counter that selects data has copies that take the counter's next value, so
that each copy equals the counter in every cycle: the zone blender's scan index has one for
each bit position of the zone centres, and the descriptor builder's step has copies of its axis bit
for the offset fields and of its low bits for the lerp operands.
On the placed design of run 06 most sinks lie nearer their own copy than any other copy of
the same bit, and on its routed design every path through a copy meets setup at SS (record
``runs/clones_placed.rst``).


Sizes and margins
=================

.. list-table:: Main sizes, planned
   :header-rows: 1
   :widths: 32 22 22 24

   * - Quantity
     - Needed
     - Provided
     - Margin
   * - Pixel rate (pixels per cycle)
     - 1.18
     - about 1.6 sustained, 2 peak for pairs that fit one window
     - about 35%
   * - Pipeline latency (cycles)
     - at most 22
     - 9, 10 for a split pair
     - 12 cycles
   * - Cache slots
     - 4 for a typical tile, 16 for the widest
     - 16
     - room for five tiles of lead
   * - Descriptor queue entries
     - 1 for the tile being built
     - 4
     - four tiles of lead
   * - Read latency at full rate
     - 300 ns in the workload run
     - about 450 ns
     - factor 1.5
   * - Output FIFO entries
     - 4 for the pairs in P4 to P7
     - 16
     - 12 beats of back-pressure
   * - Blended-vertex rows
     - 2
     - 4
     - 2 rows of blender lead
   * - Blender cycles per mesh row (5 multipliers)
     - at least 61,000 available
     - about 500
     - over 100 times
   * - South-edge width per signal pin (475 pins)
     - one 0.048 um M5 track
     - 0.43 um over the bank field
     - about nine tracks

All figures in this table are derived from the plan, not measured. The measured figures
are reported in the README.


Verification
============

A self-checking top-level testbench is written from this specification and the interface
specification. Each run compares each beat with the reference model bit for bit, and all
simulations use the project's own SRAM models. In every run the testbench also checks that
``cmd_ready`` and ``pix_valid`` change only within 100 ps after a rising edge of ``clk``,
wherever ``rst_n`` moves, and that ``m_axi_arvalid`` and ``m_axi_rready`` fall at once with
``rst_n``. Every read request must carry the AR attributes of its frame. From release 1.2
on, the attribute outputs must also hold AXI_ATTR's reset value from the fifth edge after
``rst_n`` falls until the first FRAME header after the reset is taken, which is the only
place where the active copy's reset value can be seen.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it exercises
   * - workload
     - A 24 x 8 tile frame with a barrel mesh blended from nine zones (local scales from
       about 0.9 at the centre to about 1.2 in the corners) and vignetting gains, 300 ns
       memory latency. Reports ``pixels_per_cycle``, which must reach 1.18, and the
       activity for power
   * - identity
     - Identity mesh, one source tile per output tile, output equal to the gained input
   * - scale
     - Local scales from 1.1 to 2, split pairs, and the assertion that no split pair
       reaches the banks in one cycle
   * - refill
     - More than 16 source tiles per frame, so that slots are refilled
   * - frames
     - Back-to-back frames of different sizes, a held frame packet, and a read error on the
       first frame's last tile. The error response is held back by 5,000 ns, so it arrives
       while the lanes wait for that tile with its first pairs already queued, and every
       beat of the tile must be flagged
   * - packets
     - Malformed, truncated and unknown packets, illegal register values, register writes
       during a frame
   * - edges
     - Source coordinates clamped at all four frame edges, odd frame sizes in tiles, and
       uncacheable tiles
   * - interleave
     - A memory model that returns beats back to back and interleaves the two IDs
   * - backpressure
     - ``pix_ready``, ``m_axi_arready`` and ``cmd_valid`` held low or toggled
   * - reset
     - Reset in mid-frame with reads outstanding, a reset between two passes of the case,
       a reset pulse shorter than a cycle, and a transfer offered in the first cycle after
       each reset ends. ``rst_n`` falls and rises at a different phase each time, once
       falling 30 ps and once rising 40 ps before an edge
   * - grid
     - Eight zones along one axis with the eye in the far cell, first on x and then on y, so
       every zone register is used. Cell 2 is narrow, so a reciprocal read for cell 2 instead
       of cell 6 changes the weights. An 18-tile-wide frame whose tile rows start with misses
       while the tiles 16 columns away are still cached, with ``m_axi_arready`` at 40%
   * - reset on case attributes (release 1.2)
     - Three frames: the first with AXI_ATTR as reset, whose reads must carry arcache 3,
       arprot 2 and arqos 12, the second with AXI_ATTR written with 0, which shows a bit
       stuck at 1, and the third with 0x035C, the reset value's complement. Both resets in
       mid-frame fall in the third frame, and each pass after a reset starts again with the
       first frame, which must read with 0x0C23. Neighbouring frames read different tables,
       so a read cannot pass for one of the frame before or after

The project's own checks cover what sign-off does not measure: a four-state simulation in
which no control output is unknown after reset, the bench's runs with four states, in which
a net that nothing drives is unknown and a monitor beside the bench fails a run when an
output is unknown after reset or a data output while its valid is high, a scan shift simulation through every chain, the
floorplan check (utilization, aspect ratio, keep-outs, pin edge and order, macro halos and
orientation, chains and routing layers), the SLVT share, the latency, the stage balance
and the register fanout limit. Ebro-DWB is hardened as one flat level with no hardened
partition inside, so there is no flat timing across a hierarchy to check.

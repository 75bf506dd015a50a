==================
Ebro-DWB interface
==================

Ebro-DWB has four functional interfaces on one clock: an AXI4 read master that fetches
zone meshes and source tiles, a command stream that carries register writes and frame
packets, and a pixel stream that delivers the corrected frame two pixels per beat, besides
clock, reset and scan. All signals are sampled and driven on the rising edge of ``clk``.
The block only reads memory, so the AXI write channels are absent.

A transfer on a stream or an AXI channel happens at a rising edge where valid and ready
are both high. A sender keeps valid high and its data stable from the cycle it raises
valid until the transfer, and a receiver may change ready at any edge. The block keeps
this rule on the pixel stream and the AR channel and expects it on the command stream and
the R channel.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, 1.125 GHz in mode func, 100 MHz in mode shift
   * - ``rst_n``
     - in
     - 1
     - Reset, asynchronous, active low. The interconnect port shares it
   * - ``m_axi_arvalid``
     - out
     - 1
     - Read request valid
   * - ``m_axi_arready``
     - in
     - 1
     - Read request ready
   * - ``m_axi_araddr``
     - out
     - 40
     - Byte address of the burst
   * - ``m_axi_arlen``
     - out
     - 8
     - Beats minus one, 31 for a tile, 0 to 3 for a mesh burst
   * - ``m_axi_arid``
     - out
     - 1
     - 0 for mesh reads, 1 for tile reads
   * - ``m_axi_arcache``
     - out
     - 4
     - From register AXI_ATTR
   * - ``m_axi_arprot``
     - out
     - 3
     - From register AXI_ATTR
   * - ``m_axi_arqos``
     - out
     - 4
     - From register AXI_ATTR
   * - ``m_axi_rvalid``
     - in
     - 1
     - Read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - Read data ready
   * - ``m_axi_rdata``
     - in
     - 256
     - Read data
   * - ``m_axi_rresp``
     - in
     - 2
     - Response, any non-zero value is an error
   * - ``m_axi_rlast``
     - in
     - 1
     - Last beat of a burst, checked by simulation assertions only
   * - ``m_axi_rid``
     - in
     - 1
     - ID of the beat
   * - ``cmd_valid``
     - in
     - 1
     - Command beat valid
   * - ``cmd_ready``
     - out
     - 1
     - Command beat ready
   * - ``cmd_data``
     - in
     - 64
     - Command beat
   * - ``pix_valid``
     - out
     - 1
     - Pixel beat valid
   * - ``pix_ready``
     - in
     - 1
     - Pixel beat ready
   * - ``pix_data``
     - out
     - 64
     - Pixel beat, two pixels and four flags
   * - ``scan_en``
     - in
     - 1
     - 0 in mode func, 1 in mode shift
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, chain i on bit i
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, chain i on bit i

That is 475 signal pins. ARSIZE (32 bytes) and ARBURST (INCR) are implied, as AXI allows,
and have no ports. The port budgets are given in the specification, section Timing
budgets.


Command stream
==============

A packet is a header beat followed by ``length`` payload beats.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:56
     - Opcode
   * - 55:48
     - Length, the number of payload beats (0 to 255)
   * - 47:0
     - Fields of the opcode

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 14 40 36

   * - Opcode
     - Name
     - Header fields
     - Payload
   * - 0x00
     - NOP
     - none
     - ``length`` beats, ignored
   * - 0x01
     - REG_WRITE
     - [7:0] first register index
     - Beat i is written to register index + i
   * - 0x02
     - FRAME
     - [47:40] width_tiles, [39:32] height_tiles, [31:16] eye_y, [15:0] eye_x
     - none, length must be 0
   * - other
     - unknown
     -
     - ``length`` beats, skipped

For example, ``0x0103000000000000`` followed by three beats writes registers 0, 1 and 2,
and ``0x0200F0F080008000`` starts a 3,840 x 3,840 frame with the eye at (0x8000, 0x8000).
Header bits that an opcode does not use are ignored.

Registers
---------

Registers are 64 bits wide and write-only. There is no read path, and bits not listed are
ignored. Each register has a shadow copy, which REG_WRITE writes, and an active copy,
which a FRAME packet loads from the shadow copy. Both copies reset to the value in the
table.

.. list-table:: Register map
   :header-rows: 1
   :widths: 7 14 45 12 22

   * - Index
     - Name
     - Fields
     - Reset
     - Illegal when
   * - 0
     - SRC_BASE
     - [39:10] source frame base in 1 KB units, [9:0] must be 0
     - 0
     - [9:0] is not 0
   * - 1
     - ZONE_BASE
     - [39:10] zone table base in 1 KB units, [9:0] must be 0
     - 0
     - [9:0] is not 0
   * - 2
     - AXI_ATTR
     - [3:0] arcache, [6:4] arprot, [11:8] arqos
     - 0x0C23
     - none
   * - 3
     - ZONE_GRID
     - [3:0] nx, [7:4] ny, zones along x and y
     - 0x22
     - nx or ny outside 2 to 8
   * - 4
     - ZONE_CX0
     - cx0 to cx3, cx[k] in [16k+15:16k]
     - 0
     - none
   * - 5
     - ZONE_CX1
     - cx4 to cx7 likewise
     - 0
     - none
   * - 6
     - ZONE_CY0
     - cy0 to cy3
     - 0
     - none
   * - 7
     - ZONE_CY1
     - cy4 to cy7
     - 0
     - none
   * - 8
     - ZONE_RX0
     - rx0 to rx3, reciprocal cell widths
     - 0
     - none
   * - 9
     - ZONE_RX1
     - rx4 to rx6 in [47:0]
     - 0
     - none
   * - 10
     - ZONE_RY0
     - ry0 to ry3
     - 0
     - none
   * - 11
     - ZONE_RY1
     - ry4 to ry6 in [47:0]
     - 0
     - none

The zone at centre (cx[i], cy[j]) has index ``z = j * nx + i``. Only the first nx centres
along x and ny along y are used, and rx[i] belongs to the cell between cx[i] and cx[i+1].
The centres must increase along each axis, and the block does not check them. How the
weights follow from these registers is given in the specification, section Zone weights.

The active frame fields (width_tiles, height_tiles, eye_x, eye_y) come from the FRAME
header only. After reset they are 1, 1, 0 and 0.

AXI_ATTR resets to 0x0C23 from release 1.2 on, and to 0 in release 1.1. Release 1.2 made
the change in metal on release 1.1's base layers, and from release 1.3 on it stands in the
RTL. A REG_WRITE still sets all eleven bits, 0 included.

.. list-table:: AXI_ATTR after reset
   :header-rows: 1
   :widths: 14 10 16 60

   * - Field
     - Bits
     - Reset
     - Meaning
   * - arcache
     - 3:0
     - 0011
     - Normal non-cacheable bufferable
   * - arprot
     - 6:4
     - 010
     - Unprivileged, non-secure, data
   * - arqos
     - 11:8
     - 1100
     - Display priority

The interconnect's display port answers a secure read (arprot[1] = 0) with an error
response, so with a reset value of 0 every beat of a frame sent before software writes
AXI_ATTR would be flagged. Reads at QoS 0 also lose arbitration to the CPUs.

Frame packets
-------------

A FRAME packet copies the shadow set to the active set, loads the fields of its header
into the active set, clears the frame's error state and starts exactly one frame. While a
frame runs, a further FRAME header is held at the decoder's input. At most one more beat
is accepted behind it, and then ``cmd_ready`` stays low until the held packet is taken.
The held packet is taken after the running frame's last beat has been written into the
output FIFO, and its frame's first beat follows the running frame's last beat on the pixel
stream. Other packets are processed as they arrive while a frame runs, until a FRAME
header is held. Packets take effect in stream order.

Illegal, unknown and truncated packets
--------------------------------------

Some errors flag the frame they belong to, others the next frame. "Flags the next frame"
means that every beat of the frame started by the next FRAME packet carries the error
flag. Such errors collect until that FRAME packet is processed and are cleared when its
frame starts. An error that arrives while a frame runs therefore flags the following frame
and not the running one.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Packet
     - Outcome
   * - NOP of any length
     - Payload consumed, no effect
   * - REG_WRITE of length 0
     - No effect, for any index
   * - REG_WRITE whose range, index to index + length - 1, reaches past register 11
     - Payload consumed, nothing written, next frame flagged
   * - REG_WRITE payload beat with an illegal value
     - That beat is not written, the others are. Next frame flagged
   * - FRAME with width_tiles or height_tiles outside 1 to 240
     - Each illegal field keeps its previous active value. One frame runs and every beat of
       it is flagged
   * - FRAME with length not 0
     - One frame runs from the header, the payload is consumed and ignored, and every beat
       of the frame is flagged
   * - Unknown opcode
     - Payload consumed by its length, next frame flagged

A truncated packet cannot be seen on the stream, because the stream has no last flag. The
decoder counts payload beats, so the next header is taken as payload. A FRAME header taken
as payload starts no frame, and a header beat written as a register value is checked like
any other value. The stream stays misaligned until the counted beats have passed. At most
255 zero beats bring the decoder back to a header whatever its state, because a zero beat
is a NOP header of length 0. Zero beats taken as REG_WRITE payload do write registers
(SRC_BASE and ZONE_BASE legally, ZONE_GRID illegally, which flags the next frame), so
software rewrites the shadow set after such a recovery.


Frames and the pixel stream
===========================

A frame is W = 16 x width_tiles pixels wide and H = 16 x height_tiles pixels high. The
source frame in memory has the same size. The output is sent in 16 x 16 tiles in raster
order (tx fastest), inside a tile row by row from the top, inside a row pair by pair from
the left. A pair is pixels (x, x+1) with x even, so a tile is 128 beats and a frame is
128 x width_tiles x height_tiles beats.

.. list-table:: Pixel beat
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Content
   * - 29:0
     - Pixel x: R in [29:20], G in [19:10], B in [9:0]
   * - 59:30
     - Pixel x+1, same layout
   * - 60
     - First beat of a tile
   * - 61
     - First beat of the frame
   * - 62
     - Last beat of the frame
   * - 63
     - Error

Bits 60 to 62 follow the beat's position and do not depend on errors. A frame of one tile
has bits 60 and 61 set on its first beat and bit 62 on its last.

The error bit is set for every beat of a frame whose FRAME packet was illegal or was
preceded by an error that flags the next frame. It is set for the 128 beats of a tile that
cannot be cached, whose pixel bits [59:0] are then 0. After an AXI error response during a
frame, every beat whose pixels use data of a read that returned an error on any of its
beats is flagged, and from the first flagged beat on every later beat of the frame is
flagged. Some earlier beats can be flagged as well, depending on timing. The exact value of
each beat is given by the specification, section Arithmetic.

``pix_valid`` can be low between any two beats. The receiver can hold ``pix_ready`` low
for any time, and the block stops without losing or repeating a beat.


AXI read master
===============

Requests
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 22 50

   * - Read
     - ARID
     - ARLEN
     - ARADDR
   * - Source tile (tx, ty)
     - 1
     - 31 (1 KB)
     - SRC_BASE + (ty x width_tiles + tx) x 1,024
   * - Mesh segment s of row r, zone z
     - 0
     - L - 1, L = min(4, ceil(NV / 4) - 4s)
     - ZONE_BASE + z x 131,072 + r x 1,024 + s x 128

``m_axi_arcache``, ``m_axi_arprot`` and ``m_axi_arqos`` come from AXI_ATTR of the active
set. They show it in every cycle, also while ``m_axi_arvalid`` is low, so from a reset
until the first frame after it they carry AXI_ATTR's reset value. Tile bursts are 1 KB
long and 1 KB aligned, and mesh bursts are at most 128 bytes long and 128-byte aligned, so
no burst crosses a 4 KB boundary. Software keeps both tables inside the 40-bit address
space.

Mesh reads start a few cycles after the frame starts, once the four zones are known. For
each mesh row r from 0 to NR - 1, staging buffer 0 (zones z00, z01) and then staging buffer
1 (z10, z11), and each segment s of 16 vertices, the block requests one burst for z00 (or
z10) and then one for z01 (or z11). Within a row, every segment of staging buffer 0 is
requested before the first segment of staging buffer 1. A burst pair is requested only when
the merge buffer is free, and a row only when the block holds at most one other row that
the blender has not finished. Tile reads are requested one per allocated cache slot, in
allocation order. When both kinds wait, the mesh request goes first. At most 2 mesh bursts
and 16 tile bursts are open at once.

Memory layout
-------------

A source pixel is a 32-bit word with R in [29:20], G in [19:10], B in [9:0] and [31:30]
ignored. Inside a source tile, quad (qx, qy), with qx and qy from 0 to 7, holds pixels
(2qx + i, 2qy + j). A quad is 128 bits, with pixel (i, j) = (0, 0) in [31:0], (1, 0) in
[63:32], (0, 1) in [95:64] and (1, 1) in [127:96]. Block b (bx = b[1:0], by = b[3:2])
holds quads qx = 2bx, 2bx+1 and qy = 2by, 2by+1. Beat 2b of the burst holds quad (2bx,
2by) in [127:0] and quad (2bx+1, 2by) in [255:128]. Beat 2b+1 holds quads (2bx, 2by+1) and
(2bx+1, 2by+1) in the same way. Put as a formula, pixel (px, py) of a tile, with qx = px
>> 1 and qy = py >> 1, lies at byte offset ::

    32 x (8 x (qy >> 1) + 2 x (qx >> 1) + (qy & 1))
      + 16 x (qx & 1) + 4 x (2 x (py & 1) + (px & 1))

A zone table holds a mesh of vertices every 32 pixels, with NV = ceil(width_tiles / 2) + 1
columns and NR = ceil(height_tiles / 2) + 1 rows (at most 121 each). Vertex (v, r) of zone
z, at output position (32v, 32r), is the 64-bit word at
ZONE_BASE + z x 131,072 + r x 1,024 + v x 8.

.. list-table:: Vertex word
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 14:0
     - dx, signed 9.6
   * - 29:15
     - dy, signed 9.6
   * - 39:30
     - Gain R, unsigned 1.9
   * - 49:40
     - Gain G, unsigned 1.9
   * - 59:50
     - Gain B, unsigned 1.9
   * - 63:60
     - Spare, ignored

Responses
---------

Responses come in order within an ID, and beats of the two IDs may interleave in any way.
The block counts beats against the length it requested. A beat with ID 0 belongs to the
oldest open mesh burst and a beat with ID 1 to the oldest open tile burst.
``m_axi_rlast`` only feeds simulation assertions, so the interconnect must return exactly
ARLEN + 1 beats for each request. A beat with an ID that has no open read must not occur.

Each read has its place reserved before it is requested, so the block does not
back-pressure the R channel. Once it has risen after a reset, ``m_axi_rready`` stays high
until the next reset.

A non-zero ``m_axi_rresp`` on any beat, mesh or tile, sets the frame's error state. The
read is not retried, its data are used as returned, and the rest of the burst is still
expected. Every read of a frame completes before the frame's last beat, so no read crosses
a frame boundary.

Read latency
------------

The block tolerates a read latency of about 450 ns at full rate, measured from the AR
transfer to the first R beat. The figure follows from the prefetch depth. At a scale near
one an output tile takes 128 cycles of pairs and 32 fill cycles for its two new source
tiles, 160 cycles in all. The descriptor queue holds four tiles, the newest of them being
built, so the prefetcher starts building tile T+5 when the front end takes tile T+1, and
T+5 is needed 4 x 160 = 640 cycles later. The 16 cache slots are not the limit, since the
tile in the lanes and the four queued tiles hold about 4 + 4 x 2 = 12 of them. Of the 640
cycles, the builder takes about 60 to find the tile's misses, issuing the reads takes
about 3, the 64 beats of the two bursts arrive one behind the other, and the last fill
write is granted and seen after about 8 more. That leaves about 505 cycles, or 450 ns, for
the memory. Mesh bursts take well under 1% of the R channel and are left out.

With a longer latency the lanes wait for fills, but the display rate of 1.18 pixels per
cycle (217 cycles a tile) still holds up to about 4 x 217 - 135 = 733 cycles, about
650 ns. These figures are derived from the design, not measured. The workload run measures
the rate at 300 ns.


Reset
=====

In this section A1, A2 and A3 are the rising edges of ``clk`` after ``rst_n`` falls, and
R1 to R5 the rising edges after it rises. The internal reset ``rst`` rises at A2, or at A3
when ``rst_n`` falls within the setup window before A1. It falls at R4, or one edge later
when ``rst_n`` rises within the recovery window before R1. A pulse shorter than a cycle is
stretched to at least two cycles of ``rst``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Port
     - Entering reset
     - Leaving reset
   * - ``m_axi_arvalid``
     - Falls at once when ``rst_n`` falls, with no clock edge needed
     - Low until ``rst`` falls, then low until the first read of a frame
   * - ``m_axi_rready``
     - Falls at once when ``rst_n`` falls
     - High no later than the second edge after ``rst`` falls
   * - ``cmd_ready``
     - Falls at the edge at which ``rst`` rises, changes only on edges
     - High no later than the second edge after ``rst`` falls
   * - ``pix_valid``
     - Falls at the edge at which ``rst`` rises, changes only on edges
     - Low until the first beat of the first frame after reset
   * - ``m_axi_arcache``, ``m_axi_arprot``, ``m_axi_arqos``
     - Take AXI_ATTR's reset value at the edge after the one at which ``rst`` rises
     - Hold it until the first FRAME packet after the reset is taken
   * - Other outputs
     - Undefined while their valid is low, ``scan_out`` follows the chains
     - As in normal operation
   * - Inputs
     - Taken up to the edge at which ``rst`` rises, then lost with the state
     - Sampled normally from the edge after ``rst`` falls

A reset returns all registers, shadow and active, to their reset values, empties all
queues, buffers and FIFOs and invalidates the tile cache. What a reset does to traffic in
flight:

- Command stream. Beats transferred at A1 and at the edge at which ``rst`` rises are lost
  with the decoder's state, and a packet cut by the reset is not resumed. After the reset the
  decoder expects a header, so the sender restarts with whole packets and rewrites the
  registers before the next FRAME packet. A beat offered in the first cycle after the reset
  is held by the sender until ``cmd_ready`` rises and is then taken normally.
- Pixel stream. A beat transferred at A1 or at the edge at which ``rst`` rises is
  delivered. The frame that the reset cuts ends without a beat carrying bit 62, and the
  next beat after the reset is the first beat of a new frame (bit 61).
- AXI. A pending request is withdrawn when ``m_axi_arvalid`` falls, and reads outstanding
  at the reset are dropped by both sides, since the interconnect port is reset by the same
  ``rst_n``. No beat of a read issued before the reset may arrive after it.


Shared resources and order
==========================

Wherever two requests can meet on one address or resource, the outcome is fixed as below,
or the order is free and both orders give the same result.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Meeting
     - Outcome
   * - Fill write and pixel read on a bank
     - One grant a cycle, and the fill wins. A pair is granted only after the last fill
       write of every slot it uses has been granted, so it reads the new tile. A slot is
       refilled only after the last pair of the last tile that used it has been granted, so
       no read sees a partly written or newer tile. Grants reach the banks in grant order
   * - Staging write and blender read
     - The write wins the macro that cycle and the read moves to a later cycle. They do not
       address the same row, so the blender reads each row whole, from one fill
   * - Vertex write and descriptor read
     - The write wins the macro that cycle and the read waits. A row is written only after
       the row four older has been released, so the read sees the row it asked for
   * - Mesh and tile request on AR
     - The mesh request goes first. Tile requests keep allocation order
   * - Mesh and tile beats on R
     - Free. Both are accepted in any interleaving
   * - Frame packet and running frame
     - The packet is held and ``cmd_ready`` falls. The running frame ends whole, and the
       new frame's first beat follows its last beat
   * - Register write during a frame
     - The write goes to the shadow set and does not touch the running frame. It takes
       effect with the next FRAME packet after it in the stream. A write that follows a held
       FRAME packet applies to the frame after that one
   * - Error response and queued pairs
     - The error state is sampled when each pair is granted, so a pair that waited in the
       queue for the bad fill is flagged
   * - Back-pressure and the pipeline
     - A pair is granted only with a free FIFO entry for every pair in the back end, so
       ``pix_ready`` low does not stop a stage that has begun
   * - Reset and each port
     - As in section Reset. The AXI handshakes fall at once, ``cmd_ready`` and
       ``pix_valid`` on a clock edge

======================
Ebro-DWB design review
======================

The plan was read against the targets and requirements of the specification before design
work began. Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that could be shown with a failing case were kept. Rows 1 to 11
come from the first reading. Rows a to d come from a second reading of the revised plan. No
target was eased. Rows e to i were found in the routed layouts of releases 1.0 to 1.2, and
release 1.3, the first base-layer revision after them, takes their fixes.

The table records faults found by reading and measurement. Each fix is part of the specification. The last
column names the test or run that covers the fault, and whether it passes is stated in the
README, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At a local scale of 1.1 the pair at x = 2,000 and 2,001 has taps in three quad
       columns. The window check in P3 saw this when later pairs and fills already owned
       the next bank cycles, and nothing after issue could stall
     - Serious
     - The front end stalls and feeds a pair queue. The bank arbiter at the head of the
       back end grants fills, one-cycle pairs and split pairs
     - Run scale, and the assertion that no split pair reaches the banks in one cycle
   * - 2
     - The kit's SRAM simulation view ORs each write into the old word. Refilling slot 5
       with tile (9, 2) after tile (5, 2) stores the OR of both tiles
     - Serious
     - The project's own whole-word macro models, used by all simulations
     - Run refill
   * - 3
     - A 3,840-wide frame followed by a 256-wide one. The next register set reached the
       last pair (x 3,838 and 3,839), which was clamped to x 255 and read a slot that no
       descriptor named, and the last beats lost their error flag
     - Serious
     - The next frame packet is taken only after the running frame's last beat is in the
       output FIFO. The error flag travels in each FIFO entry
     - Run frames
   * - 4
     - A 0.5 ns ``rst_n`` pulse between edges cleared the interconnect port, which dropped
       three open 32-beat reads, while a synchronous-only reset never saw it and waited for
       96 beats. Registers behind a write-enable clock gate never saw a reset
     - Serious
     - Asynchronous-assert, synchronous-release synchronizer of two non-scan flops, which
       forces the AXI handshakes low at once. Every clock-gate enable includes the reset
     - Run reset, and the four-state reset simulation
   * - 5
     - A frame packet with width 3,856 was skipped, so no frame started, no beat carried
       the error flag and the display stayed dark for 11.1 ms
     - Moderate
     - A frame packet always makes one frame, with illegal fields kept at their old values
       and every beat flagged. Other skipped packets flag the next frame
     - Run packets
   * - 6
     - Four beats of zone z01 arrive in four cycles but make 16 staging words, which take
       16 cycles. ``m_axi_rready`` fell and the tile beats behind them stopped
     - Serious
     - A merge buffer holds both bursts of a zone pair, which is requested only when the
       buffer is free. Staging writes take priority over blender reads
     - Run interleave
   * - 7
     - Direct-mapped slots held four source columns. At 300 ns read latency and a scale of
       1.1 the lanes averaged 235 cycles a tile, 1.09 pixels per cycle against 1.18
     - Serious
     - Slots come from a free list with reference counts, and each descriptor carries its
       window's slot map, so the prefetcher runs four tiles ahead
     - Run workload at 300 ns, ``pixels_per_cycle`` at least 1.18
   * - 8
     - Two standing staging buffers at the west edge needed 172 um of a 141 um core. The
       banks' read pins were 49 to 86 um below the lanes, and about 160 read-data pins had
       no capture registers behind them
     - Moderate
     - The bank field stands behind the read-data pins with the R capture in its channels.
       West banks are turned 180 degrees and east banks mirrored, so the read pins face the
       lanes. Staging and vertex buffers move to the north corners (see row a)
     - First placement, and the floorplan check of macro orientation and halos
   * - 9
     - Ten pipeline stages could not all reach the 70% floor. P4 held about 220 ps of
       logic, a slack near 527 ps against the 259 ps allowed, and the two forms of the
       window differed by the 60 ps bank clock lead
     - Serious
     - Seven stages, cut from trial synthesis and placed timing. The window is defined once,
       as worst setup slack against each endpoint's own clock
     - Stage-balance script on placed and routed timing
   * - 10
     - The IR analysis adds the specification's macro estimates to the macros' Liberty
       power (3.03 mW of clock and 0.13 mW of leakage each), about 40 mW against 14.4 mW
     - Moderate
     - None to the limits, which keep the specification's estimates, so the analysis is
       pessimistic. Macro clocks are gated on chip enable, and the bank straps are sized for
       5 mW a bank
     - Sign-off IR and power checks, with the macro share from the power report
   * - 11
     - ``cmd_data`` arrives 445 ps after the edge and ``cmd_ready`` must leave by 444 ps,
       so a ready that depends on the data has minus 28 ps after uncertainty
     - Serious
     - Every input goes into a flop and every output comes from one. Ready signals are
       registered, with skid buffers behind the stream inputs
     - Sign-off port budgets in mode func, and run frames with packets offered while a
       frame packet is held
   * - a
     - The staging and vertex buffers lay down, turned by 90 degrees, which is not
       manufacturable in a FinFET process
     - Serious
     - All eight macros stand upright. The staging pair stands in the north-east corner and
       the vertex buffers in the north-west corner
     - Floorplan check of macro orientation
   * - b
     - The asynchronous reset assertion changed ``cmd_ready`` and ``pix_valid`` at any
       time, inside the neighbours' setup window, so a neighbour could see a transfer that
       the block did not make
     - Serious
     - Two ordinary flops after the synchronizer give the internal reset, so these outputs
       change only on clock edges. The AXI handshakes still fall at once
     - Run reset
   * - c
     - The one-pixel box widening made an identity mesh use 3 x 3 source tiles per output
       tile. The 16 slots then kept the prefetcher about 350 cycles ahead, which misses the
       display rate at 600 ns read latency
     - Serious
     - Widening by 1/64 pixel only where the four vertices' offsets differ, and a second
       tap only for a non-zero fraction, so an identity tile uses one source tile
     - Runs identity and workload
   * - d
     - The error state was sampled when a pair entered the queue. Pairs that waited there
       for a fill whose beats returned an error read the bad data and left unflagged
     - Serious
     - The error state is sampled at the bank arbiter's grant
     - Run frames
   * - e
     - The tree builder gave every gated net an H-tree of its own, with a BUFx12 at each
       branch point even where the net spans a few microns, and timed the clock gates with
       a chain of 45 BUFx12 delay buffers. These 659 buffers drew 1.9 mW of release 1.2's
       21.7 mW of standard-cell power (run 12)
     - Moderate
     - The branch and delay buffers start at BUFx4 and are sized up only where the slew
       target needs it, and the tree builder adds no dummy loads
     - Sign-off goal on standard-cell power, run 13
   * - f
     - The ``clk`` pin presented 14.4 fF at SS, against 8.7 fF in release 1.0, because the
       port's wire ran about 90 um to the tree's first buffer above the bank field
     - Minor
     - A BUFx4 beside the pin drives the tree's top, so the pin carries one input and a
       short wire
     - The Liberty model's pin capacitance, held by sign-off's ``rebuilt``
   * - g
     - Free-tree branch nets that cross a bank sideways can use only M6 there, read up to
       1.8 times the fitted wire capacitance and clocked their registers up to 7 ps late,
       so the free half's routed arrivals spread by 8.8 ps against the estimate (run 10)
     - Moderate
     - Branch buffers that would reach across a bank stand in the rows above the bank field
     - ``make clock-compare``, run 13
   * - h
     - With bank leads of 80, 70, 80 and 90 ps, bank 1's read stage kept 5.2 ps of setup
       before the ECO while its address stage kept 64.6 ps (run 10)
     - Moderate
     - Leads of 75, 100, 90 and 120 ps, checked on the routed slacks of each release
     - ``make bank-slacks``, sign-off slack, run 13
   * - i
     - Hold repair with BUFx2 left 4,029 hold buffers in release 1.2, 5% of its cells
     - Minor
     - Hold repair may use the kit's HB hold cells, which give 50 ps at SS for 1.4 times
       a BUFx2's area
     - Sign-off goal on placed cells, run 13
   * - j
     - A free-tree branch in the channel between banks 1 and 3 fed a branch that had been
       lifted above the field, so its path ran down and back up, and the port registers on
       that branch's 13 leaves came up to 54 ps after the mean arrival at FF, over the port
       skew limit of 44.45 ps (run 14)
     - Moderate
     - A free-tree branch that feeds a lifted branch is lifted too
     - Tree-stage estimate on run 14's placement, sign-off clocks once routed
   * - k
     - Two AXI_ATTR output registers hung 30 um from a wire buffer of the tree builder's net
       repair and 70 um from their gated leaf, so the regrouping of far registers passed
       them, and they came 57 ps after the mean at SS (run 14)
     - Moderate
     - The regrouping measures a register's distance from its leaf buffer, behind any wire
       buffers
     - Tree-stage estimate on run 14's placement, sign-off clocks once routed
   * - l
     - The zone scan index (260 and 133 sinks) and the descriptor builder's lerp axis (140)
       and step bit 1 (41) were datapath selects over the 24-sink limit, in files that
       were locked at the time
     - Moderate
     - Copies that take the register's next value, with an assertion that each equals its
       register, sized from the synthesized fanout (at most 18 sinks a copy)
     - Own fanout check, bench assertions, sign-off equiv, run 15
   * - m
     - Three AXI read-path port registers hung 32 um from their leaf, under the tree
       stage's regrouping distance, and came 44.1 ps after the mean arrival at FF on the
       routed tree, against the port skew limit of 44.45 ps (run 15)
     - Moderate
     - The ECO stage moves a port register more than 34 ps from the mean at SS or FF to a
       leaf of the same root whose register within 20 um is nearer the mean
     - Sign-off clocks, run 15


Open points
===========

These weaknesses were found while the tests were strengthened. None is hidden by a test
that passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reason it stays
   * - Three mutants survive: the clock of one slot-table entry inverted at its clock
       gate, ``!row_start`` stuck at 1 in the mesh fetch's row accounting, and the
       builder's ``window_last_y_r`` loaded outside its check state
     - None of the three can change a port. The inverted entry clock loads the allocated
       tile on the falling edge of the allocation cycle, with the value that the next
       rising edge would load. Only the table's compare reads it, and the compare
       registered at that rising edge is replaced before the builder uses it, because every
       commit in ``BUILD_SLOT`` follows a ``BUILD_COMPARE`` cycle. The row count goes wrong
       only if a row start and a staging free fall in one cycle. A free names a filled row
       that is still held, and when that is the only held row the fetch has started the
       next one in the cycle after its last staging write, or has none left, before the
       blender can begin the filled row. ``window_last_y_r`` is read only in
       ``BUILD_SLOT``, and the mutant reloads it with the same ``span_y`` in every
       ``BUILD_MULTIPLY`` cycle before that, since the span changes only in ``BUILD_SPAN``.
       Sign-off's proofs of them time out, so they count as survivors. The mutant bars
       still pass
   * - Two-state simulation reads a net that nothing drives as 0
     - Sign-off's bench and mutants run with two states, so a lost driver whose net should
       read as 0 in every reachable state passes them: the smoothstep's clamp below zero
       never acts, since the cube is never above the square. The bench's four-state runs
       show such a net as unknown, but only where the unknown reaches a port, and they
       leave out the RTL's assertions, which Icarus cannot read. Their monitor reads the
       ports on the falling clock edge, so an unknown that comes and goes between two
       falling edges is not seen
   * - The macro models cannot show a read of stale data
     - Each macro's clock is gated on its chip enable, so a macro gets no edge in an idle
       cycle and its model keeps the last word instead of going unknown. A unit that used
       the read data a cycle late would not be caught in simulation
   * - The prefetch lead is four output tiles, about 450 ns of read latency at full rate
     - The descriptor queue has four entries, one of them being built. The workload run
       at 300 ns gives 1.62 pixels per cycle and 1.21 at 600 ns, against the 1.18 needed
   * - Metastability at a reset edge is not simulated
     - RTL simulation has no setup or recovery windows. The reset run drops ``rst_n`` 30 ps
       before an edge to test the logic, not the analogue behaviour of the first flop

=======================
Hubli-BEV design review
=======================

The plan of Hubli-BEV was reviewed before design work by working concrete cases
through it: area and pins against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Rows 1 to 11
are the findings of that review. Rows 12 to 16 come from a second review of the
plan after those fixes. Hubli-BEV specification reads accordingly in every case.
The last column names the testbench runs by their plusarg and the run records by
their title.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A camera tile holds 512 cells, so the walk changes tile every 512 cycles.
       With one origin register and the tile chosen by a register write (about 11
       clk cycles through the handshake), cells between the two writes read the
       wrong column. Pausing the stream at every switch gives 930 to 979 fused
       vectors per 1000 cycles against 999.
     - high
     - One origin register per camera tile. Each cell uses the tile whose window
       contains it and gets zero camera channels if neither does. Its camera
       address is formed in one stage at acceptance.
     - ``+test=camera`` (a walk across five windows at full rate with
       refills and origin writes under way, checked cell by cell, throughput
       printed)
   * - 2
     - The top used the synchronizer output directly while the partitions reset
       one station later. A request was accepted on the edge that cleared the
       mapper, fills just after release met stations still in reset, and a
       one-edge reset let the top capture a packet launched before bank 3 was
       reset.
     - high
     - The same number of reset stations to every level, the top included.
       ``req_ready`` is low and fills are dropped from the first synchronized stage
       until the last station releases. The specification gives the edge counts
       and a minimum ``rst_n`` length.
     - ``+test=reset_clk``, ``+test=reset_both`` and ``+test=reset_mix``
       (minimum length and longer, random start state,
       mid-traffic, each cycle of a register transfer, a request and a fill on the
       first open edge)
   * - 3
     - A write to edge[1] between a cell's search and its edge-table read gave a
       quotient of 992 in an 8-bit fraction. Configuration reset to zero gave
       N = 0 and a division by zero for the first request after reset.
     - high
     - A geometry write drains the pipeline before it applies. Tile control and
       camera origins are taken once per cell. The reset values form a legal
       configuration, a zero span gives a fraction of 0 and a quotient above 255
       saturates.
     - ``+test=geometry`` (writes in a stream, equal, unsorted and zero-span
       edges), ``+test=reset_clk`` (request on the first open edge, on the reset
       configuration), ``+test=registers`` (reset values)
   * - 4
     - A 5-bit range bin turns a scaled range of 41.6 into bin 9, so about a fifth
       of a square grid's cells took features from near bins.
     - medium
     - The range bin is kept at full width, and a cell with a bin of 31 or more
       gets zero radar channels.
     - ``+test=geometry`` (grid corners, range bins 29 to 40)
   * - 5
     - With a west-strip register on every input, bank 0's sum reached bank 1's
       adders two cycles later while bank 1's product was ready after one. The
       latency table was misaligned and L would have been 27.
     - medium
     - The chain register sits at the lane groups and the incoming sum feeds the
       adders directly, one cycle per bank. The ``psum_`` path of about 110 um has
       its own port budgets.
     - ``+test=workload`` (every output at L = 24). Synthesis trial record
       (bank's ``psum_in`` path at SS before wires). Flat timing record (``psum``
       between banks +91.4 ps of setup at SS, +56.0 ps of hold at FF).
   * - 6
     - A skew target of 30 ps around the mean lets neighboring boundary registers
       differ by 60 ps, which needs about 78 ps of hold against about 40 ps of
       clock-to-output on about 1,100 bits per boundary. The typical-only SRAM
       view asks for 50 ps of hold at FF on 552 inputs per bank.
     - medium
     - Boundary registers of neighboring partitions within 10 ps of each other,
       a hold margin in the partition budgets, SRAM clock pins tapped about 50 ps
       early and room for hold buffers in the bank's area plan.
     - Flat timing record. Every boundary meets hold at FF but one camera-fill
       bit into the mapper (-0.2 ps in shift mode), while neighboring boundary
       registers are up to 45.5 ps apart at FF, over the 10 ps target. The bank's
       ECO added 251 hold buffers (bank record).
   * - 7
     - At 16 lanes a cell takes two cycles and the workload gives 500 fused
       vectors per 1000 cycles against 999, although the requirements accept 16
       lanes. Fill conflicts handled per SRAM could leave half a bin written.
     - medium
     - The throughput goal is scaled by 32 / lanes from the ``FIGURE lanes``
       line. A conflicting fill is dropped whole. The block is built with 32 lanes.
     - ``+test=workload`` (``FIGURE fused_per_kcycle`` and ``FIGURE lanes``),
       ``+test=tiles`` (radar fill on a read edge in each bank), Synthesis trial
       record (lanes)
   * - 8
     - The wrap is known only at the search, about ten stages in, so cells
       already accepted behind a wrap cell also leave one cycle late, and runs of
       wrap cells add up.
     - medium
     - No change to the stall, which the requirements state. The specification
       defines exactly which cells a wrap delays, and the latency goal is measured
       on a stream without wrap cells.
     - ``+test=wrap`` (single and consecutive wrap cells, every output cycle
       checked against the model)
   * - 9
     - Partitions 114 um tall left no height for halos, and 2 um halos took the
       bank to 57% at 105 um wide.
     - low
     - Partitions 120 um tall, banks 108 um wide, die about 586 by 126 um
       (4.65:1).
     - plan check of each partition at placement (``make check``), which has no
       run record yet
   * - 10
     - Rounded products summed to 258 and truncated ones to 254 for some fraction
       pairs, so a flat field of 100 came out as 101.
     - low
     - Three weights are computed and the fourth is 256 less their sum.
     - ``+test=flat`` (a flat field over a sweep of fraction pairs and every
       corner)
   * - 11
     - The cell limit of each level is twice its estimate, so the size check
       passes a design that has outgrown its floorplan.
     - raised high
     - No change. The requirements call the counts estimates and synthesis
       settings alone move a count by half, so the limit is a ceiling. The
       estimate is tracked against the first synthesis, and the utilization check
       and the outline goal at RTL freeze catch a design that outgrows its area.
     - Synthesis trial record (cells per level), plan check at placement
       (``make check``), which has no run record yet
   * - 12
     - A tile refill can overtake cells still in flight. They read the next
       window's data and nothing flags it.
     - high
     - Refill rule in the specification, counted from the acceptance of the last
       cell that reads the entry and including its wrap stalls. A radar tile swap
       is acknowledged only after the pipeline has drained.
     - ``+test=camera`` (refills that keep the rule), ``+test=tiles`` (swap under
       traffic, refill of the old tile from the acknowledge on)
   * - 13
     - The camera tile was chosen without the offset. With overlapping windows a
       sample is clamped although the other tile holds it.
     - medium
     - When both windows contain the cell, the tile whose window holds the sample
       is used, and tile 0 when both hold it.
     - ``+test=camera`` (overlapping windows), the worked example checked at the
       start of every bench run
   * - 14
     - A geometry change that needs several writes, such as ``origin_x`` with
       ``origin_y``, exposes the cells accepted between the writes to a mix.
     - medium
     - ``CONTROL.hold`` keeps ``req_ready`` low around the group.
     - ``+test=geometry`` (a group under hold while requests keep arriving)
   * - 15
     - The world position overflows 18 bits and a far cell gets near features.
       With origin 0 and pitch 64 the cell (4095, 0) lies at 262,080, which wraps
       to -64.
     - high
     - The world position is kept at full width and radar weights are zero outside
       the 18-bit range. Pitch and origin use the same integer unit.
     - ``+test=geometry`` (origin 0, pitch 64, cell (4095, 0), and positions at
       both ends of the 18-bit range)
   * - 16
     - Weight rounding was left open. Rounding to nearest gives a fourth weight of
       -1 for the fraction pair (248, 240).
     - medium
     - Products are truncated and w00 takes the remainder (232, 15, 7 and 2 for
       that pair).
     - ``+test=flat`` (pair (248, 240))

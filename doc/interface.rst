===================
Hubli-BEV interface
===================

Hubli-BEV takes cell requests, radar fills and camera fills at its west edge and
drives one fused vector per accepted cell at its east edge, all on ``clk``. Its
configuration is written through a four-phase register port on ``cfg_clk``, which
is asynchronous to ``clk``. The function that turns a request into a fused vector,
the latency and the memory access edges are defined in Hubli-BEV specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - main clock, 1.06 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - reset of the clk domain, active low
   * - ``cfg_clk``
     - 1
     - in
     -
     - register-port clock, 250 MHz
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - reset of the cfg_clk domain, active low
   * - ``req_valid``
     - 1
     - in
     - clk
     - a cell request is present
   * - ``req_ready``
     - 1
     - out
     - clk
     - the block accepts a request at the next edge, registered
   * - ``req_coord``
     - 24
     - in
     - clk
     - cell indices {y[11:0], x[11:0]}, unsigned
   * - ``req_offset``
     - 8
     - in
     - clk
     - camera offset {dy[3:0], dx[3:0]}, two's complement
   * - ``req_tag``
     - 8
     - in
     - clk
     - returned on ``out_tag``
   * - ``rad_fill_valid``
     - 1
     - in
     - clk
     - a radar fill is present
   * - ``rad_fill_tile``
     - 1
     - in
     - clk
     - radar tile written
   * - ``rad_fill_bin``
     - 10
     - in
     - clk
     - bin {r[4:0], a[4:0]}
   * - ``rad_fill_data``
     - 256
     - in
     - clk
     - 32 INT8 channels, channel c at bits 8c+7 to 8c
   * - ``cam_fill_valid``
     - 1
     - in
     - clk
     - a camera fill is present
   * - ``cam_fill_tile``
     - 1
     - in
     - clk
     - camera tile written
   * - ``cam_fill_cell``
     - 9
     - in
     - clk
     - cell index within the tile, ly * 32 + lx
   * - ``cam_fill_data``
     - 128
     - in
     - clk
     - 16 INT8 channels, channel j at bits 8j+7 to 8j
   * - ``reg_req``
     - 1
     - in
     - cfg_clk
     - register request
   * - ``reg_write``
     - 1
     - in
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - cfg_clk
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - cfg_clk
     - write data
   * - ``reg_ack``
     - 1
     - out
     - cfg_clk
     - register acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - cfg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``out_valid``
     - 1
     - out
     - clk
     - a fused vector is present, high for one cycle per cell
   * - ``out_tag``
     - 8
     - out
     - clk
     - the cell's ``req_tag``
   * - ``out_data``
     - 384
     - out
     - clk
     - 32 radar and 16 camera INT8 channels
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 3
     - in
     - clk, cfg_clk
     - chain inputs, chains 0 and 1 on clk, chain 2 on cfg_clk
   * - ``scan_out``
     - 3
     - out
     - clk, cfg_clk
     - chain outputs, as ``scan_in``

All clk and cfg_clk ports are sampled or launched at the rising edge of their
clock. Their input and output delays are given in Port budgets. There is no ready
on the fill ports or on the output.

Cell requests and outputs
=========================

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high. The block places no other condition on
``req_valid``. ``req_ready`` is high in every cycle except the following:

* the cycle of each wrap stall
* from shortly after a geometry write reaches the mapper until the write is applied
* while ``CONTROL.hold`` is 1
* while the clk reset holds the ports (see Resets)

The block therefore takes one cell per cycle, less one cycle per wrap cell.

Every accepted cell produces exactly one output. ``out_valid`` is high for one
cycle, and the output is sampled at edge ``n + L + d`` for a cell accepted at
edge n, with the latency L and the wrap delay d defined in Hubli-BEV
specification, section Pipeline and latency. Outputs leave in acceptance order. The output has no back-pressure,
and ``out_tag`` and ``out_data`` carry no meaning while ``out_valid`` is low.

Fills
=====

A radar fill is taken at every clk edge at which ``rad_fill_valid`` is high, and a
camera fill likewise at every edge at which ``cam_fill_valid`` is high. Both ports
take one fill per cycle. A radar fill writes one 32-channel bin of the named tile
and a camera fill one 16-channel cell of the named tile. The placement of bins and
cells in the SRAMs, the edges at which fills are written and cells read, and the
refill rule are given in Hubli-BEV specification, section Memories and tiles. A
fill is lost only in a fill conflict or during a clk reset.

Register port
=============

The register port uses a four-phase request and acknowledge handshake on
``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Phase
     - Master
     - Block
   * - 1
     - raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
       stable
     -
   * - 2
     -
     - performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a
       read
   * - 3
     - drops ``reg_req``
     -
   * - 4
     -
     - drops ``reg_ack``

The master holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` from the rise of
``reg_req`` until it sees ``reg_ack`` high. It raises ``reg_req`` again only after
it has seen ``reg_ack`` low. The block holds ``reg_rdata`` while ``reg_ack`` is
high. The time from ``reg_req`` to ``reg_ack`` is not fixed. It contains two clock
crossings and, for a drain write, the drain of the pipeline. ``reg_rdata`` carries
no meaning after a write.

Register map
============

Addresses are word addresses. Unused bits read 0 and ignore writes. Addresses not
listed read 0 and ignore writes, and their accesses are still acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x00
     - ID
     - [31:0] identifier
     - see Revisions
     - RO
   * - 0x01
     - CONTROL
     - [5:0] N, [8] rad_tile, [16] hold
     - 0x0000_0002
     - RW, drain
   * - 0x02
     - STATUS
     - [0] rad_fill_conflict, [1] cam_fill_conflict
     - 0x0000_0000
     - W1C
   * - 0x03
     - ORIGIN_X
     - [17:0] origin_x
     - 0x0000_0000
     - RW, drain
   * - 0x04
     - ORIGIN_Y
     - [17:0] origin_y
     - 0x0000_0000
     - RW, drain
   * - 0x05
     - PITCH
     - [15:0] pitch
     - 0x0000_0100
     - RW, drain
   * - 0x06
     - RANGE_SCALE
     - [15:0] range_scale
     - 0x0000_1000
     - RW, drain
   * - 0x07
     - CAM_ORIGIN0
     - [11:0] cx, [27:16] cy
     - 0x0000_0000
     - RW
   * - 0x08
     - CAM_ORIGIN1
     - [11:0] cx, [27:16] cy
     - 0x0000_0000
     - RW
   * - 0x20 to 0x3F
     - EDGE0 to EDGE31
     - [15:0] edge
     - EDGE1 0x0000_8000, the others 0
     - RW, drain

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - CONTROL.N
     - number of azimuth edges in use. A value below 2 is stored as 2 and a value
       above 32 as 32, and a read returns the stored value.
   * - CONTROL.rad_tile
     - radar tile that cells read. A change is a radar tile swap.
   * - CONTROL.hold
     - 1 keeps ``req_ready`` low so that a group of geometry writes takes effect
       together
   * - STATUS.rad_fill_conflict
     - a radar fill was dropped in a fill conflict. Sticky, cleared by writing 1.
   * - STATUS.cam_fill_conflict
     - a camera fill was dropped in a fill conflict. Sticky, cleared by writing 1.
   * - ORIGIN_X, ORIGIN_Y
     - grid origin, 18-bit two's complement in the position unit. Bits [31:18]
       read 0 (-1 reads back as 0x0003_FFFF).
   * - PITCH
     - grid pitch, unsigned, in the same unit
   * - RANGE_SCALE
     - range scale, unsigned. The range bin is ``(range * range_scale) >> 24``.
   * - CAM_ORIGIN0, CAM_ORIGIN1
     - origin (cx, cy) of the 32 by 16 cell window of camera tile 0 and tile 1
   * - EDGE0 to EDGE31
     - azimuth bin edges as 16-bit binary angles. Only the first N are used.

Configuration changes
---------------------

A drain write (CONTROL, ORIGIN_X, ORIGIN_Y, PITCH, RANGE_SCALE or an EDGE
register) takes ``req_ready`` low for at least one cycle. The block applies the
write only after every cell accepted before that has left the output, reopens
``req_ready`` at the same edge unless hold is set, and raises ``reg_ack`` once the
acknowledge has crossed to ``cfg_clk``. The edges are given in Hubli-BEV
specification, section Configuration changes. Cells accepted before
``req_ready`` falls use the old values, and cells accepted after it rises use the
new ones. While hold is 1 the pipeline is already empty, so a drain write applies
without delay and ``req_ready`` stays low. A write that clears hold reopens the
port.

CAM_ORIGIN0 and CAM_ORIGIN1 apply without a drain, and reads never drain. A STATUS
write clears each bit written with 1 and leaves the others. Writes to ID are
ignored.

Revisions
---------

ID tells software which revision of the block it talks to. Revision 2 rounds ties of
the radar channels to even instead of up (Hubli-BEV specification, section Radar sum,
rounding and output). Its ports, latency and other registers are those of revision 1.

.. list-table::
   :header-rows: 1

   * - Revision
     - ID
     - Radar channel ties
   * - 1
     - 0x4245_5601
     - rounded up
   * - 2
     - 0x4245_5602
     - rounded to even

Internal register bus
=====================

The top's register block reaches the mapper's configuration registers over the
``csr_`` bus in the clk domain. Both ends register it. The top answers ID and
STATUS itself and forwards every other address, and the mapper acknowledges
every forwarded access, including unlisted addresses.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``csr_valid``
     - 1
     - top to mapper
     - one-cycle pulse that starts an access
   * - ``csr_write``
     - 1
     - top to mapper
     - 1 for a write, valid with ``csr_valid``
   * - ``csr_addr``
     - 8
     - top to mapper
     - word address, valid with ``csr_valid``
   * - ``csr_wdata``
     - 32
     - top to mapper
     - write data, valid with ``csr_valid``
   * - ``csr_ack``
     - 1
     - mapper to top
     - one-cycle pulse when the access is complete
   * - ``csr_rdata``
     - 32
     - mapper to top
     - read data, valid with ``csr_ack``

At most one access is outstanding. For a drain write ``csr_ack`` follows the
drain.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or
resource. Edge f is the clk edge at which a fill is sampled at its port, and a
cell is accepted at edge n with wrap delay d.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - radar fill and radar read of the same tile in bank b at the same SRAM edge
       (``n + d = f - 13``, or ``f - 12`` for slot A of a wrap cell, with a valid
       packet for bank b)
     - The read returns the old data. The whole fill is dropped in both SRAMs and
       ``STATUS.rad_fill_conflict`` is set.
   * - camera fill and camera read of the same tile at the same edge
       (``n + d = f - 15``, cell with ``cam_valid``)
     - The read returns the old data, the fill is dropped and
       ``STATUS.cam_fill_conflict`` is set.
   * - fill and read of one entry at different edges
     - A read after the write returns the new data and a read before it the old
       data. The front end keeps the refill rule.
   * - fill and read of different tiles
     - independent, they never share an SRAM
   * - two fills of one entry
     - written in port order, the later one remains
   * - radar fill and camera fill in one cycle
     - independent
   * - STATUS write of 1 and a new conflict
     - A conflict seen by a STATUS read completed before the write began is
       cleared. A conflict after ``reg_ack`` rises stays set. In between the order
       is free.
   * - radar tile swap and cells in flight
     - Cells accepted before ``req_ready`` falls read the old tile and have all
       left the output before ``reg_ack`` rises. Later cells read the new tile. The
       old tile may be refilled from the rise of ``reg_ack`` on.
   * - camera origin write and the grid walk
     - Inside the block the write takes effect at one clk edge. Cells accepted
       after it use the new origin and cells already accepted keep theirs. At the
       ports, cells accepted before the cfg_clk edge that first samples
       ``reg_req`` high use the old origin and cells accepted after ``reg_ack``
       rises use the new one. In between, within the crossing latency, the order
       is free.
   * - geometry write and traffic
     - ``req_ready`` is held low until the pipeline is empty, as in Configuration
       changes. No cell sees a mix of old and new values.
   * - group of geometry writes
     - Only with hold set around the group do all its writes take effect for the
       same cells. Without hold, cells accepted between two writes of the group
       see the first write alone.
   * - wrap cell and the cells behind it
     - ``req_ready`` is low for one cycle. The wrap cell and the cells accepted up
       to the edge at which it reaches M13 leave one cycle late, in order.
   * - two register transfers
     - serialized by the handshake, the later write remains
   * - register access and either reset
     - as in Resets

Resets
======

The edges s and r of ``rst_n``, p and q of ``cfg_rst_n``, and the port hold are
defined in Hubli-BEV specification, section Resets. ``rst_n`` must be low for at
least 24 ``clk`` cycles (r >= s + 24) and ``cfg_rst_n`` for at least 6 ``cfg_clk``
cycles (q >= p + 6). Both lengths hold with the ``func`` clock periods and include a
margin, 4 ``clk`` cycles over the 20 needed and 2 ``cfg_clk`` cycles over the 4
needed, derived in Hubli-BEV specification, section Resets, Minimum lengths. The
behaviour below holds for resets of these lengths or longer.

.. list-table::
   :header-rows: 1

   * - Port
     - While ``rst_n`` holds the clk domain
     - After release
   * - ``req_ready``
     - low while the port hold lasts
     - high from the edge at which the hold ends, so a request waiting at the port
       is accepted at the first edge after the hold
   * - fills
     - not taken while the port hold lasts. A fill taken before is dropped whole
       unless its SRAM write edge comes before the first edge at which the logic
       is loaded with reset values.
     - taken from the same edge as requests
   * - ``out_valid``
     - Cells whose output edge comes no later than the first reset edge of the
       logic are delivered, the others are lost. Low once the logic is reset.
     - high only for cells accepted after release
   * - registers
     - configuration and STATUS take their reset values
     - a transfer that was waiting on ``reg_ack`` is performed once
   * - ``reg_ack``
     - An acknowledge already crossing when the clk logic enters reset may still
       rise, up to three ``cfg_clk`` edges after the clk reset register rises.
       No other acknowledge rises while the clk logic is in reset.
     - as each transfer completes

``cfg_rst_n`` resets only the cfg side of the register port. ``reg_ack`` falls
within two ``cfg_clk`` edges of the reset and stays low while the reset lasts.
A ``reg_req`` that is high after release starts a new transfer, so an access in
the first cycle after the reset is served once the clk side is idle.

What a reset of either domain does to a register transfer in each of its phases
is given in Hubli-BEV specification, section Resets.

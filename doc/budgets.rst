Port budgets
============

Every port delay counts from the mean clock arrival at the registers of its own
level, in the ``clk`` period of 943.4 ps. The top's budgets are the
specification's. The partitions' budgets are derived from them, because every
boundary path runs from a register in one level to a register in the next, across
at most one partition and one channel. Each such path is shared between its two
ends, so the input delay at the receiver and the output delay at the sender add up
to 940 ps. Each level also subtracts its own 28 ps of setup uncertainty, which
leaves one uncertainty spare on every boundary path for the channel and for the
difference between the two levels' mean arrivals.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``req_``, ``rad_fill_``, ``scan_in[1:0]``, ``scan_en``
     - ``clk``
     - 424 / 0
     - 377 / 0 (``req_ready``, ``scan_out[1:0]``)
   * - ``cam_fill_``
     - ``clk``
     - 519 / 0
     -
   * - ``out_``
     - ``clk``
     -
     - 377 / 0
   * - ``reg_``
     - ``cfg_clk``
     - 2000 / 0
     - 2000 / 0
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``cfg_clk``
     - 424 / 0
     - 377 / 0

In shift mode every port has 2000 ps in and out. ``rst_n`` and ``cfg_rst_n`` are
asynchronous and are bounded instead, as is every path between ``clk`` and
``cfg_clk``, by a maximum delay of one ``clk`` period (943.4 ps) with no hold
check.

Mapper partition
----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input max / min (ps)
     - Output max / min (ps)
     - Other end
   * - ``req_valid``, ``req_coord``, ``req_offset``, ``req_tag``, ``rfill_in``
     - 500 / 0
     -
     - top input ports, 424 ps, and the top's west strip
   * - ``cfill_in``
     - 595 / 0
     -
     - top input ports, 519 ps, and the top's west strip
   * - ``req_ready``
     -
     - 460 / -30
     - top output port, 377 ps, through the reset gate
   * - ``nbr_out``, ``rfill_out``, ``cfill_out``
     -
     - 320 / -30
     - west strip of bank 0
   * - ``csr_`` inputs and outputs
     - 470 / 0
     - 470 / -30
     - the top's register block in its west strip
   * - ``rst``, ``scan_in``, ``scan_out``
     - 470 / 0
     - 470 / -30
     - reset station and scan links in the south channel

The request and both fills reach the mapper from the top's ports through the top's
6 um west strip, which holds an input buffer and, on the fill valids, the reset
gate. The strip is given 76 ps, which covers two gates and their wire at SS with
the 5% derate, so the mapper's request and radar fill inputs have 500 ps and its
camera fill inputs 595 ps. ``req_ready`` leaves through the top's gate that holds it
low during reset, and gets the top's 377 ps plus the same allowance, rounded to
460 ps.

Bank partition
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input max / min (ps)
     - Output max / min (ps)
     - Other end
   * - ``nbr_in``, ``rfill_in``, ``cfill_in``
     - 620 / 0
     -
     - outputs of the mapper or of the bank to the west
   * - ``nbr_out``, ``rfill_out``, ``cfill_out``
     -
     - 320 / -30
     - west strip of the next bank, or the top's east region
   * - ``psum_in``
     - 300 / 0
     -
     - chain register of the bank to the west
   * - ``psum_out``
     -
     - 640 / -30
     - adders of the next bank, or the top's merge and rounding
   * - ``rst``, ``bank_id``, ``scan_in``
     - 470 / 0
     -
     - reset station, strap and scan links in the south channel
   * - ``rad_fill_conflict``, ``scan_out``
     -
     - 470 / -30
     - status station and scan links in the south channel

A bank drives ``nbr_out``, ``rfill_out`` and ``cfill_out`` from its west-strip
registers, so these buses cross the whole 108 um bank before the 5 um channel. The
sender's part is estimated at 250 ps at SS (clock-to-output of 70 ps, three
repeaters over 108 um on M6 and an output buffer, with the 5% derate), and the
receiver's at 85 ps (an input buffer and the setup of a west-strip register). Most
of the period therefore goes to the sender, 620 ps, and the receiver keeps 320 ps,
which leaves room for three hold buffers on each input.

The partial-sum chain runs from a lane group's chain register through the channel
straight into the next bank's adders, about 110 um for either lane group. Up to
80 um of it lies on one side. The sender needs a clock-to-output and its part of
the wire, about 180 ps, and gets 300 ps. The receiver needs its part of the wire,
the 18-bit chain adder and the setup of the chain register, and gets 640 ps. The
first synthesis of the bank built the chain adder as a ripple carry, and the path
from ``psum_in`` to the chain register took 637 ps at SS with ideal clocks and no
wires. That is more than the receiver's share after uncertainty and setup, and
with the sender's 180 ps and the wire it leaves no slack in flat timing either, so
the chain adder needs a carry-lookahead form. Bank 3's ``psum_out`` feeds the top's wrap merge and rounding with the same
budget.

The south channel carries short links between a top station and the partition's
first register (``rst``, the status bit, the scan links) and the strap
``bank_id``, which the top ties. These get an even split of 470 ps each way. The
``csr_`` bus between the top's register block and the mapper is split the same
way.

In shift mode every partition port has 2000 ps in and out, with the same minimum
delays as in functional mode.

Hold margin
-----------

Every partition input has a minimum input delay of 0, so the receiver meets hold
alone, as if the data changed at the mean clock edge. Every partition output has a
minimum output delay of -30 ps, so the sender holds its output for 30 ps plus the
8 ps hold uncertainty after the mean edge. A register's clock-to-output at FF is
about 30 ps, so an output register with a buffer meets this without hold
buffers. Each boundary thus keeps 38 ps that neither end counts on. This margin
covers the 10 ps allowed between neighboring partitions' boundary registers and the
4 to 6 ps by which hold inside a block reads worse in flat timing than alone. The
mapper's inputs from the top's ports keep only the delay of the top's west strip as
margin, since the top's own budget has a minimum of 0.

All the delays quoted above are estimates made before layout. Flat timing across
both levels with extracted parasitics confirms them.

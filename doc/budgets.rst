Port budgets
============

Every boundary of the fuser runs from a register in one level to a register in the
next, across at most one partition and one channel. The only exception is the
partial-sum chain, whose incoming sum goes straight into the next bank's adders.
Each level is timed alone against port delays that stand for the other end of its
boundary paths, and these delays are the port budgets. A port delay counts from
the mean clock arrival at the registers of its own level, in the ``clk`` period of
943.4 ps. The top's budgets are the specification's. The partitions' budgets are
derived from them and from the wire lengths of the floorplan.

Derivation
----------

On a boundary between two levels, the input delay at the receiver and the output
delay at the sender add up to 940 ps. Each level meets its own part with 28 ps of
setup uncertainty, so the two parts together take at most 2 x 915.4 - 940 =
890.8 ps. The flat path may take 915.4 ps, which leaves 24.6 ps for the wire in
the channel and for the difference between the two levels' mean clock arrivals.
A straight 5 um channel wire costs about 1 ps, and the clock tree keeps the
boundary registers of neighboring partitions within 10 ps of each other.

The split of the 940 ps follows where the wire and the logic lie. The wire lengths
below are taken from the floorplan. The bank is 109.3 um wide as floorplanned, with lane group 0
between S0 and S1 (about x = 29 um) and lane group 1 between S2 and S3 (about
x = 80 um).

.. list-table::
   :header-rows: 1

   * - Path
     - Sender's wire
     - Channel
     - Receiver's wire
   * - top ports to the mapper (request, fills)
     - top west strip, 6 um
     - none
     - west edge to the input register
   * - mapper to bank 0 (``nbr_``, ``rfill_``, ``cfill_``)
     - output register at the east edge
     - 5 um
     - west edge to the west strip
   * - bank to bank or to the top (``nbr_``, ``rfill_``, ``cfill_``)
     - west strip to the east edge, 109 um
     - 5 um
     - west edge to the west strip
   * - ``psum_`` from lane group 0
     - about 80 um
     - 5 um
     - about 29 um
   * - ``psum_`` from lane group 1
     - about 29 um
     - 5 um
     - about 80 um
   * - south channel links (``rst``, status, scan, ``csr_``)
     - station to the partition's edge
     - south channel
     - edge to the first register

Because the two lane groups put the long part of the ``psum_`` wire on opposite
sides, each side of the chain is budgeted for 80 um.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``req_valid``, ``req_coord``, ``req_offset``, ``req_tag``, ``req_ready``
     - ``clk``
     - 424 / 0
     - 377 / 0
   * - ``rad_fill_``
     - ``clk``
     - 424 / 0
     -
   * - ``cam_fill_``
     - ``clk``
     - 519 / 0
     -
   * - ``out_``
     - ``clk``
     -
     - 377 / 0
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``clk``
     - 424 / 0
     - 377 / 0
   * - ``reg_``
     - ``cfg_clk``
     - 2000 / 0
     - 2000 / 0
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``cfg_clk``
     - 424 / 0
     - 377 / 0

``rst_n`` and ``cfg_rst_n`` are asynchronous and have no budget. Each reaches only
the first flop of its ``bev_sync``, and its wire is bounded by a maximum delay of
one ``clk`` period (943.4 ps) with no hold check. The paths between ``clk`` and
``cfg_clk`` in the register block are bounded the same way.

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
     - top input ports (424 ps) and the top's west strip
   * - ``cfill_in``
     - 595 / 0
     -
     - top input ports (519 ps) and the top's west strip
   * - ``req_ready``
     -
     - 460 / -30
     - the top's reset gate and output port (377 ps)
   * - ``nbr_out``, ``rfill_out``, ``cfill_out``
     -
     - 320 / -30
     - west strip of bank 0
   * - ``csr_valid``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - 470 / 0
     -
     - registers of the top's register block
   * - ``csr_ack``, ``csr_rdata``
     -
     - 470 / -30
     - the top's register block
   * - ``rst``, ``scan_en``, ``scan_in``
     - 470 / 0
     -
     - reset station and scan links in the south channel
   * - ``scan_out``
     -
     - 470 / -30
     - scan links in the south channel

The request and both fills reach the mapper from the top's ports through the top's
6 um west strip, which holds an input buffer and, on the fill valids, the gate that
drops fills during reset. The strip is given 76 ps for two gates and their wire at
SS, so the mapper's request and radar fill inputs have 424 + 76 = 500 ps and its
camera fill inputs 519 + 76 = 595 ps. ``req_ready`` leaves through the top's gate
that holds it low during reset and through the output buffer, so it gets the top's
377 ps plus the same allowance, rounded up to 460 ps. The ``csr_`` bus and the south
channel links run between registers on both sides and are split evenly, 470 ps
each way.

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
     - output registers of the mapper or of the bank to the west
   * - ``nbr_out``, ``rfill_out``, ``cfill_out``
     -
     - 320 / -30
     - west strip of the next bank, or the top's east region
   * - ``psum_in``
     - 210 / 0
     -
     - chain register of the bank to the west
   * - ``psum_out``
     -
     - 730 / -30
     - adders of the next bank, or the top's merge and rounding
   * - ``rst``, ``scan_en``, ``scan_in``
     - 470 / 0
     -
     - reset station and scan links in the south channel
   * - ``bank_id``
     - 470 / 0
     -
     - strap, false in functional mode
   * - ``rad_fill_conflict``, ``scan_out``
     -
     - 470 / -30
     - status station and scan links in the south channel

A bank drives ``nbr_out``, ``rfill_out`` and ``cfill_out`` from its west-strip
registers, so these buses cross the whole bank before the channel. Most of the
period therefore goes to the sender (620 ps), and the receiver keeps 320 ps, which
leaves room for hold buffers on each input.

The partial-sum chain runs from a lane group's chain register through the channel
into the next bank's 18-bit chain adders and chain register. The receiver holds
the adder, so it gets the larger share. With 210 ps at the receiver's input, the
receiver has 705.4 ps for up to 80 um of wire, the adder and the setup, and the
sender has 185.4 ps for its clock-to-output and up to 80 um. Bank 3's ``psum_out``
feeds the top's wrap merge and rounding, and bank 0's ``psum_in`` is tied to zero
at the top.

``bank_id`` is tied to a constant for each bank at the top. Its paths to the packet
select, the fill match and the SRAM addresses are false in functional mode, and
are timed in shift mode with the 2000 ps of every other port.

Estimates from synthesis
------------------------

Each level's part of a boundary path was timed on its synthesized netlist at SS,
with the functional constraints, ideal clocks and no wire parasitics. For the
long wires, the wire's capacitance (0.176 fF per um of M6) was added as a load on
the port, without repeaters. These are estimates that the flat timing of the
routed levels replaces.

.. list-table::
   :header-rows: 1

   * - Path
     - Part (ps)
     - Budget (ps)
     - Margin (ps)
   * - bank ``psum_in`` to chain register, no wire
     - 654
     - 705.4
     - 52
   * - bank ``psum_in`` to chain register, 80 um (14 fF)
     - 698
     - 705.4
     - 8
   * - bank chain register to ``psum_out``, no wire
     - 96
     - 185.4
     - 90
   * - bank chain register to ``psum_out``, 80 um (18 fF)
     - 183
     - 185.4
     - 2
   * - bank ``nbr_in``, ``rfill_in``, ``cfill_in`` to west strip
     - 52
     - 295.4
     - 243
   * - bank west strip to ``rfill_out``, 109 um (20 fF)
     - 263
     - 595.4
     - 332
   * - bank ``bank_id`` to SRAM address, without its false path
     - 445.6
     - 445.4
     - -0.2
   * - mapper ``req_valid`` to its registers
     - 96
     - 415.4
     - 319
   * - mapper ``cfill_in`` to its registers
     - 46
     - 320.4
     - 275
   * - mapper ``csr_valid`` to its registers
     - 147
     - 445.4
     - 298
   * - mapper register to ``req_ready``
     - 95
     - 455.4
     - 361
   * - mapper register to ``nbr_out``
     - 134
     - 595.4
     - 462

In the first synthesis the chain adder came out as a ripple-carry chain of
majority gates and took 654 ps of the receiver's 705.4 ps before any wire, because
ABC sees no input delay and found the adder short of the period. The routed bank
then missed its ``psum_in`` paths by 21 ps. The adder is now the module
``bev_chain_adder``, which synthesis maps on its own against a 250 ps target before
the rest of the bank. Timed alone on a lane group's netlist at SS (unplaced, no
wire), the ``psum_in`` path to the chain register fell from 574 to 292 ps, for
106 um2 more cell area in the bank. The figures in the table are those of the
first synthesis. Every other boundary keeps more than 240 ps. Timed as a clocked
input, the strap would miss its budget by 0.2 ps on a path that never switches.

Hold margin
-----------

Every partition input has a minimum input delay of 0, so the receiver meets hold
alone, as if the data changed at the mean clock edge. Every partition output has a
minimum output delay of -30 ps, so the sender holds its output for 30 ps plus the
8 ps hold uncertainty after its mean edge. A flop's clock-to-output at FF is about
40 ps, so an output register with its buffer meets this without hold buffers.

Each boundary thus keeps 38 ps that neither level counts on. In flat timing this
margin takes the skew between neighboring boundary registers (at most 10 ps) and
about 10 ps of OCV on the clock paths that the two levels do not share, and the
remaining 18 ps covers the 4 to 6 ps by which hold inside a block reads worse in
flat timing than alone. The mapper's inputs from the top's ports keep only the
minimum delay of the top's west strip as their margin, because the top's own
input budget has a minimum of 0.

Confirmation by flat timing
---------------------------

Flat timing of the routed levels with extracted parasitics (the top's constraints,
every level's final netlist and SPEF, one corner and mode a session) confirms each
budget in the table below, or contradicts it. The figures are those of the flat
timing of the release 1.2 build, commit 45cbe2b (the bus sections of
build/flat/slow_func.rpt, fast_func.rpt and fast_shift.rpt). Each partition met its
own budgets in its sign-off, so a boundary's flat slack is what the two shares leave
together.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Budgets
     - Flat slack (ps)
     - Verdict
   * - ``psum`` bank to bank
     - 210 in, 730 out, hold 0 and -30
     - setup +121.8 SS, hold +43.6 FF
     - confirmed
   * - ``psum`` bank 3 to top merge
     - 730 out, hold -30
     - setup +104.3 SS, hold +26.7 FF
     - confirmed
   * - ``nbr``, ``rfill``, ``cfill`` between partitions
     - 620 in, 320 out, hold 0 and -30
     - setup at least +364.2 SS, hold at least +34.7 FF
     - confirmed
   * - ``rfill``, ``cfill``, ``req_`` from the top's ports into the mapper
     - the mapper's input budgets, hold 0
     - setup at least +69.9 SS, hold at least +7.8 FF (functional) and +8.2 FF
       (shift) on ``rfill``
     - confirmed, with the top's hold repair as the only margin
   * - ``csr_`` both ways
     - 470 in and out, hold 0 and -30
     - setup at least +486.1 SS, hold at least +48.5 FF
     - confirmed
   * - reset, status and scan links in the south channel
     - 470 in and out, hold 0 and -30
     - setup at least +155.2 SS, hold at least +8.9 FF
     - confirmed

The hold margin assumed at most 10 ps of skew between neighboring boundary
registers. Flat timing of the same build reads up to 43.3 ps at FF, 32.8 ps at TT and
26.0 ps at SS over every register pair of every link (the boundary skew sections of
build/flat/CORNER_MODE.rpt), so the margin took the skew instead, and every boundary
still meets hold at SS, TT and FF in both modes.

Shift mode
----------

In shift mode the clocks run at 10 ns and every port has 2000 ps in and out, with
the same minimum delays as in functional mode. ``scan_en`` is held at 1 by case
analysis. The asynchronous resets and the crossings between ``clk`` and ``cfg_clk``
keep their functional bound of 943.4 ps.

Clock skew, flat hold and SRAM clock lead
=========================================

Flat timing of the 867efee databases (runs/flat-timing.rst) missed hold by 0.2 ps at
FF in shift mode on one camera-fill bit into the mapper and missed both skew targets
of the specification's Clock tree section. The figures after come from ``make flat``
in the clean build (runs/clean-build.rst), which also prints the setup into the
SRAMs.

Hold into the mapper from the top's ports
-----------------------------------------

The failing path ran from the port ``cam_fill_data[53]`` through the top's input
buffer and two hold buffers in the mapper to ``u_mapper/cfill_payload[53]``:

.. code-block:: text

  225.8 ^ u_bank2/u_lane_group1.feature_data[105]$_DFF_P_/CLK   (reference pin)
    0.0 v input external delay
  287.0 v u_mapper/cfill_payload[53]$_DFF_P_/D                 data arrival
  275.3 ^ u_mapper/cfill_payload[53]$_DFF_P_/CLK               capture clock
    8.0   clock uncertainty, 3.9 library hold time
   -0.2   slack (VIOLATED)

The input's budget counts from the register nearest the mean clock arrival. In flat
timing that is a bank register, clocked at 225.8 ps at FF. In the top's own session
the partitions are views, the mean is that of the top's registers, and the reference
was ``u_radar_merge.out_data[67]`` at 236.2 ps. The top's repair therefore read
+17.1 ps on the same input, more than its 10 ps margin, and added nothing. The
mapper's own repair met its input budget against its own mean. The cause was the
top's registers being clocked late (next section). With the trunk balanced to the
partitions' boundary registers, flat timing reads +3.8 ps on the same input. The
top's sign-off of the clean build reads +15.9 ps on the worst camera-fill input
(``cam_fill_data[1]`` at FF), because it times the mapper through its Liberty view
against the top's own reference register. An earlier note of +8.9 ps for the top's
session could not be traced to a report of the clean build and is withdrawn.

.. list-table::
   :header-rows: 1

   * - Flat hold, worst (ps)
     - 867efee
     - clean build
   * - SS func / shift
     - +22.4 / +26.4
     - +22.6 / +26.4
   * - FF func / shift
     - +0.2 / -0.2
     - +3.8 / +5.0

Register arrival and boundary skew
----------------------------------

The top balanced each trunk branch at SS to the latest one. A partition's branch
counted the pin's arrival plus the view's longest clock tree path, which lies 37 ps
beyond the bank's boundary registers (224.1 ps against 187.3 ps at SS). The top's
registers were therefore clocked about 45 ps after the banks'. Each partition's views
now give the mean arrival of its boundary registers, the first register after an
input and the last before an output (views/NAME.CORNER.clock, flow/views.tcl), and
flow/top/clock.tcl balances to it. The partitions' clk pins moved about 27 ps later
and the top's registers stayed where they were.

.. list-table::
   :header-rows: 1

   * - At SS, func (ps)
     - 867efee
     - clean build
     - target
   * - mean register arrival
     - 387.7
     - 408.0
     -
   * - top / mapper / banks, mean
     - 423.5 / 397.8 / 374.0 to 380.2
     - 420.7 / 408.3 / 402.4 to 409.0
     -
   * - largest distance from the mean
     - 60.8
     - 31.1
     - 30
   * - boundary skew, ``psum`` bank 3 to top
     - 73.6
     - 49.3
     - 10
   * - boundary skew, ``psum`` between banks
     - 37.1 to 40.9
     - 34.4 to 42.6
     - 10
   * - boundary skew, other buses between banks
     - under 4
     - under 6
     - 10

At FF the clean build reads 31.7 ps from the mean and 46.0 ps of boundary skew. Both
targets are still missed. The worst registers are the bank's ``nbr`` strip in the
north-west corner (bank 3's ``nbr[3]`` at 439.1 ps) and the top's merge (438.7 ps).
The top's register branches also arrive about 20 ps later routed than the tree
stage estimated (east region 420.5 ps against 400.8 ps), while the partitions'
branches gain about 3 ps. Moving the top's registers earlier would not help the first
target, because it would move the mean away from the bank's late strip.

The rest is the bank's own tree. Its registers spread over 50 ps at the tree stage
(206.8 to 257.0 ps at SS with placement parasitics): the ``cfill`` strip in the
south-east at 215 ps, the ``nbr`` strip in the north-west at 255 ps, lane group 0's
``psum_out`` at 225 ps and lane group 1's, which drive the chain to the next bank,
at 239 ps. Two changes to the bank's tree were tried on copies of the clean build's
placed bank, judged at the tree stage and left out of the flow:

.. list-table::
   :header-rows: 1

   * - Bank tree, at SS with placement parasitics
     - register spread (ps)
     - ``nbr`` / ``cfill`` mean (ps)
   * - the flow's tree
     - 50.2
     - 255.0 / 215.4
   * - ``-balance_levels``, clusters of 12 within 30 um
     - 58.7
     - 260.6 / 214.7
   * - a buffer ahead of each leaf whose mean is 18 ps under the 90th percentile
     - 50.2 (no leaf qualified)
     - 255.0 / 215.4

Tighter clusters made the spread worse, and no leaf was early enough to pad, since
the leaf means lay within 18 ps of each other.

A third attempt first took the bank's tree apart level by level on a copy of the
clean build's placed bank (the flow's tree stage rerun on the copy gave a tree
report identical to the clean build's). Every register sits five buffers below the
root, the leaf wires add 0.1 to 2.8 ps and the leaf buffers vary by 1.2 ps (standard
deviation), while the arrivals at the leaf buffers' inputs already span 44.3 ps. The
spread is built in the first two levels of the trunk:

.. list-table::
   :header-rows: 1

   * - Mean input arrival at SS, tree stage (ps)
     - level 2
     - level 3
     - level 4
     - leaf
     - register
   * - ``cfill`` strip (south-east)
     - 95.6
     - 128.8
     - 157.0
     - 185.2
     - 215.4
   * - lane group 0 ``psum_out``
     - 106.0
     - 141.4
     - 169.9
     - 196.1
     - 225.3
   * - lane group 1 ``psum_out``
     - 115.1
     - 152.9
     - 181.7
     - 209.3
     - 239.2
   * - ``nbr`` strip (north-west)
     - 115.1
     - 160.9
     - 192.8
     - 223.9
     - 256.0

Of the 40.6 ps between the ``nbr`` and ``cfill`` strips, 19.5 ps arise on the root net
and 12.6 ps on the north-west level 2 net, whose buffer ``clkbuf_2_2_0_clk`` stands
44 um east of its two children. The four SRAM clock taps hang on the root net. Timed
below each level 3 buffer before and after the taps are placed, they add about 5 ps
to the four southern branches and about 30 ps to the four northern ones (206.1 to
222.4 ps before, 236.5 to 252.9 ps after). The lane groups differ only by where their
``psum_out`` registers lie, lane group 1's in the north-east under the later half.

The change balanced the trunk by branch, as the top's trunk is balanced. After the
SRAM taps, each subtree below a level 3 buffer that arrived more than 8 ps before the
latest got one or two ``BUFx4`` pads ahead of its buffer, and every pad of a branch was
then swapped to the cell from the top's trim list that brought the branch nearest
the latest one. The stage's repair then ran as in the flow.

.. list-table::
   :header-rows: 1

   * - Bank tree, SS, tree stage (ps)
     - the flow's tree
     - branches padded
   * - mean register arrival
     - 229.6
     - 253.1
   * - register spread
     - 50.2
     - 20.7
   * - largest distance from the mean
     - 28.2
     - 12.4
   * - ``nbr`` / ``cfill`` mean
     - 256.0 / 215.4
     - 256.0 / 254.4
   * - lane group 0 / 1 ``psum_out`` mean
     - 225.3 / 239.2
     - 253.3 / 255.9
   * - SRAM lead on the mean register arrival (plan 50)
     - 57.8 to 73.2
     - 81.3 to 96.6
   * - clock buffers, taps and pads included
     - 292
     - 302
   * - setup / hold worst after repair, SS
     - -6.7 / +29.6
     - +19.4 / +11.0
   * - setup / hold worst after repair, FF
     - +60.9 / +9.3
     - +82.5 / +9.6

Inside the bank the spread falls well under the 30 ps target, and both strips and
both lane groups come within 3 ps of each other, which is what the 10 ps boundary
target between banks needs. The change was not put into the flow. Padding the early
branches up to the latest one adds 23.5 ps of latency, and with the taps still on the
root net the SRAM lead grows by as much, 31 to 47 ps beyond the plan. The cause found
points to the next change: the SRAM taps on a net of their own off the clk pin, so
that they no longer load the root net, and then pads on what spread is left, which
should need less latency and hold the lead near the plan. That needs a rebuild of the
bank and the top and flat timing of the boundaries, which this build does not have.
Nothing of this attempt was routed, and its FF arrivals were not taken apart.

Every boundary keeps its hold margin in flat timing: the least is +18.4 ps at FF on
``cfill`` from bank 3 into the top and +18.8 ps on ``psum`` into the merge, +49.4 ps
on ``psum`` between banks, and +3.8 ps on the top's own ports into the mapper
(doc/bus_plan.rst, section Flat slack). Both skew misses stand in signoff/pending.

SRAM clock lead
---------------

The specification plans the SRAM clocks 50 ps ahead of their level's mean register
arrival. At the tree stage the bank's taps reach 58 to 73 ps. Each tap hangs on the
tree net whose arrival plus the tap buffer lands nearest the target, and all four
already hang on the root net, ``clknet_0_clk``. The next net down arrives after the
target, so the lead is a whole tree level coarse. Routing then adds about 15 ps to the
registers' arrival and little to the taps. Sizing each tap buffer down and adding a
series buffer while a pin was more than 10 ps early (a copy of the tree stage) gave 36
to 65 ps and was left out, since it moved one SRAM past the target and left the
others short. The camera SRAMs at the top lead by 14 ps at the tree stage and 20 ps
routed: their taps hang on the east register branch below its pads, and the branch's
earliest net gives no more.

The lead costs the SRAM inputs setup and gains the read path the same. Flat timing of
the clean build gives the setup and hold into the SRAMs, at SS in functional mode.
These rest on the SRAMs' typical-only model with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - lead (ps)
     - address setup / hold
     - data setup / hold
     - enables setup / hold
   * - banks 0 to 3
     - 74 to 87
     - +149.7 / +224.3
     - +451.1 / +117.7
     - +173.9 / +214.5
   * - camera (top)
     - 20
     - +76.8 / +100.4
     - +465.8 / +75.3
     - +135.8 / +134.8

At FF the bank SRAMs lead by 43 to 56 ps and their data hold is +40.5 ps at the
least, the camera SRAMs' +20.8 ps. The early clock leaves every SRAM input at least
76.8 ps of setup, so the lead stays as built and is recorded here, not in
signoff/pending.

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

Fourth attempt: the SRAM branch and the padded trunk
----------------------------------------------------

The third attempt found the cause of most of the bank's spread: the four SRAM taps hang
on the root net and delay its northern half by about 30 ps. The tree stage also took the
SRAM taps' target before the clock nets had parasitics. ``estimate_parasitics`` skips
the nets of an ideal clock, and the stage estimated before it made the clock propagated,
so the target read the mean register arrival as 110 ps where it is 230 ps. Every tap
then went to the earliest net, the root, whatever the target said. The stage also read
the port budgets' reference register before the taps and the repair. A fresh session on
the same database picks another register and reads -28.6 ps of setup at SS where the
stage's report gives -6.7 ps. Both paths are the ``nbr_in`` inputs into the late
``nbr`` strip.

flow/cts.tcl now builds the partitions' trees as follows. The clock is made propagated
and estimated before anything is measured.

* The SRAM clock pins get a branch of their own from the clk port's net: a chain of
  ``BUFx12f`` buffers from the port toward the pins (moved sideways out of the SRAM row),
  then one tap beside each pin. The chain's length is chosen first, then its buffers
  after the first and each tap are sized from the top's trim list and a list of larger
  buffers. Each pin lands nearest 50 ps ahead of the mean register arrival at SS, with
  slews at the taps and pins at most 40 ps. The branch is built before the register
  tree is balanced, because its first buffer loads the clk port's net (5 ps on every
  register), and it is tuned again afterwards.
* The register tree is balanced by branch at SS, as the top's trunk is. Its first
  buffer with more than one buffer below it is the root, and its children and
  grandchildren are levels 2 and 3. A level 2 buffer gets ``BUFx4`` pads ahead of it for
  what all its level 3 branches need, and a level 3 buffer for the rest, while its
  branch is more than half a pad early. The last pad is then sized from the top's trim
  list, and the branch buffer itself from eight sizes and flavors for the last few ps.
  There are two passes.
* The constraints are read again only once the tree is final. Then come the stage's
  repair and reports as before. Instances are taken in name order, and ties keep the
  first cell tried.

flow/clock_strips.tcl prints the table below, for a partition's tree stage or for a
routed database with its SPEF (``make clock_strips-bev_bank``, ``CLOCK_STAGE=final
CLOCK_SPEF=...``). It exits 1 where there is no tree, or where at SS or FF a register
lies further from the mean, or the strip means further apart, than 27 and 7 ps at the
tree stage (30 and 10 with a SPEF). On the placed bank it fails with "no clock tree: 0
clock buffers, 1971 registers on the clk port's net". Arrivals are midway between early
and late, as the sign-off mean takes them. So are the SRAM leads, which therefore read
about 10 ps larger than the stage's earlier report, which used the late arrival. The
typical column comes from a second session that the script starts, and the tree's power
is that of the cells whose outputs carry the clock, as sign-off groups it (below).

Both columns are the flow's tree stage on copies of the placed bank of a fresh build
of commit 9fc8632. The flow's tree reproduced the reference ``cts.odb``'s
reports exactly.

.. list-table::
   :header-rows: 1

   * - Bank tree, tree stage, after repair (ps)
     - the flow's tree
     - SRAM branch, branches padded
   * - mean register arrival, SS / TT / FF
     - 229.1 / 172.6 / 142.5
     - 229.7 / 171.1 / 139.2
   * - register spread, SS / FF
     - 50.2 / 45.6
     - 16.6 / 13.3
   * - largest distance from the mean, SS / FF
     - 27.9 / 25.1
     - 8.5 / 7.0
   * - ``nbr`` / ``cfill`` / ``rfill`` mean, SS
     - 255.0 / 215.4 / 217.9
     - 231.0 / 230.3 / 231.1
   * - lane group 0 / 1 ``psum_out`` mean, SS
     - 225.2 / 239.2
     - 229.5 / 229.4
   * - strip and lane group means, largest difference, SS / FF
     - 39.6 / 35.9
     - 1.6 / 3.9
   * - boundary registers (views' set), SS
     - 208.1 to 256.6
     - 222.0 to 238.2
   * - SRAM lead on the mean, SS (midway; plan 50)
     - 69.0 to 83.2
     - 48.1 to 49.0
   * - SRAM lead on the mean, TT / FF
     - 49.9 to 63.7 / 39.1 to 52.8
     - 39.5 to 43.0 / 34.8 to 40.1
   * - clock buffers, taps, chain and pads included
     - 292
     - 299 (3 chain, 4 taps, 4 pads)
   * - setup / hold worst after repair, SS, stage's report
     - -6.7 / +29.6
     - +19.4 / +19.6
   * - setup / hold worst after repair, FF, stage's report
     - +60.9 / +9.3
     - +87.2 / +9.7
   * - setup / hold worst, SS / FF, fresh session (clock_strips.tcl)
     - -28.6 / +29.6, +84.2 / +9.4
     - +21.2 / +19.8, +88.8 / +9.7
   * - clock tree power at TT
     - 2.508 mW
     - 2.531 mW
   * - cells / cell area
     - 25,726 / 3169.6 um2
     - 25,283 / 3132.5 um2
   * - tree stage run time, 4 threads
     - 2.0 min
     - 5.7 min

The strips and both lane groups now arrive within 1.6 ps of each other at SS and
3.9 ps at FF, against the 7 ps that leave room for routing, and no register is more than
8.5 ps from the mean. Without the taps on the root net the tree's own spread was 16 ps
between level 3 branches (206.1 to 222.4 ps). Padding to the latest branch brings the
mean back to where the taps had put it (+0.6 ps at SS), not the +23.5 ps of the third
attempt. The stage ends with 443 fewer cells, 366 of them hold buffers. The SRAM lead is
48.1 to 49.0 ps at SS. The chain's length is the coarse step: in a trial, two buffers
landed 4 ps early and three 3 ps late. Sizing the chain and the taps leaves the pins 1 to
2 ps short of the plan. The tap cells that keep the SRAM pins' slew under 40 ps differ by
1 to 4 ps at a pin, and the western taps hang 45 to 50 um from the chain's last buffer in
the eastern channel. At FF the branch, which is mostly wire, speeds up less than the
register tree, and the lead is 35 to 40 ps, 4 to 13 ps less than before. The stage's
repair met the SRAM inputs' hold at FF (+9.7 ps worst at FF). Two runs of the stage on
the same placed bank wrote identical ``cts.odb`` files, byte for byte.

The mapper has no SRAMs. It shares the stage, and its boundary strips differed by 11.1 ps
at SS, so it is balanced the same way. Its register tree hangs below a chain of three
delay buffers on the branch of the clk port's net with the most registers, and below 16
level 4 buffers, which take the role of level 3.

.. list-table::
   :header-rows: 1

   * - Mapper tree, tree stage, after repair (ps)
     - the flow's tree
     - branches padded
   * - mean register arrival, SS / TT / FF
     - 230.7 / 168.1 / 133.7
     - 235.7 / 171.8 / 136.7
   * - register spread / largest distance from the mean, SS
     - 31.5 / 19.6
     - 30.4 / 20.7
   * - ``neighbor_payload`` / ``cfill_payload`` / ``rfill_payload`` mean, SS
     - 237.8 / 228.9 / 226.7
     - 241.3 / 239.3 / 240.2
   * - strip means, largest difference, SS / FF
     - 11.1 / 8.9
     - 1.9 / 1.4
   * - clock buffers
     - 342
     - 348
   * - setup / hold worst after repair, SS, stage's report
     - +18.8 / +17.2
     - +9.4 / +21.3
   * - setup / hold worst after repair, FF, stage's report
     - +205.6 / +9.2
     - +203.3 / +9.7
   * - clock tree power at TT
     - 2.992 mW
     - 3.006 mW
   * - tree stage run time, 4 threads
     - 0.7 min
     - 6.1 min

The mapper's east strips, which drive bank 0's west strip, now arrive within 1.9 ps of
each other, at the cost of 5 ps of latency. Its spread stays at 30 ps, which lies inside
the branches and is not changed by pads ahead of them, and is within the target. Its
setup at SS fell from +18.8 to +9.4 ps, on ``u_csr.range_scale[2]`` into
``u_range.scaled_upper[23]``, whose launch is now later. Repair did not reach its 20 ps
margin there.

Tree power: sign-off (``signoff help power``, ``signoff help layout``) runs the bench's
``+test=workload`` on the final netlist (bench instance ``dut.u_bank0`` for the bank),
counts each net's toggles and time high into an activity script
(build/signoff/NAME/activity/activity.tcl), and reads it with the SPEF at the typical
corner. Its ``clock_power_mw`` is the power of the cells whose outputs carry a clock. The
bench runs clk free at 0.9434 ns, and no clock gate lies ahead of the partitions' clk. So
every clock net toggles twice a period with a duty of one half, which is what the SDC's
clock gives OpenSTA. clock_strips.tcl therefore takes the same cells at TT, with the SDC's
clock activity and placement parasitics. The mapper's one clock gate counts as always
open there. The figures are tree-stage estimates: the
clock nets' wires are estimated on M5, and extraction gave the top's clock nets about half
that capacitance. They compare before with after; they are not sign-off's figure.
Sign-off was not run on these copies.

Not run: routing, extraction, views, the top's tree and flat timing of the new partitions,
and sign-off. So the boundary skew between the banks and the top, and the routed SRAM
lead, are still to be measured. The script's path with a SPEF has not been tried on a
routed database. The FF corner is not balanced separately: its strips land within 3.9 ps.

Routed tree against the tree stage's estimate
---------------------------------------------

The fourth attempt's balance does not hold after routing. On the build of commit 01ba4ee,
``flow/clock_strips.tcl`` with the routed database and its SPEF (``route.odb`` with
``route.spef``, and ``final.odb`` with ``final.spef``, whose clock figures agree within
0.2 ps) reads the bank's strip means 7.0 ps apart at SS against 1.6 ps at the tree stage.
The SRAM lead falls from 48.1 to 49.0 ps to 28.8 to 34.3 ps against the plan's 50 ps.
The strips stay within the specification's 10 ps, but the 3 ps that the tree stage keeps
for routing is not enough.

Cause
~~~~~

Each clock net of the routed bank was compared with the same net of ``cts.odb`` under the
stage's estimate (clock wires as M5 by the kit's layer values, 19.3 ohm/um and 0.172
fF/um). The comparison took the SS arrival at every driver and sink pin and the routed
length of each layer from the DEF. The SPEF's resistors were summed per net. The table
splits the change in each group's mean arrival, routed less estimated, by the stage of the
tree where it arises.

.. list-table::
   :header-rows: 1

   * - Change at SS, routed less estimated (ps)
     - ``nbr``
     - ``cfill``
     - ``rfill``
     - ``psum_out_0``
     - ``psum_out_1``
     - SRAM clock pins
   * - clk port's net (driving cell and wire)
     - -5.6
     - -5.6
     - -5.6
     - -5.6
     - -5.6
     - -4.9
   * - root buffer and its net
     - -5.9
     - -4.0
     - -4.9
     - -5.0
     - -5.9
     -
   * - level 2 buffers and nets
     - -4.0
     - 0.0
     - -0.2
     - 0.0
     - 0.0
     -
   * - pads
     - 0.0
     - -0.4
     - -1.0
     - -0.8
     - -1.2
     -
   * - levels 3 to 5
     - +0.8
     - -0.5
     - +1.8
     - +0.8
     - -1.2
     -
   * - leaf nets and their buffers
     - +1.7
     - +0.5
     - +1.9
     - +0.6
     - +0.4
     -
   * - SRAM chain
     -
     -
     -
     -
     -
     - +7.0 to +10.6
   * - SRAM taps
     -
     -
     -
     -
     -
     - +0.2 to +2.1
   * - total
     - -13.0
     - -10.0
     - -8.1
     - -10.1
     - -13.6
     - +2.4 to +7.8

The routed wires are no longer than the estimate's Steiner trees. The trunk nets are 5 %
longer and the chain 2 % longer, so nothing detours around the SRAM row. The clock nets'
capacitance per um also agrees on the whole (0.169 fF/um extracted against 0.172). The
difference lies in the layers. A fit over the 252 extracted clock nets gives the following
values per um, vias included in the resistance.

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
   * - capacitance, fF/um
     - 0.163
     - 0.164
     - 0.200
     - 0.156
     - 0.134
   * - resistance, ohm/um
     - 88
     - 71
     - 34
     - 28
     - 11
   * - clock wire routed there, um
     - 787
     - 971
     - 718
     - 975
     - 289

Across M4 to M6, the router put much of the register trunk on M6. The root net has 64 of
its 146 um on M6 and extracts 18.1 fF against 22.9 fF estimated. The ``nbr`` strip's level
2 net has 40 of its 62 um on M6 (8.2 fF against 10.4). The clk port's net carries 11.2 fF
against 13.8 fF, which the port's driving cell sees. The lower capacitance on these nets
makes up most of the 11.5 ps drop in the mean register arrival, and, at the root and the
``nbr`` branch, the spread between strips. The SRAM chain went the other way. Its last net
has 59 of its 61 um on M4, and all three chain nets extract at 0.18 to 0.19 fF/um with 16
to 35 % more resistance than estimated (1669 ohm against 1354 on the first net). Their
wire delays grow from 10.0, 6.2 and 7.7 ps to 15.1, 9.3 and 10.8 ps. The leaf nets are
routed mostly on M2 and M3, at four times the estimated resistance, and put 0.4 to 1.9 ps
on each strip. So the strips' 7 ps comes from capacitance on the M6 runs of the register
trunk, and from resistance on the lower nets. The SRAM lead's loss is the trunk's lower
capacitance (about 6 ps once the port's net, shared with the SRAMs, is set aside) and the
chain's higher capacitance and resistance, its last net on M4 (7 to 13 ps with the taps).
Detours play no part. The top's finding that the clock nets extract at about half the
layer capacitance does not hold in the partitions.

Other estimates were tried on the same ``cts.odb`` without building a tree, to see whether
any predicts the routed means. The spread of the error between strips was 5.6 ps with the
flow's estimate. A single value fitted to the trunk (27.6 ohm/um, 0.167 fF/um) gave 8.5 ps
and foresaw the SRAM arrivals within 0.7 ps, but read the registers 21 ps late. Separate
horizontal and vertical values (M6-like and M5-like) gave 7.7 ps. Parasitics from a global
route of the whole bank gave 5.2 ps with the kit's layer values and 8.5 ps with the fitted
values of the table above. None of these estimates foresees the strips to better than 5
ps, so recalibrating the estimate alone would not restore the balance.

Trial: the clock trunk on M5 and M6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial removes the layer choice. The partitions' clock layers were M5 to M6
(``min_clock_layer``), and the clock estimate used the fitted trunk values by direction:
0.0105 kohm/um and 0.133 fF/um horizontal, and 0.021 kohm/um and 0.157 fF/um vertical
(``set_wire_rc -clock``). The tree stage, global route, detailed route and extraction ran
on a copy of the build's ``place.odb`` with commit 01ba4ee and these two changes. At the
tree stage the strips stood 2.6 ps apart at SS. The builder made a smaller tree of 280
clock buffers. The SRAM lead came to 41.7 to 46.0 ps, short of the plan, with a chain of
three and ``BUFx12f`` taps, the largest in the list.

.. list-table::
   :header-rows: 1

   * - Bank tree after detailed route, SS unless noted (ps)
     - flow at 01ba4ee (``route.spef``)
     - trial, trunk on M5 and M6
   * - mean register arrival, SS / TT / FF
     - 218.2 / 162.1 / 131.9
     - 210.2 / 157.2 / 128.0
   * - register spread
     - 27.7
     - 41.1
   * - largest distance from the mean
     - 15.0
     - 31.1
   * - ``nbr`` / ``cfill`` / ``rfill`` mean
     - 217.7 / 220.4 / 222.8
     - 221.1 / 203.0 / 209.7
   * - lane group 0 / 1 ``psum_out`` mean
     - 219.5 / 215.9
     - 212.1 / 211.3
   * - strip means, largest difference, SS / FF
     - 7.0 / 4.3
     - 18.0 / 17.8
   * - SRAM lead on the mean (estimate, typical-only SRAM model)
     - 28.8 to 34.3
     - 31.3 to 47.4
   * - clock buffers
     - 299
     - 280
   * - setup / hold worst, SS
     - -15.3 / +15.1
     - -103.6 / +23.8
   * - setup / hold worst, FF
     - +87.4 / +1.5
     - +24.7 / -1.7
   * - clock tree power at TT
     - 2.544 mW
     - 2.500 mW
   * - detailed router violations
     - 0
     - 0

The trial is worse, and ``clock_strips.tcl`` fails it (strips 18.0 ps apart at SS, limit
10). On two layers the router detoured. The trunk nets came out 32 % longer than their
Steiner trees and the chain 34 % longer, and the leaf nets took 858 um of M5 and M6. Why
the router detoured was not examined. The ``nbr`` strip arrived 15.2 ps later than
estimated and ``cfill`` 0.7 ps earlier. The setup figures of both columns are before the
routed ECO. At the global route stage the trial's worst paths were ``psum_out`` outputs,
whose launching registers drove 19 fF against 1.7 fF in the build, at -78.3 ps after
repair against -0.9 ps. The routed worst path was not examined. The change was not kept.

Trial: a correction per branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second trial keeps the flow's layers and estimate. The eight level 3 branches are
balanced on the estimate plus a correction taken from the comparison above, each branch's
routed error less that of all registers (-5.6 ps on ``clkbuf_3_4_0_clk`` to +5.4 ps on
``clkbuf_3_1_0_clk``). Each SRAM pin's target is moved earlier by the lead it lost (13.9
to 19.2 ps). The tree stage, global route, detailed route and extraction ran on a copy of
the build's ``place.odb`` with commit 01ba4ee and this change to ``flow/cts.tcl``. At the
tree stage the strips stood 7.2 ps apart, on purpose, and ``clock_strips.tcl`` failed
them against its limit of 7 ps there. The SRAM lead reached 51.6 to 60.3 ps, short of its
64 to 69 ps target with the chain of three and ``BUFx12f`` taps.

.. list-table::
   :header-rows: 1

   * - Bank tree after detailed route, SS unless noted (ps)
     - flow at 01ba4ee (``route.spef``)
     - trial, correction per branch
   * - mean register arrival, SS / TT / FF
     - 218.2 / 162.1 / 131.9
     - 209.1 / 155.3 / 126.3
   * - register spread
     - 27.7
     - 20.6
   * - largest distance from the mean
     - 15.0
     - 11.0
   * - ``nbr`` / ``cfill`` / ``rfill`` mean
     - 217.7 / 220.4 / 222.8
     - 213.3 / 208.0 / 206.8
   * - lane group 0 / 1 ``psum_out`` mean
     - 219.5 / 215.9
     - 209.3 / 211.8
   * - strip means, largest difference, SS / FF
     - 7.0 / 4.3
     - 6.4 / 4.9
   * - SRAM lead on the mean (estimate, typical-only SRAM model)
     - 28.8 to 34.3
     - 34.2 to 45.3
   * - clock buffers
     - 299
     - 297
   * - setup / hold worst, SS
     - -15.3 / +15.1
     - +0.6 / +18.3
   * - setup / hold worst, FF
     - +87.4 / +1.5
     - +98.5 / +3.8
   * - clock tree power at TT
     - 2.544 mW
     - 2.529 mW
   * - detailed router violations
     - 0
     - 0

The spread and the SRAM lead improve, but the strips only by 0.6 ps, where the comparison
foresaw about 3 ps. The ``nbr`` strip stays the latest, 5 ps behind ``rfill``. The routed
arrivals moved with the new pads, so a correction from one build does not carry over
whole. The change was not kept, for that reason and because it ties the flow to the
tree's buffer names and makes the tree stage's check fail. Not tried: routing and
extracting the clock nets after the tree stage and padding the branches against that
extraction.

The build's routed mapper reads its strip means 10.8 ps apart at SS (``final.spef``), and
``clock_strips.tcl`` fails it against the limit of 10 ps. The trial's mapper reached 2.1
ps between strips at the tree stage and -20.3 ps of setup after the global route's repair
(+2.9 ps in the build). Its detailed route was stopped to free threads.

Not run: the second trial on the mapper, the first trial's routed mapper, the routed ECO, views, the top and sign-off. The
comparison of nets covers the bank only. Its scripts were not kept in the repository. SRAM
leads rest on the clock pin load of the SRAM's typical-only model and are estimates.

Top branches balanced on extraction
-----------------------------------

The trial build's top (runs/trial-1.1.rst) was measured branch by branch at SS on its
routed database, once with the tree stage's clock wire estimate (``set_wire_rc -clock
-resistance 0.025 -capacitance 0.08``, what the balance saw) and once with ``route.spef``.
A partition branch is its pin plus the view's boundary mean; a register branch is the
mean of the registers below its tap.

.. list-table::
   :header-rows: 1

   * - Branch (SS, ps)
     - estimate
     - extracted
     - after the ECO's edits
   * - partitions (5)
     - 412.2 to 413.5
     - 415.0 to 420.0
     - 415.0 to 416.6
   * - ``east`` registers (1,613)
     - 413.6 (405.9 to 431.2)
     - 433.6 (423.6 to 456.3)
     - 415.4
   * - ``west`` registers (82)
     - 406.1
     - 423.4
     - 418.2
   * - ``middle`` registers (5)
     - 412.2
     - 409.5
     - 416.2
   * - camera SRAMs (4)
     - 363.0
     - 384.3
     - 376.1 (target 366.6)

The register branches are the trees that ``clock_tree_synthesis`` builds below the
taps. Their nets carry more capacitance once extracted than 0.08 fF/um gives (the east
branch's ``clkbuf_4_8`` net 15.1 fF estimated, 24.4 fF extracted; its leaf stage 65.7 ps
against 74.4 ps). The partition branches are mostly trunk and pads, whose wires the
figure was fitted to, and moved by 2 to 7 ps.

The ECO's size round now does this measurement itself (``flow/top/clock_eco.tcl``). Each
branch is brought to the partitions' mean on the extracted wires: a pad removed where a
branch is late by more than half a pad, one added where it is early by as much, then the
last pad and the tap sized to land nearest. The edits go into the round's patch, and the
hold round applies them before its repair and routing. On the trial build it changed
eight cells: three pads and a tap resized on the register branches, one pad on bank 3's
branch, the tap of bank 1 and the SRAM branch's last pad. The SRAMs' target lay 17.7 ps
ahead, less than half a pad (40 ps), so no pad was removed and the sizing reached
376.1 ps, 40 ps ahead of the mean rather than 50.

Flat timing of the trial after this ECO (the partitions unchanged, the top's hold round
with 16 ps of uncertainty at the partitions' pins):

.. list-table::
   :header-rows: 1

   * - Figure
     - trial build
     - after the ECO's balance
   * - top registers, mean (SS)
     - 433.4 ps
     - 415.8 ps (all registers 415.8)
   * - registers off the mean, SS / FF
     - 42.1 / 37.1 ps
     - 22.4 / 28.7 ps
   * - boundary skew, SS / FF
     - 42.5 / 37.2 ps
     - 23.2 / 30.0 ps (``psum`` bank 3 to the merge)
   * - flat hold, FF func / shift
     - -0.6 / -0.3 ps
     - +0.8 / +1.1 ps (``u_mapper/cfill_payload[3]``)
   * - flat setup, SS
     - +12.7 ps
     - +12.7 ps (inside bank 1)
   * - camera SRAM lead, SS
     - 48 to 50 ps (tree stage)
     - 39 to 40 ps

Both levels' registers now lie within the specification's 30 ps of the mean at SS and
FF. The boundary target of 10 ps is still missed at one edge, bank 3's ``psum`` into the
top's merge: the merge's registers are the late end of the east branch's own tree
(423.6 to 456.3 ps before the edit), which the branch's pads move as a whole. At FF the
top's registers lie 8.4 ps after the mean of both levels, because the balance is made
at SS and the top's branches hold more cells and less wire than the partitions'.

The flat hold margin of +0.8 ps was traced on ``cfill_payload[0]`` of the trial build,
where the top's session read +19.0 ps and flat timing -0.6 ps: the reference register of
the port budgets lay 11.8 ps later in the top's session (the top's own mean) than in the
flat session (the mean of both levels), the mapper's view carries no derate on the
mapper's clock and data paths (88.6 ps of hold in the view, 97.5 ps with the derates),
and the clock reaches the pin with its slew. The top's ECO therefore repairs hold into
the partitions with 24 ps of uncertainty at their clock pins (was 16).

The same trial's top, with that setting (its hold round repaired 118 endpoints), read
in flat timing: hold at FF +4.8 ps; registers off the mean 27.2 ps at SS and 33.0 ps at
FF; boundary skew 28.2 and 34.4 ps. The top's register mean stayed at 416.1 ps (SS),
but the latest register, ``u_radar_merge.g_channel[14].held[7]``, moved from 438.1 to
443.0 ps at SS and from 284.9 to 289.2 ps at FF. Both hold rounds hit the router's
DRT-0206 and routed every signal net again, clock nets included, so the register
trees' wires are not the ones that the size round measured, and their late end moves
by some picoseconds with the hold buffers around it.

Trial: sizing the tree's buffers below the taps
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The east branch's leaves spread from 423.6 to 442.7 ps at SS, so a further step of the
size round sized every buffer below a register tap whose registers lay more than 4 ps
from the target, nearest the root first and in two passes, to the cell among BUFx4 to
BUFx24 that brought them nearest. It sized 80 buffers and put the east registers at
417.8 ps on ``route.spef``, latest 439.2 ps. After the hold round (24 ps) and its full
reroute, flat timing read 25.7 ps off the mean at SS but 38.2 ps at FF, and a boundary
skew of 27.3 and 39.8 ps: the sized leaves' delays scale differently between SS and FF
than the partitions' trees do, and the reroute moved the late end again. Flat hold at
FF was +4.0 ps. The step was not kept. Not tried: balancing the branches at both
corners at once, and a branch of its own for the merge's ``psum`` registers.

Boundary skew over every link
-----------------------------

Release 1.1 gave a boundary skew of 28.2 ps at SS and 34.4 ps at FF. Each bus row took
the skew of the worst hold path to each endpoint, and the figure left the reset, status
and scan rows out. In the same report the reset link through the south channel read
39.4 ps at FF (row ``reset south``, build/flat/fast_func.rpt of the release build), so
the figure given was not the worst boundary.

flow/flat_timing.tcl now counts every ``clk`` register pair that a link joins. For each
pin of a link it takes the registers in the pin's fanin and fanout (``get_fanin
-startpoints_only`` and ``get_fanout -endpoints_only``, which follow no disabled or
constant arc) and pairs them all. A new section, boundary skew, gives one row a link
with the least and greatest capture less launch arrival and the worst pair. The reset
to each partition, the status from each bank and the scan chain between each pair of
levels have rows of their own, 39 links in all, and the boundary figure is the worst
row. The section also checks that every partition pin other than the clock lies on the
net of a link pin or joins no ``clk`` registers, and the run stops otherwise. SRAMs and
clock gates are left out of the pairs, and no ``cfg_clk`` register lies in a partition.

The verdict (flow/checks/flat_verdict.tcl) now fails a report whose boundary figure is
not the worst row of that section or does not count every row. ``make
check-negative-flat-verdict`` gives it a report with a 39.4 ps reset row under a 34.4 ps
figure and one that counts four links for three rows, and it rejected both:

.. code-block:: text

  caught: FAIL: tests/cases/flat_verdict/omitted.rpt: the boundary figure 34.4 ps is not the worst link, reset top-mapper at 39.4 ps
  caught: FAIL: tests/cases/flat_verdict/miscount.rpt: the boundary figure counts 4 links, the section has 3 rows

The release 1.1 report itself now fails with ``no boundary skew line``.

``make flat FLAT_DIR=build/flat_test FLAT_FROM=$PWD/build`` ran the flow of commit
16a9e24 on the release 1.1 build (commit 4b7846c), two threads a session, at SS, TT and
FF in both modes. ``FLAT_FROM`` names the levels' files by their absolute path, so that
make does not check the levels' stages. From build/flat_test/fast_func.rpt:

.. code-block:: text

  reset   top-mapper           1       1      39.4      39.4  u_reset_stations.station$_DFF_P_ > u_mapper/reset$_DFF_P_
  rfill   top-mapper           4       1      37.5      42.5  u_reset_stations.u_reset_sync.stage2$_DFF_P_ > u_mapper/rfill_valid$_SDFF_PP0_
  partition pins: 8842 on a link's net, 5 clock, 858 joining no clk registers
  boundary register skew over 39 links: 42.5 ps at rfill top-mapper, over target

.. list-table::
   :header-rows: 1

   * - Boundary skew, func (ps)
     - release 1.1, SS / FF
     - every pair, SS
     - every pair, TT
     - every pair, FF
   * - boundary figure
     - 28.2 / 34.4
     - 29.8
     - 32.9
     - 42.5
   * - ``psum`` bank 3 into the merge
     - 28.2 / 34.4
     - 29.8
     - 32.9
     - 34.4
   * - ``rad_fill_``, ``cam_fill_`` and ``req_`` from the top into the mapper
     - none
     - 13.4
     - 32.0
     - 42.5
   * - reset into the mapper
     - 10.9 / 39.4, left out
     - 10.9
     - 29.2
     - 39.4
   * - reset into the banks
     - left out
     - 2.2 to 3.5
     - 11.5 to 19.2
     - 16.5 to 27.7
   * - status from the banks
     - 15.3 / 8.3, left out
     - 14.9 to 16.3
     - 6.4 to 14.1
     - 2.6 to 13.8
   * - scan links
     - 12.3 / 19.0, left out
     - -8.7 to 12.3
     - -10.1 to 16.5
     - -11.1 to 19.0
   * - ``csr_`` between the top and the mapper
     - -8.0 to 5.7 / -13.3 to 11.7
     - -8.0 to 5.7
     - -9.5 to 7.6
     - -13.3 to 11.7
   * - registers off the mean
     - 27.2 / 33.0
     - 27.2
     - 31.3
     - 33.0

The new worst links start at the top's reset registers. ``u_reset_stations.station``
drives the partitions' ``rst`` pins, and the second flop of the reset synchronizer,
``u_reset_stations.u_reset_sync.stage2``, reaches the mapper's valid registers through
the ``rfill_in``, ``cfill_in`` and ``req_`` pins. At FF the synchronizer flop is the
top's earliest register (228.4 ps) and the mapper's valid registers lie about 40 ps
later. The release's figure missed these pairs because the worst hold path of those
endpoints starts at a port. Every link meets setup and hold in flat timing, and in shift
mode the figures are 29.8 ps at SS, 32.9 ps at TT and 42.5 ps at FF. Flat setup and hold
are unchanged (+12.7 ps at SS, +4.8 ps at FF).

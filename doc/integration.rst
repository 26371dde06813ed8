=====================
Hubli-BEV integration
=====================

Hubli-BEV is delivered to the chip as one hard block, ``bev_fuser``, built in ASAP7.
It holds the mapper partition, four placements of the one bank layout, the top
level's west strip, south channel and east region with the camera gather, and 20
``fakeram_256x128`` SRAMs. It runs on ``clk`` at 1.06 GHz and on ``cfg_clk`` at
250 MHz from one 0.7 V supply. Requests, fills and register accesses enter at the
west edge, fused vectors leave at the east edge and ``clk`` enters at the south edge.
The function, the ports and the register map are defined in Hubli-BEV specification
and Hubli-BEV interface.

The figures in this document come from the release 1.2 build (commit 45cbe2b), one
uninterrupted ``make signoff NUM_THREADS=8`` of a fresh clone with an empty build
folder (runs/release-1.2.rst). The table names the runs of that build and the reports
that they wrote. Every figure names its run. ``fakeram_256x128`` is modelled only at the typical corner, so every figure
through an SRAM or resting on its model is an estimate and is marked as one.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Step of ``make signoff``, release 1.2 build, commit 45cbe2b
     - Record and reports
   * - top sign-off
     - ``signoff-bev_fuser``, the sign-off of the routed top, which passed with its
       record check (setup slack +70.6 ps, recorded as +72.4 ps)
     - build/signoff/bev_fuser/report.json and the timing reports under
       build/signoff/bev_fuser/timing
   * - bank sign-off
     - ``signoff-bev_bank``, the sign-off of the routed bank
     - build/signoff/bev_bank/report.json
   * - mapper sign-off
     - ``signoff-bev_mapper``, the sign-off of the routed mapper
     - build/signoff/bev_mapper/report.json
   * - flat timing
     - ``flat-slack`` and ``flat-skew``, all levels flat at SS, TT and FF, func and
       shift
     - build/flat/CORNER_MODE.rpt for slow, typical and fast,
       build/signoff/steps/flat-slack.log and flat-skew.log
   * - top layout
     - the top's build up to its GDS and views
     - build/bev_fuser/final.def, build/bev_fuser/views/bev_fuser.lef and the
       Liberty views beside it
   * - own checks
     - ``scan-LEVEL``, ``top-loads`` and ``ir``
     - build/checks, build/signoff/steps/top-loads.log and ir.log
   * - release runs
     - ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` on the
       build, SIGNOFF PASS at every level (not a step of ``make signoff``)
     - runs/release-1.2.rst, build/release/LEVEL/report.json
   * - hand-off
     - ``make handoff SIGNOFF_DIR=build/release``, ``make handoff-check`` and ``make
       handoff-check-timing`` on the build
     - runs/release-1.2.rst, build/handoff/LEVEL/MANIFEST.txt
   * - view check
     - ``make view-check`` on the build's databases and views
     - runs/release-1.2.rst, build/view_check/LEVEL.slack.rpt and
       LEVEL.CORNER.tree.rpt

Outline and placement
=====================

The block is built for orientation R0 (N in DEF). In another orientation its pin
edges and its feed array move with it, and no other orientation was analysed. The
regions inside it (the west strip, the mapper, the four banks, the channels, the east
region and the south channel) lie as Bus plan, section Outline, gives.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Value
     - Run
   * - outline
     - 629.424 x 126.36 um (4.98:1), 79,534 um²
     - top layout, release 1.2 build
   * - standard-cell rows
     - y 0.27 to 126.09 um, one row kept free at the south and north edges
     - top layout, release 1.2 build
   * - placed cells
     - 144,617 (top 11,989, mapper 31,112, each bank 25,379)
     - top, mapper and bank sign-off, release 1.2 build
   * - logic cells, buffers and ties aside
     - 112,916 over all levels (top 8,402, mapper 24,946, each bank 19,892)
     - top sign-off, release 1.2 build
   * - SRAMs
     - 16 in the banks, 4 in the east region at y 23.952 to 107.952 um
     - top layout, release 1.2 build

The pins lie on the block's own tracks (M4 every 0.048 um from y = 0.012 um, M6 every
0.064 um from y = 0.016 um, M5 every 0.048 um from x = 0.012 um, by the TRACKS of
build/bev_fuser/final.def). An origin on a multiple of 0.432 um in x and of 0.192 um
in y keeps them on the chip's tracks, provided the chip uses the kit's track grid
from its own origin. The partitions are placed inside the block on the same grid.

Pins
----

Every signal pin is 0.3 um long and sits on the outline. The block has 928 signal
pins: 530 on the west edge (237 on M4, 293 on M6), 396 on the east edge on M4 and 2
on the south edge on M5. The table gives them by interface from the PINS of
build/bev_fuser/final.def (top layout, release 1.2 build), with y measured from the
block's south edge. Within a bus the bits ascend with y, bit 0 lowest. ``req_coord``
is the exception, because its bits follow the mapper pins that they face.

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 28 30

   * - Ports
     - Edge
     - Layer
     - y (um)
     - Notes
   * - ``req_coord[23:10]``, ``req_offset``, ``req_tag``, ``req_valid``
     - west
     - M6
     - 8.528 to 21.456
     - in that order up the edge
   * - ``req_coord[9:6]``
     - west
     - M4
     - 8.028, 12.348, 16.572, 20.892
     - between the ``cam_fill_data`` pins
   * - ``req_coord[5:0]``
     - west
     - M6
     - 122.320 to 124.240
     -
   * - ``req_ready``
     - west
     - M4
     - 125.340
     - highest west pin
   * - ``rad_fill_data``
     - west
     - M6
     - 21.968 to 48.976
     -
   * - ``rad_fill_bin``, ``rad_fill_tile``, ``rad_fill_valid``
     - west
     - M4
     - 122.940 to 124.380
     -
   * - ``cam_fill_data``, ``cam_fill_cell``, ``cam_fill_tile``, ``cam_fill_valid``
     - west
     - M4
     - 7.356 to 21.564
     - in that order
   * - ``reg_ack``, ``reg_addr``, ``reg_rdata``, ``reg_req``, ``reg_wdata``,
       ``reg_write``
     - west
     - M4
     - 23.100 to 122.844
     - in name order, 1.344 um apart
   * - ``cfg_clk``
     - west
     - M4
     - 6.684
     -
   * - ``cfg_rst_n``
     - west
     - M4
     - 21.756
     -
   * - ``rst_n``
     - west
     - M4
     - 1.020
     - in the south channel
   * - ``scan_in[0]``, ``[1]``, ``[2]``
     - west
     - M4
     - 2.364, 3.708, 5.052
     - in the south channel
   * - ``out_data``
     - east
     - M4
     - 0.444 to 122.076
     - 0.288 or 0.384 um apart
   * - ``out_tag``, ``out_valid``
     - east
     - M4
     - 122.364 to 124.956
     -
   * - ``scan_out[0]``, ``[1]``, ``[2]``
     - east
     - M4
     - 125.244, 125.628, 125.916
     -
   * - ``clk``
     - south
     - M5
     - x = 314.700
     -
   * - ``scan_en``
     - south
     - M5
     - x = 314.796
     -

The west ports that carry data into the mapper face the mapper pins that they reach,
on the same layer and y, as Bus plan, section Top ports, describes. The buses between
the partitions (``nbr_``, ``rfill_``, ``cfill_``, ``psum_`` and ``csr_``) stay inside
the block and have no pin on its outline. Their slots are given in Bus plan, section
Partition pin slots.

Routing over the block
----------------------

The abstract build/bev_fuser/views/bev_fuser.lef obstructs M1 to M9 over x 0 to
629.424 um and y 0 to 126.113 um. The chip may route no signal and no supply of its
own across the block on any of these layers. Inside the block the partitions route on
M1 to M6, the top's signals reach M7 (5,534 um of M7 wire and none above it, top
sign-off, release 1.2 build) and the top's grid occupies M7 to M9:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch a supply (um)
     - Centres (um)
   * - M7
     - vertical
     - 0.288
     - 5.4
     - VDD x = 1.242 + 5.4k, VSS x = 3.942 + 5.4k
   * - M8
     - horizontal
     - 1.6
     - 10
     - VDD y = 4.47 + 10k, VSS y = 9.47 + 10k
   * - M9
     - vertical
     - 1.6
     - 10
     - VDD x = 9.2 + 10k, VSS x = 14.2 + 10k

The figures are those of the SPECIALNETS of build/bev_fuser/final.def (top layout,
release 1.2 build). The M7 straps run at the partitions' own M6 strap pitch, and their
offset centres bank 0: its centre lies midway between a VDD and a VSS strap, 1.35 um
from each. The banks stand 116.64 um apart, which is 21.6 strap pitches, so the
centres of the other banks lie off that midpoint. From the strap centres above and the
banks' x in Bus plan, section Outline (both read from the release 1.2 build's top
layout), the centres lie these distances from the nearest straps:

.. list-table::
   :header-rows: 1

   * - Bank
     - Centre x (um)
     - Nearest VDD strap (um)
     - Nearest VSS strap (um)
   * - ``u_bank0``
     - 121.392
     - 1.35
     - 1.35
   * - ``u_bank1``
     - 238.032
     - 0.81
     - 1.89
   * - ``u_bank2``
     - 354.672
     - 2.43
     - 0.27
   * - ``u_bank3``
     - 471.312
     - 0.27
     - 2.43

The top's worst VDD drop lies at the centre of bank 2 and its worst VSS drop at the
centre of bank 3 (section Static drop), the two centres farthest from a strap of that
supply. The M7 straps are as wide as the partitions' M6 straps, so that V6 takes the
kit's bar cuts, and V7 has a cut pitch of 0.156 um (runs/drc-markers.rst). Four short
VDD pieces at x = 61.6 to 62.1 um, in the channel between the mapper and bank 0,
complete the M7 grid. Over the block, the chip may only bring VDD and VSS down onto
the M9 straps from above at the feed array given in Power. The obstruction stops 0.247 um short of the north edge, and that strip is to
be kept clear as part of the block.

Surroundings
------------

The block expects the sources of requests, fills and register accesses on its west
side, the receiver of the fused vectors on its east side and the clock from the south.

* The chip reaches the west and east pins horizontally on M4 and M6 and the two south
  pins vertically on M5. The west edge carries 530 pins in 126.36 um, down to 0.096 um
  apart on M4 and 0.064 um on M6, so a routing channel along it must offer that many
  horizontal tracks.
* The LEF also gives VDD and VSS shapes on M1, M2, M6 and M8 at x = 0 and
  x = 629.4 um. These are the ends of the block's own rails and straps. The chip need
  not connect them, and no chip shape of the other supply may touch them.
* The sign-off drove every input with a ``BUFx4_ASAP7_75t_R`` and loaded every output
  with 4 fF (constraints/bev_fuser.func.sdc). The Liberty views give the delays for
  other drivers and loads.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func
     - Period, shift
     - Reaches
   * - ``clk``
     - south edge, M5, x = 314.700 um
     - 943.4 ps (1.06 GHz)
     - 10 ns
     - every partition, the top's registers and its SRAMs
   * - ``cfg_clk``
     - west edge, M4, y = 6.684 um
     - 4.0 ns (250 MHz)
     - 10 ns
     - the register port's front end and its synchronizers

``clk`` drives a trunk in the south channel that taps each partition's ``clk`` pin,
three groups of top registers (the west strip, the middle of the south channel and the
east region) and, on a branch of their own, the camera SRAMs. Each partition builds its
own tree. The trunk balances each partition's branch to the mean arrival of the
partition's boundary registers, the first register after an input and the last before
an output, which the partition's views give from its ``clk`` pin
(build/LEVEL/views/LEVEL.CORNER.clock). At SS these are 184.4 ps for the bank and
200.0 ps for the mapper (the partitions' views, release 1.2 build). The top's ECO
measures every branch again on the extracted routed wires and brings it to the
partitions' mean with its pads and tap (runs/clock-skew.rst, section Top branches
balanced on extraction).

Insertion delay
---------------

The ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin in the
Liberty views give the earliest and latest arrival of each clock edge at the level's
registers, the partitions' registers included and clock gates and SRAMs left out. They
are measured from the pin without a driving cell and with the level's early and late
derates, which the level above applies to no clock tree path. The same arrivals
without derates stand in build/LEVEL/views/LEVEL.CORNER.tree. flow/views.tcl measures
them and flow/tree_paths.py writes them into the view in place of the figures of
OpenROAD's ``write_timing_model``, which a comment at the head of each Liberty gives.
``make view-check`` compares them with the register arrivals of the level's database,
the top's with flat timing (Hand-off files, Timing views). The table gives the top's
rising edge in ps from the pin (top layout, release 1.2 build,
build/bev_fuser/views/bev_fuser.CORNER.lib and bev_fuser.CORNER.tree).

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - View minimum
     - View maximum
     - Without derates, minimum
     - Without derates, maximum
   * - ``clk``, SS
     - 360.9
     - 460.2
     - 379.9
     - 438.3
   * - ``clk``, TT
     - 269.2
     - 360.1
     - 283.4
     - 342.9
   * - ``clk``, FF
     - 208.7
     - 302.7
     - 219.7
     - 288.3
   * - ``cfg_clk``, SS
     - 53.2
     - 68.4
     - 56.0
     - 65.1
   * - ``cfg_clk``, TT
     - 42.4
     - 54.2
     - 44.6
     - 51.7
   * - ``cfg_clk``, FF
     - 36.1
     - 46.5
     - 38.1
     - 44.3

The top's clock tree paths lie within 2.8 ps of flat timing's register arrivals with
the derates at every corner, the earliest falling ``clk`` edge at SS farthest apart
(2.8 ps early in the view), and the partitions' within 0.05 ps of their own
(view check, release 1.2 build, build/view_check/LEVEL.CORNER.tree.rpt).

``write_timing_model`` chooses the earliest and latest sink with each partition's
clock tree path counted behind its pin but writes only the arrival at the chosen pin,
so a partition pin that is the earliest or latest sink leaves the partition's whole
tree out. In the release 1.2 build it gave 356.0 ps for the earliest and 226.4 ps for
the latest rising edge of ``clk`` at SS, which the registers' 360.9 to 460.2 ps
replace (the comment at the head of build/bev_fuser/views/bev_fuser.slow.lib).

The bank's earliest sink is an SRAM clock pin, 22 ps ahead of its earliest register
at SS, and its views start at the register (158.1 ps at SS with the derates and
166.4 ps without, against 144.1 ps from ``write_timing_model``, bank views, release
1.2 build). The mapper's figures without derates are those of its registers either
way. The sign-off constraints drive the ``clk`` pin with a ``BUFx4_ASAP7_75t_R``,
which the views leave to the chip. With it, flat timing clocks the earliest register
at 402.7 ps and the latest at 439.1 ps at SS, midway between early and late (flat
timing, release 1.2 build), about 23 ps and 1 ps after the view's arrivals without
derates. The difference at the earliest register was not traced.

The port budgets count from the ``clk`` or ``cfg_clk`` edge at the register nearest
the mean arrival (Port timing). The top's sign-off session holds the partitions as
Liberty macros and so takes the mean of the top's own registers. Flat timing holds
both levels as netlists and takes the mean of all their registers. The top's hand-off
SDCs count from flat timing's register, so that a chip that times the top's views
counts from the mean of the whole block. The table gives both registers in functional
mode, each arrival midway between early and late as ``at_mean_arrival`` takes it, in
ps from the ``clk`` or ``cfg_clk`` pin with its driving cell (top sign-off and flat
timing, release 1.2 build, build/signoff/bev_fuser/timing/func/CORNER/sta.tsv and
build/flat/CORNER_func.rpt).

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Top's own register
     - Arrival
     - Flat timing's register
     - Arrival
   * - ``clk``, SS
     - ``u_radar_merge.out_data[357]$_DFF_P_``
     - 415.7
     - ``u_mapper/u_world_position.g_axis[1].position[2]$_DFF_P_``
     - 415.5
   * - ``clk``, TT
     - ``u_radar_merge.g_channel[9].held[8]$_SDFF_PN0_``
     - 319.6
     - ``u_bank3/u_lane_group1.g_lane[1].product[8]$_DFF_P_``
     - 313.6
   * - ``clk``, FF
     - ``u_radar_merge.g_channel[23].held[13]$_SDFF_PN0_``
     - 264.7
     - ``u_bank0/u_lane_group0.g_lane[12].product[10]$_DFF_P_``
     - 255.9
   * - ``cfg_clk``, SS
     - ``u_reg_block.held_wdata[23]$_DFFE_PP_``
     - 84.4
     - the same
     - 84.4
   * - ``cfg_clk``, TT
     - ``u_reg_block.held_wdata[21]$_DFFE_PP_``
     - 61.9
     - the same
     - 61.9
   * - ``cfg_clk``, FF
     - ``u_reg_block.reg_rdata[31]$_DFFE_PP_``
     - 49.9
     - the same
     - 49.9

At FF the top's own ``clk`` register lies 8.8 ps later than flat timing's, at TT
6.0 ps and at SS 0.2 ps. Every ``cfg_clk`` register lies in the top, so both sessions
take the same one. The hand-off SDC writes each register's late arrival into the
``-max`` delays and its early arrival into the ``-min`` delays, and names both
registers in a comment. A chip register that talks to a ``clk`` port meets the budgets
as given when it is clocked at the mean arrival of both levels, 415.5 ps after the
``clk`` pin at SS, 313.6 ps at TT and 255.9 ps at FF.

The SDC written with the views (build/bev_fuser/views/bev_fuser.sdc) names the top
sign-off's registers at SS, ``u_radar_merge.out_data[357]$_DFF_P_/CLK`` and
``u_reg_block.held_wdata[23]$_DFFE_PP_/CLK``, because flow/views.tcl reads the SPEF
before the constraints, as sign-off does. That file keeps the reference pins and is
written at SS only. The chip uses the hand-off SDCs instead.

Skew
----

The specification's targets are every register within 30 ps of the mean arrival and
the boundary registers of neighboring partitions within 10 ps of each other (Hubli-BEV
specification, section Clock tree). The first is met at SS and TT and missed at FF,
the second is missed at every corner, and the item stands open in signoff/pending as
``flat-skew``. The partitions agree. The bank's SRAM clock pins hang on a branch of
their own from its ``clk`` port and each partition's register tree is padded by
branch, so no partition register lies more than 16.9 ps from the mean at SS and
neighboring banks' boundary registers lie within 15.0 ps of each other (18.1 ps at
FF). The top's ECO brings its register branches to the partitions' mean on the
extracted routed wires, and the top's registers average 415.7 ps at SS against 415.6
ps for all. What misses is the top. Its merge registers are the late end of the tree
below the east register tap, which the branch's pads move only as a whole, so ``psum``
from bank 3 into the merge reads 26.0 ps at SS. Its reset synchronizer is the early
end of its own tree, and at TT and FF the link from it into the mapper is the worst.
At FF the top's registers lie 8.7 ps after the mean of both levels, because the
balance is made at SS and the top's branches hold more cells and less wire than the
partitions' (runs/clock-skew.rst, section Top branches balanced on extraction).

.. list-table::
   :header-rows: 1
   :widths: 36 13 13 13 25

   * - Figure (flat timing, release 1.2 build, func)
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Target (ps)
   * - largest distance of a register from the mean
     - 23.5
     - 28.8
     - 31.2
     - 30, met at SS and TT
   * - boundary figure, the worst of the 39 links
     - 26.0
     - 32.8
     - 43.3
     - 10, not met
   * - ``psum`` from bank 3 into the top's merge
     - -15.0 to 26.0
     - -5.9 to 30.2
     - -1.4 to 32.4
     - 10, not met
   * - ``psum`` between banks
     - -15.0 to 13.8
     - -13.8 to 16.7
     - -13.3 to 18.1
     - 10, not met
   * - ``cfill`` from bank 3 into the top
     - -5.3 to 9.5
     - -0.6 to 12.9
     - 1.8 to 14.6
     - 10, met at SS only
   * - ``nbr`` from bank 3 into the top
     - -0.5 to 9.0
     - 4.8 to 14.2
     - 7.7 to 16.9
     - 10, met at SS only
   * - ``nbr``, ``rfill`` and ``cfill`` from the mapper into bank 0
     - -20.7 to 13.3
     - -20.2 to 6.1
     - -20.0 to 2.5
     - 10, not met
   * - ``rfill``, ``cfill`` and ``req_`` from the top into the mapper
     - -15.1 to 14.5
     - 4.8 to 32.8
     - 16.7 to 43.3
     - 10, not met
   * - ``csr_`` between the top and the mapper
     - -6.9 to 4.3
     - -10.5 to 7.6
     - -14.4 to 11.9
     - 10, met at SS only
   * - ``nbr``, ``rfill`` and ``cfill`` between banks
     - -1.9 to 1.3
     - -3.9 to 7.7
     - -5.4 to 11.2
     - 10, met at SS and TT
   * - reset from the top into each partition
     - 4.9 to 12.5
     - 13.6 to 30.5
     - 18.6 to 40.7
     - 10, not met
   * - status from each bank into the top
     - 11.3 to 13.3
     - 3.8 to 11.5
     - -0.1 to 11.1
     - 10, not met
   * - scan chains between the levels
     - -8.8 to 12.2
     - -10.1 to 16.4
     - -11.0 to 18.9
     - 10, not met
   * - mean arrival, all registers
     - 415.6
     - 313.6
     - 256.0
     -
   * - mean arrival, top's registers
     - 415.7
     - 319.6
     - 264.7
     -
   * - mean arrival, mapper's registers
     - 413.1
     - 314.8
     - 259.6
     -
   * - mean arrival, banks' registers
     - 415.4 to 417.3
     - 307.3 to 314.9
     - 246.0 to 257.2
     -

A boundary skew is the capture register's clock arrival less the launch register's,
over every ``clk`` register pair that a link joins, and each range gives the least and
greatest of its links. The reset, status and scan links count as the buses do. The
worst at TT and FF runs from the top's reset synchronizer
``u_reset_stations.u_reset_sync.stage2``, its earliest register at both corners, to
the mapper's ``rfill_valid`` (32.8 and 43.3 ps), and the reset from
``u_reset_stations.station`` into the mapper reads 30.5 and 40.7 ps. The register
farthest from the mean is the top's merge register
``u_radar_merge.g_channel[11].held[1]`` (439.1 ps at SS, 287.2 ps at FF), and at FF 31
of the top's registers lie more than 30 ps from the mean. In shift mode a register
lies up to 22.5 ps from the mean at SS, 28.2 ps at TT and 30.9 ps at FF, and the
boundary figure is the same as in functional mode (flat timing, release 1.2 build).

Every boundary meets hold in flat timing at every corner and in both modes. The least
hold slack of a boundary is +7.8 ps at FF on ``rad_fill_`` from the top's ports into
the mapper (+8.2 ps in shift mode), +8.1 ps on ``cam_fill_`` (+8.4 ps), +8.9 ps on
the scan links in the south channel (+9.2 ps), +9.7 ps on ``req_``, +26.7 ps on
``psum`` into the merge, +34.7 ps on ``cfill`` between banks 2 and 3 and +43.6 ps on
``psum`` between banks (flat timing, release 1.2 build). The ``rad_fill_`` figure,
at ``u_mapper/rfill_payload[236]``, is the least of all in both modes. Inside the
top, the top sign-off finds its least hold, +8.3 ps at FF in both modes, at the scan
input of the merge register ``u_radar_merge.radar_data[50]`` (top sign-off, release
1.2 build). The partition boundaries hold because the port budgets keep 38 ps at each
of them (Port budgets, section Hold margin).

The SRAM clock pins are tapped early to give their inputs hold time. At SS the bank
SRAMs are clocked 382.3 to 384.4 ps after the pin on average, 30 to 36 ps before
their bank's mean register arrival, and the camera SRAMs at 370.3 ps, 45 to 46 ps
before the top's registers. At FF the leads are 18 to 29 ps and 30 to 31 ps. The
specification plans about 50 ps. The bank's SRAM branch is padded to about 50 ps
ahead at the tree stage, and routing takes 15 to 20 ps of that lead
(runs/trial-1.1.rst). The top's ECO moves the camera SRAMs' branch only by sizing its
last pad and tap, because it lies less than half a pad from the 50 ps target, and the
branch stays about 45 ps ahead at SS (runs/clock-skew.rst). Every SRAM input keeps at
least +165.6 ps of setup at SS and +13.6 ps of hold at FF (flat timing, release 1.2
build). These figures rest on the SRAMs' typical-only model and are estimates.

``cfg_clk``
-----------

``cfg_clk`` needs no phase relation to ``clk``. Its 82 flops hold the cfg side of the
register port and its synchronizers. The paths between the two clocks are bounded by
a maximum delay of 943.4 ps and cross through ``bev_sync`` synchronizers and held
buses (Hubli-BEV specification, section Clocks and modes). The reset lengths in Resets
rest on its period of 4.0 ns.

Resets
======

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain. Both are
active low and asynchronous at the pins. Each is taken by a two-flop ``bev_sync`` in
its own domain and then acts as a synchronous reset, so its clock must run while it is
asserted. Neither reset clears the SRAMs, whose contents stay as they were. The edges,
the port hold and the effect on transfers in flight are defined in Hubli-BEV
specification, section Resets, and summarized in Hubli-BEV interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Pin
     - Minimum low time (Hubli-BEV specification, section Resets, Minimum lengths)
     - Pin timing (constraints/bev_fuser.func.sdc)
   * - ``rst_n``
     - 24 ``clk`` cycles (r >= s + 24)
     - at most 943.4 ps from the pin to the first synchronizer flop, no hold check
   * - ``cfg_rst_n``
     - 6 ``cfg_clk`` cycles (q >= p + 6)
     - the same

Both lengths come from the register handshake between the clocks, count one
metastable sample in every synchronizer on the path and hold with ``cfg_clk`` at
4.0 ns. Each carries a margin over what the handshake needs: 4 ``clk`` cycles for
``rst_n``, which covers a ``cfg_clk`` period of up to 4.95 ns, and 2 ``cfg_clk``
cycles for ``cfg_rst_n``, which covers any ``cfg_clk`` period of at least 1.26 ns. A
slower ``cfg_clk`` needs a longer ``rst_n`` (Hubli-BEV specification, section Resets,
Minimum lengths). The testbench applies both resets at exactly these lengths, alone
and together, in mid-traffic and in every cycle of a register transfer
(Hubli-BEV specification, section Verification).

The two resets may be released in either order. A register transfer started while
``rst_n`` is still asserted waits until the ``clk`` domain has left reset and is then
performed once, on the reset configuration. Because ``rst_n`` returns the
configuration and STATUS to their reset values, a configuration written before the
reset is lost and is written again after the release. The first request and the first
fill are taken at edge r + 5, which is edge s + 29 for a reset of the minimum length.
A transfer that ``cfg_rst_n`` cuts short may or may not have been applied, and
software repeats it after the release.

Port timing
===========

The budgets are the specification's, as Port budgets, section Top level, gives them.
An input delay is the time after the ``clk`` or ``cfg_clk`` edge at the block's mean
register arrival at which the data reaches the pin, and an output delay is the time
that the chip's path from the pin to its register may take, setup included. The block
meets its own share with 28 ps of setup and 8 ps of hold uncertainty and with OCV
derates of 0.95 and 1.05.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``req_valid``, ``req_coord``, ``req_offset``, ``req_tag``
     - ``clk``
     - 424 / 0
     -
   * - ``req_ready``
     - ``clk``
     -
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
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - at most 943.4 ps to the first flop
     -

In shift mode every port has 2000 ps in and out with the same minimum delays.

.. list-table::
   :header-rows: 1
   :widths: 42 12 14 32

   * - Path
     - Check
     - Slack (ps)
     - Run
   * - worst input, ``cam_fill_cell[8]`` to ``u_mapper/cfill_in[136]``
     - setup SS
     - +70.6
     - top sign-off, release 1.2 build
   * - worst output, ``req_ready``
     - setup SS
     - +115.9
     - top sign-off, release 1.2 build
   * - worst output, ``out_data[40]``
     - hold FF
     - +39.2
     - top sign-off, release 1.2 build
   * - worst input, ``scan_in[2]`` to ``u_reg_block.reg_rdata[2]``
     - hold FF
     - +8.6
     - top sign-off, release 1.2 build
   * - worst camera-fill input, ``cam_fill_data[80]`` to ``u_mapper/cfill_in[80]``
     - hold FF
     - +16.6
     - top sign-off, release 1.2 build
   * - ``cam_fill_`` into the mapper
     - setup SS, hold FF
     - +69.9, +8.1 (+8.4 in shift mode)
     - flat timing, release 1.2 build
   * - ``rad_fill_`` into the mapper
     - setup SS, hold FF
     - +147.5, +7.8 (+8.2 in shift mode)
     - flat timing, release 1.2 build
   * - ``req_`` into the mapper
     - setup SS, hold FF
     - +189.8, +9.7
     - flat timing, release 1.2 build
   * - ``req_ready`` from the mapper
     - setup SS, hold FF
     - +254.9, +131.3
     - flat timing, release 1.2 build

The views carry each level's own timing (Timing views). Timed with the top's view and
its hand-off SDC, no west input and no output reads more than 0.9 ps more slack than
in flat timing of the same databases, which is within the view check's 1 ps (view
check, release 1.2 build). The views ask no margin of a chip path beyond that.

Output protocol
---------------

The output is valid-only. ``out_valid`` is high for one cycle for each accepted cell,
and ``out_tag`` and ``out_data`` carry no meaning while it is low. There is no ready,
so the backbone's skid buffer must take a vector at every edge at which ``out_valid``
is high, up to one per cycle. Vectors leave in acceptance order (Hubli-BEV interface,
section Cell requests and outputs).

The block can only be throttled at its input, by holding ``req_valid`` low. Each of the
24 registers between acceptance and the output holds one slot, so at most 24 vectors
follow the last accepted request. A skid buffer that stops the requests when it fills
must keep room for those 24 and for every vector that arrives while its stop travels
to ``req_valid``.

Latency
-------

A cell accepted at edge n is sampled at the output at edge n + 24 + d, where d is its
wrap delay (Hubli-BEV specification, section Pipeline and latency). The workload run
of the bench measured a latency of 24 cycles for every cell, minimum and maximum alike,
against the specification's 34, and 1000 fused vectors per 1000 cycles (top sign-off,
release 1.2 build).

Scan
====

The top links the partitions' chains into three chains. Chains 0 and 1 run through
the mapper, bank 0 to bank 3 and the top on ``clk``, and chain 2 holds the top's
``cfg_clk`` flops. No chain mixes clocks, so no chain has a lockup latch. Every clock
gate is a ``bev_clock_gate`` whose test enable is ``scan_en``, so the gates are open in
shift. The scan flop is ``SDFHx1``, whose only output is inverted, and chain 0 returns
its input inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - In, out
     - Flops (own checks, release 1.2 build)
     - Output
   * - 0
     - ``clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 6,123 (mapper 1,341, each bank 983, top 850)
     - inverted
   * - 1
     - ``clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 6,128 (mapper 1,342, each bank 984, top 850)
     - not inverted
   * - 2
     - ``cfg_clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - 82
     - not inverted

The lengths are those of build/checks/bev_fuser/scan_chains.txt and of the
partitions' files beside it. The top's share of chains 0 and 1 is the rest of each.
``scan_en`` is a static input, 0 in functional mode and 1 in shift, and the shift runs
at 100 MHz on both clocks. In shift mode the top sign-off has +696.9 ps of setup at SS
and +8.3 ps of hold at FF, the hold at the scan input of the merge register given in
Skew. Flat timing has the same setup and +8.2 ps of hold at FF, on ``rad_fill_`` into
the mapper (top sign-off and flat timing, release 1.2 build). The setup figure is that
of the 943.4 ps bound between ``cfg_clk`` and ``clk``, which holds in both modes.

The project's scan check (``make check-scan-LEVEL SCAN_STAGE=final``) simulates the
final netlists without delays, shifts a 64-bit pattern through every chain with
``scan_en`` held at 1 and a 10 ns clock, and checks that the pattern leaves each chain
after exactly its length, with the chain's inversion. It covers shift only. It applies
no capture cycle and computes no fault coverage. The equivalence checks of sign-off
compare the netlists only with ``scan_en`` at 0.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V (0.63 V at SS and 0.77 V
at FF in the views). Its supply pins for the chip are the M9 straps below. Each runs
the full height of the block, y 0.261 to 126.099 um (top layout, release 1.2 build).

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width (um)
     - Centres (um)
   * - ``VDD``
     - M9
     - 62
     - 1.6
     - x = 9.2 + 10k, k = 0 to 61
   * - ``VSS``
     - M9
     - 62
     - 1.6
     - x = 14.2 + 10k, k = 0 to 61

Feed array
----------

The drop figures assume that the chip feeds the M9 straps from an array of bump pads,
and the chip's grid must provide it. The pads are 12 um wide on a 20 um pitch, in six
rows 21 um apart that alternate between VDD and VSS. Each pad lies over two M9 straps
of its own supply, 5 um either side of its centre, and the analysis feeds each of
those straps at five points 3 um apart across the pad (signoff/bev_fuser.toml,
``[power]``, written by flow/top/bumps.py). That gives 93 pads and 930 feed points a
supply.

.. list-table::
   :header-rows: 1

   * - Row
     - Supply
     - y of the pad centres (um)
     - x of the pad centres (um)
   * - 1
     - VDD
     - 10.5
     - 14.2 to 614.2, 31 pads
   * - 2
     - VSS
     - 31.5
     - 19.2 to 619.2, 31 pads
   * - 3
     - VDD
     - 52.5
     - 14.2 to 614.2, 31 pads
   * - 4
     - VSS
     - 73.5
     - 19.2 to 619.2, 31 pads
   * - 5
     - VDD
     - 94.5
     - 14.2 to 614.2, 31 pads
   * - 6
     - VSS
     - 115.5
     - 19.2 to 619.2, 31 pads

The analysis takes every feed point as an ideal supply, so the drop of the chip's own
grid up to these points is not in the block's figures and must be budgeted apart from
them. A coarser array raises the block's drop. IR-only runs on the top database of
commit 867efee (runs/bev_fuser-route.rst) gave the following, against the top's share
of 2%. That top still had M7 straps every 10.8 um a supply. The release 1.2
build's grid, with M7 straps of 0.288 um every 5.4 um, gives 1.40% (VDD) and 1.38%
(VSS) on the array above (Static drop), so every row of the table overstates the drop
of the delivered block. The other feeds were not analysed on the release 1.2 build.

.. list-table::
   :header-rows: 1

   * - Feed (867efee top, M7 every 10.8 um)
     - VDD drop
     - VSS drop
   * - 40 um pitch, four rows
     - 2.47%
     - 2.62%
   * - 40 um pitch, six rows
     - 2.26%
     - 2.21%
   * - 20 um pitch, four rows
     - 2.10%
     - 2.18%
   * - 20 um pitch, six rows (the array above)
     - 1.90%
     - 1.83%
   * - every M9 strap, every 6 um
     - 1.71%
     - 1.67%

Power by mode
-------------

Power was analysed in functional mode only, at TT, with the activity of the bench's
workload run (``+test=workload``, 4,586 ns, 894.0 nJ). Each partition counts with the
power of its own sign-off run. The activity comes from a simulation without cell
delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Power (mW)
     - Run
   * - four banks, 36.92 each, of which 23.94 is SRAM (estimate)
     - 147.66
     - bank sign-off, release 1.2 build
   * - mapper
     - 15.71
     - mapper sign-off, release 1.2 build
   * - camera SRAMs, the rest of the 187.30 mW counted for macros (estimate)
     - 23.92
     - top sign-off, release 1.2 build
   * - top's own logic (clock 2.46, sequential 2.82, combinational 2.34)
     - 7.62
     - top sign-off, release 1.2 build
   * - block, functional mode, TT (estimate)
     - 194.92
     - top sign-off, release 1.2 build

About 119.7 mW of the total is SRAM power. The sign-off counts about 6 mW for each
SRAM, twice the 3 mW that Hubli-BEV specification, section Power, plans for one. Shift
mode and idle were not analysed.

Static drop
-----------

The specification's limit is 3% (21 mV) per rail for the top and a partition
together, split as 2% for the top and 1% for each partition. The worst point of the
top lies at the centre of a bank, where the analysis takes the partition's current
into the top's grid. All figures rest on the SRAM power and are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top (top sign-off, release 1.2 build)
     - Bank (bank sign-off, release 1.2 build)
     - Top and bank
     - Mapper (mapper sign-off, release 1.2 build)
     - Top and mapper
   * - VDD
     - 1.40% (9.80 mV) at ``u_bank2``, (354.672, 64.629)
     - 0.65% (4.57 mV)
     - 2.05%
     - 0.36% (2.49 mV)
     - 1.76%
   * - VSS
     - 1.38% (9.66 mV) at ``u_bank3``, (471.312, 64.245)
     - 0.61% (4.25 mV)
     - 1.99%
     - 0.37% (2.60 mV)
     - 1.75%

The ``ir`` step adds the worst rail of each level and reports 2.05% with the bank and
1.77% with the mapper, both within 3% (own checks, release 1.2 build,
build/signoff/steps/ir.log).

Open outputs, estimates and checks not made
===========================================

Open outputs
------------

One bank layout serves all four banks, so bank 3 drives buses that nothing at the top
reads (build/bev_fuser/final.def, top layout, release 1.2 build). Its 268
``rfill_out`` pins are unconnected, and 73 of its 95 ``nbr_out`` bits,
``nbr_out[91:19]`` (the four radar packets and the radar tile), drive nets without a
load. The other 22 ``nbr_out`` bits feed the camera read registers. The ``top-loads``
step on the same database lists these 341 open partition outputs and finds no open
output of the top's own cells (build/signoff/steps/top-loads.log, release 1.2 build).
Checks of the chip that look inside the block will report these pins, and they are
intended. Bank 0's ``psum_in`` is tied low by tie cells in the channel west of bank 0.

Estimates
---------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Why it is an estimate
   * - every timing path into, out of or through an SRAM, and the SRAM clock pins'
       minimum-period slack (+786.4 ps, top sign-off, release 1.2 build)
     - ``fakeram_256x128`` has only a typical Liberty view, used at SS and FF with
       derates of 0.90 and 1.10
   * - the SRAM clock arrivals ahead of the registers (30 to 36 ps in the banks and
       45 to 46 ps in the east region at SS, flat timing, release 1.2 build)
     - they are set against the hold that the typical view asks for
   * - power (194.92 mW, 119.7 mW of it SRAM) and every drop figure
     - the SRAM power is only what its Liberty and the sign-off's 3 mW for each macro
       state

Checks not made
---------------

* DRC ran on sampled windows only, 164 of the top's 819 windows, 36 of the bank's 144
  and 36 of the mapper's 72. Markers in the rules that the kit's stock blocks also
  break were not judged (71,406 in 16 rules at the top, 10,112 in 13 in the bank and
  13,900 in 13 in the mapper, top, bank and mapper sign-off, release 1.2 build).
* LVS as the sign-off tool reports it is no device-level comparison. ASAP7 has no LVS
  deck, so the GDS's metal and vias were traced to the cells' pins and no device was
  extracted. At the top the partitions were traced to their pins and not checked
  inside.
* ``fakeram_256x128`` has no layout. DRC and LVS took it as its LEF pins.
* The kit has no antenna rules, so no antenna check was made.
* Scan capture and fault coverage were not checked.
* Power and drop are static, at TT in functional mode only. Dynamic drop,
  electromigration and shift-mode power were not analysed.
* One RC extraction serves every corner, so the SPEF of the three corners are the
  same file.
* Flat timing ran at SS, TT and FF in both modes and does not judge slew,
  capacitance or pulse width. The top sign-off times the partitions through their
  Liberty views.
* The crossing check is structural. It did not search shift mode, and Gray coding,
  pulse widths and the stability of the held data are left to the bench.
* One item stays open in signoff/pending, ``flat-skew``, on the two skew targets of
  Skew. Flat timing meets setup and hold at SS, TT and FF in both modes.

Hand-off files
==============

``make handoff`` writes one folder a level, build/handoff/LEVEL, from the signed-off
build (flow/handoff.mk). The block is placed from build/handoff/bev_fuser. The top's
netlist and SPEF stop at the partitions, so build/handoff/bev_mapper and
build/handoff/bev_bank are needed as well for gate-level simulation, LVS and flat
timing through the block. The top's folder also lists the partitions' views that the
top was built with and confirms that they are the files handed off beside it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - LEVEL.gds
     - the level's layout (the top's merged with the partitions' GDS), with an empty
       ``fakeram_256x128`` cell because the kit has no SRAM layout
   * - LEVEL.lef
     - the abstract (the top's with the pins, the M9 supply straps and the
       obstructions of Outline and placement)
   * - LEVEL.slow.lib, LEVEL.typical.lib, LEVEL.fast.lib
     - the level's timing model at SS, TT and FF, written in functional mode without
       driving cells, with the registers' clock tree paths (the top's covers the
       whole block, the partitions and SRAMs included)
   * - LEVEL.v
     - the final Verilog netlist of the level (the top's instantiates ``bev_mapper``,
       ``bev_bank`` and ``fakeram_256x128`` without their contents)
   * - LEVEL.slow.spef, LEVEL.typical.spef, LEVEL.fast.spef
     - the level's parasitics, one extraction copied for all three corners
   * - LEVEL.MODE.CORNER.sdc
     - the signed-off constraints of each mode (func, shift) for each corner (slow,
       typical, fast), with every port budget's reference edge written out as a number
   * - MANIFEST.txt
     - every file with its size, sha256 and commit, the sign-off record that it was
       checked against, and a note on each view that rests on the typical-only SRAM
       model

The constraints in constraints/ count each port budget from the propagated clock at
the register nearest the mean clock arrival, which the sign-off installation's
procedures pick in the session. The hand-off SDCs read no file. flow/handoff_sdc.tcl
times the final database with the corner's SPEF and the mode's constraints, and writes
each port delay against the ideal clock edge, as the budget plus (inputs) or minus
(outputs) the reference register's late arrival for ``-max`` and early arrival for
``-min``. A comment names that register, its two arrivals, the commit and the
database. The top's SDCs take the reference register and its arrivals from flat
timing's report of the same mode and corner, and name the top's own register beside it
(Insertion delay). The partitions' SDCs keep their own. The clocks are propagated. The
numbers hold for this routed database and corner only, so the receiving flow reads the
SDC of the corner that it times.

The hand-off of a level fails, with the reason written into its manifest, unless the
level's sign-off report (build/signoff/LEVEL/report.json) reads PASS and was run on
the files handed off, and unless every view is newer than the final database. Every
Liberty view of the top and of the bank rests on the typical-only SRAM model, and the
manifest marks these views as estimates at SS and FF.

``make handoff-check`` reads each level's folder back in a fresh OpenROAD session for
each corner and mode: the LEF, the Liberty of the corner, the netlist, the SPEF and
the SDC of the mode and corner (with the partitions' folders for the top). The session
cannot see /opt/signoff. It fails on any error, on a net that the SPEF misses, on a
constraint that matches nothing and on an SDC that sources a file. ``make
handoff-check-timing`` holds the worst port slacks of these sessions at SS and FF
against those of the final database timed with the constraints in constraints/, and
fails on a difference above 1 ps. For the top, each port slack of the database is
first moved by the distance between the top's own edge and flat timing's for the
port's clock, so that both sides count from flat timing's edge. ``make
handoff-check-negative`` gives both checks bad copies, which they must reject
(runs/handoff.rst).

Timing views
------------

Each level's views are written from its final database and SPEF by flow/views.tcl,
three OpenROAD sessions a corner, with one corner loaded in each
(runs/timing-views.rst). The first writes the Liberty with ``write_timing_model``
from a copy of the functional constraints without ``set_driving_cell``, and replaces
its clock tree paths by those of the level's registers with the derates (Insertion
delay). The second takes each input's required time and each output's arrival from
the constraints as they are, and the third the same from the pins over a range of
slews. flow/view_arcs.py then writes each setup and hold arc as the required time with
the level's derates, and each clock-to-output arc as the arrival without derates (the
earliest path in the fast view, the latest in the others), less the driving cell's
delay into the pin. Each check arc is a table over the clock's slew at its pin (5 to
80 ps) and the data's slew at the input (5 to 120 ps), and each clock-to-output arc a
table over the clock's slew and the load, exact at the driving cell's slews and
interpolated elsewhere. The view carries no clock uncertainty, so the chip applies its
own, and its derates reach the delay arcs only. The fast view is a hold view: time
setup with the slow view.

``make view-check`` compares each view with the timing of the database it was written
from, the top's with flat timing of both levels. The clock tree paths are held within
10 ps of the arrivals at every register at SS, TT and FF, with the derates. The view is
then timed as a chip times it, one instance in a wrapper with the hand-off SDC, and the
database with its sign-off constraints, derates included. At SS setup and FF hold, in
func and in shift mode, the view may give the port of each interface with the worst
flat slack at most 1 ps more slack than flat timing. The check fails on a file, pin or
figure that is missing or not understood, and ``make check-negative-view`` shows it
rejecting bad inputs, among them release 1.1's views. The table gives the largest
difference of the clock tree paths at any corner, and the most slack that the view
gives above flat timing and below it (view check, release 1.2 build,
build/view_check/LEVEL.CORNER.tree.rpt and LEVEL.slack.rpt).

.. list-table::
   :header-rows: 1

   * - Level
     - Pins compared
     - Clock tree paths (ps)
     - Most optimistic port (ps)
     - Most pessimistic port (ps)
   * - ``bev_bank``
     - ``nbr``, ``cfill``, ``rfill``, ``psum`` and scan, in and out
     - 0.0
     - 1.0, the output of every interface at SS setup
     - 3.0, ``scan_in[0]`` at FF hold
   * - ``bev_mapper``
     - ``req_``, ``rfill``, ``cfill``, ``csr_`` and scan in and out, ``nbr`` out
     - 0.0
     - none
     - 2.3
   * - ``bev_fuser``
     - ``req_``, ``reg_`` and scan in and out, ``rad_fill_`` and ``cam_fill_`` in,
       ``out_`` out
     - 2.8
     - 0.9, ``req_valid`` at FF hold in shift mode
     - 2.9, ``req_valid`` at SS setup

Every level passes. No pessimism exceeds 3.0 ps, so none needed a cause of its own in
the record.

Revision 2
==========

Revision 2 (ECO ``round_even``) rounds ties of the radar channels to even and reads
0x4245_5602 from ID (Hubli-BEV specification, section Radar sum, rounding and output,
and Hubli-BEV interface, section Revisions). It is made on revision 1's routed top,
build/bev_fuser/final.odb. The changed gates of the radar merge are put in, legalized
with the unchanged cells locked and routed on the changed nets only, and the top is
then finished, merged into its GDS and given its views as in revision 1
(flow/round_even.mk, outputs in build/bev_fuser_round_even). The partitions are not
rebuilt. The outline, the pins, the latency, the throughput, the scan chains and the
clock trees stay as this document describes them.

The chip team receives new files for the top and the partitions' files of revision 1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Revision 2
   * - bev_fuser.gds
     - new, the ECO's top merged with the partitions' GDS of revision 1
   * - bev_fuser.v
     - new, with the changed gates of the radar merge
   * - bev_fuser.slow.spef, bev_fuser.typical.spef, bev_fuser.fast.spef
     - new, extracted from the ECO's routing
   * - bev_fuser.slow.lib, bev_fuser.typical.lib, bev_fuser.fast.lib
     - new, written from revision 2's routed database
   * - bev_fuser.lef
     - written again from revision 2's routed database, with revision 1's pins and
       outline
   * - bev_fuser.MODE.CORNER.sdc
     - new, because each hand-off SDC holds the reference register's arrivals of the
       routed database that it was timed on
   * - MANIFEST.txt of the top
     - new
   * - bev_mapper and bev_bank GDS, LEF, Liberty and netlists
     - byte-identical to revision 1's

The figures of both revisions below are of the release 1.3 build (commit 6a26427,
runs/release-1.3.rst), whose revision 1 equals the release 1.2 build. The figures in
the other sections of this document are those of revision 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1
     - Revision 2
   * - top setup at SS and hold at FF (top sign-off)
     - +70.6 and +8.3 ps
     - +69.5 and +8.1 ps
   * - flat hold at FF (flat timing)
     - +7.8 ps
     - +7.9 ps (+7.7 ps in shift)
   * - power of the block, functional mode at TT (top sign-off, estimate)
     - 194.92 mW
     - 195.34 mW
   * - unjudged DRC markers of the top (top sign-off)
     - 71,406
     - 72,797 (windows drawn per run)
   * - the top's stage-figures lines
     - runs/release-1.2.stage-figures.txt, all 33 lines equal in release 1.3
     - eco_insert, eco_place, eco_route and final lines of ``make stage-figures-bev_fuser_round_even``

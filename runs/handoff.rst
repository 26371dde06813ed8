Hand-off views and their load test
==================================

``make handoff`` and ``make -j4 handoff-check`` ran in the clone of the clean build
(runs/clean-build.rst) after its ``make signoff``, on the databases that the sign-off
judged. Neither rebuilt a stage. The manifests name commit 78c3505, the clone's HEAD
when the views were collected. It differs from the build's commit 4760c45 only in the
checks' cell-model rule, so every stage input is the same.

The first ``make handoff`` wrote the partitions' folders and stopped at the top's
manifest while the top's sign-off was still running::

  hand-off of bev_fuser FAILED: build/signoff/bev_fuser/report.json: verdict missing, not PASS

It was run again once that sign-off had passed and wrote all three folders. Each
manifest names the sign-off report and checks that the files it judged are unchanged:

.. code-block:: text

  sign-off: build/signoff/bev_fuser/report.json, verdict PASS, run on these files, which are unchanged: ...
  SRAMs: 4 fakeram_256x128 in this level, 4 in each of the 4 bev_bank; the Liberty rests on the typical-only fakeram_256x128 model (TT Liberty only, 10% cell derate), an estimate at SS and FF
  SPEF: ASAP7 has one set of extraction rules, so one extraction serves the three corners (same sha256)

.. list-table::
   :header-rows: 1

   * - File
     - ``bev_mapper`` (bytes)
     - ``bev_bank`` (bytes)
     - ``bev_fuser`` (bytes)
   * - GDS
     - 41,949,302
     - 39,666,922
     - 119,174,864
   * - LEF
     - 160,044
     - 334,188
     - 235,886
   * - netlist
     - 3,361,884
     - 2,899,351
     - 1,622,691
   * - Liberty SS, TT, FF
     - 861,096, 859,787, 859,125
     - 1,788,381, 1,785,598, 1,783,953
     - 755,188, 754,022, 753,452
   * - SPEF, one extraction for each corner
     - 45,350,602
     - 42,703,375
     - 22,208,709
   * - SDC func, shift
     - 2,248, 1,545
     - 2,162, 1,632
     - 4,102, 3,597

The sha256 of every file is in build/handoff/LEVEL/MANIFEST.txt. The top's GDS, for
example, is d1c2b4347bc8d894... and its netlist 0c630382be75ae4c....

Load test
---------

``make handoff-check`` opened a fresh OpenROAD session for each level, corner and
mode (18 sessions) and read the kit's and the SRAM's LEF and Liberty of the corner,
the level's LEF and Liberty (and the partitions' for the top), the netlist, its SPEF
and the mode's SDC. Every session passed:

.. code-block:: text

  LOAD-PASS bev_bank slow func          LOAD-PASS bev_mapper slow func        LOAD-PASS bev_fuser slow func
  LOAD-PASS bev_bank slow shift         LOAD-PASS bev_mapper slow shift       LOAD-PASS bev_fuser slow shift
  LOAD-PASS bev_bank typical func       LOAD-PASS bev_mapper typical func     LOAD-PASS bev_fuser typical func
  LOAD-PASS bev_bank typical shift      LOAD-PASS bev_mapper typical shift    LOAD-PASS bev_fuser typical shift
  LOAD-PASS bev_bank fast func          LOAD-PASS bev_mapper fast func        LOAD-PASS bev_fuser fast func
  LOAD-PASS bev_bank fast shift         LOAD-PASS bev_mapper fast shift       LOAD-PASS bev_fuser fast shift

The top's session at SS in functional mode (build/handoff/bev_fuser/load_slow-func.log):

.. code-block:: text

  netlist: 11124 instances, 928 ports, as in the LEF and the Liberty
  Found 472 unannotated drivers.
  Found 0 partially unannotated drivers.
  parasitics: every driver that has a load is annotated
  constraints: 2 clocks, every object found
  port delays of cfg_clk count from u_reg_block.held_wdata[15]$_DFFE_PP_/CLK
  port delays of clk count from u_radar_merge.radar_data[32]$_SDFF_PN1_/CLK
  LOAD-PASS bev_fuser slow func

The partitions' sessions read 30,974 instances and 1,033 ports (mapper) and 26,089
instances and 2,168 ports (bank). The unannotated drivers drive no load and so have
no net in the SPEF: the clock tree's dummy loads, and at the top the outputs of bank
3 that the top leaves open (Hubli-BEV specification, section Floorplan). Every
driver with a load is annotated.

The load test rejects bad copies. ``make handoff-check-negative`` gives it four of
the mapper's views, each of which it failed:

.. code-block:: text

  LOAD-FAIL bev_mapper slow func: read_sdc build/handoff/negative/unmatched_port.sdc: 2 lines such as: [WARNING STA-0366] port 'no_such_port' not found.
  LOAD-FAIL bev_mapper slow func: read_spef: STA-1670
  LOAD-FAIL bev_mapper slow func: 1 drivers without parasitics, such as _41879_/Y
  LOAD-FAIL bev_mapper slow func: read_liberty bev_mapper: 1 lines such as: [WARNING ORD-2002] Liberty cell bev_mapper pin cfill_in_renamed[0] missing from LEF macro.

The copies are an SDC with a constraint on a port that does not exist
(tests/cases/handoff/unmatched_port.sdc appended), a SPEF cut before its first net, a
SPEF without its first net and a LEF with one pin renamed.

Not checked
-----------

The load test times nothing. The SDCs source /opt/signoff/sdc.tcl, the sign-off
installation's port-budget procedures, so a receiving flow needs that file at that
path. No SRAM has a layout, so the GDS holds none. The three SPEFs of a level are one
extraction.

Stand-alone SDCs
================

The hand-off SDCs above sourced /opt/signoff/sdc.tcl and took each port budget's
reference register from the propagated clock in the receiving session. They now read
no file. Each level hands off six SDCs, LEVEL.MODE.CORNER.sdc for the func and shift
modes at slow, typical and fast, written by flow/handoff_sdc.tcl from the final
database, the corner's SPEF and the mode's constraints in constraints/.

The writer opens the database at the corner and reads the SPEF before the
constraints, as the sign-off does, so that the register nearest the mean arrival is
the one that the sign-off picks. It then runs the constraints command by command.
Plain SDC commands are copied and the source line is dropped. A port delay that
counts from ``at_mean_arrival`` is written against the ideal clock edge with the
clocks propagated. The reference register's late arrival is added to a ``-max``
input delay and subtracted from a ``-max`` output delay, and its early arrival serves
``-min`` in the same way, which is how OpenSTA counts a delay with a reference pin.
The writer refuses, and writes nothing, on any other construct: a variable, a
procedure, a command substitution other than an object query, a reference pin or a
source of another file. The top's SS file in func mode, from commit de47ec2:

.. code-block:: text

  # bev_fuser func mode at the slow corner, written by flow/handoff_sdc.tcl at commit de47ec27670898a48ce321b4f0835b1d283e1466 from constraints/bev_fuser.func.sdc and build/bev_fuser/final.odb with build/bev_fuser/views/bev_fuser.slow.spef
  set_propagated_clock [get_clocks {clk cfg_clk}]
  # clk port budgets count from u_radar_merge.g_channel[5].held[16]$_SDFF_PN0_/CLK, 423.786 ps late (-max) and 365.863 ps early (-min) at slow
  set_input_delay -clock clk -max 847.786 [get_ports {req_valid req_coord* req_offset* req_tag*}]
  set_output_delay -clock clk -max -46.786 [get_ports req_ready]

One file for each mode and corner was chosen because the reference edges move with
the corner (the top's ``clk`` register is 423.8 ps late at SS, 322.4 ps at TT and
265.7 ps at FF) and SDC has no corner. A port delay against the ideal edge of a
propagated clock is plain SDC, so each file serves an analysis view or scenario of
its own as it is. Clock latencies would not give the same edges without
touching other constraints. A latency on ``clk`` moves every register as well, and a
virtual clock with a latency changes the clock that the exceptions and uncertainties
name. The numbers hold for this routed tree only, and ``make handoff`` writes them
again whenever the database, the SPEF or the constraints change.

The load test now runs in a mount namespace (``unshare --mount``) in which an empty,
read-only folder lies over /opt/signoff. The session fails if it sees anything there,
if the SDC has a source line, or if a source runs while the SDC is read.

Timing of the hand-off views
----------------------------

``make handoff-check-timing`` takes the worst port slacks of each load test session at
SS, which times the hand-off netlist, SPEF and SDC with the kit's Liberty, the SRAM's
and, for the top, the partitions' views. It holds them against the final database
timed with the constraints in constraints/ (``::clock_tree_built`` set, SPEF read
first) and fails on a difference above 1 ps. The run below used copies of the
databases of the build of commit 9fc8632 and the SDCs of commit de47ec2. Figures in
ps. The bank's and the top's rest on the typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1

   * - Level, mode (SS)
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Largest difference
   * - ``bev_mapper`` func
     - 58.706
     - 36.503
     - 227.854
     - 56.841
     - 0.000
   * - ``bev_mapper`` shift
     - 7692.004
     - 38.371
     - 7712.565
     - 54.973
     - 0.001
   * - ``bev_bank`` func
     - 11.677
     - 36.578
     - 11.937
     - 59.430
     - 0.001
   * - ``bev_bank`` shift
     - 7126.922
     - 36.578
     - 7617.177
     - 59.430
     - 0.001
   * - ``bev_fuser`` func
     - 112.376
     - 31.662
     - 141.163
     - 90.188
     - 0.000
   * - ``bev_fuser`` shift
     - 825.883
     - 31.662
     - 7171.713
     - 90.188
     - 0.000

The figures are the database's. The hand-off views gave the same to within the SDCs'
three decimals. The same comparison at TT and FF (``HANDOFF_TIMING_CORNERS="slow
typical fast"``) agreed within 0.001 ps in all 72 figures. Separate sessions on the
databases at SS in func mode compared the setup and hold slack at every port of the
three levels, the constraints in constraints/ against the hand-off SDC. No port with a
timed path differed by more than 0.001 ps. Five of the mapper's inputs have no timed
path (``csr_wdata[28]`` to ``[31]``, which no register reads, and ``scan_en``, held by
case analysis). OpenSTA gives them a finite pin slack under an input delay with a
reference pin and none under the hand-off SDC.

The databases, views and sign-off records came from a build of commit 9fc8632,
copied into the build folder. ``signoff run`` on these copies gave SIGNOFF PASS at
every level (28 checks passed for ``bev_mapper``, 29 for ``bev_bank``, 30 for
``bev_fuser``). The bank's worst setup slack in its sign-off report, 11.677 ps, is
the database's input setup figure above. ``make -j4 handoff NUM_THREADS=1`` at commit
de47ec2 then wrote the 18 SDCs and all three folders and manifests in 1.5 minutes,
each manifest with its sign-off record PASS and unchanged. ``make -j4 handoff-check
handoff-check-timing NUM_THREADS=1`` passed all 18 load tests and the comparison in
1.5 minutes, and ``make handoff-check-negative`` passed in 1.4 minutes.

.. list-table::
   :header-rows: 1

   * - Hand-off SDCs
     - Before (commit 9fc8632)
     - After (commit de47ec2)
   * - Files a level
     - 2, one a mode
     - 6, one a mode and corner
   * - Files read
     - /opt/signoff/sdc.tcl
     - none
   * - Load test without /opt/signoff
     - rejected, as signed_off.sdc below
     - 18 of 18 sessions passed
   * - Worst port slacks against the database at SS
     - not compared
     - within 0.001 ps

Bad inputs
----------

``make handoff-check-negative`` now also gives the load test a hand-off SDC with a
source run through ``eval`` (tests/cases/handoff/source_eval.sdc appended), the
signed-off constraints themselves and a session that sees /opt/signoff. It gives the
writer tests/cases/handoff/untranslated.sdc and the timing comparison the mapper's
SS func SDC with the output delay of its worst port 3 ps larger. Each was rejected:

.. code-block:: text

  LOAD-FAIL bev_mapper slow func: read_sdc build/handoff/negative/source_eval.sdc: Error: source_eval.sdc, 50 the SDC sources /dev/null
  LOAD-FAIL bev_mapper slow func: build/handoff/negative/signed_off.sdc sources a file: source /opt/signoff/sdc.tcl
  LOAD-FAIL bev_mapper slow func: the sign-off installation /opt/signoff is visible to the session
  [ERROR FLW-0120] tests/cases/handoff/untranslated.sdc line 6 is not translated: no rule for set clk_mean [mean_clock_arrival clk]
  bev_mapper.func.slow  output setup   227.854   224.854      -3.000  scan_out[1]
  FAIL: 1 differences beyond 1.0 ps or unreadable results

The four earlier bad copies were rejected as before.

Not checked
-----------

Only OpenROAD read the hand-off SDCs. The comparison covers the paths from and to
ports. The paths between registers are timed by constraints that the writer copies
unchanged, and were not compared. ``unshare`` needs root, which the project's machines
and CI have.

Flat timing's edges in the top's hand-off
=========================================

The port budgets count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks in the session that reads the constraints. The top's flow,
sign-off and hand-off sessions hold the partitions as Liberty macros, so the top's
hand-off SDCs counted from the mean of the top's own registers. Flat timing holds both
levels as netlists and counts from the mean of all registers. A chip that times the
top's views with its hand-off SDC should count from the edge that flat timing counts
from, because flat timing is the block's timing with every register in place.

flow/flat_timing.tcl now writes a section, reference edges, with the register that
``at_mean_arrival`` picks in the flat session for each clock, its late and early arrival
and their midpoint, and the mean. The flat runs gained a typical corner, so there is an
edge for every hand-off corner. For the top, flow/handoff_sdc.tcl reads the flat report
of the same mode and corner (``FLAT_REPORT``, named by flow/handoff.mk) and writes its
arrivals into the port delays as numbers, the late one into ``-max`` and the early one
into ``-min``. A comment gives the flat register, the report and its commit, and the
register and arrivals of the top's own session. The writer refuses a report of another
corner or mode, an incomplete one, and one without an edge for each clock. The
partitions' SDCs keep their own edges, since a partition's own session already holds
all its registers. flow/handoff.mk makes each of the top's SDCs depend on the flat
report of its mode and corner, named through its absolute path as the finished files
are, so that a missing report stops the hand-off and no flow stage runs for it.

Edges
-----

Functional mode, arrivals in ps from the clock pin with its driving cell, midway between
early and late (flat timing of the release 1.1 build with the flow of commit 16a9e24,
build/flat_test/CORNER_func.rpt, and the top's own session as the hand-off SDC's
comment gives it). The ``cfg_clk`` registers all lie in the top, so both sessions pick
the same one.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Top's own register
     - Late / early / midway
     - Flat timing's register
     - Late / early / midway
   * - ``clk``, SS
     - ``u_radar_merge.g_channel[15].held[14]$_SDFF_PN0_``
     - 445.882 / 386.292 / 416.087
     - ``u_bank1/u_lane_group0.psum_out[253]$_DFF_P_``
     - 445.802 / 385.681 / 415.742
   * - ``clk``, TT
     - ``u_camera_gather.data_select[0]$_DFF_P_``
     - 342.309 / 297.305 / 319.807
     - ``u_bank1/u_lane_group1.psum_out[75]$_DFF_P_``
     - 336.104 / 291.631 / 313.868
   * - ``clk``, FF
     - ``u_radar_merge.g_channel[4].held[12]$_SDFF_PN0_``
     - 283.136 / 246.463 / 264.800
     - ``u_bank0/u_lane_group1.feature_data[28]$_DFF_P_``
     - 274.137 / 238.250 / 256.193
   * - ``cfg_clk``, SS
     - ``u_reg_block.u_acknowledge_sync.stage1$_DFF_P_``
     - 92.204 / 77.392 / 84.798
     - the same
     - the same
   * - ``cfg_clk``, TT
     - ``u_reg_block.u_acknowledge_sync.stage1$_DFF_P_``
     - 67.402 / 57.043 / 62.223
     - the same
     - the same
   * - ``cfg_clk``, FF
     - ``u_reg_block.reg_rdata[12]$_DFFE_PP_``
     - 54.245 / 46.393 / 50.319
     - the same
     - the same

The top's own ``clk`` edge lies later than flat timing's by 0.1 ps (late) and 0.6 ps
(early) at SS, 6.2 and 5.7 ps at TT, and 9.0 and 8.2 ps at FF. This is the 8.6 ps by
which the top's registers lie after the mean of both levels at FF (runs/clock-skew.rst,
section Top branches balanced on extraction). The 11.8 ps of the trial build in that
section was not seen in the release build. The top's FF func SDC now reads, for
``clk``:

.. code-block:: text

  # clk port budgets count from u_bank0/u_lane_group1.feature_data[28]$_DFF_P_/CLK, 274.137 ps late (-max) and 238.250 ps early (-min) at fast,
  # the register nearest the mean of both levels in flat timing (build/flat_test/fast_func.rpt, commit 16a9e24a2aaaa541c463d275662d9c99930db7ab)
  # the top's own session, with the partitions as macros, takes u_radar_merge.g_channel[4].held[12]$_SDFF_PN0_/CLK, 283.136 ps late and 246.463 ps early
  set_input_delay -clock clk -max 698.137 [get_ports {req_valid req_coord* req_offset* req_tag*}]
  set_input_delay -clock clk -min 238.250 [get_ports {req_valid req_coord* req_offset* req_tag*}]

Release 1.1's FF SDC had 707.136 ps and 246.463 ps for the same ports. Timed with
the block's views, the ``clk`` inputs gain 9.0 ps of setup and lose 8.2 ps of hold at
FF, and the ``clk`` outputs the reverse. On the west inputs the views now read +16.2 ps
(``cam_fill_data[102]``), +16.6 ps (``rad_fill_data[232]``) and +16.5 ps
(``req_tag[7]``) of hold at FF, against +24.5, +24.8 and +24.7 ps with the release's
SDC and +8.3, +7.9 and +10.5 ps in flat timing. These come from two load-test sessions
of the top at FF, one with each SDC, that also reported the worst path from each group
of ports.

Runs
----

On the release 1.1 build (commit 4b7846c), with the flow of commit 16a9e24:
``make -j3 flat`` with ``FLAT_DIR=build/flat_test`` and ``FLAT_FROM=$PWD/build``, then
``make -j6 handoff``, ``make -j6 handoff-check handoff-check-timing
HANDOFF_TIMING_CORNERS="slow typical fast"`` and ``make handoff-check-negative``, each
with ``HANDOFF_DIR=build/handoff_test``, ``FLAT_DIR=build/flat_test``,
``SIGNOFF_DIR`` at the release build's sign-off records and ``NUM_THREADS=1``.
build/handoff was not touched. The hand-off wrote all three folders with their
manifests, the sign-off records PASS and unchanged. The partitions' twelve SDCs are
those of the release hand-off except for the commit in their first line. All 18 load
tests passed.

``make handoff-check-timing`` now compares SS and FF by default. At SS the top's own
``clk`` edge lies within 1 ps of flat timing's, so the SS comparison alone could not
tell the two apart. Its database session for the top reads the constraints as signed
off, so ``at_mean_arrival`` picks the top's own register there, and then moves each
port's worst slack by the distance between that register's arrival and flat timing's
for the clock of the port's path: an input's setup slack by the late distance taken
away, its hold slack by the early distance added, and the reverse at the outputs. Both
sides then count from flat timing's edge. All 72 figures of the three levels at SS, TT
and FF agreed within 0.001 ps. The top's in functional mode (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Largest difference
   * - SS
     - 100.228
     - 36.161
     - 115.373
     - 88.092
     - 0.000
   * - TT
     - 200.979
     - 16.867
     - 222.673
     - 63.289
     - 0.000
   * - FF
     - 256.941
     - 8.347
     - 286.379
     - 44.520
     - 0.000

The worst input hold is ``scan_in[2]`` on ``cfg_clk`` at every corner, and at FF the
worst output hold moved from ``out_data[51]`` to ``reg_rdata[11]``. These rest on the
typical-only SRAM model and are estimates.

``make handoff-check-negative`` passed. Beside the earlier cases it now gives the
writer a flat report of another corner and one without reference edges, and the
timing comparison the top's database at FF counted from its own edge. Each was
rejected:

.. code-block:: text

  caught: [ERROR FLW-0126] tests/cases/handoff/flat_fast.rpt is not flat timing of the slow corner in func mode
  caught: [ERROR FLW-0128] tests/cases/handoff/flat_no_edges.rpt has no reference edges
  bev_fuser.func.fast  input setup    247.942   256.941      +8.999  cam_fill_cell[8]
  bev_fuser.func.fast  output setup   295.378   286.379      -8.998  req_ready
  bev_fuser.func.fast  output hold     39.583    44.520      +4.938  out_data[51]
  FAIL: 3 differences beyond 1.0 ps or unreadable results

.. list-table::
   :header-rows: 1

   * - Top's hand-off SDCs
     - Release 1.1
     - Flow of 16a9e24
   * - ``clk`` reference register, FF
     - ``u_radar_merge.g_channel[4].held[12]``, 264.8 ps
     - ``u_bank0/u_lane_group1.feature_data[28]``, 256.2 ps
   * - ``clk`` input delays at FF, ``req_`` max / min
     - 707.136 / 246.463 ps
     - 698.137 / 238.250 ps
   * - views' hold on the west inputs at FF, against flat timing
     - up to 16.9 ps more
     - up to 8.7 ps more
   * - timing comparison
     - SS, the database's own edge
     - SS and FF, both from flat timing's edge

The views' own SDC
------------------

build/bev_fuser/views/bev_fuser.sdc, which flow/views.tcl writes with ``write_sdc`` at
SS, names ``u_camera_gather.data_tag[0]$_DFF_P_/CLK`` and
``u_reg_block.reg_ack$_SDFF_PN0_/CLK`` as reference pins, where the sign-off and the
hand-off take ``u_radar_merge.g_channel[15].held[14]$_SDFF_PN0_/CLK`` and
``u_reg_block.u_acknowledge_sync.stage1$_DFF_P_/CLK``. flow/views.tcl reads the
constraints, a copy without ``set_driving_cell``, before the SPEF. Separate OpenROAD
sessions on the release 1.1 top database read the functional constraints in both
orders, with and without the driving cells, and printed the registers that
``at_mean_arrival`` picked. flow/views.tcl was not changed. Arrivals are in ps, taken
after the SPEF was read, midway between early and late.

.. list-table::
   :header-rows: 1

   * - Corner, order, constraints
     - ``clk`` register
     - Midway, mean
     - ``cfg_clk`` register
     - Midway, mean
   * - SS, constraints first, view copy (as flow/views.tcl)
     - ``u_camera_gather.data_tag[0]``
     - 403.0, 406.5
     - ``u_reg_block.reg_ack``
     - 61.6, 61.6
   * - SS, constraints first, with driving cells
     - ``u_camera_gather.data_tag[0]``
     - 412.7, 416.1
     - ``u_reg_block.reg_ack``
     - 84.7, 84.8
   * - SS, SPEF first, view copy
     - ``u_radar_merge.g_channel[15].held[14]``
     - 406.5, 406.5
     - ``u_reg_block.u_acknowledge_sync.stage1``
     - 61.6, 61.6
   * - SS, SPEF first, with driving cells (as the sign-off)
     - ``u_radar_merge.g_channel[15].held[14]``
     - 416.1, 416.1
     - ``u_reg_block.u_acknowledge_sync.stage1``
     - 84.8, 84.8
   * - FF, constraints first, view copy
     - ``u_camera_gather.data_tag[5]``
     - 259.2, 260.4
     - ``u_reg_block.held_wdata[13]``
     - 41.5, 42.0
   * - FF, SPEF first, view copy
     - ``u_radar_merge.g_channel[4].held[12]``
     - 260.4, 260.4
     - ``u_reg_block.reg_rdata[12]``
     - 42.0, 42.0

The order decides the register. Read before the SPEF, the constraints see a tree
without wire parasitics, and ``at_mean_arrival`` picks a register that lies 3.4 ps off
the mean once the SPEF is in. The dropped driving cell moves every ``clk`` arrival by
about 10 ps at SS (23 ps for ``cfg_clk``) but not the choice. Moving ``read_spef``
ahead of ``read_constraints`` in flow/views.tcl alone therefore makes the views' SDC
name the sign-off's registers at SS, and would do so at FF. It still differs from the
hand-off SDCs in three ways. It keeps the reference pins, so it serves only a session
with the top's netlist and gives no number to a flow that times the Liberty view. It is
written once, at SS, while the register nearest the mean differs at TT and FF. And it
counts from the top's own registers, where the top's hand-off SDCs now count from flat
timing's.

The sessions that traced the views' SDC ran outside the flow, one OpenROAD session
for each row, on the release build's database and SPEF.

Not checked
-----------

The comparison covers the worst port of each check, not every port. The shift that the
top's database session applies assumes that a port delay with a reference pin counts
the pin's arrival in full, which the release's comparison showed within 0.001 ps for
the partitions and the top. The flat session is OpenSTA without a database, where
``at_mean_arrival`` finds no macros to leave out, so the SRAMs' clock pins may count
among its registers, while the top's own session leaves them out. Whether they do was
not checked. No receiving
flow other than OpenROAD read the new SDCs. flow/views.tcl was not changed, so
views/bev_fuser.sdc still names the registers picked without parasitics.

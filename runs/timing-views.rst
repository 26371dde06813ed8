Clock tree paths of the timing views
====================================

The top's Liberty views of the clean build gave ``clk`` a clock tree path of 201.3 to
214.8 ps at SS (rising edge) and a falling-edge maximum of 476.8 ps, while flat timing
clocked the block's registers 380.0 to 439.1 ps after the pin. The cause was traced on
a small case and on the top's views session. The views are now written with the clock
tree paths of the registers, and ``make view-check`` compares each view with the
timing of the database that it stands for.

The figures below come from a fresh build of commit 9fc8632 in its own build folder,
called the 9fc8632 build here. Its partitions match the clean build's views (the
bank's boundary mean 187.32 ps and view maximum 224.1 ps at SS, the Liberty files of
the sizes in runs/handoff.rst). Its top does not. Flat timing of this build puts the
mean register arrival at 387.0 ps at SS against 408.0 ps in the clean build. The
views were rewritten and checked with commit 7b52610 on copies of its final
databases, through ``make views-LEVEL`` with the final databases held by ``make -o``
and ``make view-check``.

Cause
-----

OpenROAD's source is not installed, so the rule was read from the tool's behaviour.
``write_timing_model`` writes no derate and no clock uncertainty into any figure of
the view. For the clock tree path of a clock pin it
picks, for each edge, the earliest and the latest sink of the clock, as
``report_clock_latency -include_internal_latency`` does. A register clock pin counts
with its arrival, and the clock pin of a Liberty macro counts with its arrival plus
the macro's own clock tree path. It then writes the
arrival at the chosen pin and leaves the macro's clock tree path out. At the top the
partitions are such macros, so whenever a partition pin is the earliest or the latest
sink, the figure falls short by the partition's whole internal tree.

The small case tests/cases/tree_model has a register behind four buffers, one behind
two and a block behind one, whose Liberty gives a clock tree path of 100 ps (min) and
120 ps (max). ``sta -no_init -no_splash -exit tests/cases/tree_model/run.tcl`` prints::

     45.2         network latency r2/CLK
           23.5 network latency u_block/clk
    0.0   120.0 internal clock latency
  ---------------
     45.2   143.5 latency
  write_timing_model min_clock_tree_path rise 45.2 fall 54.0
  write_timing_model max_clock_tree_path rise 23.5 fall 27.5

The latest sink is the block (23.5 + 120 ps), and the model gives its pin arrival of
23.5 ps as the maximum, below the minimum. The same script writes the model again with
derates of 0.95 and 1.05 and 28 ps of setup uncertainty, and every figure stays as it
was. In the top's views session at SS, with the
derates taken off as ``write_timing_model`` does, the same report reads::

    188.9         network latency u_bank0/clk
            219.1 network latency u_bank2/clk
    167.3   234.8 internal clock latency
  ---------------
    356.2   453.9 latency

for the falling edge, and the view of the 9fc8632 build gave 188.9 and 219.1 ps, the
two partition pins' arrivals. For the rising edge the latest sink is a top register
(``u_camera_gather.cfill[134]``, 415.4 ps), and the view gave that figure right. The
top's own registers therefore set the figure where they are the earliest or latest
sink, and the partition pins set it, short by their internal tree, elsewhere. In the
clean build both rising-edge figures matched the partitions' pin arrivals. Its
falling-edge maximum of 476.8 ps fits a top register that was clocked later on that edge than any
partition pin plus the partition's falling-edge path, so that figure was the true
latency of the falling edge at that register. The clean build's views were not rerun
to confirm this.

The bank's own view gave too early a minimum for another reason. Its earliest sink is
an SRAM clock pin, ``u_sram1.u_ram/clk`` at 97.8 ps at SS, 62 ps ahead of its earliest
register. The SRAMs are tapped early on purpose, and a chip tree that balances the
block's pin takes the registers, which talk to the ports. The mapper's view was right.

Change
------

flow/views.tcl now ends each views session by measuring, without derates, the
earliest and latest arrival of each clock edge at every register from the clock pin,
clock gates and SRAMs left out, and writes it to views/LEVEL.CORNER.tree. At the top a
partition pin counts as its arrival plus the figures of the partition's own .tree
file, which the top reads from BLOCKS_DIR beside the partition's other views.
flow/tree_paths.py then writes these figures into the positive-unate
``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin of the view and
puts a comment at the head of the Liberty that names itself, the .tree file and
``write_timing_model``'s figures. It fails on a Liberty that it rewrote before, on an
inverted clock's tree path and on a pin or figure that the two files do not share.
The Makefile runs it after each corner's session, and the top's views stamp now holds
the partitions' views.

``make view-check`` times each level's netlist and SPEF in OpenSTA at SS, TT and FF,
the top flat with both partitions, with the clocks, scan mode and load of its
constraints and without derates or uncertainty, as the views are written. For the
clock tree it measures every register. At one input and one output of every interface
it takes the setup as the capture period less the slack with the input switching at
the clock edge, and the clock-to-output delay as the arrival at the output. It reads
the same figures from the Liberty, the output arcs at 4 fF plus the pin's own
capacitance, and fails when a pin, an arc or a value is missing or not understood, or
when a figure lies more than 10 ps from the timing.

Results
-------

Rising-edge clock tree paths of ``clk``, min/max in ps, and the falling edge of the
top. "Timed" is the database of the level, for the top flat timing.

.. list-table::
   :header-rows: 1

   * - Level, corner, edge
     - write_timing_model
     - Rewritten view
     - Timed
   * - ``bev_fuser`` SS, rise
     - 173.1 / 415.4
     - 333.3 / 415.4
     - 334.6 / 415.5
   * - ``bev_fuser`` SS, fall
     - 188.9 / 219.1
     - 356.2 / 453.9
     - 358.4 / 455.6
   * - ``bev_fuser`` TT, rise
     - 131.9 / 142.5
     - 255.5 / 323.6
     - 255.4 / 323.5
   * - ``bev_fuser`` FF, rise
     - 103.6 / 116.2
     - 206.7 / 273.7
     - 206.5 / 273.2
   * - ``bev_bank`` SS, rise
     - 97.8 / 224.1
     - 160.1 / 224.1
     - 160.1 / 224.1
   * - ``bev_bank`` TT, rise
     - 79.1 / 181.1
     - 123.6 / 181.1
     - 123.6 / 181.1
   * - ``bev_bank`` FF, rise
     - 68.8 / 157.5
     - 103.2 / 157.5
     - 103.2 / 157.5
   * - ``bev_mapper`` SS, TT, FF, rise
     - 173.8 / 211.4, 133.1 / 161.3, 108.4 / 133.9
     - the same
     - the same

``cfg_clk`` reaches only the top's registers, and its figures were right and stay as
they were (69.3 / 77.6 ps at SS). The setup and clock-to-output arcs of the views
against the same timing, at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - View (ps)
     - Timed (ps)
   * - ``bev_bank``
     - setup ``nbr_in[53]``, ``cfill_in[97]``, ``rfill_in[204]``, ``psum_in[54]``
     - 40.9, -4.0, 48.7, 399.2
     - the same
   * - ``bev_bank``
     - clock to output ``nbr_out[35]``, ``cfill_out[1]``, ``rfill_out[134]``,
       ``psum_out[268]``
     - 511.5, 368.8, 531.7, 359.2
     - 511.8, 369.1, 531.9, 359.4
   * - ``bev_mapper``
     - setup ``req_valid``, ``rfill_in[15]``, ``cfill_in[132]``, ``csr_valid``
     - 5.6, 37.0, 18.9, -12.2
     - the same
   * - ``bev_mapper``
     - clock to output ``req_ready``, ``rfill_out[172]``, ``cfill_out[124]``,
       ``nbr_out[93]``, ``csr_rdata[13]``
     - 345.0, 440.6, 403.6, 347.8, 349.3
     - 347.0, 440.9, 403.8, 348.0, 349.6
   * - ``bev_fuser``
     - setup ``req_valid``, ``rad_fill_data[15]``, ``cam_fill_data[127]``,
       ``reg_addr[4]``
     - -128.0, -130.3, -163.2, 32.7
     - -118.8, -122.9, -158.8, 32.7
   * - ``bev_fuser``
     - clock to output ``req_ready``, ``out_data[269]``, ``reg_rdata[11]``
     - 762.8, 659.7, 221.6
     - 771.6, 659.9, 221.8

At TT and FF the partitions' arcs lie within 1.9 ps of their databases and the top's
within 9.0 ps of flat timing. All 120 figures of the nine reports lie within 10 ps.
From build/view_check/bev_fuser.slow.rpt::

  clock tree min, rise       clk                   333.3    334.6    -1.3     173.1  ok      u_bank0/u_lane_group1.feature_data[49]$_DFF_P_/CLK
  clock tree max, fall       clk                   453.9    455.6    -1.8     219.1  ok      u_bank2/nbr[3]$_DFF_P_/CLK
  req setup                  req_valid            -128.0   -118.8    -9.2            ok      u_mapper/u_csr.quiet[1]$_SDFFE_PP0N_/D
  view check: 15 figures within tolerance

The views of the 9fc8632 build as ``write_timing_model`` wrote them fail the same
check. The top's fail at every corner (3 figures at SS, 4 at TT and at FF), and the
bank's at its two minimums at every corner:

.. code-block:: text

  clock tree min, rise       clk                   173.1    334.6  -161.4         -  OFF     u_bank0/u_lane_group1.feature_data[49]$_DFF_P_/CLK
  clock tree max, fall       clk                   219.1    455.6  -236.6         -  OFF     u_bank2/nbr[3]$_DFF_P_/CLK
  VIEW-ERROR 3 figures of the view off the timing by more than the tolerance (10 ps clock tree, 10 ps arcs)

``make check-negative-view`` gives the check and flow/tree_paths.py the bad inputs of
tests/cases/view_check (a view with ``write_timing_model``'s figures, a missing output
pin, a garbled value, incomplete figures, missing files, a view rewritten twice, a
figure missing, an inverted clock's tree path and a view without one), and each is
rejected with its message.

Failed and not checked
----------------------

The first run of the check read ``req_ready`` of the mapper 13.6 ps off. The pin
carries 4.48 fF of its own, which an STA adds to the load before it looks the arc up,
and the check now does the same.

The top's views give the west inputs up to 9.2 ps more setup than flat timing
(``req_valid`` at SS) and ``req_ready`` 8.8 ps less delay. Both come from the mapper's
view inside the top's database, whose arcs are written at an ideal input slope, and
they lie just within the check's tolerance. The clock tree paths leave out the
``BUFx4_ASAP7_75t_R`` that the sign-off constraints put on the ``clk`` pin, as every
figure of the view does. Flat timing with it puts the earliest register at 351.6 ps
at SS and the latest at 416.9 ps, midway between early and late (build/flat of the
9fc8632 build), against 334.6 and 415.5 ps here. The difference at the earliest
register was not traced.

Not run: ``make signoff`` and ``make handoff-check`` on the rewritten views, the
clean build's views, and a rebuild of the top on the partitions' rewritten views. The
rewritten Liberty files were read back by OpenSTA and OpenROAD without a message. The
check compares one input and one output of each interface, setup and the latest
clock-to-output delay only, and no hold arc. The bank's and the top's views rest on
the SRAMs' typical-only model, so their arcs at SS and FF are estimates.

One-sided slack check
=====================

The two-sided check above held each view's setup and clock-to-output arcs within
10 ps of its database, without derates and without a hold arc. Release 1.1 passed it,
while the integration notes give the top's west inputs up to 16.9 ps more hold slack
at FF through the views than in flat timing (Hubli-BEV integration notes, Port
timing). A chip is hurt only where a view gives more slack than the block has, so
``make view-check`` now compares slacks one way, as a chip would time the block, and
keeps the clock tree path comparison as it was.

Method
------

Each level is timed twice in OpenSTA, setup at SS and hold at FF, in func and in shift
mode, by flow/view_check.tcl.

.. list-table::
   :header-rows: 1

   * - Timing
     - Netlist and parasitics
     - Constraints
   * - view
     - a wrapper ``view_wrapper`` written from the view's own pins, with one instance
       ``u_view`` of build/LEVEL/views/LEVEL.CORNER.lib and a port of the same name on
       each pin, the top's own view alone
     - the hand-off SDC build/handoff/LEVEL/LEVEL.MODE.CORNER.sdc
   * - flat
     - build/LEVEL/final.v and final.spef, the top with both partitions' netlists and
       SPEFs under their instances, as flow/flat_timing.tcl reads them
     - constraints/LEVEL.MODE.sdc as signed off, derates included, clocks propagated

Any error or warning while the libraries, netlists, parasitics or constraints are
read stops the session. The slack of a port is that of its worst constrained path,
from an input or to an output. A port that no constrained path reaches has none, as
``psum_in[576]`` of the bank, which drives nothing.

The ports compared are the chains' data pins and the buses below, one input and one
output of each interface where it has both. For each interface, direction, corner and
mode, the check takes the port with the worst flat slack and reads the view's slack
at the same port.

.. list-table::
   :header-rows: 1

   * - Level
     - Interfaces
   * - ``bev_fuser``
     - ``req_`` in and ``req_ready`` out, ``rad_fill_`` and ``cam_fill_`` in,
       ``out_`` out, ``reg_`` in and out, ``scan_in`` and ``scan_out``
   * - ``bev_mapper``
     - ``req``, ``rfill``, ``cfill`` and ``csr`` in and out, ``nbr`` out,
       ``scan_in`` and ``scan_out``
   * - ``bev_bank``
     - ``nbr``, ``cfill``, ``rfill`` and ``psum`` in and out, ``scan_in`` and
       ``scan_out``

flow/view_check.py prints one row for each level, check, mode, interface and pin with
the view's slack, the flat slack, the pessimism (flat less view), the verdict and the
far end of the worst flat path, which is the endpoint for an input and the startpoint
for an output. It fails with VIEW-ERROR where the view gives more than 1 ps more slack
than flat timing, and where an interface has no constrained flat path in its own mode
(func for the buses, shift for the chains). A missing file, a line it does not
understand, a pin that one table lacks, a session error or a session past its 20
minutes stop the check without a report. The slack tables are
build/view_check/LEVEL.MODE.CORNER.view.slacks and .flat.slacks, the reports
build/view_check/LEVEL.slack.rpt and LEVEL.CORNER.tree.rpt.

Results
-------

``make -j3 view-check`` ran on the release 1.1 build (4b7846c), sessions of two
threads, in 5 min 15 s, and in 6 min 1 s when run again from an empty
build/view_check with the committed scripts, with the same figures. The nine clock tree reports gave the same figures as before,
all within 10 ps. The slack comparison failed at every level.

.. list-table::
   :header-rows: 1

   * - Release 1.1 build (4b7846c)
     - Two-sided check, before
     - One-sided check, after
   * - figures compared
     - 120 setup and clock-to-output arcs and clock tree paths at SS, TT and FF
     - 120 port slacks at SS setup and FF hold in both modes, and the same clock tree
       paths
   * - verdict
     - pass, all within 10 ps
     - VIEW-ERROR, 118 of 120 ports optimistic by more than 1 ps
   * - top's west inputs, hold at FF
     - not compared
     - view 22.2 to 24.8 ps above flat timing

The largest optimism, view less flat slack in ps, of either mode:

.. list-table::
   :header-rows: 1

   * - Level
     - SS setup, inputs
     - SS setup, outputs
     - FF hold, inputs
     - FF hold, outputs
   * - ``bev_fuser``
     - 40.6, ``rad_fill_data[83]``
     - 8.2, ``reg_ack``
     - 24.8, ``rad_fill_data[232]``
     - 80.3, ``req_ready``
   * - ``bev_bank``
     - 37.3, ``psum_in[54]``
     - 8.4, ``nbr_out[31]``
     - 8.3, ``psum_in[376]``
     - 11.6, ``scan_out[0]``
   * - ``bev_mapper``
     - 22.3, ``rfill_in[83]``
     - 10.5, ``req_ready``
     - 8.1, ``csr_wdata[3]``
     - 8.3, ``scan_out[0]``

From build/view_check/bev_fuser.slack.rpt::

  level      check     mode  interface     pin                      view     flat  pessimism  verdict          worst flat path, end of an input, start of an output
  bev_fuser  FF hold   func  req       in  req_tag[7]               32.7     10.5      -22.2  OPTIMISTIC       u_mapper/tag[1][7]$_DFF_P_/D
  bev_fuser  FF hold   func  req       out req_ready               214.8    134.8      -80.0  OPTIMISTIC       u_mapper/u_csr.req_ready$_SDFF_PP0_/QN
  bev_fuser  FF hold   func  rad_fill  in  rad_fill_data[232]       32.7      7.9      -24.8  OPTIMISTIC       u_mapper/rfill_payload[232]$_DFF_P_/D
  bev_fuser  FF hold   func  cam_fill  in  cam_fill_data[102]       32.4      8.3      -24.1  OPTIMISTIC       u_mapper/cfill_payload[102]$_DFF_P_/D
  bev_fuser  FF hold   func  out       out out_data[51]             48.4     47.8       -0.6  ok               u_radar_merge.out_data[51]$_DFF_P_/QN
  VIEW-ERROR 34 ports with more slack in the view than in flat timing, by more than 1 ps

The west inputs lose more here than the 16.9 ps of the integration notes. That figure
comes from the top sign-off, which times the top's own cells with derates and only the
mapper through its view. The top's view carries no derate on any path inside the
block. The partitions' views err on every port by 6 to 12 ps at FF and by up to
37.3 ps of setup at SS on their deepest input paths, as their check arcs carry no
derate either.

The partitions' outputs are 6.8 to 11.6 ps optimistic. The mapper's hand-off SDCs
read on its netlist gave the same port slacks as its sign-off constraints, within
0.001 ps at SS and FF in func mode, so the difference lies in the view's arcs and not
in the hand-off SDC. Its causes are traced in Views from the level's own timing,
below. The top's ``req_ready`` keeps 80 ps more hold in its view than in flat timing,
while its setup differs by 6.2 ps. The top's view has a single ``rising_edge`` arc
from ``clk`` to ``req_ready``. In flat timing the latest path starts at
``u_reset_stations.station`` and the earliest at the mapper's ``u_csr.req_ready``
register, so a hold check through the view took the latest path's delay.

Failed and not checked
----------------------

The first run stopped at ``psum_in[576]`` of the bank, whose pin property gave a
slack of -444.4 ps at SS with no path behind it. The slack is now taken from the
worst constrained path of each port.

The check compares one port of each interface, the one with the worst flat slack,
and not every bit. A chip-level run with a real netlist around the block was not run. The bank's and the top's paths through
the SRAMs rest on their typical-only model, so their slacks at SS and FF are
estimates. ``make check-negative-view`` rejects slack tables cut from this run (the
top's west inputs at FF hold, 3 ports optimistic), a pin that the view's table lacks,
a garbled line, a table without its end, an interface without a flat path in its mode
and missing files, and passes a view table 2 ps below flat timing. Those tables were
cut and edited by hand from build/view_check/bev_fuser.func.fast.*.slacks.

Views from the level's own timing
=================================

The one-sided check showed every view more optimistic than flat timing of its own
database. Four causes were found on the release 1.1 partitions' databases, each by
comparing one path through the view with the same path in flat timing, and each is
now removed where the views are written.

Which figures the level above derates
-------------------------------------

tests/cases/view_arcs/run.tcl times a register into the macro of tests/cases/tree_model
and one out of it, with and without the sign-off's derates (``set_timing_derate
-early 0.95`` and ``-late 1.05`` with no type, as in every constraint file).
``sta -no_init -no_splash -exit tests/cases/view_arcs/run.tcl`` prints::

  no derate            setup  20.00  hold  5.00  clk to q late 150.00 early 150.00
  sign-off derates     setup  20.00  hold  5.00  clk to q late 157.50 early 142.50
  cell_check derates   setup  21.00  hold  4.75  clk to q late 150.00 early 150.00

and the macro's internal clock latency stays at 120.0 ps with either set. The level
above therefore derates a macro's delay arcs, which hold the macro's clock tree,
launch and output path, as flat timing derates those paths. It derates neither the
check arcs nor the clock tree paths, and no path's timing reads a clock tree path. A
``-cell_check`` derate would scale the check arcs themselves and shrink a hold arc,
so none is set. The views therefore carry the level's own derates in their check arcs
and clock tree paths, and none in their delay arcs, so that no figure is derated
twice.

Causes
------

.. list-table::
   :header-rows: 1

   * - Cause
     - Example (release 1.1 databases)
   * - ``write_timing_model`` writes no derate. A check arc folds in the level's clock
       tree and data paths underated.
     - mapper ``cfill_in[0]`` hold arc at FF 79.99 ps, 88.83 ps with the derates
   * - The views are written without the constraints' driving cells, which
       ``write_timing_model`` would count into every arc. Its arcs take no input slew,
       so the clock entered the tree with none.
     - mapper ``nbr_out[93]`` at SS: 369.2 ps from the ``clk`` pin through the view,
       377.5 ps in flat timing
   * - A clock-to-output arc holds the latest path, timed with the pins' largest
       capacitance (ASAP7's Liberty gives a range). A hold check through it reads the
       latest path.
     - mapper ``nbr_out[40]`` at FF without derates: 179.7 ps latest, 171.8 ps earliest;
       the top's ``req_ready`` 80 ps
   * - The constraints' driving cell drives the level's wire in flat timing and only the
       view's pin capacitance in front of a view. The wire's share belongs in the arc.
     - bank ``scan_in[1]`` at SS: 34.4 ps to the first pin in flat timing, 26.7 ps into
       the view's pin; bank ``clk`` at FF: 12.6 ps into the pin, 8.7 ps to the nearest
       clock buffer

Change
------

Each corner's views are written in two sessions, then completed by two scripts
(Makefile, views rule):

- flow/views.tcl writes the Liberty with ``write_timing_model`` from the constraints
  without driving cells, as before, and the clock tree paths of the registers with the
  derates (LEVEL.CORNER.derated.tree, written into the Liberty) and without them
  (LEVEL.CORNER.tree, on which the top's tree is balanced). It reads the SPEF before
  the constraints, as sign-off does.
- A second session of flow/views.tcl (``VIEW_STEP=arcs``) reads the constraints as
  they are, driving cells included. At each input with a check arc it takes the
  required time before the driving cell from the port's worst slack, with the derates
  and without them, clock uncertainty set to zero. At each output it takes the arrival
  without derates, the earliest path at the fast corner and the latest at the others
  (LEVEL.CORNER.arcs).
- flow/view_edges.tcl times a one-instance wrapper of the new Liberty with the
  constraints' driving cell on every input, as a level above would, and writes the
  driving cell's delay into each pin (LEVEL.CORNER.edges).
- flow/view_arcs.py writes each setup and hold constraint and moves each
  clock-to-output table to these figures, less the driving cells' delays into the
  view's pins, and names itself and the figures' spans in the Liberty's head. A hold
  arc takes the larger of this figure and ``write_timing_model``'s with the derates'
  share, which was larger on some arcs of the trial below. An input under a path delay
  rather than the period, the top's ``rst_n`` and ``cfg_rst_n``, keeps
  ``write_timing_model``'s figure with the derates' share. The script fails on a
  Liberty that it rewrote before, on an arc without a figure, on a figure without an
  arc, on a table where a scalar is expected and on a move of more than 100 ps (250 ps
  for a clock-to-output table); ``make check-negative-arcs`` shows each.

The fast view is therefore a hold view: its delay arcs hold the earliest paths, and
setup is timed with the slow view. ``make view-check`` measures the clock tree with
the derates, as the views now carry it.

Trial on the release 1.1 partitions
-----------------------------------

The partitions' views were rewritten at each step with the flow of that step on copies
of the release 1.1 build's partition databases, and checked with ``make view-check``
(``VIEW_CHECK_VIEWS`` on their folder) against flat timing of the same databases with
the release's hand-off SDCs. Slack of the view less flat slack, worst over SS setup and
FF hold in both modes, in ps:

.. list-table::
   :header-rows: 1

   * - Views
     - ``bev_bank`` optimistic / pessimistic
     - ``bev_mapper`` optimistic / pessimistic
   * - release 1.1
     - 37.3 / none
     - 22.3 / none
   * - check arcs derated
     - 11.6 / 2.8
     - 10.5 / 2.1
   * - and input slews, earliest outputs at FF
     - not run
     - 3.9 / not read
   * - and arcs from the level's own timing, the driving cell's delay taken from the
       wire to the first pin (flow of 0af5575)
     - 6.7 / 5.0
     - 3.9 / 2.3
   * - and the driving cells' delays into the view's pins (flow of b177ed7)
     - 1.0 / 3.0
     - 0.0 / 2.3

The last row meets the check's 1 ps at both partitions. The top's views need the top
built on these partition views, which the release 1.2 build gives (runs/release-1.2.rst).

Arcs over the slews at the pins
===============================

The release 1.2 build of a6a5845 passed the one-sided view check at the partitions
and failed it at the top: the west inputs read 3.7 to 6.2 ps more setup slack at SS
through the top's view than in flat timing, and ``req_ready`` 1.2 ps more hold at FF
(runs/release-1.2.rst, First build). Every failing port runs into or out of the
mapper. The paths were read in OpenSTA on that build's databases, in flat timing and
in the top's timing on the partitions' views, and the mapper's own timing was
repeated with the input slews set by ``set_input_transition``.

Cause
-----

A partition's check arcs were scalars, and its clock-to-output tables ran over the
load only. Each held the level's timing at the slews that the constraints' driving
cell (``BUFx4``) gives at its pins, and the top drives those pins with other cells
through its own wires.

.. list-table::
   :header-rows: 1

   * - Slew
     - Mapper's own timing (driving cell)
     - Inside the top (flat timing)
     - Effect
   * - ``clk`` at the mapper's first tree buffer (``delaybuf_0_clk``), SS
     - 53.9 ps, buffer 24.05 ps
     - 30.2 ps from the top's ``BUFx8`` tap, buffer 20.46 ps
     - the mapper's own timing clocks its registers 3.6 ps late: every input's setup
       arc is 3.6 ps short, every clock-to-output arc long
   * - ``req_valid`` falling at the pin, SS
     - 33.7 ps
     - 47.9 ps behind the top's ``AND2x2``
     - the required time falls by about 0.2 ps per ps of slew: about 3 ps
   * - ``rfill_in[83]`` rising at the pin, SS
     - 21.3 ps
     - 26.2 ps behind the top's ``BUFx2``
     - about 0.37 ps per ps of slew: about 1.8 ps

The clock's slew and the data's add up to about the 4.5 to 6.2 ps read at the west
inputs. At FF the clock's slew moves ``req_ready``'s clock-to-output the same way.
The mapper's own view check did not show this, since it drives the view with the same
``BUFx4`` as the arcs were measured with.

Change
------

- A third session of flow/views.tcl for each corner (``VIEW_STEP=slews``) times the
  level from its pins with the view's constraints, which have no driving cell. For
  each clock slew (5, 15, 30, 50 and 80 ps) and each data slew (5, 15, 30, 50, 80
  and 120 ps), set on the ports by ``set_input_transition``, it takes each check
  arc's required time with and without the derates, and for each clock slew each
  output's arrival without derates (LEVEL.CORNER.slews).
- flow/view_edges.tcl also writes the slew that the constraints' driving cell gives
  at each pin of the view, as the level above times it.
- flow/view_arcs.py writes each setup and hold constraint as a table over the clock's
  slew at its pin (``related_pin_transition``) and the data's slew at the input
  (``constrained_pin_transition``), and each clock-to-output delay as a table over the
  clock's slew and the load. At the driving cell's slews each table gives the figure of
  Views from the level's own timing; elsewhere it moves as the third session's
  figures move, interpolated between the slews. An input under a path delay keeps one
  figure at every slew. ``make check-negative-arcs`` covers the new file (figures
  short, half, miscounted, unparsed, on falling slews, a pin without its slew) and
  reads the written tables in OpenSTA.

A first version took the arcs from the third session alone. It left out the driving
cell's drive into the level's wire (the fourth cause in Views from the level's own
timing) and read the mapper's inputs 2.5 to 3.8 ps optimistic at SS setup and its
outputs 2.9 ps optimistic at FF hold. It was not kept.

Trial on the release 1.2 databases
----------------------------------

The partitions' views were rewritten with commit 45cbe2b on copies of the release 1.2
build's databases, and the top's views from the top's database with these partition
views. The top was not placed or routed again. ``make view-check`` with
``VIEW_CHECK_VIEWS`` on their folder, against flat timing of the same databases; view
slack less flat slack, worst over SS setup and FF hold in both modes, in ps:

.. list-table::
   :header-rows: 1

   * - Views
     - ``bev_bank`` optimistic / pessimistic
     - ``bev_mapper`` optimistic / pessimistic
     - ``bev_fuser`` optimistic / pessimistic
   * - release 1.2, first build (a6a5845)
     - 1.0 / 3.0
     - 0.0 / 2.3
     - 6.2 / 3.4
   * - arcs over the slews (45cbe2b)
     - 1.0 / 3.0
     - 0.0 / 2.2
     - 0.3 / 2.0

The partitions' figures stay, as their view check drives them with the driving cell
at which the tables are anchored. The top passes: its west inputs read 0.6 to 1.2 ps
less setup slack through its view than in flat timing, and ``req_ready`` 0.3 ps more
hold. The release build on this flow is runs/release-1.2.rst.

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

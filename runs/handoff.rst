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

Own checks
==========

The project's own checks cover what sign-off does not measure. The summed drop
first stopped on the sign-off reports, whose check figures now carry each value with
its recording state, and the script was taught that form. Each ran on the final
databases built with the flow of commit 867efee, and each was run once on bad inputs
(``make check-negative``), which it had to reject. The bad inputs are in tests/cases,
or are made from the built netlists by the make target.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - scan shift through every chain, final netlists
     - ``make check-scan-LEVEL SCAN_STAGE=final``
     - bank 983 and 984 flops, mapper 1,341 and 1,342, top 6,123, 6,128 and 82
       (``cfg_clk``); the pattern emerges from every chain after its length
   * - four-state reset simulation of the RTL
     - ``make check-xsim``
     - ``req_ready``, ``out_valid`` and ``reg_ack`` known from reset on, over 223
       ``clk`` and 50 ``cfg_clk`` cycles
   * - SLVT share, final databases
     - ``SLVT_STAGE=final make check-slvt``
     - bank 17.4%, mapper 17.4%, top 10.1% (limit 32%)
   * - summed static drop of top and partition
     - ``make check-ir``
     - top 1.90% (worst rail) with the bank's 0.70% gives 2.60%, with the mapper's
       0.36% 2.26% (limit 3%)
   * - flat timing across both levels
     - ``make flat``
     - in its own record

Bad inputs
----------

.. code-block:: text

  caught: FAIL: tests/cases/ir/bad.json: unexpected token "END" at position 1; expecting OBJECT
  caught: FAIL: tests/cases/ir/notrun.json: the ir check was not run
  caught: FAIL: tests/cases/ir/nofig.json: no ir_drop_pct figure
  caught: FAIL: tests/cases/ir/mapper_over.json worst: 3.20% over 3.0%
  caught: FAIL: no report tests/cases/ir/missing.json
  caught: FAIL: tests/cases/ir/badvalue.json: ir_drop_pct of worst is 'n/a'
  caught: FLAT-ERROR FLAT_NETLISTS: no readable file for bev_fuser (tests/cases/flat/missing.v)
  caught: FLAT-ERROR u_mapper is not an instance of bev_mapper
  caught: Error: slvt_share.tcl, 90 1 levels over the SLVT share of 32.0%
  caught: FAIL: 24 unknown control output samples
  caught: FAIL: 32 scan_out samples differ
  caught: FAIL: 64 scan_out samples differ

The last three are the reset simulation with the merge's ``out_valid`` reset to X,
and the bank's scan shift with chain 0 one flop longer than stitched and with its
inversion flipped.

Not checked
-----------

The scan check shifts a pattern through each chain. It applies no capture cycle and
computes no fault coverage.

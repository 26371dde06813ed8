Own checks, hand-off and view check of revision 2
=================================================

This record is of the first ECO trial on the release 1.2 build, whose new cells stood
at each channel's result register and cost 33.6 ps of setup (runs/eco-round-even.rst,
What failed on the way). It shows the checks' wiring and their bad inputs. The ECO of
commit 7364074 and later places each bit's cells at its held register, and its
figures are those of runs/eco-round-even.rst and runs/release-1.3.rst.

Revision 2 of the top (ECO ``round_even``) is judged inside ``make signoff`` beside
revision 1. Its sign-off run is ``signoff-bev_fuser_round_even``, and its own checks
are revision 1's rules on its files, as the steps ``scan-round-even``,
``xsim-round-even``, ``slvt-round-even``, ``top-loads-round-even``, ``ir-round-even``,
``flat-slack-round-even`` and ``flat-skew-round-even``. The new check
``round-even-slack`` holds its setup at SS and hold at FF in each mode within 2% of the
period (18.9 ps) of revision 1's sign-off run of the same build. Its hand-off goes to
build/handoff_round_even, where the partitions' files must be byte-identical to
revision 1's hand-off, and its view check to build/view_check_round_even.

Build
-----

The level folders of the release 1.2 build (commit 45cbe2b) were copied into an empty
build folder. Their 39 content stamps matched this branch's inputs, and
``make gds-bev_fuser views-bev_fuser`` ran no stage. ``make -n`` cannot show this,
because it takes every stamp recipe, which runs each time, as having remade its stamp
and so prints every stage after it. The stamps were compared by running their
recipes without replacing them, and each stage's outputs were found newer than its
stamp.

Revision 2's stages were not built here, since this branch does not hold the ECO's
scripts. Its files were taken in two passes, each named through ``RE_FROM=$PWD/build``
so that make neither checks nor rebuilds its stages. The steps were run one by one
with their finished prerequisites passed to make with ``-o``, in two groups of at most
six and two CPUs.

.. list-table::
   :header-rows: 1

   * - Pass
     - Files in build/bev_fuser_round_even
   * - stand-in
     - copies of revision 1's final.odb, final.def, final.v, final.spef, final.gds,
       synth.v and views
   * - revision 2
     - the ECO's final.odb (sha256 84b17d6c2b47f837...), final.def, final.v,
       final.spef, final.gds, views and the patched top's synth.v, copied from the
       ECO's build on the same release 1.2 levels

The stand-in pass ran with the own checks of commit b6ef955 and with the hand-off and
view check rules that were committed unchanged just after it, in d56b14b and ab41d1a.
The revision 2 pass ran at commit ab41d1a.

The patched copy in build/bev_fuser_round_even/design was made by this branch's
``make design-bev_fuser_round_even``. Its RTL and model equal those that the ECO was
built from. Its bench is the first draft of tb.patch, without the tie test that the
ECO's own build already has.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Stand-in
     - Revision 2
   * - ``signoff-bev_fuser_round_even``
     - FAIL, as expected of revision 1's layout: gatesim, rtl, frozen, power, ir,
       goals and record
     - FAIL: 27 passed, failed frozen, electrical, goals and record
   * - ``scan-round-even``
     - PASS, chains of 6,123, 6,128 and 82 flops
     - PASS, chains of 6,123, 6,128 and 82 flops
   * - ``xsim-round-even``
     - PASS
     - PASS, over 223 ``clk`` and 50 ``cfg_clk`` cycles
   * - ``slvt-round-even``
     - PASS, top 10.0%
     - PASS, top 9.3% (1,193 of 12,796 cells)
   * - ``top-loads-round-even``
     - PASS, 11,989 top cells
     - PASS, 12,796 top cells, every output loaded
   * - ``ir-round-even``
     - FAIL, the sign-off's ir check ended in error
     - PASS, 2.05% with the bank and 1.77% with the mapper (estimates)
   * - ``flat-slack-round-even``
     - PASS
     - PASS
   * - ``flat-skew-round-even``
     - FAIL, revision 1's figures
     - FAIL, see below
   * - ``round-even-slack``
     - PASS, every change 0.0 ps
     - FAIL, setup at SS in func mode 33.6 ps lower

Revision 1's steps of the same build all passed but ``flat-skew``, as in release 1.2.

Sign-off of revision 2
----------------------

The ECO added 807 cells, moved none and rerouted 1,596 nets, within the goals of
1,678 and 2,087. What failed is the ECO's to mend.

.. code-block:: text

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 24 pins over; worst eco_re_c21_x6/B 0.3869 ns (at most 0.32), ...
  FAIL  frozen       6 of 7 items passed
        fail listed: 1 frozen.except names that match no change: FILLER*
  FAIL  goals        10 of 11 items passed
        fail setup_slack_func_SS_ns: 0.036986 (at least 0.0517)
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for bev_fuser_round_even: run once with --record, and commit it

Slack against revision 1
------------------------

``make check-round-even-slack`` on the two sign-off runs of this build:

.. code-block:: text

  figure                      revision 1  revision 2    change  least allowed
  setup_slack_func_SS_ns        +70.6 ps    +37.0 ps  -33.6 ps       +51.7 ps
  setup_slack_shift_SS_ns      +696.9 ps   +696.2 ps   -0.7 ps      +678.0 ps
  hold_slack_func_FF_ns          +8.3 ps     +7.7 ps   -0.6 ps       -10.5 ps
  hold_slack_shift_FF_ns         +8.3 ps     +7.7 ps   -0.6 ps       -10.5 ps
  FAIL: setup_slack_func_SS_ns of revision 2 is +37.0 ps, 33.6 ps below revision 1's +70.6 ps, more than the 18.9 ps allowed

The worst setup path of revision 2 is the ECO's own, from
``u_radar_merge.g_channel[17].held[5]`` to ``u_radar_merge.radar_data[136]``, bit 0 of
channel 17. The check also requires both runs to name the same
build/bev_fuser/final.odb, which revision 2's run lists as its frozen start.

Flat timing
-----------

Flat timing of revision 2's top with the partitions meets setup and hold, but its
clock arrivals moved. The merge's latest register ``g_channel[11].held[1]`` is clocked
4.7 ps later at SS (443.8 against 439.1 ps) and the camera SRAMs 3.2 ps later,
although the ECO keeps the clock tree. ``flat-skew-round-even`` stands in
signoff/pending with these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1
     - Revision 2
     - Target
   * - setup worst, SS func
     - +12.7 ps
     - +12.7 ps
     - 0
   * - hold worst, FF func and shift
     - +7.8 and +8.2 ps
     - +7.6 and +7.7 ps
     - 0
   * - registers off the mean, SS, TT, FF
     - 23.5, 28.8, 31.2 ps
     - 28.1, 32.5, 34.5 ps
     - 30 ps
   * - boundary skew, SS, TT, FF
     - 26.0, 32.8, 43.3 ps
     - 30.8, 34.1, 43.2 ps
     - 10 ps

Hand-off and view check
-----------------------

``make handoff-round-even`` wrote the three folders. The top's manifest names
build/bev_fuser_round_even as the source of its files and refused revision 2's
sign-off record, whose verdict is FAIL, so the hand-off is not to be used. The
partitions' GDS, LEF, netlist, three Liberty files and three SPEF files were
byte-identical to revision 1's hand-off by their manifests' sha256, and their six SDCs
equal but for the comment that names the commit.

``make handoff-check-round-even`` gave LOAD-PASS in all six sessions of the top, and
``make handoff-check-timing-round-even`` found each worst port slack of the views
within 0.001 ps of the database's at SS and FF in both modes. ``make
view-check-round-even`` passed: no port of the 36 read more than 0.9 ps more slack
through the view than in flat timing, and the clock tree paths lay within 2.8 ps of
the database's arrivals. The same targets on the stand-in gave the same verdicts.

Revision 1's ``make handoff``, ``handoff-check`` and ``handoff-check-timing`` were run
again on this build after the change to their rules. Their GDS, LEF, netlists,
Liberty and SPEF were byte-identical to release 1.2's hand-off and their SDCs equal
but for comments, all 18 load tests passed and the timing comparison kept 0.001 ps.
Revision 1's ``make view-check`` passed at every level, and ``make
handoff-check-negative`` rejected every bad copy again.

Bad inputs
----------

``make check-negative`` caught 81 bad inputs, of which these 20 are new.

.. code-block:: text

  caught: FAIL: setup_slack_func_SS_ns of revision 2 is +42.3 ps, 28.3 ps below revision 1's +70.6 ps, more than the 18.9 ps allowed
  caught: FAIL: hold_slack_shift_FF_ns of revision 2 is -20.0 ps, 28.3 ps below revision 1's +8.3 ps, more than the 18.9 ps allowed
  caught: FAIL: tests/cases/round_even_slack/no_figure.json: no hold_slack_shift_FF_ns figure
  caught: FAIL: tests/cases/round_even_slack/bad_value.json: setup_slack_shift_SS_ns is 'n/a'
  caught: FAIL: tests/cases/round_even_slack/not_run.json: the slack check was not run
  caught: FAIL: the reports were run on different build/bev_fuser/final.odb, so they are not of the same build
  caught: FAIL: both reports are runs of bev_fuser
  caught: FAIL: no report tests/cases/round_even_slack/missing.json
  caught: FAIL: 24 unknown control output samples
  caught: Error: slvt_share.tcl, 90 1 levels over the SLVT share of 32.0%
  caught: [ERROR FLW-0151] 1 outputs of the top's own cells drive nothing, first _07492_/Y (INVx2_ASAP7_75t_R)
  caught: [ERROR CHK-0004] chain 0 forks or stops after 0 elements (0 successors)
  caught: FAIL: tests/cases/ir/mapper_over.json worst: 3.20% over 3.0%
  caught: FLAT-ERROR u_mapper is not an instance of bev_mapper
  caught: FAIL: .../identity/changed/bev_bank/bev_bank.lef differs from .../identity/first/bev_bank/bev_bank.lef
  caught: FAIL: .../identity/stale/bev_bank/bev_bank.slow.lib does not match its manifest
  caught: FAIL: .../identity/row/bev_bank/MANIFEST.txt has no row for bev_bank.gds
  caught: FAIL: .../identity/sdc/bev_bank/bev_bank.shift.fast.sdc differs from .../identity/first/bev_bank/bev_bank.shift.fast.sdc
  caught: FAIL: .../identity/problem/bev_bank/MANIFEST.txt lists 1 problems, first: ...
  caught: FAIL: no manifest .../identity/unlisted/bev_bank/MANIFEST.txt

The revision 2 cases call each check as its step does, with the merge's out_valid
reset to X in the patched copy, a netlist of three SLVT cells in four, revision 2's
database with one cell's loads cut and with scan_in[0] left open, a summed drop over
3% and an empty top. ``make handoff-check-negative-round-even`` handed revision 2's
top off with revision 1's sign-off record, which the manifest refused:

.. code-block:: text

  problem: build/signoff/bev_fuser/report.json was not run on build/bev_fuser_round_even/final.odb

Not run or unchecked
--------------------

One ``make signoff`` from an empty build folder was not run, so the order and the job
counts of the whole target were seen only in ``make -n signoff``, which lists revision
2's stages after revision 1's. The sign-off runs here shared six CPUs and took 75 and
33 minutes where release 1.2's top took 20. Revision 2's bench in this build is the
first draft. The ECO's build was rerun after the files above were taken. Its later
final.odb (sha256 8a25c11e055b6794...) and views came without a new GDS and were not
checked.

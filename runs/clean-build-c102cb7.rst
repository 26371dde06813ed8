Clean build of commit c102cb7
=============================

The build of commit c102cb7, which runs the global route stage's last whole route in a
new session on the access points of pin access of the whole placement
(runs/global-route-repeat.rst) and repairs slew and capacitance of the ECO's changed
nets (runs/eco-round-even.rst, Slew of the changed nets), on a 15-core AMD EPYC machine
at eight threads a stage.

How it ran
----------

``make signoff NUM_THREADS=8`` in a fresh clone of commit c102cb7 inside the workspace,
with the clone's build folder linked to an empty folder. It started at 19:30, built both
partitions by 20:45, revision 1's top with its GDS and views by 21:39 and revision 2 by
22:05, and ran the checks until 22:54: 3 h 24 min in all, exit 2 (the two flat-skew
steps). Beside it ran, at lower priority, a second clean build of the same commit
(below) and ``.ci/run`` on a third fresh clone (passed in 23 min 38 s).

Results
-------

Every configuration gives SIGNOFF PASS, and every own check passes but ``flat-skew``
and ``flat-skew-round-even``, which stand in ``signoff/pending``; ``make signoff``
therefore ends with FAIL. Its summary:

.. code-block:: text

  PASS signoff-bev_bank 660 s
  PASS signoff-bev_mapper 636 s
  PASS signoff-bev_fuser 2168 s
  PASS signoff-bev_fuser_round_even 2197 s
  PASS scan-bev_bank 12 s
  PASS scan-bev_mapper 15 s
  PASS scan-bev_fuser 596 s
  PASS xsim 1 s
  PASS slvt 6 s
  PASS utilization-bev_bank 23 s
  PASS utilization-bev_mapper 24 s
  PASS top-loads 10 s
  PASS ir 0 s
  PASS flat-slack 402 s
  FAIL flat-skew 3 s
  PASS scan-round-even 484 s
  PASS xsim-round-even 3 s
  PASS slvt-round-even 11 s
  PASS top-loads-round-even 10 s
  PASS ir-round-even 0 s
  PASS flat-slack-round-even 290 s
  FAIL flat-skew-round-even 4 s
  PASS round-even-slack 0 s
  make signoff: FAIL

  SIGNOFF PASS bev_mapper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_fuser: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bev_fuser_round_even: 31 passed; not applicable: antenna, rebuilt, faults

The record check of every configuration passed against ``runs/signoff.csv`` as it
stood; no recorded figure was renewed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off runs, flat timing, ECO endpoints)
     - this build
     - release 1.3
   * - mapper setup SS / hold FF
     - +21.3 / +8.2 ps
     - +21.3 / +8.2 ps
   * - bank setup SS / hold FF
     - +12.0 / +8.1 ps
     - +12.0 / +8.1 ps
   * - top, revision 1, setup SS / hold FF; cell area, wire
     - +70.6 / +8.3 ps; 1,583.0 um², 158,483 um
     - +70.6 / +8.3 ps
   * - top, revision 2, setup SS / hold FF
     - +69.5 / +7.7 ps
     - +69.5 / +8.1 ps
   * - revision 2: cells added, moved; nets rerouted
     - 815 (8 of them the slew repair's buffers), 0; 1,601
     - 807, 0; 1,581
   * - revision 2: worst ``radar_data[8c]`` setup SS; worst of the 34 ECO endpoints at
       hold FF (revision 1: +106.0, +41.7 ps)
     - +77.7, +46.9 ps
     - +79.5, +47.8 ps
   * - revision 2: worst slew at SS (sign-off, electrical)
     - 297.7 ps, ``eco_re_c20_any_low/B`` (320 allowed)
     - (passed)
   * - revision 2: power, drop (estimates)
     - 195.3 mW, 1.40%
     - 195.3 mW, 1.40%
   * - flat, revision 1: setup SS, hold FF (func)
     - +12.7, +7.8 ps
     - +12.7, +7.8 ps
   * - flat, revision 2: setup SS, hold FF (func)
     - +12.7, +7.7 ps
     - +12.7, +7.7 ps
   * - registers off the mean, revision 1, SS / TT / FF
     - 23.5 / 28.8 / 31.2 ps
     - 23.5 / 28.8 / 31.2 ps
   * - registers off the mean, revision 2, SS / TT / FF
     - 29.2 / 33.7 / 35.5 ps
     - 29.8 / 34.1 / 35.9 ps
   * - boundary skew, revision 1, SS / TT / FF
     - 26.0 / 32.8 / 43.3 ps
     - 26.0 / 32.8 / 43.3 ps
   * - boundary skew, revision 2, SS / TT / FF
     - 32.0 / 35.2 / 43.2 ps
     - 32.5 / 35.6 / 43.2 ps

Revision 1 is release 1.3's
---------------------------

The bank routed to routing sum 11fd3270 and the mapper to 37580204, as in release 1.3,
and the top to 0927be93. ``make stage-figures-compare`` found all 33 stage-figures lines
of revision 1 equal to those of the release 1.2 build
(``runs/release-1.2.stage-figures.txt``), which release 1.3 repeated. The top's cell
area, 1,583.0 um², lies 1.8% above its recorded 1,554.3 um² (the record allows 2%); the
build of the mapper's other layout had 1,590.5 um².

Revision 2 and its slew repair
------------------------------

``eco_place`` put 8 buffers on the changed nets: the worst changed-net slew on
placement estimates went from 289.5 to 252.0 ps (runs/eco-round-even.rst, Slew of the
changed nets). The detailed route took one round with no violation, 1,370 nets of the
ECO and 1,601 rerouted in all.

The route lengthens some repaired nets well beyond their estimate. A session that timed
the 1,370 nets once on ``eco_place.odb`` with placement estimates and once on
``final.odb`` with ``final.spef`` (the slow corner, the functional SDC; the script ran
by hand and is not in the tree) gave:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst pin
     - Estimate
     - Routed
   * - ``eco_re_c20_m1_y``
     - ``eco_re_c20_any_low/B``
     - 215.7 ps
     - 297.7 ps
   * - ``eco_re_c14_m1_y``
     - ``eco_re_c14_any_low/B``
     - 245.9 ps
     - 275.0 ps
   * - ``eco_re_c11_x0_y``
     - ``eco_re_c11_any_low/A``
     - 234.6 ps
     - 267.3 ps

Of the nets estimated above 100 ps, the routed slew was up to 1.45 times the estimate
(``eco_re_c19_m5_y``). The 20% margin of the repair therefore does not bound the routed
slew: here the worst pin stayed 22.3 ps below the limit, and on another revision 1 a
repaired net that the route lengthens as much could break it. The flow has no repair
after the ECO's route.

The second build
----------------

A second ``make signoff-build NUM_THREADS=8`` of commit c102cb7 ran in another fresh
clone with its own empty build folder, started at about 20:00 beside the first at lower
priority (``nice -n 19``), and built every level of both revisions by 23:38. Its
checks were not run. Against the first build:

- ``make stage-figures``: all 33 lines (every stage database of the three levels of
  revision 1) equal; ``make stage-figures-bev_fuser_round_even``: all four lines of
  revision 2 equal.
- Byte-equal: every level's ``final.v``, the slow, typical and fast Liberty views and
  the LEF of every level of both revisions, the bank's ``route.odb`` and ``final.odb``,
  the top's ``route.odb`` and ``final.odb`` of both revisions, revision 2's
  ``eco_place.odb`` and its ECO endpoint report; every ``final.spef`` once its
  ``*DATE`` line is left out.
- ``strmcmp`` finds the two ``final.gds`` of each of the four configurations equal; it
  exits non-zero on revision 1's against revision 2's GDS of the same build. The GDS
  files have the same size and differ in their time stamps.
- The mapper's databases differ in bytes from ``global_route.odb`` on, in content that
  the figures, netlists, parasitics, views and GDS do not carry
  (runs/global-route-repeat.rst).

Both builds ran on one machine. That a build repeats on another machine or kind of
machine was not tested.

Not run
-------

``signoff run`` with ``--release``, the view checks and the hand-off checks were not
run on this build.

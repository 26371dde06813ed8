Clean build of the ECO route's fix
==================================

The build of commit 622b86f, which carries the fixes to the ECO route's DRT-1231 stop
and to the open supply pins of a clock pad (runs/eco-round-even.rst, The router's stop
on another revision 1), on a 15-core AMD EPYC machine at eight threads a stage.

How it ran
----------

It is not one clean ``make signoff`` of one commit, and it is written down as it ran:

1. ``make signoff NUM_THREADS=8`` started at 10:40 in a fresh clone of commit 9229ebe,
   with the clone's build folder linked to an empty folder. It built both partitions
   and revision 1's top to its GDS and views by 12:30.
2. At 12:30, before revision 2's first stage, the clone was moved to commit 622b86f.
   The commits between touch only the ECO route's scripts and rules
   (``flow/pin_access.tcl``, ``flow/round_even/route.tcl``, the new
   ``flow/round_even/route_runs.sh``, ``flow/round_even.mk``), the pin access cases and
   ``flow/checks.mk``; no stage before revision 2's ``eco_route`` reads any of them. The
   running make kept the rules it had read at 9229ebe, so revision 2's ``eco_place`` and
   ``eco_route`` ran the scripts of 622b86f, ``eco_route`` without ``route_runs.sh``.
   Every GDS and view of both revisions was written by 12:55.
3. In the check phase, the make runs that the steps start read the rules of 622b86f,
   in which ``eco_route``'s inputs include ``route_runs.sh``, and one of them began to
   build ``eco_route`` again at 13:04 while the other checks ran. The whole run was
   stopped at 13:06. Steps that had ended by then, all passing: scan-bev_bank,
   scan-bev_mapper, slvt, slvt-round-even, top-loads, utilization-bev_bank,
   utilization-bev_mapper, xsim, xsim-round-even and flat-slack.
4. A second ``make signoff NUM_THREADS=8`` in the same clone at 13:07 built
   ``eco_route`` again, through ``route_runs.sh``, in one run of 16 minutes, to a
   database byte-identical to the first run's (md5 4e53696e), so that nothing after it
   was built again, and then ran every check; they ended at 14:08. The router did not
   stop in either run of ``eco_route``.

Results
-------

Every configuration gives SIGNOFF PASS, and every own check passes but ``flat-skew``
and ``flat-skew-round-even``, which stand in ``signoff/pending``; ``make signoff``
therefore ends with FAIL. The steps of the second run:

.. code-block:: text

  PASS signoff-bev_bank 597 s
  PASS signoff-bev_mapper 573 s
  PASS signoff-bev_fuser 1746 s
  PASS signoff-bev_fuser_round_even 1771 s
  PASS scan-bev_bank 9 s
  PASS scan-bev_mapper 12 s
  PASS scan-bev_fuser 558 s
  PASS xsim 1 s
  PASS slvt 4 s
  PASS utilization-bev_bank 12 s
  PASS utilization-bev_mapper 21 s
  PASS top-loads 9 s
  PASS ir 0 s
  PASS flat-slack 2 s
  FAIL flat-skew 4 s
  PASS scan-round-even 352 s
  PASS xsim-round-even 2 s
  PASS slvt-round-even 7 s
  PASS top-loads-round-even 10 s
  PASS ir-round-even 0 s
  PASS flat-slack-round-even 404 s
  FAIL flat-skew-round-even 4 s
  PASS round-even-slack 0 s

  SIGNOFF PASS bev_mapper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_fuser: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bev_fuser_round_even: 31 passed; not applicable: antenna, rebuilt, faults

The flat-slack step of the second run took 2 s because its flat timing of revision 1
was kept from the first run; the first run's flat-slack took 442 s.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off runs, flat timing)
     - this build
     - release 1.3
   * - mapper setup SS / hold FF
     - +21.3 / +8.2 ps
     - +21.3 / +8.2 ps
   * - bank setup SS / hold FF
     - +12.0 / +8.1 ps
     - +12.0 / +8.1 ps
   * - top, revision 1, setup SS / hold FF
     - +70.6 / +8.3 ps
     - +70.6 / +8.3 ps
   * - top, revision 2, setup SS / hold FF
     - +69.4 / +7.7 ps
     - +69.5 / +8.1 ps
   * - revision 2: cells added, moved; nets rerouted
     - 807, 0; 1,587
     - 807, 0; 1,581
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
     - 30.1 / 34.4 / 36.2 ps
     - 29.8 / 34.1 / 35.9 ps
   * - boundary skew, revision 2, SS / TT / FF
     - 32.7 / 35.9 / 43.2 ps
     - 32.5 / 35.6 / 43.2 ps

Revision 1 repeats release 1.2
------------------------------

The mapper routed to routing sum 37580204, as in release 1.3, and all 33
stage-figures lines of revision 1 equal those of the release 1.2 build
(``runs/release-1.2.stage-figures.txt``), read from the stage logs of this build.

Revision 2
----------

Revision 2 is not release 1.3's to the last digit: ``eco_place`` now runs pin access,
which writes the pins' access points into the database that the incremental global
route reads; the legalisation before it is unchanged. Its route had no violation
after its first round and
rerouted 1,587 nets, six more than in release 1.3. Setup at SS fell by 0.1 ps and hold
at FF by 0.4 ps, and its registers lie 0.3 ps further from the mean at each corner:
30.1 ps at SS, where release 1.3's 29.8 ps met the 30 ps target.
``signoff run`` with ``--release`` and the view and hand-off checks were not run on
this build.

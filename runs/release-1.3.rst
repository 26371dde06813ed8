Release 1.3
===========

Release 1.3 is revision 2 of the block: revision 1's routed top with the radar ties
rounded to even and the ID 0x4245_5602, made by the ECO ``round_even``
(runs/eco-round-even.rst). It is the build of commit 6a26427: one
``make signoff NUM_THREADS=8`` from a fresh clone inside the project's workspace with an
empty build folder, on the same 15-core AMD EPYC machine as release 1.2. It started at
23:24, built revision 1 to its final top by 00:56, then the ECO, and had every GDS and
view of both revisions at 01:17 (1 h 53 min). Its checks ended at 01:58 (42 min).

Every step passed but ``flat-skew`` and ``flat-skew-round-even``, which stand in
``signoff/pending``. The lock check ran in every sign-off run, and each level's record
check passed, revision 2's against the row that ``--record`` wrote from the ECO on the
release 1.2 build (commit 6a26427).

.. code-block:: text

  PASS signoff-bev_bank 616 s
  PASS signoff-bev_mapper 626 s
  PASS signoff-bev_fuser 1829 s
  PASS signoff-bev_fuser_round_even 1863 s
  PASS scan-bev_bank 12 s
  PASS scan-bev_mapper 16 s
  PASS scan-bev_fuser 555 s
  PASS xsim 2 s
  PASS slvt 4 s
  PASS utilization-bev_bank 19 s
  PASS utilization-bev_mapper 23 s
  PASS top-loads 9 s
  PASS ir 1 s
  PASS flat-slack 407 s
  FAIL flat-skew 2 s
  PASS scan-round-even 356 s
  PASS xsim-round-even 2 s
  PASS slvt-round-even 11 s
  PASS top-loads-round-even 10 s
  PASS ir-round-even 0 s
  PASS flat-slack-round-even 222 s
  FAIL flat-skew-round-even 4 s
  PASS round-even-slack 0 s

  SIGNOFF PASS bev_mapper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_fuser: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bev_fuser_round_even: 31 passed; not applicable: antenna, rebuilt, faults

Revision 1 repeats release 1.2
------------------------------

``make stage-figures-compare`` found all 33 stage-figures lines of the release 1.2 build
(``runs/release-1.2.stage-figures.txt``, the clean build of 45cbe2b) equal in this build,
so the ECO starts from the released layout. Revision 1's sign-off figures are release
1.2's to the last digit.

Figures beside release 1.2
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (45cbe2b)
     - Release 1.3, revision 1
     - Release 1.3, revision 2
   * - ``bev_mapper`` / ``bev_bank`` setup SS, hold FF
     - +21.3 / +8.2 ps, +12.0 / +8.1 ps
     - the same
     - the same partitions
   * - top setup SS, func / shift
     - +70.6 / +696.9 ps
     - +70.6 / +696.9 ps
     - +69.5 / +696.2 ps
   * - top hold FF, func and shift
     - +8.3 ps
     - +8.3 ps
     - +8.1 ps
   * - top power, drop (estimates)
     - 194.9 mW, 1.40%
     - 194.9 mW, 1.40%
     - 195.3 mW, 1.40%
   * - summed drop with a bank / the mapper (estimates)
     - 2.05% / 1.77%
     - 2.05% / 1.77%
     - 2.05% / 1.77%
   * - top SLVT share, cells
     - 10.0%
     - 10.0%
     - 9.3% of 12,796
   * - top wire length
     - 158,483 um
     - 158,483 um
     - 180,156 um
   * - top unjudged DRC markers (windows drawn per run)
     - 71,406
     - 71,406
     - 72,797
   * - flat setup SS / hold FF (func, shift)
     - +12.7 / +7.8, +8.2 ps
     - +12.7 / +7.8, +8.2 ps
     - +12.7 / +7.9, +7.7 ps
   * - registers off the mean, SS / TT / FF
     - 23.5 / 28.8 / 31.2 ps
     - 23.5 / 28.8 / 31.2 ps
     - 29.8 / 34.1 / 35.9 ps
   * - boundary skew over every link, SS / TT / FF
     - 26.0 / 32.8 / 43.3 ps
     - 26.0 / 32.8 / 43.3 ps
     - 32.5 / 35.6 / 43.2 ps

Revision 2 in ``round-even-slack``: setup at SS 1.1 ps (func) and 0.7 ps (shift) below
revision 1's, hold at FF 0.2 ps below, against 18.9 ps allowed. Its frozen check passed
with nothing excepted: 807 cells added, none removed, resized or moved, and 1,581 nets
rerouted, within the goals of 1,678 cells and 2,087 nets. Revision 2's flat skew is worse
than revision 1's because the ECO's detailed route moved 23 clock nets' wires
(runs/eco-round-even.rst, Clock wires moved).

The ECO's endpoints (``make endpoints-bev_fuser_round_even``): the worst ``radar_data``
bit 0 at SS setup went from +106.0 to +79.5 ps, the 34 endpoints' worst hold at FF from
+41.7 to +47.8 ps.

Release runs, hand-off and view check
-------------------------------------

``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` in the same
clone, the four side by side from 02:00 to 02:38:

.. code-block:: text

  SIGNOFF PASS bev_mapper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_fuser: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS bev_fuser_round_even: 31 passed; not applicable: antenna, rebuilt, faults

Then, in the same clone with nothing rebuilt:

- ``make handoff SIGNOFF_DIR=build/release`` wrote revision 1's hand-off, and
  ``make handoff-round-even SIGNOFF_DIR=build/release`` revision 2's into
  build/handoff_round_even. Its manifest names the release run of
  ``bev_fuser_round_even`` (verdict PASS, run on the handed-off files) and commit
  6a26427. Its identity check passed: the GDS, LEF, netlist, Liberty and SPEF of
  ``bev_bank`` and ``bev_mapper`` are byte-identical to revision 1's hand-off, and their
  SDCs equal but for comments.
- ``make -j3 handoff-check-round-even``: 6 of 6 load sessions LOAD-PASS.
- ``make handoff-check-timing-round-even``: every worst port slack of the hand-off views
  at SS and FF in both modes within 0.001 ps of the database's.
- ``make -j3 view-check-round-even``: 36 ports, each view's slack between 0.9 ps below
  and 2.9 ps above flat timing, none more than 1 ps above; the 8 clock tree figures of
  each corner within 10 ps.

Revision 1's hand-off checks and view check were not run again on this build, whose
revision 1 is release 1.2's to the last digit (runs/release-1.2.rst). ``make -k
check-negative`` was not run on this build.

Not met or not checked
----------------------

- ``flat-skew`` and ``flat-skew-round-even`` fail, as the table gives.
- The release runs, hand-off and view check ran after ``make signoff`` from the same
  clone; later commits change documents only.

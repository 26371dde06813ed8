Release 1.2
===========

Release 1.2 is the build of commit 45cbe2b: one ``make signoff NUM_THREADS=8`` from a
fresh clone inside the project's workspace with an empty build folder, on the same
15-core AMD EPYC machine as release 1.1. It started at 15:48 and built every level to
GDS and views by 17:17 (1 h 29 min), and its checks ended at 17:46 (29 min). The
views carry each level's own timing, with each check arc and clock-to-output arc a
table over the slews at the pins (runs/timing-views.rst, Views from the level's own
timing and Arcs over the slews at the pins), the top is built and signed off on the
partitions' views, and the top repairs hold into the partitions with 16 ps of
uncertainty at their pins (24 in 1.1).

Every step of ``make signoff`` passed but ``flat-skew``, which stands in
``signoff/pending``. The top's record check passed: its setup slack of +70.6 ps lies
within 2% of the period of the recorded +72.4 ps. The lock check ran at every level.

.. code-block:: text

  PASS scan-bev_bank 13 s
  PASS scan-bev_mapper 17 s
  PASS xsim 1 s
  PASS slvt 6 s
  PASS utilization-bev_bank 20 s
  PASS utilization-bev_mapper 25 s
  PASS top-loads 10 s
  PASS flat-slack 392 s
  FAIL flat-skew 4 s
  PASS scan-bev_fuser 533 s
  PASS signoff-bev_bank 591 s
  PASS signoff-bev_mapper 592 s
  PASS signoff-bev_fuser 1180 s
  PASS ir 0 s

  SIGNOFF PASS bev_mapper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_fuser: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures beside release 1.1
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (4b7846c)
     - Release 1.2 (45cbe2b)
   * - ``bev_mapper`` setup SS / hold FF, power, drop
     - +21.3 / +8.2 ps, 15.7 mW, 0.37%
     - +21.3 / +8.2 ps, 15.7 mW, 0.37%
   * - ``bev_bank`` setup SS / hold FF, power, drop
     - +12.0 / +8.1 ps, 36.9 mW, 0.65%
     - +12.0 / +8.1 ps, 36.9 mW, 0.65%
   * - ``bev_fuser`` setup SS / hold FF, power, drop
     - +100.2 / +4.8 ps, 194.8 mW, 1.40%
     - +70.6 / +8.3 ps, 194.9 mW, 1.40%
   * - ``bev_fuser`` unjudged DRC markers, SLVT share
     - 72,643, 10.6%
     - 71,406, 10.0%
   * - flat timing, setup SS / hold FF
     - +12.7 / +4.8 ps
     - +12.7 / +7.8 ps (+8.2 ps in shift)
   * - flat hold FF into the mapper: ``rad_fill_``, ``cam_fill_``, ``req_``
     - +7.9, +8.3, +10.5 ps
     - +7.8, +8.1, +9.7 ps
   * - registers off the mean, SS / TT / FF
     - 27.2 / 31.3 / 33.0 ps
     - 23.5 / 28.8 / 31.2 ps
   * - boundary skew over every link, SS / TT / FF
     - 29.8 / 32.9 / 42.5 ps (flow of 16a9e24)
     - 26.0 / 32.8 / 43.3 ps
   * - SRAM clock lead at SS: banks, camera SRAMs
     - 30 to 36 ps, 39 to 41 ps
     - 30 to 36 ps, 45 to 46 ps
   * - one-sided view check, most optimistic port: bank, mapper, top
     - 37.3, 22.3, 80.3 ps
     - 1.0, 0.0, 0.9 ps

The partitions' sign-off figures equal release 1.1's. The power and drop figures and
every path through an SRAM rest on the SRAMs' typical-only model and are estimates.
The top lost 29.6 ps of setup against release 1.1, as the partitions' setup arcs now
carry their own derates, and gained 3.5 ps of hold. Flat hold at FF is now set by
``rad_fill_data[236]`` into the mapper (+7.8 ps), where release 1.1's worst hold lay
inside the top. The boundary skew at TT and FF is set by the top's reset synchronizer
(``u_reset_stations.u_reset_sync.stage2``) into the mapper's ``rfill_valid``, 43.3 ps
at FF, and at SS by ``psum`` from bank 3 into the merge.

Release runs
------------

``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` on the build:

.. code-block:: text

  SIGNOFF PASS bev_mapper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_fuser: 30 passed; not applicable: frozen, antenna, rebuilt, faults

View check
----------

``make -j3 view-check`` on the build (build/view_check) passes at every level. The
twelve clock tree reports lie within 10 ps: the top's within 2.8 ps (earliest falling
``clk`` at SS), the partitions' within 0.05 ps. No port gives more than 1 ps more slack
through a view than in flat timing. The largest differences, view slack less flat
slack, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Most optimistic
     - Most pessimistic
   * - ``bev_bank``
     - 1.0, every interface's output at SS setup
     - 3.0, ``scan_in[0]`` at FF hold
   * - ``bev_mapper``
     - none
     - 2.3, ``req_coord[15]`` at FF hold
   * - ``bev_fuser``
     - 0.9, ``req_valid`` at FF hold in shift mode
     - 2.9, ``req_valid`` at SS setup

The top's west inputs, 6.2 ps optimistic at SS setup in the first build below, read
2.3 to 2.9 ps pessimistic, and ``req_ready`` at FF hold 0.8 ps pessimistic.

Hand-off
--------

``make handoff SIGNOFF_DIR=build/release`` wrote the three folders with manifests that
name the release runs' verdicts (PASS) and the commit 45cbe2b. ``make -j6
handoff-check`` ran the 18 load sessions with the sign-off installation hidden, all
LOAD-PASS, and ``make handoff-check-timing`` found all 48 worst port slacks of the
hand-off views within 0.001 ps of the database's at SS and FF (its limit is 1.0 ps).
``make picture`` drew runs/bev_fuser-layout.png from the top's merged GDS.

``make -k check-negative`` on the build caught every bad input but stopped in
``check-negative-view``, whose tree-path cases lacked the line that
flow/tree_paths.py asks for since the tree paths are derated. Commit 524cc85 adds the
line and a case without it. ``make -k check-negative`` of commit ebb7369 on the same
build, which rebuilt nothing, then passed with 61 bad inputs caught.

First build
-----------

The first release 1.2 build, of commit b177ed7 with the Makefile fix a6a5845, came from
two ``make signoff`` runs in one build folder: the first stopped in the bank's views
stage, where ``$(STA)`` was still empty. Its views had scalar check arcs. Every level
gave SIGNOFF PASS with ``--release`` (the top after its record was renewed in bebf784
from +100.2 to +72.4 ps), the hand-off passed its load and timing tests, and the view
check passed at the partitions but failed at the top: its view gave the west inputs up
to 6.2 ps more setup slack at SS than flat timing (``req_valid`` 202.5 against
196.3 ps) and ``req_ready`` 1.2 ps more hold at FF. The cause was the slews at the
mapper's pins (runs/timing-views.rst, Arcs over the slews at the pins). Its mapper
had 1.9 ps less setup (+19.4 ps) and 0.6 ps less hold than release 1.1's, and its
flat timing gave hold +8.0 ps at FF and a boundary skew of 26.9 / 36.0 / 45.2 ps.

Not run
-------

A run on another kind of machine.

Release 1.2
===========

Release 1.2 is the build of commit b177ed7 with the Makefile fix of a6a5845, from a
fresh clone inside the project's workspace with an empty build folder, on the same
15-core AMD EPYC machine as release 1.1, ``NUM_THREADS=8``. Its views carry each
level's own timing (runs/timing-views.rst, Views from the level's own timing), the
top is built and signed off on the partitions' new views, and the top repairs hold
into the partitions with 16 ps of uncertainty at their pins (24 in 1.1).

The build did not run in one piece. ``make signoff`` at b177ed7 started at 09:54 and
stopped at 10:45 in the bank's views stage: the views rule called the edge script
through ``$(STA)``, which was still empty where the level rules are expanded. Commit
a6a5845 sets ``STA`` at the Makefile's head and changes no other build input (it also
carries record text). ``make signoff`` was run again at a6a5845 in the same clone and
build folder. It kept every stage that the first run had finished, ran the partitions'
views, the mapper's last ECO round onward, the whole top, and all checks; the build
ended at 11:36. So the release is one build folder from empty, but from two ``make
signoff`` runs, not the single clean run that the release asks for.

Every step passed except two. The top's sign-off failed its record check only: its
setup slack moved from the recorded +100.2 ps to +72.4 ps, as the partitions' setup
arcs now carry their own derates. ``signoff run signoff/bev_fuser.toml --record --only
timing`` renewed the figure (bebf784). ``flat-skew`` failed as listed in
``signoff/pending``. The lock check ran (the clone lies inside the workspace).

.. code-block:: text

  PASS signoff-bev_mapper 515 s
  PASS signoff-bev_bank 533 s
  FAIL signoff-bev_fuser 965 s      record: setup_slack_ns 0.072392, recorded as 0.10015
  PASS scan-bev_bank 10 s
  PASS scan-bev_mapper 13 s
  PASS scan-bev_fuser 492 s
  PASS xsim 2 s
  PASS slvt 4 s
  PASS utilization-bev_bank 14 s
  PASS utilization-bev_mapper 22 s
  PASS top-loads 11 s
  PASS ir 1 s
  PASS flat-slack 354 s
  FAIL flat-skew 3 s

From the three sign-off runs of ``make signoff``::

  SIGNOFF PASS bev_mapper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL bev_fuser (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Figures beside release 1.1
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (4b7846c)
     - Release 1.2 (a6a5845)
   * - ``bev_mapper`` setup SS / hold FF, power, drop
     - +21.3 / +8.2 ps, 15.7 mW, 0.37%
     - +19.4 / +7.6 ps, 15.7 mW, 0.37%
   * - ``bev_bank`` setup SS / hold FF, power, drop
     - +12.0 / +8.1 ps, 36.9 mW, 0.65%
     - +12.0 / +8.1 ps, 36.9 mW, 0.65%
   * - ``bev_fuser`` setup SS / hold FF, power, drop
     - +100.2 / +4.8 ps, 194.8 mW, 1.40%
     - +72.4 / +8.2 ps, 194.9 mW, 1.40%
   * - flat timing, setup SS / hold FF
     - +12.7 / +4.8 ps
     - +12.7 / +8.0 ps (func and shift)
   * - flat hold FF into the mapper: ``rad_fill_``, ``cam_fill_``, ``req_``
     - +7.9, +8.3, +10.5 ps
     - +9.7, +9.6, +11.6 ps
   * - registers off the mean, SS / TT / FF
     - 27.2 / 31.3 / 33.0 ps
     - 23.6 / 29.1 / 31.5 ps
   * - boundary skew over every link, SS / TT / FF
     - 29.8 / 32.9 / 42.5 ps (flow of 16a9e24)
     - 26.9 / 36.0 / 45.2 ps
   * - one-sided view check, partitions, most optimistic port
     - bank 37.3 ps, mapper 22.3 ps
     - bank 1.0 ps, mapper 0.0 ps

The bank's database is the same as release 1.1's, figure for figure. The mapper's
differs by its ECO rounds, whose script changed in comments only, and lost 1.9 ps of
setup and 0.6 ps of hold. The power and drop figures and every path through an SRAM
rest on the SRAMs' typical-only model and are estimates.

Flat hold at FF rose from +4.8 to +8.0 ps. The worst hold is inside the top as before,
and the west inputs into the mapper gained 1.1 to 1.8 ps with the repair against the
derated views at 16 ps of uncertainty. The boundary skew at FF is set by the top's
reset station (``u_reset_stations.ready_stage``) into the mapper's fill valid
registers, 45.2 ps; the psum link from bank 3 into the merge reads 32.7 ps.

Release runs
------------

``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` on the build,
the top after its record was renewed:

.. code-block:: text

  SIGNOFF PASS bev_mapper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  SIGNOFF PASS bev_fuser: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every level signs off with ``--release``, the lock included.

View check
----------

``make -j3 view-check`` on the build (build/view_check): the twelve clock tree
reports lie within 10 ps, and the partitions' slack reports pass, no port giving
more than 1.0 ps more slack through a view than in flat timing (bank ``nbr_out[31]``
and three other outputs at SS setup, 1.0 ps), with at most 3.0 ps of pessimism. The
top's report fails::

  bev_fuser  SS setup  func  req       in  req_valid               202.5    196.3       -6.2  OPTIMISTIC
  bev_fuser  SS setup  func  rad_fill  in  rad_fill_data[83]       157.9    153.4       -4.5  OPTIMISTIC
  bev_fuser  SS setup  func  cam_fill  in  cam_fill_cell[8]         80.9     77.1       -3.7  OPTIMISTIC
  bev_fuser  SS setup  func  scan      in  scan_in[1]              228.5    222.8       -5.8  OPTIMISTIC
  bev_fuser  FF hold   func  req       out req_ready               132.8    131.5       -1.2  OPTIMISTIC
  bev_fuser  FF hold   func  rad_fill  in  rad_fill_data[232]        7.9      9.7       +1.8  ok
  bev_fuser  FF hold   func  cam_fill  in  cam_fill_data[79]         7.8      9.6       +1.8  ok
  VIEW-ERROR 10 ports with more slack in the view than in flat timing, by more than 1 ps

The same four inputs fail in shift mode, and ``req_ready`` in both modes. The west
inputs' hold at FF, 16.9 ps optimistic through the release 1.1 views, is now 1.8 to
3.4 ps pessimistic. Their setup at SS is 3.7 to 6.2 ps optimistic, each through the
mapper's view. The likely cause, not confirmed: the views' check arcs are scalars
and take no input slew, and inside the top the mapper's inputs are driven through the
west strip's wires, slower than the driving cell that the mapper's own arcs were
measured with. ``req_ready`` at FF hold is 1.2 ps optimistic; its path runs through the
mapper's view, whose clock-to-output arc the top's session times at the top's clock
slew. Neither was traced to a fix in this release.

Hand-off
--------

``make handoff SIGNOFF_DIR=build/release`` wrote the three folders with manifests that
name the release runs' verdicts (PASS) and the commit bebf784. A first ``make handoff``
stopped at the top's manifest, which read the top's report of ``make signoff``, whose
record check had failed before the renewal. ``make -j6 handoff-check`` then ran the 18
load sessions with the sign-off installation hidden, all LOAD-PASS, and ``make
handoff-check-timing`` found every worst port slack of the hand-off views within
0.001 ps of the database's at SS, TT and FF (its limit is 1.0 ps).

Not run
-------

A single uninterrupted ``make signoff`` of the final commit, a second ``make signoff``
that rebuilds nothing to show every step passing after the record renewal, and a run
on another kind of machine.

The mapper's two layouts: access points written by the incremental global route
================================================================================

Clean builds of one commit on one kind of machine (a 15-core AMD EPYC, eight threads a
stage) routed the mapper to one of two layouts, routing sum a8322033 or 37580204, and
the top's timing-driven placement then made another top of each. The runs below find
where the two part and test the global route stage of commit c102cb7, which runs its
last whole route in a new session on the access points of pin access of the whole
placement (``flow/global_route.tcl``, ``route_from_placement`` in
``flow/pin_access.tcl``).

Every run below starts from the mapper's ``cts.odb`` of the clean build of commit
9229ebe (runs/clean-build-622b86f.rst), md5 05c89b41, copied into a scratch folder, and
ran on the same 15-core machine. The databases and logs are not committed.

Where the two layouts part
--------------------------

1. The global route stage of commit e2127c7 (one session: pin access, a whole route,
   repair of design rules, setup and hold, each followed by detailed placement inside
   an incremental global route, then a whole route again), run twice side by side at
   eight threads:

   .. list-table::
      :header-rows: 1

      * - Run
        - First whole route
        - Last whole route
        - Placement sum
      * - 1
        - 193,224 um
        - 198,466 um, usage 1,059,739
        - 70cf23c7
      * - 2
        - 193,224 um
        - 198,465 um, usage 1,059,738
        - 70cf23c7

   The two logs are equal but for run times and these lines; the repairs gave the same
   cells and the same placement. The builds' logs hold the same two results: 198,466 um
   in the builds that routed the mapper to 37580204, 198,465 um in those that routed it
   to a8322033.
2. A dump of each run's ``global_route.odb`` (every cell with its master, place and
   orientation, every net with its pins, every pin's preferred access points) differs
   in four lines only: the preferred access points of both pins of
   ``clkbuf_leaf_49_pipe_clock``, a BUFx8 that the stage's detailed placement turned
   from R180 (in ``cts.odb``) to MX without moving it. Run 1 holds A at (45, 45) and Y at
   (621, 45), run 2 A at (45, 225) and Y at (621, 81), in database units from the cell's
   origin. ``cts.odb`` holds no access point, so these were written by the pin access
   that the incremental global route runs on the cells that detailed placement moved or
   turned.
3. A whole global route of each database in a new session, with no pin access, twice
   each at three threads: run 1's database gave 198,166 um and guides d6c446dc both
   times, run 2's gave 198,165 um and guides 1ce3adc9 both times. The route follows the
   access points that the database holds, and it repeats on equal ones.
4. Pin access of the whole placement, then a whole global route, in a new session on
   each database at six threads: both gave 198,166 um and guides d6c446dc. Pin access of
   the whole placement in a new session gave the same access points from either
   database.

The stage of commit c102cb7
---------------------------

The stage now runs in two sessions. The first repairs as before and writes
``global_route_repaired.odb``; the second reads it, runs pin access of the whole
placement and the whole global route, and writes ``global_route.odb``. It ran twice
side by side at seven threads (the first session) and five (the second), and the
detailed route stage (``flow/route.tcl``, unchanged) on each result at seven threads:

.. list-table::
   :header-rows: 1

   * - Run
     - ``global_route_repaired.odb``
     - Whole route in the new session
     - Detailed route
   * - 3
     - clkbuf_leaf_49_pipe_clock A (45, 45), Y (621, 45)
     - 198,466 um; guides 52c61669
     - routing sum 37580204
   * - 4
     - clkbuf_leaf_49_pipe_clock A (45, 225), Y (621, 81)
     - 198,466 um; guides 52c61669
     - routing sum 37580204

The repair session still wrote the two results of step 2, but the route session gave
the same access points, the same cells and nets and the same guides from both, and the
detailed route the same layout: routing sum 37580204, that of release 1.3's mapper. The
two ``global_route.odb`` files still differ in their bytes in content that the dump
does not cover. The detailed route runs its own pin access and did not see it.

The whole route of the new session (198,466 um) is not the route of step 4 (198,166 um).
Step 4's session read no Liberty and no constraints; the stage's session reads both.
Its guides (52c61669) are those of run 1's database and of the clean 9229ebe build's
``global_route.odb``.

What is tested and what is not
------------------------------

- ``make check-negative-guides`` (in ``make ci``) writes one small placement of kit
  cells twice: once with the access points of pin access on that placement, once with
  those of pin access before one cell was turned from R0 to MY. The stage's route step
  (``route_from_placement``) gives equal access points and guides from both; a stand-in
  that routes on the access points as the database holds them, as the stage did before,
  is caught with the access points of the turned cell differing.
- The cause of the race inside the incremental pin access was not traced in the router.
  Steps 1 and 3 and four earlier builds (two of each layout) show that it goes either
  way on this cell.
- The partitions' and the top's ECO (``flow/eco.tcl``) and revision 2's ECO route
  legalise new cells inside an incremental global route in the same way, and route them
  in detail in the same session. No build has been seen to differ there.
- Runs 3 and 4 show the stage repeating on one input. That the whole build repeats is
  shown by two clean builds of commit c102cb7 (runs/clean-build-c102cb7.rst).

Clean build
===========

``make signoff`` ran in a fresh clone of commit 4760c45 with build/ linked to an
empty folder outside the clone, at the default of eight threads a stage, the
partitions side by side (``make -j3`` of every level's GDS and views) and the top
after both partitions' views. The machine was a new one of the same kind (15 cores,
48 GB, Xeon at 2.0 GHz), on which the flow had not run before. Nothing of an earlier
build was present.

The build went from synthesis to every level's GDS and views in one run, 2 h 28 min,
with every ECO stage in and nothing given on the command line. The check phase then
stopped before its first check, on the rule that writes the cell models for the
simulations::

  mv: cannot stat 'build/checks/cells/asap7.v.22014.new': No such file or directory
  make[1]: *** [flow/checks.mk:30: build/checks/cells/asap7.v] Error 1

The rule wrote the models to a temporary name with the shell's process number and
moved it on the next recipe line, which runs in another shell with another number.
Earlier builds had the file from a check run before the rule was added, so the fault
showed first here. Commit 78c3505 writes and moves in one shell. A second
``make signoff`` in the same clone, after pulling that commit, rebuilt nothing (every
stage's stamp of its inputs' content matched) and ran every check. The verdicts
below are from that second run.

Stage times
-----------

Wall time in minutes from the first run's start, taken from the stages' logs. Each
stage ran at eight threads. The two partitions ran side by side, and the top's
synthesis beside them.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``bev_bank``
     - ``bev_mapper``
     - ``bev_fuser``
   * - synthesis
     - 1.4
     - 2.3
     - 0.6
   * - floorplan, grid, scan
     - 0.9
     - 0.8
     - 1.7
   * - global and detailed placement
     - 2.7
     - 4.6
     - 3.8
   * - clock tree and repair
     - 3.2
     - 3.7
     - 9.9
   * - global route and repair
     - 14.0
     - 12.3
     - 5.6
   * - detailed route
     - 40.8
     - 37.0
     - 28.4
   * - routed ECO (extraction and three rounds)
     - 27.9
     - 25.6
     - 1.6
   * - finish, GDS, views
     - 3.5
     - 3.7
     - 2.2
   * - done at
     - 94.5
     - 90.0
     - 147.8

The top's floorplan waited for both partitions' views (94.5 min). Peak memory was
14.4 GB. The checks ran four at a time in 52 minutes, most of it the top's sign-off (35.6 minutes, DRC the last of its checks). Detailed routing took
2.4 to 2.7 times as long as on the machine of the earlier clean build (runs.csv rows
clean-bank and clean-mapper), with the same thread count.

Verdicts
--------

The second run's summary, one line a step (build/signoff/steps), exit status 2:

.. code-block:: text

  PASS signoff-bev_mapper 898 s
  PASS signoff-bev_bank 989 s
  PASS signoff-bev_fuser 2137 s
  PASS scan-bev_mapper 30 s
  PASS scan-bev_bank 22 s
  PASS scan-bev_fuser 668 s
  PASS xsim 2 s
  PASS slvt 9 s
  PASS utilization-bev_mapper 54 s
  PASS utilization-bev_bank 35 s
  PASS top-loads 20 s
  PASS ir 0 s
  PASS flat-slack 276 s
  FAIL flat-skew 9 s

The sign-off's last lines:

.. code-block:: text

  SIGNOFF PASS bev_mapper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_fuser: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top now passes ``levels`` as well, which reads both partitions' own runs. Flat
timing meets setup and hold at SS and FF in both modes and misses only the two skew
targets, which stand in signoff/pending as ``flat-skew`` (runs/clock-skew.rst):

.. code-block:: text

  build/flat/slow_func.rpt: setup 15.8 ps, hold 22.6 ps, register arrival 31.1 ps, boundary skew 49.3 ps
  build/flat/slow_shift.rpt: setup 691.6 ps, hold 26.4 ps, register arrival 31.2 ps, boundary skew 49.3 ps
  build/flat/fast_func.rpt: setup 241.1 ps, hold 3.8 ps, register arrival 31.7 ps, boundary skew 46.0 ps
  build/flat/fast_shift.rpt: setup 822.3 ps, hold 5.0 ps, register arrival 31.8 ps, boundary skew 46.0 ps

The summed drop (``make check-ir``):

.. code-block:: text

  build/signoff/bev_bank/report.json       worst  top 1.24% + partition 0.70% = 1.94%
  build/signoff/bev_mapper/report.json     worst  top 1.24% + partition 0.36% = 1.61%

Repeatability
-------------

The earlier clean build (commit c311312, with the top's ECO and checks at 83c80c2 and
fe8f6ee) ran on another machine, whose build folder is gone, as are the 867efee
databases of the last sign-off before it. Only the figures can be compared:

.. list-table::
   :header-rows: 1

   * - Figure
     - 867efee
     - earlier clean build
     - this build
   * - bank setup SS / hold FF
     - +11.7 / +7.8 ps
     - +11.7 / +7.8 ps
     - +11.7 / +7.8 ps
   * - bank routed wire
     - 266,345 um
     - 266,345 um
     - 265,482 um
   * - mapper setup SS / hold FF
     - +11.4 / +8.3 ps
     - +11.4 / +8.3 ps
     - +11.4 / +8.3 ps
   * - mapper routed wire
     - 145,733 um
     - 145,736 um
     - 145,737 um
   * - top setup SS / hold FF, partitions by their views
     - +82.5 / +8.2 ps
     - +76.8 / +9.3 ps
     - +76.8 / +9.3 ps
   * - top cell area, wire length
     - 1,590.2 um², 159,630 um
     - 1,520.2 um², 155,387 um
     - 1,520.2 um², 155,387 um
   * - power: bank, mapper, top with both
     - 37.2, 15.6, 195.9 mW
     - 37.2, 15.6, 195.6 mW
     - 37.2, 15.6, 195.6 mW
   * - static drop: bank, mapper, top
     - 0.70%, 0.36%, 1.90%
     - 0.70%, 0.36%, 1.24%
     - 0.70%, 0.36%, 1.24%
   * - flat setup worst, SS func
     - +15.8 ps
     - +15.8 ps
     - +15.8 ps
   * - flat hold worst, FF func / shift
     - +0.2 / -0.2 ps
     - +3.8 / +5.0 ps
     - +3.8 / +5.0 ps
   * - registers off the mean, SS / FF
     - 60.8 / 38.1 ps
     - 31.1 / 31.7 ps
     - 31.1 / 31.7 ps
   * - boundary skew, SS / FF
     - 73.6 / 45.5 ps
     - 49.3 / 46.0 ps
     - 49.3 / 46.0 ps

The top differs from 867efee on purpose. Its trunk now balances to the partitions'
boundary-register arrival (runs/clock-skew.rst) and its M7 straps are twice as dense
(section Top ECO and grid). That moved the top's setup, hold, area, drop and skew and
closed the flat hold miss.

Between the two clean builds every slack and skew figure repeats. The bank's
detailed route came out 863 um shorter, with the same slacks. The likely cause is
the detailed router's eight threads, whose order of work can differ on another
machine, but the two route databases could not be compared, so this was not traced.
Each level's sign-off compares its figures with
runs/signoff.csv within its tolerances (``record``), and it passed at every level.

The earlier clean build was compared byte for byte with the 867efee databases on its
own machine. Every database through detailed placement was identical, and so were
the bank's synthesis, floorplan and placement. From the clock tree on, the bank's
database differed in two hold buffers of the west strip, which ``optimize_mirroring``
flipped differently (``hold5433`` to FS for S, ``hold6243`` to FN for N), a tie in
wire length that it settles differently from run to run. The routed wire length,
every slack of the ECO rounds, the final netlist and the Liberty views were
nevertheless identical. The earlier note that the bank's floorplan database was not
byte-identical on a rerun compared an original with a rerun at two threads. At the
same thread count the floorplan repeats.

Earlier runs
------------

The first ``make signoff`` from a fresh clone, at commit c311312 on the earlier
machine, built both partitions to their views in 38.2 and 37.4 minutes and the top
through detailed routing, and stopped at the top's routed extraction::

  Error: extract.tcl, 3 can't read "::env(BLOCKS_DIR)": no such variable

The Makefile exports ``BLOCKS_DIR`` to every recipe since commit 83c80c2. The second
run resumed at the top's ECO and ran the checks. The bank's scan check and the reset
simulation then wrote the cell models at once, which 781f27b cured by building them
once ahead of the checks, and the top's sign-off failed only its record of the cell
area and wire length, which the new trunk and grid changed. The top was signed off
again with ``--record``. A third run rebuilt nothing, passed every check but flat
timing, whose one step failed on the skew targets alone. Flat timing is now two steps,
``flat-slack`` and ``flat-skew``, so that the summary shows which part fails.

Top ECO and grid
----------------

The top's ECO stage had stopped with DRT-0206 (checkConnectivity) in an earlier
session, when the ECO was one session for both corners. The three-round ECO of the
flow, run by hand on the 867efee top's routed database, finished without an error.
It found nothing to repair, yet its detailed route of the unchanged top took 9
minutes, with violations made and cleared on the way. The ECO now skips the detailed
route when no net was touched. In both clean builds the top's ECO read +76.8 ps of
setup at SS and +9.3 ps of hold at FF, changed no cell and routed nothing again.

The top's drop was 1.90% at the banks' centres. The sign-off analysis feeds each
partition's current into its M6 supply pins at the partition's centre. Repeating the
analysis on the 867efee top with one layer's resistance set to almost nothing showed
where the drop lies:

.. list-table::
   :header-rows: 1

   * - Layer taken as ideal
     - worst VDD drop
   * - none
     - 1.90%
   * - M6 (the partitions' supply pins)
     - 0.56%
   * - M7 straps
     - 1.65%
   * - M8 straps
     - 1.68%
   * - M9 straps and V8
     - 1.67%
   * - V6 (the stacks onto the partitions' pins)
     - 1.73%
   * - V7
     - 1.87%

Most of it was the 0.288 um M6 pin, 1.3 ohm/um, between a bank's centre and the
nearest M7 VDD strap 4.9 um away (10.8 um pitch a supply). The top's M7 straps now
run every 5.4 um a supply, the partitions' own M6 pitch, which doubles the stacks onto
the partitions' pins, and their offset is taken from the first bank's centre, so that
each bank's centre lies 1.35 um from a VDD and a VSS strap (the banks stand 21.6
pitches apart). The feed array of 20 um stayed as it was.

.. list-table::
   :header-rows: 1

   * - Static drop
     - 867efee
     - clean build
   * - top, worst rail
     - 1.90% (VDD), 1.83% (VSS)
     - 1.24% (VDD, u_bank2), 1.18% (VSS, u_bank3)
   * - top with bank / with mapper (``make check-ir``)
     - 2.60% / 2.26%
     - 1.94% / 1.61%

Not checked here: the DRC deck ran on the windows that sign-off samples, the scan
check shifts only, and the paths through the SRAMs rest on their typical-only model,
so those slacks and the power and drop figures are estimates. Nothing was compared
byte for byte with the earlier build, whose databases are gone.

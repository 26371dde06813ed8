Release 1.1
===========

Release 1.1 is one ``make signoff NUM_THREADS=8`` of commit 4b7846c from a fresh clone
with an empty build folder, on a 15-core AMD EPYC machine. It built every level to its
GDS and views in 1 h 51 min (the partitions side by side, then the top on their routed
views, every ECO stage included) and ran the checks in 37 min. The commits after
4b7846c change records only (``runs/``, ``signoff/pending``); no input of a build stage
differs.

In that run every step passed except two. The top's sign-off failed only its record
check: its setup slack had moved from the recorded +81.3 ps (trial build) to +100.2 ps,
beyond the 2% of the period that the check allows. ``signoff run signoff/bev_fuser.toml
--record --only timing`` renewed the figure (commit 2469c7e). ``flat-skew`` failed as
listed in ``signoff/pending``. The clone lay outside the project's workspace, where the
lock's reference copy is not found, so the lock check was not applicable in those runs.
``make signoff`` was then run again at commit 732b07c, from a clone of the same commit
inside the workspace on the same build folder: it rebuilt nothing and ran every check
again (below).

Sign-off
--------

``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` on the databases
of the build, the partitions at 4b7846c and the top at 2469c7e:

.. code-block:: text

  SIGNOFF PASS bev_mapper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_fuser: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Wall time (min)
     - Setup SS / hold FF (ps)
     - Power, TT (mW)
     - Static drop, worst rail
     - Cell area, wire
     - DRC windows, unjudged markers
   * - ``bev_mapper``
     - 1.0
     - 16.5
     - +11.4 / +8.3
     - 15.6
     - 0.36%
     -
     - 36 of 72, 13,309 in 12 rules
   * -
     - 1.1
     - 6.4
     - +21.3 / +8.2
     - 15.7
     - 0.37%
     - 3,911.6 um², 148,545 um
     - 36 of 72, 13,900 in 13 rules
   * - ``bev_bank``
     - 1.0
     - 18.0
     - +11.7 / +7.8
     - 37.2 (23.9 SRAM)
     - 0.70%
     -
     - 36 of 144, 11,379 in 13 rules
   * -
     - 1.1
     - 8.3
     - +12.0 / +8.1
     - 36.9 (23.9 SRAM)
     - 0.65%
     - 3,142.6 um², 252,450 um
     - 36 of 144, 10,112 in 13 rules
   * - ``bev_fuser``
     - 1.0
     - 37.7
     - +76.8 / +9.3
     - 195.6
     - 1.24% (VDD), 1.18% (VSS)
     - 1,520.2 um², 155,387 um
     - 164 of 819, 153,843 in 18 rules
   * -
     - 1.1
     - 19.5
     - +100.2 / +4.8
     - 194.8 (187.3 in the partitions and SRAMs)
     - 1.40% (VDD), 1.38% (VSS)
     - 1,562.9 um², 157,995 um
     - 164 of 819, 72,643 in 16 rules

The wall times of 1.1 ran on a machine with the other levels' runs beside them for
part of the time, and those of 1.0 on another machine; they are not a speed comparison.
The power and drop figures and every path through an SRAM rest on the SRAMs'
typical-only model and are estimates. Not applicable, by the tool's own reasons:
antenna (the kit has no antenna rules), frozen and rebuilt (nothing is frozen or
rebuilt), faults (no fault is listed), levels in the partitions (no hardened block
below them) and macros in the mapper (it has no SRAM).

The top's hold slack at FF fell from +9.3 to +4.8 ps; the worst path is a scan input
of the merge (``u_radar_merge.g_channel[11].held[3]``, ``SI``). Its drop rose from
1.24% to 1.40% with the grid of bar cuts in V6 and fewer cuts in V7, which halved the
unjudged DRC markers (runs/drc-markers.rst). Summed with a partition's own, the drop
is 2.05% (bank) and 1.77% (mapper) of the specification's 3% (``make check-ir``).

``make drc-markers`` sorted the top's 72,643 unjudged markers by what they lie on: the
partitions' own layouts 23,350, the grid's V4, V2 and V5 stacks 25,872, the grid's V7
13,204 (6,022 of them over the partitions), the top's cells 6,246, its signal wires
3,862 and the SRAMs' pins 109. No V6.M7.AUX.2 marker remains; V4.M5.AUX.2 is the
largest rule at 25,661 (runs/drc-markers.rst).

Own checks
----------

The summary of ``make signoff`` at 732b07c (nothing rebuilt):

.. code-block:: text

  PASS signoff-bev_bank 609 s
  PASS signoff-bev_mapper 613 s
  PASS signoff-bev_fuser 1287 s
  PASS scan-bev_bank 10 s
  PASS scan-bev_mapper 13 s
  PASS scan-bev_fuser 554 s
  PASS xsim 1 s
  PASS slvt 4 s
  PASS utilization-bev_bank 13 s
  PASS utilization-bev_mapper 23 s
  PASS top-loads 9 s
  PASS ir 0 s
  PASS flat-slack 187 s
  FAIL flat-skew 2 s

The three sign-off runs there gave SIGNOFF PASS with 29, 28 and 30 checks passed, the
lock included.

Scan shifts through every chain: bank 983 and 984 flops, mapper 1,341 and 1,342, top
6,123, 6,128 and 82 (``cfg_clk``). SLVT: top 10.6% of its cells.

Flat timing
-----------

Both levels flat (``make flat``), the partitions' netlists and SPEF under their
instances:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.1
   * - setup worst, SS func
     - +15.8 ps
     - +12.7 ps (inside bank 1)
   * - hold worst, FF func / shift
     - +3.8 / +5.0 ps
     - +4.8 / +4.8 ps (``u_radar_merge.g_channel[11].held[3]``, ``SI``)
   * - hold worst, SS func / shift
     - +22.6 / +26.4 ps
     - +22.5 / +22.5 ps
   * - registers off the mean, SS / FF
     - 31.1 / 31.7 ps
     - 27.2 / 33.0 ps
   * - boundary skew, SS / FF
     - 49.3 / 46.0 ps
     - 28.2 / 34.4 ps (``psum`` from bank 3 into the merge)
   * - SRAM lead, banks / camera, SS
     - 74 to 87 / 18 to 21 ps
     - 30 to 36 / 39 to 41 ps

At SS every register lies within the specification's 30 ps of the mean arrival
(415.8 ps). The top's registers average 416.1 ps, against 433.4 ps in the trial build,
because the ECO's size round now balances the top's branches on the extracted wires
(runs/clock-skew.rst, Top branches balanced on extraction). At FF the top's registers
lie 8.6 ps after the mean of both levels and the latest, in the merge, 33.0 ps after
it. The boundary target of 10 ps is met at SS between neighboring banks on ``nbr``,
``rfill`` and ``cfill`` (within 1.3 ps), and missed on those buses at FF between banks
2 and 3 (11.2 ps), from the mapper into bank 0 (up to 21.5 ps on ``rfill``), on ``psum``
between banks (up to 13.0 ps at SS and 18.1 ps at FF) and most at bank 3's ``psum``
into the merge. Both misses stand in ``signoff/pending`` (``flat-skew``) with their
cause.

Timing views
------------

``make view-check`` on this build compared every level's Liberty views at SS, TT and FF
with the timing of the database they were written from, the top's with flat timing of
both levels: all nine reports within tolerance. The top's ``clk`` clock tree paths:

.. list-table::
   :header-rows: 1

   * - ``bev_fuser``, ``clk`` rise (ps)
     - view
     - flat timing
     - ``write_timing_model``
   * - min, SS
     - 380.9
     - 383.2
     - 361.2
   * - max, SS
     - 441.8
     - 441.8
     - 441.8
   * - min, FF
     - 220.9
     - 220.9
     - 220.9
   * - max, FF
     - 290.0
     - 290.0
     - 290.0

The views' setup arcs at the top's west inputs give 2.2 to 7.9 ps more margin than flat
timing (``req_valid`` at SS the most), and the clock-to-output arcs lie within 0.4 ps of
it. The last column is the path that ``write_timing_model`` wrote before
``flow/tree_paths.py`` rewrote it from the registers' arrivals.

Hand-off
--------

``make handoff`` at 732b07c wrote build/handoff/LEVEL for every level from this build's
databases, each with its manifest (the top's names the partitions' views beside it).
The hand-off SDCs, one for each mode and corner, name commit 4b7846c and the database
that their reference edges came from, and read no other file. ``make handoff-check`` ran
18 load sessions (three levels, SS, TT and FF, func and shift) in OpenROAD under a mount
namespace that hides the sign-off installation: 18 LOAD-PASS. ``make
handoff-check-timing`` timed each level's hand-off views with its hand-off SDC at SS and
compared the worst port slacks with the database timed by the SDC of constraints/:

.. code-block:: text

  bev_fuser.func.slow    input setup    100.147   100.148      +0.000  cam_fill_cell[8]
  bev_fuser.func.slow    input hold      36.161    36.161      +0.000  scan_in[2]
  bev_fuser.func.slow    output setup   115.453   115.453      +0.000  req_ready
  bev_fuser.func.slow    output hold     87.481    87.481      +0.000  out_data[51]
  PASS: every worst port slack of the hand-off views within 1.0 ps of the database's

Every one of the 24 comparisons (three levels, two modes, four kinds) agreed within
0.001 ps. TT and FF were not compared. No timer but OpenROAD read the SDCs.

Not run or not shown
--------------------

Release 1.1 ran on one kind of machine only. How far the top's figures move on another
kind of CPU is given for release 1.0 in the README (Repeatability); the flat hold margin
of +4.8 ps at FF was not shown on another machine. The SRAM figures are estimates. The
scan check shifts only. DRC ran on the windows that the sign-off samples.

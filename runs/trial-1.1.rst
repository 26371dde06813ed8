Trial build toward release 1.1
==============================

The changes for release 1.1 were built together once, in one build folder that started
empty, before a clean build of the release itself. The partitions were built up to
placement at commit 2dc0d8e and from the tree stage on at 10ea205, and the top at
edb9a19 (its ECO again after a route failure, below), with ``make signoff NUM_THREADS=8`` on a 15-core AMD EPYC machine. Each
stage ran on the files of its commit. The stamps hold the content of every input, so a
clean build of the last commit gives the same databases on this kind of machine, but
this build is not that clean build and is no release. Its flat hold miss and its late
top registers led to the clock branch balance in the top's ECO (runs/clock-skew.rst,
Top branches balanced on extraction); release 1.1 (runs/release-1.1.rst) is a clean
build with that change.

The changes over release 1.0:

* The partitions' trees (flow/cts.tcl): the bank's SRAM clock pins hang on a branch of
  their own from the clk port, and the register tree of each partition is padded by
  branch (runs/clock-skew.rst, section Fourth attempt).
* The top's tree (flow/top/cts.tcl): the camera SRAMs hang on a branch of their own off
  the trunk, padded toward 50 ps ahead of the mean register arrival.
* The top's ECO repairs hold into the partitions with 16 ps of clock uncertainty at
  their clock pins, and routes the whole level again where the incremental route
  leaves a net unconnected.
* The top's grid (flow/pdn/top.tcl): M7 straps of 0.288 um with bar cuts in V6, and V7
  at a cut pitch of 0.156 um (runs/drc-markers.rst).
* The views carry the registers' clock tree paths (runs/timing-views.rst), the hand-off
  SDCs stand alone (runs/handoff.rst), and every stage's log ends with its figures
  (runs/repeatability.rst).

Partitions' clock trees, routed
-------------------------------

``make clock_strips-LEVEL CLOCK_STAGE=final CLOCK_SPEF=build/LEVEL/final.spef`` on this
build and on the 9fc8632 build, which has the flow of release 1.0. Arrivals are midway
between early and late, without the driving cell of the clk port.

.. list-table::
   :header-rows: 1

   * - Routed, ps
     - bank, 1.0 flow
     - bank, this build
     - mapper, 1.0 flow
     - mapper, this build
   * - mean register arrival, SS / TT / FF
     - 212.2 / 161.3 / 134.6
     - 218.2 / 162.2 / 131.9
     - 219.1 / 160.9 / 128.8
     - 224.6 / 165.1 / 132.2
   * - register spread, SS / FF
     - 52.4 / 47.9
     - 27.7 / 17.1
     - 25.0 / 20.0
     - 25.3 / 23.9
   * - largest distance from the mean, SS
     - 30.0
     - 15.1
     - 14.9
     - 15.8
   * - strip means, largest difference, SS / FF
     - 41.4 / 37.1
     - 7.2 / 4.5
     - 2.7 / 3.6
     - 10.8 / 6.5
   * - SRAM lead on the mean, SS
     - 73.6 to 86.7
     - 28.8 to 34.4
     - 
     - 
   * - clock buffers
     - 292
     - 299
     - 342
     - 348
   * - clock tree power at TT, SDC activity (estimate)
     - 2.535 mW
     - 2.544 mW
     - 2.962 mW
     - 2.978 mW

The bank's strips now arrive within 7.2 ps of each other at SS, against 41.4 ps, and
no bank register lies more than 15.1 ps from the bank's mean. The tree stage had given
1.6 ps between strips and an SRAM lead of 48 to 49 ps. Routing moved the strips apart
by 5.6 ps and took 15 to 20 ps of the SRAM lead, so the balance struck on placement
estimates does not hold once the tree is routed and extracted. The mapper shows the
same: its strips were 11.1 ps apart at the tree stage and 2.7 ps apart routed with the
1.0 flow, and balancing them at the tree stage to 1.9 ps left them 10.8 ps apart routed.
The clock wires' estimate at the tree stage is therefore the next cause to remove.

Flat timing
-----------

``make flat`` on this build (build/flat/CORNER_MODE.rpt), against the 9fc8632 build:

.. list-table::
   :header-rows: 1

   * - Flat timing, both levels
     - 9fc8632 build
     - this build
   * - setup worst, SS func
     - +15.8 ps
     - +12.7 ps
   * - hold worst, FF func / shift
     - +3.0 / +2.2 ps
     - -0.6 / -0.3 ps (``u_mapper/cfill_payload[0]``)
   * - mean register arrival, SS
     - 387.0 ps
     - 418.6 ps
   * - registers off the mean, SS / FF
     - 35.4 / 29.1 ps
     - 42.1 / 37.1 ps
   * - boundary skew, SS / FF
     - 51.6 / 42.7 ps
     - 42.5 / 37.2 ps
   * - SRAM lead, banks / camera, SS
     - 74 to 87 / 18 to 21 ps
     - 30 to 36 / 48 to 50 ps

At SS the partitions now agree: the mapper's and the banks' mean register arrivals
lie between 414.2 and 420.2 ps, no partition register is more than 16.8 ps from the
overall mean, and the boundary registers of neighboring banks lie within 14.4 ps
(``psum``) and 4.8 ps (``nbr``, ``rfill``, ``cfill``) of each other. What misses is
the top's own logic. Its registers arrive at 433.4 ps on average, 15 ps after the
partitions, and spread from 406.0 to 460.6 ps, so the top alone sets the 42.1 ps
from the mean and the 42.5 ps between bank 3's ``psum`` registers and the merge. The
top's trunk balances its register branches against the partitions' boundary arrivals
on estimated wires, and routing left its register branches late, as it left the
partitions' strips apart.

Flat hold at FF fails by 0.6 ps on the camera fill from the top into the mapper. The
mapper's tree moved its ``cfill_payload`` strip 11 ps later than the mapper's mean
(tree stage balance, routed as above), and the top's hold ECO, which times the mapper
by its view with 16 ps of hold uncertainty at its clock pin, found only one endpoint
to repair. The view therefore reads this hold at least 16 ps better than flat timing,
against 4 ps in the 9fc8632 build. This was not traced in this build.

The camera SRAMs now lead the top's mean register arrival by 48 to 50 ps at SS. The
banks' SRAMs lead by 30 to 36 ps, less than the plan's 50, for the reason given above.

Sign-off
--------

``signoff run signoff/LEVEL.toml`` on this build:

.. list-table::
   :header-rows: 1

   * - Level
     - verdict
     - setup SS / hold FF
     - power
     - drop
     - cells, wire
   * - ``bev_bank``
     - PASS, 29
     - +12.0 / +8.1 ps
     - 36.9 mW (37.2)
     - 0.65% (0.70%)
     - 3,142.7 um², 252,450 um (3,200.0 um², 265,482 um)
   * - ``bev_mapper``
     - PASS, 28
     - +21.3 / +8.2 ps
     - 15.7 mW (15.6)
     - 0.37% (0.36%)
     - 3,911.6 um², 148,545 um
   * - ``bev_fuser``
     - PASS, 30
     - +81.3 / +5.6 ps
     - 194.8 mW (195.7)
     - 1.40% (1.24%)
     - 1,554.3 um², 158,020 um

Figures in parentheses are the 9fc8632 build's. The bank's and the top's figures moved
beyond the record's 2%, so both were run again with ``--record`` and runs/signoff.csv
holds this build's figures. The first top run failed its levels check while the bank
was being run again into the same folder, and its power, which adds the partitions'
own reports, read 47.1 mW; that line of the record was put back and the top run
again. The clock trees' power at TT from the workload activity, as sign-off gives it,
went from 2.915 to 2.924 mW in a bank and from 3.476 to 3.492 mW in the mapper.

The top's grid change took the unjudged DRC markers from 154,080 in 17 rules to
72,603 in 16 (runs/drc-markers.rst), and its drop from 1.24% to 1.40% (VDD), within
the top's 2% share. ``make check-ir`` sums 2.05% with a bank and 1.77% with the
mapper, under the 3% limit.

The top's ECO failed in its first run. One hold buffer was placed, two nets were
routed again, and the detailed route stopped with ``[ERROR DRT-0206]
checkConnectivity error`` on ``cfg_clk``, whose pin at the root buffer it had not
reached, a net that the ECO had not touched. The router names the net on its
standard output only, so flow/eco.tcl now takes every signal wire off after such a
failure and routes the level again on its guides. The second run did that in 12
minutes with no violation.

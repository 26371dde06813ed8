Top-level DRC markers and the M7 grid
=====================================

The top's sign-off runs the kit's KLayout deck on a draw of 10 um windows and judges
only the rules that stock ASAP7 blocks do not break. The markers in the other rules
are counted and left unjudged. The figures here come from the top-level sign-off of a
rebuild of commit 9fc8632, whose flow, grid and settings are those of release 1.0. It
ended ``SIGNOFF PASS bev_fuser: 30 passed``, with the deck on 164 of the die's 819
windows:

.. code-block:: text

  PASS  drc          3 of 3 items passed, 2345 s
          note: the deck ran on 164 of the die's 819 windows; --seed draws others
          note: 154080 markers lie in 17 rules that stock blocks break too, and are not judged

Release 1.0 had 153,843 markers in 18 rules. The rebuild's routing and hence its
window draw are not identical, and the release's list of rules was not kept, so the
rule that no longer appears is not known.

Markers by rule and place
-------------------------

``make drc-markers`` sorts the sign-off's marker list (drc/violations.txt) by layer
and rule, and places each marker by its box against the top's final database. A
marker on a via array or wire of the top's own supply grid of its layer counts as
grid. Any other marker inside a partition's outline belongs to the partition's GDS,
and the rest are the top's own cells (the front-end layers up to V1) or its signal
wires. The columns are the top's M7 grid stacks (V6 and V7 arrays), the top's grid
below M6 (the V2 to V4 stacks from the rails to M5, the V4 under the SRAM pins and
the V5 from M5 to M6), the two partitions, the kit's cells at the top, the top's
signal wires and the SRAMs' abstracts.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - M7 grid stacks
     - Grid below M6
     - ``bev_bank``
     - ``bev_mapper``
     - Top cells
     - Top signal wires
     - SRAMs
   * - V7.M8.AUX.2
     - 88,055
     - 88,055
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - V4.M5.AUX.2
     - 25,593
     - 0
     - 16,843
     - 6,912
     - 1,838
     - 0
     - 0
     - 0
   * - V5.M6.AUX.2
     - 11,358
     - 0
     - 2,151
     - 5,375
     - 789
     - 0
     - 2,935
     - 108
   * - V2.M3.AUX.2
     - 9,903
     - 0
     - 6,624
     - 2,377
     - 902
     - 0
     - 0
     - 0
   * - V6.M7.AUX.2
     - 6,189
     - 6,189
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - M1.S.2
     - 3,661
     - 0
     - 0
     - 1,130
     - 764
     - 1,767
     - 0
     - 0
   * - LIG.S.4-5
     - 3,402
     - 0
     - 0
     - 1,044
     - 693
     - 1,665
     - 0
     - 0
   * - LIG.LISD.S.7
     - 1,980
     - 0
     - 0
     - 0
     - 16
     - 1,964
     - 0
     - 0
   * - M4.S.5
     - 1,766
     - 0
     - 0
     - 928
     - 350
     - 0
     - 488
     - 0
   * - M5.S.5
     - 849
     - 0
     - 0
     - 488
     - 82
     - 0
     - 277
     - 2
   * - V1.S.4
     - 634
     - 0
     - 0
     - 208
     - 136
     - 290
     - 0
     - 0
   * - V0.S.1
     - 495
     - 0
     - 0
     - 0
     - 4
     - 491
     - 0
     - 0
   * - M1.S.6
     - 69
     - 0
     - 0
     - 31
     - 9
     - 29
     - 0
     - 0
   * - M4.S.3
     - 48
     - 0
     - 0
     - 21
     - 5
     - 0
     - 22
     - 0
   * - GATE.S.1
     - 33
     - 0
     - 0
     - 22
     - 0
     - 11
     - 0
     - 0
   * - GATE.ACTIVE.S.4
     - 25
     - 0
     - 0
     - 15
     - 6
     - 4
     - 0
     - 0
   * - M4.S.4
     - 20
     - 0
     - 0
     - 7
     - 3
     - 0
     - 10
     - 0
   * - Total
     - 154,080
     - 94,244
     - 25,618
     - 18,558
     - 5,597
     - 6,221
     - 3,732
     - 110

The M7 grid's stacks carry 61% of the top's markers. Of the V7 markers, 47,303 lie
in the top's own regions (36,674 of them in the east region), 33,182 over the banks
and 7,570 over the mapper. Of the V6 markers,
2,375 lie on the banks' M6 pins, 467 on the mapper's and 3,347 on the top's own M6
straps. No M7 rule fires anywhere, on the straps or on signal wires. The partitions'
markers match their own sign-offs in kind (the same 13 rules in the bank).

The rise from 108,006
---------------------

The 867efee databases are gone, so the old grid was built again on this build's
floorplan (M7 0.544 um wide, 10.8 um a supply, offset 2.0 um, as in 867efee's
settings), and the V6 and V7 cuts of both grids were counted in the 164 windows of
this run. Both rules give one marker for each cut, which the window trials below
confirm. The window positions were taken from the sign-off's window files, and two of
them could not be told apart, so the counts are about 1.5% low.

.. list-table::
   :header-rows: 1

   * - Cuts in the sign-off's windows
     - 867efee grid
     - current grid
     - markers of this run
   * - V6 (V6.M7.AUX.2)
     - 3,310
     - 6,105
     - 6,189
   * - V7 (V7.M8.AUX.2)
     - 45,836
     - 86,725
     - 88,055
   * - Both
     - 49,146
     - 92,830
     - 94,244

The denser M7 grid adds about 43,700 markers in these windows, which is 95% of the
rise of 46,074 from 108,006 to this run's 154,080. The remainder is within what a
different window draw and routing can move. The M7 straps themselves add none.

Cause
-----

Both classes come from flow/pdn/top.tcl and ``top_strap_m7`` in
flow/settings/bev_fuser.tcl, not from the kit's cells.

V6.M7.AUX.2 asks that a V6 cut be exactly as wide as the M7 above it, across the M7.
The straps are 0.544 um wide, and ``add_pdn_connect -layers {M6 M7}`` uses the kit's
default M7_M6 rule, which makes 32 nm square cuts (3 by 2 at each crossing with
``cut_pitch_m6_m7``). Every cut is narrower than its strap and is marked. The
technology LEF offers a bar via for this, M7_M6widePWR1p152, whose cut is 0.288 by
0.032 um and exactly spans an M7 of 0.288 um. pdngen picks it only for a 0.288 um
strap.

V7.M8.AUX.2 marks every V7 under the 1.6 um M8 straps. V7 has no bar cut in the
LEF, so no array under a wide M8 can meet it, and the count follows the number of
cuts. The default M8_M7 rule fills each crossing at its 0.078 um pitch, 21 rows by 7
columns under a 0.544 um strap, 147 cuts. The same holds for the stock platform's
grids, which is why sign-off leaves the rule unjudged.

The grid below M6 (V2, V4 and V5) breaks the same kind of rule with the kit's
wide-strap vias on the rails and the M5 straps, as the partitions' grids do. It is
unchanged since 867efee and was not pursued.

Trial on copies of the grid
---------------------------

The top's grid was rebuilt with flow/pdn.tcl on a copy of the build's floorplan
database. Unchanged, it gave the same supply shapes as the build's pdn and final
databases. For each variant, the special nets and via definitions of that grid
replaced those of the final DEF, the GDS was streamed as in the Makefile's gds rule,
and four windows of 10 um with a 0.6 um margin were cut from it and run through the
sign-off's deck. A layer-by-layer XOR against the build's GDS showed differences on
V6, M7 and V7 alone (and M6 at two clipped via pads).

.. list-table::
   :header-rows: 1

   * - Variant
     - V6 at a crossing
     - V7 at a crossing
     - V6.M7.AUX.2 / V7.M8.AUX.2, window over ``u_bank1``
     - east region
     - south channel
   * - current, M7 0.544 um
     - 6 cuts
     - 147 cuts
     - 48 / 756
     - 24 / 756
     - 48 / 588
   * - M7 0.288 um, V6 pitch 0.096 um
     - 3 bars
     - 84 cuts
     - 0 / 432
     - 0 / 432
     - 0 / 336
   * - M7 0.544 um, V7 pitch 0.156 um
     - 6 cuts
     - 44 cuts
     - 48 / 224
     - 24 / 224
     - 48 / 176
   * - both changes
     - 3 bars
     - 22 cuts
     - 0 / 112
     - 0 / 112
     - 0 / 88

Every other rule gave the same count in each window for all variants (151, 700 and
458 markers), so no variant adds a class. With the bar vias at the default pitch of
0.08 um there are four bars with 8 nm of M6 beyond them, which the deck also passed.
A pitch of 0.096 um keeps three bars with 32 nm. A 0.288 um strap is an odd multiple
of the M7 width and lies in the LEF's width table.

In the sign-off's resistances a strap of 0.288 um has 1.39 ohm/um against 0.74, and
its solver counts each bar as one cut of 8.2 ohm, so a crossing onto a partition's
pin goes from 1.4 to 2.7 ohm. The V7 crossing goes from 0.056 ohm to 0.098 ohm with
84 cuts, 0.19 ohm with 44 and 0.37 ohm with 22. The effect on the drop was measured
with OpenROAD's analyze_power_grid on the same resistances and the instance powers of
this sign-off run, with the partitions' own sign-off powers (37.2 and 15.6 mW) added
and VDD fed at the grid's M9 pins. This is not the sign-off's set-up, which feeds the
bump points of signoff/bev_fuser.toml, so it reads lower. The worst point is the
centre of ``u_bank2`` in every variant, as in the sign-off. The figures rest on the
SRAMs' typical-only power and are estimates.

.. list-table::
   :header-rows: 1

   * - Worst VDD drop (estimate)
     - own analysis
     - scaled to the sign-off's 1.24%
   * - current grid
     - 1.02%
     - 1.24%
   * - M7 0.288 um, V6 bars
     - 1.10%
     - 1.34%
   * - V7 pitch 0.156 um
     - 1.07%
     - 1.30%
   * - both changes
     - 1.18%
     - 1.43%

Proposed change
---------------

The cheapest step is ``-cut_pitch 0.156`` on the top's M7 to M8 connection. It
removes 70% of the V7.M8.AUX.2 markers, about 62,000 in this draw, for about 0.06
points of drop. Narrowing the M7 straps to 0.288 um lets pdngen use the kit's bar
via. This removes V6.M7.AUX.2 altogether and 43% of the V7 markers, at a cost of
about 0.1 points. Together they would leave about 13,000 markers on the M7 grid
instead of 94,000, at an estimated 1.43% against the 2% share.

The flow files are unchanged. The markers are in rules that sign-off does not judge,
and the top passes either way. The drop was estimated with a feed that is not the
sign-off's, and only for VDD. A grid change rebuilds the top from the pdn stage
through routing and sign-off. Neither change should go in without that rebuild and
its ir and drc checks.

Making the table again
----------------------

``make drc-markers`` writes the places from ``build/bev_fuser/final.odb``
(flow/checks/drc_places.tcl) and prints both tables from
``build/signoff/bev_fuser`` (flow/checks/drc_markers.py). ``DRC_LEVEL`` selects
another level. The script fails on a missing report, a drc check that was not run,
a line of the marker list that does not parse and a marker list whose counts differ
from the report's figures. ``make check-negative-drc`` shows each of these. On a
copy of this run's folder, with the marker list cut short and with a raw marker line
put in, it stopped with:

.. code-block:: text

  drc_markers: FAIL: violations.txt holds 0 judged and 100000 unjudged markers, the report 0 and 154080
  drc_markers: FAIL: .../drc/violations.txt:4: not 'RULE X0 Y0 X1 Y1':     <value>polygon: (578.772,19.283;...

Not checked
-----------

The variants were not built past the grid and not signed off. Their DRC was run on
four hand-picked windows (three for the V7 pitch and combined variants), not on the
sign-off's draw, and their drop was estimated for VDD alone. The VSS drop and current
density were not looked at. A few markers in the margins of these windows (M3.W.1,
M3.A.1, M4.W.5 and M2.A.1) lie outside the 10 um squares, are the same in every variant and
are not in the sign-off's list, where those places lie inside its own windows. The
causes of the grid's lower classes (V2, V4 and V5) and of the cells' classes were not
examined further. The 867efee figure is compared by rebuilding its grid on today's
floorplan, not from its own marker list, which was not kept.

The grid in the flow
--------------------

Both changes were then put into flow/pdn/top.tcl and flow/settings/bev_fuser.tcl
(M7 straps of 0.288 um with the kit's bar cuts, three at a 0.096 um pitch, and V7 at
a cut pitch of 0.156 um, 22 cuts a crossing). The top of the trial build toward release
1.1 (runs/trial-1.1.rst) signed off with 72,603 unjudged markers in 16 rules, against
154,080 in 17. ``make drc-markers`` on that run lists no V6.M7.AUX.2 marker and
13,196 V7.M8.AUX.2 markers, against 88,055. The top's drop rose from 1.24% to 1.40%
(VDD), against the 1.43% estimated above.

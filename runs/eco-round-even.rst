ECO round_even
==============

Revision 2 of the top rounds each radar channel to nearest with ties to even and reads
ID 0x4245_5602 (doc/specification.rst, Radar sum, rounding and output; doc/interface.rst,
Revisions). It is made as a functional ECO on revision 1's routed top of the same build,
``build/bev_fuser/final.odb``, by the stages of ``flow/round_even.mk``. The partitions
are used as they are. The figures below are from the ECO on the release 1.2 build of
commit 45cbe2b, run with the scripts of commit 6a26427. The clean release 1.3 build of
6a26427 (runs/release-1.3.rst) rebuilt revision 1 with all 33 stage-figures lines of
the release 1.2 build equal, and its ECO gave the same stage figures, cells, nets and
slacks; only its run times differ.

The patch
---------

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Lines added / removed
   * - ``eco/round_even/rtl.patch``
     - ``bev_radar_merge.sv``, ``bev_pkg.sv``
     - 9 / 4
   * - ``eco/round_even/model.patch``
     - ``bev_model_pkg.sv``
     - 12 / 7
   * - ``eco/round_even/tb.patch``
     - ``bev_fuser_tb.sv``, ``design.json``
     - 192 / 9

Make applies the patches with ``patch -p1`` to a copy in
``build/bev_fuser_round_even/design``, which is revision 2's design, and synthesises its
top with the partitions as black boxes (``synth.v``, the equivalence reference).

The logic put in
----------------

The low 8 bits of the biased sum ``S + 128`` are 0 exactly when, with sum bits ``a``
and held bits ``b``, ``a0 ^ b0`` is 0 and each higher ``a[i] ^ b[i]`` equals the carry
``a[i-1] | b[i-1]``. ``flow/round_even/insert.tcl`` builds this without a carry chain,
for each of the 32 channels, as 8 XOR or XNOR gates (one input from the held
register's inverting output), 7 OR gates for the carries, 7 XOR gates for the
mismatches, two OR4 and an OA21 that keeps bit 0 only where some bit mismatches. Its
inputs are found by query: ``radar_data[8c]``, ``g_channel[c].held[i]`` and the bank 3
pin ``psum_out[18c+i]``. Where that pin's net feeds a buffer, the sum bit is taken behind
the buffer. At the ID, two AND4 of the inverted ``csr_addr`` bits, a NAND2, an OR2 and a
NOR2 with ``issue`` find a local read of address 0, and an AND2 and an OR2 in front of
``read_hold[0]`` and ``read_hold[1]`` clear bit 0 and set bit 1 on it. The new cells are
named ``eco_re_*``, LVT, with no ``xp`` or ``x1p`` size.

Goals, written before the ECO ran
---------------------------------

The goals stand in ``signoff/bev_fuser_round_even.toml`` (commit 61cc766, before the
first ECO run), each with its reason there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO of the release 1.2 build
   * - ``cells_added``
     - at most 1,678, twice the estimate of 839
     - 807
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed`` / ``cells_resized``
     - (recorded)
     - 0 / 0
   * - ``nets_rerouted``
     - at most 2,087
     - 1,581 (1,362 nets with changed pins)
   * - setup at SS, func / shift
     - at least +51.7 / +678.0 ps
     - +69.5 / +696.1 ps
   * - hold at FF, func / shift
     - at least 0
     - +8.1 / +8.1 ps

No gate went dead, so none was swept, and no cell was resized. Timing needed no repair.

Stages and run time
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Time
   * - ``eco_insert``
     - takes out the filler (244,368 cells), puts in the 807 cells, sweeps dead gates
     - 25 s
   * - ``eco_place``
     - legalises with every unchanged cell LOCKED; largest move of a new cell 10.0 um.
       Since commit ef7a7e0 it then runs pin access and checks that every connected pin
       has an access point (below)
     - 7 s
   * - ``eco_route``
     - makes the 1,362 changed nets again inside an incremental global route, checks
       pin access again (since ef7a7e0), routes them in detail, checks antennas
     - 1,569 s (853 s in release 1.3)
   * - ``finish``
     - puts the filler back (240,483 cells), writes the database, netlist and SPEF
     - 83 s

The detailed route started from 3,582 violations and ended with none in one round, at
eight threads on a machine shared with other runs.

Endpoints of the ECO
--------------------

``make endpoints-bev_fuser_round_even`` times the 34 endpoints, one corner and revision a
session, from each revision's database and SPEF with the functional SDC.

.. list-table::
   :header-rows: 1

   * - Endpoint slack, ps
     - Revision 1
     - Revision 2
   * - worst ``radar_data[8c]`` setup at SS
     - +106.0
     - +79.5 (each of the 32 lost 18.6 to 55.9, 28.0 on average)
   * - worst ``read_hold[1:0]`` setup at SS
     - +496.3
     - +473.5
   * - worst of the 34 at hold FF
     - +41.7
     - +47.8
   * - worst of the level, setup SS / hold FF
     - +70.6 / +8.3
     - +69.5 / +8.1

The OA21 in front of each bit 0 lies on the adder's path, which costs each channel's
bit 0 about 20 ps at SS; the rest comes from the longer held outputs' wires.

The router's stop on another revision 1
---------------------------------------

``make signoff NUM_THREADS=8`` of commit f366b7d, in a fresh clone with an empty build
folder on a 15-core AMD EPYC machine, stopped in ``eco_route``::

  [ERROR DRT-1231] Pin u_radar_merge.g_channel\[8\].held\[14\]$_SDFF_PN0_/SI does not have access point
  Error: route.tcl, 87 DRT-1231

That build's bank repeated release 1.3's at every stage, but its mapper routed to the
other of the two results seen on this kind of machine (routing sum a8322033, as in the
first release 1.2 build, where release 1.3 has 37580204; README, Repeatability), so
its top differs from release 1.3's from global placement on. One fault of the run
itself: a probe build meant for a copy of its build folder ran in the same folder from
the time the top's detailed route ran (the copy had taken the folder's link, not its
contents). The probe changed one value of the mapper's slow Liberty in the top's copy
of the views in its last digit (the rise ``min_clock_tree_path`` of ``clk``, 169.93000
to 169.93001 ps), which the build's top then read in its ECO rounds, finish and views,
and it later rebuilt the top's stages up to the ECO rounds in that folder. The ECO's
stages ran on the build's own ``final.odb``.

The router ended iteration 0 with 3,773 violations and iteration 1 with 404, and
stopped at 70% of iteration 2. The register is an unchanged cell of revision 1, no new
cell lies within 3 um of it in its row or the two rows on each side, and its SI net is
none of the ECO's changed nets. What was found on that build's databases:

- Pin access found an access point for every connected pin, after the ECO's
  legalisation and again after the incremental global route (``access_misses`` in
  ``flow/pin_access.tcl``). The SI pin's only access point is at (551.673, 14.967) um,
  on its M2 shape.
- The SI pin has shapes on M1 and M2. Its M2 shape runs from x = 551.645 to 551.768 um,
  and the gcell line at x = 551.760 um (gcell 968 of 0.57 um gcells) crosses it 8 nm
  from its east end, 87 nm east of the access point. The router cuts its workers along
  gcell lines. That a worker of iteration 2 is cut along this line, so that the worker
  east of it holds a sliver of the pin and no access point, and that this is the cause,
  is inferred from the geometry and was not traced in the router.
- With pin access run before the route, the router ended iterations 0 and 1 with 3,887
  and 408 violations and stopped on the same pin in iteration 2.
- Run again in the same session with ``-droute_end_iter 2``, the router ran iteration 2
  once more and stopped there again: it runs iterations 0 to that number. With
  ``-droute_end_iter 1`` the round ended with 770 violations; later rounds in that
  session, without the option, still ended after iteration 1. Run again in the same
  session with the gcell grid's origin moved by one gcell, the router passed iteration
  2 but started from 4,323 violations after iteration 0 (3,773 in the first session)
  and stayed at 366 from iteration 4 to 64: a session in which the router has stopped
  does not route as a new one does.
- Run in a new session from the same ``eco_place.odb`` with the gcell grid's origin
  moved by one gcell south-west (``GRID_SHIFT=1``), the route passed: 3,957, 399, 350,
  32, 1, 1 and 0 violations after iterations 0 to 6, every changed net routed, no
  antenna net, in 16 minutes at eight threads.

The stage now works so (commits ef7a7e0 to 622b86f):

- ``eco_place`` runs pin access after legalising, as ``flow/global_route.tcl`` does
  before the first global route, and where a connected pin has no access point it pads
  the new cells within a site and a row of it by two sites on each side and places them
  again, three rounds at most. No build needed the padding.
- ``eco_route`` runs pin access again after the incremental global route and stops on
  any pin without an access point. A DRT-1231 stop of the router ends the session with
  FLW-0219 and the pin's name, and ``flow/round_even/route_runs.sh`` runs the stage again
  in a new session with the grid's origin moved one gcell further (``GRID_SHIFT``), six
  moves at most. The grid lines stay where they were, so the guides keep their
  alignment, and every iteration's worker edges move; the grid is put back before the
  database is written. Each run keeps its log, ``eco_route.log`` and then
  ``eco_route_shiftN.log``. The rip-up between rounds takes the wires off the signal
  nets that a violation names and lists the supply nets it leaves.
- ``make check-negative-pin-access`` (run by ``make ci``) runs these procedures on a
  small placement of kit cells, with stand-ins for the pin access step and the router
  where a failing case cannot be made with real cells, and ``route_runs.sh`` with a
  stand-in for OpenROAD; each failure path is seen to fail with its own message.

The whole ``make signoff`` of that build was not run again with these scripts: its
build folder no longer holds its own top (above), and only its ``eco_route`` was run
again. The clean build of this fix (runs/clean-build-622b86f.rst) came out with
release 1.3's mapper and top, so its router did not stop and its ``eco_route`` ran
once.

Slew of the changed nets
------------------------

``make signoff`` of commit e2127c7 on an 8-core AMD EPYC machine built the mapper to
routing sum a8322033 and with it another revision 1. Its revision 2 failed sign-off on
one pin: ``eco_re_c12_any_high/C`` at 327.7 ps at SS against the 320 ps limit.
``eco_re_c12_m6``, an XOR2x1 at its held register at (533, 79) um, drove 24.1 fF of wire
to the channel's OR4 at the result register at (590, 22) um. Each XOR stands at its held
register and each OR4 at its channel's result register, so how long a mismatch net runs
is set by where revision 1's timing-driven placement put the channel's registers, and
no stage of the ECO looked at slew or capacitance.

Since commit c102cb7 ``eco_place`` repairs them after legalising
(``eco_repair_changed_nets``, ``flow/round_even/common.tcl``). With the slow corner's
Liberty, the constraints and placement estimates, it runs ``repair_design`` with 20%
margin on slew and capacitance, with every net that is not a changed net and every cell
that is not new held by dont_touch for the call and given back its own setting after.
The repair's buffers and their output nets are named ``eco_re_repairN`` and
``eco_re_repairN_y``, legalised as new cells, and routed with the changed nets
(``reports/eco_route_nets.txt``). The stage stops (FLW-0224) if a changed net then lies
within 10% of either limit, and (FLW-0222) if the repair resized an unchanged cell. The
20% covers the detours that the route adds to the estimate.
``make check-negative-eco-repair`` (run by ``make ci``) runs the repair on a small
placement of kit cells whose new XOR drives its OR4 130 um away (315.5 ps before the
repair, 100.4 ps after, with two buffers, the unchanged net as long left as it was), and
catches a stand-in that does not repair, as the stage was before.

On the clean build of commit c102cb7 (runs/clean-build-c102cb7.rst), whose revision 1 is
release 1.3's, ``reports/eco_place.rpt`` gives:

.. list-table::
   :header-rows: 1

   * - Placement estimates at SS, 1,362 changed nets
     - Before the repair
     - After the repair and legalisation
   * - worst slew
     - 289.5 ps, ``eco_re_c12_any_high/B``
     - 252.0 ps, ``eco_re_c12_any_low/B``
   * - worst capacitance
     - 20.5 fF of 46.1, ``eco_re_c12_m5/Y``
     - 18.5 fF of 46.1, ``g_channel[25].held[6]/QN``
   * - cells put in
     -
     - 8 buffers, no cell resized; 1,370 nets routed by the ECO

The failing build's databases are not on this machine. The stage of commit c102cb7 was
run by hand on another revision 1 built on the mapper's a8322033 layout: the top in the
build folder of the f366b7d build (above), as the probe left it, from that folder's
``eco_insert.odb``. Before the repair its worst pin is the failing build's,
``eco_re_c12_any_high/C``, at 285.2 ps on placement estimates (the failing build's
routed figure was 327.7 ps); after it, with 10 buffers, the worst is 255.3 ps
(``eco_re_c12_any_low/B``) and no unchanged cell moved. That revision 2 was not routed
or signed off.

What failed on the way
----------------------

- The first version placed every new cell of a channel at its result register. The
  held registers' outputs then drove up to 19 fF of wire: setup at SS fell to +37.0 ps
  (``held[5]`` into ``radar_data[136]``) and 24 pins broke the 320 ps slew limit. Each
  bit's cells now stand at its held register.
- Taking a pin off a changed net and putting it back inside the incremental window gave
  the new nets no guides, since the router does not see edits made in an earlier
  session, and the detailed route started from 13,765 violations. Each changed net is now
  made again inside the window.
- With the sum bits taken at the bank pins, the rerouted ``psum[129]`` shorted on M6 to
  the open ``rfill_out[253]`` beside it, in three detailed rounds alike. Taking the bit
  behind the pin's buffer left the bank pins' wires as they were.
- An ``except`` of the filler in ``[frozen]`` matched no change and failed the check: the
  filler that is taken out and put back shows no change there.

Sign-off and DRC
----------------

``signoff run signoff/bev_fuser_round_even.toml`` on this ECO gave SIGNOFF PASS, 31
checks passed, with ``frozen``, ``equiv``, ``rtl`` and ``gatesim`` on the ECO's netlist
among them. Its DRC deck ran on 164 of the die's 819 windows and left 72,797 unjudged
markers in the 16 rules that stock blocks break too, against 71,406 for revision 1 in
release 1.2; the windows are drawn per run, so the two counts are not of the same
windows.

Clock wires moved
-----------------

The frozen check compares the clock tree's cells, places and sinks, which are
unchanged, but not its wires. Of the 1,581 rerouted nets, 220 are not among the ECO's
changed nets, and 23 of those are clock nets, among them the trunks ``clk_tap_east_net``,
``clk_tap_middle_net`` and ``clk_tap_west_net`` and ``cfg_clk`` (the routed DEFs of the
frozen check, compared net by net). The detailed router rerouted them while clearing its
3,582 violations. In flat timing the registers then lie up to 29.8, 34.1 and 35.9 ps
from the mean at SS, TT and FF, against 23.5, 28.8 and 31.2 ps for revision 1, and the
boundary skew rose from 26.0 to 32.5 ps at SS (psum from bank 3 into the merge). Holding
the clock nets' wires during the ECO's route, as special nets in a scratch session,
was not tried.

Not checked
-----------

The saturating tie (0x7e above the range) cannot be reached through the inputs, since
the weights sum to 256; the bench checks it in the model only. The random mutant draw
placed no mutant in the tie logic; three tie mutants of ``tests/cases/round_even`` are
caught by ``make check-negative-round-even-bench``.

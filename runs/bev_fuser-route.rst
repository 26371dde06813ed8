Top level to GDS
================

``bev_fuser`` was taken from RTL to a routed database with the partitions as their
routed hand-off views, on the RTL of commit 740e0d9 with the flow as it stands in the
working tree. The views were copied under the names that the top reads, and the top was
rebuilt from its floorplan on them::

    make top_blocks NUM_THREADS=4 -o build/bev_bank/views/bev_bank.lef ...
    make finish-bev_fuser gds-bev_fuser NUM_THREADS=4 BLOCKS_DIR=build/bev_fuser/blocks \
      -o build/bev_fuser/blocks/bev_bank/bev_bank.lef ...

The ``-o`` options name every view file, so that make rebuilds no partition.

Clock tree
----------

``clk`` enters on M5 at x = 310.4 um on the south edge. A trunk of eight BUFx12f runs
along the south channel, with a repeater about every 75 um each way. Each partition
has a tap (BUFx16f) under its ``clk`` pin, and the top registers form three groups
(west strip, south middle, east region) whose taps feed trees from the tree builder
(``clock_tree_synthesis -clk_nets`` on the tap nets and on ``cfg_clk``). Each tap
hangs on the last trunk buffer short of it.

The branches were balanced at SS against the latency that each view states for its
``clk`` pin (the longest clock tree path, 210.9 ps for ``bev_mapper`` and 218.5 ps for
``bev_bank``; 134.0 and 153.2 ps at FF). BUFx4 pads were added ahead of each early tap
while it was more than half a pad early, and the last pad and the tap were then sized
to the nearest arrival, in two passes. The SRAM clock pins were left off the tree and
joined it afterwards, each by a buffer of its own.

Clock wires are estimated at 25 ohm/um and 0.08 fF/um for the balance. A first build
on views taken from the partitions' clock tree databases, balanced on the platform's
M5 values (0.17 fF/um), came out of extraction with the top registers spread over
113 ps at SS (285 to 398 ps). A 75 um trunk net extracted at 4.9 fF where 10.8 fF had
been estimated, and the trunk is mostly wire while the pads are not. That build named
its trunk nets like their buffers, which its SPEF could not tell apart, so part of the
spread may come from the names. Nets now take a suffix of their own.

Branch latencies (partitions: pin arrival plus the view's latency), in ps, from the
tree step (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Branch
     - SS before pads
     - SS balanced
     - FF balanced
     - Pads
   * - ``u_mapper``
     - 402.4
     - 412.4
     - 263.1
     - 1
   * - ``u_bank0``
     - 367.5
     - 402.3
     - 267.2
     - 1
   * - ``u_bank1``
     - 311.1
     - 405.7
     - 260.6
     - 3
   * - ``u_bank2``
     - 285.0
     - 408.9
     - 261.4
     - 4
   * - ``u_bank3``
     - 340.6
     - 403.7
     - 265.7
     - 2
   * - west strip (82 registers)
     - 252.7
     - 404.7
     - 243.3
     - 5
   * - south middle (5 registers)
     - 142.7
     - 403.7
     - 228.8
     - 8
   * - east region (1,613 registers)
     - 316.7
     - 407.9
     - 257.3
     - 3

The SRAM clock pins came out 13.0 to 13.5 ps ahead of the mean register arrival at SS
(395.4 to 395.9 ps against 408.9 ps), short of the 50 ps planned. Every candidate net
was ranked by its driver's arrival plus a fixed buffer delay, and the twelve best all
landed about 30 ps later than predicted once the buffer was in place.

Results
-------

Worst slack in ps with both corners loaded in one session (TNS 0 unless given). The
last row is sign-off's, one corner a session, with the partitions timed by the views
that ``signoff/bev_fuser.toml`` names (see below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Notes
   * - placement (ideal clocks)
     - +22.4
     -
     -
     -
     -
   * - tree built, before repair
     - +45.4
     - +233.7
     - -41.4
     - -18.1
     - mean register arrival 408.9 ps SS, 257.1 ps FF
   * - tree, repaired
     - +45.7
     - +236.5
     - +12.0
     - +10.1
     - 90 hold buffers
   * - global route, before repair
     - +44.0
     - +217.1
     - -13.9 (TNS -349)
     - -17.4 (TNS -1306)
     - overflow 0
   * - global route, repaired
     - +44.7
     - +217.9
     - +25.8
     - +8.9
     - overflow 0, usage 11.7% (M6 20.9%, M7 2.2%), 543 hold buffers
   * - routed, extracted (final report)
     - +47.4
     - +241.4
     - +25.9
     - +7.4
     - 0 router violations; mean register arrival 412.4 ps SS, 254.8 ps FF
   * - sign-off
     - -363.7
     - -114.0
     - -427.9
     - -211.6
     - partitions timed by their placed views

The routed extract gives the top's own registers a mean clock arrival of 412.4 ps at
SS and 254.8 ps at FF, against 408.6 and 257.0 ps at the tree step, so the estimate of
0.08 fF/um held. Detailed routing took 19.4 minutes on four threads. The final database
has 11,354 cells, 1,538.3 um2 of cell area (18.5% of the free area), an SLVT share of
10.5% and 543 + 90 hold buffers.

The ECO stage (``flow/eco.tcl``) stopped twice in its detailed route with DRT-0206
(checkConnectivity), the second time after two hold buffers on paths that the session
with both corners and the old net names had shown at -23.9 ps. Fill and the final
database were therefore taken from ``route.odb`` with ``ROUTED_bev_fuser=route``.
Before that, the 47 trunk, tap, pad and SRAM clock nets of ``route.odb`` were renamed
by a scratch script to the names that ``flow/top/clock.tcl`` now gives them, because
Yosys rejected a netlist where a net and a cell share a name. A rebuild from the tree
gives the same names without that step.

Sign-off
--------

``signoff run signoff/bev_fuser.toml --out build/toproute/so_fuser -j 4`` ended with::

    SIGNOFF FAIL bev_fuser (not signed off): 7 passed; failed: gatesim, equiv, rtl,
    structure, placement, grid, routing, antenna, power, drc, lvs, corners, parasitics,
    clocks, constrained, exceptions; open: crossings, macros, ir, slack, electrical,
    sdc, levels, record

Every check in the failed list failed only on its pending row, under which nothing
fails any more (placement, grid, routing, drc, lvs, clocks and the others pass their
own items). The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup/func/SS
     - -363.7 ps, ``u_bank0/psum_out[56]`` to ``u_bank1/psum_in[56]``, 845 endpoints
   * - slack
     - hold/func/SS
     - -427.9 ps, ``u_reset_stations.station`` to ``u_bank2/rst``, 2,035 endpoints
   * - electrical
     - slew and capacitance, every corner
     - ``clk_tap_u_bank0/Y`` 980.1 fF, 1.736 ns at SS
   * - macros
     - lef/bev_mapper, lef/bev_bank
     - 12 differences each from the LEF the layout was made with
   * - ir
     - drop/VDD, drop/VSS
     - 10.04% (70.3 mV), 13.64% (95.4 mV), worst at the east edge
   * - sdc
     - derate/func, derate/shift
     - partitions derated 5% but taken as typical-only views
   * - crossings
     - unlisted/func, other/rst_n
     - ``u_mapper.csr_rdata`` to ``u_reg_block.read_hold``; the shift-mode reset entry matches nothing
   * - levels
     - bev_mapper, bev_bank
     - no whole run of their own has judged these GDS

The slack, electrical and macros items come from the configuration naming
``build/bev_bank/bev_bank.lef`` and ``.lib`` (and the mapper's), the views written from
the placed partitions. Their ``clk`` pin carries 980 fF and no tree latency, while the
top was built and balanced on the routed views. The flow's own final report, on the
routed views, has setup +47.4 and hold +25.9 ps at SS, and +241.4 and +7.4 ps at FF.
The IR drop rests on the placeholder bump feeds, the nearest of which lie 70 um (VDD)
and 120 um (VSS) from the east edge. The drc run sampled 164 of 819 windows.

Not checked: sign-off timing on the routed partition views, flat timing of both levels,
the register arrivals per branch after extraction, and a rebuild from the tree with the
renamed nets.


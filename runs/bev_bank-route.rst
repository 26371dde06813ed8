Bank partition to GDS
=====================

``bev_bank`` was taken from RTL to a routed database, GDS and hand-off views with
``make gds-bev_bank views-bev_bank NUM_THREADS=4`` on the RTL of commit 740e0d9, with
the flow as it stands in the working tree. The mapper was built beside it with four
threads of its own. The whole sign-off run was
``signoff run signoff/bev_bank.toml --out build/route/so_bank -j 4``.

The four SRAM clock pins were taken off the net before the tree was built, so that the
tree builder made one register tree (BUFx4, BUFx8 and BUFx12f in LVT, clock wires
estimated on M5, no obstruction awareness). Each SRAM was then given a BUFx12f tap on
the tree, moved one level up or down until its pin sat about 50 ps ahead of the mean
register arrival. All four taps ended on the root net:

.. code-block:: text

  u_sram0.u_ram    clock at  151.9 ps,  65.4 ps ahead of the mean register arrival, tapped from clknet_0_clk
  u_sram1.u_ram    clock at  150.7 ps,  66.6 ps ahead of the mean register arrival, tapped from clknet_0_clk
  u_sram2.u_ram    clock at  165.6 ps,  51.7 ps ahead of the mean register arrival, tapped from clknet_0_clk
  u_sram3.u_ram    clock at  165.1 ps,  52.2 ps ahead of the mean register arrival, tapped from clknet_0_clk

Repair after the tree and at global route followed the mapper's (SS and FF together,
10 ps of hold margin). The routed database went through the ``eco`` stage, which
extracts it, repairs setup by sizing and threshold swaps only, repairs hold, and
routes again every net whose pins changed. Rebuffering there stopped the first attempt
with ``RSZ-0074`` (a global route that missed a pin), so buffering is left out of the
setup repair.

Results
-------

Worst slack in ps at each corner, with TNS where it is negative.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Notes
   * - placement (ideal clocks)
     - -0.8
     - 
     - 
     - 
     - utilization 56.4%, SLVT 21.6%
   * - tree built, before repair
     - -43.3 (TNS -2,019)
     - +73.4
     - -46.5
     - -41.0
     - 
   * - tree, repaired
     - +14.1
     - +75.1
     - +11.0
     - +9.7
     - placement parasitics
   * - global route, before repair
     - -43.8 (TNS -2,186)
     - +85.5
     - +17.7
     - -9.4 (TNS -113)
     - overflow 0
   * - global route, repaired
     - -40.0 (TNS -617)
     - +69.6
     - -8.1 (TNS -114)
     - -3.4 (TNS -15)
     - overflow 0
   * - routed, extracted (flow)
     - -32.9 (TNS -409)
     - +67.2
     - -17.1 (TNS -514)
     - -9.1 (TNS -302)
     - 0 router violations
   * - after the ECO (flow)
     - -21.1 (TNS -77)
     - +67.1
     - +13.7
     - +4.8
     - 0 router violations, 2 slew misses
   * - sign-off
     - -23.6
     - +50.1
     - +3.1
     - -4.7
     - TT: setup +30.4, hold +0.4

The ECO resized 72 cells (21 up, 51 threshold swaps), swapped pins on 35, added
100 hold buffers and routed 1,407 nets again in 14 minutes. The first detailed route
took 29.4 minutes on four threads::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 01:49:28, elapsed time = 00:29:23, memory = 7038.66 (MB)

The final layout holds 26,948 cells (18,771 logic cells by sign-off's count) in
3,257.4 um2, 60.7% of the free core area (70.8% of the core with the SRAMs), with an
SLVT share of 23.8%. Signal wire is 278,412 um with 279,171 vias. Sign-off reads a
mean register arrival of 210.2 ps at SS and 130.9 ps at FF, 51 ps of clock skew,
31 ps of port skew and 17.4 ps of clock slew. Power is 37.3 mW, of which 23.9 mW is
counted for the four SRAMs, and the drop is 0.80%
(5.6 mV), under the partition's 1%.

Sign-off
--------

The run ended ``SIGNOFF FAIL bev_bank (not signed off)``. The checks listed as
failed (gatesim, equiv, rtl, crossings, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions)
failed only on stale pending rows. These stay open:

.. code-block:: text

  fail output_setup/func/SS: -0.023592 ns (at least 0), u_lane_group1.psum_out[14]$_DFF_P_/QN to psum_out[302]; 8 of 1082 endpoints miss, by 0.05486 ns in all
  fail setup/func/SS: -0.012849 ns (at least 0), u_lane_group0.weight[8]$_DFF_P_/QN to u_lane_group0.g_lane[12].product[14]$_DFF_P_/D; 6 of 4360 endpoints miss, by 0.03235 ns in all
  fail hold/func/FF: -0.004701 ns (at least 0), rfill_in[157] to rfill[157]$_DFF_P_/D; 38 of 4360 endpoints miss, by 0.06614 ns in all
  fail slew/func/SS: 2 pins over; worst output1974/A 0.3784 ns (at most 0.32), place10384/A 0.3691 ns (at most 0.32)

The same hold and slew items fail in shift mode. ``structure`` finds ``psum_in[576]``
unread, and ``record`` waits for a run with ``--record``.

The setup misses are the partial-sum chain into and out of the partition (an adder
chain of MAJx2 cells from ``psum_in`` to the chain register, and the chain register
to ``psum_out`` across the bank) and the weight broadcast from ``u_lane_group0`` to
the multipliers, whose buffered net crosses the SRAM row. Global-route parasitics
read these 50 ps worse than placement's, and repair at global route gained little.
The input hold misses come from the reference register, which in the flow's two-corner
session differs from the one that sign-off picks at FF alone: the capture flops sit
15 ps after it there, more than the 10 ps repair margin covered.

A second ECO round was tried outside make, on a copy of the first round's result,
with ``repair_design`` ahead of the setup repair. It buffered the 6 nets over their
slew limit, resized 11 cells and routed 104 nets again (0 router violations). In the
flow's extraction the worst setup slack went from -21.1 to -15.7 ps at SS (TNS -69.4),
and hold stayed at +13.6 ps at SS and +5.7 ps at FF. That is not enough for the
partial-sum ports, which need their chain registers moved toward the pins or their
budgets revisited.

Not checked
-----------

The deck ran on 36 of the die's 132 windows, and 11,713 markers in 12 rules that
stock blocks break too were not judged. The SRAMs have no layout and were taken as
their LEF pins by lvs and drc, and paths through them are estimates from the
typical-only view. The hand-off views in build/bev_bank/views were written but are
not yet read by the top.

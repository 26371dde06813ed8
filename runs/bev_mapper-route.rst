Mapper partition to GDS
=======================

``bev_mapper`` was taken from RTL to a routed database, GDS and hand-off views with
``make gds-bev_mapper views-bev_mapper NUM_THREADS=4`` on the RTL of commit 740e0d9,
with the flow as it stands in the working tree (new stages ``cts``, ``global_route``,
``route``, ``eco``, ``finish``, ``gds`` and ``views``). The bank was built beside it
with four threads of its own. The whole sign-off run was
``signoff run signoff/bev_mapper.toml --out build/route/so_mapper -j 4``.

The clock tree was built with BUFx4, BUFx8 and BUFx12f (LVT) and clock wires estimated
on M5. The gated branch behind ``u_pipe_gate`` (1,488 registers) and the free branch
were balanced by the tree builder, which put three delay buffers ahead of the free
branch. After the tree the SDC was read again, so that the port budgets count from the
mean register arrival, and setup and hold were repaired with the SS and FF libraries
loaded together and a hold margin of 10 ps. ``scan_en`` stays free in the flow, with
its setup paths cut, because functional mode holds it at 0 and shift runs at 10 ns.
Routing used M2 to M6 (clock M4 to M6), with layer adjustments of 0.45 on M2, 0.30
on M3, 0.20 on M4 and 0.15 above.

Results
-------

Timing is worst slack in ps at each corner (negative slack also as TNS, which was 0
wherever it is not given).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Notes
   * - placement (ideal clocks)
     - +20.2
     - 
     - 
     - 
     - utilization 59.0%, SLVT 16.3%
   * - tree built, before repair
     - -21.0 (TNS -268)
     - +254.5
     - -51.7
     - -32.2
     - 
   * - tree, repaired
     - +18.8
     - +205.6
     - +17.2
     - +9.2
     - placement parasitics
   * - global route, before repair
     - -16.5 (TNS -472)
     - +208.7
     - +15.9
     - +4.2
     - overflow 0
   * - global route, repaired
     - +6.3
     - +205.4
     - +15.6
     - +4.9
     - overflow 0, usage 30%
   * - routed, extracted (flow)
     - +10.8
     - +200.8
     - +19.8
     - +3.9
     - 0 router violations, ECO not needed
   * - sign-off
     - +10.8
     - +194.4
     - +19.8
     - +6.3
     - TT: setup +147.7, hold +13.9

Detailed routing took 22.7 minutes on four threads and left no violation::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 01:24:10, elapsed time = 00:22:42, memory = 7272.14 (MB)

The final layout holds 30,969 cells (24,946 logic cells by sign-off's count) in
3,900.6 um2, 63.4% of the free core area, with an SLVT share of 17.4%. Signal wire is
145,733 um with 303,053 vias. Sign-off reads a mean register arrival of 218.8 ps at SS
and 128.6 ps at FF, 25 ps of clock skew, 15.4 ps of port skew and 26.5 ps of clock
slew. Its figures for power and drop are 15.6 mW (3.5 mW clock) and 0.36% (2.5 mV),
with the partition's own grid fed over its M6 pins.

Sign-off
--------

The run ended ``SIGNOFF FAIL bev_mapper (not signed off)``. Every check that failed
did so only because a pending row no longer covers a failure (``nothing fails under
the pending row ...: remove the row``): gatesim, equiv, rtl, crossings, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions. Two checks stay open:

- structure: ``csr_rdata[28]`` to ``[31]`` are constant outputs and ``csr_wdata[28]``
  to ``[31]`` unread inputs, which no ``[[allow]]`` entry lists yet.
- record: runs/signoff.csv has no row for the mapper until a run with ``--record``.

Second run
----------

The two open items were then settled. The csr_ bus bits 31 to 28 were listed under
``[[allow]]`` in signoff/bev_mapper.toml with their reason (the widest mapper field
ends at bit 27), the figures were recorded with ``--record`` into runs/signoff.csv,
and the pending list was narrowed to the levels that still fail. The same database
was then judged again with
``signoff run signoff/bev_mapper.toml -j 2 --out build/signoff/bev_mapper_run2``::

  PASS  slack        30 of 30 items passed, 485 s
  PASS  gatesim      22 of 22 items passed, 1044 s
  PASS  drc          3 of 3 items passed, 1179 s
  PASS  mutants      2 of 2 items passed, 1214 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS bev_mapper: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Rebuild with the one-corner ECO
-------------------------------

The flow's tree, global-route and ECO scripts changed for the bank (commit 867efee),
so the mapper was rebuilt from its tree with ``make gds-bev_mapper views-bev_mapper
NUM_THREADS=8`` and judged again with ``signoff run signoff/bev_mapper.toml
--record`` (output in build/signoff/bev_mapper). The tree and global route came out
as before. The ECO's fast round, which reads the parasitics before the constraints as
sign-off does, found FF hold at +6.3 ps, the figure of the earlier sign-off, and added
8 hold buffers to keep 8 ps. Nothing needed sizing or a slew buffer.

.. code-block:: text

  slow   setup worst    10.8 tns       0.0   hold worst    19.8 tns       0.0   (routed, SS alone)
  fast   setup worst   194.5 tns       0.0   hold worst     6.3 tns       0.0   (routed, FF alone)
  nets routed again 10, router violations 0
  SIGNOFF PASS bev_mapper: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Sign-off reads SS setup +11.4 ps, FF hold +8.3 ps, 15.6 mW and the same drop, with a
mean register arrival of 219.1 ps at SS, 25.0 ps of clock skew, 14.9 ps of port skew
and 26.5 ps of clock slew. This
database and its views (slow, typical and fast Liberty, each written in a session of
its own) are the ones that the top reads.

A release run (``signoff run signoff/bev_mapper.toml --release``) on the same database
ended ``SIGNOFF PASS bev_mapper: 27 passed``, with its figures compared to
runs/signoff.csv.

Not checked
-----------

The deck ran on 36 of the die's 72 windows, and 13,309 markers in the 12 rules that
stock blocks also break were not judged by sign-off. ASAP7 has no LVS deck, so lvs
traced metal to the cells' pins and extracted no device. Flat timing across
the levels is in its own record.

Bank partition to GDS
=====================

``bev_bank`` was rebuilt from RTL to GDS and hand-off views with
``make finish-bev_bank gds-bev_bank views-bev_bank NUM_THREADS=8`` on the RTL of
commit 13ed33c and the flow of commit 867efee. The whole sign-off run was
``signoff run signoff/bev_bank.toml --record``, with its output in
build/signoff/bev_bank.

Causes and fixes
----------------

The first routed bank (commit 8b0196d) missed setup by 23.6 ps on the partial-sum
chain and by 12.8 ps on the weight broadcast, and hold by 4.7 ps on 38 ``rfill_in``
inputs. Three causes were found.

The chain adder had been mapped as a ripple chain of MAJx2 cells. ABC sees no input
delay, so it found the adder well inside the period and recovered area on it. The
adder is now the module ``bev_chain_adder``, which synthesis keeps apart and maps on
its own against a 250 ps target before the rest of the bank is mapped. Timed alone
on a lane group's netlist at SS (unplaced), the ``psum_in`` path to the chain
register fell from 574 to 292 ps, for 106 um2 of cell area. The weight register,
which fanned out to all sixteen multipliers of a lane group, is now registered once
for every four lanes.

The port budgets count from the register nearest the mean clock arrival, chosen when
the SDC is read. With both corners loaded the flow took one that is 12 to 14 ps late
at each corner, and in a session that read the SDC before the SPEF, one 20 ps off
sign-off's (``u_lane_group0.psum_out[173]`` at 251.0 ps against sign-off's
``u_lane_group1.psum_out[135]`` at 230.4 ps). The repairs after the tree and at global
route overstated output hold by this much and put 1,259 hold buffers on the chain
outputs, which then missed setup by 114.6 ps. Output hold is now left out of those
two-corner repairs, and the routed ECO works in three rounds of one corner each,
reading the SPEF before the constraints: sizing at SS, slew buffers and hold repair
at FF with routing, and threshold swaps at SS that need no routing.

Results
-------

Worst slack in ps, TNS where negative. Flow figures before the ECO come from
two-corner sessions, those of the ECO from sessions of one corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - placement (ideal clocks)
     - +20.3
     -
     - 21,331 cells from synthesis, width 111.456 um
   * - tree, repaired
     - -6.7 (TNS -12)
     - +9.3
     - 1,485 hold buffers
   * - global route, before repair
     - -61.7 (TNS -2,394)
     - -29.8
     - overflow 0
   * - global route, repaired
     - -14.2 (TNS -50)
     - +8.1
     - 71 hold buffers, overflow 0
   * - routed and extracted
     - -51.2 (TNS -165)
     - -1.7 (TNS -30)
     - detailed route 15.4 min on 8 threads, 0 violations
   * - ECO sizing round
     - +9.0
     -
     - 31 cells resized, 15 nets over 290 ps of slew
   * - ECO hold round, routed
     - +11.7
     - +8.0 before routing
     - 15 slew buffers, 251 hold buffers, 549 nets routed again in 8.4 min, 0 violations
   * - sign-off
     - see below
     - see below
     -

The final layout holds 26,085 cells in 3,200.0 um2, 57.4% of the free core area,
with an SLVT share of 17.4%.

Sign-off
--------

The first whole run on this database failed only on the pending rows for slack and
electrical, which nothing failed under any more, and recorded its figures in
runs/signoff.csv. With the rows removed, the second run
(``signoff run signoff/bev_bank.toml``) signed the bank off:

.. code-block:: text

  figures: ... cell_area_um2=3200 wire_length_um=2.6548e+05 power_mw=37.194 period_ns=0.9434 setup_slack_ns=0.011677 hold_slack_ns=0.007776 timed_endpoints=11136
  SIGNOFF PASS bev_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

SS setup is +11.7 ps and FF hold +7.8 ps in both modes. Power is 37.2 mW, of which
23.9 mW is counted for the four SRAMs, and the drop is 0.70% (4.9 mV), under the
partition's 1%. The mean register arrival is 212.2 ps at SS, with 52.4 ps of clock
skew, 30.0 ps of port skew and 24.8 ps of clock slew.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Commit 8b0196d
     - This run
   * - SS setup (ps)
     - -23.6
     - +11.7
   * - FF hold (ps)
     - -4.7
     - +7.8
   * - pins over 320 ps of slew at SS
     - 2
     - 0
   * - IR drop
     - 0.80%
     - 0.70%
   * - cell area (um2)
     - 3,257.4
     - 3,200.0

A release run (``signoff run signoff/bev_bank.toml --release``) on the same database
also ended ``SIGNOFF PASS bev_bank: 28 passed``.

Not checked
-----------

The SRAMs have no layout and were taken as their LEF pins by lvs and drc, and paths
through them are estimates from the typical-only view.

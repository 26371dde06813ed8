Top level to GDS
================

``bev_fuser`` was rebuilt from synthesis to a routed, merged GDS on the partitions'
routed views, with the RTL of commit 13ed33c and the flow of commit 867efee::

    make top_blocks NUM_THREADS=8
    make gds-bev_fuser BLOCKS_DIR=build/bev_fuser/blocks NUM_THREADS=8

``top_blocks`` copies each partition's LEF and its SS and FF Liberty (each written
in a session of its own, from an SDC without ``set_driving_cell``) under the names
that the top reads. The whole sign-off run was
``signoff run signoff/bev_fuser.toml --record``, with its output in
build/signoff/bev_fuser.

.. image:: bev_fuser-place.png

The placed top: the mapper and the four banks on the south channel, the four camera
SRAMs in the east region, and the west strip at the left edge.

Clock tree
----------

``clk`` enters on M5 at x = 314.7 um on the south edge. The trunk in the south
channel taps each partition's ``clk`` pin and three groups of top registers (west
strip, south middle, east region), and the branches were balanced at SS against the
latency that each view states for its ``clk`` pin. Branch latencies in ps, from the
tree step:

.. code-block:: text

  after the tree  slow  u_mapper 403.9, u_bank3 345.5, u_bank2 289.4, u_bank1 315.4, u_bank0 372.2, west 253.8, middle 143.7, east 317.4
  after balancing slow  u_mapper 413.8, u_bank3 408.9, u_bank2 410.4, u_bank1 407.6, u_bank0 406.0, west 405.7, middle 404.7, east 408.5
  after balancing fast  u_mapper 263.8, u_bank3 269.4, u_bank2 265.0, u_bank1 264.0, u_bank0 270.8, west 244.0, middle 229.5, east 257.8

The camera SRAM clock pins came out 12.0 to 14.9 ps ahead of the mean register
arrival at SS, short of the planned 50 ps, as in the first build. Flat timing puts the
top's registers about 45 ps after the banks' at SS (423.5 against 374 to 380 ps).
The tree step takes each partition's latency as its view states it (about 237 ps
for the bank at SS, against a ``clk`` pin arrival of 169.1 ps and a balanced branch
of 406.0 ps), which is about 25 ps longer than the bank's mean register arrival
(212.2 ps in its sign-off). The top's east region then came out 15 ps later after
extraction than the tree step estimated.

Results
-------

Worst slack in ps with both corners loaded in one session (TNS 0 unless given),
the partitions timed by their views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Notes
   * - placement (ideal clocks)
     - +17.7
     -
     - 8,726 cells from synthesis
   * - tree, repaired
     - +34.8
     - +9.5
     -
   * - global route, before repair
     - +41.5
     - -22.2 (TNS -4,391)
     - overflow 0
   * - global route, repaired
     - +44.1
     - +7.9
     - overflow 0
   * - routed and extracted
     - +80.1
     - +8.5
     - detailed route 12.7 min on 8 threads, 0 violations

The top's own layout holds 12,060 cells in 1,590.2 um2 with an SLVT share of 10.1%.
Its finish starts from the routed database. The top's ECO stage is not used, since
its routed timing met at both corners.

Power grid
----------

The top's M8 and M9 straps are 1.6 um wide at a 10 um pitch a supply, over M7 straps
of 0.544 um at 10.8 um, and one M6 pair runs in the south channel. The feed points in
signoff/bev_fuser.toml are written by flow/top/bumps.py: pads of 12 um on a 20 um
pitch in six rows 21 um apart, the rows alternating VDD and VSS, each pad over two
M9 straps of its supply. IR-only runs on this database (196 mW in all) compared
three arrays and an ideal feed on every M9 strap:

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD drop
     - VSS drop
   * - 40 um pitch, four rows
     - 2.47%
     - 2.62%
   * - 40 um pitch, six rows
     - 2.26%
     - 2.21%
   * - 20 um pitch, four rows
     - 2.10%
     - 2.18%
   * - 20 um pitch, six rows (taken)
     - 1.90%
     - 1.83%
   * - every M9 strap, every 6 um
     - 1.71%
     - 1.67%

The worst point is at each bank's centre, where the drop analysis takes a
partition's current into the top's grid, so even an ideal feed leaves 1.7%.

Sign-off
--------

An earlier run of the checks that had failed on the placed views (slack, electrical,
macros, ir, sdc, crossings, levels, clocks, corners) passed all of them but ir, so
the top's pending rows were removed. The whole run then signed the top off:

.. code-block:: text

  PASS  ir           2 of 2 items passed
        drop/VDD 1.8989 % (at most 2), 13.3 mV at u_bank3 (471.312, 64.629)
        drop/VSS 1.8301 % (at most 2), 12.8 mV at u_bank0 (121.392, 64.245)
  PASS  levels       2 of 2 items passed, 0 s
  figures: ... power_mw=195.87 period_ns=0.9434 setup_slack_ns=0.08246 hold_slack_ns=0.008225 timed_endpoints=17566 ...
  SIGNOFF PASS bev_fuser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

SS setup is +82.5 ps and FF hold +8.2 ps in both modes, with the partitions timed by
their views. Power is 195.9 mW, of which 188.3 mW is the partitions' and the SRAMs'.
The top's own registers have a mean clock arrival of 423.5 ps at SS, 59.0 ps of clock
skew, 39.0 ps of port skew and 44.5 ps of clock slew. The levels check found both
partitions' own runs passing on the same GDS. The deck ran on 164 of the die's 819
windows, and 108,006 markers in 18 rules that stock blocks also break were not
judged. All levels together hold 112,916 cells by sign-off's count.

A release run (``signoff run signoff/bev_fuser.toml --release``) on the same
database ended ``SIGNOFF PASS bev_fuser: 30 passed``, with the figures compared to
runs/signoff.csv. A first release run, started beside both partitions' release runs,
reported an error in mutants because a bench script could not be started
(``Text file busy``) and was stopped. The second run, alone, passed every check.

Not checked
-----------

The SRAMs have no layout and were taken as their LEF pins by lvs and drc, and paths
through them are estimates from the typical-only view. The top's sign-off times the
partitions by their views, so paths inside them are left to their own runs and to
flat timing.

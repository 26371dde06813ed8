Flat timing across both levels
==============================

The routed levels (databases built with the flow of commit 867efee) were timed flat with
``make -j4 flat FLAT_THREADS=2``: the final netlists of the top, the mapper and the
bank, the bank's netlist under each of ``u_bank0`` to ``u_bank3``, and each level's
final SPEF read under its instance (``read_spef -path``), one session for each
corner and mode with the top's SDC and propagated clocks. Every driver was annotated
(1,221 outputs drive nothing, the tree's dummy loads among them).

Slack
-----

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (ps)
     - Hold (ps)
     - Worst hold endpoint
   * - SS, func
     - +15.8
     - +22.4
     - ``u_mapper/u_cordic.z_value[47]`` SI
   * - SS, shift
     - +713.0
     - +26.4
     - ``u_mapper/u_csr.edge_table[346]`` SI
   * - FF, func
     - +246.0
     - +0.2
     - ``u_mapper/cfill_payload[53]`` D
   * - FF, shift
     - +829.1
     - -0.2 (TNS -0.2)
     - ``u_mapper/cfill_payload[53]`` D

The worst setup path at SS lies inside the mapper (+15.8 ps flat, +11.4 ps in the
mapper's own sign-off). Flat timing misses hold by 0.2 ps on one camera-fill bit
from the top's west strip into the mapper in shift mode, and meets it by 0.2 ps in
functional mode. The top's sign-off, which reads the mapper through its Liberty view,
has +8.2 ps of hold at FF. The path was not analysed further, and the miss stays open
in signoff/pending.

Clock arrival
-------------

At SS the 12,251 registers of both levels have a mean arrival of 387.7 ps. The
banks' registers sit at 374 to 380 ps, the mapper's at 397.8 ps and the top's at
423.5 ps, because the top's trunk reaches its east region last. The plan asks for
every register within 30 ps of the mean and neighboring boundary registers within
10 ps. Neither is met:

.. code-block:: text

  SS: registers off the mean: 60.8 ps, over target
  SS: boundary register skew between neighboring partitions: 73.6 ps, over target
  FF: registers off the mean: 38.1 ps, over target
  FF: boundary register skew between neighboring partitions: 45.5 ps, over target

The largest boundary skew is on ``psum`` from bank 3 into the top's merge (73.6 ps at
SS). Between banks it is 37 to 41 ps on ``psum`` and under 4 ps on the west-to-east
buses. Hold still holds on every bus, because the budgets keep 38 ps at each boundary
(Port budgets, Hold margin).

Buses
-----

Worst setup and hold slack in ps of the paths through each bus's partition pins, and
the largest capture less launch arrival of a register pair on it.

.. list-table::
   :header-rows: 1

   * - Bus, edge
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``psum`` bank to bank
     - +91.4 to +94.3
     - +137.7 to +146.0
     - +425.6 to +437.5
     - +56.0 to +74.8
   * - ``psum`` bank 3 to top
     - +137.9
     - +58.8
     - +470.1
     - +29.2
   * - ``nbr`` mapper to bank 0
     - +481.5
     - +218.9
     - +692.9
     - +91.0
   * - ``nbr`` bank to bank
     - +310.2 to +313.1
     - +280.6 to +288.9
     - +591.7 to +603.6
     - +121.9 to +140.7
   * - ``nbr`` bank 3 to top
     - +586.5
     - +75.8
     - +714.4
     - +42.7
   * - ``rfill`` top to mapper
     - +168.6
     - +43.1
     - +332.7
     - +5.1
   * - ``rfill`` mapper to bank 0
     - +427.2
     - +211.0
     - +658.3
     - +95.2
   * - ``rfill`` bank to bank
     - +325.8 to +328.8
     - +150.8 to +159.0
     - +601.5 to +613.4
     - +60.6 to +79.4
   * - ``cfill`` top to mapper
     - +95.3
     - +35.4
     - +246.0
     - +0.2
   * - ``cfill`` mapper to bank 0
     - +487.1
     - +144.1
     - +674.4
     - +76.9
   * - ``cfill`` bank to bank
     - +533.8 to +536.8
     - +115.2 to +123.4
     - +701.8 to +713.7
     - +48.0 to +66.8
   * - ``cfill`` bank 3 to top
     - +614.2
     - +99.0
     - +768.7
     - +33.7
   * - ``req`` top to mapper
     - +165.6
     - +45.6
     - +326.2
     - +8.7
   * - ``req_ready`` mapper to top
     - +268.1
     - +221.8
     - +383.7
     - +119.4
   * - ``csr`` top to mapper
     - +494.6
     - +155.9
     - +719.0
     - +63.1
   * - ``csr`` mapper to top
     - +442.6
     - +81.4
     - +649.6
     - +48.0
   * - reset, south channel
     - +351.9
     - +276.7
     - +623.7
     - +120.0
   * - status, south channel
     - +197.4
     - +353.1
     - +448.3
     - +220.6
   * - scan links (func mode)
     - +238.7
     - +54.4
     - +366.1
     - +12.3

Not checked
-----------

The SRAMs are timed by their typical-only Liberty with the 10% derate, so paths
through them are estimates. The flat sessions do not judge slew, capacitance or
pulse width, which each level's sign-off checks.

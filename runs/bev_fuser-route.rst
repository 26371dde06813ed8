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
113 ps at SS (285 to 398 ps), because a 75 um trunk net extracted at 4.9 fF where
10.8 fF had been estimated, and the trunk is mostly wire while the pads are not.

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

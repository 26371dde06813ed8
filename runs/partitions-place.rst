Partitions through placement
============================

Both partitions were taken from RTL through detailed placement with
``make place-bev_bank place-bev_mapper NUM_THREADS=4`` on the RTL of commit
8761f80 (flow of commit ad0b4b9). Timing is read at SS with the functional SDC,
ideal clocks, scan flops in place, the 5% derates and 28 ps of setup uncertainty.
``scan_en`` is left free in the flow so that its net is buffered and shift paths are
repaired too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bev_bank``
     - ``bev_mapper``
   * - cells after synthesis
     - 20,174
     - 27,400
   * - cells after placement
     - 25,294
     - 28,145
   * - flops
     - 1,904
     - 2,683
   * - die
     - 109.296 x 120 um
     - 54.432 x 120 um
   * - utilization at floorplan
     - 49.9%
     - 57.9%
   * - utilization after placement
     - 57.8%
     - 59.2%
   * - SLVT share after placement
     - 18.4%
     - 16.7%
   * - worst slack after global placement
     - -72 ps
     - -49 ps
   * - worst slack after placement
     - +9.0 ps
     - +20.4 ps
   * - TNS after placement
     - 0
     - 0
   * - scan chains
     - 952 + 952 flops
     - 1,341 + 1,342 flops
   * - synthesis to placement
     - 3 min 31 s
     - 4 min 49 s

Both meet the specification's placed-slack target, a worst slack no worse than -47 ps
(about 5% of the period). Global routing in a scratch session with a 0.25 layer adjustment showed
no overflow on either partition, with M6 at 52% in the bank, where the buses cross
the SRAM row.

Worst paths
-----------

The bank's five worst paths all run from lane group 1's chain register to a
``psum_out`` port, at +9.0 to +9.8 ps::

  u_lane_group1.psum_out[196]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   0.0
  u_lane_group1.psum_out[196]$_DFF_P_/QN                         63.1
  place11453/Y (BUFx6f_ASAP7_75t_SL)                             92.5
  ...
  psum_out[484] (out)

The 730 ps output budget of the chain leaves about 185 ps for the flop, the wire to
the east edge and the port buffer. The mapper's worst paths are spread over the
fraction divider (+20.4 ps), the square root (+20.7 ps), the CORDIC (+20.8 ps) and
the world position (+21.1 ps), which shows that the stages are balanced.

Earlier runs
------------

On the mapper RTL before the stages were cut (commit 39568ca) the mapper placed at
-133 ps, with the CORDIC angle into the edge read and the pitch register into the
world position binding. A later RTL placed at -62 ps. The RTL changes are in the
synthesis trial record.

Not checked
-----------

No clock tree is built, so skew, insertion delay and hold are not judged. Setup is
read with ``scan_en`` free. The SRAM figures rest on its typical-only model and are
estimates.

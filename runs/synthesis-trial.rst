Synthesis trial
===============

The mapper and bank partitions were synthesized with ``flow/synth.tcl`` (LVT, RVT
and SLVT, ABC speed script) and timed at SS in OpenSTA against
``constraints/LEVEL.func.sdc`` with ideal clocks, the 28 ps setup uncertainty and
the 5% derates. The top was synthesized with both partitions as black boxes, as
its settings file asks. Each run was made from the repository root::

  LEVEL=bev_mapper OUT_DIR=build/rtl/r1_bev_mapper FLOW_DIR=$PWD/flow \
    RTL_FILES="rtl/bev_pkg.sv $(ls rtl/*.sv | grep -v bev_pkg)" \
    yosys -q -l build/rtl/r1_bev_mapper/synth.log -c flow/synth.tcl
  LEVEL=bev_mapper NETLIST=r1_bev_mapper/synth.v SDC=.../bev_mapper.func.sdc \
    sta -no_init -exit -threads 2 build/rtl/sta.tcl

The same commands were run for ``bev_bank`` and ``bev_fuser``. Function was
checked with ``signoff run signoff/bev_fuser.toml --only design,bench``.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Cells
     - Flops
     - SLVT share
   * - ``bev_mapper``, first synthesis
     - base_bev_mapper
     - 25,105
     - 2,227
     - 12.8%
   * - ``bev_mapper``, restaged
     - r1_bev_mapper
     - 25,873
     - 2,471
     - 26.1%
   * - ``bev_mapper``, carry-save and look-ahead
     - r3_bev_mapper
     - 27,400
     - 2,683
     - 22.2%
   * - ``bev_bank``
     - r3_bev_bank
     - 20,174
     - 1,904
     - 27.4%
   * - ``bev_fuser`` own logic
     - f_bev_fuser
     - 8,951
     - 1,779
     - 14.6%

The top's count excludes the partitions and the SRAM macros. At four banks the
fuser comes to about 27,400 + 4 x 20,200 + 9,000 = 117,200 cells.

Lanes
-----

The two lane groups hold 1,394 of the bank's 1,904 flops, and the lane group
synthesized alone has 9,917 cells for 16 lanes. The lanes are thus about 95% of
the bank. With ``LANES = 32`` the bank has 20,174 cells, 8% under the
requirements' 22,000. With 16 lanes it would have about 10,500, 52% under, and a
cell would take two cycles. ``LANES`` stays at 32.

Critical paths
--------------

The mapper's first synthesis missed by 788 ps, and the restaged mapper
(r1_bev_mapper) by 99 ps with a TNS of -15,451 ps. In that netlist every stage
lay within 100 ps of the worst, and most adders off the worst path were ripple
carries.

The cause lies in how ABC maps the level. It maps all cones of the flattened
mapper together against the delay of its own longest path, and area recovery then
relaxes every other cone up to that delay, which turns their adders into ripple
carries. The ``-D`` value given to ``abc`` does not reach ABC, because the speed
script is sourced from a file and holds no delay placeholder (the log shows only
``source .../abc_speed.script``). A trial copy of the script with ``stime -p``
appended (build/rtl/flow_p, same netlist as the flow's own) named the path that
ABC held longest. For r1 this was the world position (product, origin sum and
range test) at 881 ps in ABC's model, while OpenSTA put the squares first. The slack of the whole mapper
therefore follows the one stage that ABC finds longest, and each change below
shortened that stage until the next one took its place.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ABC's longest path
     - ABC delay
     - WNS
   * - b0 (as r1)
     - none
     - world position
     - 881 ps
     - -98.9 ps
   * - p1
     - range test after the register, squares in carry-save form, scaling split
     - root x scale, 16 x 16
     - 807 ps
     - -36.5 ps
   * - p2
     - world position in carry-save form, scaling two root bits a stage
     - edge-table read
     - 771 ps
     - +3.1 ps
   * - p3
     - CORDIC second step selected, edge-table read as a tree
     - CORDIC steps 6 and 7
     - 738 ps
     - +36.5 ps
   * - p4
     - root digits with look-ahead
     - CORDIC steps 6 and 7
     - 753 ps
     - +16.2 ps
   * - p5
     - triple of the scale as a register
     - root x scale, 8 x 16
     - 768 ps
     - +17.4 ps
   * - p6, r3
     - scaling from digit 4, three rows a stage
     - CORDIC steps 2 and 3
     - 713 ps
     - +73.5 ps

The WNS of p4 and p5 came from relaxed ripple adders, the scaling
(``scaled_partial[0]``, +16.2 ps) in p4 and the world position (+17.4 ps) in p5,
which ABC held under its longest path and OpenSTA did not. Such relaxed adders
read about 25 ps slower in OpenSTA than in ABC, so the margin of a run depends on how short ABC's longest path is and not
only on the stage that OpenSTA reports.

The changes, by stage:

- World position (M2). The twelve products and the origin are reduced to a sum
  and a carry word, and only the lower 18 bits are added. The upper bits are
  registered in carry-save form and added in M3 for the range test.
- Squares (M3). Both squares are formed as one folded partial-product array of
  19 terms, ``px`` in ones' complement and ``py`` in two's complement, and reduced
  in six carry-save levels. The sum and carry words are registered, and their
  carry chain moved to M4, which already held the radicand sum.
- Square root (M4 to M11). A digit that follows another in the same stage forms
  its difference for both values of the previous digit and selects one, so a
  stage holds one carry chain for two digits.
- Range scaling (M6 to M12). The product is built from the root bits as they are
  registered, three rows a stage, with the triple of ``range_scale`` held in a
  register. A geometry write applies only while the mapper is empty, so the
  triple is current before the first cell after the write reaches it.
- CORDIC (M3 to M9). The second step of a stage builds both sums and the sign of
  the first step selects one through an and-or, which synthesis does not share.
- Search and edge-table read (M10). The highest candidate and its successor are
  found by a five-level tree of two-way selections in place of the one-hot vector.

The stages and their registers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Range path
     - Azimuth path
   * - M1
     - input register
     - input register
   * - M2
     - ``px``, ``py``, upper bits in carry-save form
     - camera address
   * - M3
     - square sum and carry words, range test
     - CORDIC fold, steps 0 and 1
   * - M4
     - radicand, root digits 0 and 1
     - steps 2 and 3
   * - M5
     - digits 2 to 4
     - steps 4 and 5
   * - M6
     - digits 5 to 7, root bits 17 to 13 scaled
     - steps 6 and 7
   * - M7
     - digits 8 and 9, bits 12 to 10 scaled
     - steps 8 and 9
   * - M8
     - digits 10 and 11, bits 9 and 8 scaled
     - steps 10 and 11
   * - M9
     - digits 12 and 13, bits 7 and 6 scaled
     - steps 12 to 14, ``theta``
   * - M10
     - digits 14 and 15, bits 5 and 4 scaled
     - search and edge-table read
   * - M11
     - digits 16 and 17, bits 3 and 2 scaled
     - num, span, divider step 0
   * - M12
     - range bin, fraction, ``radar_valid``
     - divider steps 1 and 2
   * - M13
     - ``fr``, ``3 fr``, ``fr`` times the upper six bits of ``fa``
     - divider step 3, ``fa``, wrap flag
   * - M14
     - weights and packets, output register
     - output register

M1, M14 and L = 24 are unchanged. The mapper now meets with +73.5 ps and no
failing endpoint (r3_bev_mapper). Its worst path is a CORDIC stage, two steps
with both sums of the second::

  Startpoint: u_cordic.y_value[178]$_DFF_P_
  Endpoint: u_cordic.y_value[142]$_DFF_P_
                               825.9   data arrival time
                               899.4   data required time
                                73.5   slack (MET)

The next families are ``x_value`` at +83.1 ps, the world position at +87.1 ps,
the scaling at +91.9 ps, the output register at +93.2 ps and the root digits at
+97.7 ps. 50 endpoints lie under +100 ps.

The bank is unchanged and meets with +51.9 ps (r3_bev_bank). Its worst path runs
from ``psum_in`` (210 ps input delay) through the 18-bit chain adder. ABC takes
every input port as arriving at zero, so it sees a short adder and relaxes it to
a ripple carry. This needs no RTL change and is left as it is. The product stage,
from the data register through the 9 x 8 multiplier, has +153 ps.

Not checked
-----------

Only SS was timed, with ideal clocks and no wires. The SRAM timing is the
typical-only model with the 10% derate and is an estimate. ABC's result moves by
about 30 ps between runs with small RTL changes (p3 and p4), so the margin after
placement is not known. The hold slack at synthesis is -14.5 ps with ideal clocks
in both the old and the new netlist and was not examined. The shift mode and
gate-level simulation were not run. Function was checked by the bench (15 of 15
items passed on r3's RTL) and by random simulation of each changed module against
its previous version, and not by equivalence.

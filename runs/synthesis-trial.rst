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
   * - ``bev_bank``
     - base_bev_bank
     - 20,174
     - 1,904
     - 27.4%
   * - ``bev_fuser`` own logic
     - f_bev_fuser
     - 8,951
     - 1,779
     - 14.6%

The top's count excludes the partitions and the SRAM macros. At four banks the
fuser comes to about 25,900 + 4 x 20,200 + 9,000 = 115,600 cells.

Lanes
-----

The two lane groups hold 1,394 of the bank's 1,904 flops, and the lane group
synthesized alone has 9,917 cells for 16 lanes. The lanes are thus about 95% of
the bank. With ``LANES = 32`` the bank has 20,174 cells, 8% under the
requirements' 22,000. With 16 lanes it would have about 10,500, 52% under, and a
cell would take two cycles. ``LANES`` stays at 32.

Critical paths
--------------

The mapper's first synthesis missed by 788 ps. Its worst stage held seven square
root digits, the CORDIC held three steps in three of its six stages and the
divider two steps after the span subtraction. ABC maps the whole level against the
delay of its longest path, so every shorter stage was relaxed to the same delay
and many adders and comparators came out as ripple carries::

  -788.4 u_range.u_sqrt.g_digit[3].g_state.rest_value[26] -> u_range.u_sqrt.g_digit[10].g_state.remainder_value[3]
  -709.2 u_cordic.g_step[4].g_y_update.y_value[5] -> u_cordic.g_step[7].g_x_update.x_value[20]
  -698.6 u_edge_read.span[0] -> u_fraction_divider.g_step[1].g_carry.remainder_value[5]
  -564.0 u_cordic.g_step[14].z_value[1] -> u_edge_search.lower_select[11]

The range path had five spare stages, because only the fractions and
``radar_valid`` are needed before the last stages. The squares now take M3, and
their sum and root digits 0 and 1 take M4. The root is registered every two or
three digits up to M11, and the range scaling takes M12. The CORDIC takes two
steps a stage from M3 to M9. Its fold and first step form one signed add, and its
last stage adds the final three angles to z as one selected constant. The search,
with the one-hot edge-table read, takes M10. The divider forms num and span in M11
with its first step, takes two steps in M12 and one in M13. The product
``fr * fa`` is begun in M13 on the upper six bits of fa, and the weights are formed
in the stage that loads M14. The wrap flag joins ``radar_valid`` in M12, one stage
before the stall logic reads it. M1, M14 and L = 24 are unchanged.

After the change the mapper misses by 99 ps, and every stage lies within 100 ps
of the worst::

  -99.0   u_range.px_square[]
  -92.2   u_cordic.y_value[]
  -88.0   u_fraction_divider.g_step[].g_carry.remainder_value[]
  -83.8   u_world_position.in_range
  -78.3   u_edge_read.upper_edge[]
  -67.9   neighbor_payload[]

Each module was also synthesized alone, where ABC maps its worst stage for
speed. Those slacks are +6 ps for the range path, +48 ps for the world position,
+62 ps for the CORDIC, +163 ps for the divider, +274 ps for the weights and
+335 ps for the search and edge-table read. The squares and the world position,
and not the edge-table read, are therefore the limit of the mapper.

The bank meets with +51.9 ps under the current constraints (``psum_in`` with
210 ps, ``bank_id`` false). Its worst path runs from ``psum_in`` through the chain
adder, which ABC again built as a ripple carry. The product stage, from the data
register through the 9 x 8 multiplier, has +153 ps. A trial with the weight
register copied for every four lanes gave +88.9 ps, but synthesis merged the
copies again, so the gain came from a different ABC result and the change was
withdrawn.

Not checked
-----------

The mapper does not meet timing at synthesis and has no margin for placement.
Only SS was timed, with ideal clocks and no wires. The SRAM timing is the
typical-only model with the 10% derate and is an estimate. Hold, the shift mode
and gate-level simulation were not run. Function was checked by the bench (15 of
15 items passed on the restaged mapper) and not by equivalence.

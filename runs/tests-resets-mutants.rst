Reset tests and surviving mutants
=================================

The specification's minimum length of ``cfg_rst_n`` was 4 ``cfg_clk`` cycles with no
margin, and its derivation rested on ``cfg_clk`` being slower than four ``clk``
periods. Both lengths are now derived with a margin in the specification's Resets
section, Minimum lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - needed
     - minimum
     - margin
   * - ``rst_n``
     - 20 ``clk`` cycles, r >= s + 3 + ceil(4 T_cfg / T_clk)
     - 24
     - 4 cycles, holding for a ``cfg_clk`` period up to 4.95 ns
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles, q >= p + 3 + ceil(4 T_clk / T_cfg)
     - 6 (was 4)
     - 2 cycles, for any ``cfg_clk`` period of at least 1.26 ns

The testbench applies both at exactly those lengths. ``test=reset_clk``,
``test=reset_cfg`` and ``test=reset_both`` start each reset in mid-traffic from a
random state and sweep its start across every cycle of four register transfers (a
read, a write with its drain, a camera-origin write and an ID read), with radar and
camera fills around the reset's start and a request, both fills and a register
access in the first cycles after each release. ``test=reset_mix`` runs 36 random
episodes of longer and staggered resets. The checks are those of the specification's
Resets section, listed in its Verification section. The whole bench takes 6.1 s for
its 11 runs (5.1 s before). A check in the bench that counted on the all-ones start
state of gate-level simulation was replaced by the fills around the reset's start.

The bench's own delay of 0.1 ns after a clock edge could end exactly on a ``clk``
falling edge, and Verilator then skipped the bench's falling-edge processes for that
edge. The delay is now 0.101 ns, which lands on no edge of either clock.

The simulation resolves every synchronizer sample at once, so the late sample that
the minimum lengths allow for is not tested. The bench fails with ``rst_n`` of 13
``clk`` cycles and ``cfg_rst_n`` of 2 ``cfg_clk`` cycles and passes from 14 and 3, so
it detects a reset that is too short for the handshake but not the margin. This stands
as a miss in the Verification section.

Surviving mutants
-----------------

Runs with ``--only lock,design,bench,coverage,mutants`` after the change:

.. list-table::
   :header-rows: 1

   * - Level
     - all
     - control
     - lines / branches
   * - ``bev_fuser``
     - 29 of 30
     - 18 of 20
     - 99.2% / 98.8%
   * - ``bev_bank``
     - 29 of 30
     - 20 of 20
     - 100% / 100%
   * - ``bev_mapper``
     - 30 of 30
     - 20 of 20
     - 100% / 100%

One new survivor in the bank's draw, the bank's reset register stuck at 0, is killed by
``test=reset_mix`` (and by ``test=reset_clk`` and ``test=reset_both``) through the fills
written around the reset's start. The four listed survivors change nothing that the
specification lets a test observe, and are listed here as equivalent:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - top 1: ``~reset`` stuck at 1 in bank 3's ``read``
     - ``nbr.valid`` in bank 3 is cleared from edge s + 4 to r + 3, so an extra read
       is possible in one cycle after s + 3 only. Its fill is gated by the same
       reset, so no write or conflict follows. The read data reaches ``out_data``
       about edge s + 9, while ``out_valid`` is low, when Hubli-BEV interface gives
       ``out_data`` no meaning.
   * - top 91: bank 3's reset stuck at 0 for ``product_valid``
     - ``product_valid`` drives only ``chain_valid``, which is reset on the same
       edges. They can differ at edge s + 4 only, and ``chain_valid`` is reset again
       at s + 5. It would show only with a reset of one edge, below the minimum.
   * - top 101: ``launch`` stuck at 1 for ``held_address``
     - The ``clk`` side takes the held address at most three ``clk`` cycles after the
       launch (3.8 ns with a late sample), before the next ``cfg_clk`` edge at 4 ns.
       The master holds ``reg_addr`` until it sees ``reg_ack``, and at the minimum
       reset lengths the ``cfg_clk`` side never launches while the ``clk`` side is
       busy or in reset.
   * - bank 29: ``nbr[86]`` inverted
     - The bank's run mutates the module ``bev_bank``, so all four banks invert the
       bit and the four inversions cancel. Bank 3 forwards the bit to the camera
       gather only, which does not read it (bits 91 to 19 of ``nbr_out`` have no
       load). With only ``u_bank0`` mutated, ``test=camera`` fails at once.

Release 1.0
===========

Release 1.0 is the clean build of commit 4760c45 (runs/clean-build.rst). Each level
ran ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` on the
databases of that build's ``make signoff``, with nothing rebuilt, at the clone's HEAD
of the time (4760c45 for the partitions, 78c3505 for the top, which differ only in
the checks' cell-model rule). The partitions ran side by side while the top was being
built, and the top after its own sign-off had passed.

.. code-block:: text

  SIGNOFF PASS bev_mapper: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bev_fuser: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Wall time (min)
     - Setup SS / hold FF (ps)
     - Power, TT (mW)
     - Static drop, worst rail
     - DRC windows, unjudged markers
   * - ``bev_mapper``
     - 16.5
     - +11.4 / +8.3
     - 15.6
     - 0.36%
     - 36 of 72, 13,309 in 12 rules
   * - ``bev_bank``
     - 18.0
     - +11.7 / +7.8
     - 37.2 (23.9 SRAM)
     - 0.70%
     - 36 of 144, 11,379 in 13 rules
   * - ``bev_fuser``
     - 37.7
     - +76.8 / +9.3
     - 195.6 (188.3 in the partitions and SRAMs)
     - 1.24% (VDD), 1.18% (VSS)
     - 164 of 819, 153,843 in 18 rules

Every figure equals that of the same level's sign-off in ``make signoff``. The power
and drop figures and every path through an SRAM rest on the SRAMs' typical-only model
and are estimates. Not applicable, by the tool's own reasons: antenna (the kit has no
antenna rules), frozen and rebuilt (nothing is frozen or rebuilt), faults (no fault
is listed), levels in the partitions (no hardened block below them) and macros in the
mapper (it has no SRAM).

The top's unjudged DRC markers rose from 108,006 (867efee) to 153,843 in the same 18
rules and 164 windows. These are rules that the kit's stock blocks break too, so the
tool does not judge them. The rise most likely comes from the top's M7 straps, now
twice as dense with twice the V6 and V7 stacks, but the markers were not sorted by
layer to show it.

The release passes the sign-off command at every level. It does not meet the
specification's two clock-skew targets, which flat timing measures and the
sign-off does not (signoff/pending, ``flat-skew``: 31.1 ps from the mean against
30, and 49.3 ps at a boundary against 10, at SS). The hand-off views of this build
are described in runs/handoff.rst.

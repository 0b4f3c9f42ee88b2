Flow bring-up on a scratch netlist
==================================

Before the RTL landed, every stage was built and debugged on a scratch design in
the build folder (not committed): the real ports of both levels, the real SRAM
wrappers, a MAC-like datapath of twelve 16 x 16 multipliers and a 2,048-flop
table in the partition, and a 2,048-flop table, six SRAMs, an APB toggle crossing
and four partition instances in the top.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - die (um)
     - WNS / TNS (ns)
     - hold (ns)
   * - ``clf_fitter``
     - 29,770
     - 33,161
     - 1,431.84 x 884.52
     - -0.025 / -1.084
     - -0.457
   * - ``clf_top``
     - 11,276
     - 17,495
     - 4,416.00 x 2,143.26
     - +0.574 / 0
     - -0.490

Figures are at the slow corner with derates and uncertainty, ideal clocks and
placement parasitics. Routing overflow was not measured (no global route).

What it decided
---------------

- ``place_macro`` moved the first SRAM by 0.08 um to line its pins up with the
  tracks, which pushed the second table SRAM out of the core. Macros are now
  placed exactly where the plan puts them.
- The placer skips macros that are fixed, so the plan's placement stands; the
  stock macro placer reports "No unfixed macros" and does nothing.
- The stock flow sources hooks inside a procedure, so the scan scripts keep
  their shared settings in global variables.
- The first floorplan came out at 70% instead of 62%, because the scan swap adds
  about 12% to the cell area. The plan now sizes the core with the scan flops.
- The floorplan check found a chain ending on ``u_reset.stage[1]``: the stitch
  script's name pattern did not allow for the escaped brackets of the database's
  names. The pattern was fixed and the next run ended no chain there.

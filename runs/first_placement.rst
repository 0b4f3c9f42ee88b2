First placement of the RTL
==========================

The first full-size run of both levels, with the RTL as it stood and the
constraints without any SRAM exception.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - die (um)
     - WNS / TNS (ns)
     - hold (ns)
   * - ``clf_fitter``
     - 73,705
     - 84,909
     - 1,431.84 x 1,549.80
     - -0.322 / -30.434
     - -0.324
   * - ``clf_top``
     - 91,472
     - 119,546
     - 4,416.00 x 3,802.68
     - -4.088 / -30.085
     - -0.506

Slow corner, end-of-life derates, uncertainty, ideal clocks, placement
parasitics; no global route, so no overflow figure.

Partition
---------

Every failing path started at a 512 x 32 SRAM and ended at the register that
takes its read data:

.. code-block:: text

   -0.322 clk u_fit_fetch.u_slope.u_sram.u_macro -> u_fit_fetch.u_slope.b_data[1]
   -0.295 clk u_cluster_buffer.u_sram.u_macro    -> u_cluster_buffer.data[2]
   -0.277 clk u_fit_fetch.u_profile.u_sram.u_macro -> u_fit_fetch.u_profile.a_data[30]

The derated clock-to-output of the SRAM is 7.45 ns, so no single-cycle read can
close. The RTL reads each port at most every other cycle and loads the data
register in the second cycle, with assertions on both rules, so the constraints
now declare a two-cycle path from these SRAMs.

Top
---

.. code-block:: text

   -4.088 clk u_classifier.u_window.state[2]   -> u_classifier.u_window.state[0]
   -2.662 clk u_classifier.u_window.height_m1[2] -> u_classifier.u_window.state[1]
   -0.650 clk u_labeler.u_loop.x_valid          -> u_csr.counter[192]
   -0.582 clk u_labeler.line_row[19]            -> u_labeler.u_labels.parity[187]
   -0.456 clk u_fitter2                         -> scan_out[39]

The classifier's window state machine and the labeler's paths went to their
owners. The last path ran from a partition's scan output across the die to the
top's left edge under a 3.2 ns tester budget in func, where no tester is
attached; the scan pins now have the whole period in func and 40% of it in shift.

Unmet
-----

The top's 15 ``clk`` chains held 1,135 flops each, over the limit of about
1,000, since the top has 17,000 flops against the 20,000 cells planned for it.
The partition has 6,619 flops in 70,933 cells against 27,000 planned.

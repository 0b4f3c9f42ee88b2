Tie cells in the plan and setup repair at placement
===================================================

Three runs after the two-cycle SRAM exception, each with the RTL of its time.

Region T
--------

The top's netlist grew to 90,283 cells, and the band that its cells needed at
50% widened the notch until region T was 741.3 um wide, under the 742.8 um that
a stripe-buffer SRAM needed with 20 um on each side. Only the pin edge needs
20 um, so the sides now keep 10 um (722.8 um), and the band stops growing where T
reaches that width, with the top's utilization allowed up to 70%.

Tie cells
---------

The partition's floorplan read 64.9% instead of 62%. The flow gives every tied
pin its own tie cell, and 6,434 flops without a reset have their reset pin tied
high (46,700 um2). The plan now counts one tie cell for each tied pin of the
netlist, and the floorplan reads 61.9%.

Setup repair at placement
-------------------------

The stock placement stage repairs design rules but not setup, so the top read
-0.92 ns at placement on paths that a repair mends:

.. code-block:: text

   -0.924 clk u_merger.queue_read[9]       -> u_evt_skid.evt_data[47]
   -0.906 asynchronous u_core_reset.stage[3] -> u_classifier.u_window.stripe_rd_addr[4]

The first is a select register that drives the 1,856-bit read multiplexer of the
merger's queue, with slews of 0.5 to 0.75 ns on its branches; the second is the
core reset's recovery to the classifier at the far end of region T. A setup
repair now runs once after detailed placement, and hold waits for the tree.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - placed cells
     - WNS / TNS (ns)
     - hold (ns)
     - cell area (um2)
   * - before the SDC fix of the SRAM reads
     - ``clf_top``
     - 119,027
     - -2.819 / -2,301.062
     - -0.627
     - 1,981,281
   * - tie cells counted, no repair
     - ``clf_fitter``
     - 73,614
     - +0.127 / 0
     - -0.366
     - 1,019,571
   * - tie cells counted, no repair
     - ``clf_top``
     - 110,601
     - -0.924 / -16.766
     - -0.353
     - 1,840,495
   * - with setup repair
     - ``clf_fitter``
     - 73,687
     - +0.770 / 0
     - -0.366
     - 1,024,808
   * - with setup repair
     - ``clf_top``
     - 109,557
     - +0.751 / 0
     - -0.428
     - 1,835,621

The first row's top netlist missed the clock in synthesis by 5.46 ns on the
labeler's close and label paths (-2.819 ns placed, ``u_labeler.u_loop.x_root`` to
``u_labeler.u_labels.next_label``); the labeler's RTL changed before the next
run. All figures are at the slow corner with the end-of-life derates,
uncertainty, scan flops and clock gates, ideal clocks and placement parasitics.
No global route was run, so there is no overflow figure, and hold is not
repaired before the tree.

The partition's RTL changed once more after that run (56,939 synthesized cells,
6,100 flops); its smaller views shrank the top to 4,416.00 x 3,466.26 um, and the
same flow gave:

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - WNS / TNS (ns)
     - hold (ns)
     - cell area (um2)
   * - ``clf_fitter``
     - 66,677
     - +0.877 / 0
     - -0.306
     - 931,047
   * - ``clf_top``
     - 109,662
     - +0.429 / 0
     - -0.373
     - 1,837,145

Worst paths after repair
------------------------

In the last run:

.. code-block:: text

   clf_fitter +0.877 u_mac_array.slot[0] -> u_mac_array.g_column[5].u_column.product[34]
   clf_fitter +0.890 u_solver.sum_j[0] -> u_solver.divisor[4]
   clf_top    +0.429 u_core_reset.stage[3] -> u_labeler.u_labels.touched[49] (recovery)
   clf_top    +0.899 u_stripe_buffer.g_bank[2].u_sram.u_macro -> u_stripe_buffer.rd_data[77]

In the run before it:

.. code-block:: text

   clf_fitter +0.770 u_mac_array.slot[2] -> u_mac_array.g_column[0].u_column.product[34]
   clf_fitter +0.819 u_fit_ctrl.product[0] -> u_fit_ctrl.mean_x[28]
   clf_top    +0.751 u_merger.out_frame[0] -> u_evt_skid.skid_data[48]

Checks
------

The floorplan check passes on the partition (61.8% at the start, 8 chains of
759 to 763 flops) and fails on the top, whose 15 ``clk`` chains hold 1,066 to
1,079 flops. Its test feeds it a turned macro, a pin
on the wrong edge, a broken chain, routing allowed on TopMetal1, a crowded start
(partition) and a cell in the notch (top); it catches all of them on both
levels. The early sign-off run, on the placed DEFs of the runs before the
repair, passed lock, exceptions and constrained on both levels and failed the
``sdc`` group, because the sign-off configurations give no
port budgets for the partition's ports, the top's scan ports, or any port in
shift.

Clock tree, routing and GDS at both levels
==========================================

The partition went first, then the top on the partition's routed views. Every
run below used 8 threads. A level takes about three minutes from synthesis to
its hand-off views, of which the longest stock steps were detailed routing (6 s
partition, 13 s top), the GDS merge (7 s and 16 s), global routing (5 s and
9 s) and the tree (5 s and 9 s). The partial sign-off runs (slack and
electrical, ``--out build/flow/signoff_LEVEL``) took 1.5 and 3.5 minutes.

Final figures
-------------

After detailed routing, with extracted wires, in sessions of one corner each.
The flow times both modes at once (``CLF_MODE`` ``any``, functional periods).

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - WNS / TNS (ns)
     - hold WNS / TNS (ns)
     - GR overflow
     - router DRC
     - cells
     - cell area (um2)
   * - ``clf_fitter``
     - slow
     - +0.297 / 0
     - +0.368 / 0
     - 0
     - 0
     - 67,891
     - 938,422
   * - ``clf_fitter``
     - fast
     - +2.375 / 0
     - +0.134 / 0
     - 0
     - 0
     - 67,891
     - 938,422
   * - ``clf_top``
     - slow
     - +0.089 / 0
     - +0.399 / 0
     - 0
     - 0
     - 113,747
     - 1,881,640
   * - ``clf_top``
     - fast
     - +2.368 / 0
     - +0.114 / 0
     - 0
     - 0
     - 113,747
     - 1,881,640

The partial sign-off runs on the same layouts passed slack and electrical at
both levels, in both modes and at all three corners:

.. code-block:: text

   clf_fitter  PASS electrical 19 of 19, PASS slack 39 of 39
               figures: period_ns=8 setup_slack_ns=0.36843 hold_slack_ns=0.13096
   clf_top     PASS electrical 19 of 19, PASS slack 45 of 45
               note: timed by the project's Liberty views as given, not flat: clf_fitter
               figures: period_ns=8 setup_slack_ns=0.14596 hold_slack_ns=0.091572

Worst paths:

.. code-block:: text

   clf_fitter slow setup +0.297 u_solver.scale_state[0] -> u_solver.divisor[1]
   clf_fitter slow hold  +0.368 lnk_data[22] -> u_link_rx.data_q[22]
   clf_fitter fast setup +2.375 u_fit_ctrl.g_divider[0].u_divider.held_divisor[1] -> scan_out[3]
   clf_fitter fast hold  +0.134 u_mac_array.g_column[3].u_column.accumulator[1][15]
                                -> u_mac_array.g_column[3].u_column.product_slot[0]
   clf_top    slow setup +0.089 u_labeler.u_loop.row_label[1012] -> u_labeler.u_loop.l_root3[7]
   clf_top    slow hold  +0.399 scan_in[11] -> u_merger.queue_data[0][350]
   clf_top    fast setup +2.368 evt_ready -> u_evt_skid.evt_data[25]
   clf_top    fast hold  +0.114 u_stripe_buffer.write_word[28] -> u_stripe_buffer.g_bank[1].u_sram.u_macro

Clock trees, read with the derates off at register and SRAM clock pins (at the
top, a partition's clock pin counts with the internal latency of its view):

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - corner
     - insertion, least to most (ns)
     - skew (ns)
     - budget (ns)
   * - ``clf_fitter``
     - ``clk``
     - slow
     - 1.046 to 1.113
     - 0.068
     - 2.0 / 0.3
   * - ``clf_fitter``
     - ``clk``
     - fast
     - 0.437 to 0.474
     - 0.038
     - 2.0 / 0.3
   * - ``clf_top``
     - ``clk``
     - slow
     - 2.254 to 2.564
     - 0.309
     - 3.0 / 0.4
   * - ``clf_top``
     - ``clk``
     - fast
     - 0.979 to 1.181
     - 0.202
     - 3.0 / 0.4
   * - ``clf_top``
     - ``pclk``
     - slow
     - 0.824 to 0.831
     - 0.007
     - 3.0 / 0.4
   * - ``clf_top``
     - ``pclk``
     - fast
     - 0.371 to 0.378
     - 0.007
     - 3.0 / 0.4

The top's figures for ``clk`` include the partitions' internal latency from
their timing views (1.05 to 1.30 ns at the slow corner), so the deepest flat
insertion is 2.56 ns against 5.1 ns. Adding the partition's own skew to the
top's gives about 0.38 ns against the flat 0.8 ns, but that sum is an estimate:
no flat timing run across both levels has been made.

The trunk rule held in both routed layouts (read from the final DEFs):
187 trunk nets and 45,981 um of trunk on Metal4 and Metal5 in the partition,
392 nets and 113,507 um at the top, with 913 um and 1,764 um on Metal2 and
Metal3 for pin access, and no trunk on Metal4 over an SRAM.

Partition
---------

**Skew spent by repair.** The first tree was built with the partition's skew
budget as the tree builder's limit (``-max_skew 0.3``). The tree itself came out
balanced (0.21 ns), but the timing repair after it then used the limit, and the
SRAMs ended up clocked 0.7 ns ahead of the flops:

.. code-block:: text

   0.409         network latency u_fit_fetch.u_profile.u_sram.u_macro/A_CLK
           1.114 network latency u_solver.factor[2][1][16]$_DFFE_PP_/CLK

A limit of 0 asks for no skew on purpose and keeps repair from moving sinks.
Skew then stayed at 0.07 ns slow.

**Hold into the SRAMs that was not there.** The first routed report read
-0.366 ns of hold at the slow corner into the slope table's data inputs, whose
slow hold time is about 1.0 ns. A partial sign-off on the same layout passed
hold at +0.124 ns. The difference was our report's extraction: the stock flow
writes its own via resistances into the database, a tenth of the technology
LEF's, and our report extracted with those and without any corner scaling.
The reports and the views now put the LEF's via resistances back and scale
capacitance by 1.12 at the slow corner and 0.88 at the fast one. The same
layout then read +0.368 ns. The repair on extracted wires after detailed
routing stays in, because the router's own view of the routed partition showed
hold at +0.048 ns against the 0.1 ns margin; it added 79 hold buffers.

**Overflow.** With the floorplan's layer adjustments (0.65, 0.5, 0.15) global
routing left 148 tracks over the adjusted capacity on 128 gcell edges, all with
free tracks. Judged at global route, 0.3/0.2/0.05 left none on the partition
but 470 on the top, and no adjustment left none on either. Global routing now
counts every track, while placement keeps the adjustments.

**Unbuffered scan output.** Partial sign-off failed ``port_buffers`` on
``scan_out[0]``, which the last flop of chain 0 drove directly, since the port
buffers go in before the chains are stitched. Each chain now ends in a buffer
of its own at its last flop.

.. list-table::
   :header-rows: 1

   * - partition run
     - slow WNS / hold (ns)
     - fast WNS / hold (ns)
     - overflow (tracks)
     - router DRC
   * - first route, skew limit 0.3, flow's via resistances
     - +1.581 / -0.366
     - +2.633 / -0.138
     - 112
     - 0
   * - skew limit 0, adjustments 0.3, 0.2 and 0.05 at global route, LEF via
       resistances, corner scaling
     - +0.309 / +0.368
     - +2.456 / +0.126
     - 1
     - 0
   * - no adjustment at global route, scan output buffers
     - +0.297 / +0.368
     - +2.375 / +0.134
     - 0
     - 0

Top
---

**Region T sealed.** The first global route of the top failed (GRT-0116) with
about 6,100 tracks of overflow, mostly on the vertical layers:

.. code-block:: text

   [WARNING GRT-1285] 524 nets must cross the edge of the area from (21.6, 2318.4)
   to (4416.0, 2736.0) um, but at these settings the router counts 388 tracks across it

Region T is closed by ``u_fitter3`` on its left and the notch on its right, and
the stripe-buffer SRAMs (702.83 um wide in a region 723.2 um wide) block Metal1
to Metal4 across it. Everything above the first SRAM, the two logic strips and
the classifier and merger, had 10 um on each side to reach the band. We gave T
80 um channels on both sides of the SRAM stack. That failed too, with 814 nets
crossing into T against 434 tracks, because the labeler's SRAMs at the top of
the band closed T's foot. With the labeler's SRAMs moved right of T, under the
notch, the top routed, but 1,079 nets still had to cross the SRAM stack when the
channels were cut back to 40 um. The stack now sits at T's head, so the
classifier and merger lie at T's foot next to the band, and the channels stay at
80 um.

Since T must be 862.83 um wide and the notch stays at a fifth of the bounding
rectangle, the band stopped growing at 453.6 um, and the top starts at 63.3%
utilization instead of 50% (66.4% after placement).

**Rail in the notch.** The top's final report stopped on ``PSM-0069 Check
connectivity failed on VSS``: the Metal1 rail on the top edge of the band under
the notch lay half inside the notch's obstruction, where no strap reaches. The
row under that rail is now cut back to the notch's left edge, as rows in the
notch already were.

**Shift-mode recovery.** After the scan-buffer change, partial sign-off failed
slack in shift at the slow corner:

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -1.7039 ns, rst_n to u_labeler.u_labels.touched[129]/RESET_B;
        745 of 2696 endpoints miss
   fail setup/shift/slow_1p08V_125C: -1.2406 ns, rst_n to u_csr.copy_wdata[14]/D

In shift, ``test_mode`` lets ``rst_n`` reach every flop directly, under the
8 ns bound of the constraints, but the flow had timed only the functional mode
and never repaired that net. The flow now leaves ``scan_en`` and ``test_mode``
free, so that both modes' paths are repaired together. The layout before it
had met the bound without that repair.

.. list-table::
   :header-rows: 1

   * - top run
     - slow WNS / hold (ns)
     - fast WNS / hold (ns)
     - overflow (tracks)
     - router DRC
   * - labeler SRAMs under T, 10 um beside the stripe SRAMs
     - global route failed
     -
     - about 6,100
     -
   * - 80 um channels, labeler SRAMs under T
     - global route failed
     -
     - not read
     -
   * - labeler SRAMs right of T, 80 um channels, stack at T's foot
     - +0.013 / +0.324
     - +2.286 / +0.096
     - 1,377
     - 0
   * - as above, 40 um channels
     - global route failed
     -
     - 14,658 over the adjusted capacity
     -
   * - stack at T's head, 80 um channels
     - +0.100 / +0.213
     - +2.348 / +0.094
     - 1,237
     - 0
   * - no adjustment at global route, rows cut at the notch
     - +0.164 / +0.360
     - +2.396 / +0.123
     - 0
     - 0
   * - scan output buffers, both modes repaired together
     - +0.089 / +0.399
     - +2.368 / +0.114
     - 0
     - 0

The top runs after the first were made while the RTL still had 48 scan ports,
with a copy of ``clf_top.sv`` renumbered to 56 in the build folder. The
committed RTL synthesizes to the same netlist (the same SHA-256), so the last
run stands for it.

Checks
------

The floorplan and scan check passes on both levels (partition 61.8% at the
start, 8 chains of 759 to 763 flops; top 63.3%, 23 ``clk`` chains of 702 to
703 flops and one ``pclk`` chain of 92), and its bad-input test still catches
every bad input. The scan stitching now refuses a chain whose ``scan_in`` port
already drives a pin, which is what a chain numbering that overlaps the
partitions' ports gives. Fed chains 0 to 24 on ``clk`` at the top, it stopped
with ``[ERROR FLW-0924] scan: scan_in[24] already drives 1 pins``; with the
real numbering it stitched all 24 chains.

Not run
-------

DRC and LVS of either GDS, the antenna deck, the static drop and current
density, equivalence of the routed netlists, and a flat timing run across both
levels. The partial sign-off runs checked slack and electrical only. The
antenna diodes that the partition's abstract cannot show (beside its inputs,
and beside the top's gates that the partitions drive) are not in.

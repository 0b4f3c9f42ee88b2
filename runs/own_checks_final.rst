Own checks on the routed levels of commit 7a7566f
=================================================

A clean clone of commit 7a7566f was built to views with ``make views`` (8
threads; the top routed with no router DRC marker), and the own checks ran on
it with 4 threads: ``make flat-timing trunk-check outline-check scan-sim
xprop-sim xprop-sim-netlist``. The RTL is the one without the merger's and
classifier's clock gates.

Flat timing
-----------

Both netlists linked, each partition's SPEF read for its instance, the top's
SDC and the partition's two-cycle SRAM reads restated for each instance.

.. list-table::
   :header-rows: 1

   * - corner
     - func setup / hold (ns)
     - shift setup / hold (ns)
     - clk insertion / skew (ns)
   * - slow
     - -0.007 / +0.375
     - +1.016 / +0.375
     - 2.254 / 0.328
   * - typical
     - +1.915 / +0.224
     - +4.017 / +0.224
     - 1.458 / 0.226
   * - fast
     - +2.428 / +0.131
     - +5.437 / +0.131
     - 1.003 / 0.152

The clock figures cover 40,604 sinks, registers and SRAM clock pins of both
levels, against 5.1 ns and 0.8 ns; pclk has 92 sinks with 0.008 ns of skew.
The one failing path is in the classifier's pixel packing:

.. code-block:: text

   Startpoint: u_classifier.u_window.row_mask[1]$_DFFE_PP0P_
   Endpoint: u_classifier.cluster_out[42]$_DFFE_PP_
              -0.007   slack (VIOLATED)

The flow's own routed report of the top reads the same -0.007 ns. The first
flat session of this build failed on its own log rule: the top's antenna
diodes alone exceed the timer's 1,000 warnings about SPEF pins missing from the
netlists, and the timer's notice that it stops printing them was taken for a
mismatch. That notice is now expected; a mismatch after it would go unseen.

Trunk
-----

.. code-block:: text

   clf_fitter  trunk_nets 187  trunk_runs_below_metal4 13  (60.7 um)
   clf_top     trunk_nets 387  trunk_runs_below_metal4 50  (280.9 um)
   trunk_metal4_over_sram 0    trunk_least_spacing_um 0.420
   TRUNK CHECK FAILED: 22 misses

Every trunk net carries the rule of 0.40 um width and 0.42 um spacing, and none
runs on Metal4 over an SRAM, but the router still takes short stretches on
Metal2 and Metal3 away from the pins, the longest 18.2 um (the partition's
root net from its clock pin). The trunk nets need their lowest layer set to
Metal4 in the router as well as the width rule.

Outline, scan and reset
-----------------------

.. code-block:: text

   clf_fitter  1,431.84 x 1,375.92 um, utilization 61.8% at the floorplan, 64.3% final
   clf_top     bounding box 4,416.00 x 3,243.24 um (14.32 mm2), notch 2,059.20 x 1,394.82 um (20.1%)
               channels 40.00 um and 40.00 um, outline area 11.45 mm2
   OUTLINE CHECK PASSED
   scan_fitter: SCAN PASS 8 chains, 859 shift cycles
   scan_top: SCAN PASS 56 chains, 859 shift cycles
   xprop_rtl: XPROP PASS
   xprop_netlist: XPROP PASS

The grid current check needs the top's full sign-off run, which was started
after this record was written.

Grid current density
--------------------

After the top's full sign-off run had written its per-segment currents,
``make current-check`` read both levels' runs. Every segment and via that the
script could match to the grid stays well under half of the technology LEF's
limit (the limits printed below are already halved):

.. code-block:: text

   current_ratio clf_fitter VDD 0.218 Metal1
   current_ratio clf_fitter VSS 0.149 Metal1
   current_ratio clf_top VDD 0.189 Metal1
   current_ratio clf_top VSS 0.258 Metal1
     Metal1 worst 0.1288 mA/um against 0.5 ... TopVia2 worst 0.1628 mA/cut against 5
   MISS clf_top: 187 segments of VDD lie on no grid shape or via
   MISS clf_top: 245 segments of VSS lie on no grid shape or via
   MISS via via6_7_2200_2880_1_1_1960_1960 of VSS has no definition (93 lines)
   CURRENT DENSITY CHECK FAILED: 95 misses

The check fails at the top because it cannot place every segment: the vias that
join TopMetal1 to TopMetal2 over the partitions carry generated names that the
final DEF does not define, and 432 segments at those joins match no grid shape.
Those segments are not judged, so the top's result is incomplete.

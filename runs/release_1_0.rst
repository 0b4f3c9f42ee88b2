Full sign-off of both levels at release 1.0
===========================================

Release 1.0 is commit c654710. A clean clone of it, beside the locked limits,
ran ``make signoff THREADS=8`` in 7,758 s: both levels rebuilt to GDS (the
top with the closed gap between the stripe-buffer pairs, the fence for the
pixel input registers and the trunk ECO stage), the hand-off views, the
sign-off command on each level in full, then the own checks. It ended
``signoff: 7 passed, 2 failed``.

.. code-block:: text

   SIGNOFF PASS clf_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  clocks  14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 173.75 ps (at most 150), u_classifier.u_window.g_pair[3].g_pass[0].group_values[36]$_DFF_P_/CLK; 3 of 16274 pins over
   FAIL  record  15 of 16 items passed
         fail cell_area_um2: 1.7151e+06, recorded as 1.6799e+06 (within 3.36e+04)
   SIGNOFF FAIL clf_top (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, rebuilt, faults
   FAIL trunk-check: 24 runs below Metal4, 148.2 um (top only)

The partition signs off, with the die-area goal of the lock. The top does not:

- ``clocks``: three register clock pins of the classifier window see a
  typical-corner slew of 173.75 ps against 150 ps. Their gated leaf net
  (``clknet_leaf_8__000686_``, driven by an ``sg13g2_inv_16`` at 1,695.8 /
  2,449.4 um) clocks registers below stripe0 and in the strip above it, so
  its wire goes round the SRAM through the corridor. The tree builder
  clusters leaves across the stripe-buffer SRAMs; this is new with this
  placement and stands in the pending list.
- ``record``: the top's cell area grew 2.1% (more clock and repair buffers in
  the new placement). The run table of the sign-off command was renewed with
  ``--only placement,size --record`` on the same build and committed after
  the release.
- trunk check: the top keeps 24 trunk runs, 148.2 um, below Metal4 (26 runs,
  233.5 um at acfe007). The trunk ECO cleared every run on two earlier builds
  of the top, but on this placement three nets at the left end of the strip
  between stripe0 and stripe1 stayed hemmed in, and the ECO kept the routed
  trunk because its own result was worse (309.2 um against 144.0 um by its
  count). Run record *Top closure*.

Figures before and after
------------------------

Before is the release run of commit acfe007, after is this run. Slack in ns,
functional mode unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - acfe007
     - release 1.0
   * - partition setup (slow) / hold (fast), sign-off
     - +0.366 / +0.132
     - +0.366 / +0.132
   * - top setup (slow) / hold (fast), sign-off
     - +0.123 / +0.095
     - +0.130 / +0.119
   * - flat setup / hold, slow
     - +0.063 / +0.174
     - +0.088 / +0.312
   * - flat setup / hold, typical
     - +1.891 / +0.145
     - +1.618 / +0.212
   * - flat setup / hold, fast
     - +2.375 / +0.080
     - +2.239 / +0.119
   * - flat shift setup, slow
     - +0.586
     - +0.686
   * - clk insertion / skew, flat, slow (40,618 sinks)
     - 2.968 / 0.584
     - 3.203 / 0.580
   * - clk insertion / skew, flat, typical / fast
     - 1.910 / 0.432, 1.305 / 0.339
     - 2.041 / 0.421, 1.354 / 0.310
   * - static IR drop, partition, VDD / VSS
     - 0.041% / 0.039%
     - 0.041% / 0.039%
   * - static IR drop, top, VDD / VSS
     - 0.055% (worst rail)
     - 0.037% / 0.047%
   * - sum of the levels, VDD / VSS (limit 2% each)
     - under 0.1%
     - 0.078% / 0.086%
   * - worst grid current density (of half the LEF limit)
     - 0.214 (top VSS Metal1)
     - 0.218 (partition VDD Metal1)
   * - global-route overflow, partition / top
     - 0 / 97 edges
     - 0 / 0
   * - DRC markers, router and sign-off, both levels
     - 0, 0
     - 0, 0
   * - top cells placed, cell area
     - 86,332, 1.680 mm2
     - 91,221, 1.715 mm2
   * - power in the workload, top (typical corner)
     - 198.6 mW
     - 198.3 mW

The flow's own routed figures for the top: setup +0.088 ns (slow), hold
+0.118 ns (fast). The partition is unchanged from acfe007: its DEF is
identical to that of the earlier attempt of this release, and its figures
equal those of acfe007.

Other own checks
----------------

- Flat timing passes at every corner.
- Current density passes at both levels (worst 0.218 of the limit).
- Outline passes: partition 61.8% at the start, top 62.1% of its free area
  after routing (60.8% at acfe007);
  notch 2,059.20 x 1,394.82 um, 20.1% of the 4,416.00 x 3,243.24 um bounding
  box; both die areas are under the lock's goals.
- Scan shift passes (8 partition chains and 56 top chains, 859 shift cycles),
  and so does the four-state reset check.
- The floorplan and scan check passed on the placed layouts of this release
  (channel 0 holds no logic cell).
- Coverage and mutants: partition lines 99.7%, branches 97.9%, mutants 93.3%;
  top lines 99.0%, branches 97.5%, mutants 93.3% (control 70%).

What was not checked here
-------------------------

- The kit's extra DRC rules (run record *Extra DRC rules on the release GDS*).
- ``make handoff`` (grid current reports and read-back of the views) was not
  run on this build; ``make views`` built every view.

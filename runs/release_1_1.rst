Full sign-off of both levels at release 1.1
===========================================

Release 1.1 is commit 7288312. It changes the top's clock tree step and
routing (run record *Top clock tree and trunk-first routing*) and leaves the
RTL, the partition and every placement as they were at release 1.0. A clean
clone of it, beside the locked limits, ran ``make signoff THREADS=8`` in
7,299 s: both levels rebuilt to GDS, the hand-off views, the sign-off command
on each level in full, then the own checks. It ended with every step passed.

.. code-block:: text

   PASS signoff-build
     SIGNOFF PASS clf_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS signoff-clf_fitter (2867 s)
     SIGNOFF PASS clf_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS signoff-clf_top (3200 s)
     flat timing: 0 of 3 corners failed
   PASS flat-timing (70 s)
   PASS trunk-check (35 s)
   PASS current-check (20 s)
   PASS outline-check (21 s)
   PASS scan-sim (8 s)
   PASS xprop-sim (1 s)
   signoff: 9 passed, 0 failed

The partition's final DEF is identical (sha256) to that of release 1.0, so its
layout did not change. The top's final DEF is identical to that of trial C in
the run record named above, which was rebuilt from the same placement.

Figures before and after
------------------------

Slack in ns, functional mode unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - partition setup (slow) / hold (fast), sign-off
     - +0.366 / +0.132
     - +0.366 / +0.132
   * - top setup (slow) / hold (fast), sign-off
     - +0.130 / +0.119
     - +0.179 / +0.122
   * - top clock-pin slew at the typical corner (at most 150 ps)
     - 173.75 ps, 3 pins over
     - 117.33 ps
   * - flat setup / hold, slow
     - +0.088 / +0.312
     - +0.085 / +0.291
   * - flat setup / hold, typical
     - +1.618 / +0.212
     - +1.539 / +0.195
   * - flat setup / hold, fast
     - +2.239 / +0.119
     - +2.140 / +0.122
   * - flat shift setup, slow
     - +0.686
     - +1.431
   * - clk insertion / skew, flat, slow (40,618 sinks)
     - 3.203 / 0.580
     - 3.301 / 0.631
   * - clk insertion / skew, flat, typical / fast
     - 2.041 / 0.421, 1.354 / 0.310
     - 2.107 / 0.460, 1.425 / 0.353
   * - port skew at the top's clk port registers, slow (at most 0.5)
     - 0.286
     - 0.335
   * - trunk runs below Metal4, top
     - 24, 148.2 um
     - none
   * - trunk least spacing, partition / top (rule 0.42 um)
     - 0.420 / 0.420
     - 0.420 / 0.420
   * - static IR drop, partition, VDD / VSS
     - 0.041% / 0.039%
     - 0.041% / 0.039%
   * - static IR drop, top, VDD / VSS
     - 0.037% / 0.047%
     - 0.049% / 0.046%
   * - sum of the levels, VDD / VSS (limit 2% each)
     - 0.078% / 0.086%
     - 0.090% / 0.086%
   * - worst grid current density (of half the LEF limit)
     - 0.218 (partition VDD Metal1)
     - 0.226 (top VDD Metal1)
   * - global-route overflow, partition / top
     - 0 / 0
     - 0 / 0
   * - DRC markers, router and sign-off, both levels
     - 0, 0
     - 0, 0
   * - top cells placed, cell area
     - 91,221, 1.715 mm2
     - 91,460, 1.717 mm2
   * - power in the workload, top (typical corner)
     - 198.3 mW
     - 198.4 mW

Flat insertion and skew grew by about 0.1 ns and 0.05 ns. The top's trunk
cells moved by up to 12.9 um and the new leaf buffers add one stage for the
registers behind them. Both stay under the specification's 5.1 ns and 0.8 ns
flat. Flat setup at the slow corner lost 3 ps and flat hold
at the fast corner gained 3 ps. The shift-mode figure is a different path
(``rst_n`` to a partition register) from release 1.0's.

Worst paths
-----------

From sign-off's own timing of each level (``timing/MODE/CORNER/sta.tsv``),
the least slack of any check:

.. list-table::
   :header-rows: 1

   * - level, mode
     - corner
     - setup side
     - hold side
   * - ``clf_fitter``, func
     - slow
     - +0.366, ``u_solver.scale_state[0]`` to ``u_solver.divisor[1]``
     - +0.382, ``lnk_data[22]`` to ``u_link_rx.data_q[22]``
   * - ``clf_fitter``, func
     - fast
     - +2.411, ``u_fit_ctrl.g_divider[0].u_divider.held_divisor[1]`` to ``scan_out[3]``
     - +0.132, ``u_mac_array.g_column[3].u_column.accumulator[1][27]`` to the scan input of ``accumulator[2][24]``
   * - ``clf_fitter``, shift
     - slow
     - +3.882, recovery from ``rst_n`` at ``u_mac_array.slot[2]``
     - +0.382, as func
   * - ``clf_top``, func
     - slow
     - +0.179, ``u_labeler.u_loop.x_root[6]`` to ``u_labeler.u_labels.next_label[3]``
     - +0.293, ``u_merger.g_queue[1].g_entry[29].entry[28]`` to the scan input of ``g_entry[25].entry[28]``
   * - ``clf_top``, func
     - typical
     - +1.670, ``u_evt_skid.evt_data[27]`` to ``evt_data[27]``
     - +0.197, as at slow
   * - ``clf_top``, func
     - fast
     - +2.241, ``u_evt_skid.evt_data[27]`` to ``evt_data[27]``
     - +0.122, ``apb_penable`` to ``u_apb_bridge.u_pclk.penable_q``
   * - ``clf_top``, shift
     - slow
     - +2.089, recovery from ``rst_n`` at ``u_labeler.u_labels.touched[184]``
     - +0.293, as func

The flat slow setup path (+0.085) runs from
``u_labeler.u_loop.merge1_from[7]`` to ``u_labeler.u_loop.g_written[2].label[2]``,
in the labeler's one-cycle loop, as the specification foresaw.

Other own checks
----------------

- Trunk: 187 partition and 159 top trunk nets, none with a run below Metal4
  away from its pins and none on Metal4 over an SRAM. At the partition the
  trunk ECO cleared 4 nets in one round, as at release 1.0. At the top it had
  nothing to do.
- Current density passes at both levels (worst 0.226 of the limit).
- Outline passes: partition 61.8% at the start, top 62.2% of its free area
  after routing; notch 2,059.20 x 1,394.82 um, 20.1% of the 4,416.00 x
  3,243.24 um bounding box; both die areas are under the lock's goals.
- Scan shift passes (8 partition chains and 56 top chains, 859 shift cycles),
  and so does the four-state reset check.
- Coverage and mutants in this run: partition lines 99.7%, branches 97.9%,
  mutants 93.3% (control 75%); top lines 99.0%, branches 97.5%, mutants
  93.3% (control 70%). The case that answers three top survivors landed after
  this commit (run record *Verification closure*) and is not in this run.

What was not checked here
-------------------------

- The kit's extra DRC rules were started on this release's GDS (run record
  *Extra DRC rules on the release GDS*).
- ``make handoff`` ran on this build after the sign-off run (see that record
  and the views note).

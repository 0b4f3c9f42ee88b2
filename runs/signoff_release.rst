Full sign-off of both levels at commit acfe007
==============================================

A clean clone of commit acfe007 ran ``make signoff THREADS=8``: both levels
rebuilt to GDS (partition trunk reroute on, top without it; the top's routed
repair on the corner rules), the sign-off command on
``signoff/clf_fitter.toml`` and ``signoff/clf_top.toml`` in full, then the
own checks. The make target ended ``signoff: 8 passed, 1 failed``, the one
failure being the trunk check. The clone has no copy of the locked limits
beside it, so ``lock`` read not applicable there. The same commit's build in
the working folder, where ``lock`` ran, gave the same figures
(``top_limits_closure``).

Sign-off command
----------------

- ``clf_fitter``: SIGNOFF PASS, 28 groups (2,384 s, beside a CI trial).
  Setup slack +0.366 ns (slow), hold +0.132 ns (fast), 25,740 timed
  endpoints, lines 99.7%, branches 97.9%, mutants 93.3%, IR drop 0.04%,
  39.5 mW.
- ``clf_top``: SIGNOFF PASS, 30 groups (3,052 s). Setup slack +0.123 ns
  (slow), hold +0.095 ns (fast), 72,782 timed endpoints, lines 99.0%,
  branches 97.5%, mutants 93.3%, IR drop 0.05%, 198.6 mW, 0 DRC.

.. code-block:: text

   SIGNOFF PASS clf_fitter: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS clf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Worst paths in sign-off, functional mode:

.. list-table::
   :header-rows: 1

   * - level, corner
     - check
     - slack (ns)
     - path
   * - ``clf_fitter``, slow
     - setup
     - +0.366
     - ``u_solver.scale_state[0]`` to ``u_solver.divisor[1]``
   * - ``clf_fitter``, fast
     - hold
     - +0.132
     - ``u_mac_array.g_column[3].u_column.accumulator[1][27]`` to ``accumulator[2][24]``
   * - ``clf_top``, slow
     - setup
     - +0.123
     - ``u_labeler.u_loop.x_root[6]`` to ``u_labeler.u_labels.next_label[0]``
   * - ``clf_top``, typ
     - hold
     - +0.179
     - ``u_classifier.u_window.stripe_rd_addr[27]`` to stripe bank 3's SRAM
   * - ``clf_top``, fast
     - hold
     - +0.095
     - ``u_merger.g_queue[1].g_entry[14].entry[8]`` to a classifier
       ``group_flags[3]`` scan input

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func setup / hold (ns)
     - slow +0.063 / +0.174, typ +1.891 / +0.145, fast +2.375 / +0.080
   * - flat timing, shift setup / hold (ns)
     - slow +0.586 / +0.174, typ +3.823 / +0.145, fast +5.340 / +0.080
   * - clk insertion / skew, 40,618 sinks with SRAM pins (ns)
     - slow 2.968 / 0.584, typ 1.910 / 0.432, fast 1.305 / 0.339
   * - trunk
     - partition: 187 nets, 0 runs below Metal4; top: 166 nets, 26 runs
       below Metal4, 233.5 um (fails, pending)
   * - current density
     - passes; worst top VSS Metal1 at 0.214 of half the LEF limit
   * - outline
     - passes; utilization 60.8%, notch 20.1%, channels 40.00 um
   * - scan shift and four-state simulations
     - pass (8 partition chains, 56 top chains, 859 shift cycles)

Routed flow figures of the same build: partition setup +0.293 ns (slow),
hold +0.130 ns (fast), 0 overflow at the end of global routing, 0 router DRC
markers; top setup +0.063 ns (slow), hold +0.097 ns (fast), 97 gcell edges
over capacity at the end of global routing, 0 router DRC markers.

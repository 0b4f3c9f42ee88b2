Full sign-off of the partition: pass
====================================

``signoff run signoff/clf_fitter.toml -j 8 --record`` on a clean clone of
commit 7a7566f, built with ``make views``, took 27 minutes and ended:

.. code-block:: text

   SIGNOFF PASS clf_fitter: 27 passed; not applicable: lock, frozen, rebuilt,
   levels, goals, faults, record

The clone stood outside the project's folder, so the lock comparison had no
locked limits beside it and says N/A; the limits it read are the committed
copies, which equal the locked ones (``lock`` passes in every CI run). The
record of figures was written by this run (runs/signoff.csv).

Against the first full run, gate-level simulation now passes from three random
starts and from all ones: the assertions wait for the synchronized reset's
``settled`` output, and the testbench takes the power-up reset as a reset at
cycle 0.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - +0.368 ns
   * - setup slack, shift, slow
     - +3.884 ns
   * - hold slack, fast
     - +0.131 ns
   * - clock latency / skew
     - 1.046 / 0.061 ns
   * - logic cells / synthesized / placed
     - 54,606 / 56,936 / 67,896
   * - utilization with the SRAMs
     - 72.8%
   * - static IR drop
     - 0.041%
   * - power in the workload
     - 39.5 mW
   * - lines / branches covered
     - 99.3% / 96.9%
   * - mutants caught, all / control
     - 86.7% / 75.0%
   * - router and kit DRC markers
     - 0 / 0

First full sign-off of the partition
====================================

``signoff run signoff/clf_fitter.toml -j 8`` on the routed partition of commit
ecf1151 (``COLUMNS`` = 9), every mode and corner, took 27 minutes. 27 checks
passed; gate-level simulation and the record of figures failed.

.. code-block:: text

   PASS  size         2 of 2     PASS  slack       39 of 39
   PASS  structure    6 of 6     PASS  clocks      10 of 10
   PASS  crossings    4 of 4     PASS  electrical  19 of 19
   PASS  equiv        6 of 6     PASS  routing      6 of 6
   PASS  rtl          7 of 7     PASS  drc          3 of 3
   PASS  bench        9 of 9     PASS  lvs         10 of 10
   PASS  coverage     3 of 3     PASS  ir           2 of 2
   PASS  mutants      2 of 2     PASS  power        3 of 3
   FAIL  gatesim      0 of 12    ERROR record      0 of 1

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.368 / +2.078 / +2.414 ns
   * - hold slack, func, fast / typical / slow
     - +0.131 / +0.218 / +0.374 ns
   * - setup slack, shift, slow
     - +3.884 ns
   * - clock latency / skew (own registers and SRAM pins)
     - 1.046 / 0.061 ns
   * - logic cells / synthesized cells / placed cells
     - 54,606 / 56,936 / 67,896
   * - die
     - 1,431.84 x 1,375.92 um, utilization 72.8% with the SRAMs
   * - static IR drop
     - 0.041% (0.49 mV), fed at the partition's TopMetal1 pins
   * - power (workload)
     - 39.5 mW
   * - lines / branches covered
     - 99.3% / 96.9%
   * - router DRC markers, kit DRC markers
     - 0, 0

Gate-level simulation failed in every run from two of the three random starts
and from all ones, before any output was judged: the labeler's record-history
assertion fired in the first cycles. The resets are synchronized for assertion
as well as release, so the units' reset is itself undefined for four cycles
after power-up, and assertions written ``disable iff (!rst_n)`` see the random
state. The fix gives every unit with assertions the synchronizer's ``settled``
output, which the raw reset clears at once. ``onepix`` also failed on the final
netlist from seed 1 because its case files were being regenerated in the
working tree during the run.

``record`` needs runs/signoff.csv, which a run with ``--record`` writes.

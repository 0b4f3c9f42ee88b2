First full sign-off of the top
==============================

``signoff run signoff/clf_top.toml -j 8 --record`` on the same clean clone of
commit 7a7566f as the partition's passing run, with that run's report for the
partition, took 34 minutes:

.. code-block:: text

   SIGNOFF FAIL clf_top (not signed off): 26 passed; failed: size, structure,
   crossings; not applicable: lock, frozen, rebuilt, faults, record

.. code-block:: text

   FAIL  size       cells: 77285 cells (at most 60000), buffers and ties aside; 40000 planned
   FAIL  structure  unread_input: apb_paddr[0], apb_paddr[1]
   FAIL  crossings  reset/rst_n: rst_n reaches u_fitter0.rst_n, which is no flip-flop, ...

Slack, clocks, electrical, gate simulation, equivalence and the RTL check,
routing, antennas, grid, IR drop, power, DRC, LVS, coverage, mutants and the
levels check all pass.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - +0.061 ns
   * - setup slack, shift, slow
     - +1.318 ns
   * - hold slack, fast
     - +0.122 ns
   * - clock latency / skew (the top's own registers)
     - 2.077 / 0.221 ns
   * - logic cells / synthesized / placed
     - 77,285 / 82,975 / 113,023
   * - cells of all levels
     - 295,709
   * - die
     - 14.32 mm2, utilization 73.7% with macros and partitions
   * - static IR drop
     - 0.071%
   * - power in the workload
     - 265.5 mW
   * - lines / branches covered
     - 98.8% / 97.0%
   * - mutants caught, all / control
     - 96.7% / 80.0%
   * - router and kit DRC markers
     - 0 / 0

Two of the three misses were in the configuration. The byte address bits
``apb_paddr[1:0]`` are never decoded, because every register and table word is
32 bits wide and word aligned, and the interface says so; they are now allowed
as unread inputs with that reason. ``rst_n`` reaches each partition's pin and,
behind it, the partition's own reset synchronizer, which the partition's own
run checks as a reset crossing; the top's configuration now names those pins
in a crossing of its own. Both checks were run again with the corrected
configuration (see below). The size miss stands, with its pending row.

The flow's and the flat timing run's slow-corner report read -0.007 ns on one
classifier path where this run reads +0.061 ns; sign-off extracts its own
parasitics.

With the corrected configuration, ``--only structure,crossings`` on the same
build:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed

So the top's only standing sign-off miss is its size.

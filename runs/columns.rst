Choice of COLUMNS
=================

``COLUMNS`` was set after the first synthesis of ``clf_fitter`` at every value
from 6 to 16. Each trial synthesis used the slow library (1.08 V, 125 C) with a
6.6 ns clock, which stands for the 8 ns period less the end-of-life derate and
the setup uncertainty, and counted each SRAM as one cell. The fit times come
from the partition's unit testbench, which fits the 256 clusters of the fit
vectors bit for bit against the reference model at every value.

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - cells
     - 25-pixel fit alone (cycles)
     - back-to-back interval (cycles)
   * - 6
     - 52,197
     - 1,134
     - 589
   * - 7
     - 52,992
     - 1,034
     - 532
   * - 8
     - 55,700
     - 1,034
     - 532
   * - 9
     - 56,847
     - 934
     - 524
   * - 10
     - 59,352
     - 934
     - 524
   * - 12
     - 61,798
     - 934
     - 524
   * - 14
     - 70,548
     - 830
     - 428
   * - 16
     - 74,357
     - 830
     - 428

The rule is the count nearest 27,000 among the values whose 25-pixel fit stays
within 1,000 cycles. A lone cluster is the binding case, because its pixel
passes and solves cannot overlap, so 6 to 8 columns are out. ``COLUMNS`` is 9.

Every value is about twice the planned 27,000 cells. About 42,000 cells do not
depend on ``COLUMNS``: the solver (13,812 at 9 columns, hierarchical run), the
start point and decision dividers in ``fit_ctrl`` (6,917), the array's front end
(5,959) and the queues (5,397). The specification's limit for the partition is
54,000 cells, and synthesis may hold one and a half times that, so 9 columns is
within it. The serial part of an iteration is 105 to 131 cycles against the
plan's budget of 60, so a lone fit takes 934 cycles against the plan's formula
of 3,840 / ``COLUMNS`` + 240 = 667. The interval of 524 cycles per fitter, 131
for the four, meets the need of one fit per 250 cycles, because two clusters
are in flight in each fitter.

The top level with its own units was counted against the planned 20,000 cells
in the first placement run (see the run table).

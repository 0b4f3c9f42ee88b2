Forced against automatic clock gating
=====================================

Both levels are over the specification's cell limits (56,939 cells in the
partition against 54,000, 83,535 at the top against 40,000), and most of their
registers load through an enable: 5,837 of the partition's 6,111 register bits
carry one in the synthesis register record. Synthesis had run with automatic
clock gating, which only keeps gates that its own estimate finds worth their
tree, and it had inserted none. We synthesized both levels again with gating
forced (every enable of at least 8 bits, ``CLOCK_GATING=forced``) to see how
many gates that gives and what it does to cells, area and placed slack.

Result
------

Forced gating inserted no gate either. Synthesis counted only a few hundred
bits as candidates and refused all of them:

.. code-block:: text

   clf_fitter: [SEQ-011] 0 clock gates for 0 bits, of which 0 keep a multiplexer;
     no gate for 0 bits in small sets and 474 with a late or untimed enable
   clf_top:    [SEQ-011] 0 clock gates for 0 bits, of which 0 keep a multiplexer;
     no gate for 64 bits in small sets and 844 with a late or untimed enable

.. list-table::
   :header-rows: 1

   * - level
     - gating
     - clock gates
     - synthesized cells
     - area (um2)
     - placed WNS / TNS (ns)
     - placed hold (ns)
   * - ``clf_fitter``
     - automatic
     - 0
     - 56,939
     - 1,223,387
     - +0.877 / 0
     - -0.306
   * - ``clf_fitter``
     - forced
     - 0
     - 56,939
     - 1,223,387
     - +0.877 / 0
     - -0.306
   * - ``clf_top``
     - automatic
     - 0
     - 83,535
     - 1,992,260
     - +0.429 / 0
     - -0.373
   * - ``clf_top``
     - forced
     - 0
     - 83,535
     - 1,992,260
     - not placed (identical netlist)
     - not placed

The automatic rows are those of the run *Tie cells in the plan and setup repair
at placement*. The forced partition was placed in a build folder of its own and
gave the same 66,677 placed cells and the same slack, as an identical netlist
must. The forced top was synthesized only. Slow corner, ideal clocks,
placement parasitics.

What was tried
--------------

To find what keeps the enables out, the partition was synthesized forced with
one change at a time. Each run gave the same SEQ-011 line and no gate:

- without ``set_keep_registers``;
- with the free register policy in place of ``keep``;
- without ``-min_bits``, and with ``-shut_in_reset``;
- with ``rst_n`` named as the reset input;
- with constraints that leave out the two-cycle SRAM reads and the reset
  exceptions;
- with gating asked for on the synthesis command line instead of the script.

Decision
--------

The automatic setting stays, since forcing changes nothing. The switch stays in
the synthesis script (``CLOCK_GATING``, default ``auto``) so the comparison can
be repeated. Clock gating gives no cells back on this RTL and this synthesis,
so the cell-count miss at both levels stands. Why synthesis counts so few
enables as candidates is not understood. Every register enable in the RTL is
written as a plain ``if`` around the assignment, and the register record shows
the enables, so the cause is in how synthesis selects enables and not in the
source.

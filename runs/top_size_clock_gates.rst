Top size: clock gates in the merger, labeler and classifier
===========================================================

The top held 77,285 cells at its first full sign-off, against the
specification's 40,000 and the 60,000 that its size check allows. Synthesis
declines to infer clock gates on this RTL (see *Forced against automatic clock
gating*), so every register with a load enable paid a multiplexer, about two
cells a bit (an ``a22oi`` or ``o21ai`` and an inverter in front of D, with Q fed
back). Of the top's 16,260 registers, about 5,300 in the labeler, 4,600 in the
merger and 2,950 in the classifier loaded that way.

The first attempt gated the merger and the classifier with 179 gates and did
not route (*Top routing congestion after the clock gates*). Two causes were
found there: the classifier had one gate per window row and pair column, whose
registers placement spread over region T's SRAM stack, and every gate's own
tree went on the trunk rule. This round changed both:

- the merger got its gates back unchanged (84), since its queue entries sit
  together;
- the classifier's window got one gate per pair column and fetch pass (26, each
  for 52 or 104 bits) instead of 78, and 17 more gates on its slot, flit and
  staging registers;
- the labeler got 305 gates: one per equivalence-table entry, 20 on the row
  buffer, 16 on the close FIFO and a few on staged groups. An equivalence entry
  now reads as its own label while the label is a root, so a merge rewrite is
  its only write and the entry needs no input multiplexer;
- the trunk rule ends at a clock gate, in the flow and in the trunk check.

Every gate enable is a register or a short function of registers, so none sits
behind the labeler's one-cycle label choice. Both unit benches matched the old
RTL cycle for cycle in side-by-side runs.

Result
------

Synthesized cells are counted as the size check counts them, with buffers
aside. The routed figures are the flow's own reports, slow corner with
end-of-life derates for setup and fast corner for hold. Builds in clean clones
of commits 9322c0b (merger gates alone) and db0b6db (all gates), 8 threads.

.. list-table::
   :header-rows: 1

   * - top level
     - no gates (7a7566f)
     - merger gates
     - merger, labeler and classifier gates
   * - synthesized cells, buffers aside
     - 77,287
     - 66,545
     - 51,534
   * - clock gates
     - 0
     - 84
     - 432
   * - trunk nets
     - 387
     - 365
     - 144
   * - placed setup WNS, ideal clocks
     - +0.751 ns
     -
     - +1.155 ns
   * - routed setup WNS, slow corner
     - -0.007 ns
     - -0.014 ns
     - +0.306 ns
   * - routed hold WNS, fast corner
     - +0.131 ns
     - +0.118 ns
     - +0.100 ns
   * - router DRC markers
     - 0
     - 0
     - 0
   * - cells after routing, with buffers and fill aside
     - 108,899 placed
     -
     - 89,993 in the routed report

Global routing ended with four overflowing gcell edges, which the detailed
router cleared. The worst routed path of the merger-gated build ran through the
labeler's free-label choice (``u_labeler.u_loop.x_new`` to
``u_labeler.u_labels.next_label[4]``); with all gates it met.

The classifier's packer now also keeps the picked member's column and the rest
of its row in registers, so the path from ``row_mask`` to ``cluster_out``, at
-7 ps in the last flat timing, starts from registers, with no added cycle.

Open
----

- The pack loop's own feedback path (the register that holds the rest of the
  row back to itself) read -0.05 ns in one synthesis trial of the classifier
  alone; it met after routing here.
- The labeler's ``next_label`` and ``run_root`` keep their multiplexers, since
  their enables come from the label choice.
- The earlier surviving mutants were not rerun on the gated units one by one;
  the sign-off mutant run covers them as drawn.

Explicit clock gates in the merger and the classifier
=====================================================

Synthesis declined every clock gate it was offered (see the clock gating
record), so every enabled register bit of the top paid a load multiplexer. The
merger's two frame queues (64 entries of 58 bits) and receive FIFOs, and the
classifier's window rows, slot and flit registers are written by a shared
enable of at least 12 bits, so they were given explicit gates through the
clock-gate wrapper, transparent in test through a new ``test_enable`` input
(``scan_en | test_mode`` at the top).

Both builds below used the project's synthesis and placement targets on the
same partition views, at the commit before and the commit that added the gates.

.. list-table::
   :header-rows: 1

   * - top level
     - without gates
     - with gates
   * - cells after synthesis
     - 82,985
     - 66,527
   * - registers
     - 16,260
     - 16,260
   * - clock gates (merger, skid, classifier)
     - 0
     - 179 (83, 1, 95)
   * - cells after placement
     - 108,899
     - 91,944
   * - placed setup WNS, slow corner, ideal clocks
     - +0.781 ns
     - +1.078 ns
   * - placed hold WNS, before hold repair
     - -0.525 ns
     - -0.426 ns

The worst gate enable after placement, from the queue count to a queue-entry
gate, had +2.42 ns with ideal clocks. The merger and classifier unit benches
pass unchanged, and one mutant of each kind of gate was seen to fail its bench.

The top is still over the specification's 40,000 cells, and over the 60,000
that synthesis may hold. The labeler, at about 33,000 cells with 7,039
registers, is now the largest part and has no explicit gate yet.

The gated top did not route (see the record on the top's routing congestion),
and the gates were taken out again. The figures above stand as the measured
gain of gating these two units.

Simulation and equivalence checks
=================================

Sign-off simulates the testbench and proves equivalence on its own terms, but
it does not shift the scan chains and it does not look for unknown values after
reset. We add three checks on the final netlists of both levels:

- a scan shift simulation through every chain,
- a four-state simulation of both resets, in which no control output may be
  unknown once its reset has acted,
- an equivalence proof of the partition's last netlist against the RTL, meant
  for continuous integration.

They are run by the targets of ``sim.mk``. The simulator and the equivalence
checker are named, with their options, only in ``tools/`` (see
``tools/README.rst``). The checks read copies of the netlists and stitching
reports in ``build/sim/netlists/``, so a level that is rebuilt meanwhile cannot
change a netlist under a running check. Each check has a bad input that must
make it fail, and its own test target runs that input.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - passes when
   * - ``scan-sim``
     - scan shift, partition and top
     - exit 0 and ``SCAN PASS`` from both runs
   * - ``scan-sim-test``
     - scan shift on three bad inputs
     - each run exits non-zero with ``SCAN FAIL``
   * - ``xprop-sim``
     - reset check on the RTL
     - exit 0 and ``XPROP PASS``
   * - ``xprop-sim-netlist``
     - reset check on both final netlists
     - exit 0 and ``XPROP PASS``
   * - ``xprop-sim-test``
     - reset check on RTL with one reset taken out
     - exit non-zero with ``XPROP FAIL``
   * - ``eq-check``
     - equivalence of ``clf_fitter``
     - exit 0 of the checker
   * - ``eq-check-test``
     - equivalence on a partition netlist with one gate changed
     - exit 1 of the checker (a difference)
   * - ``eq-check-top``
     - equivalence of ``clf_top`` with the partitions as black boxes
     - exit 0 of the checker
   * - ``sim-checks``
     - all of the above except ``eq-check-top``
     -

Scan shift
----------

Each level's final netlist is simulated with the kit's cell and SRAM models,
without timing, so every cell is zero delay. The top is simulated with the four
partitions as their own final netlists, not a stand-in. The testbench
(``tests/scan/scan_shift_tb.sv``) holds the design in shift mode:

- ``test_mode`` = 1 and ``scan_en`` = 1,
- ``rst_n`` and ``presetn`` at 1, which ``test_mode`` passes straight to the
  flops,
- every functional input at 0,
- ``clk`` and ``pclk`` in phase at the shift period of 40 ns.

Every chain gets a 96-bit pattern of its own: 16 alternating bits, a one
walking through four bytes, and 48 bits of a 16-bit LFSR seeded by the chain
number. Inputs change on the falling edge. After n rising edges the
``scan_out`` of a chain of length L must show pattern bit n - L, so each output
is compared bit for bit from edge L to edge L + 95. A chain one flop longer or
shorter, a cut chain, an unknown bit or two chains swapped all fail. The
lengths come from the stitching report of each level (``scan_chains.tsv``).
``scripts/scan_chains.py`` turns them into one table by port: top chains 0 to
23 from the top's report, and chains 24 to 55 from the partition's report,
since the top passes each partition's chains to its own ports with no flop in
between.

.. list-table:: Result of ``make scan-sim`` on the netlists of the run record
   *Clock tree, routing and GDS at both levels*
   :header-rows: 1

   * - level
     - chains
     - lengths
     - shift cycles
     - result
     - run time
   * - ``clf_fitter``
     - 8 on ``clk``
     - 763 (chains 0 to 6), 759 (chain 7)
     - 859
     - all 96 bits right on every chain
     - 1.2 s
   * - ``clf_top``
     - 23 on ``clk``, 1 on ``pclk``, 32 of the partitions
     - 703 (0 to 21), 702 (22), 92 (23), partitions as above
     - 859
     - all 96 bits right on every chain
     - 4.2 s

The bad inputs of ``make scan-sim-test`` all failed, as they must:

.. list-table::
   :header-rows: 1

   * - bad input
     - outcome
   * - partition chain 3 given as 764 flops
     - ``SCAN FAIL 1 of 8 chains``, 49 of 96 bits wrong on chain 3
   * - top chain 23 (``pclk``) given as 91 flops
     - ``SCAN FAIL 1 of 56 chains``
   * - partition netlist copy with the last flop of chain 5 fed from its own
       output
     - ``SCAN FAIL 1 of 8 chains``, chain 5 unknown on all 96 bits

The check does not cover capture, so the scan flops' functional paths and the
reset pins in test mode are not exercised. The netlists above hold no clock
gate. A netlist that has gates is shifted through them with their test enable
high, since ``test_mode`` and ``scan_en`` are both 1. The check runs without
timing, so hold on the chains is left to sign-off's timing in ``shift``.

Reset
-----

The testbench ``tests/scan/xprop_reset_tb.sv`` runs ``clf_top`` in four states
from power-up, with every register unknown at the start. Both clocks run at
their functional periods (8 ns and 20 ns, ``pclk`` 3.1 ns late), ``test_mode``
and ``scan_en`` are 0, the pixel input is idle and ``evt_ready`` is 1. The
sequence is:

1. ``rst_n`` low for 20 ``clk`` cycles and ``presetn`` for 9 ``pclk`` cycles
   from the start, then released,
2. 200 idle cycles, then APB reads of ``ID`` and ``STATUS``,
3. ``rst_n`` alone low for 10 cycles, 100 idle cycles, ``presetn`` alone low
   for 10 ``pclk`` cycles, 100 idle cycles,
4. a last read of ``ID`` and 50 idle cycles.

A reset has acted once its clock has seen five rising edges with the reset pin
low: four synchronizer stages and the output register, which is also the
specification's bound for ``evt_valid``. From then on, to the end of the run,
the controls are sampled on every falling edge of their clock and must be 0 or
1:

.. list-table::
   :header-rows: 1

   * - domain
     - outputs
   * - ``clk``
     - ``evt_valid``; ``lnk_credit`` and ``res_valid`` of ``u_fitter0`` to
       ``u_fitter3``, read through the hierarchy
   * - ``pclk``
     - ``apb_pready``, ``apb_pslverr``

Each read must be answered within 64 ``pclk`` cycles without ``apb_pslverr``;
``ID`` must read 0x434C_4601 and ``STATUS`` must be known.

.. list-table:: Results of ``make xprop-sim``, ``xprop-sim-netlist`` and
   ``xprop-sim-test``
   :header-rows: 1

   * - design
     - samples (``clk``, ``pclk``)
     - unknown
     - result
     - run time
   * - RTL
     - 589, 233
     - 0, 0
     - ``XPROP PASS``
     - 0.4 s
   * - both final netlists, as in the scan check
     - 589, 233
     - 0, 0
     - ``XPROP PASS``
     - 2.6 s
   * - RTL with the reset of ``evt_valid`` taken out of ``merger_skid``
     - 589, 233
     - 21, 0
     - ``XPROP FAIL``, as it must
     - 0.4 s

The design's own assertions stay on in the RTL run, so one that fires also
fails the check.

The check covers idle inputs only. It does not drive pixels or events, so an
unknown value that only traffic can raise is not looked for, and it reads no
data output beyond ``apb_prdata`` of the two registers.

Equivalence
-----------

``make eq-check`` proves the partition's last netlist (``clf_fitter.v`` of its
hand-off views) equal to the RTL, and ``make eq-check-top`` does the same for
the top's own logic with the four partitions as black boxes. The reference is
the RTL as written, with nothing optimized, and the SRAMs are compared at their
pins. Each check is a chain of two proofs, and the chain holds whatever the
netlist in its middle is:

1. The RTL against a second run of the project's synthesis script on the same
   sources. That run gives the flow's synthesized netlist byte for byte, and
   its inner stages guide the search; nothing in them is taken as proved.
   Registers are paired by behaviour, both designs start from the resets held
   low for 8 cycles, a register without reset may hold any value after them,
   and an unknown value of the RTL (reads past the end of an array in
   ``link_rx_fifo`` and ``solver``) may take any value. The slow library has
   no flop with an asynchronous set, so synthesis builds such a register as a
   reset flop holding the complement, which this pairing accepts.
2. That netlist against the final one, register by register, from every
   state. Layout never moves a register, so if it ever did, this proof would
   fail rather than pass. Each clock gate is taken here as the enable of its
   registers, because the top's layout copies gates whose registers lie far
   apart (note *Physical design*, section Clock) and a copy has no partner in
   the synthesized netlist. Glitches on the gated clocks are therefore not
   judged by this proof.

In both, ``scan_en`` is held at 0 and ``scan_out`` is taken off both sides,
because the RTL ties it to 0 and only the stitched netlist drives it. The
budget is 1,500 s of wall time on 4 threads, shared by the proofs, and only
exit 0 passes.

The checker's rule against pulses on clears cannot pair the partition's three
registers with an asynchronous set (``owed[3]`` and ``grant_delay[1:0]`` in
``link_rx``), whose clear passes the ``test_mode`` multiplexer of
``reset_sync``. The partition's first proof therefore runs with that rule off,
and is repeated twice with the rule on, once with ``test_mode`` held at 0 and
once at 1. ``test_mode`` is static in every mode, so what goes unchecked is a
glitch while it changes. The top has two clocks, so the rule is off in both of
its proofs, and glitches and crossings are not judged there.

``make eq-check-test`` and ``make eq-check-top-test`` run each check on a copy
of the final netlist in which the first two-input NAND is turned into a NOR,
and pass only if the checker reports a difference (exit 1).

.. list-table:: Equivalence runs (build of commit 7a7566f, partition RTL of
   commit 67dc56d, which is unchanged from it)
   :header-rows: 1

   * - target
     - compare points
     - outcome
     - time of the target
   * - ``eq-check``
     - 1,002 in the first proof, 19,302 in the second
     - exit 0
     - 91 s
   * - ``eq-check-test``
     - as above
     - exit 1, as required
     - 74 s
   * - ``eq-check-top``
     - 2,259 and 51,039
     - exit 0
     - 45 s
   * - ``eq-check-top-test``
     - as above
     - exit 1, as required
     - 52 s

The earlier single proof of the RTL against the final netlist gave no answer
within 1,500 s (3,515 points undecided, none different). Two causes were found:
the checker refused the synthesis hints because of the pulse rule above, and
the routed netlist (scan flops, buffers, resizing) lay too far from the
synthesis stages for the arithmetic in ``link_rx`` and ``fit_ctrl``.

The bad-input targets change only the final netlist, so they exercise only the
second proof. A one-gate change in the middle netlist, made by hand, gave exit 1
on the partition after 2 min 20 s, and exit 2 (budget used up) on the top after
12 minutes, which still fails the target but without a trace.

Open items
----------

- Glitches while ``test_mode`` changes, and on the top glitches and crossings,
  are not judged by the equivalence checks.
- The reset check drives no traffic.
- The scan check does not test capture or the test-mode reset path.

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
hand-off views) equal to the RTL. The reference is the RTL as written, with
nothing optimized, and the SRAMs are compared at their pins. The job is set up
as follows:

- ``scan_en`` is held at 0, so the scan flops load their functional data.
- ``scan_out`` is taken off the reference and off a copy of the netlist,
  because the RTL ties it to 0 and only the stitched netlist drives it.
- Registers are paired by behaviour, not one to one, and both designs start
  from ``rst_n`` held low for 8 cycles. The slow library has no flop with an
  asynchronous set, so synthesis builds each such register as a reset flop
  holding the complement, and a register-by-register pairing refuses it.
- A register without reset may hold any value after the reset.
- An unknown value of the RTL may take any value. They come from reads past the
  end of an array in ``link_rx_fifo`` and ``solver``, where synthesis is free to
  choose.
- The search is guided by the inner stages of a second run of the project's
  synthesis script on the same sources. That run gives the flow's synthesized
  netlist byte for byte. Nothing in the stages is taken as proved.
- The budget is 1,500 s of wall time on 3 threads.

Only exit 0 passes. A difference, no answer within the budget, or a refused
input all fail the target.

The check does not pass yet. Every run below read the final partition netlist
of the run record *Clock tree, routing and GDS at both levels* against the
partition RTL that it was built from, and none gave a proof:

.. list-table:: Equivalence runs on ``clf_fitter``
   :header-rows: 1

   * - registers and start
     - hints
     - outcome
     - time
   * - paired one to one
     - none
     - exit 2, registers do not pair (8 RTL register bits have no flop)
     - 2 min 13 s
   * - paired, complement allowed, ``test_mode`` held at 0
     - stages
     - exit 3, refused: that pairing wants each clear to come straight from a
       synchronizer, and every clear passes the ``test_mode`` multiplexer of
       ``reset_sync``
     - 1 s
   * - free, any power-up
     - none
     - exit 2, no relation found; 322 points differ, but no run from
       power-up reaches a difference
     - 14 min 18 s
   * - free, any power-up
     - stages
     - exit 2, as above
     - 14 min 39 s
   * - free, from reset, unset registers fixed
     - stages
     - exit 2, budget used up at 1,244 s
     - 20 min 47 s
   * - free, from reset, unset registers chosen after it, unknown values free
       (``make eq-check``)
     - stages
     - exit 2, budget used up at 1,204 s; no point found different, 3,515
       points undecided
     - 20 min 43 s

The first five were set up by hand, the last is ``make eq-check`` itself. The
8 register bits without a flop are bits that synthesis removed because
nothing reads them (``u_fit_ctrl.added_index[0]``, bit 29 of
``u_fit_ctrl.product``, ``mean_x`` and ``mean_y``, and three more). The first
points that the last run left open are bits 4 to 7 of the sum of dx times
value in ``link_rx`` (``moment_x``), cones of 1,900 to 2,600 gates over
260 to 310 inputs and registers. The target takes about 21 minutes, most of the
30 minutes that continuous integration aims at.

``make eq-check-test`` runs the same job on a copy of the partition netlist in
which the first two-input NAND is turned into a NOR, and passes only if the
checker reports a difference (exit 1).

On the same netlist and RTL it did: the checker gave exit 1 after 153 s
(3 min 15 s for the target), with the difference seen at an address pin of
the profile table SRAM.

The top (``eq-check-top``) compares the top's own logic with the four
partitions as black boxes, from both resets. It has two clocks, so the
checker's rule against pulses on clocks and clears is off there, and glitches
and crossings are not judged. It has not been run: the top's final netlist was
built from RTL that has changed since.

Open items
----------

- ``eq-check`` gives no answer within its budget on the partition.
- ``eq-check-top`` has not been run.
- The reset check drives no traffic.
- The scan check does not test capture or the test-mode reset path.

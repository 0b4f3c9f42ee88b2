Functional ECO of release 1.2
=============================

Release 1.2 keeps what a W1C counter counts, and what sets a ``FRAME_FLAGS``
bit, in the cycle of the write that clears it (interface note, *Where requests
meet*). The change is two lines of ``csr`` (``eco/rtl.patch``). It is made by
ECO on the routed top of release 1.1. The partition and every start cell of
the top stay where they are, and the release 1.1 sources, scripts and
constraints are not edited. These runs were made on the release commit built
again (``make signoff-build THREADS=8``, final DEFs equal to the release's sums
in ``eco/release_1_1_defs.sha256``), with eight threads.

Patched cone
------------

The patched RTL was synthesized with the release's script and constraints.
The router's netlist update then took the released synthesis to the patched
one and listed what changed (``make eco-route``, first step):

.. code-block:: text

   eco changes: 106 nets with other pins; 21 remove, 39 add, 135 connect,
     0 disconnect, 0 resize

This was the estimate before the first ECO run: 39 cells added and 21 removed
in the synthesized netlist, 8 kept cells rewired at 10 pins, and 106 nets.
The new cells reach 14 register inputs, the nine counter bits that can take a
step (bits 0 and 1 of ``CLUSTERS`` and ``LOST``, bit 0 of the other five) and
the five ``FRAME_FLAGS`` bits. Bits 2 to 31 of every counter are cleared to 0
as before, so their logic is unchanged. Gates, nets and registers keep their
synthesis names in the routed database, so the list applies there by name.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - run
     - change
     - result
   * - 1
     - every other net held as special during detailed routing
     - stopped: ``DRT-0073`` no access point for 16 pins of new cells, shut
       in under held wires
   * - 2
     - only the clock nets held
     - stopped: ``DRT-0073`` for 3 pins
   * - 3
     - nothing held; new cells started at the centre of every connected cell
     - routed, 0 router DRC; slow setup -0.246 ns at
       ``u_csr.counter[64]``: ``_053655__eco16`` drove 0.120 pF over a long
       wire and ``_053656__eco13`` gave a slew of 1.561 ns at the register
   * - 4
     - new cells started at their loads
     - slow setup +0.085 ns, the release's worst path; sign-off's electrical
       check failed (below)
   * - 5
     - port nets taken behind their buffer, new inputs moved to the nearest
       buffered copy of their signal, repair of the touched nets
     - every check of the groups logic, timing, layout and decks passes
       (below)

Run 4's sign-off (``--only logic,timing,layout,decks``) failed electrical
only, on pins that the ECO had given new loads:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 20 pins over; worst eco35/A 2.629 ns (at most 1), _075202_/A2 2.62 ns (at most 1)
   fail fanout/func/slow_1p08V_125C: 3 pins over; worst _051355_/Y 9 (at most 8), _052937_/Y 9 (at most 8)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

The change list names the synthesized nets, and in the routed database those
are the drivers' ends of buffer trees. The new gates of ``FRAME_FLAGS`` took
``frame_end_flags[*]`` at the classifier's registers, far from ``csr``, where
the released gates took them from repair buffers nearby. The rewired reset
multiplexer took ``presetn`` at the port, ahead of its input buffer. Three nets
already at the fanout limit of 8 gained a ninth load.

Run 5 applies three fixes in ``flow/eco.tcl``. A new connection to an input
port's net goes on the port buffer's output. Each input of a new cell takes
the copy of its signal (the net itself or a net behind its buffers) whose
driver lies nearest, leaving out copies at the fanout limit, which moved 5
inputs. Then ``repair_design`` runs on the touched nets alone, with every other
net and every start cell set ``dont_touch``, so it can only add buffers. It
added 20 buffers on 15 nets, on the placement estimate. After extraction the
final stage reports show no slew, capacitance or fanout violator.

No start cell was moved or resized. Besides the 21 gates of the change list,
6 repair buffers that drove only replaced gates were swept as dead logic. The
fill cells were taken out and placed again, which the frozen check does not
count.

Before and after
----------------

Figures from the final stage reports (``final_summary``) of the released top
and of the ECO's top, and the slack at the 14 register inputs that the new
cells reach (``make eco-endpoints``), read under the same names on both.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (ns)
     - release 1.1
     - ECO
     - 14 inputs, release 1.1
     - 14 inputs, ECO
   * - setup, slow
     - +0.085
     - +0.086
     - +0.794
     - +0.651
   * - hold, slow
     - +0.291
     - +0.291
     - +0.592
     - +0.661
   * - setup, typical
     - +1.663
     - +1.665
     - +3.804
     - +3.722
   * - hold, typical
     - +0.195
     - +0.195
     - +0.374
     - +0.404
   * - setup, fast
     - +2.163
     - +2.163
     - +5.188
     - +5.136
   * - hold, fast
     - +0.121
     - +0.121
     - +0.210
     - +0.243

The flat checks across both levels on the ECO's top give the release's
figures: setup +0.085 ns and shift +1.431 ns at the slow corner, hold +0.122 ns
at the fast corner, clock insertion 3.301 ns and skew 0.631 ns over 40,618
sinks. The trunk check passes with 159 trunk nets and no run below Metal4,
and the outline, scan shift (56 chains at the top) and four-state checks pass.

Tests
-----

The testbench's new run ``+test=clearing`` (``eco/tb.patch``) and 17 new
cases of the APB bridge's unit testbench (``eco/unit.patch``) check the new
rule (verification notes, section Release 1.2). Both were run once on the
release 1.1 RTL and failed there: the testbench run with nine ``BENCH FAIL``
lines, each short by the step that landed in the write's cycle, for example

.. code-block:: text

   BENCH FAIL clearing: CLUSTERS: read before plus read after the clearing write is short of the total, offset 1: 72 + 219 of 292, offset 2: 70 + 220 of 292
   BENCH FAIL clearing: FRAME_FLAGS bit 4: read before plus read after the clearing write is short of the total, offset 3: 0 + 0 of 1

and the unit testbench with all 17 new cases reading 0. On the patched RTL
both pass, and the released testbench still passes on the released RTL (CI's
``ci-bench``).

Sign-off
--------

The ECO's own configuration (``signoff/clf_top_eco.toml``) was run in three
parts on this build, with eight threads: the groups logic, timing, layout and
decks (76 min), then LVS again (24 min), then every group but the decks with
``--record`` (27 min), which wrote the ECO's row of ``runs/signoff.csv``. The
first part failed LVS only:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 1458 s
           error inside/clf_fitter: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The partition's GDS in this build had been written again by an aborted make
run before the ECO, with the same layout and another byte stream than the one
that the partition's sign-off report names. With the signed-off GDS put back,
LVS passes:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1438 s
   PASS  drc          3 of 3 items passed, 4588 s
   PASS  frozen       7 of 7 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  electrical   19 of 19 items passed, 342 s
   PASS  bench        9 of 9 items passed, 349 s
   PASS  slack        45 of 45 items passed, 350 s
   PASS  gatesim      10 of 10 items passed, 888 s
   PASS  mutants      2 of 2 items passed, 1623 s
   figures: bench_fit_interval_cycles=132 synth_cells=54138 die_area_um2=1.4322e+07 core_area_um2=1.4026e+07
     cell_area_um2=1.7174e+06 wire_length_um=6.7326e+06 power_mw=198.39 period_ns=8 setup_slack_ns=0.1785
     hold_slack_ns=0.12148 timed_endpoints=72782 exceptions=12 excepted_endpoints=6078 max_delays_ns=8

.. list-table:: The ECO's figures against its goals (frozen check)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - estimate from the cone
     - goal
     - measured
   * - ``cells_added``
     - 39
     - at most 65
     - 59 (39 gates, 20 repair buffers)
   * - ``cells_removed``
     - 21
     - at most 32
     - 27 (21 gates, 6 repair buffers)
   * - ``cells_resized``
     - 0
     -
     - 0
   * - ``cells_moved``
     - 0
     -
     - 0
   * - ``nets_rerouted``
     - 106
     - at most 200
     - 172

The goals were set after runs 1 to 4, on the cone's figures with room for the
repair buffers and the moved wires, and before the sign-off runs above. The
frozen check keeps ports, pins, pin order, outline, placement and the clock
tree, with the 27 removed cells excepted by name. Mutants caught 29 of 30
(96.7%) and 16 of 20 in control logic (80%), the survivors being those of the
released top. Coverage is 99.07% of lines and 97.56% of branches. The bench's
five runs took 109 s in all on a loaded machine.

What failed or went unchecked
-----------------------------

- The router moved wires of neighbouring nets where new wires needed room,
  among them clock leaf nets. The frozen check's clock tree item compares the
  tree's cells, places and sinks, not its wires. The clock and trunk checks
  judge the moved wires with the rest.
- ``repair_design`` judged the touched nets on the placement estimate, not on
  extracted wires, and buffered some that were within the limits once routed.
  Among them are nets ahead of reset pins, which the router buffers against
  crosstalk where no limit asks for it.
- The change list comes from the router's own netlist update, whose solver
  proved 4,714 nets equal and gave up on none. Sign-off's equivalence check
  compares the ECO's netlist with the patched synthesis, and its RTL check
  with the patched RTL.

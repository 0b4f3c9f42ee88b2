Own checks on the routed levels
===============================

The own checks ran on the routed levels of the run record *Clock tree, routing
and GDS at both levels* (67,891 cells in the partition, 113,747 at the top),
from copies of their final DEFs, databases, netlists and SPEF in a folder of
their own. The partition's grid currents are those of a full
sign-off run of the partition on the same layout (39.457 mW). Timing sessions
used 4 threads, the CI run 8.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - flat timing, three corners, both modes, clock tree
     - pass with the constraints of the build; fail at slow func (-1.269 ns)
       with the scan ports' new share in func
     - 73 s
   * - trunk
     - fail: 66 trunk runs below Metal4
     - 34 s
   * - current density
     - partition pass (worst 0.218 of the limit), top not run
     - 6 s
   * - outline
     - pass
     - 15 s
   * - bad inputs (``test-checks``)
     - every bad input caught
     - 150 s
   * - ``ci-route`` on a clean clone
     - fail: 6 unconstrained endpoints at the top
     - 6.0 min
   * - ``ci-route`` on a clean clone with the top's clock gates
     - fail: the top leaves 7,265 router DRC markers
     - 29 min

Flat timing
-----------

The first flat session read the top's constraints alone and missed by a
nanosecond at the slow corner:

.. code-block:: text

   wns -1.0083924560546875

The partition's reads of its 512 x 32 SRAMs have two cycles in its own
constraints, which the top's constraints cannot name. The script now states
that multicycle again for each partition instance, and stops when the
partition's constraints hold any exception that it does not know. With it the
flat slack matches the levels' own reports:

.. list-table::
   :header-rows: 1

   * - flat run
     - slow func setup (ns)
     - fast func hold (ns)
   * - top constraints only
     - -1.008
     - not read
   * - with the partition's SRAM multicycle per instance
     - +0.089
     - +0.114

.. code-block:: text

   clf_top slow setup +0.089 u_labeler.u_loop.row_label[1012] -> u_labeler.u_loop.l_root3[7]
   clf_top fast hold  +0.114 u_stripe_buffer.write_word[28] -> u_stripe_buffer.g_bank[1].u_sram.u_macro
   shift   slow setup +0.230 rst_n -> u_fitter2/u_mac_array.slot[2]
   clock clk  slow  40604 sinks, insertion 2.564 ns (limit 5.1), skew 0.311 ns (limit 0.8)
   clock pclk slow     92 sinks, insertion 0.831 ns (limit 5.1), skew 0.007 ns (limit 0.8)

Every corner and mode passed with the constraints that the levels were built
with. The worst shift path runs from ``rst_n`` across the partition boundary,
which only the flat run times. The SPEF of both levels names 185 antenna diode
pins (180 at the top, 5 in the partition) that the hand-off netlists leave out,
so their load is missing from these figures.

The top's constraints then gave the scan ports their 40% share in func as well,
on the grounds that the scan inputs reach no register while ``scan_en`` is
held. The same layouts, timed flat with those constraints, fail at the slow
corner:

.. code-block:: text

   setup func  slow WNS  -1.269 ns TNS    -8.495 ns
   scan_in[45] -> u_fitter2/u_mac_array.g_column[2].u_column.accumulator[1][13]/SCD   -1.269
   scan_in[42] -> u_fitter2/u_link_rx.u_flits.entry[2][22]/SCD                        -1.161
   u_fitter2/u_solver.matrix[5][4][14] -> scan_out[42]                               -0.571

The scan flop keeps its setup check on ``SCD`` when ``scan_en`` is 0, so the
port delay counts. The worst path crosses the top from the left edge to the far
partition through 4.9 ns of repeaters that were sized when the port had no
delay in func. The next build of the top repairs against the new constraints,
or the func share goes back to none with the early check's objection answered
another way. Neither is done here, and the miss is listed as ``flat_timing``.

.. list-table::
   :header-rows: 1

   * - flat run, slow corner
     - func setup (ns)
     - shift setup (ns)
     - typical func setup (ns)
   * - scan ports without a share in func
     - +0.089
     - +0.230
     - +1.809
   * - scan ports with 40% in func
     - -1.269 (TNS -8.495)
     - +0.230
     - +1.419

Trunk
-----

The rules (0.40 um wide, 0.42 um apart on Metal4 and Metal5), the measured
spacing (least 0.420 um at both levels) and the SRAM crossings pass. The check
fails on trunk wire below Metal4 that is more than 2.0 um from any of the net's
pins:

.. code-block:: text

   MISS clf_fitter: trunk net clk runs 18.2 um on Metal3, away from its pins
   MISS clf_fitter: trunk net clk runs 11.2 um on Metal2, away from its pins
   MISS clf_top: trunk net clknet_8_177__f_clk runs 32.2 um on Metal3, away from its pins
   MISS clf_top: trunk net clknet_8_177__f_clk runs 20.0 um on Metal2, away from its pins
   MISS clf_top: trunk net clk runs 18.8 um on Metal2, away from its pins

The partition has 13 such runs (60.7 um) and the top 53 (331.9 um). The root
net of each level leaves its port on Metal3 and reaches the root buffer on
Metal2 and Metal3, because the pins of horizontal edges are on Metal3 and the
root buffer sits beside them. At the top, nets near the stripe-buffer SRAMs
run up to 32 um on Metal3. Both need a change in the tree step (a layer range
for the trunk that the router must keep, or the root buffer at the pin), which
is not made here. The miss is listed as ``trunk_check``.

Grid current density
--------------------

From the partition's full sign-off run (39.5 mW at its workload, fed over its
TopMetal1 pins):

.. list-table::
   :header-rows: 1

   * - net
     - worst layer
     - worst density
     - ratio to half the LEF limit
     - worst via
   * - ``VDD``
     - Metal1
     - 0.109 mA/um at (772.5, 627.5)
     - 0.218
     - 0.0129 mA a cut on TopVia1 (0.018)
   * - ``VSS``
     - Metal1
     - 0.074 mA/um at (794.0, 631.3)
     - 0.149
     - 0.0052 mA a cut on Via1 (0.026)

Sign-off feeds the partition over every TopMetal1 pin shape, so its straps
carry no current here. Their current shows only at the top, where TopMetal2
feeds them, and the top has had no full sign-off run yet, so ``current-check``
fails on the top's missing currents. A probe of ours on the same layout, with
the timer's default activity instead of the workload (114 mW for the
partition), put the worst Metal1 rail at 0.99 of the limit. The rails between
the TopMetal1 via stacks are the grid's weak point if the activity is far above
the workload's.

CI through routing
------------------

``make ci-route`` ran on a clone of the repository at its last commit with
these scripts added, building both levels from synthesis into a build folder of
its own (6.0 minutes at 8 threads). The layouts came out the same as in the run
record above (the same cell counts and slack). The partition passes in both
modes. The top fails on its constraints in both modes:

.. code-block:: text

   FAIL constraints/func 7 lines from check_setup
   Warning: There are 6 unconstrained endpoints.
     apb_paddr[0]
     apb_paddr[1]
     u_fitter0/rst_n
     u_fitter1/rst_n
     u_fitter2/rst_n
     u_fitter3/rst_n

``apb_paddr[1:0]`` drive nothing, since the registers are word-aligned. The
partitions' ``rst_n`` pins have no check in the partition's timing view, so the
top's bound from its ``rst_n`` port ends there. The flat run covers both paths
(the ``rst_n`` path above, at +0.230 ns). Neither is mended here: the first is
the RTL's, the second the views' or the top's constraints'. The rest of the
top's checks pass: placement, macros, both supplies, no unrouted net, no router
DRC marker, and slack at the slow and fast corners.

With the explicit clock gates in the merger and classifier
----------------------------------------------------------

``ci-route`` ran again on a clone of the repository after the merger and
classifier took explicit clock gates and the scan ports their share in func,
at 4 threads on a loaded machine. The partition came out as before and passes.
The top's netlist fell to 96,483 cells at the tree (from 113,747), but its
routing did not close:

.. code-block:: text

   [WARNING GRT-1288] Incremental routing left 9 tracks of overflow above the least that the
   routes held; 16 gcell edges have more wires than free tracks, and the tightest area is near
   (1526.4, 2462.4) um.
   [INFO RSZ-0046] Found 1117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1070 hold buffers.
   [INFO DRT-0199]   Number of violations = 7265.
   [ERROR RCX-0577] 2017 faults of the layout; no parasitics are kept.

The tightest area lies in region T's left channel, beside the stripe-buffer
SRAMs. The hold repair at global route added 1,070 buffers (76 on the earlier
netlist), and after three rounds of detailed routing the router left 7,265
markers (4,704 shorts, 2,456 spacing). The flow's routed report stopped on the shorts, so the
route stage failed, and the route checks read:

.. code-block:: text

   FAIL constraints/func 7 lines from check_setup
   FAIL router_drc 7265 violations
   FAIL slack/slow no summary at .../clf_top/routed_summary.txt
   FAIL slack/fast no summary at .../clf_top/routed_fast_summary.txt

Two other things showed up. The failed report had already written
``routed.def``, so a second ``make`` took the route stage as done and went on.
And the layouts that the own checks read above are not of this netlist: the
own checks must run again once the top routes.

.. list-table::
   :header-rows: 1

   * - top
     - cells at the tree
     - hold buffers at global route
     - router DRC
     - route checks
   * - before the clock gates
     - 113,747
     - 76
     - 0
     - unconstrained endpoints only
   * - with the clock gates and the scan share in func
     - 96,483
     - 1,070
     - 7,265
     - unconstrained endpoints, DRC, no slack report

The first run of ``current-check`` through make left the SRAMs' LEF out of the
script's inputs. It failed as it should, on 1,680 Metal4 segments of each net
that lay on no known shape (the SRAMs' supply pins), and passed once the LEF
was given. The same omission is now one of the bad inputs.

Full sign-off target
--------------------

``make signoff`` ran once in the same clone, with ``SIGNOFF_ONLY=design`` so
that the sign-off command only read the configurations. The build went on to
GDS and views, and every step ran and was counted:

.. code-block:: text

   PASS signoff-build
     SIGNOFF PARTIAL clf_fitter (not signed off): 1 passed; not run: lock, bench, ...
   PASS signoff-clf_fitter (2 s)
   PASS signoff-clf_top (1 s)
   PASS flat-timing (55 s)
   FAIL trunk-check (25 s)
   FAIL current-check (0 s)
   PASS outline-check (14 s)
   FAIL scan-sim (0 s)
   FAIL xprop-sim (0 s)
   signoff: 5 passed, 4 failed

The flat figures of the clean build are the same as above. ``current-check``
failed for want of currents, since the sign-off runs were cut short, and the
simulation checks were not yet in the clone.

Not run
-------

- ``make signoff`` with whole sign-off runs. The partition's alone takes
  28 minutes at 8 threads, and they are made one at a time outside this
  record.
- The top's current density, for want of the top's full sign-off run.

Full sign-off of release 1.5
============================

Release 1.5 mends the classifier's rule for rows overwritten in the stripe
buffer and lays both levels out again. The rule counted every pair or fit
record lost once the writer was two frames past the record's frame, although
a frame cut short in its first rows writes only the lowest ring rows, so the
last rows of a full frame stay in the ring for as long as the frames after it
are short.

Defect and its run
------------------

Run ``frame_rows`` of the top-level testbench fails on the RTL of release 1.4
and passes on release 1.5. On the release 1.4 RTL, through the sign-off
command's bench (``signoff run signoff/clf_top.toml --only bench``), part A
gave:

.. code-block:: text

   BENCH FAIL frame_rows: marker of frame 0 is 4000000800010005, expected 4000000000060005
   BENCH FAIL frame_rows: frame 0: 2 expected events never came, first 005fae180000e102
   BENCH FAIL frame_rows: FITS is 0, expected 2
   BENCH FAIL frame_rows: LOST is 4, expected 0

Parts B and C failed the same way, and part D with ``LOST`` 16. The run stops
at 20 failures in part D, so parts E and F were run alone in the simulator on
that RTL: part E lost all 18 clusters and reported no fit, and part F reported
the pair of a frame cut short (``LOST`` 0).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule after the writer has left the record's frame
     - outcome
   * - release 1.4: lost when the writer is two frames on; one frame on,
       judged as if the next frame's rows counted from 256
     - clusters in rows 249 to 255 of a full frame lost behind any two short
       frames; a cluster of a frame cut in row 249 or later read from its
       rows, although the interface note counts it lost
   * - release 1.5: a frame cut short loses its records at once; a full
       frame's record is lost when a later frame has written row y_min - 248,
       or the writer is in row y_min - 249 from pair 100, or y_min < 249
     - parts A to F pass

The classifier keeps the newest frame to write each of rows 1 to 7 and the
newest frame written to its last pair, with a valid bit that drops that number
once the writer's 16-bit frame number comes round to it (classifier note,
*Rows overwritten*). The classifier unit bench has three new cases for it
(frames 37, 41 and 65,579). It fails on the release 1.4 classifier with 11
errors in those cases, and on a copy without the valid bit's clearing in the
last of them.

A copy of the mended classifier that never loses a full frame's record once
the writer has left its frame passes parts A to D and F of ``frame_rows`` and
fails part E, where it fits all twelve clusters, five of them from rows of the
4,095 frame.

Layout
------

The first layout of the mended RTL (flow's final report +0.062 ns at the slow
corner) failed the command's ``port_buffers`` check on ``apb_pwdata[31]``: the
repair after the clock tree had taken the port's buffer into the gate behind
it (``remap42998``, pin ``B_N``, on the port net). A second layout marked the
data ports' nets do-not-touch during that repair and the routed repair. The
partition's scan inputs then kept no buffer at all (``port_buffers``:
``scan_in[1]``, ``[3]``, ``[4]``, ``[6]``), because their buffers had come from
hold repair, and the top failed the antenna check on ``net19377`` at
``u_fitter1/lnk_data[9]`` (ratio 339.70 on Metal3 against 200). The flow now
runs the repair as before and then gives every data port whose net reaches a
logic cell other than a buffer or an inverter a buffer at the port
(``flow/port_buffers.tcl``): five scan inputs of the partition, two at the top.
The partition's layout therefore changes too, and both levels were signed off
again.

The first release run, on a clean clone of commit bae1031 (``make signoff
RELEASE=1 THREADS=8``, 6,704 s), gave SIGNOFF PASS at both levels with the
release bars and failed one own check:

.. code-block:: text

   MISS clf_top: trunk net clknet_leaf_158_clk is 0.419 um from VDD on Metal5 at (1560.26, 2516.02), under 0.42 um
   FAIL trunk-check (23 s)
   signoff: 9 passed, 1 failed

The trunk ECO had found that net and two others too close to supply metal
and routed them again in each of its three rounds (3, 2, 1 nets left), but it
fenced the supply metal only within 20 um of each net's pins, and this net
ran 90 um clear of them, so it came back to the same via every time. A trial
with six rounds ended the same way. The ECO now also fences the supply shapes
along each rerouted net's global route (``flow/trunk_eco.tcl``, commit
8753de6). On the working build it then settled all three nets in one round,
the trunk check passed with a least spacing of 0.420 um, and the partition's
final DEF did not change.

On that first release build, ``make test-handoff-check`` stopped after 8 of
its 16 bad inputs. Its case for the current check output wrote the bad copy by
replacing the partition's Metal1 ratio 0.218, which is that of release 1.1's
layout, and the new partition gives 0.211, so the copy equalled the real
output. The case now replaces whatever ratio the output holds (commit
17a8746).

Release run
-----------

Release 1.5 is commit eeae24e, which adds only notes and the hand-off test's
bad-input fix to 8753de6. A clean clone of it beside the locked limits ran
``make signoff RELEASE=1 THREADS=8`` in 3,903 s on a new machine, and every
step passed:

.. code-block:: text

   PASS signoff-build
     SIGNOFF PASS clf_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS signoff-clf_fitter (1380 s)
     SIGNOFF PASS clf_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS signoff-clf_top (2141 s)
     flat timing: 0 of 3 corners failed
   PASS flat-timing (29 s)
   PASS trunk-check (20 s)
   PASS current-check (12 s)
   PASS outline-check (11 s)
   PASS scan-sim (6 s)
   PASS xprop-sim (1 s)
   PASS xprop-sim-netlist (3 s)
   signoff: 10 passed, 0 failed

Both reports carry ``"release": true``, and the pending list is empty. The
final DEFs are those of the working build of 8753de6 (top sha256
``792b5edd7c45...``, partition ``ded64b189f4b...``). The top's trunk ECO found
the same three nets too close to supply metal, fenced 1,506 supply shapes and
settled them in one round.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - release 1.4
     - release 1.5
   * - synthesized cells
     - 58,057
     - 58,507
   * - cell area
     - 1,828,699 um2 (95,666 cells)
     - 1,859,415 um2 (99,731 cells)
   * - clock gates, and copies given before the tree
     - 686, 736 copies on 147 of them
     - 686, 790 copies on 147 of them
   * - setup slow / hold fast, sign-off
     - +0.193 / +0.100 ns
     - +0.225 / +0.133 ns
   * - flat setup slow / hold fast
     - +0.106 / +0.046 ns
     - +0.126 / +0.063 ns
   * - flat shift setup, slow
     - +0.920 ns
     - +0.553 ns
   * - flat insertion / skew, slow
     - 2.716 / 0.427 ns over 41,572 sinks
     - 3.134 / 0.643 ns over 41,705 sinks
   * - clock-pin slew, typical (at most 150 ps)
     - 119.6 ps
     - 141.9 ps
   * - trunk nets on the rule
     - 2,275 of 2,275, least spacing 0.420 um
     - 2,543 of 2,543, least spacing 0.420 um
   * - static IR drop VDD / VSS
     - 0.049% / 0.065%
     - 0.041% / 0.071%
   * - grid current density, worst ratio
     - 0.214 (VDD, Metal1)
     - 0.242 (VSS, Metal1)
   * - power in the workload
     - 203.7 mW
     - 205.5 mW
   * - router DRC on the final database
     - 0
     - 0

The flat shift slack is now set by ``rst_n`` to a top flop under
``test_mode`` (a recovery check at ``u_classifier.u_window.stripe_rd_addr[0]``),
and the flat skew is the top's own spread of 0.497 ns and the 0.146 ns by
which the partitions' sinks come earlier (specification, *Timing budget*).

.. list-table::
   :header-rows: 1

   * - figure (partition)
     - release 1.4 (layout of release 1.1)
     - release 1.5
   * - cell area
     - 938,435 um2
     - 944,031 um2
   * - setup slow / hold fast, sign-off
     - +0.366 / +0.132 ns
     - +0.480 / +0.133 ns
   * - clock-pin slew, typical
     - 83.7 ps
     - 84.1 ps
   * - static IR drop VDD / VSS
     - 0.041% / 0.039%
     - 0.040% / 0.039%
   * - grid current density, worst ratio
     - 0.218 (VDD, Metal1)
     - 0.211 (VDD, Metal1)
   * - power in the workload
     - 39.5 mW
     - 39.5 mW

With the partition's drop, the sums are 0.081% on VDD and 0.110% on VSS,
against 2% per rail.

Coverage and mutants, top: 99.2% of lines, 97.7% of branches, 96.7% of
mutants and 80% of control mutants, with survivors 23, 91, 94, 99 and 108
(verification notes, section Mutants). Partition: 99.7%, 97.9%, 93.3% and
75%. The eleven bench runs took 133 s of CPU, ``frame_rows`` 16.6 s of it.

``make handoff`` on the release build read every view back (``read-back: 53
passed, 0 failed``), and ``make test-handoff-check`` caught all 16 bad inputs.

The kit's extra DRC rules
-------------------------

``make extra-rules-signoff`` ran on the release build, the partition with
``EXTRA_LEVELS=clf_fitter THREADS=3`` from 18:50 UTC and the top with
``EXTRA_LEVELS=clf_top THREADS=4`` from 19:16 UTC, beside the release run's
sign-off. Both passed:

.. code-block:: text

   clf_fitter: PASS  drc          3 of 3 items passed, 2106 s
   clf_top:    PASS  drc          3 of 3 items passed, 6550 s
           note: black boxes, not checked inside: clf_fitter (passed in build/signoff_full/clf_fitter/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Each deck item reads ``ran 862 KLayout rules``, and ``drc_violations`` is 0
at both levels. The raw report of the top's extra part 5 holds one M4.d
polygon, (2326.14, 1393.46) to (2326.34, 1394.125) um, 0.7 um inside
``u_fitter1``'s top edge, which the command does not count. In the layout
under check (``build/clf_top/final.gds``) that Metal4 belongs to
``clf_fitter`` together with the Metal4 pad of a Via4 from 1393.415 um up,
while the command's copy (``drc/checked.gds``) holds the patch and the Via3
pad in ``clf_top`` without the Via4 pad, so the marker is that copy's and not
the layout's. The partition's own run, which reads inside it, reported no
marker.

The antenna deck copy that does not count a diode joined only by a higher
metal (physical note, *Routing*) ran on the top's GDS of the release build
outside sign-off, in 49 minutes on one core, and its report holds no item.

CI
--

``.ci/run`` with an empty HOME on a clean clone of eeae24e passed 11 of 11
steps in 20.7 minutes (``ci: 11 passed, 0 failed``), the bench step in 634 s.
On the earlier machine, clean clones of bae1031 and 8753de6 had passed in 36.1
and 33.0 minutes.

What was not run
----------------

- The kit's DRC deck alone, outside the sign-off command, was not run on
  either level of release 1.5.
- Density was not checked, and the layout holds no metal fill.

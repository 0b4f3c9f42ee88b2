Full sign-off of release 1.3
============================

Release 1.3 lays both levels out again from the sources. The csr change of
release 1.2 is folded into the RTL, four defects of the top's RTL are mended,
the router's DRC count is read on each level's final routed database, and the
clock trunk rule runs through the clock gates (run record *Clock trunk through
the clock gates*). The partition's RTL, constraints and flow are those of
release 1.1, and its final DEF equals release 1.1's (sha256
``533b647d9f5c...``). The functional ECO of release 1.2 is no longer built;
its scripts and patches stay in ``eco/``, ``eco.mk`` and ``flow/eco.tcl`` and
run at commit b335557.

Defects and their runs
----------------------

Each defect has a run of the top-level testbench that fails on the RTL of
release 1.2 and passes on release 1.3. The lines below are from the runs in
Verilator with the RTL's assertions off (``+verilator+noassert``) on the
release 1.2 RTL. The simulator gave the same lines.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - cause and repair
     - release 1.2
   * - ``frame_ends``
     - The labeler's frame-end queue had two entries, and a third frame end
       overwrote the second. The classifier took two cycles for a frame-end
       record that opened its frame, so one-pair frames filled the close FIFO.
       The queue now has eight entries, frames without a close share one as a
       run, and such records are taken at one a cycle.
     - ``only 5 of 6 end markers arrived in 20000 cycles``; ``marker of frame
       2 is 4200020000010001, expected 4200020100000000``; ``only 121 of 204
       end markers arrived``; ``marker of frame 118 is 7600760000010001``
   * - ``pause_lost``
     - The rows-lost rule aged row y_min + 7 by clock cycles. It now counts
       the pairs written into it.
     - ``marker of frame 0 is 400000080006000c, expected 400000000017000c``;
       ``FITS is 3, expected 12``; ``LOST is 9, expected 0``
   * - ``cut_identity``
     - The rule placed the writer by frame bit 0 alone. The classifier now
       counts the writer's frames, and a record two frames back is lost.
     - 20 lines ``frame 0: event ... belongs to no cluster of the frame``, the
       first ``00c1b20388014259``
   * - ``stall_wrap``
     - Owed markers were the difference of two 16-bit frame numbers, and
       admission used the same difference. The merger now counts them in 56
       bits and gives the classifier ``frame_room``.
     - ``only 9 of 65545 end markers arrived in 200000 cycles``; ``marker of
       frame 0 is 4000000900220020, expected 4000000100200020``

With assertions on, Verilator stopped ``frame_ends`` at ``end_queue_bound``
and ``stall_wrap`` at "merger: frame admitted into an open slot". The unit
testbenches of the labeler, the classifier and the merger have new cases for
each rule, and each failed on the release 1.2 RTL (``end_queue_bound`` fired
587 times and 33 frame-end records left for 620 frames; the pair-99 record was
lost; a record two frames back was fitted; 1,000 of 66,536 markers left).

On release 1.3 all nine runs pass in the simulator and under sign-off, and a
randomized run of 401 frames (lengths from 1 pair to 32,848, random gaps and
``evt_ready``, sparse pixels, three seeds) gave one marker per ended frame, in
order, with no assertion. That run was a scratch copy of the testbench and is
not in the tree.

Layout
------

The top is a new layout with the same floorplan scripts, so its outline,
notch, pins and supply grid are those of release 1.2 (outline check). Before
the clock tree the top gives 1,009 copies to 148 of its 431 clock gates, whose
registers spread more than 200 um. All 1,971 trunk nets of the top, 1,831 of
them through or below a gate, are on the rule.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - release 1.2 (ECO's top)
     - release 1.3
   * - synthesized cells
     - 54,138
     - 56,042
   * - cell area
     - 1,717,364 um2
     - 1,751,275 um2 (92,094 cells)
   * - setup slow / hold fast, sign-off
     - +0.179 / +0.121 ns
     - +0.116 / +0.127 ns
   * - flat setup slow / hold fast
     - +0.086 / +0.122 ns
     - +0.032 / +0.106 ns
   * - flat shift setup, slow
     - +1.431 ns
     - +0.776 ns
   * - flat insertion / skew, slow
     - 3.301 / 0.631 ns
     - 2.874 / 0.391 ns over 40,778 sinks
   * - clock-pin slew, typical (at most 150 ps)
     - 117.3 ps
     - 139.9 ps
   * - trunk nets on the rule
     - 159 (rule above the gates)
     - 1,971 of 1,971, least spacing 0.420 um
   * - static IR drop VDD / VSS
     - 0.049% / 0.046%
     - 0.050% / 0.080%
   * - grid current density, worst ratio
     - 0.226 (VDD, Metal1)
     - 0.219 (VDD, Metal1)
   * - power in the workload
     - 198.4 mW
     - 205.4 mW
   * - router DRC on the final database
     - not read
     - 0

The partition's figures equal those of release 1.2: setup +0.366 ns, hold
+0.132 ns, IR drop 0.041% / 0.039%, current density 0.218 (VDD, Metal1),
39.5 mW. With the partition's drop, the sums are 0.091% on VDD and 0.119% on
VSS, against 2% per rail.

Sign-off
--------

Release 1.3 is commit f2e7d09. A clean clone of it beside the locked limits
ran ``make signoff RELEASE=1 THREADS=10`` in 4,006 s, every step passed:

.. code-block:: text

   PASS signoff-build
     SIGNOFF PASS clf_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS signoff-clf_fitter (1277 s)
     SIGNOFF PASS clf_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS signoff-clf_top (2254 s)
     flat timing: 0 of 3 corners failed
   PASS flat-timing (38 s)
   PASS trunk-check (23 s)
   PASS current-check (14 s)
   PASS outline-check (13 s)
   PASS scan-sim (6 s)
   PASS xprop-sim (0 s)
   PASS xprop-sim-netlist (3 s)
   signoff: 10 passed, 0 failed

Both reports carry ``"release": true``, and the pending list is empty. The
build gave the same final DEFs as the runs before it (top sha256
``4a1ed7ad4e97...``, partition ``533b647d9f5c...``), and every figure above
is that run's.

Before it, a clean clone of commit 7bc106b, the same sources without the new
record of figures, ran the same command:

.. code-block:: text

   PASS signoff-build
     SIGNOFF PASS clf_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS signoff-clf_fitter (1400 s)
     FAIL  record       11 of 16 items passed, 0 s
     SIGNOFF FAIL clf_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   FAIL signoff-clf_top (2452 s)
     flat timing: 0 of 3 corners failed
   PASS flat-timing (34 s)
   PASS trunk-check (21 s)
   PASS current-check (14 s)
   PASS outline-check (16 s)
   PASS scan-sim (5 s)
   PASS xprop-sim (1 s)
   PASS xprop-sim-netlist (2 s)
   signoff: 9 passed, 1 failed

The only miss was ``record``: five of the top's figures lay more than 2% from
``runs/signoff.csv``, which held release 1.2's (cell area 1.7513e+06 against
1.7151e+06, synthesized cells 56,042 against 53,962, timed endpoints 75,728
against 72,782, excepted endpoints 6,420 against 6,078, power 205.4 against
198.57 mW). They are the new layout's figures.

A recording run of the sign-off command on the same build (``signoff run
signoff/clf_top.toml --record``, without the release bars, which refuse
``--record``) then gave SIGNOFF PASS for the top with 30 checks passed and
wrote the top's 14 figures to ``runs/signoff.csv`` (commit f2e7d09):

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_fit_interval_cycles=132 synth_cells=56042 die_area_um2=1.4322e+07 core_area_um2=1.4026e+07 cell_area_um2=1.7513e+06 wire_length_um=6.6083e+06 power_mw=205.4 period_ns=8 setup_slack_ns=0.11644 hold_slack_ns=0.12729 timed_endpoints=75728 exceptions=12 excepted_endpoints=6420 max_delays_ns=8
   SIGNOFF PASS clf_top: 30 passed; not applicable: frozen, rebuilt, faults, record


Coverage and mutants, top: 99.2% of lines, 97.6% of branches, 96.7% of
mutants and 80% of control mutants, with the survivors 30, 91, 94, 99 and 109
of release 1.2. Partition: 99.7%, 97.9%, 93.3% and 75%.

CI (``.ci/run`` with an empty HOME) passed 11 of 11 steps on clean clones of
7bc106b (25.7 minutes) and of c882273, the release commit with its notes
(26.0 minutes), the new route-check test among them.

What was not run
----------------

- The kit's extra DRC rules on the top of release 1.3. ``make
  extra-rules-signoff EXTRA_LEVELS=clf_top`` was started on the build of
  7bc106b (same final DEF) and had not ended when this record was written,
  after more than two and a half hours. The partition's layout is the one on
  which they passed at release 1.1 (run record *Extra DRC rules on the
  release GDS*).
- The antenna deck copy that does not count diodes joined by a higher metal
  (physical note) was not run on the release 1.3 top.
- ``make handoff`` and ``make test-handoff-check`` ran on the release build:
  ``read-back: 53 passed, 0 failed`` and all 16 bad inputs caught.

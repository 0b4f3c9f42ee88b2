Full sign-off of release 1.2
============================

Release 1.2 is commit b335557. It adds the functional ECO of the run record
*Functional ECO of release 1.2* to release 1.1 and leaves the released sources,
scripts and constraints as they were. A clean clone of it, beside the locked
limits, ran ``make signoff RELEASE=1 THREADS=8`` in 6,198 s: both released
levels rebuilt to GDS, their final DEFs held to the release 1.1 sums, the ECO
built on the rebuilt top, the hand-off views, the sign-off command with its
release bars on the partition, the released top and the ECO's top, and the own
checks on both tops. It ended with every step passed.

.. code-block:: text

   PASS signoff-build
   PASS released-defs (0 s)
     SIGNOFF PASS clf_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS signoff-clf_fitter (1476 s)
     SIGNOFF PASS clf_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS signoff-clf_top (1823 s)
     flat timing: 0 of 3 corners failed
   PASS flat-timing (40 s)
   PASS trunk-check (24 s)
   PASS current-check (17 s)
   PASS outline-check (15 s)
   PASS scan-sim (6 s)
   PASS xprop-sim (0 s)
   PASS eco-unit-benches (22 s)
     SIGNOFF PASS clf_top_eco: 32 passed; not applicable: rebuilt, faults
   PASS signoff-clf_top_eco (2048 s)
     flat timing: 0 of 3 corners failed
   PASS eco-flat-timing (34 s)
   PASS eco-trunk-check (24 s)
   PASS eco-current-check (15 s)
   PASS eco-outline-check (15 s)
   PASS eco-scan-sim (5 s)
   PASS eco-xprop-sim (2 s)
   PASS eco-xprop-sim-netlist (3 s)
   signoff: 19 passed, 0 failed

The released top is signed off again in this run because the ECO starts from
it. Its final DEF equals the release 1.1 sum, and its figures equal those of
the run record *Full sign-off of both levels at release 1.1*. The ECO's final
DEF equals that of the ECO's own runs (sha256 ``a54257385a93...``), so the
ECO's figures below are those of its run record.

Release bars
------------

``--release`` made the command judge each level as a release. The reports
carry ``"release": true``, and a release passes only with nothing open, so the
pending list (empty) had to list no failing item. At a release, coverage and
mutants are judged on the design's own testbench alone, without extra benches,
which none of the three configurations has any more. The kit's extra DRC rules
are left out for a release of over 10,000 cells, as they were with the
configurations' own setting. Every check that ran without the bars in the
ECO's own runs passed with them here.

Figures
-------

Slack in ns, functional mode unless named. The flat figures are those of the
own checks across both levels, the others sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - released top
     - ECO's top
   * - setup (slow) / hold (fast), sign-off
     - +0.366 / +0.132
     - +0.179 / +0.122
     - +0.179 / +0.121
   * - flat setup / hold, slow
     -
     - +0.085 / +0.291
     - +0.086 / +0.291
   * - flat setup / hold, typical
     -
     - +1.539 / +0.195
     - +1.539 / +0.195
   * - flat setup / hold, fast
     -
     - +2.140 / +0.122
     - +2.165 / +0.122
   * - flat shift setup, slow
     -
     - +1.431
     - +1.431
   * - flat clock insertion / skew, slow
     -
     - 3.301 / 0.631 ns
     - 3.301 / 0.631 ns
   * - clock-pin slew, typical (at most 150 ps)
     - 83.7 ps
     - 117.3 ps
     - 117.3 ps
   * - static IR drop, VDD / VSS
     - 0.041% / 0.039%
     - 0.049% / 0.046%
     - 0.049% / 0.046%
   * - grid current density, worst ratio to the LEF limit
     - 0.218 (VDD, Metal1)
     - 0.226 (VDD, Metal1)
     - 0.226 (VDD, Metal1)
   * - trunk nets, runs below Metal4
     - 187, 0
     - 159, 0
     - 159, 0
   * - lines / branches covered
     - 99.7% / 97.9%
     - 99.0% / 97.5%
     - 99.1% / 97.6%
   * - mutants caught, all / control
     - 93.3% / 75%
     - 96.7% / 85%
     - 96.7% / 80%
   * - power in the workload
     - 39.5 mW
     - 198.4 mW
     - 198.4 mW
   * - synthesized cells
     - 56,936
     - 53,962
     - 54,138
   * - ECO: cells added / removed / moved or resized, nets rerouted
     -
     -
     - 59 / 27 / 0, 172

The partition's control mutants are 75% (15 of 20) here against 80% in the
partition's sign-off on the rebuild of release 1.1 that the extra-rules record
used. That run used the configuration of the release 1.1 commit, with its
extra bench, and this one the present configuration without it, judged on the
design's own bench as a release is. The bar is 70%. The slack at the 14 register inputs that the ECO's new cells reach
(``make eco-endpoints`` on this build) is as in the ECO's run record: worst
setup +0.651 ns at the slow corner (+0.794 ns on the released top) and worst
hold +0.243 ns at the fast corner (+0.210 ns).

Views
-----

``make views`` in the run built the hand-off from this build: the partition's
views from its release 1.1 database and the top's from the ECO's. ``make
handoff`` afterwards read every view back (``read-back: 53 passed, 0 failed``)
and wrote both grid current reports from this run's sign-off of the partition
and of the ECO's top. The manifest lists 33 files, each with its release and
source, for example:

.. code-block:: text

   clf_fitter.gds  clf_fitter  layout  1.1  clf_fitter/flow/results/ihp-sg13g2/clf_fitter/base/6_final.odb
   clf_top.gds     clf_top     layout  1.2  clf_top/flow/results/ihp-sg13g2/clf_top/eco/6_final.odb
   clf_top_current.txt  clf_top  current density check  sign-off workload  1.2  signoff_full/clf_top_eco

Between the run and ``make handoff``, ``make handoff`` and ``make
eco-endpoints`` were started together in the same build. Their content stamps
raced, and they ran the partition's final stage again, which rewrote its GDS
and deleted its final DEF when the stage failed. Both were stopped. The GDS
was put back from the views' copy of the signed-off file (sha256
``62ef6c7b5bd0...``, the one in the partition's sign-off report), and the final
DEF was written again from the final database by the stage report, equal to
the release sum. ``make handoff`` and ``make eco-endpoints`` then ran one after
the other with the levels' final DEFs and views held as they were (``make
-o``). The signed-off results of the run above were not touched. ``make
test-handoff-check`` on the same build then caught all 16 bad inputs, the four
new manifest cases among them (``test-handoff-check: every bad input was
caught``).

What was not run
----------------

- The kit's extra DRC rules on the ECO's top. The release 1.1 top passed them
  through the sign-off command (run record *Extra DRC rules on the release
  GDS*). They were run on the ECO's top later, on a build from a clean start
  of commit 80522a7 with the release's design sources and the same ECO DEF,
  and passed there too (same record, section *The ECO's top of release
  1.2*).
- The ECO changes no partition, so the partition's views and sign-off are
  those of release 1.1, judged again in this run.

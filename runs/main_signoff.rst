Full sign-off of main after release 1.1
=======================================

Main at commit 48c9817 adds case ``reach`` to the top's bench, counts
``test=overrun`` as an ordinary bench run of the partition, and changes notes
and records. RTL, constraints and flow are those of release 1.1 (commit
7288312). A clean clone of it ran ``make signoff THREADS=8`` in 6,319 s, with
the kit's extra DRC rules running beside it on nine cores.

.. code-block:: text

   PASS signoff-build
     SIGNOFF PASS clf_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS signoff-clf_fitter (2325 s)
     SIGNOFF PASS clf_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS signoff-clf_top (3107 s)
     flat timing: 0 of 3 corners failed
   PASS flat-timing (66 s)
   PASS trunk-check (33 s)
   PASS current-check (19 s)
   PASS outline-check (20 s)
   PASS scan-sim (7 s)
   PASS xprop-sim (1 s)
   signoff: 9 passed, 0 failed

Both final DEFs are identical (sha256) to those of the release 1.1 run, so
the layout is the release's. Every timing, clock, trunk, current, IR-drop,
power and outline figure equals the release record's, for example top setup
+0.179 ns and hold +0.122 ns, flat setup +0.085 ns at the slow corner, and
flat clk insertion and skew 3.301 and 0.631 ns.

Coverage and mutants
--------------------

Only the bench changed, so only these figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this run
   * - partition lines / branches
     - 99.7% / 97.9%
     - 99.7% / 97.9%
   * - partition mutants, all / control
     - 93.3% / 75%
     - 93.3% / 80%
   * - top lines / branches
     - 99.0% / 97.5%
     - 99.0% / 97.5%
   * - top mutants, all / control
     - 93.3% (28 of 30) / 70% (14 of 20)
     - 96.7% (29 of 30) / 80% (16 of 20)

The top's control draw is the release run's, and its draw over all modules
differs in numbers 17 to 20: ``flit_empty`` stuck at 1 in fitter 3's link
receiver comes in (caught), ``flit_empty`` inverted in fitter 0's goes out,
and three move up by one. Case
``reach`` now catches mutants 0, 97 and 108 (the write enable of equivalence
entry 30). Survivors:

.. code-block:: text

   30,all,survived,,rtl/clock_gate.sv:9: ... inverted at pin CLK of u_labeler.u_record.g_history[3].u_gate.u_cell
   91,control,survived,,"rtl/labeler_labels.sv:137: 'state[i] == ROOT' stuck at 1 ... label_root"
   94,control,survived,,"rtl/labeler_labels.sv:70: u_labeler.u_loop.x_valid inverted in 'x_valid && x_cut' ..."
   99,control,survived,,"rtl/labeler_labels.sv:54: u_labeler.u_labels.free_vector[48] stuck at 0 ..."
   109,control,survived,,"rtl/labeler_labels.sv:165: '!next_valid || next_taken' stuck at 1 ... next_label"

The separate mutant run in the record *Verification closure* drew mutant 109
of this draw (the refill of ``next_label`` in every cycle) out and gave 85% of
control mutants. This full run draws it and gives 80%. The verification note
gives the answer to each survivor.

What was not checked here
-------------------------

- The hand-off views were built by this run but ``make handoff`` was not run
  on it; the release build's read-back stands.
- The kit's extra DRC rules ran on the release build, not on this one (record
  *Extra DRC rules on the release GDS*). The GDS is the same layout.

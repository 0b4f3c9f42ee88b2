Verification closure: mutants, coverage, label exhaustion, random start
=======================================================================

Three items were left open by the testbench revision: the mutant and coverage
figures came from a scratch configuration without ``test=overrun``, no case
ran the labeler out of labels, and an assertion of ``fit_ctrl`` had failed
from a random start. All runs below are at commit a7dc788 with the RTL
unchanged.

Mutants and coverage
--------------------

Both levels were run through the sign-off command with every bench run. The
top runs workload, basic, limits and overrun from its design description. The
partition runs workload, basic and limits from its own, and now overrun as an
extra bench run in ``signoff/clf_fitter.toml``.

.. code-block:: text

   signoff run signoff/clf_top.toml --only design,bench,coverage,mutants -j 4 --out /var/cache/clf/verif_top
   PASS  bench        8 of 8 items passed, 242 s
           note: the runs took 147 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 1927 s

   signoff run signoff/clf_fitter.toml --only design,bench,coverage,mutants -j 4 --out /var/cache/clf/verif_fitter
   PASS  coverage     3 of 3 items passed, 454 s
   PASS  bench        6 of 6 items passed, 516 s
           note: the runs took 148 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1702 s

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - clf_top
     - 98.99 % (2,344 of 2,368)
     - 97.46 % (997 of 1,023)
     - 28 of 30 (2 proved equivalent)
     - 14 of 20
   * - clf_fitter
     - 99.70 % (999 of 1,002)
     - 97.92 % (471 of 481)
     - 28 of 30 (1 proved equivalent)
     - 15 of 20 (3 proved equivalent)

The bench runs took 147 s of CPU in all at the top, against 36.9 s in the
testbench revision's record. The machine ran at a load of about 9 during this
run, with other jobs and this session's own simulations beside it, so the
figure is not comparable. It was not measured again on a quiet machine.

Survivors at the top, by number:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - what was done
   * - 0, ``fit_ctrl`` start state bit 0 stuck at 0 at the pop, fitter 2
     - nothing new; caught in fitter 0 by case ``limits``, not in fitter 2. Open
   * - 30, clock of the gate of the labeler's write-history entry 3 inverted
     - analysed: the record in entry 3 never reaches entries 4 and 5, which
       only a read answered from those entries shows. No test. Open
   * - 91, ``label_root`` taken as 1 for every label
     - analysed: needs a lookup of an absorbed label after the bypass window.
       No test. Open
   * - 94, ``touched`` bits at a cut
     - equivalent at the ports by the argument in the verification note; no
       proof
   * - 97, closing labels freed at a cut
     - caught by case ``malformed`` when every label is mutated, not for the
       drawn label. Open
   * - 99 and 109, free-label choice
     - equivalent at the top's ports by the count in the labeler note
       (section Running out of labels); no proof
   * - 108, write enable of equivalence entry 30 inverted
     - analysed as 91, for label 30. No test. Open

The merger's survivor of the earlier draw (clock gate of entry 25 of the second
frame queue) is not in this draw. Applied by hand to a copy of the RTL, with
that gate's enable stuck at 0, it fails ``test=basic`` in the four-state
simulator at the first event read from that entry (``frame 1 lacks 3 events but
its marker is not incomplete``, after ``event with unknown bits``).

The partition's draw is the one of its last full sign-off run. Mutants 4
(the residual's floor) and 7 (only the older slot starts a pass), answered
since by case ``patched`` and the limits run's bound on the spacing of two
fits, are now caught. Survivors 2 (bit 10 of the slope table's port-B write
data), 12 (``test_mode`` ignored in the reset synchronizer), 92, 105, 110,
111 and 112 remain, each with the answer in the verification note (section
Fitter partition): 2, 92, 105, 110 and 112 equivalent by reasoning, 12 and 111
caught by the fitter's unit bench only, which sign-off does not run.

Label exhaustion
----------------

No case was added. The count now in the labeler note shows that the
interface's rule never needs more than 255 labels. For the close reader's
delay, a probe (a bench of the labeler alone, outside the repository) ran
fourteen patterns of two frames each with ``close_ready`` high, and five of
them with ``close_ready`` high one cycle in 13 and one in 80:

.. code-block:: text

   stripes: PROBE peak 133 misses 0 lost 0
   comb: PROBE peak 66 misses 0 lost 0
   tile: PROBE peak 190 misses 0 lost 0
   comb_then_tile stall 80: PROBE peak 190 misses 0 lost 111
   noise50: PROBE peak 78 misses 0 lost 0

No pattern ran out of labels. The miss logic stays unreached at the top, and
its mutants are listed as equivalent there by argument, not by proof.

Random start
------------

The failure of ``start_into_empty`` came from the assertions' reset
qualification. Before commit 5807a79 the assertions were disabled by the
partition's synchronized reset alone, and that reset starts at random for the
four cycles of the synchronizer. That commit made every unit wait for
``settled`` of the reset synchronizer, which the raw reset clears at once. A
copy of ``fit_ctrl`` with the old qualification, run in the four-state
simulator with the partition in two states from a random start
(``--two-state=random:1 --two-state-module clf_fitter``), failed at 4 ns in
``u_fitter1``; seeds 2 and 3 passed. With the current RTL:

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - run
     - seeds
     - result
   * - bench built with Verilator, ``+verilator+rand+reset+2``, runs
       workload, basic, limits and overrun
     - 1 to 5 (20 runs)
     - all pass
   * - four-state simulator, partition ``clf_fitter`` in two states from a
       random start, workload run
     - 2 to 4 (seed 1 ran 120 s of simulation with no failure and was
       stopped)
     - all pass
   * - the same with ``clf_top`` in two states, limits run (seed 1) and
       workload run
     - 1 (limits), 2 to 4 (workload)
     - all pass

The design was not at fault, and the RTL was not changed.

Not run
-------

Gate-level runs from random starts (sign-off's ``gatesim``) were not part of
this work. No survivor got a new case or a sharper check in this run.

Survivors at the top: case reach
--------------------------------

Five survivors of the top's draw were left without a test: 0, 30, 91, 97 and
108. We worked out from the RTL and the labeler note which traffic at the ports
makes each one differ, and added case ``reach`` (three frames, exact) to the
limits run after case ``patched``. The RTL was not changed.

* Mutant 0 (``start_state`` bit 0 stuck at 0 at the pop, fitter 2) lets a
  cluster overwrite the slot of one still in its start division. Dispatch takes
  the fewest queued clusters and then the lowest index, so two clusters in a
  row reach fitter 2 only while fitters 0 and 1 each hold at least two more
  than it and fitter 3 at least one more. Frame 2 of ``reach`` sets that up in
  twelve bands with six fits that close together, the third of them a 5-pixel
  line for fitter 2, and two 3-pixel fits 5 to 10 rows later.
* Mutant 97 (``state != CLOSING`` stuck at 1 at a cut) is drawn for label 184
  and mutant 91 (``label_root`` stuck at 1) for label 201. We traced both from
  the comparison constants in the draw's mutated netlist. Frame 1 of ``reach``
  takes rows 0 to 2 of the label tile, whose singles in row 2 take labels 127
  to 190, and is cut two pairs into row 4 while they are closing.
* Mutant 108 (write enable of equivalence entry 30, numbered 109 in the
  mutant run below) needs label 30 absorbed
  after a row buffer entry was written with it, and that entry looked up in
  the next row. Frame 0 of ``reach`` does this with 30 stripes that hold labels
  0 to 29.

Each mutation was applied by hand to a scratch copy of the RTL outside the
repository, behind a plusarg of its own, with print-only probes behind
``+probe``. The copy was built with the committed bench (and a scratch-only test
that runs one case) in Verilator, as sign-off builds it, and ``test=limits`` was
run from the project's root:

.. code-block:: text

   prlimit --stack=1000000000 obj_dev/bench +verilator+seed+1 +test=limits +period_ns=8 +mut0

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - plusarg
     - first failure printed
   * - none
     - ``BENCH PASS`` (4,375.7 us simulated)
   * - ``+mut0``
     - ``BENCH FAIL limits: frame 2: event 02c4103c0001c903 is not among the
       expected (at 4147972000)``, then the run stops at its watchdog with
       ``only 2 of 3 end markers arrived``
   * - ``+mut97``
     - ``BENCH FAIL limits: marker of frame 1 counts 64 clusters, expected 65
       (at 4107100000)``
   * - ``+mut108``
     - ``BENCH FAIL limits: frame 0: event 800004465b15ae6b is not among the
       expected (at 4096540000)``

Every earlier segment of the run passed with each mutation, so the failures
come from case ``reach`` alone. With ``+mut30`` and ``+mut91`` the bench ran
case ``reach`` alone and passed.

The probes confirmed what each frame is for. In frame 0 the lookup of label 30
in row 5 returns its root 33. At the cut of frame 1 labels 127 to 190 are
closing. In frame 2 a cluster waits at fitter 2 during a start division in four
of the twelve bands. A second probe counted, by history entry, the reads
whose forwarded record differs from the SRAM word. Over all four runs
(workload, basic, limits and overrun) it counted 258, all in the limits run
and all from entry 0, and none from entries 1 to 5.

Mutant 30 is taken as equivalent at the ports and mutant 91 as not reached,
each with its reason in the verification note (section Mutants). For 91 we
also ran the tile cut in each of rows 13 to 28 and in row 31. At most 65 labels
were closing at a cut, because the tile's rows join into one cluster, and
labels in use peaked at 190, in row 2.

The bench on the real RTL passes: ``signoff run signoff/clf_top.toml --only
design,bench -j 4`` gave ``PASS bench 8 of 8 items passed``. Its four runs took
220 s of CPU at a load of about 8 (limits 103.1 s, basic 72.8 s, workload
35.7 s, overrun 8.0 s). The limits run ends at 4,375.7 us of simulated time,
against 4,089.8 us before.

The mutant group was then run at the top:

.. code-block:: text

   signoff run signoff/clf_top.toml --only design,bench,coverage,mutants -j 4 --out /var/cache/clf/mut_top_full
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  bench        8 of 8 items passed, 384 s
           note: the runs took 187 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2128 s
           note: survivor 30 (all): rtl/clock_gate.sv:9: ... g_history[3].u_gate.u_cell
           note: survivor 91 (control): rtl/labeler_labels.sv:137: ...
           note: survivor 94 (control): rtl/labeler_labels.sv:70: ...
           note: survivor 99 (control): rtl/labeler_labels.sv:54: ...

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - clf_top
     - lines, branches
     - mutants, all
     - mutants, control
   * - before (a7dc788)
     - 98.99 %, 97.46 %
     - 28 of 30
     - 14 of 20
   * - with case ``reach``
     - 98.99 %, 97.46 %
     - 29 of 30
     - 17 of 20

Sign-off's own mutants failed with the same first lines as the scratch copy:
0 and 97 in ``test=limits`` (``frame 2: event 02c4103c0001c903 is not among
the expected`` and ``marker of frame 1 counts 64 clusters, expected 65``). The
write enable of equivalence entry 30 is numbered 109 in this run and fails
``test=limits`` with ``frame 0: event 800004465b15ae6b is not among the
expected``, the same line as on the copy. Mutants 30 and 91 pass every run.
Two of the three new control catches come from case ``reach``. The third comes from the draw
itself: the refill of ``next_label`` in every cycle, a survivor of the run
before, is no longer among the 20 control mutants, and ``flit_empty`` stuck at
0 in the link receiver of fitter 1 (104, caught by ``test=workload``) is. The
RTL is the same in both runs. We did not find out why the draw moved.

Overrun at the partition
------------------------

``test=overrun`` ran at the partition as ``[[extra_bench]]``, which sign-off
counts for coverage and mutants but not at a release. The sign-off help on the
bench and on hardened blocks sets no rule that keeps it out of the partition's
own list of runs. It is now the fourth entry of the bench's plusargs in the
partition's design description, and the ``[[extra_bench]]`` entry is gone.

.. code-block:: text

   signoff run signoff/clf_fitter.toml --only design,bench -j 4 --out /var/cache/clf/mut_fitter
   PASS  bench        7 of 7 items passed, 201 s
           note: the runs took 170 s in all; over 40 s makes gatesim and mutants slow
           note: tested through a level above, as clf_tb.dut.u_fitter0, clf_tb.dut.u_fitter1, clf_tb.dut.u_fitter2, clf_tb.dut.u_fitter3

The four runs passed, overrun in 6.5 s of CPU. The partition's coverage and
mutant groups were not run again with this change, nor with case ``reach``.

Not run in this part
--------------------

Gate-level runs (``gatesim``) and the partition's coverage and mutant groups
were not run. The runs' CPU times were taken at loads of 8 to 13 and were not
measured on a quiet machine.

Mutant 91: label 201
--------------------

Mutant 91 of the top's draw makes ``label_root`` true for label 201 whatever
its state, so a lookup of a row buffer entry written with 201 after 201 was
absorbed returns 201 instead of its root. To show it at the ports an image has
to make the labeler allocate label 201, absorb it, and look it up at least two
cycles after the merge. Label 201 is allocated only while labels 0 to 200 are
all taken, counting the labels allocated in that cycle and the one before,
since ``next_label`` leaves both out. We looked for an image that holds 201
labels at once and found none, so no case was added and the RTL, the draw and
the bench are unchanged.

The probe is a bench of the labeler alone in Verilator, outside the
repository, with stand-ins of its own for the kit's clock gate and SRAM. It
reads frames from a pattern file, holds ``close_ready`` at 1 and reports:

* the most labels that are not FREE in any cycle, and the highest label
  allocated;
* the most labels that are CLOSING at once;
* for every row, the labels allocated so far less the cycles so far in which
  the close reader had a port (stage X after the close wait, with no read, or
  with one read and no history write waiting), whether or not a label was
  closing. We call the largest value over all prefixes of a row its gain.

.. code-block:: text

   obj/probe +pattern=tile.pat +tail=200
   tile peak 192 at frame 0 row 4 pair 127, highest allocated 192, misses 0, lost 0
   three_rows peak 190 at frame 0 row 2 pair 126, highest allocated 191, misses 0, lost 0

Patterns run, each on the labeler alone from reset:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - patterns
     - how many
     - most found
   * - random periodic tiles, 2 to 6 rows high and 2 to 16 columns wide, 12 or
       16 rows
     - 14,000
     - 192 in use, label 192 allocated, 128 closing, no label miss
   * - two rows, the second under the first, every pattern of period 2 to 6
       and random ones of period 3 to 16
     - 5,456 and 9,300
     - gain 4
   * - a comb (teeth at every fourth column, joined by a bar in row 0) with a
       stripe between every two teeth, about 62 of each, starting at a column
       from 3 to 10, and random rows of 1 to 4 repeated in the columns to
       their left, 24 rows
     - 10,000
     - no growth of the labels in use from row 11 to row 23; 71 in use
   * - the same with the rightmost 2 to 12 columns random as well
     - 3,000
     - no growth; 72 in use
   * - the same, 48 rows, by hill climbing from empty corner and edge rows
       towards growth from rows 12 to 23 to rows 36 to 47 (two climbs of 30
       rounds)
     - 4,860
     - no growth; 70 in use

The heaviest pattern repeats four rows: a dot at x = 0 mod 4, then at x = 1
mod 4, then at every odd x, then at x = 2 mod 4. At the end of every fourth
row it holds 64 roots, the 64 labels absorbed in the row before and 64 new
labels, 192 in all. That is the most the interface's rule allows, by the count
in the verification note (section Mutants), which adds a bound of 128 + k to
the labeler note's 256 - k for k runs in the row above. The three rows of case
``labels`` reach 190, as recorded before.

Beyond the interface's rule the labeler holds only closed labels that the
reader has not taken. A gain of 4 is reached only in the four pairs after a
row end, while the reader waits, so in the rows we ran every label allocated
gave the reader a cycle. The comb and its stripes keep both ports busy (a
flush read on port B and a history write on port A in every pair), which is
what a backlog of closed labels needs. Rows to the left of them can close a
few labels a row in the pairs where the reader waits, but the pairs after an
empty corner then have no flush, so the first pairs of the comb find no write
waiting and the reader takes port A (``rb`` and ``ra`` are the pair's reads on
ports B and A, ``wa`` a history write and ``ca`` a close read on port A):

.. code-block:: text

   TRACE row 13 pair 4 xv 1 join 1 root 3 new 0 merge 0 | rb 1 ra 0 wa 0 ca 1 cb 0 allow 1 wait 0 any 1 used 70
   TRACE row 13 pair 5 xv 1 join 1 root 8 new 0 merge 0 | rb 1 ra 0 wa 0 ca 1 cb 0 allow 1 wait 0 any 1 used 69
   TRACE row 13 pair 6 xv 1 join 1 root 3 new 0 merge 0 | rb 1 ra 0 wa 0 ca 1 cb 0 allow 1 wait 0 any 1 used 68

That corner (dots at x = 0, 2 and 4 every other row, stripes from column 6)
closes three labels every two rows and gives the reader three cycles in the
same two rows, so the count stays at 70. No corner or edge pattern did better.

Mutant 91 therefore stays a survivor, not reached and not shown unreachable.
Reaching it would take at least 69 labels that closed at the end of some row
r-1 or earlier and are still unread when row r+1 starts to allocate, and in
no pattern here did the backlog of closed labels grow from row to row.

Only the two notes changed. Before they landed, the model's self-test passed
(``make -f model/model.mk model-check``, 0 of 5 checks failed) and so did the
bench at the top:

.. code-block:: text

   signoff run signoff/clf_top.toml --only design,bench -j 2 --out /var/cache/clf/m91_bench
   PASS  bench        8 of 8 items passed, 219 s
           note: the runs took 162 s in all; over 40 s makes gatesim and mutants slow

The load on the machine was about 13. The mutant group was not run again, since no case changed. Gate-level runs
were not run.

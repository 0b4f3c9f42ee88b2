Testbench and mutants through the sign-off command
==================================================

The top-level testbench runs nine cases (``+test=`` workload, basic, tables,
stall, reset_core, reset_apb, limits with the malformed frames, labels,
onepix). All its runs through ``signoff run signoff/clf_top.toml --only
lock,design,bench`` passed from commit 20803ad on; before it the labels run
failed.

The labels run
--------------

The dot-grid frame (a one-pixel cluster at every even x of every even row)
lost 6,143 of its 16,384 clusters, and the next frame 18 of 66, all counted in
``LOST``:

.. code-block:: text

   FAIL  bench  12 of 13 items passed
     run/test=labels: dot-grid frame loses 6,143 of 16,384 one-pixel clusters

The classifier took one closed-cluster record every two cycles, because its
ready came straight from a register, while the labeler closes up to one
cluster a cycle for a whole row after each dotted row; the 16-entry close FIFO
overflowed. The classifier now settles every record that needs no window in
one cycle behind a skid register, and holds pair and fit records in a one-entry
slot, so frame order is kept. After the change the run passed with ``LOST`` 0
and the other eight runs gave the same counters.

Mutants
-------

``--only lock,design,bench,mutants -j 4`` (19.5 minutes) at commit 20803ad:

.. code-block:: text

   PASS  bench    13 of 13 items passed
   PASS  mutants   2 of 3 items passed
   figures: bench_fit_interval_cycles=132

27 of 30 mutants drawn over all modules and 16 of 20 in control logic were
caught (26 and 14 needed). The last item failed only because the pending row
for mutants no longer covered a failure, and the row was removed. Survivors:
``fit_ctrl`` start state, a mask bit of the classifier window, the labeler's
close-FIFO drop, and four control mutants of the labeler's label state. They
are being answered with new cases.

The nine runs took 37 s together on a quiet machine and 42 s under load,
against the 40 s that sign-off allows before it warns.

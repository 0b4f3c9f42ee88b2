Top routing congestion after the clock gates
============================================

Since the merger and the classifier got explicit clock gates (run record
*Explicit clock gates in the merger and the classifier*), the top no longer
routes. The floorplan is unchanged. A build of both levels at commit 86eec7a
stopped in detailed routing with 7,265 markers (4,704 shorts, 2,456 metal
spacing), and the routed report then failed in extraction. The trials below ran
on commit 5807a79 in a clone of their own, with 8 threads, and were judged at
global route. None of them reached zero overflow, so detailed routing was not
started and this record has no fix yet.

Where it fails
--------------

Almost all router markers lie in the side channels of region T, between
y = 2,400 and 2,800 um and at x = 1,400 to 1,600 um and 2,200 to 2,400 um. This
is beside the lower pair of stripe-buffer SRAMs. The global route leaves its
overflow in the same place. Every overflowing edge is vertical, with one wire
more than the tracks, for example:

.. code-block:: text

   violation type: Vertical congestion
           comment: capacity:21 usage:22 congestion:1
           bbox = (1533.6000, 2469.6000) - (1540.8000, 2476.8000) on Layer -

The SRAMs block Metal1 to Metal4, so every net that joins T's foot to the logic
strips or to the ``evt_*`` pins must run up a side channel on Metal2 or Metal4.
We counted the nets whose pins lie on both sides of y = 2,525 um (the middle of
the lowest SRAM) after the clock tree:

.. list-table:: Nets crossing the lowest SRAM, after the tree, commit 5807a79
   :header-rows: 1

   * - nets
     - count
   * - all
     - 773
   * - clock, behind a clock gate
     - 168 (131 of them above the leaf level)
   * - clock, main tree
     - 14
   * - driven by repair buffers from placement
     - 429

The channels were sized for about 600 such nets (*Physical design*, section
*Top floorplan*). The extra 170 or so are the gated clock branches. The classifier's window has
one gate for every row and pair, and each gate clocks 26 registers that the
placer spreads over the whole SRAM stack (y = 2,230 to 3,220 um). Of the 179
gates, 97 have sinks spread over more than 200 um in y.

The rule for the clock trunk makes this worse. The trunk is taken as every clock
net that reaches no register, and the clock gate counted as a tree cell, so each
gate's own tree was put on the trunk rule (twice the minimum width and spacing,
Metal4 and Metal5 only). The top had 1,123 trunk nets against 392 in the last
routed layout. Global routing could not fit them and dropped the rule on 181
nets. The clock estimates then changed, and the repair at global route found
1,117 hold misses that had met after the tree, the worst (-0.180 ns) on scan
inputs of the classifier's window. It added 1,070 hold buffers, most of them in T,
and the incremental routes after both repairs overflowed in the channels.

Trials
------

Each trial changed only the flow and was judged at the end of the global-route
stage, after the repairs and incremental routes. Overflow is the count of gcell
edges with more wires than tracks in the last congestion report.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - trunk nets
     - crossing nets
     - first route
     - hold buffers at global route
     - final overflow
   * - base
     - none
     - 1,123
     - 773
     - 13 edges, rule dropped on 181 nets
     - 1,070
     - 16 edges
   * - A
     - trunk ends at the clock gates
     - 231
     - 773
     - 17 edges
     - 666, and 705 setup buffers
     - 22 edges
   * - B
     - A, and clock nets on every layer
     - 231
     - 773
     - 18 edges
     - 1,884 (worst miss -0.596 ns, labeler SRAM input)
     - not read
   * - C
     - A, leaf clusters of at most 60 um
     - 350
     - 742
     - 16 edges
     - 654
     - 20 edges
   * - D
     - C, and the tree builder allowed to copy gates
     - 350
     - 742
     - same as C, since no gate was copied
     - 654
     - 20 edges
   * - E
     - A, placement without timing (``GPL_TIMING_DRIVEN = 0``)
     - 242
     - 599
     - 16 edges
     - 371, and 813 setup buffers
     - 5 edges

Run E is the closest. Without timing, global placement added no buffers of its
own (about 12,600 in the base run), although the repairs after it added more,
so the top had about 1,350 fewer repair buffers after the tree. The nets that
cross the lowest SRAM fell from 773 to 599, of which 136 are still gated clock
branches. After the tree it read
+0.350 ns of setup at the slow corner and +0.086 ns of hold at the fast corner,
under the 0.1 ns hold margin. Cells after the tree were 97,300 against 96,483
in the base run.

Open
----

- The top still does not route. No trial reached zero overflow, so no trial has
  router DRC, routed timing or cell counts, and the flow in the repository is
  unchanged.
- The cause is the gated clock branches of the classifier's window crossing the
  SRAM stack. The trunk rule on those branches doubles their cost, and the
  change in trial A belongs in the flow once the top routes. That change alone
  is not enough.
- The lasting cure is to keep each gate's registers in one strip, either in the
  RTL (gates grouped by where their registers must sit) or in the flow (a
  placement region for each gate's registers). Neither has been tried.
- Trials C and E were not combined. A picture of region T was not made.

Outcome
-------

The gates bought no sign-off item (66,527 cells is still over the 60,000 that
synthesis may hold at the top), so they were taken out of the merger and the
classifier again, and the top returned to the RTL that routed clean in the
clock tree and routing record. Grouping the gates by strip is left for a later
size reduction.

Model checking
==============

Two protocols of Meiktila-CLF are model-checked with Murphi before their RTL
is trusted: the link and frame-order protocol between the classifier, the
fitters and the merger, and the labeler pipeline. Both models are explicit
state machines in the Murphi language, checked by rumur (Debian package
``rumur``, version v2025.02.02). Each model is shrunk to the smallest size at
which requests collide, and each run must finish within five minutes on two
threads. The models are in ``model/murphi`` and the make include that runs
them is ``model/murphi.mk``.

We run them with ``make model``. It generates each configuration from its
model by setting the size constants, compiles the generated checker with
``cc -O2 -mcx16``, and fails on an error, on a missing "No error found" line
and on a time-out. ``make model-faults`` switches off, one at a time, each
design rule that the models hold as a constant, and fails unless every such
run gives a counterexample. Both targets run outside CI.

Link and frame-order model
--------------------------

The model holds the classifier, two fitters, the merger, the csr, both halves
of the APB bridge and a host. Every message that a state does not expect is an
error: a pixel flit without a header, a configuration flit inside a cluster,
a configuration answer that no request waits for, an event of a frame whose
marker has left.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - what the model does
   * - classifier
     - takes the labeler's records as a free choice of local cluster (single,
       pair or oversize), fitted cluster or frame end; decides admission at
       the frame's first record and holds the decision to the frame's end;
       drops a local event whose frame queue is full; dispatches a fitted
       cluster to the fitter with the fewest queued clusters among those
       with fewer than the queue bound and at least two ``lnk`` credits,
       lowest number first; sends header and pixel flit, each only with two
       credits or more; sends a configuration flit between clusters with one
       credit or more; applies ``CTRL.hold`` between clusters
   * - fitter
     - takes every ``lnk`` flit at once and returns its credit; fits its head
       cluster to one or two events (a free choice); sends an event only with
       two ``res`` credits or more and a configuration answer with one or
       more, the answer ahead of waiting events
   * - merger
     - one event queue per open frame; takes a configuration answer from any
       place in its receive buffer, events in order; counts each cluster done
       at its last event and returns ``result_done``; sends an end marker
       when the frame has ended, its queue is empty and every dispatched
       cluster is done, and a dropped frame's marker as soon as the markers
       before it have left
   * - csr
     - one access at a time; register writes of ``hold``; a table read or
       write to one fitter, or a broadcast write to both in order; a table
       write fails unless ``hold`` is applied and every fitter is idle; tags
       from a counter that ``rst_n`` clears
   * - APB bridge
     - request and acknowledge toggles, each crossing through a synchronizer
       modelled as a copy that happens at any later step; the core half
       copies the request when it takes it, waits for an idle csr, answers
       an error while the core is in reset, and ends with an error an access
       that the csr held when ``rst_n`` fell
   * - host
     - an APB master on ``presetn``: starts accesses, and sees nothing while
       ``presetn`` is low
   * - resets
     - ``rst_n``: the top and each fitter enter reset in any order, and leave
       it in any order once all are in reset; ``presetn``: the APB side and
       the bridge's core half likewise; the link registers are cleared while
       every level is in reset

``evt_ready`` is the rule that sends an event or a marker from the merger.
It may stay off for any number of steps, which covers every stall length. A
second start state adds a rule that holds ``evt_ready`` low for good from any
step on, so that an access can be checked to end with no event leaving.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - parameter
     - model
     - design
     - why the model value is enough
   * - fitters
     - 2
     - 4
     - two fitters already compete for one cluster and return out of order
   * - ``lnk`` credits per fitter
     - 3
     - 8
     - one reserved, two for a two-flit cluster
   * - ``res`` credits per fitter
     - 2
     - 4
     - one reserved, one for events, so a ``fit2`` cluster waits between its
       two events
   * - flits per cluster
     - 2
     - 2 to 14
     - header and one pixel flit, so a configuration flit can try to come
       between them
   * - queued clusters per fitter
     - 2
     - 3
     - the bound is reached with two fitters and two clusters
   * - events held per open frame
     - 1
     - set by the merger
     - the queue fills with one event
   * - frames, clusters per frame
     - 1 to 4, 1 or 2
     - unbounded
     - set per run, see below
   * - APB accesses per run
     - 0 to 2
     - unbounded
     - two accesses are the least that let an old answer meet a new request

Properties
~~~~~~~~~~

* Every started frame gets exactly one end marker, markers leave in frame
  order, no event leaves after its frame's marker, and none of a dropped
  frame leaves at all (assertions at the merger).
* The marker's ``incomplete`` flag is set exactly when an event of the frame
  was dropped or the frame was dropped, and the events sent for an admitted
  frame equal the events made for it (ghost counts per frame).
* At most two frames are open (invariant).
* Credits never go below zero or above the grant (range checks), no flit is
  sent without a credit, no receive buffer overflows, and while no reset is
  in progress the credits held, the flits in flight and the grants still owed
  add up to the grant on every link (invariant).
* The classifier's queue count of each fitter equals the clusters that the
  fitter holds or that are on the way to it or back (invariant).
* A table write never reaches a fitter that holds a cluster.
* Every APB access gets exactly one answer, and an answer completes only the
  access that it belongs to (ghost access numbers carried on every flit).
* From every reachable state the model can reach one in which every frame has
  its marker and every access its answer (liveness). This is the deadlock
  check: progress is always possible once ``evt_ready`` is high.
* From every reachable state, ``evt_ready`` held low for good included, the
  model can reach one in which no access is in progress (liveness).

Left out
~~~~~~~~

* Frame contents, pixel timing, the stripe buffer window and ``LOST``. The
  labeler's records arrive as free choices.
* Data values, table contents and the fit itself. A fit is one or two events.
* The latency of credit returns. A returned credit reaches its sender in the
  same step, and the grants after a reset are one step. A pulse that reaches
  a sender in reset is lost.
* Counter widths, saturation and wrap of frame numbers and tags.
* Both resets in one run, and more than one reset of a kind. Each run has at
  most one ``rst_n`` or one ``presetn``.

Labeler pipeline model
----------------------

The model follows "Labeler and stripe buffer" (sections Pipeline to Closing)
cycle by cycle. One rule is one
clock cycle: a new pair enters (or a bubble), and stages L, B, K and X act on
their registers as the note describes.

* Stage L reads the row buffer for ``u2`` and ``u3`` and looks them up in the
  equivalence table, as the table stood before this cycle's rewrite.
* Stage B applies ``merge2`` and then ``merge1``.
* Stage K applies ``merge1`` to ``u2`` and ``u3`` and ``merge_last`` to the
  carried ``u0`` and ``u1``, masks ``u3`` in the last pair and all four in
  row 0, makes the label choice and the merge decision of the note's table,
  allocates ``next_label`` or misses, keeps the run state, and writes the row
  buffer. ``next_label`` is refilled, when used or empty, with the lowest free
  label other than itself and the label allocated in the cycle before.
* Stage X updates the state table (FREE, ROOT, ABSORBED, ABSORBED_OLD,
  CLOSING) and the ``touched`` bits, rewrites the equivalence table, folds the
  pair into its root's record, and makes the row-end and frame-end changes.
* The close reader takes the lowest CLOSING label in any cycle it is let,
  checks its record and frees it.

A ghost labels the same joined pixels again, one pixel at a time with
immediate unions, and names each cluster after its first pixel. Every root
label has an owner in the ghost, renamed with the ghost's unions.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - parameter
     - model
     - design
     - note
   * - labels
     - 4
     - 256
     - a row of four pairs can need all four
   * - pairs per row
     - 4
     - 128
     - the least at which the row buffer is read after it is written
   * - rows per frame
     - 3, or 2 with bubbles
     - 256
     - a root closes after a row with none of its pixels, and an absorbed
       label is freed at the end of the row after its merge row
   * - frames
     - 1
     - unbounded
     - the model ends with the frame's drain
   * - bubbles in the frame
     - 0 or 2
     - any
     - set per run

The pixel input is free in every pair. In the three-row run the last pixel of
each row (pixel 7) stays below threshold, a cut that keeps the run under five
minutes.

Properties
~~~~~~~~~~

* A merge absorbs a ROOT into the pair's root, a new label was FREE, and a
  pixel joins only a ROOT (assertions in stage X).
* Every joined pixel joins the label that owns its ghost cluster, both pixels
  of a pair are in one ghost cluster, and a merge joins two labels of one
  ghost cluster.
* No two roots own the same ghost cluster, and every root owns a live one
  (invariants).
* ``next_label`` is FREE whenever it is valid (invariant).
* A label is not freed, by the close reader or by the late free of an absorbed
  label, while a row buffer entry, an equivalence entry of a live label, a
  pipeline register, the run root or a merge register still names it. A label
  read by the lookup after it was freed is also an error, because a freed
  label's table entry is undefined in the model.
* Every closed record belongs to a complete ghost cluster that was not
  reported before, with the same pixel count and bounding box.
* After the drain every label is FREE and every ghost cluster was reported
  (invariant), and the drain is always reachable (liveness).

Left out
~~~~~~~~

* The record unit's timing: the delta, the write history, the SRAM ports and
  the read latency. Records are folded whole in stage X. The history bound
  and the port schedule are not checked here.
* The close FIFO, frame-end records, short and long frames, and close
  tags. The model has one frame.
* Charge, and the saturation of charge and count.
* The equivalence entry of a new label is written in stage K. In a row of
  128 pairs the last pair's lookup of pixel 0 comes 127 cycles after that
  label's allocation, so stage K or X gives the same result. In the model's
  four-pair row it comes in the allocation's stage X cycle.
* The model treats the row buffer, the carried pixels and the merge registers
  as dead after the frame end, the carried ``u2`` of a row's last pair and the
  run state as dead at the row end. Row 0 and pair 0 mask them.

Runs
----

Figures from ``make model`` with rumur v2025.02.02 on two threads, the
``labeler`` row from a second run of its target after the drain liveness was
moved out of it. The time includes the liveness pass.

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 10 12

   * - configuration
     - settings
     - states
     - time
     - result
   * - ``link_traffic``
     - 4 frames of 2 clusters, no access, no reset
     - 4,017,510
     - 104 s
     - no error
   * - ``link_presetn``
     - 1 frame of 1 cluster, 2 accesses, one ``presetn``
     - 4,077,948
     - 111 s
     - no error
   * - ``link_rst``
     - 1 frame of 1 cluster, 2 accesses, one ``rst_n``
     - 2,807,196
     - 52 s
     - no error
   * - ``link_reset_traffic``
     - 2 frames of 1 cluster, 1 access, one ``rst_n``
     - 6,691,500
     - 162 s
     - no error
   * - ``labeler``
     - 3 rows of 4 pairs, pixel 7 below threshold, no bubble, no drain
       liveness
     - 10,490,419
     - 115 s
     - no error
   * - ``labeler_bubble``
     - 2 rows of 4 pairs, every pixel free, two bubbles
     - 2,660,335
     - 65 s
     - no error

The ``labeler`` run took 289 s with the drain liveness included, too close
to the bound, so that property is checked in ``labeler_bubble`` only. The
other properties are checked in both. Two configurations ran past five
minutes and are not checked: both resets in one run (tried before the grants
after a reset were made one step), and three-row frames with a bubble.

Counterexamples found
---------------------

Credit grants lost at reset release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As "Meiktila-CLF interface" stands (section Link flits), a receiver
grants its credits by pulses after its own reset, and a sender counts from
zero after its own. Each partition synchronizes ``rst_n`` itself, so a
partition can leave reset a cycle before or after the top. The model found:

#. ``rst_n`` falls; the top and fitter 0 enter reset.
#. ``rst_n`` rises; fitter 0 leaves reset first and pulses its ``lnk``
   credits while the top is still in reset. The pulses are lost.
#. The top leaves reset with no credit for fitter 0, and grants fitter 0 its
   ``res`` credits.

No cluster and no configuration flit can then reach fitter 0. Fitter 0 is
never chosen, a table access to it never completes, and ``apb_pready`` stays
low. With the other order the top's ``res`` pulses are lost instead, and the
first cluster sent to that fitter never returns, so its frame never gets a
marker. The model reports "lnk credits conserved" failed.

The models hold the rule "a receiver grants only after its sender has left
reset". We propose that the interface states, under Link flits: a receiver sends its first credit pulse no earlier than eight
``clk`` cycles after its own reset ends; the two levels leave ``rst_n``
within two cycles of each other; a credit pulse that reaches a sender in
reset is lost. The testbench run CE1 below covers it.

Dropped frame's marker before the frame's end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the model kept the admission decision in the merger's
frame state, which the merger clears when the marker leaves. A dropped
frame's marker can leave while the frame is still being classified: frames
0 and 1 are open, frame 2 is dropped at its first cluster, then markers 0, 1
and 2 leave. The next cluster of frame 2 then found no decision, was admitted
and fitted, and its event followed the marker of its own frame. The model
reports "event after its frame's end marker". The classifier must hold the
decision, taken at the frame's first record, to the frame's end. The
interface (section Events) allows the early marker but does not say that the
decision is held. Testbench run CE2 covers it.

Checks that had to be narrowed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The labeler's reachability check first failed on registers that still name a
label but are never read again: the carried ``u2`` of a row's last pair (pair
0 takes no ``u0``), the run root after the last pair, and, after the frame
end, the row buffer, the carried pixels and the merge registers. The model
clears or ignores them, so an RTL assertion of the same rule must too. No
other counterexample came from the labeler model with the rules as the
labeler note gives them.

Rules under test
----------------

Each rule below is a constant in its model. ``make model-faults`` sets it to
false and expects a counterexample. Figures from that target.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - constant
     - rule switched off
     - result
   * - ``RESERVE_CONFIG_CREDIT``
     - cluster and event flits may take the last credit
     - liveness "access completes while evt_ready is low" violated, 750,756
       states
   * - ``LIMIT_OPEN_FRAMES``
     - every frame is admitted
     - invariant "at most two open frames" failed, 126 states
   * - ``WAIT_FOR_RESULTS``
     - the marker does not wait for dispatched clusters
     - "end marker before every event of its frame", 2,838 states
   * - ``GRANT_AFTER_SENDER_RESET``
     - credits granted whatever the sender's reset, as specified today
     - invariant "res credits conserved" failed, 2,858 states
   * - ``BRIDGE_WAITS_FOR_CSR``
     - the bridge forwards a new access while the csr is busy
     - "csr answer completes another request", 392,746 states
   * - ``TABLE_WRITE_NEEDS_IDLE``
     - a table write is sent without ``hold`` and idle
     - "table write while a fit is queued", 114,022 states
   * - ``BYPASS_IN_B``
     - stage B applies no merge
     - "merge absorbs a label that is not a root", 305,665 states
   * - ``BYPASS_IN_K``
     - stage K does not apply ``merge1`` to ``u2`` and ``u3``
     - "merge absorbs a label that is not a root", 142,044 states
   * - ``BYPASS_CARRIED``
     - ``merge_last`` is not applied to ``u0`` and ``u1``
     - "pixel joins a label that is not a root", 213,084 states
   * - ``SECOND_RUN_MERGE``
     - the second run above a pair is not merged
     - invariant "label owned by one cluster" failed, 8,077 states
   * - ``LATE_ABSORBED_FREE``
     - an absorbed label is freed at the end of its merge row
     - **no counterexample: open.** The safety pass explored all 10.4 million
       states of three rows with no error, and the run was stopped in its
       liveness pass.

The ``LATE_ABSORBED_FREE`` variant survives because, with the leftmost-root
choice of stage K, a row buffer entry of the merge row can name the absorbed
root only when that root is a U whose arms straddle the merge (one arm left
of the merge, touched by an earlier pixel of the merge row). Building such a
U takes two rows before the merge row and one after it, four rows in all,
which the model cannot hold within five minutes. ``make model-faults`` fails
on it until a run that finds it is added. Testbench run CE12 below covers the
case instead.

Decisions
---------

* "Has the credits for it", for dispatch, is read as two ``lnk`` credits, the
  rule for one cluster flit. The classifier then waits on credits inside a
  cluster, which ends because a fitter takes every flit at once.
* The merger's receive buffer lets a configuration answer pass events that
  wait for room in their frame's queue, and a fitter sends an answer ahead of
  its waiting events. Without both, an answer waits on ``evt_ready``.
* A dropped frame's marker may leave before the frame's last pair.
* The interface (section Reset) synchronizes both edges of each reset, and
  the plan asserts them asynchronously. The model lets the levels enter reset in
  any order but holds every level in reset before any leaves it, which is
  true of both readings as long as a reset lasts longer than the difference
  in synchronizer delay.
* With a synchronized assertion of ``presetn``, the bridge's core half can
  still take a request after the APB side has reset its held request. The
  model resets that held request to a read of ``ID``, so the stray access has
  no effect. The RTL must reset it the same way.
* The APB master is itself reset by ``presetn``, so an answer that arrives
  while ``presetn`` is low is not seen.
* "Labeler and stripe buffer" (section The one-cycle loop) says
  ``next_label`` is refilled "in every cycle" with a free label other than
  itself. Read literally, the last free label is never
  allocated. The model refills it only when it is used or empty.
* The pending count of dropped frames' markers in the merger is unbounded
  while ``evt_ready`` stays low. Its width is not specified.

Testbench runs from the counterexamples
---------------------------------------

Each run below is built from a counterexample of the models, CE1 and CE2
from the findings above and the others from the rule switches. Frame, row
and column numbers are those of the design. In a pixel pattern ``#`` is a
pixel at 4,000 and ``.`` a pixel at 0, with the threshold at its reset
value and every other pixel of the frame at 0. A "k-pixel cluster" is a
solid block of k such pixels.

The labeler patterns CE8 to CE11 are the model's rows of eight pixels,
placed at columns 0 to 7 of frame rows 0 to 2. The model's row ends after
column 7, where the design's ends after column 255, so a failure that needs
the row change within a few cycles shows only in the model. The bench should
also run each pattern at columns 248 to 255.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - run
     - stimulus
     - check
   * - CE1
     - ``rst_n`` low for 20 cycles in mid traffic, then released so that one
       fitter's reset synchronizer releases one cycle before the top's (force
       its output), and in a second run one cycle after. Then a table read of
       that fitter, and a frame with ten 4-pixel clusters.
     - the read completes with ``apb_pslverr`` = 0; every cluster is fitted
       (``FITS`` = 10, ``DROP_FIT`` = 0); the marker has ``incomplete`` = 0
   * - CE2
     - ``evt_ready`` low from the start. Frame 0 has one 4-pixel cluster in
       rows 0 to 1 and frame 1 one in rows 0 to 1, so both are open. Frame 2
       has a 1-pixel cluster in row 1 and a 4-pixel cluster in rows 100 to
       101. ``evt_ready`` goes high at row 10 of frame 2.
     - frame 2's marker leaves before frame 2 ends, with ``dropped`` and
       ``incomplete`` set and both counts 0; no event with frame number 2
       leaves; ``DROP_FRAME_CLUSTERS`` = 2; frame 3 is admitted
   * - CE3
     - ``CTRL.hold`` = 0, ``evt_ready`` held low. One frame of 4-pixel
       clusters that fit as two electrons, until every fitter has three
       queued. Then a table read of fitter 0.
     - the read completes while ``evt_ready`` is still low
   * - CE4
     - ``evt_ready`` low for three whole frames, each with one 1-pixel
       cluster in row 5, then high.
     - frames 0 and 1 give their events and markers; frame 2 has a marker
       with ``dropped``; never more than two frames' events are held
   * - CE5
     - one frame whose only cluster is a 25-pixel block in rows 251 to 255,
       so it closes at the frame end and its fit ends after the frame's last
       pair.
     - the marker follows both of the cluster's events
   * - CE6
     - a ``CTRL`` write of ``hold`` = 1; ``presetn`` low for two ``pclk``
       cycles, starting in the second ``pclk`` cycle of its access phase;
       a read of ``THRESHOLD`` in the first ``pclk`` cycle after ``presetn``
       is released.
     - the read returns 0x040 with ``apb_pslverr`` = 0; no access is answered
       twice
   * - CE7
     - ``CTRL.hold`` = 1 written while a 25-pixel cluster is still being
       fitted, then a table write to fitter 0 before ``STATUS.idle`` is 1.
     - the write fails with ``apb_pslverr`` = 1 and a read of that word
       returns the old value
   * - CE8
     - rows 0 to 2: ``..#..#..``, ``#.###.#.``, ``.#...#..``
     - one record, 9 pixels, box x 0 to 6, y 0 to 2
   * - CE9
     - rows 0 to 2: ``.##.....``, ``....##..``, ``.####...``
     - two records: 2 pixels with box x 1 to 2, y 0, and 6 pixels with box
       x 1 to 5, y 1 to 2
   * - CE10
     - rows 0 and 1: ``..#.#...``, ``...#.#..``
     - one record, 4 pixels, box x 2 to 5, y 0 to 1
   * - CE11
     - rows 0 and 1: ``#....##.``, ``...##...``
     - two records: 1 pixel at (0, 0), and 4 pixels with box x 3 to 6, y 0
       to 1
   * - CE12
     - the first frame after reset. A U on its head, then a merge that
       absorbs it: row 0 pixels 10 to 30; rows 1 and 2 pixels 10 and 30;
       row 2 pixel 20; row 3 pixels 10 and 19 to 30; row 4 pixels 2, 5 and
       11. Row 4 takes two new labels, the second being the absorbed one if
       it was freed early. Found by reasoning, not by the model.
     - three records: 1 pixel at (2, 4), 1 pixel at (5, 4), and 40 pixels
       with box x 10 to 30, y 0 to 4; all 256 labels free after the frame

Classifier
==========

The classifier takes closed-cluster records from the labeler in close order and
turns each one into exactly one outcome: a local event (single, pair or
oversize), a dispatch of the pixel list to a fitter, or a drop that is counted.
It also opens and closes frames towards the merger and keeps the credits and
queue counts of the four links. It is built from three modules:

* ``classifier`` holds the record stage, the frame state, the fitter choice and
  the link senders.
* ``classifier_window`` reads the cluster's window from the stripe buffer, grows
  the cluster from its first pixel and packs the members into pixel flits.
* ``classifier_pair`` computes the centroid of a two-pixel cluster.

Pipeline
--------

A record is taken into the record stage when the stage is empty. The ready
signal comes straight from a flop, so the labeler sees none of the decision
logic, and a record therefore takes at least two cycles. In its first cycle
with the frame open, the stage decides the outcome from the record and the
current status:

* Single and oversize records leave as a local event in that cycle.
* Pair and fit records wait until the window unit is idle (a pair also waits for
  the pair unit). The lost check and, for a fit, the fitter choice are made in
  the cycle of hand-off, and the window unit starts reading in the next cycle.
* A frame-end record waits until no pair event is still being computed.

The window unit holds one cluster at a time, from the first read until its last
pixel flit has been sent. Singles and oversize records of the same frame keep
flowing past a busy window, so their events can leave ahead of an earlier pair
or fit. This is allowed because the event order within a frame is free.

.. list-table:: Cycles per cluster, from hand-off
   :header-rows: 1
   :widths: 30 70

   * - step
     - cycles
   * - fetch
     - p (rows 0 to 3) plus p again for 5 or 6 rows, where p is the number of
       pixel pairs across the window (at most 13); then 3 cycles of read latency
   * - flood fill
     - one per growth step, plus one to see that nothing changed (at most 26
       for a 25-pixel cluster)
   * - pack
     - one per pixel entry (n entries), plus one for every row with no member,
       plus waits for credits
   * - pair centroid
     - about 5 in the window unit, then 8 in the pair unit (the window is free
       after its part)

A typical 5-pixel cluster in a 3 x 3 box therefore holds the window for about
15 cycles.

Classes
-------

The class comes from the record alone. The record's pixel count decides, even
where the flood fill finds a different number of pixels.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - record
     - outcome
   * - count 1
     - electron event, source single, at (x_first, y_min), fraction bits 0
   * - count 2, box at most 2 x 2
     - electron event, source pair, at the charge-weighted centroid
   * - count 3 to 25, at most 6 rows and 25 columns
     - header and ceil(n/2) pixel flits to a fitter
   * - any other count or box (count 63 is saturated)
     - oversize event from the record fields

Charge and count of every local event are the record's. A count-2 record with a
box larger than 2 x 2 cannot come from a correct labeler and is sent as
oversize.

Window fetch
------------

Row r of the frame lies in bank r mod 4 at address 128 * ((r / 4) mod 2) +
pair. A window of up to six rows and 13 pairs is read in two passes: the first
pass reads rows y_min to y_min + 3 of one pair a cycle, one row in each bank,
and the second pass reads rows y_min + 4 and y_min + 5 for windows of five or
six rows. Reads of rows outside the box are not enabled. Row y_min is read
completely within the first p read cycles, which the lost rule below relies on.

Data are taken two cycles after the read enable and written into a 6 x 26
window of flags and 12-bit values. Column c of the window is pixel
x = 2 * floor(x_min / 2) + c, so dx = c - (x_min mod 2). The stripe word is
taken to hold pixel 2k in bits 11:0 and pixel 2k + 1 in bits 23:12, as on the
pixel input, with their flags in bits 24 and 25.

Flood fill and pixel flits
--------------------------

The fill starts from the first pixel (x_first, y_min), whether or not its flag
is set, and in each cycle adds every flagged pixel of the box that is an
8-neighbour of the region. It stops in the first cycle in which nothing is
added. Flagged pixels of the box that are not connected to the first pixel
belong to other clusters and are left out.

The members are then packed in raster order, one entry a cycle, two entries to
a flit. The header carries the record's count n, and exactly ceil(n/2) pixel
flits follow it:

* If the fill finds more than n members, the first n in raster order are sent.
* If it finds fewer, the list is completed with pad entries that are all zero
  (valid 0, value 0).

Neither case arises with a correct labeler, because a flag marks a pixel that
joined a cluster and two flagged 8-neighbours always belong to the same
cluster.

The link type occupies bits 63:62 of every flit, which overlaps bits 31:30 of
the second entry of a pixel flit. We send the type there, so the second entry
carries its bits 29:0 only and its valid bit is lost. Its validity follows from
n: it is invalid only in the last flit when n is odd, in which case bits 61:32
are 0. A pad entry in the upper half is recognized by value 0.

Pair centroid
-------------

Both pixels are read through the window unit. The first is (x_first, y_min).
The second lies in row y_max, in column x_max if x_first = x_min and in column
x_min otherwise. With both pixels within one column and one row of (x_min,
y_min), the interface formula reduces to

``x = 32 * x_min + floor((32 * w + floor(s / 2)) / s)``

where s = v_a + v_b and w is the sum of the values of the pixels in column
x_min + 1, and the same for y with the pixel in row y_min + 1. The subtraction
of 32 * x_min * s out of the numerator is exact, so the result equals the
interface formula bit for bit. The quotient is below 64, so a six-step long
division with a 14-bit partial remainder is used. A zero sum cannot occur,
because a flagged value exceeds a threshold of at least 0. An assertion checks
this.

Rows overwritten
----------------

The stripe buffer holds eight rows, so row y_min is overwritten when row
y_min + 8 starts. The check is made in the hand-off cycle from
``stripe_write_row``, the row of the last word written. We count it as a linear
row W: the row itself if its bit 8 equals bit 0 of the cluster's frame,
otherwise the row plus 256. A counter A gives the cycles for which
``stripe_write_row`` has held its value. The cluster is lost when

* W > y_min + 7, or
* W = y_min + 7 and A >= 100.

The limit follows from the write rate. The labeler writes at most one word a
cycle, so row y_min + 8 starts at least 128 cycles after row y_min + 7 did. The
last read of row y_min is sampled at most 15 cycles after hand-off (one cycle to
start, 13 pairs, one cycle into the memory), and ``stripe_write_row`` may lag
the first write of a row by two register stages. The read is therefore safe
while A + 15 + 2 < 128, and 100 leaves at least 10 cycles of margin. Rows y_min + 1 to
y_min + 5 are overwritten later still.

A six-row cluster closes during row y_max + 1, when W is y_min + 6, and must be
handed off before row y_max + 2 is 100 cycles old. That is between about 0.8
and 1.8 row times after it closes, depending on where in row y_max + 1 the
labeler closes it.

Two limits are known:

* After a short frame, rows of the next frame count from 256 although the ring
  was left at the cut row, so a cluster read after the next frame has started
  is counted lost even where its rows are still intact.
* The rule cannot tell frame F + 2 from frame F. A cluster of frame F still
  waiting when the writer is in frame F + 2 would be read as if its rows were
  current. This needs a backlog longer than a whole frame, or a run of frames
  that are each cut within a few rows, and is not detected.

Fitter choice
-------------

A fit cluster goes to the fitter with the fewest queued clusters among those
that have fewer than three queued (``FITTER_QUEUE``) and at least two link
credits, counting a configuration flit that the same cycle sends to that fitter.
A tie goes to the lowest index. If no fitter qualifies, or ``hold`` is 1 in the
hand-off cycle, the cluster is dropped and counted in ``count_drop_fit``, and no
window is read.

The queue count of a fitter is incremented at dispatch and decremented by
``result_done``. ``fitter_idle`` is 1 where the count is 0.

Links and credits
-----------------

Every link has a credit counter that starts at 0 after reset, adds one for each
``lnk_credit`` pulse and subtracts one for each flit sent. In each cycle and on
each link:

* The cluster that owns the link sends its header, or its next pixel flit, if
  the counter is at least 2.
* Otherwise, if the link is not owned, a configuration flit for that fitter is
  sent if the counter is at least 1, and ``cfg_ready`` is 1 in that cycle.

A cluster owns its link from the hand-off until its last pixel flit has been
sent, waits on credits included, so no other flit comes between its header and
its pixels. A configuration flit that is presented in the hand-off cycle goes
first and the header follows. Only one cluster is in flight at a time, so one
link sends a cluster flit in any cycle and at most one sends a configuration
flit. The four links therefore share one cluster flit register and one
configuration flit register.

Drops and counters
------------------

Every cluster record gives one ``count_cluster`` pulse and exactly one of the
outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - outcome
     - pulse
     - marks the frame incomplete
   * - local event sent (the merger may still drop it)
     - none
     - no
   * - dispatched to a fitter
     - ``dispatch``, ``count_fit``
     - no
   * - no fitter qualifies, or ``hold``
     - ``count_drop_fit``
     - yes
   * - rows overwritten
     - ``count_lost``
     - yes
   * - frame not admitted
     - ``count_drop_frame``
     - yes

Frames
------

The first record of a frame, a cluster or its frame-end record, opens the frame
one cycle before it is processed. ``frame_begin`` then pulses with the record's
frame number and with ``frame_begin_admit`` = 1 if (frame - ``out_frame``) mod
65,536 is at most 1. In a frame that is not admitted no window is read and no
event or dispatch is sent.

The frame-end record closes the frame once no pair event is outstanding, so
every local event and dispatch of the frame comes before ``frame_end``. The
pixel flits of the last dispatched cluster may still be leaving at that time.
``frame_end_clusters`` counts the frame's cluster records, saturating at
65,535. ``frame_end_flags`` is {dropped, incomplete, label, long, short}:

* dropped: the frame was not admitted.
* incomplete: the labeler marked the frame, or a cluster of it was lost or
  dropped for want of a fitter, or the frame was not admitted.
* label, long and short: copied from the frame-end record.

These flags and the cluster count are sent for a dropped frame as well, so the
registers see them. The merger clears them in that frame's end marker. Drops
of local events are the merger's and are not part of these flags.

The header's cluster number is the index of the cluster among the frame's
cluster records, counted from 0 and taken modulo 256.

Interface decisions
-------------------

These points are not fixed by the interface specification, or conflict within
it. The behaviour chosen is:

* Pixel flits: the flit type wins bits 63:62, and the upper entry loses its
  valid bit (see above).
* Stripe word: pixel 2k in bits 11:0 and pixel 2k + 1 in bits 23:12.
* ``frame_end_flags`` and ``frame_end_clusters`` carry the real values for a
  dropped frame.
* The record count decides the class and the header count.
* ``close_ready`` is a flop, so the closed-cluster FIFO is read at most every
  other cycle.

Verification
------------

The unit testbench (``tb/unit/classifier_tb.sv``) drives records into the
classifier. It models the stripe buffer as four banks with two cycles of read
latency, and models each fitter as a link that grants eight credits after reset
and returns one for every flit unless stalled. Expected events, headers and
pixel lists are computed from the interface rules, not from the RTL. The bench
checks the credit rule flit by flit and checks the frame order of
``frame_begin``, local events, ``dispatch`` and ``frame_end``. It passes in the
simulator and in Verilator (built with default warnings and ``--assert``),
prints ``PASS classifier_tb`` and finishes after about 1,500 clock cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - frame
     - cases
   * - 0
     - a single, six pairs (horizontal, vertical, both diagonals, across a
       half boundary, at x = 254), oversize by count, by height and by
       saturation
   * - 1
     - a U-shaped cluster with another cluster inside its box, a six-row
       cluster across all banks, a 25-pixel row (14 flits against 8 credits),
       odd window origins
   * - 2
     - fill finds more members than the record's count, then fewer
   * - 3, 4
     - lost rule: beyond y_min + 7, at y_min + 7 after 120 cycles, early in
       y_min + 7, a writer already in the next frame
   * - 5
     - ``hold``; twelve clusters fill the four queues in fewest-queued order,
       the thirteenth is dropped, and the next goes to the fitter that frees a
       place
   * - 6
     - configuration flit at idle; one held back while a cluster waits on
       credits, with one credit left unused
   * - 9, 10
     - a frame that is not admitted, an empty frame

Concurrent assertions in the RTL check the credit bound (at most
``LNK_CREDITS``), the queue bound, ``result_done`` only for a fitter with a
queued cluster, local events only in an open frame, a hand-off only to an idle
window, and the divisor and remainder bounds of the pair unit.

Each of 19 modified copies of the design or bench was run against the bench
once, in the build area, and each one failed. The modifications were: lost limit one row
later, age limit ignored, configuration flit inside a cluster, cluster flit on
one credit, lowest index instead of fewest queued, ``hold`` ignored, queue
never decremented, no rounding term in the centroid, wrong second pixel of a
pair, 4-connected fill, fill not limited to the box, wrong bank rotation, wrong
half bit, no pad entries, cluster number 0, frame end before the pair event,
drop not marked incomplete, admission distance 2, and a fitter that grants nine
credits. The last one trips the credit-bound assertion as well as the bench.

Lint is Verilator's ``--lint-only -Wall`` over the package and the three
modules, clean apart from two waived classes. ``UNUSEDPARAM`` comes from
package parameters that the classifier does not use. ``SYNCASYNCNET`` comes from
``rst_n`` in the assertions' ``disable iff``.

Trial synthesis
---------------

The classifier was synthesized alone with the slow library (slow_1p08V_125C),
the technology LEF, an 8.0 ns clock, 0.24 ns setup uncertainty, late derates of
1.134 on data cells, 1.092 on clock cells and 1.05 on nets, 1.0 ns input and
2.0 ns output delay. These are trial figures from the RTL as committed, not
sign-off results. One build kept every register enable as a multiplexer. The
other let synthesis turn enables into clock gates of the kit's gating cell.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - enables as multiplexers
     - inferred clock gates
   * - cells
     - 16,034
     - 9,774
   * - of which registers
     - 3,100
     - 3,100 (and 522 gates)
   * - area, um2
     - 265,051
     - 224,493
   * - slack, synthesis layout estimate
     - +0.03 ns
     - +0.01 ns
   * - worst slack, ideal clock, no buffering
     - -0.25 ns
     - -0.74 ns

The window's 1,872 value bits and 156 flags make up most of the registers, and
without gating each value bit also costs a hold multiplexer. The two worst paths
before buffering are:

* In the multiplexer build, from the record through the hand-off decision
  (fitter choice and lost check) to the enable of the frame's cluster counter,
  about 31 cells.
* In the gated build, from the bank rotation into the window's value registers.
  Most of that path is one unbuffered net with 28 loads (1.7 ns), which
  placement buffering removes.

Synthesis trades spare time for area, so both builds finish close to zero by
their own estimate. It reports about 2.1 ns of slack for a build aimed at
speed.

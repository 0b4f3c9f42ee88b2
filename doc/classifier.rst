Classifier
==========

The classifier takes closed-cluster records from the labeler in close order and
turns each one into exactly one outcome: a local event (single, pair or
oversize), a dispatch of the pixel list to a fitter, or a drop that is counted.
It also opens and closes frames towards the merger and keeps the credits and
queue counts of the four links. It is built from three modules:

* ``classifier`` holds the skid register, the record stage, the window slot,
  the frame state, the fitter choice and the link senders.
* ``classifier_window`` reads the cluster's window from the stripe buffer, grows
  the cluster from its first pixel and packs the members into pixel flits.
* ``classifier_pair`` computes the centroid of a two-pixel cluster.

Pipeline
--------

A record passes through up to three registers before its outcome is known: the
skid register, the record stage and the window slot.

* ``close_ready`` is the inverse of the skid register's valid bit, so the
  labeler sees a flop and none of the decision logic. A record is loaded into
  the record stage whenever the stage is empty or finishes in the same cycle.
  A record that arrives in a cycle in which the stage is held goes into the skid
  register, and ``close_ready`` stays low until the stage moves on.
* The record stage decides in one cycle, from the record and the current
  status, everything that needs no window. A pair or fit record is passed on to
  the window slot, which holds one record.
* The window slot hands its record to the window unit when the window is idle
  (a pair also waits for the pair unit). The lost check is made again in that
  cycle and, for a fit, the fitter choice and ``hold``. The window starts
  reading in the next cycle.

In its first cycle with the frame open, the record stage does the following:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - record
     - action
   * - single or oversize
     - local event; it waits a cycle if a pair event takes the output
   * - any cluster of a frame that was not admitted
     - dropped
   * - pair or fit whose rows are overwritten
     - lost
   * - fit while ``hold`` is 1
     - dropped
   * - any other pair or fit
     - moved to the window slot if the slot is empty, otherwise held
   * - frame end
     - closes the frame once the slot is empty and no pair event is still
       being computed, otherwise held

The window unit holds one cluster at a time, from the first read until its last
pixel flit has been sent. Records of the same frame that need no window keep
flowing past a busy window and a full slot, so their events can leave ahead of
an earlier pair or fit. This is allowed because the event order within a frame
is free. Records never pass a frame-end record, so the frame order holds.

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

Throughput
----------

The record stage takes one record a cycle in steady state. The table gives the
rate for each kind of record and the cycles for which it holds the stage.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - record
     - rate
     - stage held
   * - single, oversize
     - one a cycle
     - one cycle when a pair event leaves in the same cycle
   * - dropped (frame not admitted, ``hold``) or lost
     - one a cycle
     - never
   * - pair, fit
     - one a cycle into an empty slot, one per window time overall
     - until the slot's earlier record is handed off
   * - frame end
     - one a cycle
     - until the slot is empty and no pair event is outstanding
   * - first cluster of a frame
     - as its kind
     - one more cycle, in which the frame opens

Every cycle in which the stage is held costs the labeler one FIFO place, after
the first record, which the skid register takes. At one record a cycle in a
burst the FIFO holds one record, so the burst loses nothing while the stage is
held for at most 14 cycles in all. A pair or fit held behind the slot waits for
the rest of the window time of the cluster in the window, up to about 80 cycles
for a 25-pixel cluster (more while it waits for credits). A burst of clusters
that need a window, closer than one window time apart, can therefore still
fill the FIFO. This is the rate of the window unit itself.

Close bursts
------------

The labeler pushes at most one record a cycle. Its close reader takes one
closing label a cycle on a free SRAM port, starting four cycles after a row
end, and pushes the record two cycles later. A frame-end record is pushed only
in a cycle without a close record.

The dot grid of review finding R11 (a one-pixel cluster at every even x of
every even row) is the densest case. Every dot takes a new label, so each pair
of a dotted row writes its fresh record without a read, which leaves one port
free for a close in every cycle. The 128 dots of row 2k close at the end of row
2k + 1 and are read during row 2k + 2, one a cycle for 128 cycles, followed by
an empty row time. Every record is a single, so the stage is held only by the
first record of the frame, for one cycle. At most two records then wait in the
FIFO, and nothing is lost. The closes of row 254 are read in the first row time of the
next frame, and the frame-end record follows them, about a row time before the
next frame's first closes. No record of the dot grid needs a window, so the
slot plays no part.

The label tile of the top-level testbench (191 labels in use at
once, 66 clusters) and its frames of merging U and V clusters pass with no
cluster lost (runs below).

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
a flit. The column of the member being sent is held in a register
(``pick_column``), and the members of its row that follow it in a second one
(``row_rest``). Each step takes the lowest member of ``row_rest``, or of the
next row once the row is used up. The value and column of an entry are
therefore selected from flops, and the search for the lowest member runs only
between these registers. This adds no cycle, because the pick of row 0 is
loaded in every fill cycle and is ready when the pack starts. The header carries the record's count n, and
exactly ceil(n/2) pixel flits follow it:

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

The stripe buffer writes row r of every frame into ring row r mod 8, one word a
pair, starting from row 0 of each frame. The check is made from the row and
pair of the last word written (``stripe_write_row`` and ``stripe_write_pair``),
when the record is classified and again in the hand-off cycle. A record found
lost at the first check goes no further, and the second check is the one that
protects the read.

The classifier counts the writer's frames from the changes of bit 8 of
``stripe_write_row``, which the labeler sets to bit 0 of the frame and which
changes with the first word of every frame. With R and P the row and pair of the
last word written, a cluster of the writer's own frame is lost when

* R > y_min + 7, or
* R = y_min + 7 and P >= 100.

The limit follows from the write rate. Row y_min + 8 starts only after the
pairs of row y_min + 7 from P + 1 to 127 are written, at most one word a cycle,
so its first word comes at least 128 - P cycles after the word that P names. The
last read of row y_min is sampled at most 15 cycles after hand-off (one cycle to
start, 13 pairs, one cycle into the memory), and the row and pair may lag the
writes by two register stages. The read is therefore safe while P + 15 + 2 <
128, and 100 leaves at least ten cycles of margin. Rows y_min + 1 to y_min + 5 are
overwritten later still. Since the rule counts words and not cycles, a pause
in ``pix_valid`` loses nothing.

A six-row cluster closes during row y_max + 1, when R is y_min + 6, and must be
handed off before pair 100 of row y_max + 2 is written, about 0.8 to 1.8 row
times after it closes at one pair a cycle.

Once the writer has left the cluster's frame, the cluster is lost when

* its frame was cut short, as the interface note requires, or
* y_min < 249, or
* a later frame has written row y_min - 248, or
* the writer is in row y_min - 249 with P >= 100.

A full frame ends with rows 248 to 255 in the ring, in ring rows 0 to 7. Every
later frame writes the ring again from ring row 0, so rows 249 to 255 of the
full frame stay intact until some later frame reaches ring row y_min - 248,
however many shorter frames pass meanwhile. The cluster's other rows lie in
higher ring rows and are written later still. The last case is the rule of the
writer's own frame applied to this row, with the same margin.

The classifier keeps two things for this, both updated from every word written:

* the number of the newest frame whose last pair (row 255, pair 127) was
  written, with a valid bit. A cluster's frame is full when this number equals
  its own. A later full frame also replaces the number, and has then written
  every ring row, so the cluster is lost either way;
* for each of rows 1 to 7, the number of the newest frame that wrote it. A full
  frame writes all seven before its last pair, so for a cluster of a full frame
  the entry for row y_min - 248 holds either the cluster's own frame or a later
  one.

Frame numbers are 16 bits, so the full-frame number of a frame 65,536 frames
before the cluster's would match it. The valid bit is cleared whenever the
writer's frame equals the stored number and its last pair has not been written,
so no stored number is that old. Frame numbers differ by less than 65,536
between the writer and any waiting record, because the labeler's frame-end queue
and FIFO hold fewer frames than that.

Fitter choice
-------------

A fit cluster goes to the fitter with the fewest queued clusters among those
that have fewer than three queued (``FITTER_QUEUE``) and at least two link
credits, counting a configuration flit that the same cycle sends to that fitter.
A tie goes to the lowest index. If no fitter qualifies in the hand-off cycle, or ``hold``
is 1 when the record is classified or in the hand-off cycle, the cluster is
dropped and counted in ``count_drop_fit``, and no window is read.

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

Every cluster record gives one ``count_cluster`` pulse, when it leaves the
record stage, and exactly one of the outcomes below.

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

The record stage and the hand-off can both lose a cluster, or both drop one for
want of a fitter, in the same cycle. The second ``count_lost`` or
``count_drop_fit`` pulse then follows a cycle later. One pending bit for each
counter is enough, because the hand-off only serves records that the stage
passed on without a pulse, so no interval holds more than one pulse beyond its
length in cycles. An assertion checks this bound.

Frames
------

The first cluster record of a frame opens the frame one cycle before it is
processed. A frame-end record that finds no frame open opens and closes its
frame in one cycle, so frames without clusters are taken at one a cycle.
``frame_begin`` pulses with the record's frame number and with
``frame_begin_admit`` equal to the merger's ``frame_room``, which is 1 when at
most one earlier frame still waits for its end marker. In a frame that is not
admitted no window is read and no event or dispatch is sent.

The frame-end record closes the frame once the window slot is empty and no pair
event is outstanding, so every local event and dispatch of the frame comes
before ``frame_end``. The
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
cluster records, counted from 0 and taken modulo 256. It is taken when the
record leaves the record stage and travels with it in the slot, because later
records may be counted before the cluster is handed off.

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
* ``close_ready`` is the inverse of the skid register's valid bit, so it comes
  from a flop and the closed-cluster FIFO can still be read every cycle.
* ``hold`` drops a fit that is classified while it is 1, as well as one that
  reaches the hand-off while it is 1.

Clock gates
-----------

Register groups of eight bits or more that share one load enable are clocked
through their own ``clock_gate`` instead of a load multiplexer on every bit.
The gates take ``test_enable`` from the top (``scan_en`` or ``test_mode``), so
they are transparent in test. Every enable comes from flops through a few
gates, because a gate's enable must arrive about 1 ns before a data pin's.

The window has one gate for every pair column and fetch pass, 26 in all. A read
cycle of the first pass returns one pair column of rows 0 to 3, one row from
each bank, and a read of the second pass the same column of rows 4 and 5, so
each gate clocks every register that one read loads. Each gated group thus
takes its data from all four banks, which matters for the floorplan: the gated
clock branches that have to reach the registers beside the stripe buffer are
26, not one per row and pair column.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - registers
     - bits
     - gates
     - enable
   * - window, pair column of rows 0 to 3
     - 104
     - 13
     - the first-pass read of that pair column returns
   * - window, pair column of rows 4 and 5
     - 52
     - 13
     - the second-pass read of that pair column returns
   * - skid register
     - 85
     - 1
     - the skid register is empty
   * - window slot
     - 79
     - 1
     - the slot is empty
   * - ``local_data``
     - 64
     - 1
     - a pair event or a local event
   * - header flit
     - 64
     - 1
     - the window is idle
   * - cluster and configuration flit registers
     - 64, 64
     - 2
     - a cluster flit, or a configuration flit, is sent
   * - window geometry
     - 70
     - 1
     - the window is idle
   * - region
     - 156
     - 1
     - the fill starts, and every fill cycle
   * - pick and rest of the row
     - 32
     - 1
     - every fill cycle, and every pack step
   * - lower pixel entry of a flit
     - 32
     - 1
     - an entry is taken into the lower half
   * - pair values; pair unit fields, weights, divider, quotient
     - 24; 49, 39, 38, 12
     - 5
     - the step of the window or pair unit that loads them
   * - ``frame_begin_number``; ``frame_end_flags`` and ``frame_end_clusters``
     - 16; 21
     - 2
     - ``frame_begin``; ``frame_end``

That is 43 gates. Notes on the enables:

* The skid register and the window slot load in every cycle in which they are
  empty, which includes every cycle that fills them. Their contents are read
  only while they are full, so only the window's read address while no read is
  enabled differs from a load on the take alone. A load on the take would put
  ``close_valid`` and the record decision on the enables.
* The record stage keeps its load multiplexers. Its enable is the record
  decision itself, which arrives too late for a gate.
* Gates of registers that have a reset also open while ``rst_n`` is low, so
  that these registers see clock edges in reset as the ungated ones do. The
  reset is asynchronous, but a simulation that starts with ``rst_n`` already
  low has no falling edge to apply it.
* The control registers with a wide enable logic of their own (the frame's
  cluster count, the credits and queue counts) keep their multiplexers.

Verification
------------

The unit testbench (``tb/unit/classifier_tb.sv``) drives records into the
classifier through a model of the labeler's closed-cluster FIFO, which drops a
cluster record when fewer than two of its 16 places are free, and fails the run
when it does. It models the stripe buffer as four banks with two cycles of read
latency, and models each fitter as a link that grants eight credits after reset
and returns one for every flit unless stalled. Expected events, headers and
pixel lists are computed from the interface rules, not from the RTL. The bench
checks the credit rule flit by flit, checks the frame order of
``frame_begin``, local events, ``dispatch`` and ``frame_end``, and checks that
every local event carries the number of the open frame. It prints ``PASS
classifier_tb`` and finishes after about 143,000 clock cycles, 131,000 of them in
the run of frames before frame 65,579. Its file list is
``tb/unit/classifier.f``, and the kit's cell model and primitives are given on
the command line for the gating cell. The bench drives every input 1 ps after
the clock edge, so that no gated register can see an input of the next cycle.

With the clock gates and the pick register, the bench passes in the simulator
with seeds 1 to 4, and in Verilator 5.046 (``--timing --assert --timescale
1ns/1ps -Wno-SPECIFYIGN``, the last for the kit's specify blocks) with seeds 1
to 3 and random register values at start. A build without the 1 ps delays
passed in Verilator as well. The RTL of the previous revision (no gates, no
pick register) also passes this bench, including the case added in frame 2.

The RTL was also run in lockstep against the previous revision, outside the
project, in a bench that drives both with the same random records, stripe
words, credits, configuration flits, ``hold`` and result pulses, and compares
every output in every cycle. Three runs of 200,000 cycles (seeds 1 to 3, about
1,300 to 1,800 dispatches and 9,500 to 13,100 pixel flits each) showed no
difference. The read address differs in cycles without a read enable, as
described under Clock gates, and is compared only with its enable. Two
modified copies (the window's pass gates opened for both passes, and the slot
gate always open) made that bench fail.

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
     - fill finds more members than the record's count, then fewer, then a
       box whose third row the fill does not reach, so a row is skipped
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
   * - 11
     - a close every cycle for 128 cycles: five fits and two pairs among
       singles, oversize clusters and lost pairs and fits, a fit that waits in
       the slot while 60 records pass it, and a frame-end record that waits
       for the last fit
   * - 12, 13
     - dot grid: 128 one-pixel closes in 128 cycles after each dotted row, six
       rows and then two, with frame 13 following frame 12's end record at
       once; at most two records may wait in the FIFO
   * - 15, 16
     - a fit in the slot is lost (15) or dropped for ``hold`` (16) at hand-off
       in a cycle in which the record stage loses or drops another, during a
       run of 60 such records at one a cycle
   * - 17
     - the writer in row y_min + 7 for 3,000 cycles at pair 99, then at pair
       100
   * - 18
     - a cluster in rows 50 and 51 with the writer two frames on, in row 2
   * - 37
     - after a full frame, two frames cut in rows 1 and 4: a fit in rows 250
       to 253 kept with the writer in row 1 at pair 99 and lost from pair 100,
       a pair in rows 252 and 253 kept until a frame reached row 4 and lost
       after it, and a pair in rows 253 and 254 kept
   * - 41
     - a pair in rows 250 and 251 of a frame cut in row 255, lost once the
       next frame begins
   * - 65,579
     - as frame 41, in the frame that has the number of frame 43, the last
       full frame, after 65,536 frames cut in row 0

Concurrent assertions in the RTL check the credit bound (at most
``LNK_CREDITS``), the queue bound, ``result_done`` only for a fitter with a
queued cluster, local events and a full window slot only in an open frame, at
most one pending counter pulse, a hand-off only to an idle window, and the
divisor and remainder bounds of the pair unit.

Each of 29 modified copies of the design or bench was run against the bench of
the revision before the clock gates once, in the build area, and each one
failed. They were not run again on the gated RTL. A modification of the gated
RTL that marks every row it moves to as holding a member passed the bench, because no
case skipped a row. The third cluster of frame 2 was added for it, and the
modification now fails with a wrong pad entry. The modifications
were: lost limit one row later, age limit ignored, configuration flit inside a
cluster, cluster flit on one credit, lowest index instead of fewest queued,
``hold`` ignored at hand-off, ``hold`` ignored at the record stage, queue never
decremented, no rounding term in the centroid, wrong second pixel of a pair,
4-connected fill, fill not limited to the box, wrong bank rotation, wrong half
bit, no pad entries, cluster number 0, cluster number taken at hand-off, frame
end before the pair event, frame end before the slot is empty, drop not marked
incomplete, admission distance 2, a fitter that grants nine credits,
``close_ready`` low while the record stage is full (one record every two
cycles), the skid register ignored, singles held behind a full slot, no lost
check at the record stage, and no pending bit for ``count_lost`` or for
``count_drop_fit``. The fitter with nine credits trips the credit-bound
assertion as well as the bench.

The top-level testbench was built in Verilator from the RTL of the previous
revision and of this one, with the kit's SRAM models and a behavioral stand-in
for the gating cell, and each case was run once with seed 1. These runs were
made outside the sign-off flow, which runs the same bench.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - case
     - before
     - after
   * - ``labels``
     - fails: the dot grid loses 6,143 of its 16,384 clusters and the label
       tile 18 of its 66, ``LOST`` 6,161
     - passes, ``LOST`` 0, 17,830 clusters
   * - ``workload``
     - passes, ``DROP_FIT`` 1,568, fit interval 132 cycles
     - passes, same counters and interval
   * - ``stall``
     - passes, ``DROP_FIT`` 1,457, 772 clusters of a dropped frame
     - passes, same counters
   * - ``basic``, ``tables``, ``reset_core``, ``reset_apb``, ``limits``,
       ``onepix``, ``malformed``
     - pass
     - pass

Lint is Verilator's ``--lint-only -Wall`` over the package, the gate wrapper
and the three modules, with the kit's cell model, and is clean apart from two
waived classes in the project's files. ``UNUSEDPARAM`` comes from
package parameters that the classifier does not use. ``SYNCASYNCNET`` comes from
``rst_n`` in the assertions' ``disable iff``.

Trial synthesis
---------------

The classifier was synthesized alone with the slow library (slow_1p08V_125C),
the technology LEF, an 8.0 ns clock, 0.24 ns setup uncertainty, late derates of
1.134 on data cells, 1.092 on clock cells and 1.05 on nets, 1.0 ns input and
2.0 ns output delay. These are trial figures, not sign-off results. One build
kept every register enable as a multiplexer. The other let synthesis turn
enables into clock gates of the kit's gating cell. Both were run on the
previous revision (one record every two cycles) and on this one, with the same
script, in the classifier's build folder.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - multiplexers, before
     - multiplexers, after
     - clock gates, before
     - clock gates, after
   * - cells
     - 16,034
     - 16,010
     - 9,774
     - 9,911
   * - of which registers
     - 3,100
     - 3,096
     - 3,100
     - 3,096
   * - clock gates
     - 0
     - 0
     - 522
     - 521
   * - area, um2
     - 265,051
     - 264,378
     - 224,493
     - 225,457
   * - slack, synthesis layout estimate
     - +0.03 ns
     - +0.07 ns
     - +0.01 ns
     - +0.09 ns
   * - worst slack, ideal clock, no buffering
     - -0.25 ns
     - -0.32 ns
     - -0.74 ns
     - -0.03 ns

The skid register (85 bits), the window slot (79 bits) and the two pending bits
add 166 registers. The window had one pair column more than a 25-column cluster
can reach from an odd x_min, and dropping it saves 144 value bits, 12 flags, 12
region bits and 4 mask bits, which pays for the new registers. The window's
1,872 value bits and 156 flags are still most of the registers, and without
gating each value bit also costs a hold multiplexer. The gated build grew by
137 cells and 0.4 % in area.

Worst paths before buffering, after the change:

* In the multiplexer build, the window's pack loop, from the row mask through
  the lowest-member pick and the test for the row's last member back to the
  row mask, 29 cells. Synthesis built the pick as a ripple over the 26 columns.
  The same loop was at -0.09 ns before the change, so the figure moves by
  about 0.2 ns between runs of nearly the same logic.
* In the gated build, the same loop into the pack row counter, 25 cells.
* The record stage, which was the worst path of the multiplexer build before
  (record through the hand-off decision to the frame's cluster counter, 27
  cells at -0.25 ns), now has +0.18 ns into the slot and +0.28 ns into the
  cluster counter, because the fitter choice moved to the hand-off from the
  slot.

Storing only the flags and reading the values again from the stripe buffer
while packing would save most of the value bits, but it would keep the rows in
use until the last pixel flit and so change the lost rule. It was not tried.

Top with the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing of the top at the slow corner had -0.007 ns on the path from
the window's row mask to the cluster flit register, 27 cells and about 7.1 ns
of data. The path ran through the lowest-member search, the value select and
the flit multiplexer in one cycle. With the pick register (see Flood fill and
pixel flits) the search ends at a register, and the value select starts from
one. We synthesized the whole top twice with the project's synthesis script,
the slow library and 4 threads, once with the classifier of the previous
revision and once with this one. Both runs read the same RTL of the other units,
taken at one moment. Cells are counted without buffers.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - previous revision
     - clock gates and pick register
   * - cells of the top, without buffers
     - 59,223
     - 53,263
   * - clock gates of the top (of them in the classifier)
     - 389 (0)
     - 432 (43)
   * - worst path into the cluster flit register
     - +0.56 ns, from the row mask
     - +2.63 ns, from the pick
   * - pack loop, worst path
     - -0.31 ns, row mask to row mask
     - -0.05 ns, pick control to ``row_rest``
   * - worst clock gate enable
     - none
     - +2.91 ns, record stage to the ``local_data`` gate

The slacks are those of the synthesis report, by ideal clocks and with wires
by fan-out alone, before any repair. Between runs of nearly the same logic the
pack loop moved by up to 1 ns in this report, because synthesis builds the
lowest-member search as a ripple chain where its own layout estimate allows
it. The loop is therefore still the classifier's closest path in synthesis, and
it was not timed after placement. The packing path kept at least 1.6 ns in every
trial run of the change.


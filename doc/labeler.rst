Labeler and stripe buffer
=========================

The labeler groups the above-threshold pixels of a frame into 8-connected
clusters in a single pass. It takes one pixel pair in every cycle and never
stalls. Labels are 0 to 255. The bounding box and the charge record of every
label are held in two 256 x 32 two-port SRAMs, and every closed cluster leaves
as one ``close_record_t`` on the closed-cluster FIFO. The union-based merging
follows the connected-components section (3.1.3) of "OpenCL-Based Efficient
HLS Implementation of Iterative Graph Algorithms on FPGA": a merge points one
root at another, and every label in the equivalence table points straight at
its root.

In this note pair j of a row holds pixels 2j and 2j+1. ``a(x)`` is pixel x of
the row above, as held in the row buffer: a valid bit and the label that its
run was given. ``u0`` to ``u3`` are ``a(2j-1)`` to ``a(2j+2)``, the four
pixels above that pair j can touch.

Pipeline
--------

A pair that is on the labeler's ``pix_*`` inputs in cycle t moves through the
stages below, one stage a cycle. Every stage carries a valid bit, so a cycle
with ``pix_valid`` low is a bubble that flows down the pipeline like a pair.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - stage
     - cycle
     - work
   * - S
     - t
     - frame, row and pair counters, threshold compare (value > threshold)
   * - L
     - t+1
     - row buffer shift; ``u3`` read from the row buffer and looked up in the
       equivalence table (one 256:1 read port); ``u2`` taken from the lookup
       of the cycle before
   * - B
     - t+2
     - bypass of ``u2`` and ``u3`` by the merges of cycles t and t+1
   * - K
     - t+3
     - the one-cycle loop: bypass by the merge of cycle t+2, label choice,
       merge decision, label allocation, row buffer write
   * - X
     - t+4
     - label state table update, equivalence table rewrite, stripe word out,
       record reads issued to the SRAMs
   * - Y
     - t+5
     - SRAM read; ``*_rdata`` is registered at the macro; each read's label is
       looked up in the write history
   * - F
     - t+6
     - records folded; a flushed record is placed in the write history

Row buffer and lookup
---------------------

The row buffer is a shift register of 128 entries of 10 bits: a valid bit for
pixel 2k+1, a valid bit for pixel 2k and one label. Both pixels of a pair are
always written with the pair's root, so one label serves both. The buffer
shifts by one entry whenever a valid pair is in stage L, and a placeholder
with both valid bits clear enters at entry 0. When pair j is in L, entry 127
holds pair j of the row above and entry 126 holds pair j+1, so ``u2`` is the
high half of entry 127 and ``u3`` the low half of entry 126. Stage K writes
the pair's label back into the entry that holds its placeholder, which is
entry 0, 1 or 2 depending on how many valid pairs are in stages B and L in
that cycle.

``u0`` and ``u1`` are not looked up again: they are the previous pair's
``u2`` and ``u3``, carried in stage K. For pair 0, ``u0`` is invalid and
``u1`` is the ``u3`` of pair 127 of the previous row, whose read naturally
returns pixel 0 of the row just finished. In pair 127, ``u3`` is masked for the
label choice but still carried. In row 0 all four are masked.

Stage L reads ``eq[label]`` for ``u3`` only. The equivalence table is
256 x 8 flip-flops, ``pointed[n]``, and ``eq[n]`` always holds the root of
label n: it is n itself while label n is a ROOT or CLOSING (see Label
states), and ``pointed[n]`` otherwise. A label becomes a ROOT in the cycle in
which its entry would be set to itself and becomes ABSORBED in the cycle in
which its entry is rewritten, so a rewrite is the only write and always loads
the surviving root. The entry of a FREE label is never used. When a
valid pair has just moved into L, entry 127 holds what entry 126 held in the
cycle before, so the root of ``u2`` is the ``u3`` root looked up in that
cycle. After a bubble entry 127 is unchanged and the ``u2`` root of that
cycle is kept. Either is corrected by ``merge2`` (defined below), the merge
that rewrote the table in between, so the result equals a lookup made in this
cycle. Entries 126 and 127 never name
a label that is being allocated, so the table's reset of a new label's entry
needs no such correction.

Bypass
------

A merge decided in stage K in cycle c is registered as ``merge1`` (valid,
absorbed root, surviving root). In cycle c+1 every table entry equal to the
absorbed root is rewritten to the surviving root, so a lookup in cycle c+2
sees it. ``merge2`` is ``merge1`` one cycle later. The bypass step on a root
r is: if the merge is valid and r equals its absorbed root, r becomes its
surviving root.

* Stage B applies ``merge2`` and then ``merge1`` to ``u2`` and ``u3``.
* Stage K applies ``merge1`` to ``u2`` and ``u3``, and ``merge_last`` to the
  carried ``u0`` and ``u1``. ``merge_last`` is the merge of the last valid
  pair in stage K, held across bubbles, because the carried values were last
  corrected in that pair's own cycle.

A lookup in cycle c therefore reflects every merge decided up to cycle c-2,
stage B adds cycles c-1 and c, and stage K adds cycle c+1, which is the
cycle before its own.

The one-cycle loop
------------------

Stage K keeps the state of the run that contains the pixel to the left,
``run`` (a root ``run_root`` is open), ``run_miss`` (the run is treated as
background) or neither. The run's root never changes while the run is open,
because every merge absorbs the other root into the run's root.

A valid pixel above that a joined pixel has touched always has the run's
root after the bypass, and two valid pixels next to each other in the row
above always have the same root. The choice therefore looks only at pixels
above that the run has not touched yet, and the four pixels above a pair
hold at most two separate runs. This gives at most one merge per pair.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - pixels
     - root of the pair
     - merge
   * - p0 = 1, left pixel in ``run``
     - ``run_root``
     - ``c`` into ``run_root`` when ``c`` is valid and differs from it, where
       ``c`` is ``u2`` if valid, else ``u3`` if p1 = 1
   * - p0 = 1, no run on the left
     - first valid root among ``u0``, ``u1``, ``u2``, and ``u3`` if p1 = 1;
       a new label if none
     - the second run into the first, if their roots differ; the second run
       starts at ``u2`` (``u0`` valid, ``u1`` not) or at ``u3`` (p1 = 1,
       ``u2`` not valid, ``u0`` or ``u1`` valid)
   * - p0 = 0, p1 = 1
     - first valid root among ``u1``, ``u2``, ``u3``; a new label if none
     - ``u3`` into ``u1`` when ``u1`` valid, ``u2`` not, roots differ
   * - left pixel in ``run_miss``, p0 = 1
     - none, background
     - none

A run that needs a new label when none is free goes into ``run_miss``: all of
its pixels are background, ``label_miss`` pulses once and the frame's label
flag is set. A run that starts on a pixel above never misses.

New labels come from ``next_label``, a register that always holds a free
label when one exists. It keeps its label until a run takes it, and is then
(or while it holds none) refilled with the lowest-numbered free label other
than itself and the label allocated in the cycle before, whose state only
changes in stage X.

The pair's joined flags, root and merge are registered at the end of K. The
loop is therefore: bypass compare, first and second root selection, root
compare, and the registers ``run_root``, ``merge1`` and ``merge_last``.

Label states
------------

The state table holds, per label, a state, a ``touched`` bit and the close
tag of a pending close. It is updated in stage X from the registered
outputs of stage K.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - meaning and exit
   * - FREE
     - allocated by stage K, becomes ROOT in X
   * - ROOT
     - a cluster's root; ``touched`` is set in every row in which a pixel
       joins it. At a row end a ROOT with ``touched`` clear becomes CLOSING;
       at a frame end every ROOT becomes CLOSING
   * - ABSORBED
     - absorbed by a merge; its ``eq`` entry stays. It becomes ABSORBED_OLD
       at the end of the merge row
   * - ABSORBED_OLD
     - becomes FREE at the next row end, without a record. No row buffer
       entry can name it by then
   * - CLOSING
     - waits for the close reader, which frees it when it reads its record

The row end is the stage X cycle of pair 127. Its pair is applied first, so
a root touched by pair 127 does not close. ``touched`` is then cleared.

A closing root has no pixel in the row that just ended, so no row buffer
entry names it, and neither the loop nor a lookup can reach it again. Its
label is freed as soon as its record is read.

Record unit
-----------

A record is {x_min, x_max, y_min, y_max} in the bounding-box SRAM and
{charge, count, x_first} in the charge SRAM, at the label's address. Every
access reads or writes both SRAMs at one address. Folding two records takes
the minimum and maximum of the box fields, the sum of charge and count
saturating at 262,143 and 63, and the ``x_first`` of the record with the
smaller ``y_min`` (the smaller ``x_first`` on a tie). The empty record has
x_min = y_min = x_first = 255 and zeros elsewhere.

The record unit keeps one delta: the pixels and absorbed records gathered
for one root since that root was last written. A flag ``fresh`` marks a
delta of a new label, whose SRAM word is stale. In stage X the delta root
is compared with the pair's root:

* The delta is flushed when a pair joins a different root or a new label,
  and in the first cycle after the row's last pair in stage X, whether or
  not a pair is there. A flush of a non-fresh delta reads the root's word in
  X and writes the fold of word and delta in F; a fresh delta is written as
  it is.
* A merge reads the absorbed root's word in X. If the absorbed root is the
  delta root being flushed, only one read is made and no write: the word and
  the old delta are folded into the new delta.
* In F the new delta is the fold of the kept delta (or the empty record),
  the absorbed record and the pair's pixels.

Flushed records wait in a write history of six entries, newest first, of
which at most the three newest are still unwritten. Every word read from an
SRAM is replaced in F by the newest history entry with the same label,
which covers a read issued before a write of the same label. Stage Y looks
the label up in the history as it stands in Y and registers the newest
matching record. It also flags a match with the record that F writes in the
same cycle, which is entry 0 when the read reaches F and takes precedence.
Stage F therefore chooses among three registered sources (that entry, the
registered record and the SRAM word) before it folds, which keeps the path
from a flushed record into the history within the cycle.

Folding uses {y_min, x_first} as one 16-bit key: the smallest key gives
both fields of the result.

Ports in stage X, in priority order:

#. the pair's reads (flush and absorbed root), port B first, then port A;
#. the oldest unwritten history entry, on a free port, one write a cycle;
#. one close read on a port that is still free.

Per pair there are at most two reads, and a pair with two reads is always
followed by a pair with at most one read and no flush. The row-end flush can
add one more such cycle. Writes are at most one per pair, so the history
holds at most three unwritten entries. An assertion checks this bound.

The worst case named in the plan, a row of one-pixel runs at every even
pixel under runs at every odd pixel, keeps one root for the whole row.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - cycle (stage X)
     - port B
     - port A
   * - pair 0
     - read of the flushed root of the previous row
     - write or close read
   * - pair j, 1 to 127
     - read of the root absorbed at pixel 2j
     - write or close read
   * - after pair 127
     - read of the delta root (row flush)
     - close read

Closing
-------

The close reader takes the lowest-numbered CLOSING label, oldest frame first,
in any cycle with a free port, starting four cycles after a row end so that
the row-end flush is already in the write history. It reads both SRAMs,
frees the label in the same cycle, and two cycles later pushes the record,
with the frame number of its frame, into the FIFO.

The FIFO holds 16 records. A close record is pushed only while at least two
entries are free; otherwise it is dropped and ``close_lost`` pulses. The one
held entry is for frame-end records, which wait for space and are never
dropped. The frame number is not stored: records leave in frame order and
every frame ends with exactly one frame-end record, so ``close_data.frame``
is the number of frame-end records popped since reset. Sixteen entries hold about a row of classifier work at tens of
cycles per fitted cluster, and a record that waits longer is past the
stripe buffer's window anyway.

Frames
------

* ``pix_sof`` with ``pix_valid`` starts a frame at row 0, pair 0, samples
  ``threshold`` for the whole frame and pulses ``frame_started``. The frame
  number counts from 0 at the first ``pix_sof`` after reset. Pairs before the
  first ``pix_sof`` are ignored.
* The frame ends after pair 127 of row 255. Every ROOT closes, every
  ABSORBED label is freed, and the frame's flags are queued in the frame-end
  queue.
* Pairs after the end and before the next ``pix_sof`` are ignored. One that
  reaches stage X before the frame-end record is released sets the long flag.
* A ``pix_sof`` before the end cuts the frame short. In stage X of the new
  frame's first pair every ROOT and ABSORBED label of the old frame is freed
  without a record, the delta is dropped, and the frame-end entry has the
  short flag. CLOSING labels, whose close came from complete rows, are still
  reported.
* The frame-end record (``frame_end`` = 1, the frame number, the four flags,
  all record fields zero) is pushed when the frame is the oldest in the
  frame-end queue, no label of it is CLOSING or in the close read, and, for a
  frame that was not cut, either 128 cycles
  after its last pair reaches stage X or when the next frame's first pair
  does, so that a long frame is seen. A pair past the end that arrives after
  that is ignored without setting ``long``. ``incomplete`` is set when a
  close of the frame was dropped.

Frames may follow each other with no idle cycle, so the closes of frame n
overlap the first rows of the frames after it. Every frame that reaches its
second row end takes the next value of a 4-bit close tag, and a label that
becomes CLOSING keeps the tag of its frame. While the frame-end queue holds a
frame, the close reader serves only closes with the tag of the oldest one, and
the closes of later frames wait. The frames that can hold CLOSING labels at
once are the queued frames with closes, at most eight, and the frame in stage
X, so no two of them share a tag. The assertion ``tag_unique`` checks that the
frame in stage X never has the tag of a queued frame.

The frame-end queue has eight entries {released, closes, tag, repeats,
flags}, the oldest at the head. A label closes at the earliest at its frame's
second row end, because the row that allocates it also touches it. A frame
that ends before its second row end therefore has no close (``closes`` = 0),
and its frame-end record needs nothing but a FIFO place. Such a frame joins the
entry at the tail when that entry is also without closes and released and has
the same four flags, and ``repeats`` counts the frames of the run, up to 256.
While a run is at the head no label is read, and one frame-end record is pushed
a cycle while the FIFO has room. Every other frame takes an entry of its own.

The classifier takes frame-end records of frames without clusters at one a
cycle, so runs of short frames drain as fast as they arrive. The entry at the
head waits for the closes of its own frame, at most 256, and for a FIFO place.
Close reads pause for four cycles after a row end, and otherwise take port B
in every cycle in which the pair reads no record. A pair reads a record only
to flush a delta whose root came from an earlier row or to absorb a root, and
neither happens in row 0 of a frame after its first pair, which flushes the
last delta of a frame that ended. A frame with closes has a whole row 0,
which gives the reader at least 124 cycles, so at most three frames with
closes end while the head waits for its closes. A frame without closes joins
the run at the tail unless its flags differ, and within a run only the
``label`` flag can differ. The assertion ``end_queue_bound`` checks that every
frame end finds its entry.

That count leaves one case open. A frame without closes misses a label only
while no label is free. If a frame ended with every label CLOSING, one-pair
frames that follow before the reader frees a label and alternate between a
pixel and none would alternate the ``label`` flag and take an entry each, and
eight entries could run out. This needs the labels to run out, which the next
section takes as unreachable at the top's ports, and no test reaches it.

Running out of labels
---------------------

A label is in use while its cluster is open, until the row end after its
merge row when it was absorbed, and until the close reader takes it when it
closes. The count below shows that the interface's rule, under which a
closed label is free at its row end, never needs more than 255 labels. The
close reader keeps a closed label a little longer, and for that part we
give a port count and a probe, not a proof.

Take any cycle in which row r+1 of a frame is in stage K, and let k be the
number of runs in row r. Every label in use then is in one of four sets:

* R, the roots at the end of row r-1. Each has a pixel in row r-1, and one
  that row r does not touch closes at the end of row r.
* N, the labels allocated in row r.
* N', the labels allocated so far in row r+1.
* U, labels closed at an earlier row end and not yet read.

A label absorbed in row r-1 or before is free by the end of row r, so no
other label can be in use. The two bounds below come from giving runs pairs
of columns that never overlap, within columns 0 to 256:

* Give each run of row r-1 the column of its first pixel and the next one,
  and each run of row r that takes a new label, starting at x, columns x and
  x+1. Such a run needs a(x-1), a(x) and a(x+1) background (``u0`` to ``u2``
  for an even x, ``u1`` to ``u3`` for an odd one), so no run of row r-1
  starts within one column of x. Runs of one row start at least two columns
  apart. A root of R has a run of its own, so ``|R| + |N| <= 128``.
* Give each run of row r its columns from its first pixel to one past its
  last, and each run of row r+1 that takes a new label columns x and x+1 as
  before. This gives ``|N'| <= 128 - k``.

Under the interface's rule the roots of R that row r did not touch are
already free, and none is left when row r is empty. Labels in use are then
at most 256 - k when row r has a pixel (k >= 1) and at most 128 when it has
none. The reference model frees labels by this rule, so it never reports a
label miss.

In the design, U and the unread closes of R add to this. The close reader
takes one label in every cycle with a free port, from four cycles after a
row end. A pair uses the ports for the read of a flushed delta that is not
fresh, for the read of an absorbed root and for the write of each flushed
record, and a delta is flushed only where the root changes. A row of k runs
and m merges therefore takes at most 2(k + 1) + m of the 256 port cycles of
a row, and a new label's first flush is a write without a read. The reader
falls behind only in rows where nearly every pair changes between roots
carried from the row above. A cluster that closes leaves background around
its column in the row after, so the pairs there need no flush read and the
reader gets their ports.

The probe ran the labeler alone on two frames of each pattern, back to back,
with ``close_ready`` high. It counted the labels that are not FREE in every
cycle:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - pattern
     - labels in use, most
     - misses
   * - 128 vertical stripes at even x over the whole frame
     - 133
     - 0
   * - a comb hanging from row 0 (teeth at x = 0 mod 4) and 64 teeth at x =
       2 mod 4 from row 2, so that the root changes at every pair; the same
       with those teeth every other row, and with all of them ending in row
       250
     - 65 to 67
     - 0
   * - a dot at every even x of every even row
     - 133
     - 0
   * - the checkerboard of dots below
     - 131
     - 0
   * - three rows repeated: a dot at every odd x, then at x = 0 mod 4, then
       at x = 2 mod 4 (192 labels by the count above)
     - 190
     - 0
   * - one frame of such rows from row 200, or of stripes, followed by a
       frame of the comb; the comb followed by the three rows
     - 127 to 190
     - 0
   * - one stripe at every even x that stops for two rows, stripe k at row
       20 + k
     - 133
     - 0
   * - random pixels at 20%, 35% and 50%
     - 75 to 78
     - 0

Five of the patterns (the three rows, the checkerboard, stripes then the comb,
the comb then the three rows, and 35% noise) were run again with
``close_ready`` high in one cycle of 13 and in one of 80 at random, about the
classifier's time for a pair and for a 25-pixel fit, and gave the same
figures. The close FIFO does not hold the
reader: a record that finds the FIFO full is dropped, counted in ``LOST``,
and its label is free all the same. Only a frame-end record waits for space,
and only while the frame-end record before it fills the sixteenth entry, so
it waits for one record to leave. At the top the classifier takes one at
least once in a window time, about 80 cycles for a 25-pixel fit (see the
classifier note, section Throughput), and the next frame's first closes come
at the end of its row 1.

We therefore take it that no image runs the labeler out of labels at the
top's ports. The label-miss path is then unreachable there: ``x_miss`` and
``label_miss``, the ``label`` flag of a frame-end record, ``LABEL_MISS`` and
``FRAME_FLAGS`` bit 2. So is every change to the free label choice that
keeps a free label in ``next_label`` while more than a few are free, for
example one bit of ``free_vector`` stuck at 0 or ``next_label`` refilled in
every cycle. Mutants there are equivalent at the top's ports by this
argument and are answered by the labeler's unit bench, which holds the
closes (below), not by the top-level testbench.

Labels do run out when closes are held. While the frame-end record of a
frame waits for space in a full FIFO, the close reader serves only that
frame, so the closing labels of the next frame stay CLOSING. A checkerboard
of dots (x = 0 mod 4 on even rows, x = 2 mod 4 on odd rows) allocates 64
labels a row and closes each of them one row later, so it uses all 256 in
row 4, and every run that starts after that is background until the FIFO
drains.

Stripe buffer
-------------

Stage X writes the word {6'b0, joined flag of pixel 2j+1, joined flag of
pixel 2j, pixel 2j+1, pixel 2j} for every pair of a frame, with
``stripe_row`` = {frame[0], row}. The stripe buffer registers the write at
its macros, so the word reaches SRAM (row mod 4), address 128 x ((row / 4)
mod 2) + pair, one cycle later, and ``write_row`` follows with that word's
row. Port B of each bank serves the classifier; ``rd_data`` is registered at
the macro and valid two cycles after ``rd_en``.

All SRAM enables are gated by ``mem_enable``. SRAM contents are never trusted
after reset: a new label's first write is a fresh flush, and every read is of
a label that was written before in the same frame.

Clock gates
-----------

The wide registers that load under one enable are clocked through the
``clock_gate`` wrapper (the kit's gating cell, ``rtl/clock_gate.sv``) instead
of a load multiplexer, as in the merger. The labeler has 561 gates:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - registers
     - gates
     - enable
   * - equivalence table, one gate an entry (8 bits)
     - 256
     - ``merge1`` valid and the entry equal to ``merge1``'s absorbed root
       (for a ROOT or CLOSING label: the label equal to it); the entry loads
       ``merge1``'s surviving root
   * - row buffer entries 3 to 127 (10 bits each), groups of eight entries
     - 16
     - ``s_valid``: the shift
   * - row buffer entries 1 and 2
     - 2
     - ``s_valid``, or the placeholder write of a valid pair in K into that
       entry (``b_valid`` and the count of valid pairs in L and S)
   * - row buffer entry 0: valid bits; label
     - 2
     - ``s_valid`` or the write into entry 0; the write into entry 0
   * - stage K registers that load with a valid pair (``run_*``,
       ``carry_*``, ``merge_last``, 45 bits)
     - 1
     - ``b_valid``
   * - close tag of a label, one gate a label (4 bits)
     - 256
     - a row end in X (``x_valid`` and ``x_row_last``) while the label is not
       CLOSING
   * - close FIFO, one gate an entry (65 bits)
     - 16
     - a record or frame-end push at the write pointer; every entry takes
       the same word
   * - write history, one gate an entry (72 bits)
     - 6
     - the flush write from F (``f_flush_write``): the history shifts
   * - delta (64 bits)
     - 1
     - a pair joined in F (``f_join``)
   * - delta root and ``fresh`` (9 bits)
     - 1
     - a new delta starts in X
   * - frame number and its started flag in stage X (17 bits)
     - 1
     - the first pair of a frame in X
   * - frame-end count of the FIFO output (16 bits)
     - 1
     - a frame-end record popped
   * - threshold, frame parity and started flag (14 bits)
     - 1
     - ``pix_sof`` with ``pix_valid``
   * - row and pair counters and the in-frame flag (16 bits)
     - 1
     - a pair taken in stage S

Every enable is made of registers a few gates deep; none passes through the
label choice of stage K, whose result reaches D pins only. The loop's own
registers ``merge1``, ``x_*``, ``next_label`` and the label states stay on the
free-running clock. The gate of a register with a reset is also open while
``rst_n`` is low, so that the register sees clock edges in reset as the
others do. A label becomes CLOSING only at a row end, so its close tag, taken
at every row end until then, is that of its frame.

``test_enable`` is ``scan_en | test_mode`` from the top; it opens every gate,
so that scan shift and test capture clock every register.

The bench drives the labeler's inputs 1 ps after the clock edge, since
Verilator runs the bench's tasks before the gated clocks rise in the same
time step.

Left with a load multiplexer: ``next_label`` (its enable is the allocation of
stage K), the 1-bit and small counters of the close and frame logic, and
``run_root``, whose hold is part of the label choice.

Figures of the gating revision, with the flow's synthesis script at the slow
corner. The top counts logic cells without buffers, as the size check does;
the labeler alone was synthesized with the SDC derates and the script's
automatic gates left out, since at the top the tool places none.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - run
     - before
     - after
   * - top, synthesized with the merger gated and every other unit as
       committed
     - 66,545 cells
     - 55,857 cells
   * - labeler alone
     - 40,220 cells, 7,039 registers
     - 29,861 cells, 7,039 registers, 305 gates
   * - latest arrival at a gate enable (OpenSTA, no wires): close FIFO entry,
       through ``close_any``
     - none
     - 4.24 ns
   * - label loop, into ``merge1_valid``
     - 4.57 ns
     - 4.56 ns
   * - lookup, row buffer to ``l_root3``
     - 2.82 ns
     - 3.28 ns

Checks
------

The unit bench (``tb/unit/labeler_tb.sv``) sends eleven frames and labels
each one again with a flood fill in the bench. Every record is compared
field by field, keyed by y_min and x_first, and every stripe word, row and
pair is compared. After each frame followed by idle cycles, all 256 labels
must be FREE. The frames are:

* the plan's worst case (one-pixel runs under every odd pixel, merging at
  every even one) at two places, the shapes of review findings R1 and R11,
  a U, a V, a comb and a full-scale blob that saturates charge and count,
  over 3% noise;
* 12% noise with ``threshold`` changed mid-frame, followed at once by
* a frame cut in row 20 and one cut in row 3;
* 5% noise with the classifier stalled for 3,000 cycles and 40 pairs past
  the end, so records are dropped and ``incomplete`` and ``long`` are set;
* 6% noise at a threshold of 300 with 30% bubbles in the pixel stream;
* shapes that need the stage B bypass (on ``u2`` and on ``u3``), the
  correction of ``u2`` by ``merge2`` in stage L (a U absorbed four pairs
  before its other leg is the only pixel above a run), the write history,
  and the late free of absorbed labels;
* 5% noise with the classifier stopped from row 200, a frame cut in row 10
  whose end record then waits, and the checkerboard of dots described above,
  which runs out of labels in row 4 until the classifier resumes in row 40.
  In this frame records are counted but not matched. The bench checks that a
  run is never partly background, that every run written to the stripe
  buffer without flags matches one ``label_miss`` pulse, that the frame-end
  record carries the ``label`` flag, and that all labels are FREE after the
  frame. The frame that follows is checked record by record.

The stripe buffer is connected to the labeler's write port. Every bank is
read at a random address in half of the cycles, and ``rd_data`` is compared
two cycles after ``rd_en`` with a model of the four banks that takes each
word one cycle after ``stripe_we``. ``write_row`` must name the row of the
word that reached the macro in the cycle before. A read of the word that
reaches the macro in the same cycle is not checked.

Assertions in the RTL check that a merge absorbs a ROOT, that a new label
was FREE, that the history never holds an unwritten entry beyond its third
place, that every frame end finds an entry in the frame-end queue, and that no
close record arrives while a run without closes is at the head.

Results
-------

Runs made for this revision, in the labeler's build folder. The trial
synthesis uses the flow's synthesis script with the slow 1.08 V 125 C
library and an ideal clock, with no derates, on the labeler alone and on each
sub-module alone.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - result
   * - bench, Verilator, seeds 1 to 8
     - pass, 18,500 to 18,800 records and about 564,000 stripe buffer reads a
       seed; seed 1 misses 2,306 runs for want of a label in the
       checkerboard frame
   * - bench, four-state simulator (see tools), seed 1
     - pass, 18,757 records and 563,890 stripe buffer reads
   * - mutants, seed 1: no ``label_miss`` pulse, no frame ``label`` flag,
       stripe bank address from row bit 1, stripe read data not registered,
       ``write_row`` one cycle early, no forwarding of the entry that F
       writes, ``u2`` not corrected by ``merge2`` in stage L, ``u2`` taken
       from the last ``u3`` after a bubble, classifier never stopped, and
       four from the previous revision (stage B bypass on ``u2``, stage K
       bypass on ``u2``, no row-end flush, absorbed labels freed one row
       early)
     - all thirteen fail the bench, the stage B mutant by the merge
       assertion; the ``merge2`` mutant passed until the U shape of rows 80
       to 82 was added to the hazard frame
   * - probe of image patterns (not part of the bench): checkerboard of dots,
       staircase of two-pixel runs, teeth and runs, dots merging at every
       pixel, columns beside a checkerboard, a checkerboard in the last rows
     - at most 130 labels in use, no label miss
   * - trial synthesis, 8 ns clock, 0.24 ns uncertainty
     - 33,157 cells and 7,039 registers (before: 36,890 and 7,883)
   * - trial synthesis, 6.4 ns clock, 0.24 ns uncertainty, so that synthesis
       aims at the 6 ns budget
     - 33,440 cells, worst slack +0.03 ns (before: 37,229 cells, worst slack
       -0.18 ns in the delta loop and the write history)

Cells and registers of each sub-module synthesized alone (8 ns clock):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - module
     - before
     - after
     - change
   * - ``labeler_loop``
     - 20,837 / 4,492
     - 15,457 / 3,468
     - one table read port, one label a row buffer entry
   * - ``labeler_labels``
     - 13,523 / 1,289
     - 13,272 / 1,289
     - lowest-set-bit trees
   * - ``labeler_record``
     - 5,103 / 797
     - 5,765 / 977
     - forwarded records registered in stage Y
   * - ``labeler_close``
     - 3,897 / 1,098
     - unchanged
     - none

Library delay of the main paths at the slow corner in the 6.4 ns runs, by
OpenSTA on the synthesized netlist with wires by fan-out (the synthesis run's
own report, which adds its layout estimate, is about 2 ns longer on these
paths):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - before
     - after
   * - flushed record into the write history
     - 4.11 ns
     - 3.85 ns
   * - delta loop in stage F
     - 4.03 ns
     - 3.94 ns
   * - label loop
     - 3.38 ns
     - 3.54 ns
   * - lookup, row buffer to ``l_root``
     - 2.47 ns
     - 2.57 ns
   * - frame-end queue to the label states
     - 3.97 ns
     - 4.12 ns

With the 8 ns clock synthesis spends the slack on smaller adders, so the
write-history path there is 7.54 ns in its own report (7.27 ns before). The
6 ns budget is met only when synthesis is given it, by the flow's derates or
a tighter trial clock.

The labels module is now the largest. Replacing its two searches by trees
saved only 251 cells, so most of its size is the per-label state logic and
the decoders of ``x_root``, ``x_absorbed``, ``close_pick`` and
``next_label``.

Not yet done: the bound on unwritten history entries and on the frame-end
queue rests on the argument above and on the assertions, not on a proof; the
Murphi model of this pipeline is separate work.

Verification
============

The top-level testbench (``tb/clf_tb.sv``) drives ``clf_top`` at its ports
only, as instance ``dut``, and checks what leaves the ports against "Meiktila-CLF
interface" and "Meiktila-CLF specification". It was written from those two
documents, not from the RTL. The reference model and the case generator in
``model/`` were written from the same documents. Sign-off builds the bench in
Verilator and runs it once for each entry of the bench's plusargs in
``designs/clf_top.json``. The partition configuration ``designs/clf_fitter.json``
runs the same bench with ``u_fitter0`` as the instance under test.

Stimulus
--------

Each test reads one or more cases from ``tests/cases/`` with ``$readmemh``,
paths counted from the project's root. A case is a sequence of frames, and one
case run back to back is a segment. The case files and their formats are
described in "Meiktila-CLF test cases", the note beside them.

* ``tables/profile.hex`` and ``tables/slope.hex``, 512 words each, are written
  to all four fitters by broadcast table writes with ``CTRL.hold`` set, then
  read back from every fitter at a stride.
* ``NAME/config.hex`` gives the threshold, the number of frames, the background
  value, the exact flag, and for every frame the number of pairs and the idle
  cycles before it.
* ``NAME/pixels.hex`` lists the pixels that differ from the background.
* ``NAME/expected.hex`` lists the reference model's events and end marker of
  every frame.

The bench checks each file's length, order and end line before it drives a
pair, and stops with ``BENCH FAIL`` when one is missing or malformed.

A table load takes about 570 us of simulated time, two frames' worth, because
every broadcast write waits for four answers. The tables survive ``rst_n``, so
each run loads them once. Later tests in the same run start with an ``rst_n``
pulse, which also restarts the frame numbers, and only read the tables back.

``clk`` runs at the ``+period_ns`` plusarg (8 ns) and ``pclk`` at 20 ns, started
3.7 ns late so the two clocks' edges never meet. Bench inputs change on the
falling edge of their clock and outputs are sampled at the rising edge, because
Verilator runs a non-blocking assignment in an initial block as a blocking one.
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Checks
------

The event monitor samples ``evt_valid``, ``evt_ready`` and ``evt_data`` at every
rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - event membership
     - every electron or oversize event matches an unused expected event of the
       frame whose marker is next (multiset); kind ``11`` fails
   * - frame order
     - an event carries the frame bits of the open frame; markers come in
       frame numbers 0, 1, 2 and so on, one for every ``pix_sof``
   * - marker fields
     - reserved bits 0; event count equal to the events received; for an
       admitted frame the short, long and label flags and the cluster count equal
       the model's; an incomplete flag whenever an event is missing
   * - dropped frame
     - marker flags exactly ``dropped`` and ``incomplete``, both counts 0, and no
       event of that frame; ``DROP_FRAME_CLUSTERS`` equals the clusters of the
       dropped frames
   * - exact cases
     - with ``evt_ready`` held at 1, every frame's events equal the model's as a
       multiset and every marker equals the model's word; a test may name frames
       that must be dropped instead
   * - accounting
     - clusters whose events never came add up to ``DROP_EVENTS`` +
       ``DROP_FIT`` + ``DROP_FRAME_CLUSTERS`` + ``LOST``; ``FITS`` equals the
       fitted clusters received; ``FRAMES`` equals the frames started;
       ``CLUSTERS`` equals the model's cluster count; ``FRAME_FLAGS`` holds
       every flag of the markers received and none the model and markers lack;
       ``LABEL_MISS`` is non-zero exactly when the label flag is set; ``STATUS``
       is 0xF1 after the drain
   * - stream rules
     - while ``evt_valid`` is high and ``evt_ready`` low, ``evt_valid`` stays
       high and ``evt_data`` holds
   * - core reset
     - ``evt_valid`` is 0 from the fifth ``clk`` edge after ``rst_n`` falls until
       the next frame starts; no event arrives in that time
   * - APB
     - every access completes within 2,000 ``pclk`` cycles; ``apb_pslverr`` and
       read data are never unknown; after ``presetn`` rises ``apb_pready`` stays
       0 until the next access
   * - clearing
     - after every segment each non-zero counter is cleared by a write and
       reads 0, and ``FRAME_FLAGS`` is cleared one bit at a time with the other
       bits kept
   * - watchdog
     - every phase sets a deadline in ``clk`` cycles (frames sent plus 200,000);
       passing it ends the run with ``BENCH FAIL``

Tests add their own checks, listed with the runs below. The assertions in the
RTL run in every bench run, among them the two-cycle read rule on every
512x32 read port. A failed assertion fails the run.

Runs
----

A run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with
the reason and stops with ``$fatal``. Times are the CPU seconds of the
Verilator binary that sign-off built (``signoff run signoff/clf_top.toml --only
lock,design,bench``, last run of this revision), one core each, with other jobs
on the machine at a load of about 5 on 15 cores. The first three runs took
36.9 s (33.7 s in the run before, at a load of about 3). ``test=overrun``
simulates 0.37 ms, about 1.5 s at the same speed. In the run of record
``verification_closure``, at a load of about 9, the four runs took 147 s in
all, which was not measured again on a quiet machine. The four runs simulate 8.6 ms in all, against 12.9 ms
for the nine runs of the previous revision, which took 61 s under a load of
about 19 and 36.6 s on a quiet machine. The three table loads take about 7 s.

.. list-table::
   :header-rows: 1
   :widths: 12 52 20 8 8

   * - run
     - what it does
     - covers
     - status
     - time
   * - ``test=workload``
     - the first three frames of case ``workload``, back to back, with far
       more fits than four fitters can take; ``STATUS`` polled throughout;
       prints ``FIGURE fit_interval_cycles``
     - R2, R8, fit throughput, power activity
     - pass
     - 6.2 s
   * - ``test=basic``
     - register map: ID, reset values, address bits 1:0, read-write fields,
       writes to read-only registers, failing addresses, table addresses of
       fitters 4 to 7, table writes without hold. Tables loaded, writes refused
       without hold, words read back. Case ``basic`` exactly, with
       ``THRESHOLD`` written to 0 at row 100 and to 0xFFF at row 200 of frame 2
       (frame 2 must still match, the short frame 3 must give no cluster) and
       written back in frame 3. Then the stall test and the order test below.
     - register map, R3, R5, R7
     - pass
     - 14.1 s
   * - 
     - stall: the first three frames of case ``workload``; at row 12 a table
       write without hold, then hold set while the fitters are busy, writes
       refused and words unchanged; from row 60 ``evt_ready`` low for 2.25
       frames, with ``STATUS`` required to show every fitter queue occupied
       before the table reads of all four fitters; at least one frame must be
       dropped; then a random ``evt_ready``
     - R4, R5, S2, CE3, CE7
     - 
     - 
   * - 
     - order: case ``order`` exactly, with frames 2 and 5 required to be
       dropped: ``evt_ready`` low for three whole frames, high from row 0 of
       frame 3 (the three markers must leave within two rows), low again from
       row 2 of frame 3 to row 10 of frame 5
     - S2, CE2, CE4
     - 
     - 
   * - ``test=limits``
     - reset test: case ``basic``; in frame 0 an event is held at the port with
       ``evt_ready`` low, then a table read is cut by ``rst_n``; register and
       table accesses during reset; a read in the first ``pclk`` cycle after
       release; two bright rows without ``pix_sof``; tables read back; a 1.5 ns
       ``rst_n`` pulse in traffic; tables read back; frame 0 replayed exactly.
       APB reset test: a ``CTRL`` write cut by ``presetn`` in the second cycle
       of its access phase and a ``THRESHOLD`` read in the first cycle after;
       a broadcast table write cut by ``presetn``; a table read cut by
       ``presetn`` in traffic; a one-cycle ``presetn`` pulse; an access in the
       first ``pclk`` cycle after each; frame 0 of case ``basic`` exactly
       throughout. Then cases ``limits``, ``malformed``, ``labels``,
       ``patched`` and ``reach`` exactly, each after an ``rst_n`` pulse. In frame 1 of case
       ``limits`` the last events of the two 3-pixel fits that close together
       in each band must come at most 250 cycles apart. Case ``patched`` runs
       with its table words written to all four fitters, and the default
       words are written back and read back after it.
     - R1, R6, R11, R12, S1, S3, S4, CE1, CE5, CE6, CE8 to CE12,
       resynchronization on ``pix_sof``, mutants 0 and 97 of the top's
       draw and release 1.3's mutant 108 (case ``reach``)
     - pass
     - 16.6 s before case ``reach``
   * - ``test=overrun``
     - case ``overrun`` (not exact, no tables): a row of 85 pairs that close
       together, and a pair behind 48 singles that close two pairs before a
       cut; ``LOST`` must be non-zero
     - close FIFO overflow, short frame end
     - pass
     - about 1.5 s
   * - ``test=clearing``
     - counters and ``FRAME_FLAGS`` written in the cycle in which they count
       (section Clearing writes)
     - W1C rule
     - pass
     - about 3 s
   * - ``test=frame_ends``
     - part A: a full frame whose 128 singles in row 255 close at its end, two
       32-pair frames right after it, then three full frames of one single
       each; part B: 201 one-pair frames in consecutive cycles, 200 idle
       cycles and three full frames of one single each. Every marker, event
       and counter is checked.
     - frame-end queue, frame-end records at one a cycle
     - pass
     - 16.8 s
   * - ``test=pause_lost``
     - one frame with twelve 25-pixel clusters side by side in rows 40 to 45;
       three pairs of row 47, then ``pix_valid`` low for 5,000 cycles. All
       twelve must be fitted and reported, ``LOST`` 0, no incomplete flag.
     - rows-lost rule by pairs written
     - pass
     - 6.6 s
   * - ``test=cut_identity``
     - twelve 25-pixel clusters in rows 14 to 19 of a frame cut after 21 rows
       (and 0 to 3 more pairs), a one-pair frame, a 30-row frame of background
       values and twelve singles, then a full frame. Each cluster must be
       reported with its own events or counted in ``LOST``.
     - rows-lost rule across frames
     - pass
     - 16.7 s
   * - ``test=stall_wrap``
     - ``evt_ready`` low from reset while 65,545 frames start (two of 32
       singles, 65,534 of one pair, eight more of 32 singles, one full frame),
       then high. Frames 0 and 1 must be admitted, every later one dropped
       whole, and one marker per frame must leave in order.
     - owed markers and admission past 65,536 frames
     - pass
     - 18.3 s
   * - ``test=close_frames``
     - frame 0 with 128 oversize lines in rows 192 to 255 that close at its
       end, followed with no idle cycle by: part A, a one-pair frame, a frame
       of lines of 26 to 89 rows at even x with a single at x 240, y 0, and a
       frame of one single; part B, the same with three one-pair frames; part
       C, 2,000 one-pair frames and a frame of one single. Every marker and
       event, one marker per frame, and the counters are checked.
     - close tags, close reads after frame starts, frame-end queue
     - pass
     - 29.8 s
   * - ``test=frame_rows``
     - parts A to D: frame 0 with two pairs, two fits and a single in rows 250
       to 255 (part D with twelve more pairs in rows 253 and 254), followed
       with no idle cycle by one, three, two (2 and 127 pairs) or 2,000
       short frames and a full frame; every cluster of frame 0 must be
       reported, with ``LOST`` 0. Part E: twelve 25-pixel clusters in rows 250
       to 255 and six pairs in rows 254 and 255, a one-pair frame, then a
       frame whose rows 0 to 7 are 4,095; each cluster gives its own events or
       counts in ``LOST``, and both outcomes must occur. Part F: a pair in
       rows 252 and 253 of a frame cut at the start of row 255 must be lost.
     - rows-lost rule after short frames
     - pass
     - 46.5 s

Case ``reach`` adds 285.9 us to the limits run, which now ends at 4,375.7 us of
simulated time instead of 4,089.8 us (7.0 % more). The four runs simulate
9,228.6 us against 8,942.8 us before (3.2 % more). Their CPU time was not
measured on a quiet machine. In ``signoff run signoff/clf_top.toml --only
design,bench`` at a load of about 8 on 15 cores they took 220 s in all (run
record ``verification_closure``, section Survivors at the top: case reach).

The partition configuration runs the same four runs, all from its design
description, so a release run counts ``test=overrun`` at both levels. No
cluster of case ``overrun`` reaches a fitter.

Review cases
~~~~~~~~~~~~

The second design review's cases are each run as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - case
     - run
     - what the run does
   * - S1
     - ``test=limits``
     - ``rst_n`` falls in traffic while a table read is outstanding; every
       fitter's tables are read back at a stride of 97 after release and at a
       stride of 211 after a second, 1.5 ns pulse in traffic; frame 0 of case
       ``basic``, fits included, then matches the model exactly
   * - S2
     - ``test=basic``
     - ``evt_ready`` low for 2.25 frames of the workload: markers must leave in
       order, at least one frame must be dropped and its marker marked; the
       order test drops frames 2 and 5 of case ``order`` and checks every
       other frame exactly
   * - S3
     - ``test=limits``
     - a table read of fitter 1 cut by ``presetn``; the next read
       (``THRESHOLD``) and a table read of the next word must each return
       their own data
   * - S4
     - ``test=limits``
     - ``rst_n`` falls while a table read is outstanding; the read must end
       with ``apb_pslverr``, and the accesses during reset must end too

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

Each run that the model-checking note asks for (section Testbench runs from
the counterexamples) is part of a run here.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - run
     - part of
     - how it is done, and where it differs
   * - CE1
     - ``test=limits``
     - ``rst_n`` low in mid traffic, then table reads of every fitter and frame
       0 of case ``basic`` with 36 fits exactly (``DROP_FIT`` 0, no
       ``incomplete``). The bench cannot make one partition leave reset a cycle
       before the top: the synchronizers sit inside ``dut``, all see the same
       edges in RTL simulation, and the bench does not reach inside ``dut``.
       That order is not run.
   * - CE2
     - ``test=basic`` (order)
     - frames 3 to 5 of case ``order``. Frames 3 and 4 have three singles and a
       2x2 fit each, not the single 4-pixel cluster of the note (see the
       choices below). Frame 5 must be dropped, give no event and count its two
       clusters in ``DROP_FRAME_CLUSTERS``. The design sends its marker at the
       frame's end, which the interface allows, so the check that it leaves
       before row 100 was not kept; the run prints where it left.
   * - CE3
     - ``test=basic`` (stall)
     - the workload with ``evt_ready`` low; ``STATUS`` must show every queue
       occupied, then table reads of all four fitters complete while
       ``evt_ready`` stays low
   * - CE4
     - ``test=basic`` (order)
     - frames 0 to 2 of case ``order``, with thirty singles in frames 0 and 1
       and one in frame 2; frame 2 must be dropped
   * - CE5
     - ``test=limits``
     - frame 2 of case ``limits``: a 5x5 fit in rows 251 to 255, exactly
   * - CE6
     - ``test=limits``
     - as the note describes; the read must return 0x040 without
       ``apb_pslverr``
   * - CE7
     - ``test=basic`` (stall)
     - hold set while workload clusters are being fitted, then table writes to
       fitter 2 and by broadcast: both fail and the words read back unchanged
   * - CE8 to CE11
     - ``test=limits``
     - frames 1 to 4 of case ``malformed``, each pattern at columns 0 to 7 and
       again at 248 to 255 of rows 0 to 2, in frames cut in row 5
   * - CE12
     - ``test=limits``
     - frame 0 of case ``malformed``, the first frame after an ``rst_n`` pulse,
       cut in row 12

Checks seen to fail
-------------------

The checks below were each made to fail once on a bad input. The case-file
checks were run on altered copies of the cases. The older port and register
checks were run against a throw-away stand-in for ``clf_top`` that replays the
model's events and emulates the registers, with one fault switched on at a
time. The checks added in this revision were run against copies of the RTL
with one change each, or with altered copies of a case. None of the copies or
the stand-in are part of the project.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - first failure printed
   * - expected.hex without its end line
     - ``expected.hex has no end line``
   * - event in expected.hex moved to another frame
     - ``expected.hex line 2 is not of frame 0``
   * - pixels.hex lines swapped
     - ``pixels.hex line 3 is out of order``
   * - config.hex removed, or frame count too small
     - ``missing config.hex ...``, ``pixels.hex line 284 names frame 2``
   * - slope.hex one word short
     - ``profile.hex and slope.hex must hold 512 words each``
   * - one expected charge changed, or one expected event deleted
     - ``event ... is not among the expected``
   * - expected marker with a wrong cluster count
     - ``marker of frame 2 counts 1 clusters, expected 2``
   * - workload case marked exact
     - ``marker of frame 0 is ..., expected ...``
   * - marker sent before the frame's last event
     - ``marker of frame 0 counts 25 events, 24 were received``, then
       ``lacks 1 events but its marker is not incomplete``
   * - ``evt_data`` or ``evt_valid`` changed during a stall
     - ``evt_data changed while evt_ready was low``, ``evt_valid fell while
       evt_ready was low``
   * - ``evt_valid`` left high through ``rst_n``
     - ``event ... while no frame is open``
   * - ``apb_pready`` high after ``presetn``
     - ``apb_pready not 0 between presetn and the next access``
   * - ``FITS`` one high, ``FRAMES`` one high, ``DROP_FIT`` one high
     - ``counter reset value``, ``FRAMES is 4, 3 frames were started``,
       ``0 clusters gave no event, drop counters and LOST add up to 1``
   * - clearing write ignored
     - ``CLUSTERS after a clearing write``
   * - APB never answers, or a frame's events never sent
     - ``got no apb_pready in 2000 pclk cycles``, ``only 2 of 3 end markers
       arrived``
   * - case ``order`` with one event in frames 0, 1, 3 and 4
     - ``marker ... of frame 2, which must be dropped``
   * - copy of the RTL that never counts ``DROP_FRAME_CLUSTERS``
     - ``DROP_FRAME_CLUSTERS is 0, the dropped frames had 772 clusters``
   * - copy of the RTL with ``STATUS`` bits 7:4 stuck at 1
     - ``STATUS 000000f0 in the stall: a fitter queue is empty ...``
   * - copy of the RTL with ``THRESHOLD`` reset to 0x041
     - ``THRESHOLD reset value ...``, and in the APB reset test ``first read
       after presetn gave 00000041 with apb_pslverr 0, expected THRESHOLD
       00000040``
   * - case ``overrun`` with one pair in its first frame
     - ``the overrun case lost no cluster``
   * - case ``order`` with 416 singles in frame 0
     - ``382 clusters missing in exact frames``
   * - ``patch.hex`` of case ``patched`` without its end line
     - ``case patched: patch.hex has no words or no end line``
   * - copy of the RTL whose fitters start a pass only for the older slot
     - ``frame 1: the two fits of row 11 ended 670 cycles apart, at most 250
       allowed``
   * - copy of the RTL without the residual's floor
     - ``frame 0: event 00c06064807fffd9 is not among the expected`` (case
       ``patched``)
   * - copy of the RTL with mutant 0 of the top's draw (fitter 2 pops a
       cluster during a start division)
     - ``frame 2: event 02c4103c0001c903 is not among the expected`` (case
       ``reach``)
   * - copy of the RTL with mutant 97 (label 184 freed at a cut while
       closing)
     - ``marker of frame 1 counts 64 clusters, expected 65`` (case ``reach``)
   * - copy of the RTL with release 1.3's mutant 108 (entry 30 of the
       equivalence table not rewritten when label 30 is absorbed)
     - ``frame 0: event 800004465b15ae6b is not among the expected`` (case
       ``reach``)

These checks have not yet been seen to fail, because each fault above was
caught by an earlier check first: the dropped-frame marker format, the frame
bits of an event, kind ``11``, the marker's reserved bits, ``LABEL_MISS``
against the label flag, ``STATUS`` after the drain, an unknown
``apb_pslverr``, the five-cycle ``evt_valid`` rule after ``rst_n`` and the
watchdog deadline. Three checks added in this revision have not been seen to
fail either: an event of a dropped frame, a stall with no dropped frame, and
the three markers that must leave within two rows after the order test's
first stall (the altered case above failed on its queue first).

Mutants
-------

The mutant and coverage checks run with every run of the bench. The draw
follows the RTL, so the close tags of release 1.4 changed part of it. The
release 1.4 run (run record ``release_1_4``) caught 29 of the 30 mutants drawn
over all modules (26 needed), with two more proved equivalent, and 16 of the 20
control mutants (14 needed). A run of ``signoff run signoff/clf_top.toml
--only lock,design,bench,coverage,mutants -j 4`` on the same sources gave the
same figures. Release 1.3's survivors 30 (a history gate's clock) and 109
(``next_label`` refilled in every cycle) and its mutant 108 (an equivalence
entry's write enable) are not in this draw. Numbers below are those of the
release 1.4 draw. The survivors, and what stands against each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - answer
   * - 0, ``fit_ctrl``: ``start_state`` bit 0 stuck at 0 where a cluster is
       popped, in fitter 2
     - A second cluster that arrives during the start division overwrites the
       first one's slot. Dispatch takes the fitter with the fewest queued
       clusters and the lowest index, so two clusters in a row reach fitter 2
       only while fitters 0 and 1 each hold at least two more than it and
       fitter 3 at least one more. Frame 2 of case ``reach`` has twelve bands in which six fits
       close together and go to fitters 0, 1, 2, 3, 0 and 1. The third is a
       5-pixel line, so fitter 2 is empty again while the others still work.
       Two 3-pixel fits close together 5 to 10 rows later, and in four of the
       bands both go to fitter 2, the second during the first's start
       division (probe on the scratch copy). With the mutation on a copy of the
       RTL, ``test=limits`` fails with ``frame 2: event 02c4103c0001c903 is
       not among the expected``. Caught.
   * - 23, ``clock_gate``: the enable of the close-tag gate of label 232
       stuck at 0
     - Label 232 then keeps the tag it had at reset and is never read while
       the frame-end queue holds a frame. It is only allocated while labels 0
       to 231 are all taken, and at most 192 were found in use at once (see
       mutant 91). Not reached, and not shown to be unreachable. Survives.
   * - 91, ``labeler_labels``: ``state[i] == ROOT`` stuck at 1 in
       ``label_root``, for label 201
     - Label 201 then reads as its own root when absorbed. It is only
       allocated while labels 0 to 200 are all taken, counting the labels
       allocated in that cycle and the one before, because ``next_label`` is
       the lowest free label other than those two. The most found in use at
       once is 192, which is also the most that the interface's rule allows
       (see below). Not reached, and not shown to be unreachable. Survives.
   * - 94, ``labeler_labels``: ``x_valid`` inverted in ``x_valid && x_cut``
       (the ``touched`` bits at a cut)
     - The ``touched`` bits are cleared at every row end, and every label
       allocated in the new frame's first row is touched, so this one is
       taken as equivalent at the ports. No proof was run.
   * - 97, ``labeler_labels``: ``state[i] != CLOSING`` stuck at 1 in the cut,
       for label 184
     - The label is freed at a cut while it is closing, so its record is never
       read. Frame 1 of case ``reach`` takes rows 0 to 2 of the label tile,
       whose 64 singles in row 2 take labels 127 to 190. The frame is cut two
       pairs into row 4, while all of them are closing (probe on the scratch
       copy). With the mutation, ``test=limits`` fails with
       ``marker of frame 1 counts 64 clusters, expected 65``. Caught.
   * - 99, ``labeler_labels``: ``free_vector[48]`` stuck at 0
     - Equivalent at the top's ports by the count in the labeler note
       (section Running out of labels): no image runs the labeler out of
       labels there. No proof was run.
   * - 108, ``labeler_labels``: ``tag[i] == close_tag`` stuck at 1 in
       ``close_vector``, for label 139
     - Label 139 is then read whenever it is CLOSING, whichever frame is at
       the head of the frame-end queue. That shows only if label 139 closes
       in a later frame while an earlier frame's closes are still being read,
       so 140 labels must be in use at once while the later frame allocates.
       The reader takes the earlier frame's closes one a cycle in the later
       frame's row 0, where no pair reads a record, so labels in use stay
       within a few of the earlier frame's closes at its end. Those are its
       roots, at most 128 when every pair of the last rows keeps the ports
       busy, and the few closes left unread before. By this count the later
       frame of ``close_frames`` takes labels from 128 up for its first few
       runs and frame 0's freed labels after them; the label numbers were not
       traced in a run. Not reached, and not shown to be unreachable.
       Survives.

The mutations were applied by hand to a scratch copy of the RTL outside the
repository, each switched on by its own plusarg, and ``test=limits`` of the
committed bench was run on it (run record ``verification_closure``). Each
fails only in case ``reach``, and the copy passes with no mutation on.

For mutant 91 we looked for an image that makes the labeler allocate label
201, absorb it and then look it up. None was found. The probes and their
figures are in the run record ``verification_closure`` (section Mutant 91:
label 201). Two limits stand against it.

Under the interface's rule the count in the labeler note (section Running out
of labels) can be made tighter. A run of row r that is L pixels long touches at
most (L + 3) / 2 roots of R, and it takes L + 1 of the columns that the new
labels of row r+1 need. Summed over the k runs of row r, at most 128 + k labels
are then in use, and with the note's bound of 256 - k at most 192. Four rows
repeated (a dot at x = 0 mod 4, then at x = 1 mod 4, then at every odd x, then
at x = 2 mod 4) reach exactly 192, with labels up to 192 allocated. No pattern
that we ran held more.

The design holds more only while closed labels wait for the close reader, and
201 labels need at least nine of them at the allocation. The reader takes a
closed label in every cycle in which the pair in stage X leaves it a port,
from the fifth pair of a row on:

* A root that closes at the end of row r leaves at least one empty pair in
  row r under its last run, and an empty pair always leaves the reader a
  port.
* Up to any pair of a row, the labels allocated in that row exceed these
  cycles by at most four, the pairs in which the reader waits after the row
  end. The first record of a new label is written without a read, so the pair
  that ends it leaves a port free unless it merges. The probe found no
  two-row pattern that did better.

The roots at the end of row r-1 and the labels allocated in row r are at
most 128 (the note's count), so 201 labels during row r+1 need at least 69
closed labels left unread from the end of row r-1 or before. Such a backlog can only grow through the four pairs
after each row end, and in every pattern that we ran beside a zone that keeps
the reader's ports busy it did not grow: when those pairs hold no flush, the
first pairs of the busy zone find no record waiting to be written and leave
the reader port A. Closes of a new frame are also held while the frame-end
record before them waits for a place in a full close FIFO, but only until the
classifier takes one record, at most about one window time (80 cycles) for
each of the two frame-end records that may wait, which ends before that
frame's first closes at the end of its row 1. This rests on probes and on the
argument above, not on a proof.

The merger's survivor of the draw before, a clock gate of entry 25 of the
second frame queue, is not in this draw. It was applied by hand to a copy of
the RTL (that gate's enable stuck at 0) and run with ``test=basic``, see the
run record.

Fitter partition
~~~~~~~~~~~~~~~~

The partition's last full sign-off run (``signoff run
signoff/clf_fitter.toml``, mutant check 1,430 s) caught 26 of the 30 mutants
drawn over all modules and 15 of the 20 control mutants, with one and three
more proved equivalent and replaced. Its bench builds the whole top, and a
mutant of ``clf_fitter`` is then in all four fitters. The nine survivors
and the answer to each are listed below.

Each mutant that is now caught was applied by hand to a copy of the RTL outside
the repository and run with the current bench and cases, and was also run from
that sign-off run's mutated netlist (``+signoff_mutant``, current top RTL and
bench). Both failed ``test=limits`` with the same first message, and both
passed with no mutant.

The full set was then run again with every bench run (``signoff run
signoff/clf_fitter.toml --only design,bench,coverage,mutants -j 4``, mutant
check 1,702 s, run record ``verification_closure``). The draw is the same. It
caught 28 of the 30 mutants over all modules and 15 of the 20 control
mutants, with one and three more proved equivalent, and 4 and 7 are now
caught. Survivors 2, 12, 92, 105, 110, 111 and 112 remain as the table
gives. Coverage in that run was 99.70 % of lines (999 of 1,002) and 97.92 %
of branches (471 of 481).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - mutant
     - answer
     - status
   * - 4, ``mac_array``: the residual's floor of -131,072 never applied
     - With the default tables no cluster comes near the floor: in 60,000
       random clusters of up to 25 pixels the lowest v - m was -19,278. The
       new case ``patched`` patches 26 table words so that the first solve
       takes one amplitude to 182,259, and 15 of the 25 pixels of the second
       pass are at the floor. The mutant then reports two ``fit2`` events,
       and ``test=limits`` fails with ``event 00c06064807fffd9 is not among
       the expected``.
     - caught
   * - 7, ``fit_ctrl``: ``slot_state[!finish]`` bit 2 stuck at 1, so only
       the older slot may start a pass
     - The two slots no longer overlap, so a fitter finishes its second
       cluster a whole fit after the first. Results are unchanged. The limits
       run now requires the two 3-pixel fits of every band of frame 1 of case
       ``limits`` to end at most 250 cycles apart. With no mutant they end 27
       to 131 cycles apart. The mutant fails with ``the two fits of row 11
       ended 670 cycles apart, at most 250 allowed`` (eight of the twelve
       bands fail).
     - caught
   * - 2, ``fit_fetch_table``: bit 10 of the write data stuck at 0 at port B
       of the slope SRAM
     - A table access goes to port B only in the cycle after a read on port A
       of the same table. Accesses from the link are at least four cycles
       apart, and lookups run only during a pass, while a table write reaches
       a fitter only when every fitter is idle and dispatch is held. Every
       table write therefore uses port A in any traffic that the interface
       allows, and the 67 slope words with bit 10 set are written and read
       back correctly. This mutant is taken as equivalent under the interface's
       rules. No proof was run. A write in the cycle after a lookup, which the
       interface rules out, would show it at the partition's ports.
     - survives
   * - 12, ``reset_sync``: ``test_mode`` ignored, so the partition always
       takes the synchronized reset
     - It differs only while ``test_mode`` is high. The top bench cannot show
       it: ``test_mode`` opens every clock gate of the top, so the top does not
       work in that mode. In a trial on a scratch copy, ``test_mode`` was
       raised for 20 cycles around a 1.5 ns ``rst_n`` pulse in traffic, and
       with no mutant the top sent dropped-frame markers of frames 4 to 8
       after the pulse. The fitter unit testbench now drops ``rst_n`` in
       ``test_mode`` while a cluster is being received and requires
       ``lnk_credit`` and ``res_valid`` to stay 0. The mutant fails there
       (``lnk_credit 1 and res_valid 0 after rst_n fell in test_mode``). The
       unit testbench is not part of the sign-off run.
     - survives in sign-off
   * - 111, ``solver``: the pivot bypass (``sum_j == pivot``) stuck at 0
     - The reciprocal takes the pivot a cycle later from the stored matrix,
       with the same value. Only the timing changes. In the fitter unit
       testbench at 12 columns a solve takes 133 instead of 131 cycles and a
       lone 25-pixel fit 942 instead of 934, and all 1,280 parameter sets
       still match the model. That testbench now fails a solve longer than
       the 131 cycles of the fitter note (``a solve took 133 cycles``). The
       top bench does not time a fit to the cycle.
     - survives in sign-off
   * - 92, ``mac_array``: bit 0 of ``slot`` inverted when the last slot
       ends
     - ``slot`` becomes 3 instead of 2 while ``slot_valid`` is low, and the
       next pixel loads 0. The columns use ``slot`` only together with
       ``slot_valid``, and the fan-in selects by ``fan_slot``, so no
       accumulator or sum changes. Equivalent by this reasoning. No proof was
       run.
     - survives
   * - 105, ``solver``: ``scale_product_kind == SCALE_L`` stuck at 1 in the
       ``row_ready`` flags
     - A w write has row 6, so it sets no flag. The first position step has
       row 1 and column 0, so it sets ``row_ready[1]``, but only after the
       dot sequence has gone idle, and the next solve's start clears every
       flag before the dot sequence reads one. Equivalent by this reasoning.
       No proof was run.
     - survives
   * - 110, ``solver``: ``sum_kind == DOT_W`` inverted in the write of W to
       entry (3, 0)
     - Column 0 of W needs no dot (W[i][0] is M[i][0]), and the dot sequence
       starts at column 1. z and u dots carry row 6 or column 5. No dot
       writes entry (3, 0) with the mutant or without it. Equivalent by this
       reasoning. No proof was run.
     - survives
   * - 112, ``fit_ctrl``: ``start_wait`` loaded with 3 instead of 1
     - The divider is busy for ten cycles after its start, and the start
       stage leaves its divide state only once the divider is idle. Waiting 3
       cycles first instead of 1 therefore ends in the same cycle.
       Equivalent by this reasoning. No proof was run.
     - survives

With these answers, 28 of the 30 mutants of this draw over all modules were
expected to be caught, and still 15 of the 20 control mutants. The run above
gave exactly these figures.

The new cases add to the limits run only. That run now ends at 4,089.8 us of
simulated time instead of 3,732.3 us. With the basic run (3,090.1 us) and the
workload run (1,390.1 us), the three runs simulate 8,570 us against 8,212 us
before, or 4.4 % more.

Coverage
--------

The same run reached 98.99 % of lines (2,344 of 2,368) and 97.46 % of
branches (997 of 1,023) against 90 % each, with no exclusion. What stays
uncovered is mostly saturation arms that no pixel value reaches, ``default``
arms of full case statements, the ``test_mode`` arms of the reset
synchronizers, the label miss (unreachable at the top, see the labeler note,
section Running out of labels), and a core reset met by an access in a state
that the bench does not hit.

Open items
----------

* No run reaches the case that the frame-end queue's count leaves open
  (labeler note, *Frames*): one-pair frames that alternate the ``label`` flag
  after a frame that ended with every label CLOSING. It needs the labels to
  run out, which no image at the top's ports is taken to do.
* Survivors 94 and 99 of the top's draw are taken as equivalent at the ports
  by argument. Survivors 23 and 91 are not reached by any image found (see
  Mutants: at most 192 labels were in use at once, and they need 233 and
  201), and survivor 108 needs label 139 to close in a frame behind one whose
  closes are still being read, which no run does. None has a proof. The partition's survivors are listed under Fitter partition.
* No case runs the labeler out of labels, and none can at the top's ports:
  the count in the labeler note (section Running out of labels) bounds the
  labels in use under the interface's rule, and the close reader's extra delay
  rests on a port count and a probe, not on a proof. The label flag,
  ``LABEL_MISS`` and the label-choice mutants are therefore not reached by
  this bench; the labeler's unit bench reaches them with closes held.
* With every register started at random, the assertion ``start_into_empty``
  of ``fit_ctrl`` once failed at the first clock edge. The fault was the
  assertions' reset qualification, not the design: they were disabled only by
  the partition's synchronized reset, which itself starts at random for four
  cycles. Every unit's assertions now also wait for ``settled`` of the reset
  synchronizer, and the random-start runs pass (run record
  ``verification_closure``). A copy of ``fit_ctrl`` with the old qualification
  fails at 4 ns with the same start.
* The model self-test's check that the committed cases match the generator
  fails when Python has written its bytecode cache of the model in an earlier
  run in the same checkout. The generator then gives other pixel values in
  case ``basic`` (first at line 1,622 of its pixel file), and the check names
  ``basic/expected.hex`` and ``basic/pixels.hex`` as stale. Without the cache
  it passes, run after run. The cause was not found. CI starts from a clean
  checkout, where the self-test is the first step to load the model.

The workload run's figure follows the RTL of the fitter. The last run of
``signoff run signoff/clf_top.toml --only lock,design,bench`` gave
``bench_fit_interval_cycles`` = 132 against the limit of 250, with 740 fits in
three frames.

Choices where the interface is silent
-------------------------------------

* Reserved register bits read as 0 and ignore writes (``CTRL`` reads 1 after
  all ones are written, ``THRESHOLD`` 0xFFF, ``STATUS`` bits 3:2 and 31:8 read
  0).
* A valid/ready stream never withdraws an event: ``evt_valid`` stays high until
  the event is taken, except under ``rst_n``.
* The first access after ``rst_n`` rises may still meet the core in its
  synchronized reset and then ends with ``apb_pslverr``; it must complete, and
  if it succeeds it must return the reset value. The access after it must
  succeed. The first access after ``presetn`` must succeed and return its own
  data.
* A cluster's events are counted as missing by their last event (single, pair,
  oversize, ``fit1``, or ``fit2`` with ``second`` = 1), so one dropped or lost
  cluster is one count in the drop counters, whatever the number of its events.
* ``CLUSTERS`` counts the clusters that the model counts in its end markers,
  lost ones included.
* Words that have reached the event port's output registers count as having
  left the merger. The design holds two such words while ``evt_ready`` is low,
  so a frame of one event and its marker is no longer open. The order case
  gives the frames that must stay open more words than that.
* A dropped frame's marker may leave at any time after the markers before it,
  up to the frame's end.
* The saturated window for ``fit_interval_cycles`` is the longest run of
  ``STATUS`` reads in which bits 7:4 are all 0, that is every fitter has a
  queued cluster. The figure is the cycles between the first and the last
  fitted cluster received in that window, divided by the fitted clusters less
  one. The run fails when fewer than 16 fitted clusters fall in the window.

What the bench does not check
-----------------------------

* The cycles of one fit (R8) are not visible at the ports. The workload run
  measures the interval between fits at the output, which is the figure that
  the throughput limit binds.
* A table write cut by ``rst_n`` may or may not reach the table, so the bench
  does not read that word back.
* The order in which the partitions leave ``rst_n`` (CE1).
* Scan shift, ``test_mode`` and the ``shift`` clocks are not run by this bench.
* Gate-level runs are run by sign-off and were not run here.

Sign-off configuration
----------------------

``signoff/clf_top.toml`` and ``signoff/clf_fitter.toml`` include the locked
limits of their level. Both modes (``func`` and ``shift``) read the level's
constraints, which pick the mode from ``SIGNOFF_MODE``. The SRAMs are named as
kit macros at both levels, and the top names ``clf_fitter`` as a hardened block
with the views that the flow writes. Scan ports are listed as inserted at
layout, with ``scan_en`` and ``test_mode`` held at 0.

The clock-domain crossings are the APB bridge's request and answer toggles
(synchronizers), the held request and answer words (qualified by those
toggles), both resets (reset synchronizers in each domain), and ``scan_en`` and
``test_mode`` (static within a mode). The crossing check needs a final netlist
and was not run with this bench revision.

Clearing writes
---------------

A W1C write keeps a count or a flag that comes in the cycle of the write
(interface note, *Where requests meet*). The run ``+test=clearing`` stays at
the ports.
The cycle in which a write acts inside the core depends on the bridge's
synchronizers, so the case never counts core cycles. It runs two trials for
each of five offsets, after the same resets and from the common period of
``clk`` and ``pclk``, with the same pixels and ``evt_ready`` held low. Trial A
reads each W1C register at a set time and trial B writes it at that time, and
both read everything at the end. The read of trial A holds what counted
before the write's cycle, so A's read plus B's last read must equal A's last
read, exactly, at every offset. Each offset sends the pixels one cycle later,
so the events cross the write's cycle.

.. list-table:: Steps that landed in the clearing write's cycle
   :header-rows: 1
   :widths: 30 40 30

   * - register
     - stepped by
     - steps at offsets 1 to 4
   * - ``FITS``
     - a fit sent to a fitter
     - 1 0 0 0
   * - ``DROP_FIT``
     - a fit with no fitter free
     - 1 0 1 0
   * - ``DROP_EVENTS``
     - an event dropped for a full queue
     - 1 1 1 1
   * - ``CLUSTERS``
     - ``count_cluster`` and ``close_lost``
     - 1 2 0 0
   * - ``LOST``
     - ``count_lost`` and ``close_lost``
     - 1 2 0 1
   * - ``DROP_FRAME_CLUSTERS``
     - a cluster of a dropped frame
     - 1 1 1 0
   * - ``FRAME_FLAGS`` bits 0, 3, 4
     - the end of a dropped short frame
     - set in the write's cycle at offset 3, kept

The run loads the fit tables before its trials. ``LABEL_MISS`` and the label flag cannot be reached from the ports,
since no image runs the labeler out of labels (labeler note, *Running out of
labels*), and the long flag needs a full frame in every trial. The run only
checks that these stay 0. The access times are set for the present RTL's
latencies, so a change that moves them makes the run fail with "no offset put
a step of N in the clearing write's cycle".

The unit testbench of the APB bridge and ``csr`` covers the rest exactly. It
raises the counting inputs for the one cycle in which ``csr`` decodes the
clearing write, checks that the write was decoded in that cycle, and reads the
register back. Its 17 cases cover every W1C counter with a step of 1
(``CLUSTERS`` and ``LOST`` from each input), a step of 2 for ``CLUSTERS`` and
``LOST``, and each ``FRAME_FLAGS`` bit, ``LABEL_MISS``, the label and the long
flag included. Saturation in the clearing cycle is exercised by neither bench.

Frame ends, rows and stalls
---------------------------

The runs ``frame_ends``, ``pause_lost``, ``cut_identity``, ``stall_wrap``,
``close_frames`` and ``frame_rows`` drive their own pixels and keep every event, so each checks the markers of
any number of frames. Each frame is given an outcome: exact (marker and
events as listed), either (exact, or dropped whole with the marker that the
interface gives a dropped frame), dropped, or own (checked by the run). A
frame without clusters that ends while two frames are open is dropped by the
interface's admission rule, so the one-pair and 32-pair frames of
``frame_ends``, frames 1 and 2 of ``cut_identity`` and the short frames of
``close_frames`` and ``frame_rows`` take either outcome, as does the last
frame of ``frame_rows`` part E.
The fit events of the twelve 25-pixel clusters are computed one cluster at a
time by the reference model with the default tables, by
``tb/gen_fit_words.py``, which writes them into the testbench. Part E of
``frame_rows`` takes the words of ``pause_lost``'s clusters moved down by 210
rows, since a fit is made in window coordinates. The reference model run
for the clusters at row 250 gave the same 23 words.

* ``cut_identity`` finds every one of the twelve clusters in ``LOST`` at each
  of its four cut points, since the next frame's first word comes one idle
  cycle after the cut. Its "reported from its own pixels" branch is therefore
  not reached.
* ``frame_ends`` requires frame 0's 128 singles with ``LOST`` 0, which is
  stricter than the interface, since close-FIFO losses would be allowed.
  ``close_frames`` likewise requires frames 0, 2 and 4 whole with ``LOST`` 0,
  where the admission rule would allow frame 2 or 4 to be dropped if frames 0
  and 1 were both still open when its first cluster is classified.
* In ``close_frames`` part C, 1,999 of the 2,002 frames were dropped, so its
  one marker per frame is checked mostly on dropped markers.
* ``frame_rows`` fails on the RTL of release 1.4 in parts A to D (frame 0's
  marker ``4000000800010005`` against ``4000000000060005``, ``LOST`` 4 and
  ``FITS`` 0 in parts A to C, ``LOST`` 16 in part D, where the run stops at
  its limit of 20 failures). Parts E and F, run alone in the simulator on
  that RTL, fail too (part E with ``LOST`` 18 and no fit reported, part F
  with the pair reported and ``LOST`` 0). A copy of the mended classifier
  that never loses a full frame's record once the writer has left its frame
  passes parts A to D and F and fails part E, where it fits all twelve
  clusters, five of them from rows that frame 2 had written.
* Part E's split (the six pairs and the first six fits reported, six fits
  lost in the classifier from row 1, pair 100 of frame 2) depends on fit
  times and link credits, and part F on the close path's delay: with six
  idle cycles before the next frame the pair is still lost, with eight it
  is reported. A correct design that is faster there would fail these
  parts.
* ``frame_rows`` simulates 3.79 ms. It took 46.5 s of CPU (Verilator, one
  core) in the first release run of release 1.5 and 16.6 s in the second,
  which ran on another machine, and the eleven runs took 289 s and 133 s,
  against the sign-off command's guidance of 40 s for all runs together.
* Part D has twelve added pairs, not more: with more, the labeler's close
  FIFO drops closes in frame 0's burst (15 added pairs lost one on release
  1.4 with idle cycles after frame 0).
* The assertion ``tag_unique`` was seen to fire on a bad input: the labeler's
  unit testbench on a scratch copy of the RTL in which the close tag never
  advances stopped with "close tag 0 of the frame in stage X is still
  queued".

Verification
============

The top-level testbench (``tb/clf_tb.sv``) drives ``clf_top`` at its ports
only, as instance ``dut``, and checks what leaves the ports against the
interface note and the plan. It was written from those two documents, not from
the RTL. Sign-off builds it in Verilator and runs it once for each entry of the
bench's plusargs in ``designs/clf_top.json``. The partition configuration
``designs/clf_fitter.json`` runs the same bench with ``u_fitter0`` as the
instance under test.

Stimulus
--------

Each run reads one or more cases from ``tests/cases/`` with ``$readmemh``,
paths counted from the project's root:

* ``tables/profile.hex`` and ``tables/slope.hex``, 512 words each, are written
  to all four fitters by broadcast table writes with ``CTRL.hold`` set, then
  read back from every fitter at a stride.
* ``NAME/config.hex`` gives the threshold, the number of frames, the background
  value, the exact flag, and for every frame the number of pairs and the idle
  cycles before it.
* ``NAME/pixels.hex`` lists the pixels that differ from the background, sorted
  by frame, row and column.
* ``NAME/expected.hex`` lists the reference model's events and end marker of
  every frame.

The bench checks each file's length, order and end line before it drives a
pair, and stops with ``BENCH FAIL`` when one is missing or malformed.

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
       event of that frame
   * - exact cases
     - with ``evt_ready`` held at 1, every frame's events equal the model's as a
       multiset and every marker equals the model's word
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

The assertions in the RTL run in every bench run, among them the two-cycle read
rule on every 512x32 read port (``read_a_spacing``, ``read_b_spacing`` and the
capture assertions in the table and cluster-buffer memories). A failed
assertion fails the run.

Runs
----

A run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with
the reason and stops with ``$fatal``. Times are wall-clock seconds of the
Verilator binary that sign-off built, one core each, 36.6 s for the nine runs.

.. list-table::
   :header-rows: 1
   :widths: 14 48 16 12 10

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
     - 4.1 s
   * - ``test=basic``
     - every register: ID, reset values, address bits 1:0, read-write fields,
       writes to read-only registers, failing addresses, table addresses of
       fitters 4 to 7, table writes without hold; then case ``basic`` exactly
     - register map
     - pass
     - 3.7 s
   * - ``test=tables``
     - table writes refused without hold, words read back unchanged; the first
       two frames of case ``basic`` with ``THRESHOLD`` written to 0 at row 100
       and to 0xFFF at row 200 of frame 0, so frame 0 must match the model and
       frame 1 must give no cluster
     - R3, R5
     - pass
     - 3.3 s
   * - ``test=stall``
     - the first three frames of case ``workload``; at row 12 a table write
       without hold, then hold set while the fitters are busy, writes refused
       and words unchanged; from row 60 ``evt_ready`` low for 2.25 frames with
       status, counter and table reads; then a random ``evt_ready``
     - R4, R5, S2
     - pass
     - 3.9 s
   * - ``test=reset_core``
     - case ``basic``; in frame 0 an event is held at the port with
       ``evt_ready`` low, then a table read is cut by ``rst_n``; register and
       table accesses during reset; a read in the first ``pclk`` cycle after
       release; two bright rows without ``pix_sof``; tables read back; a 1.5 ns
       ``rst_n`` pulse in traffic; frame 0 replayed exactly
     - R6, S1, S4
     - pass
     - 3.0 s
   * - ``test=reset_apb``
     - a broadcast table write cut by ``presetn``; a table read cut by
       ``presetn`` in traffic; a one-cycle ``presetn`` pulse; an access in the
       first ``pclk`` cycle after each; frame 0 of case ``basic`` exactly
       throughout
     - R6, S3
     - pass
     - 2.4 s
   * - ``test=limits``
     - case ``limits`` exactly; a 20 ns ``rst_n`` pulse and a read in the
       first ``pclk`` cycle after it; case ``malformed`` (short and long
       frames) exactly
     - R11, R12, resynchronization on ``pix_sof``
     - pass
     - 6.3 s
   * - ``test=labels``
     - case ``labels`` exactly: dot grid, merging U and V shapes over five frames
     - R1, R11
     - fails, listed in ``tb/pending``
     - 6.0 s
   * - ``test=onepix``
     - case ``onepix`` exactly
     - R7
     - pass
     - 4.0 s

The partition configuration runs ``workload``, ``basic``, ``tables``,
``stall``, ``reset_core`` and ``onepix``, the runs that exercise the fitters.

Checks seen to fail
-------------------

The checks below were each made to fail once on a bad input. The case-file
checks were run on altered copies of the cases. The port and register checks
were run against a throw-away stand-in for ``clf_top`` that replays the
model's events and emulates the registers, with one fault switched on at a
time. Neither the copies nor the stand-in are part of the project.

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

On the RTL, ``test=labels`` shows the exact-case, marker, accounting and
``CLUSTERS`` checks failing on a real loss (see below).

These checks have not yet been seen to fail, because each fault above was
caught by an earlier check first: the dropped-frame marker format, the frame
bits of an event, kind ``11``, the marker's reserved bits, ``LABEL_MISS``
against the label flag, ``STATUS`` after the drain, an unknown
``apb_pslverr``, the five-cycle ``evt_valid`` rule after ``rst_n`` and the
watchdog deadline.

Mutants
-------

Sign-off's mutant check needs every run to pass with no mutant on, and
``test=labels`` does not. We therefore ran the mutants once from a scratch
copy of the configuration without ``test=labels`` (``signoff run ... -j 3
--only mutants``, 1,406 s). It caught 24 of the 30 mutants drawn over all
modules, against the 26 needed, and at least 14 of the 20 control mutants.
The survivors over all modules were:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - what answers it
   * - ``fit_ctrl``: ``start_state`` bit 0 stuck at 0 where a cluster is popped
     - a case that sends two small clusters to one idle fitter within a few
       cycles, so the second arrives while the first's start division runs
   * - ``classifier_window``: one bit of the allowed-pixel mask stuck at 0
     - a case with a cluster of at most 25 pixels reaching row 3, column 19 of
       its window, so the region growth must pass that position
   * - ``merger_skid``: ``evt_valid`` without reset
     - ``test=reset_core`` now cuts ``rst_n`` while an event is held at the
       port with ``evt_ready`` low
   * - ``labeler_loop``: an equivalence compare inverted; ``labeler_close``:
       ``record_drop`` stuck at 0
     - ``test=labels``, once it passes
   * - ``classifier``: the frame-end record counted in ``frame_clusters``
     - none found: the count is copied to the marker before the frame-end
       record could add to it, so we take this one as equivalent, though no
       proof was run

The four control survivors were all in ``labeler_labels`` (label allocation
and free), which ``test=labels`` exercises. The first two rows need new cases
from the case generator.

Open items
----------

* ``test=labels`` fails (listed in ``tb/pending``). In frame 0, a dot at every
  other column of every other row, 6,143 of the 16,384 one-pixel clusters never
  give an event and are counted in ``LOST``, and in frame 1 18 of 66 clusters are lost. The accounting check
  holds, so the loss is reported correctly, but the case is exact and the model
  loses nothing. The cause lies between the labeler's closes and the
  classifier.
* The mutant check is unmet (listed in ``tb/pending``) for the reasons above.
* With every register started at random (``+verilator+rand+reset+2``), the
  assertion ``start_into_empty`` in ``fit_ctrl`` fails at the first clock
  edge, before the partition's reset has acted. Sign-off's gate-level runs
  start the same way, so the assertion should be disabled until the reset has
  been applied once.

The workload run's figure follows the RTL of the fitter, which was still
changing while these runs were made. The last run of ``signoff run
signoff/clf_top.toml --only lock,design,bench`` gave
``bench_fit_interval_cycles`` = 132 against the limit of 250, with 740 fits in
three frames and 738 of them in the saturated window. Earlier runs on older
fitter RTL gave 125 and 183.

Choices where the interface note is silent
------------------------------------------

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
* Scan shift, ``test_mode`` and the ``shift`` clocks are not run by this bench.
* Gate-level runs and coverage are run by sign-off and were not run here.
  Mutants were run once, as recorded above.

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
and has not been run, so the register names in those entries are still to be
matched against the first one.

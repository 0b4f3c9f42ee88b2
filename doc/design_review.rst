Design review
=============

The plan was reviewed before design work by working concrete cases through it,
a second set of cases was worked through the plan and the requirements
later, a third set against the figures of release 1.1, a fourth against
the RTL and checks of release 1.2, and a fifth against the RTL of release 1.3. Each finding below has its failing case in a sentence, its severity, the
fix or the reason for none, and the test or run that covers it. Run names are
the testbench's ``+test=`` values and the records in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A label absorbed by a merge is never freed, or closes as a stale
       one-pixel cluster; 256 labels are gone after about ten frames of
       merging clusters.
     - high
     - The absorbed label is marked, never closed or reported, and freed
       without a record at the end of the row after the merge row.
     - labeler Murphi model; ``+test=limits`` (the labels case: U and V clusters
       over several frames, every label free after each frame)
   * - R2
     - The frame barrier stops the classifier at every frame boundary, and a
       six-row cluster at the top of the next frame loses its rows.
     - high
     - The classifier never waits on the event path; three clusters at most
       queued per fitter; the merger holds the next frame's events in a
       32-event queue.
     - link Murphi model; ``+test=workload`` (back-to-back frames, no lost
       cluster)
   * - R3
     - The labeler and the classifier apply the threshold at different times,
       and an enclosed pixel is counted twice.
     - medium
     - Cluster flags stored in the stripe word; the threshold takes effect at
       ``pix_sof``.
     - ``+test=basic`` (threshold written mid-frame)
   * - R4
     - A table access hangs behind a stalled event stream.
     - medium
     - One ``lnk`` and one ``res`` credit kept for configuration; answers
       bypass events and the frame barrier.
     - ``+test=basic`` (table and status reads with ``evt_ready`` low)
   * - R5
     - A table reload during traffic mixes old and new entries.
     - medium
     - Table writes only with dispatch held and every fitter idle, otherwise
       ``apb_pslverr``.
     - ``+test=basic`` (load with and without hold, write while busy)
   * - R6
     - The bridge cannot give the stated outcome when one reset acts alone.
     - high
     - Core half reset by ``presetn`` only; it answers ``apb_pslverr`` during a
       core reset; toggle handshake with a sequence bit.
     - ``+test=limits`` (each reset alone in mid traffic, an
       access in the first cycle after each)
   * - R7
     - The two-spot normal matrix is singular for 3 to 5 pixels and for
       one-electron clusters.
     - high
     - Fixed diagonal damping and a floor on every pivot (fit note).
     - fit vectors in the fitter unit bench; ``+test=basic``
       (3, 4 and 5 pixel and single-electron clusters)
   * - R8
     - 15 cycles per iteration is too little for solve, fan-in and refill.
     - high
     - 60-cycle serial budget per iteration; a fit takes at most
       3,840 / ``COLUMNS`` + 240 cycles.
     - ``+test=workload`` (``FIGURE fit_interval_cycles``); fitter unit bench
       cycle count
   * - R9
     - An early SRAM clock tap breaks the skew budget.
     - medium
     - No intentional offset; 512x32 reads take two cycles with an assertion.
     - assertions on every 512x32 read port in every bench run; skew at every
       corner in the sign-off runs
   * - R10
     - Region T is too small for six SRAMs and the labeler.
     - high
     - Labeler and its SRAMs in a deeper band under T; T and band sized from
       the first synthesis; notch kept at a fifth.
     - placement runs of clf_top with utilization by region
   * - R11
     - The row buffer has no background code, and labels return a row late.
     - medium
     - Row-buffer entries with a valid bit for each pixel (one label serves
       both pixels of a pair, because both always take the pair's root);
       closed labels freed at close.
     - labeler Murphi model; ``+test=limits`` (the labels
       case: dot-grid frame)
   * - R12
     - The 18-bit charge wraps on large clusters.
     - low
     - Charge and count saturate on add and merge; the oversize event says so.
     - ``+test=limits`` (full-scale blob)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An asynchronous reset assertion clears SRAM address and enable
       registers inside the macro's setup and hold window and disturbs the
       kept tables; the bridge's halves clear while the other samples them.
     - high
     - Assertion and release of every reset are synchronized in each domain;
       SRAMs are disabled two cycles before the registers are reset; the
       direct path is kept for ``test_mode`` only.
     - recovery and removal checks in the sign-off timing runs;
       ``+test=limits`` (tables read back after ``rst_n``)
   * - S2
     - An output stall longer than a frame overruns the frame-end tokens, and
       markers go missing or events appear under the wrong frame.
     - high
     - At most two open frames; later frames are dropped whole and counted;
       every owed marker is sent in order, marked ``dropped``.
     - link Murphi model; ``+test=basic`` (stall over
       several frames, with the order case)
   * - S3
     - After a ``presetn`` pulse an old table answer completes a new read with
       wrong data.
     - high
     - The outstanding flag, tag and copied request live in ``csr``, reset by
       ``rst_n`` only; ``csr`` finishes the old request and discards its
       answer before it takes a new one.
     - link Murphi model; ``+test=limits`` (``presetn`` during
       a table read, then a read of another word)
   * - S4
     - ``rst_n`` during an outstanding table access leaves ``apb_pready`` low
       until ``presetn``.
     - high
     - The core half ends an outstanding request with ``apb_pslverr`` when it
       sees the core reset, latched so a short pulse is not missed.
     - link Murphi model; ``+test=limits`` (``rst_n`` during a
       table access); bridge unit bench

After release 1.1
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The specification split the flat 0.8 ns of clock skew into 0.3 ns
       inside a partition and 0.4 ns in the top, as if the two spreads added.
       The top's own registers spread 0.627 ns at the slow corner, over their
       share, while the flat skew is 0.631 ns.
     - low
     - The split is derived again from the arrival windows. The partitions'
       sinks arrive inside the top's spread, so the flat skew is the top's
       spread and the overhang (0.004 ns). The shares are now 0.1 ns inside a
       partition and 0.7 ns in the top (specification, *Timing budget*).
     - flat clock-tree check at every corner in every full sign-off run
       (``release_1_1``, ``main_signoff``), which judges the flat 0.8 ns
       only; the shares are read from its sink list and from the flow's
       clock-tree reports, and no check judges them
   * - T2
     - The plan gave the top 3.0 ns of the 5.1 ns insertion without saying at
       which sinks. The top's own registers arrive at up to 3.301 ns at the
       slow corner, over that share if it counts at them.
     - low
     - The top's share is now the insertion to a partition's clock pin, so
       that a partition's sinks stay within 5.0 ns; the top's own sinks have
       no partition part and are held to the flat 5.1 ns (specification,
       *Timing budget*). The pins were reached at about 1.6 to 1.7 ns.
     - flat clock-tree check at every corner in every full sign-off run
       (``release_1_1``, ``release_1_2``), which judges the flat 5.1 ns; the
       pin arrival is derived from the flat sink list and the partition's
       own arrival, and no check judges the shares

After release 1.2
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A full frame whose 128 singles close at its end, followed at once by two
       32-pair frames: the third frame end overwrote the second entry of the
       labeler's two-entry frame-end queue, one marker was lost and every later
       frame was numbered one too low. 201 one-pair frames in a row did the
       same, since the classifier took two cycles for each frame-end record.
     - high
     - Frames that end before their second row end can have no close, so a run
       of them with equal flags shares one entry of an eight-entry queue; the
       classifier begins and ends a frame without clusters in one cycle
       (labeler note, *Frames*; classifier note, *Frames*).
     - ``+test=frame_ends``; labeler and classifier unit benches
   * - F2
     - Twelve 25-pixel clusters wait for the window while ``pix_valid`` is low
       for 5,000 cycles in row y_min + 7: six were counted lost, because the
       rule aged the row by clock cycles, not by the pairs written.
     - medium
     - The rule judges row y_min + 7 by the pair of the last word written
       (classifier note, *Rows overwritten*).
     - ``+test=pause_lost``; classifier unit bench
   * - F3
     - A cluster of a cut frame still waiting when the writer was two frames on
       was read as current, from rows that the later frame had written.
     - high
     - The classifier counts the writer's frames, and a record of a frame cut
       short is lost once the writer has left that frame (classifier note,
       *Rows overwritten*).
     - ``+test=cut_identity``; classifier unit bench
   * - F4
     - 65,536 frame ends in one output stall: the owed markers, a difference of
       16-bit frame numbers, read 0, so frame 65,536 was admitted into frame 0's
       queue and the owed markers were lost.
     - high
     - The merger counts the owed markers in 56 bits and tells the classifier
       whether a frame may be admitted (top-level units note, *End markers*).
     - ``+test=stall_wrap``; merger unit bench
   * - F5
     - The CI route check read the router's DRC report written before the
       routed repair and the trunk ECO, so a fault laid down by the last
       routing of either level passed.
     - medium
     - The router's DRC check runs on each level's final routed database and
       the route check reads that report.
     - ``make test-route-checks`` (CI step ``ci-route-test``)
   * - F6
     - The trunk rule and the trunk check ended at the clock gates, so the
       buffer levels below a gate that clocks more than eight registers were
       on the default rule and checked by nothing.
     - medium
     - A gate whose registers spread more than 200 um gets a copy for each
       further group, and the rule and the trunk check run through the gates
       to the last buffer level before the registers (note *Physical design*,
       section Clock).
     - ``make trunk-check``, ``make test-checks``; ``make eq-check-top``

After release 1.3
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F7
     - A full frame whose 128 oversize lines close at its end, a one-pair
       frame, then a frame of vertical lines that keep both record ports busy:
       its single at x 240, y 0 closed at its second row end with the frame
       parity of frame 0 while frame 0's closes were still being read, and was
       sent as an event of frame 0 (frame 0's marker counted 129 clusters).
     - high
     - Every frame that reaches its second row end takes a new 4-bit close
       tag, kept by its closing labels and its queue entry, and the close
       reader serves only the tag at the head of the frame-end queue (labeler
       note, *Frames*).
     - ``+test=close_frames`` parts A and B; assertion ``tag_unique``
   * - F8
     - The same full frame followed by 2,000 one-pair frames with no idle
       cycle: close reads paused four cycles after every frame start, so
       frame 0's closes were never read, the frame-end queue filled after
       1,793 frames and 208 markers were lost.
     - high
     - Close reads pause only after a row end, which the row-end flush needs.
     - ``+test=close_frames`` part C; assertion ``end_queue_bound``

After release 1.4
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F9
     - A full frame with two pairs, two fits and a single in rows 250 to 255,
       then a one-pair frame and a full frame: the writer was two frames on
       when the records were read, so the pairs and fits were counted lost
       although no later frame had written their rows (frame 0 marker
       ``0x4000000800010005``, ``LOST`` 4).
     - high
     - After its frame, a record of a full frame is lost only once a later
       frame has written row y_min - 248, or nearly so, and a record of a frame
       cut short at once. The classifier keeps the newest frame to write each
       of rows 1 to 7 and the newest full frame (classifier note, *Rows
       overwritten*).
     - ``+test=frame_rows``; classifier unit bench, frames 37, 41 and 65,579

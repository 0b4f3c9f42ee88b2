Meiktila-CLF specification
==========================

Meiktila-CLF is the cluster labeler and two-spot fitter of an electron-counting
camera readout chip. It takes the corrected pixels of one 256 x 256 sensor tile,
two per cycle at 125 MHz, groups the pixels above threshold into 8-connected
clusters, centroids the one- and two-pixel clusters, fits the larger ones with a
two-spot model, and sends one event per electron, in frame order, on a 64-bit
stream. It is built in IHP SG13G2 for ten years of continuous duty.

What is seen at the ports, registers and links is specified in the interface
note. The fixed-point fit is specified in the fit note, the labeler pipeline in
the labeler note, and the physical design in the physical design note. This note
gives the structure, the clocking and reset behaviour, the numbers we chose and
how they were derived.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 50 10 10

   * - level
     - instances
     - units
     - SRAMs
     - cells planned
   * - ``clf_top``
     - one
     - ``stripe_buffer``, ``labeler``, ``classifier``, ``merger``,
       ``apb_bridge``, ``csr``, ``link_stage``
     - 6 x 256x32
     - 20,000
   * - ``clf_fitter``
     - ``u_fitter0`` to ``u_fitter3``
     - ``link_rx``, ``cluster_buffer``, ``fit_fetch``, ``mac_array`` of
       ``mac_column``, ``solver``, ``fit_ctrl``, ``result_tx``
     - 3 x 512x32
     - 27,000 each

The SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and
``RM_IHPSG13_2P_512x32_c2_bm_bist``. SRAMs, clock gates and synchronizers sit
behind wrappers (``sram_2p_256x32``, ``sram_2p_512x32``, ``clock_gate``,
``sync_2ff``, ``reset_sync``). The SRAM wrappers tie the BIST inputs inactive
and ``A_DLY`` and ``B_DLY`` to 1, and take a ``mem_enable`` input that blocks
every access while reset is applied.

The sizing parameter is ``COLUMNS``, the number of multiply-accumulate columns
in each fitter. It is a parameter of ``clf_fitter`` whose default is the
product's value, because the top instantiates the partition without an
override. Its choice is recorded in the run records.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - logic
   * - ``clk``
     - 8.0 ns
     - 40 ns
     - everything except the APB slave's pclk half
   * - ``pclk``
     - 20 ns
     - 40 ns
     - APB slave and its side of the handshake

The two clocks are asynchronous. In ``shift`` both ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz. In ``func`` both are held at
0. ``test_mode`` makes every clock gate transparent and lets ``rst_n`` and
``presetn`` reach the flops directly.

Every reset is synchronized in each domain that it resets, for assertion and
release alike. ``reset_sync`` catches the raw reset in one flop that is cleared
asynchronously, so a pulse shorter than a cycle is seen, and passes it through
four plain flops. Its ``mem_enable`` output falls after two of them and its
``rst_n`` output after four, so every SRAM is disabled two cycles before the
registers that drive its address and enables are reset. An asynchronous clear
in the middle of an SRAM access could otherwise disturb stored words, and the
tables must survive ``rst_n``. The clock must run during reset.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - synchronizer
     - domain
     - resets
   * - ``rst_n`` in ``clk``, top
     - ``clk``
     - every ``clk`` register of the top except the core half of ``apb_bridge``
   * - ``rst_n`` in ``clk``, each fitter
     - ``clk``
     - the partition; a partition can leave reset a cycle before or after the top
   * - ``presetn`` in ``clk``
     - ``clk``
     - the core half of ``apb_bridge``
   * - ``presetn`` in ``pclk``
     - ``pclk``
     - the pclk half of ``apb_bridge``

Reset of one domain alone:

* ``rst_n`` alone returns every ``clk`` register at both levels to reset, except
  the bridge's core half. SRAM contents are kept. Every credit is granted again
  by its receiver after that receiver's reset, and every sender starts from
  zero credits, so nothing is sent into logic that is still in reset. The
  core half sees the core's ``mem_enable`` synchronously, answers
  ``apb_pslverr`` for an access that arrives while the core is in reset, and
  ends with ``apb_pslverr`` an access that was outstanding in the core when the
  reset began. It keeps that event latched until it has answered, so a short
  pulse is not missed.
* ``presetn`` alone returns both bridge halves to idle. The outstanding-request
  flag, the tag of the outstanding table access and the copied request live in
  ``csr``, which ``presetn`` does not reset. A request already taken by ``csr``
  is completed there and its answer discarded, and ``csr`` takes no new request
  until then. An old answer therefore never completes a newer access.

Data flow
---------

1. Pixels are registered at the pins. There is no ready, and a pair is taken in
   every cycle. Short and long frames set status bits, and the design
   resynchronizes on the next ``pix_sof``.
2. ``stripe_buffer`` is a ring of eight rows in four 256x32 SRAMs. Row r goes to
   SRAM (r mod 4), word 128 x ((r / 4) mod 2) + pair. A word holds both pixels
   and two flags that say whether each pixel joined a cluster, so the classifier
   never applies the threshold again (review finding R3). Port A writes, and
   port B serves the classifier, which can read four rows in one cycle.
3. ``labeler`` labels two pixels a cycle in one pass and never stalls. Its
   pipeline, tables and close and free rules are in the labeler note.
4. ``classifier`` takes closed clusters in order, makes the events of one- and
   two-pixel clusters and oversize clusters itself, and sends the pixel list of
   each cluster of 3 to 25 pixels, at most 6 rows high and 25 wide, to the fitter
   with the fewest queued clusters that has room and credits. It never waits on
   the event path.
5. Each fitter has one 64-bit credit-based link in and one out. Configuration
   flits and answers share the links and have a credit of their own.
6. ``clf_fitter`` buffers clusters as offset-indexed pixel lists, fetches the
   profile and slope tables through a FIFO, and runs exactly four fixed-point
   Gauss-Newton iterations of a two-spot fit (the fit note).
7. ``merger`` returns events in frame order with at most two open frames, and
   passes configuration answers to ``csr`` ahead of events.
8. Events leave through a registered skid buffer at the pins.

Chosen numbers
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - quantity
     - value
     - reason
   * - ``lnk`` credits per fitter
     - 8
     - covers the round trip of about eight cycles (two register stages each way
       and the FIFO) at one flit a cycle; one is kept for configuration
   * - ``res`` credits per fitter
     - 4
     - a fitter sends at most two events per fit of at least 100 cycles; one is
       kept for configuration
   * - clusters queued per fitter
     - 3
     - one in the fit, one fetched and one arriving keep a fitter busy, and
       bound the drain of a frame (see below)
   * - merger frame queue
     - 32 events, two queues
     - derived below
   * - fitter cluster buffer
     - 512 words
     - three clusters of at most 26 words; the rest of the SRAM is unused
   * - scan chains
     - 8 per fitter, 24 in the top (23 on ``clk``, 1 on ``pclk``)
     - at most about 1,000 flops a chain, one clock domain each; the top's first
       synthesis held about 16,200 flops on ``clk`` and the partition's 6,100
   * - ``THRESHOLD`` reset value
     - 64
     - above the noise of a corrected 12-bit pixel; software sets it

The formats of events, flits and registers are in the interface note, and the
fit's fixed-point formats, damping, pivot floor and one-or-two-electron decision
rule in the fit note.

Throughput
----------

Pixels arrive at 250 Mpixel/s, two per 8 ns cycle, so a frame of 32,768 pairs
takes 262 us with no blanking. The design needs one fit every 250 cycles over
the four fitters, so one fitter may take at most 1,000 cycles for a 25-pixel
cluster. The multiply-accumulate work of one fit is about 3,840 / ``COLUMNS``
cycles (four iterations of 25 pixels and about 38 products), and the serial part
of each iteration (fan-in of the 27 sums, solve and refill) is budgeted at 60
cycles, so a fit takes at most 3,840 / ``COLUMNS`` + 240 cycles: 560 at 12
columns and 880 at 6. The fitter note gives the formula of the implementation.
``COLUMNS`` is chosen by cell count among the values that keep the fit within
1,000 cycles.

Frame drain and the merger queues
---------------------------------

A frame's end marker can leave only when every fit dispatched in that frame has
returned. With at most three clusters queued per fitter, the drain after the
frame's last dispatch is at most three fit times, about 1,700 cycles at 12
columns or 13 rows. Events of the next frame arrive meanwhile. Fit results wait
in their fitter when the next frame's queue is full, and are never lost. Local
events (single, pair and oversize) are dropped and counted when the queue is
full. We size each queue for one local event per 64 cycles on average over a
drain, which gives 27 events; the queue holds 32. The two queues are used in
turn by even and odd frames.

An output stall longer than a frame would otherwise overrun the frame barrier.
The merger therefore keeps at most two frames open. A frame that starts while
two are open is dropped whole and counted, and its end marker is still sent, in
order, with the ``dropped`` flag. The classifier keeps running at full rate
meanwhile, so clusters are never fetched from overwritten rows of the stripe
buffer because of a stall.

SRAM timing
-----------

The kit's slow Liberty gives 5.3 to 5.4 ns from clock to DOUT for the 256x32
and 6.6 to 6.9 ns for the 512x32, so 6.1 and 7.5 to 7.8 ns after the 1.134
derate. Every DOUT goes straight into a register placed at the macro's pins,
with no logic between. That leaves about 1.3 ns for the 256x32 but nothing for
the 512x32, so a 512x32 port is read at most every other cycle and its DOUT
register loads in the second cycle. The constraints give these paths a
multicycle of two, and an assertion on every 512x32 read port checks the rule in
simulation. No SRAM clock is tapped early (review finding R9).

Timing budget
-------------

The slow corner (slow_1p08V_125C, maximum RC) checks setup with end-of-life late
derates of 1.05 x 1.08 = 1.134 on data cells, 1.05 x 1.04 = 1.092 on clock cells
and 1.05 on nets, and 0.95 early. The fast corner (fast_1p32V_m40C, minimum RC)
and the typical corner use 1.05 and 0.95. Uncertainty is 0.24 ns for setup and
0.05 ns for hold, so an 8 ns register-to-register path has about 6.6 ns of slow
library delay. Port budgets count from the mean clock arrival: 3.2 ns on
``pix_*``, 4.4 ns on ``evt_*`` each way, 9 ns on ``apb_*`` each way. The
partition links are registered on both sides, and the top owns about 60% of the
period between the registers.

Clock tree targets are 5.1 ns insertion and 0.8 ns skew across the flat design,
SRAM clock pins included. Of the insertion we budget 2.0 ns inside a partition
and 3.0 ns from the root to a partition's clock pin, so that a partition's
sinks arrive within 5.0 ns. The top's own registers and SRAM pins have no
partition part and are held to the flat 5.1 ns alone. In the release 1.5
layout the partition's own arrival is 1.046 ns at the slow corner (sign-off's
figure for the partition), the partitions' sinks arrive at 2.491 to 2.621 ns
in the flat run, which puts their clock pins at about 1.4 to 1.6 ns, and the
top's own sinks at 2.637 to 3.134 ns. The trunk, from the root to the last
buffer level before the leaves, is on Metal4 and Metal5 at twice the minimum
width and spacing read from the technology LEF at build time, and never on
Metal4 over an SRAM.

Skew is the latest minus the earliest arrival over every sink of both levels.
The top's tree takes each partition's clock pin at the latency of its timing
view and balances it against the top's own registers, so the partitions' sinks
arrive within or close to the top's spread. The flat skew is then the top's
spread plus the part of the partitions' spread that lies beyond it, and the
two spreads add only when a partition's sinks lie just outside one end of the
top's. We budget 0.1 ns inside a partition and 0.7 ns at the top's own
registers and SRAM pins, which keeps even that case within 0.8 ns.

The release 1.5 layout shows the case in which the spreads add (run record
``release_1_5``). In the flat run the earliest sink of all is a register of
``u_fitter2`` and the latest a merger register of the top. Each partition's
sinks span 0.071 ns, and the four partitions' clock pins are reached within
0.059 ns of each other, so their sinks together span 0.130 ns. Every one of
them arrives before the top's earliest sink, the last of them 0.016 ns before
it, so 0.146 ns lies outside the top's own 0.497 ns and the flat skew is
0.643 ns, a little more than the sum of the two spreads. The flat run and the
flow's reports read the tree with the derates off, and sign-off's figure is the
command's own.

.. list-table:: Clock skew of ``clk`` at the slow corner (release 1.5 layout)
   :header-rows: 1
   :widths: 40 10 10 40

   * - sinks
     - budget (ns)
     - skew (ns)
     - source
   * - a partition's registers, sign-off's figure
     - 0.1
     - 0.065
     - the partition's sign-off run
   * - a partition's registers and SRAM pins, the flow's final report
     - 0.1
     - 0.071
     - the partition's final clock tree report
   * - the partitions' sinks in the flat run, four instances together
     -
     - 0.130
     - the flat run
   * - the top's own registers and SRAM pins in the flat run
     - 0.7
     - 0.497
     - the flat run
   * - the top in the flow's final report, a partition counted at its clock
       pin with its view's latency
     -
     - 0.641
     - the top's final clock tree report
   * - every sink of both levels, flat
     - 0.8
     - 0.643
     - the flat run

Power
-----

The 2% static drop allowed on each rail is split 1.0% to the top and 1.0% to the
partition, because the drops add. The DC current density of every grid segment
and via must stay under half of the technology LEF's DCCURRENTDENSITY.

Top-level units
===============

These notes cover the units of ``clf_top`` outside the pixel path: the
``merger`` with its output register ``merger_skid``, the APB bridge
(``apb_bridge`` with ``apb_bridge_pclk`` and ``apb_bridge_core``), the register
file ``csr``, the ``link_stage`` registers and the top level itself. Ports,
registers, flits and events are as the interface specification gives them.

Merger
------

The merger collects events from the classifier (local events) and from the
four fitters (fit results), sends them on ``evt_*`` in frame order with an end
marker after each frame, and passes configuration answers straight to ``csr``.

Result links
~~~~~~~~~~~~

Each ``res`` link ends in a receive FIFO of three event flits. The merger grants
``RES_CREDITS`` = 4 credits to each fitter, but a fitter sends an event only
while it holds at least two, so at most three event flits of one fitter are
ever in the FIFO or on the link. The fourth credit is always left for a
configuration answer. An answer (flit type ``11``) never enters the FIFO. It is
registered onto ``answer_*`` in the cycle after it arrives and its credit is
returned at once, so an answer overtakes every queued event and the frame
barrier, and a table access completes while ``evt_ready`` is low.

Credits go back one pulse per cycle from a small count per fitter: one for each
event taken from the FIFO and one for each answer. After reset the merger waits
eight cycles and then sends the four initial credits. We wait because a fitter
synchronizes ``rst_n`` itself and can leave reset a cycle after the top, and a
credit pulse sent into a fitter that is still in reset would be lost for good.

Frame queues
~~~~~~~~~~~~

Two queues of 32 events hold the open frames, queue 0 for even frames and
queue 1 for odd ones. An event is stored without its frame field (58 bits), and
the field is restored from ``out_frame`` as the event leaves, because only the
frame ``out_frame`` is read.

* A local event goes to the queue of its frame (bit 56 of the event) in the
  cycle it arrives. If that queue is full the event is dropped,
  ``count_drop_event`` pulses and the frame is marked incomplete.
* A fit result takes its queue from bit 56 of the event as well. Two open
  frames always differ in bit 0, so one bit is enough. One result a cycle is
  moved from the FIFO heads to the queues, chosen round robin among the fitters
  whose target queue has room and is not being written by a local event in the
  same cycle. A result whose queue is full stays in its FIFO with its credit
  held, so it waits in the fitter and is never dropped.

``dispatch`` adds one to the outstanding count of the classifier's current
frame. When the last event of a fitted cluster (source ``fit1``, or
``second`` = 1) moves into its queue, the frame's count drops by one and
``result_done`` pulses for that fitter.

End markers
~~~~~~~~~~~

The merger keeps ``out_frame``, the frame whose marker is next, and ``owed``,
the number of frames that the classifier has ended and whose markers have not
left. ``owed`` counts up at ``frame_end`` and down at each marker sent. The
marker of ``out_frame`` leaves when ``owed`` is not 0 and:

* the frame was admitted, its queue is empty and no fitted cluster of it is
  outstanding, or
* the frame was never admitted. The marker then has ``dropped`` and
  ``incomplete`` set, and its other flags and both counts are 0.

An admitted frame's marker carries the flags from ``frame_end_flags`` with
``incomplete`` added if the merger dropped one of its local events, the number
of its events that left the merger (saturating at 65,535) and
``frame_end_clusters``. Then ``out_frame`` advances and the frame's queue is
free for the frame two ahead.

The classifier admits a frame when ``frame_room`` is 1 at its first record,
that is when ``owed``, with a ``frame_end`` pulse of the same cycle added, is
at most 1. The frames between ``out_frame`` and the new one are exactly those
owed, so no frame is ever admitted into a queue that is still in use. The
markers of frames that were dropped during a long stall all leave in order
once ``evt_ready`` returns. ``owed`` has 56 bits, so it cannot wrap within ten
years of frames of one pair each.

Queue size
~~~~~~~~~~

A frame's marker waits for every fit dispatched in that frame. The classifier
keeps at most three clusters queued at a fitter (``FITTER_QUEUE``), so the last
fit returns at most three fit times after the frame's last dispatch: 3 x 560 =
1,680 cycles at 12 columns, and 3 x 880 = 2,640 at 6 columns. The next frame's
events collect in its queue meanwhile.

* Fit results of the next frame need no room, since they wait in their fitter
  when the queue is full.
* Local events are dropped when it is full. At the plan's rate of one local
  event per 64 cycles over a drain, 1,680 cycles give 27 events.

So 32 entries hold a full drain at 12 columns with five to spare, and the
count is a power of two for the pointers. At 6 columns the same rate gives 42
local events over the longest drain, and a burst at that rate would lose up to
ten, which the marker then reports as ``incomplete``. The two queues serve even
and odd frames in turn, so both have the same size.

Output register
~~~~~~~~~~~~~~~

``merger_skid`` drives ``evt_valid`` and ``evt_data`` from flops at the pins
and holds one more event in a skid register. The merger sees a ready that
comes from a flop (the skid register is empty), so the queue read and the
marker logic are not on the ``evt_ready`` path. ``evt_ready`` itself only
selects the load of the output register, one mux in front of the pin flops.
It cannot be registered first, because a valid/ready source must present the
next event in the cycle after a transfer. The interface says that every input
is registered at the pin before it is used; for ``evt_ready`` the pin flop is
reached through that one mux, and the 4.4 ns input budget leaves about 3 ns
for it. ``evt_valid`` falls four cycles after ``rst_n`` falls at the pin, when
the top's synchronized reset reaches the output register.

What the merger expects from the classifier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``frame_begin`` comes before or with the frame's first local event,
  ``dispatch`` or ``frame_end``, and frames end in order.
* Local events and dispatches come only in an admitted frame, and carry its
  frame number.

Immediate assertions in the merger check these, and also that a fitter never
sends an event without a free FIFO slot, that at most one answer arrives in a
cycle, and that outstanding counts never wrap.

APB bridge
----------

The bridge is split at the clock boundary. Only two toggles cross it, each
through ``sync_2ff``; address, data, direction and the answer are held stable
while the toggles differ and are read across the boundary without a
synchronizer.

``apb_bridge_pclk`` registers ``apb_psel`` and ``apb_penable`` at the pins. The
address, write data and direction registers follow the bus while the half is
idle and freeze while a request is crossing, so the same flops are the pin
registers and the held request. In the access phase it flips ``req_toggle``.
When the synchronized ``ack_toggle`` equals ``req_toggle`` it loads
``apb_prdata`` and ``apb_pslverr`` from the core half and raises ``apb_pready``
for one cycle. The registered ``apb_penable`` is cleared after that cycle,
because it still shows the access phase that has just completed.

``apb_bridge_core`` runs on ``clk`` and is reset by ``presetn`` through its own
``reset_sync``, never by ``rst_n``. When the synchronized toggle differs from
the last one taken, it copies address, data and direction, hands the request to
``csr`` (``req_valid``/``req_ready``), waits for ``resp_valid`` and sends the
answer back with ``ack_toggle`` set to the request's toggle value. A register
access spends seven or eight ``pclk`` cycles in the access phase, the cycle
with ``apb_pready`` included.

Core reset seen by the bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core half reads the top's ``reset_sync`` outputs as ordinary ``clk``
signals. The core counts as in reset from ``mem_enable`` falling to the release
of the core ``rst_n``. A one-cycle pulse shows as a low cycle of ``mem_enable``
and, two cycles later, a low cycle of ``rst_n``, so the bridge latches the
first and keeps the core marked in reset until the second has ended. While the
core is in reset the core half sends nothing to ``csr``, ends a request that
is waiting to be sent, and ends a request that ``csr`` has taken, all with
``apb_pslverr`` = 1. A table write ended this way may or may not have reached
the fitter, or each fitter of a broadcast write separately. The moment that
counts as "``rst_n`` falls" is ``mem_enable`` falling, two ``clk`` cycles after
the synchronizer samples the pin, so an access that finishes in those two
cycles completes normally and its register write is then cleared by the reset.

presetn and the request toggle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both halves reset their toggles to 0, but not at the same time: the core half
is reset four ``clk`` cycles after ``presetn`` falls, the pclk half four
``pclk`` cycles after. For a short pulse the core half is out of reset while
the pclk half still shows the abandoned request, and a plain toggle compare
would take that request a second time. The core half therefore leaves reset in
a settle state and takes nothing until the synchronized toggle reads 0, the
value the pclk half has after its own reset. Its request synchronizer resets
to 1 so the first cycles after reset never read as 0. If the abandoned request
had toggle 0 it is simply never taken again; if it had 1, the core half waits
until the pclk half resets.

This relies on the core half being reset before the pclk half can start a new
access after ``presetn``. That takes at least seven ``pclk`` edges (four to
reset the pclk half, one in reset, setup, access) against four ``clk`` edges,
which holds in both modes. The core half's answer error resets to 1. If the
answer of the abandoned access was already crossing when the core half was
reset, the pclk half, whose own reset has not yet arrived, loads that error
and ends the access as failed, even when ``csr`` had done the write. If no
answer was crossing and the request had toggle 0, the acknowledge that the core
half's reset makes match arrives in the pclk cycle of the pclk half's own
reset, and no failed end is seen. An answer that reaches the pclk half before
its own reset ends the access as ``csr`` answered it.

The request that ``csr`` had taken is finished there. Its answer reaches the
core half while that is idle or waiting to hand over a new request, and is
dropped. ``csr`` takes the new request only after that.

Registers (csr)
---------------

``csr`` holds the register map of the interface specification and runs the
table accesses. It is reset by the core ``rst_n`` only, so the copy of the
request, the state of a table access and its tag survive ``presetn``.

A request is taken when ``csr`` is idle and copied. The next cycle decodes it:

* A register access answers in that cycle. Addresses below 0x8000 other than
  0x0000 to 0x0030 fail. Writes to read-only registers are ignored.
* A table write fails unless the fitter field is 0 to 4, ``CTRL.hold`` is 1 and
  every fitter is idle (``fitter_idle``). A table read fails for fitters 4 to 7.
* Otherwise a configuration flit is built (type ``10``, read bit, table, word
  index, tag, write data) and presented on ``cfg_*`` until the classifier sends
  it (``cfg_ready``). The tag is an 8-bit count of flits sent. ``csr`` then waits
  for the answer whose fitter and tag match; any other answer is ignored. A
  broadcast write (fitter 4) repeats this for fitters 0, 1, 2 and 3, one at a
  time, so only one flit is ever outstanding.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - counter
     - pulse
   * - ``FRAMES``
     - ``frame_started`` of the labeler, wrapping
   * - ``CLUSTERS``
     - ``count_cluster`` plus ``close_lost`` of the labeler; both in one cycle
       add 2
   * - ``FITS``
     - ``count_fit``
   * - ``DROP_EVENTS``
     - ``count_drop_event`` of the merger
   * - ``DROP_FIT``
     - ``count_drop_fit``
   * - ``DROP_FRAME_CLUSTERS``
     - ``count_drop_frame``
   * - ``LOST``
     - ``count_lost`` of the classifier plus ``close_lost`` of the labeler; both
       in one cycle add 2
   * - ``LABEL_MISS``
     - ``label_miss`` of the labeler

Counters saturate at 2^32 - 1. ``FRAME_FLAGS`` collects ``frame_end_flags`` at
every ``frame_end``, dropped frames included, and sets ``incomplete`` on every
``count_drop_event``. A clearing write loads the counter with that cycle's
step instead of 0 and keeps a flag set in the clearing cycle.

``STATUS.idle`` is the AND of ``fitter_idle`` and no table access in progress.
Since ``csr`` runs one request at a time, a ``STATUS`` read never overlaps a
table access and the second term always reads as true.

Link stages
-----------

``link_stage`` is one direction of a partition link: ``STAGES`` registers on
valid and data towards the receiver and ``STAGES`` registers on the credit
pulse back towards the sender. ``STAGES`` = 0 is a wire. Adding stages changes
only the credit round trip, which the eight ``lnk`` credits cover at about
eight cycles. Valid and credit registers are reset by the core ``rst_n``; data
registers have no reset. The top sets the stage count per fitter in
``LINK_STAGES``, one for every fitter now, and each fitter has one stage on
``lnk`` and one on ``res``.

Top level
---------

``clf_top`` holds the core ``reset_sync`` (``rst_n`` in ``clk``, whose
``mem_enable`` goes to the stripe buffer and the labeler), the pixel pin
registers, the labeler, stripe buffer, classifier, merger and its output
register, ``csr``, the bridge and its two ``presetn`` synchronizers, the link
stages and ``u_fitter0`` to ``u_fitter3``. The fitters get the ``rst_n`` pin and
synchronize it themselves.

Scan chains 0 to 23 of the top are stitched in layout, so ``scan_out[23:0]`` is
tied to 0 in the RTL and ``scan_in[23:0]`` is unused there. Fitter f takes
``scan_in`` and ``scan_out`` bits 24 + 8f to 31 + 8f.

Review cases
------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - case
     - what the RTL does
     - covered by
   * - asynchronous reset assertion
     - every reset goes through ``reset_sync`` in each domain it resets:
       ``rst_n`` in ``clk`` for the core, ``presetn`` in ``clk`` for the core half
       of the bridge, ``presetn`` in ``pclk`` for the pclk half
     - bridge bench, short pulses of both resets
   * - output stall longer than a frame
     - two open frames; dropped frames get markers in order with ``dropped``
       and ``incomplete`` and zero counts; fit results wait, local events
       overflow and are counted
     - merger bench, stall of about 5,000 cycles over five frames
   * - ``presetn`` during a table access
     - ``csr`` keeps the request and tag through ``presetn`` and finishes it;
       the bridge drops the answer; the core half settles before taking a
       request, so the abandoned one is not taken twice
     - bridge bench, ``presetn`` during a broadcast write and during a late
       read, with both toggle values
   * - ``rst_n`` during a table access
     - the core half latches the core reset and ends the request with
       ``apb_pslverr`` = 1
     - bridge bench, one-cycle and two-cycle ``rst_n`` pulses during a read and
       a broadcast write

Verification
------------

Two unit testbenches are in tb/unit/. Each is self-checking, prints
``1 passed, 0 failed`` or ``0 passed, 1 failed`` and finishes in a few
seconds. Their file lists are ``top_merger.f`` and ``top_bridge.f``, with paths
from the repository root.

The merger bench (``top_merger_tb``) drives the merger and its output register
from a model of the classifier and four fitter models that keep the credit rule
and return one or two events a cluster after a random fit time. Every event
carries a unique number, and the bench checks the frame order, the marker
fields and counts, the stream rule while ``evt_ready`` is low, the credits after
reset and at the end, and that no result is lost. The first part holds
``evt_ready`` low for about 5,000 cycles over five frames: frame 1 loses eight
local events to a full queue, frames 2 to 4 are not admitted, and a
configuration answer must pass during the stall. Forty random frames with
random and long stalls follow.

The bridge bench (``top_bridge_tb``) drives APB into the bridge and ``csr`` with
a fitter model that answers configuration flits after a set delay, sometimes
with a wrong tag first. It covers the register map, failing addresses, W1C and
the write-wins rule, ``FRAME_FLAGS``, ``STATUS``, table writes with and without
``hold`` and idle fitters, broadcast writes, refused reads, ``presetn`` alone
mid-access, ``rst_n`` alone mid-access (sixty one-cycle pulses at different
phases of a read, and a longer pulse during a broadcast write), accesses
while ``rst_n`` is held, and an access in the first cycle after each reset.
After ``rst_n`` the first access may fail with no effect or take effect; the
bench accepts both and checks that the outcome matches the register.

Both benches pass in the simulator with seeds 1 to 5 (merger) and 1 to 3
(bridge), and in Verilator 5.046 built with ``--timing --assert`` (merger seeds
1 to 3, bridge). Twenty-six hand-made mutants of the RTL (14 in the bridge and
``csr``, 12 in the merger and its output register) were run against the
benches in the simulator. Each made its bench fail except the two below, which
no port can tell apart from the design:

* ``slot_ended`` removed from the marker condition. The frame is known to have
  ended whenever a marker is owed, so the flag only guards against a
  classifier that breaks its frame order.
* The table-access term of ``STATUS.idle`` removed (see Registers).

Not checked by these benches: counter saturation at 2^32 - 1, the merger's
answer path with two answers in one cycle (excluded by ``csr``), and the
pixel path of ``clf_top``, which the top-level testbench covers.

Trial synthesis
---------------

Each unit was synthesized alone at the slow corner (slow_1p08V_125C) with the
technology LEF and an 8 ns clock (20 ns for ``pclk``), without port delays.
The figures are cells after synthesis, before buffering in layout.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - unit
     - cells
     - registers
     - slack estimate
   * - ``merger``
     - 20,738
     - 4,667
     - 0.05 ns
   * - ``merger_skid``
     - 438
     - 130
     - 2.79 ns
   * - ``csr``
     - 1,894
     - 376
     - 0.04 ns
   * - ``apb_bridge`` (both halves)
     - 596
     - 185
     - 3.67 ns
   * - ``link_stage`` (one stage)
     - 67
     - 66
     - no logic

Eight link stages add about 540 cells. The merger alone is larger than the
plan's 20,000-cell estimate for the whole top. Its two queues hold 3,712 bits,
and each bit costs a flop and a load mux, with a 32-to-1 read mux behind it.
A trial with one ``clock_gate`` per queue entry in place of the load muxes gave
11,795 cells. That needs a ``scan_en`` or ``test_mode`` input on ``merger`` for
the gates' test enable, which its fixed port list does not have, so the RTL
keeps the load muxes until the port list is changed.

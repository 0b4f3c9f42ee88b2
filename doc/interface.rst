Meiktila-CLF interface
======================

This note specifies what is seen at the ports of ``clf_top`` and ``clf_fitter``:
the pixel and event streams, the APB registers and tables, the flits on the
partition links, and the outcome wherever two requests can meet on one address
or resource. The testbench and the reference model are written from it.

All ports are active high unless the name ends in ``_n``. Every output is
driven from a register. Every input of a functional interface is registered at
the pin before it is used, except ``evt_ready``, which only selects what the
output register of the event stream loads next.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - core clock, 125 MHz in ``func``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 
     - APB clock, 50 MHz in ``func``, 25 MHz in ``shift``, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``pix_valid``
     - in
     - clk
     - a pixel pair is on ``pix_data``
   * - ``pix_sof``
     - in
     - clk
     - with ``pix_valid``: this pair is the first pair of a frame
   * - ``pix_data[23:0]``
     - in
     - clk
     - pixel 2k in bits 11:0, pixel 2k+1 in bits 23:12, unsigned 12 bit
   * - ``evt_valid``
     - out
     - clk
     - an event is on ``evt_data``
   * - ``evt_ready``
     - in
     - clk
     - the receiver takes the event in a cycle where both are high
   * - ``evt_data[63:0]``
     - out
     - clk
     - event word, see `Events`_
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control
   * - ``apb_paddr[15:0]``
     - in
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - pclk
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - pclk
     - the access failed and had no effect, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 
     - clock gates transparent, resets direct from the pins, 0 in ``func``
   * - ``scan_in[55:0]``
     - in
     - clk, pclk
     - scan chain inputs (chains 0 to 22 on ``clk``, 23 on ``pclk``, 24 to 55 the fitters' chains, eight each, fitter f on 24 + 8f to 31 + 8f)
   * - ``scan_out[55:0]``
     - out
     - clk, pclk
     - scan chain outputs, same numbering

Partition ports
---------------

Every ``clf_fitter`` port except the scan ports is registered inside the
partition, and the top registers its side of every link as well, so a link
stage can be added in the top without a protocol change.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock and reset; the partition synchronizes ``rst_n`` itself
   * - ``lnk_valid``
     - in
     - a flit is on ``lnk_data``
   * - ``lnk_data[63:0]``
     - in
     - cluster or configuration flit, see `Link flits`_
   * - ``lnk_credit``
     - out
     - one pulse returns one ``lnk`` credit
   * - ``res_valid``
     - out
     - a flit is on ``res_data``
   * - ``res_data[63:0]``
     - out
     - event or configuration answer, see `Result flits`_
   * - ``res_credit``
     - in
     - one pulse returns one ``res`` credit
   * - ``scan_en``, ``test_mode``
     - in
     - as at the top
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains, all on ``clk``

Pixel input
-----------

A pixel pair is taken in every cycle in which ``pix_valid`` is high. There is
no ready signal and the design never refuses a pair. A frame is 256 rows of 128
pairs in raster order (row 0 first, pair 0 leftmost). ``pix_sof`` marks pair 0
of row 0. Frames may follow each other with no idle cycle, and ``pix_valid`` may
be low for any number of cycles at any point.

* Pixel x of row y is above threshold when its value is greater than
  ``THRESHOLD``. The threshold register is sampled at each ``pix_sof``, so a
  frame is labelled with one threshold from start to end.
* After reset the design ignores pairs until the first ``pix_sof``.
* A frame that receives a ``pix_sof`` before its 32,768th pair is short. A
  cluster is still reported if row y_max + 1 was complete before the cut; every
  other cluster of the frame is discarded. The end marker carries the ``short``
  flag, and the new frame starts with that ``pix_sof``.
* Pairs after the 32,768th of a frame and before the next ``pix_sof`` are
  ignored, and the frame ends normally after its 32,768th pair. When such a
  pair arrives at most 126 cycles after the 32,768th, which is the case for a
  source that simply sends too many pairs, the frame's end marker carries the
  ``long`` flag and ``FRAME_FLAGS`` bit 1 is set; a later one sets neither.

Clusters
--------

A cluster is a set of above-threshold pixels connected through their eight
neighbours, within one frame. The labeler has 256 labels. A run of
above-threshold pixels takes a new label when no labelled pixel of the row above
touches the pixels of its first pair (pixels 2k and 2k+1 arrive as one pair). A
run that needs a new label when none is free is treated as background: it joins
no cluster, it is counted in ``LABEL_MISS`` and the frame's end marker carries
the ``label`` flag. When labels are freed follows the labeler note, so an image
that runs out of labels is checked by its counters, flags and the frames after
it, not event by event.

Every cluster gives events by its size:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cluster
     - events
   * - 1 pixel
     - one electron event, source ``single``, at the pixel's position
   * - 2 pixels
     - one electron event, source ``pair``, at the charge-weighted centroid
   * - 3 to 25 pixels, at most 6 rows high and 25 columns wide
     - one or two electron events, source ``fit1`` or ``fit2``, from the
       two-spot fit (see the fit specification in the plan)
   * - anything else
     - one oversize event

Charge is the sum of pixel values, saturating at 262,143. Pixel count saturates
at 63. A cluster whose count saturated is oversize.

The charge-weighted centroid of a pair (values v_a, v_b at columns x_a, x_b and
rows y_a, y_b) is, in units of 1/32 pixel,
``x = floor((32 * (x_a * v_a + x_b * v_b) + (v_a + v_b) / 2) / (v_a + v_b))``
with integer division, and the same for ``y``.

Events
------

Events leave in frame order: every event of frame n, then the end marker of
frame n, then the events of frame n+1. The order of events within a frame is
free and depends on fit times. Exactly one end marker leaves for every frame
that was started by a ``pix_sof``, in increasing frame number, whether or not
any of its events could be kept.

``evt_data[63:62]`` gives the kind: ``00`` electron, ``01`` end marker, ``10``
oversize cluster. Kind ``11`` is never sent.

Electron event:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:62
     - ``00``
   * - 61:56
     - frame number, bits 5:0
   * - 55:54
     - source: ``00`` single, ``01`` pair, ``10`` fit1 (fit, one electron), ``11`` fit2 (fit, two electrons)
   * - 53
     - second: 1 on the second electron of a ``fit2`` cluster, else 0
   * - 52:40
     - y, unsigned, 8 integer and 5 fraction bits (units of 1/32 pixel)
   * - 39:27
     - x, same format
   * - 26:24
     - 0
   * - 23:6
     - charge: the pixel sum for ``single`` and ``pair``, the fitted amplitude of
       this electron's spot for ``fit1`` and ``fit2``
   * - 5:0
     - pixel count of the cluster

Oversize event:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:62
     - ``10``
   * - 61:56
     - frame number, bits 5:0
   * - 55:48
     - y_min
   * - 47:40
     - y_max
   * - 39:32
     - x_min
   * - 31:24
     - x_max
   * - 23:6
     - charge, saturated
   * - 5:0
     - pixel count, saturated

End marker:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:62
     - ``01``
   * - 61:56
     - frame number, bits 5:0
   * - 55:40
     - frame number, bits 15:0
   * - 39:37
     - 0
   * - 36
     - ``dropped``: the frame was not admitted, none of its events was sent
   * - 35
     - ``incomplete``: at least one event of the frame was dropped or lost
   * - 34
     - ``label``: a run was treated as background for want of a label
   * - 33
     - ``long``: a pair came at most 126 cycles after the frame's 32,768th
   * - 32
     - ``short``: the frame was cut short by ``pix_sof``
   * - 31:16
     - number of events sent for the frame, saturating at 65,535
   * - 15:0
     - number of clusters of the frame that reached the classifier, saturating
       at 65,535; a cluster lost in the labeler's close FIFO is counted only in
       ``CLUSTERS`` and ``LOST``

Frame numbers count from 0 at the first ``pix_sof`` after ``rst_n`` and wrap
at 65,536.

The event stream is a valid/ready stream. ``evt_data`` is stable while
``evt_valid`` is high and ``evt_ready`` is low. ``evt_ready`` may stay low for
any time. Pixels keep arriving meanwhile, so the design then drops work, counts
it, and keeps the frame order:

* At most two frames are open in the merger: the frame whose events are
  leaving, and the next one. A frame is admitted when its first cluster is
  classified (or at its end, if it has none) and at most one frame is open at
  that moment. The decision holds to the frame's end. A frame that is not
  admitted is dropped whole: every cluster of it is counted in
  ``DROP_FRAME_CLUSTERS``, and its end marker carries ``dropped``.
* A single, pair or oversize event that finds its frame's queue full is
  dropped and counted in ``DROP_EVENTS``.
* A cluster that needs a fit and finds no fitter with fewer than three queued
  clusters and the credits for it is dropped and counted in ``DROP_FIT``.
* A cluster whose rows were overwritten in the stripe buffer before its pixels
  were read is counted in ``LOST`` and gives no event. So is a cluster that
  finds the labeler's close FIFO full, and a cluster of a frame cut short that
  still waits to be read when the next frame's rows begin, because the ring
  then holds rows of both frames and the classifier cannot tell them apart.
* Fit results are never dropped. They wait in the fitters, and the fitters
  then refuse new clusters.

Every drop or loss marks the frame's end marker ``incomplete``. The end
markers of dropped frames leave in order between those of the admitted frames.
Such a marker has ``dropped`` and ``incomplete`` set, and its other flags and
both counts are 0; the frame's flags still reach ``FRAME_FLAGS``.

APB
---

The slave is APB3 with wait states. Every access takes at least four ``pclk``
cycles in the access phase, because the request crosses to ``clk`` and back.
One access is in progress at a time. ``pclk`` may stop while no access is in
progress. An access that fails has ``apb_pslverr`` = 1 with ``apb_pready`` and
has no effect, except one that ``presetn`` ends after the core has taken it
(see `Reset`_).

Register map (byte addresses, 32-bit registers):

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - address
     - name
     - access
     - function
   * - 0x0000
     - ``ID``
     - RO
     - 0x434C_4601
   * - 0x0004
     - ``CTRL``
     - RW
     - bit 0 ``hold``: no new cluster is dispatched to a fitter; clusters that
       need a fit are counted in ``DROP_FIT``. Reset 0.
   * - 0x0008
     - ``THRESHOLD``
     - RW
     - bits 11:0, sampled at each ``pix_sof``. Reset 0x040.
   * - 0x000C
     - ``STATUS``
     - RO
     - bit 0 ``idle``: no cluster is queued at any fitter and no table access is
       in progress; bit 1 ``hold`` as applied; bits 7:4 the fitters whose queue
       is empty
   * - 0x0010
     - ``FRAMES``
     - RO
     - frames started since reset, 32 bits, wrapping
   * - 0x0014
     - ``CLUSTERS``
     - RO/W1C
     - clusters closed, those later lost or dropped included
   * - 0x0018
     - ``FITS``
     - RO/W1C
     - clusters dispatched to a fitter
   * - 0x001C
     - ``DROP_EVENTS``
     - RO/W1C
     - local events dropped for a full queue
   * - 0x0020
     - ``DROP_FIT``
     - RO/W1C
     - clusters not dispatched (hold, queue bound or credits)
   * - 0x0024
     - ``DROP_FRAME_CLUSTERS``
     - RO/W1C
     - clusters of frames that were not admitted
   * - 0x0028
     - ``LOST``
     - RO/W1C
     - clusters lost before they were classified (see `Events`_)
   * - 0x002C
     - ``LABEL_MISS``
     - RO/W1C
     - runs treated as background for want of a label
   * - 0x0030
     - ``FRAME_FLAGS``
     - RO/W1C
     - sticky: bit 0 short, bit 1 long, bit 2 label, bit 3 incomplete, bit 4 dropped

Bits not listed read 0 and ignore writes.

Counters are 32 bits and saturate. Writing any value to a counter marked W1C
clears it and keeps the count of the write's own cycle, so the counter reads 1,
or 2 where two events count at once, after a write in a cycle that counts.
Writing ``FRAME_FLAGS`` clears the bits that are 1 in the written value, and a
bit set in the same cycle stays set. Writes to RO registers are
ignored and complete without error. Every other address below 0x8000 fails.

Tables (``apb_paddr[15]`` = 1):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 15
     - 1
   * - 14:12
     - fitter: 0 to 3, or 4 for a write to all four; 5 to 7 fail, and so does a read of 4
   * - 11
     - table: 0 profile, 1 slope
   * - 10:2
     - word index 0 to 511

A table word is 32 bits and reads back as written. Its meaning is given in the
fit specification. A table write fails unless ``CTRL.hold`` is 1 and
``STATUS.idle`` is 1, so no fit can see a table that is being loaded. A table
read is allowed at any time. A table access completes once the fitter has
written the word or returned it; it does not wait for ``evt_ready``, because
one credit on each link is kept for configuration and answers go to the
registers ahead of every event.

Reset
-----

The clock keeps running during every reset. Each reset is synchronized in each
domain that it resets, assertion and release both, and a reset pulse of any
width is seen. In ``test_mode`` both resets act directly on the flops.

``rst_n`` alone:

* Every ``clk`` register at both levels returns to its reset value, except the
  core half of the APB bridge. Buffered clusters, partial frames, queued events
  and counters are discarded. ``evt_valid`` is 0 within five ``clk`` cycles of
  ``rst_n`` falling and stays 0 until events of a new frame are ready.
* SRAM contents, the fitters' tables among them, are kept. Every SRAM is
  disabled two cycles before the registers that drive it are reset.
* Pixels are ignored until the first ``pix_sof`` after release. Frame numbers
  restart at 0.
* An APB access that reaches the core while it is in reset, or that is in
  progress in the core when ``rst_n`` falls, completes with ``apb_pslverr`` = 1.
  A table write in progress at that moment may or may not have written the
  table, in each fitter of a broadcast write separately.

``presetn`` alone:

* The APB slave returns to idle. An access in progress may end, with
  ``apb_pready`` = 1 and ``apb_pslverr`` 0 or 1, up to five ``pclk`` cycles
  after ``presetn`` falls, even after it has risen; ``apb_pready`` is then 0
  until the next access.
* A request already taken by the core completes there, and its answer is
  discarded. The next request is taken only after that.
* Pixels, events and the registers are not affected.

Link flits
----------

One credit is one flit. A fitter grants its eight ``lnk`` credits by pulses on
``lnk_credit`` after its reset, and one more after each flit it has consumed.
A receiver waits at least three cycles after its own reset ends before the
first grant. The partition and the top synchronize ``rst_n`` apart, with
synchronizers of the same depth, so they leave reset at most one cycle apart,
and a credit pulse that reaches a sender still in reset is lost. The
top grants four ``res`` credits to each fitter in the same way. A sender starts
from zero credits after its own reset and never sends without a credit.

One ``lnk`` and one ``res`` credit are kept for configuration: the classifier
sends a cluster flit only while it holds at least two credits, and a fitter sends
an event flit only while it holds at least two. A cluster is sent as a header
and its pixel flits, back to back except for waits on credits, and no flit of
another cluster comes between them. A configuration flit may come between two
clusters, never inside one.

``lnk_data[63:62]`` gives the type:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - type
     - bits
     - field
   * - ``00`` header
     - 61:56
     - frame number, bits 5:0
   * - 
     - 55:48
     - cluster number within the frame, bits 7:0
   * - 
     - 47:43
     - pixel count n, 3 to 25
   * - 
     - 42:35
     - window origin x (x_min)
   * - 
     - 34:27
     - window origin y (y_min)
   * - 
     - 26:24
     - window height minus one, 0 to 5
   * - 
     - 23:19
     - window width minus one, 0 to 24
   * - 
     - 18:0
     - 0
   * - ``01`` pixels
     - 63:32, 31:0
     - two pixel entries, the first in 31:0
   * - ``10`` configuration
     - 61
     - 1 read, 0 write
   * - 
     - 60
     - table: 0 profile, 1 slope
   * - 
     - 56:48
     - word index
   * - 
     - 47:40
     - tag
   * - 
     - 31:0
     - write data

A pixel entry is {0 [31:29], dx [28:24], 0 [23], dy [22:20], 0 [19:12],
value [11:0]}, where dx and dy count from the window origin. In the second
entry, bits 31:30 are the flit's type. A cluster of n pixels has ceil(n/2)
pixel flits in raster order within the window. The pixel count of the header
tells which entries are used, and the second entry of the last flit is 0 when n
is odd.

Result flits
------------

``res_data[63:62]`` = ``00`` carries an electron event exactly as it leaves on
``evt_data``, in absolute pixel coordinates. A fitted cluster gives one event of
source ``fit1``, or two of source ``fit2``, the second with ``second`` = 1. The
cluster's last event is therefore the one with source ``fit1`` or
``second`` = 1. Results leave a fitter in the order in which its clusters
arrived.

``res_data[63:62]`` = ``11`` is a configuration answer: bits 47:40 the tag of
the request, bits 31:0 the word read, 0 for a write. A fitter answers every
configuration flit, writes included, in the order received.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - events of one frame from several fitters and the classifier
     - order free within the frame
   * - events of frame n+1 ready before frame n is complete
     - held in the next frame's queue; fit results wait in their fitter when it is full
   * - a table access and fits in the same fitter
     - the configuration flit is taken in link order; a write is refused unless
       every fitter is idle and dispatch is held, so no fit reads a word while it
       changes; a read returns the word as last written
   * - a configuration answer and an event on one ``res`` link
     - each uses its own credit; the answer reaches the registers ahead of every
       queued event
   * - a broadcast write
     - sent to the four fitters in order 0 to 3; completes when all four answered
   * - a counter increment and a clearing write in one cycle
     - the counter holds that cycle's step (1 or 2)
   * - a ``FRAME_FLAGS`` bit set and cleared in one cycle
     - the bit stays set
   * - ``THRESHOLD`` written during a frame
     - takes effect at the next ``pix_sof``
   * - ``CTRL.hold`` set while clusters are queued
     - queued clusters are fitted and reported; only new dispatch stops
   * - two clusters closing in one cycle
     - both are classified, in the labeler's close order

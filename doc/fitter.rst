Fitter partition
================

``clf_fitter`` takes clusters and table accesses from its link, stores each
cluster as a pixel list, and runs the two-spot fit of the fit note on an array
of ``COLUMNS`` multiply-accumulate columns and a small solver. It returns one or
two events per cluster, in arrival order, and answers every table access. The
top holds four copies. This note describes the microarchitecture as built. The
port list, the flit formats and the credit rules are those of the interface
note, and the arithmetic is that of the fit note.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``link_rx``
     - port registers, eight-flit queue, ``lnk`` credits, pixel-list writes,
       centroid sums and the descriptor queue
   * - ``cluster_buffer``
     - 512x32 pixel-list SRAM with its two-cycle read capture
   * - ``fit_fetch``
     - pixel reads, table lookups, table accesses from the link, and the
       lookup FIFO towards the array
   * - ``mac_array``, ``mac_column``
     - Jacobian and model of each pixel, and the 27 sums of the normal
       equations on ``COLUMNS`` columns
   * - ``solver``
     - L D L^T solve, reciprocals and parameter update of one iteration
   * - ``fit_ctrl``
     - two cluster slots, start point, pass and solve schedule, decision and
       event words
   * - ``result_tx``
     - table answers ahead of events, ``res`` credits, port registers

Every port except the scan ports is registered inside the partition.
``rst_n`` goes through ``reset_sync``, whose ``mem_enable`` gates the three
SRAMs. ``scan_out`` is tied to 0 in the RTL because the chains are stitched in
layout. The partition has no clock gate, so ``scan_en`` reaches no logic and
``test_mode`` acts only in the reset synchronizer.

Link receiver
-------------

The link registers feed an eight-entry flit queue, one entry per ``lnk``
credit. Only the fields that a flit type uses are kept, which narrows an entry
to 53 bits. After reset the receiver waits three cycles and then grants its
eight credits, one pulse a cycle. From then on every flit taken from the queue
returns one credit.

A cluster is stored as an offset-indexed pixel list, the compressed sparse row
layout of "OpenCL-Based Efficient HLS Implementation of Iterative Graph
Algorithms on FPGA", section 4.2.2. Pixel entries ``{dx, dy, value}`` are
written one per cycle to consecutive words of the cluster buffer, wrapping at
512, and the descriptor queue holds the start word, the pixel count and the
header fields of each complete cluster. The charge sum and the two first
moments of the start point are summed as the entries are written and travel in
the descriptor, so the fit never reads the pixels for its start point.

The top keeps at most three clusters at a fitter, so at most 75 words are in
use and the buffer never fills. The descriptor queue is three deep for the
same reason. Neither ever stalls the flit queue, so a configuration flit behind
a cluster waits only for the two-cycle writes of the pixel flits ahead of it.
A configuration flit is taken once the previous table access has answered and
the answer queue has room.

Flit types
~~~~~~~~~~

The interface note puts the flit type in bits 63:62 and the valid bit of a
pixel flit's second entry in bit 63, so a pixel flit with two entries reads as
type ``11``. The reference model writes flits that way. The receiver therefore
decodes bit 62 as "pixel flit" (types ``01`` and ``11``), bit 63 alone as
"configuration" and neither as "header". It writes as many entries as the
header's pixel count asks for and ignores the entry valid bits, so a sender
that writes ``01`` with the count alone is understood as well.

Cluster buffer and table reads
------------------------------

The 512x32 SRAMs have a clock-to-output time longer than the period at the
slow corner. Every read port therefore follows one rule:

* a port is read at most every other cycle;
* the register behind ``DOUT`` loads only in the second cycle after the read,
  so the path from the macro clock to that register is a two-cycle path
  (setup multiplier 2, hold multiplier 1);
* ``DOUT`` goes straight into that register, and the data is used from the
  third cycle after the read.

The cluster buffer writes on port A and reads on port B. A table serves one
access a cycle by sending each access to the port that was not read in the
previous cycle, so each port is read at most every other cycle. Each read port
carries two concurrent assertions: ``read_*_spacing`` (no read in the cycle
after a read) and ``read_*_capture`` (the capture register changes only in the
third cycle after a read). They run in every simulation of the partition and
are the proof of the two-cycle path. A second testbench drives each of the six
checks with one fault (back-to-back reads on one port, or a capture register
forced at the wrong time, selected by ``+fault=``), and each fault makes its
check fail, while the run without a fault passes and reads back every word.

Fetch
-----

``fit_fetch`` is the producer stage of the reference cited above (section
4.3.3). For a pass it reads the cluster's pixel list, one word every other
cycle, into a four-entry pixel queue. Each pixel then takes two table cycles,
one per spot, at index ``32 dx - x_k + 256`` in both tables at once. A pixel
that starts a new row first takes two more cycles for the y lookups, which the
array keeps for the whole row. An index outside 0 to 511 reads no SRAM and
gives 0. Table data returns three cycles after the access and is assembled into
one FIFO entry per pixel or per row: the pixel value and the P and S words of
both spots.

The lookup FIFO is four entries deep, the table read latency plus one, and an
entry is started only when the FIFO has room for it counting the entries on
their way. A table access from the link takes the table slot ahead of the
fetch, which waits one cycle. A write is answered with data 0 and a read with
the word, both with the request's tag, in the order received.

Multiply-accumulate array
-------------------------

A pixel takes ``SLOTS`` cycles, where ``SLOTS`` = max(3, ceil(27 / COLUMNS)).

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - 6
     - 7
     - 8
     - 9 to 16
   * - ``SLOTS``
     - 5
     - 4
     - 4
     - 3

The front end of ``mac_array`` has one 17x17 multiplier per spot, which forms
Px Py, Sx Py and Px Sy in three consecutive cycles, and one 18x15 multiplier
for the two model products. Five register stages give J (six terms) and the
residual r, which are loaded into a term register once per pixel. A new row
entry from the FIFO waits until the last product of the pixel before it has
read the y lookups, which costs at most one cycle per row.

Product q of a pixel (q = 0 to 20 for the matrix pairs in row order of the
upper triangle, 21 to 26 for J[q - 21] r) is formed in column q mod
``COLUMNS`` in slot q / ``COLUMNS``. Each column has one 18x18 multiplier with
a registered output and one 39-bit accumulator per slot behind a shared adder.
The first pixel of a pass loads the accumulators instead of adding. Every sum
is exact, as the fit note requires, so the order of the terms does not matter.

After the last pixel the sums stay in the columns until the solver is idle.
The fan-in then reads one slot per cycle through each column's rounding unit,
``sat(rnd(A, 15) + 512 on the diagonal, 18)``, and the solver stores the 27
values. The array can start the next pass in the cycle of the fan-in, because
a new pass reaches the accumulators at least 15 cycles after it starts
(assertion ``no_product_in_fan_in``).

Solver
------

The solver follows the factorization, substitutions and reciprocal of the fit
note. It stores M (then W) and L as lower triangles, b (then z) and w (then u)
as vectors, and the six pivot reciprocals with their lengths. It has two
pipelines:

* the dot pipeline forms ``sat(base - rnd(sum, 12), 18)`` for W, z and u, with
  ``LANES`` products per beat, in four stages (operands, products, sum, write);
* the scale pipeline has one 18x18 multiplier for the reciprocals (two
  dependent products each, with the 128-word seed table as constants) and for
  L, w and the position steps, with a rounding shift of up to 29 bits.

``LANES`` is 1 for ``COLUMNS`` up to 12 and 3 above, so the solver has two or
four multipliers. Column j of the factorization starts when L[j][j-1] is
written: W[j][j] is issued in that cycle, then W[i][j] for i > j and z[j]. Its
pivot goes to the reciprocal in the cycle the dot result is written. L[j+1][j]
is scaled first, because it starts the next column, and the rest of column j
and w[j] follow once every dot of column j is written. The two amplitude
reciprocals of the update run during the back substitution, and the four
position steps follow it. Readiness is tracked by flags per column, so the
order holds at every ``LANES``.

Sequencing
----------

``fit_ctrl`` keeps two cluster slots, so that the array can run the pixel pass
of one cluster while the solver works on the other. A slot holds the
descriptor fields and the six parameters, and moves through start point,
ready, pass, solve (four times) and finished. Slots are filled and finished in
turn, and the array takes the older ready slot first, so events leave in
cluster arrival order.

The start stage takes a descriptor when the next slot is empty and computes
the centroid with two restoring dividers (one quotient bit per cycle, ten
cycles), then the split and the clamps of the fit note. The decision stage
forms N1 (x1 + 16), N2 (x2 + 16), N1 (y1 + 16), N2 (y2 + 16) and the squared
distances on one 19x12 multiplier, applies the decision rule and, for one
electron, divides the weighted means on the same dividers. It writes one or
two event words into a two-entry output buffer, which ``result_tx`` empties.
The next cluster's events wait until the buffer is empty.

``result_tx`` sends a table answer whenever it holds a credit, and an event
only while it holds at least two, as the interface note asks.

Fit time
--------

We count a fit from the cycle its descriptor is taken to the cycle its event
words are written. With n pixels in h rows:

* pass: ``P`` of about ``SLOTS n + h + 18`` cycles from the pass start to the
  last sum in the columns, the 18 being the fetch and front-end latency;
* solve: ``S`` cycles from the fan-in to the new parameters, 131 with one dot
  lane and 105 with three, whatever the cluster;
* a lone cluster: ``4 (P + S) + 38`` cycles, the 38 being the start point and
  the decision;
* back to back, with both slots busy, the array and the solver overlap, so a
  fit ends about every ``4 max(P, S)`` cycles, plus the part of the start
  point and the decision that does not hide (about 50 cycles).

The unit testbench (seed 1, one run per ``COLUMNS`` value) measures a 25-pixel
cluster of one row alone, and then ten copies of it back to back, whose fits
end in pairs. The interval is the mean of the last eight:

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - P
     - S
     - lone fit
     - back-to-back interval
     - limit 3,840 / ``COLUMNS`` + 240
   * - 6
     - 143
     - 131
     - 1,134
     - 589
     - 880
   * - 7, 8
     - 118
     - 131
     - 1,034
     - 532
     - 788, 720
   * - 9 to 12
     - 93
     - 131
     - 934
     - 524
     - 667 to 560
   * - 13 to 16
     - 93
     - 105
     - 830
     - 428
     - 535 to 480

The back-to-back interval, which sets the throughput of the four fitters,
meets the limit at every ``COLUMNS`` value. A lone cluster takes longer than
the limit, because its passes and solves cannot overlap, and at 6 to 8 columns
it takes more than 1,000 cycles. From 9 columns on ``SLOTS`` stays at 3, set by
the Jacobian multipliers, and the solver sets the interval, so 10 to 12 columns
are no faster than 9.

Size
----

Trial synthesis of ``clf_fitter`` at the slow corner (1.08 V, 125 C) with a
6.6 ns clock, which stands for the 8 ns period less derates and uncertainty,
with the 512x32 reads as two-cycle paths and each SRAM counted as one cell.
Every run met the 6.6 ns clock by the synthesis estimate of the layout, with
0.03 to 0.16 ns to spare. In most runs the latest path runs from the slot or
term registers of the array through a column multiplier to its product
register; the others end at a Jacobian or model product, the decision product
of ``fit_ctrl`` or a solver lane product, all within 0.1 ns of each other.

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - cells
     - of them registers
   * - 6
     - 52,197
     - 5,965
   * - 7
     - 52,992
     - 5,940
   * - 8
     - 55,700
     - 6,149
   * - 9
     - 56,847
     - 6,006
   * - 10
     - 59,352
     - 6,177
   * - 11
     - 61,091
     - 6,345
   * - 12
     - 61,798
     - 6,509
   * - 13
     - 69,230
     - 6,825
   * - 14
     - 70,548
     - 6,995
   * - 15
     - 73,117
     - 7,161
   * - 16
     - 74,357
     - 7,329

A run at 9 columns that keeps the hierarchy (58,678 cells) shows where the
cells go: the solver 13,812 with one dot lane, the front end of the array
5,959, ``fit_ctrl`` with its dividers 6,917, the flit, descriptor, pixel,
lookup and answer queues 5,397 together, the rest of ``link_rx`` 1,420, and
about 2,600 per column. Flattened, a column adds about 1,650 cells at three
slots (9 to 12 columns), so about 42,000 cells do not depend on ``COLUMNS``.
These figures are estimates before placement.

Verification
------------

The unit testbench loads both tables through configuration flits, reads 16
words back, and sends the 256 clusters of the fit vectors with a table read
after every 32nd cluster, keeping at most three clusters queued and returning
``res`` credits after random delays. It compares every result flit and every
answer bit for bit, checks the six parameters at every pass start and after
the last iteration against the model's trace, and stops on a watchdog of
20,000 cycles without a result. It then measures the fit times above. It runs
in a few seconds in the simulator named in the tool notes, and in Verilator.

Full sign-off of release 1.4
============================

Release 1.4 lays both levels out again from the sources. It mends the
labeler's close reader, which told frames apart by frame parity alone, and
the pause of close reads after every frame start that let one-pair frames
fill the frame-end queue. The partition's RTL, constraints and flow are
unchanged, and its final DEF equals release 1.1's (sha256
``533b647d9f5c...``).

Defects and their run
---------------------

Run ``close_frames`` of the top-level testbench fails on the RTL of release
1.3 and passes on release 1.4. The lines below are from that run in
Verilator on the release 1.3 RTL, with the RTL's assertions off
(``+verilator+noassert``); with them on, the run stops in part C at
``end_queue_bound`` ("a frame ended with no room in the frame-end queue").

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - part
     - cause and repair
     - release 1.3
   * - A and B
     - A CLOSING label carried bit 0 of its frame number, and the close reader
       served the labels whose bit matched the oldest queued frame. Frame 2's
       (or 4's) single at x 240, y 0 closed at its second row end while frame
       0's closes were still being read, matched frame 0, entered the FIFO
       before frame 0's frame-end record and was numbered 0. Every frame that
       reaches its second row end now takes a 4-bit close tag, which its
       closing labels and its queue entry keep, and the reader serves only the
       tag at the head of the queue.
     - ``marker of frame 0 is 4000000000810081, expected 4000000000800080``;
       ``frame 0: event 000000f000009601 is not among the expected``;
       ``marker of frame 2 is 42000200007f007f, expected 4200020000800080``;
       the same for frame 4 in part B
   * - C
     - Close reads paused for four cycles after every frame start, so 2,000
       one-pair frames in a row kept frame 0's closes unread while the queue
       filled: seven runs of 256 frames behind frame 0, then no entry. Close
       reads now pause only after a row end, which the row-end flush needs.
     - ``only 1794 of 2002 end markers arrived in 20000 cycles``; ``the single
       at x 100, y 100 of frame 2001 left with frame number 1``

A trial copy of the RTL that removed only the pause passed part C and still
failed part A with the same lines, so part A does not pass on the second
repair alone. The assertion ``tag_unique`` fired on a bad input: the labeler's
unit testbench on a copy in which the close tag never advances stopped with
"close tag 0 of the frame in stage X is still queued".

The repair moved the frame-end record of the clearing run's frame 2 three
cycles earlier, since its closes no longer wait after the frame start, and
that run then put no ``FRAME_FLAGS`` setting in the clearing write's cycle at
any offset. Its ``FRAME_FLAGS`` access moved from 23,200.5 ns to 23,180.5 ns,
which puts the setting in the write's cycle at offset 3 as before. A copy of
``csr.sv`` in which the clear also takes a flag set in its own cycle failed
the run at that offset.

Layout
------

The tags are clocked through one gate a label that opens at a row end. A
first layout with a load multiplexer for each tag bit instead gave 60,021
top cells in the synthesis report and -0.136 ns (TNS -0.554 ns) in the flow's
final report, on the labeler's loop (``g_shifted[123].label[28]`` to
``l_root3[7]``, launched 0.56 ns later than it was captured) and on the
merger's path to the event skid register. With the gates the synthesis
report gives 58,067 cells (sign-off counts 58,057) and the flow's final report
+0.106 ns, and the release run's figures below are of that layout. The top keeps its floorplan scripts, so its outline, notch, pin
spans and supply grid are unchanged; the event pins moved 53.76 um left and
the host pins 13.44 um up within their spans.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - release 1.3
     - release 1.4
   * - synthesized cells
     - 56,042
     - 58,057
   * - cell area
     - 1,751,275 um2
     - 1,828,699 um2 (95,666 cells)
   * - clock gates, and copies given before the tree
     - 431, 1,009 copies on 148 of them
     - 686, 736 copies on 147 of them
   * - setup slow / hold fast, sign-off
     - +0.116 / +0.127 ns
     - +0.193 / +0.100 ns
   * - flat setup slow / hold fast
     - +0.032 / +0.106 ns
     - +0.106 / +0.046 ns
   * - flat shift setup, slow
     - +0.776 ns
     - +0.920 ns
   * - flat insertion / skew, slow
     - 2.874 / 0.391 ns over 40,778 sinks
     - 2.716 / 0.427 ns over 41,572 sinks
   * - clock-pin slew, typical (at most 150 ps)
     - 139.9 ps
     - 119.6 ps
   * - trunk nets on the rule
     - 1,971 of 1,971
     - 2,275 of 2,275, least spacing 0.420 um
   * - static IR drop VDD / VSS
     - 0.050% / 0.080%
     - 0.049% / 0.065%
   * - grid current density, worst ratio
     - 0.219 (VDD, Metal1)
     - 0.214 (VDD, Metal1)
   * - power in the workload
     - 205.4 mW
     - 203.7 mW
   * - router DRC on the final database
     - 0
     - 0

The partition's figures equal those of release 1.3: setup +0.366 ns, hold
+0.132 ns, IR drop 0.041% / 0.039%, current density 0.218 (VDD, Metal1),
39.5 mW. With the partition's drop, the sums are 0.090% on VDD and 0.105% on
VSS, against 2% per rail.

Sign-off
--------

A recording run of the sign-off command on a working build of the same RTL
and flow (``signoff run signoff/clf_top.toml --record``, before the clearing
run's new access time) wrote the top's 14 figures to ``runs/signoff.csv``
(commit 9bf967e). Its bench, coverage, mutant and gate-level checks failed on
the clearing run alone, and every other check passed; the figures it wrote do
not depend on those checks.

Release 1.4 is commit a33b29e. A clean clone of it beside the locked limits
ran ``make signoff RELEASE=1 THREADS=8`` in 4,827 s, every step passed:

.. code-block:: text

   PASS signoff-build
     SIGNOFF PASS clf_fitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS signoff-clf_fitter (1363 s)
     SIGNOFF PASS clf_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS signoff-clf_top (3017 s)
     flat timing: 0 of 3 corners failed
   PASS flat-timing (45 s)
   PASS trunk-check (26 s)
   PASS current-check (20 s)
   PASS outline-check (18 s)
   PASS scan-sim (6 s)
   PASS xprop-sim (0 s)
   PASS xprop-sim-netlist (4 s)
   signoff: 10 passed, 0 failed

Both reports carry ``"release": true``, and the pending list is empty. The
build gave the same final DEFs as the working build (top sha256
``a590e9faeda7...``, partition ``533b647d9f5c...``), and every figure above is
the release run's.

Coverage and mutants, top: 99.2% of lines, 97.6% of branches, 96.7% of
mutants and 80% of control mutants. The close tags changed part of the draw;
its survivors are 23, 91, 94, 99 and 108 (verification notes, section
Mutants). Partition: 99.7%, 97.9%, 93.3% and 75%. A run of ``signoff run
signoff/clf_top.toml --only lock,design,bench,coverage,mutants -j 4`` on the
sources of commit f228d1c gave the same top figures in 2,260 s.

``make handoff`` on the release build read every view back (``read-back: 53
passed, 0 failed``), and ``make test-handoff-check`` caught all 16 bad inputs.

The kit's extra DRC rules
-------------------------

``make extra-rules-signoff EXTRA_LEVELS=clf_top THREADS=4`` ran on the working
build of the release sources (same final DEF, sha256 ``a590e9faeda7...``)
from 08:25 UTC and ended after 7,938 s with a pass:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7938 s
           note: black boxes, not checked inside: clf_fitter (passed in build/signoff_full/clf_fitter/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck item reads ``ran 862 KLayout rules`` and ``drc_violations`` is 0.
The extra front-end part took 7,297 s. As at release 1.1, the raw report of
extra part 5 holds one M3.d polygon, (2362.285, 1393.88) to (2362.805,
1394.08) um, 0.74 um inside ``u_fitter1``'s edge, which the command does not
count. In the layout under check (``build/clf_top/final.gds``) that Metal3
patch belongs to ``clf_fitter`` and is joined by the Metal3 pads of a Via2 and
a Via3 at 2362.095 to 2362.385 um, while the command's copy
(``drc/checked.gds``) holds the patch alone in ``clf_top``, so the marker is
that copy's and not the layout's (run record *Extra DRC rules on the release
GDS*).

What was not run
----------------

- The antenna deck copy that does not count diodes joined by a higher metal
  (physical note) was not run on the release 1.4 top.

Top closure: global-route overflow and the clock trunk
======================================================

Two misses were left at the top after the release of commit acfe007: global
routing ended with 97 gcell edges over capacity, and the trunk check found 26
runs of trunk wire (233.5 um) on Metal2 and Metal3. The runs below were made
on a working copy of the closure branch at eight threads, on the acfe007
build (its routed database, copied) and on rebuilds of the top with each fix.
The release run that followed is recorded in *Full sign-off of both levels at
release 1.0*.

Where the 26 trunk runs were
----------------------------

The trunk check was extended to write every run with its place and the
nearest pin of its net (``trunk_runs.tsv``). On the acfe007 layout:

.. list-table::
   :header-rows: 1

   * - region
     - runs
     - nets (longest run)
     - what the run joins
   * - band
     - 13
     - ``clknet_9_20__f_clk``, ``clknet_9_27__f_clk``, ``clknet_9_53__f_clk``
       and three more (19.0 um on Metal3)
     - a trunk buffer and a leaf buffer 10 to 25 um away, on Metal2 and
       Metal3 from pin to pin; three are stubs of 2.5 to 2.7 um, just over
       the 2 um that the check allows
   * - region T, strip between stripe0 and stripe1
     - 8
     - ``clknet_4_2__f_clk``, ``clknet_8_5_0_clk``, ``clknet_9_39__f_clk``
       (22.8 um on Metal3)
     - leaf buffers in the strip, fed through the left corridor
   * - region T, foot below the SRAM stack
     - 3
     - ``clknet_7_0_0_clk``, ``clknet_8_5_0_clk`` (12.6 um)
     - trunk buffer to next level, side by side
   * - region T, gap between the SRAM pairs
     - 1
     - ``clknet_7_1_0_clk`` (2.1 um)
     - a trunk buffer placed in the gap
   * - bottom edge
     - 1
     - ``clk`` (9.5 um on Metal3)
     - the clock port to its first buffer

The router's own warning gave the same total: ``DRT-9919 233.5 um of wire of
5 nets could not keep their non-default rule away from pins and are written
as taper``. Every run starts at a pin, so the router treats it as pin access
and routes it off the trunk's Metal4 and Metal5 guides. Most are short joins
between a buffer and the next level placed next to it; the rest are in region
T, where the trunk climbs the corridors beside the SRAM stack.

Overflow at the gap between the SRAM pairs
------------------------------------------

All 97 overflowing edges lay at the gap between the two stripe-buffer pairs,
which stood 43.6 um apart back to back (picture ``clf_top_congestion_acfe007.png``):
94 vertical edges of zero capacity over stripe1 and stripe2 next to the gap,
and 3 horizontal edges at the gap's left end (capacity 30, usage 31). Placement
had put classifier window registers into the gap. Neither SRAM has pins there,
so such a register reaches the rest only through the gap's ends on Metal3 and
Metal5, or over an SRAM where no vertical layer is left. One example is
``net21669``, whose five ``group_values[16]`` registers sat at y = 2,847 um and
whose guide ran on Metal4 across the top of stripe1.

The pairs now stand 20.9 um apart (twice the side halo, rounded up to rows)
and the gap is a hard placement blockage. Global routing of the top then ends
with no overflow, and it stayed so in every later build. The tightest area is
now in the corridor beside the stack (140% of what detailed routing can fill,
1.2% of the die above 100%), which the detailed router clears. The picture
``clf_top_congestion.png`` shows the same area with no marker.

Trunk ECO
---------

The fix is a named ECO stage after the routed repair (``make trunk-eco``,
``flow/trunk_eco.tcl``, database ``5_4_trunk_eco.odb``), which the final
stage takes in place of the routed database. Each attempt below ran on a
routed database of the top:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - reroute the trunk nets with Metal4 as the lowest layer for every net,
       to the end
     - faults grew from 510 to 46,376 in four iterations, stopped
   * - the same pass stopped after one iteration, then a pass on every layer,
       four rounds (the partition's method)
     - 37 of 37 nets cleared at first, but the last pass put the same 3 nets
       down again in every round; 128 runs, 985 um on acfe007, 70 runs,
       360 um on the closure build
   * - a 40% cut of Metal4 capacity in the corridors at global route
     - global route ended 1,125 edges over the adjusted capacity, dropped
   * - every other net held (marked special) while the trunk nets route with
       Metal4 as the lowest layer
     - 4 nets left with short steps down to Metal3 (13 runs, 30.9 um)
   * - held, and Metal2 and Metal3 closed round the rerouted nets in bands of
       4.2 um, open 1 um round their cells
     - 3 runs, 5.2 um, each within a band's height of a pin
   * - bands of 1.26 um, open 0.6 um round the cells
     - no run below Metal4; trunk check passed on that build
   * - the same on a rebuilt top (133 trunk nets)
     - no run below Metal4, but one trunk wire 0.416 um from a label SRAM's
       ``B_DOUT[6]`` net on Metal4 at the SRAM's pin edge
   * - Metal4 also closed 2 um round every macro during the held pass
     - no run below Metal4, least spacing 0.420 um, trunk check passed

The pixel input registers were then fenced into the band (the floorplan
check had found 12 of them spread along channel 0 in the rebuilt top), and
that placement gave a new tree of 159 trunk nets. On its routed database
(release attempt of commit 455101b, stopped before sign-off) the ECO made the
trunk worse: 24 runs, 148.2 um after routing, 77 runs, 355.3 um after the
ECO, with six nets left low, all at the left end of the strip between stripe0
and stripe1 and in the corridor beside it. The router reported the trunk pins
there as "hemmed in by obstructions or supply wires": trunk buffers stand
within a few microns of the SRAMs' edges and the SRAM grid's straps, and the
held signal wires leave no way out.

.. list-table::
   :header-rows: 1

   * - attempt on the 455101b routed database
     - result
   * - after the held pass, the trunk held in turn while a pass on every
       layer settles the faults, then one free pass (with the Metal4 ring)
     - 12 nets to 3 in the first round; the trunk-held pass left 12 to 41
       faults at the hemmed-in pins, which the free pass settled by moving
       the same 3 nets down; stopped in the third round
   * - the same without the Metal4 ring round the macros
     - the same 3 nets left after the first round; stopped

The ECO now keeps the trunk held while signals give way, stops its held pass
after 16 iterations, and keeps the routed database when it would leave more
trunk wire below Metal4 than it found, so it can no longer make the trunk
worse. The release run gives its effect on the released layout.

In the ECO the held pass reports every held wire under an obstruction as a
short (1.86 million). These are not faults: the obstructions are removed
before the pass on every layer, which found no fault, and the router's DRC
report of the stage is empty.

Timing of the ECO on the closure build, from the stage reports (flow's
extraction, slow setup and fast hold): routed +0.698 / +0.129 ns, final +0.698
/ +0.129 ns. The trunk nets move by a few microns of via stack, and the worst
paths did not change.

What was not done
-----------------

- Trunk buffers that the tree builder puts next to an SRAM edge, among the
  SRAM grid's straps, are walled in for a trunk held to Metal4 and Metal5.
  Keeping clock buffers out of those few microns (a placement blockage for
  them alone, or moving them in the ECO) was not tried.

- The corridors beside the SRAM stack stay the tightest area of the top. The
  clock tree builder puts trunk buffers inside the logic strips between the
  facing SRAMs and drives buffers outside them, so trunk nets cross the
  corridors more than once. A tree that enters each strip once was not tried.
- The ECO holds every other net and reroutes only trunk nets; it does not
  repair timing after itself. The sign-off run is the check of its effect.

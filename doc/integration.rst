Chip integration
================

``clf_top`` goes into the chip as one hard block with an L-shaped outline. The
pixels come in from the column ADCs along its bottom edge, the events leave
from its top edge towards the output pads left of the notch, and the host
reaches the registers over APB on its left edge, where the test pins sit too.
The notch at the top-right corner belongs to the chip's bias and reference
block. Behaviour at the ports is given in the specification and the interface
note, and the inside of the block in the physical design note. The views that
the chip takes (GDS, abstract, timing models, netlists, parasitics and
constraints) are described in the note *Hand-off views of both levels*.

Both levels are those of release 1.5, each handed over from its own final
layout. Figures marked *release* come from the release run of release 1.5 (run
record ``release_1_5``), ``make signoff RELEASE=1`` on a clean clone of commit
eeae24e. Figures marked *build* were read from the named file in ``build/`` of
that clone.

The top of release 1.5 is laid out with the floorplan scripts of release 1.1,
so its outline, notch, pin spans, supply grid and SRAM positions are those of
release 1.1. The run's outline check gives the same die, notch and channels
(build, ``build/checks/outline.txt``). The top's placement, clock tree and
routing are new, and the signal pins stand where the new placement put them
within their spans (section Signal pins). Release 1.5 lays the partition out
again as well, because five of its scan inputs now get a buffer at the port,
so its final DEF is no longer that of release 1.1 (sha256
``ded64b189f4b...``).

Outline and notch
-----------------

Coordinates are in um from the block's lower-left corner, in R0.

.. list-table::
   :header-rows: 1

   * - feature
     - x
     - y
     - size
     - source
   * - bounding rectangle (die)
     - 0 to 4,416.00
     - 0 to 3,243.24
     - 14.32 mm2
     - build, ``build/clf_top/plan.json``
   * - core
     - 20.16 to 4,395.84
     - 18.90 to 3,224.34
     -
     - build, ``build/clf_top/plan.json``
   * - notch
     - 2,356.80 to 4,416.00
     - 1,848.42 to 3,243.24
     - 2,059.20 x 1,394.82 um
     - build, ``build/clf_top/plan.json``
   * - notch share of the rectangle
     -
     -
     - 20.1%
     - build, ``build/clf_top/plan.json``
   * - L outline
     -
     -
     - 11.45 mm2
     - build, ``build/handoff/clf_top.lef``

The notch reaches the block's top and right edges, so its only inner corner is
at (2,356.80, 1,848.42). The GDS boundary and the DEF's ``DIEAREA`` are the
whole rectangle. In the layout the notch is cut out only by a hard placement
blockage and a routing obstruction on every layer from Metal1 to TopMetal2,
and it has no rows and no straps. The block's abstract carries the L as an
``OVERLAP`` of two rectangles, (0, 0) to (4,416.00, 1,848.42) and
(0, 1,848.42) to (2,356.80, 3,243.24), and its obstructions on Metal1 to
TopMetal2 are cut back to the same two rectangles (build,
``build/handoff/clf_top.lef``). The note *Hand-off views of both levels*
describes the abstract and what was checked on it.

What lies at the notch's edges:

- Nothing of the block lies inside the notch. In the routed layout there is no
  cell, wire or supply shape in it (build, ``build/clf_top/final.def`` and
  ``build/clf_top/final.gds``), so the bias block and the chip's wires can use
  every layer there.
- The cells of region T abut the left edge. Their NWell and their pSD reach
  up to 0.24 um past x = 2,356.80 along that edge (build,
  ``build/clf_top/final.gds``). The bias block must keep its own spacing to
  these layers.
- The 29 upper TopMetal2 straps of each supply net end at x = 2,354.80, 2.0 um
  short of the left edge (build, ``build/clf_top/final.def``).
- The labeler's two SRAMs lie under the lower edge, from x = 2,397.12 to
  3,842.99, with their top edges 2.89 um below it (build,
  ``build/clf_top/final.def``).

The rest of the outline leaves no layer free for chip wiring. Signals use
Metal2 to Metal5 over the whole core, and TopMetal1 and TopMetal2 carry the
grid.

Signal pins
-----------

Pins sit on the block's edges as 0.20 x 0.72 um shapes on Metal2 (top and
bottom) and 0.72 x 0.20 um shapes on Metal3 (left), two tracks apart. The right
edge has none. The flow places the pins again after global placement, inside
the same spans and in the same order and pitch, so the offset of a group
within its span follows the placement. In the release build the event group
moved from x = 2,002.56 at the floorplan to 1,493.28 in the routed layout, and
the host group from y = 1,395.24 to 1,622.46 (build,
``build/clf_top/floorplan.def`` and ``build/clf_top/final.def``). Against
release 1.1 the event group stands 172.80 um further left and the host group
131.04 um higher. The pixel group did not move. Positions must be taken from
the routed DEF of the build that the chip uses.

.. list-table::
   :header-rows: 1

   * - edge
     - faces
     - layer
     - span allowed
     - placed (build, ``build/clf_top/final.def``)
     - pitch
   * - bottom
     - column ADCs
     - Metal2
     - x 1,452.00 to 1,492.00, foot of the ``u_fitter0``/``u_fitter1`` channel
     - x 1,465.44 to 1,491.36, 28 pins
     - 0.96 um
   * - top
     - output pads left of the notch
     - Metal2
     - x 1,492.00 to 2,356.80, above region T
     - x 1,493.28 to 1,555.68, 66 pins
     - 0.96 um
   * - left
     - APB host and test pins
     - Metal3
     - y 1,394.82 to 1,848.42, along the band
     - y 1,622.46 to 1,790.46, 201 pins
     - 0.84 um

Pin centres in the release build (build, ``build/clf_top/final.def``), in
order along each edge:

.. list-table:: Bottom edge, y = 0.36, left to right
   :header-rows: 1

   * - pins
     - dir
     - x, first to last
   * - ``clk``
     - in
     - 1,465.44
   * - ``rst_n``
     - in
     - 1,466.40
   * - ``pix_valid``
     - in
     - 1,467.36
   * - ``pix_sof``
     - in
     - 1,468.32
   * - ``pix_data[0]`` to ``pix_data[23]``
     - in
     - 1,469.28 to 1,491.36

.. list-table:: Top edge, y = 3,242.88, left to right
   :header-rows: 1

   * - pins
     - dir
     - x, first to last
   * - ``evt_valid``
     - out
     - 1,493.28
   * - ``evt_ready``
     - in
     - 1,494.24
   * - ``evt_data[0]`` to ``evt_data[63]``
     - out
     - 1,495.20 to 1,555.68

.. list-table:: Left edge, x = 0.36, bottom to top
   :header-rows: 1

   * - pins
     - dir
     - y, first to last
   * - ``pclk``
     - in
     - 1,622.46
   * - ``presetn``
     - in
     - 1,623.30
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1,624.14 to 1,625.82
   * - ``apb_paddr[0]`` to ``apb_paddr[15]``
     - in
     - 1,626.66 to 1,639.26
   * - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - in
     - 1,640.10 to 1,666.14
   * - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - out
     - 1,666.98 to 1,693.02
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1,693.86 to 1,694.70
   * - ``scan_en``
     - in
     - 1,695.54
   * - ``test_mode``
     - in
     - 1,696.38
   * - ``scan_in[0]`` to ``scan_in[55]``
     - in
     - 1,697.22 to 1,743.42
   * - ``scan_out[0]`` to ``scan_out[55]``
     - out
     - 1,744.26 to 1,790.46

Every signal input but ``pclk`` drives a single buffer, delay buffer or
inverter, 92 of them with an antenna diode beside it, and every output is
driven by a single cell. ``apb_paddr[1:0]`` have no load, because the byte
address bits are not decoded (build, ``build/clf_top/final.def``).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, with the SRAMs'
``VDD!`` and ``VDDARRAY!`` on ``VDD``. Its supply pins are the TopMetal2 straps
themselves. TopMetal2 is the kit's top layer and runs horizontally, so the
chip's grid joins the straps at their ends. Every strap starts at the core's
left edge, 20.16 um inside the block's left edge. The 38 lower straps of each
net end at the core's right edge, 20.16 um inside the block's right edge, and
the 29 upper ones end at the notch.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - supply pins
     - 67 ``VDD`` and 67 ``VSS`` straps on TopMetal2, 4.0 um wide
     - build, ``build/clf_top/final.def``
   * - pitch
     - 48.0 um on each net, ``VDD`` and ``VSS`` alternating 24.0 um apart
     - build, ``build/clf_top/final.def``
   * - strap centres
     - ``VDD`` at y = 54.90 + 48.0 k, ``VSS`` at y = 30.90 + 48.0 k, k = 0 to 66
     - build, ``build/clf_top/final.def``
   * - strap ends
     - x = 20.16 to 4,395.84 for the 38 lower straps of each net, x = 20.16 to
       2,354.80 for the 29 above the notch's lower edge
     - build, ``build/clf_top/final.def``
   * - grid below the pins
     - TopMetal1 straps 2.2 um wide at 45.6 um, Metal5 over the SRAMs at
       15.12 um, Metal1 rails (physical design note, *Power grid*)
     -
   * - power in the workload
     - 205.5 mW, about 171 mA at 1.2 V
     - build, ``build/signoff_full/clf_top/report.json``, check ``power``

The specification allows 2% static drop on each rail and splits it 1.0% to the
top and 1.0% to the partition. Both levels use far less, and what is left of
the 2% is the drop that the chip's own grid may add. Adding the two levels'
worst points gives an upper bound, because the partition's drop counts from
its own pins.

.. list-table:: Static drop per rail, of 24 mV (2% of 1.2 V)
   :header-rows: 1

   * - rail
     - ``clf_top``
     - ``clf_fitter``
     - both levels
     - left for the chip
   * - ``VDD``
     - 0.0405%, 0.486 mV
     - 0.0401%, 0.481 mV
     - 0.0806%, 0.967 mV
     - 1.919%, 23.03 mV
   * - ``VSS``
     - 0.0712%, 0.855 mV
     - 0.0392%, 0.470 mV
     - 0.1104%, 1.325 mV
     - 1.890%, 22.68 mV

The per-rail figures are build figures, from
``build/signoff_full/clf_top/report.json`` and
``build/signoff_full/clf_fitter/report.json`` (check ``ir``).

Sign-off feeds each level over the whole length of every pin shape, so each
TopMetal2 strap is held at the supply from end to end. The drop along the
straps from the points where the chip feeds them is therefore not in these
figures and comes out of the chip's share. At 0.0145 ohm per square, the sheet
resistance in sign-off's drop analysis (build,
``build/signoff_full/clf_top/ir/VDD.tcl``), a full-width strap is about 15.9
ohm from end to end and an upper strap about 8.5 ohm. This drop has not been
analyzed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - func
     - shift
     - load at the pin (build, ``build/clf_top/final.def``)
   * - ``clk``
     - bottom
     - 8.0 ns
     - 40 ns
     - one ``sg13g2_buf_8``
   * - ``pclk``
     - left
     - 20 ns
     - 40 ns
     - one ``sg13g2_inv_8``

The two clocks are asynchronous. The ``clk`` tree reaches every register and
SRAM clock pin of the block, the partitions' included, and the ``pclk`` tree
the 92 registers on the pclk side of the APB bridge. The figures
below run from the pin to the sinks, with the derates off.

.. list-table:: Insertion delay and skew from the pin
   :header-rows: 1

   * - clock, corner
     - sinks
     - insertion, latest sink (ns)
     - skew (ns)
     - source
   * - ``clk``, slow
     - 41,705
     - 3.134
     - 0.643
     - build, ``build/checks/flat/flat_slow.txt``
   * - ``clk``, typical
     - 41,705
     - 2.033
     - 0.477
     - build, ``build/checks/flat/flat_typ.txt``
   * - ``clk``, fast
     - 41,705
     - 1.401
     - 0.374
     - build, ``build/checks/flat/flat_fast.txt``
   * - ``pclk``, slow
     - 92
     - 0.603
     - 0.007
     - build, ``build/checks/flat/flat_slow.txt``
   * - ``pclk``, typical
     - 92
     - 0.390
     - 0.007
     - build, ``build/checks/flat/flat_typ.txt``
   * - ``pclk``, fast
     - 92
     - 0.270
     - 0.009
     - build, ``build/checks/flat/flat_fast.txt``

The port budgets count from the mean clock arrival at the registers that serve
the ports, not from the pin. Sign-off gives that mean per corner (build,
``build/signoff_full/clf_top/report.json``, check ``clocks``). The port
registers lie within 0.13 ns of it on ``clk`` (0.123 ns at the slow corner)
and 0.005 ns on ``pclk`` at every corner.

.. list-table:: Mean clock arrival at the port registers
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``
     - 2.805
     - 1.774
     - 1.220
   * - ``pclk``
     - 0.581
     - 0.376
     - 0.266

Port budgets
------------

The chip's paths must meet the budgets below, which count from the mean
arrival above. For an input, the maximum is the latest time after the mean
arrival at which data may reach the pin. For an output, it is the time that
the chip's path from the pin, setup included, may take before the next edge
reaches the port registers. A minimum of 0 means that data launched by an
edge must not reach an input before that edge reaches the port registers, and
that the chip must not need an output's old value after that time. The
block was timed with every input driven by an ``sg13g2_buf_4`` and every
output loaded with 20 fF, with 0.24 ns of setup and 0.05 ns of hold
uncertainty. A chip path outside these assumptions must be timed again, with
the block's timing models or flat with its netlist and SPEF (note *Hand-off
views of both levels*).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - maximum outside
     - minimum
   * - ``pix_valid``, ``pix_sof``, ``pix_data`` in
     - ``clk``
     - 3.2 ns
     - 0
   * - ``evt_ready`` in, ``evt_valid``, ``evt_data`` out
     - ``clk``
     - 4.4 ns
     - 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata`` in, ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - 9.0 ns
     - 0
   * - ``scan_in``, ``scan_out`` in shift
     - ``clk``, ``pclk`` for chain 23
     - 40% of the period, 16 ns
     - 0
   * - ``scan_in``, ``scan_out`` in func
     - ``clk``, ``pclk`` for chain 23
     - 0.1 ns, nominal
     - 0
   * - ``rst_n``, ``presetn``
     - asynchronous
     - none
     -
   * - ``scan_en``, ``test_mode``
     - static within a mode
     - none
     -

The pixel, event and APB budgets hold in shift as well. In func the scan pins
see no tester, so their nominal 0.1 ns only keeps the scan-data pins timed.
Inside the block the reset wires are bounded to 8.0 ns from the pin to the
synchronizers, and in ``test_mode`` to every flop.

Resets
------

Both resets are active low and asynchronous at the pins. They are described
in the specification (*Clocks, resets and modes*) and the interface note
(*Reset*). What the chip needs from them:

- Each reset is synchronized in each domain that it resets, for assertion and
  release alike. A pulse of any width is seen.
- The clock of each domain must run while its reset is applied.
- The synchronizer disables every SRAM two cycles before the registers that
  drive it are reset, so SRAM contents survive a reset.
- Each partition synchronizes ``rst_n`` itself and can leave reset a cycle
  before or after the top. A receiver waits at least three cycles after its
  own reset before it grants credits, so nothing is sent into logic that is
  still in reset.
- In ``test_mode`` both resets act directly on the flops.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - applied alone
   * - ``rst_n``
     - every ``clk`` register at both levels except the core half of the APB
       bridge
     - buffered clusters, partial frames, queued events and counters are
       discarded, SRAM contents and the fitters' tables are kept,
       ``evt_valid`` is 0 within five ``clk`` cycles, pixels are ignored until
       the first ``pix_sof`` after release and frame numbers restart at 0. An
       APB access that reaches the core in reset, or is in the core when
       ``rst_n`` falls, ends with ``apb_pslverr`` = 1
   * - ``presetn``
     - both halves of the APB bridge
     - the APB slave returns to idle with ``apb_pready`` at 0 until the next
       access. A request already taken by the core completes there and its
       answer is discarded. Pixels, events and registers are not affected

Scan
----

The block has two modes. In func ``scan_en`` and ``test_mode`` are both held
at 0. In shift both are 1 and both clocks run at 25 MHz. ``test_mode`` makes
every clock gate transparent and lets the resets reach the flops directly, so
a reset asserted during shift clears the flops. Chains are cut by clock
domain and stitched by location after placement (physical design note,
*Scan*).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
     - source
   * - 0 to 21
     - ``clk``
     - 751
     - build, ``build/clf_top/scan_chains.tsv``
   * - 22
     - ``clk``
     - 747
     - build, ``build/clf_top/scan_chains.tsv``
   * - 23
     - ``pclk``
     - 92
     - build, ``build/clf_top/scan_chains.tsv``
   * - 24 + 8f to 30 + 8f, fitter f
     - ``clk``
     - 763
     - build, ``build/clf_fitter/scan_chains.tsv``
   * - 31 + 8f, fitter f
     - ``clk``
     - 759
     - build, ``build/clf_fitter/scan_chains.tsv``

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The longest chain holds
763 flops. The scan shift simulation of the release run passed on all 56
chains over 859 cycles (release).

SRAM BIST
---------

The block holds 18 SRAMs with BIST pins (six
``RM_IHPSG13_2P_256x32_c2_bm_bist`` in the top and three
``RM_IHPSG13_2P_512x32_c2_bm_bist`` in each partition). Their wrappers tie
every BIST input of both ports to 0, the bit masks to all ones and ``A_DLY``
and ``B_DLY`` to 1. No BIST pin reaches the block's ports, and the SRAMs are
not in the scan chains, so the chip has no test access to the memories through
``clf_top``.

Limits and open items
---------------------

- The release run ended in 3,903 s with 10 of its 10 steps passed (release).
  ``clf_fitter`` gives SIGNOFF PASS with the release bars on 30 checks and
  ``clf_top`` on 31.
- Sign-off's worst setup slack of the top is +0.225 ns at the slow corner and
  its worst hold slack +0.133 ns at the fast corner. Its worst clock-pin slew
  at the typical corner is 141.9 ps against 150 ps, with no register clock pin
  over (build, ``build/signoff_full/clf_top/report.json``, checks ``slack``
  and ``clocks``).
- The project's trunk check passes at both levels. The top's 2,543 trunk nets,
  2,346 of them through or below a clock gate, have no run below Metal4 and
  keep at least 0.420 um to other nets (build, ``build/checks/trunk.txt``).
  The trunk ECO found 3 nets too close to supply metal and routed them again
  in one round (build, ``build/clf_top/trunk_eco.log``).
- Flat timing at all three corners, the current density, the outline, the
  scan shift simulation and the four-state reset simulation of the RTL and of
  the netlists pass (build, the step logs in ``build/signoff_full/``). The flat
  worst setup slack at the slow corner is +0.126 ns in func and +0.553 ns in
  shift (build, ``build/signoff_full/flat-timing.log``).
- The kit's extra DRC rules are not part of sign-off at this size. Run
  through the sign-off command's drc group, with the kit's macros as black
  boxes, they passed at both levels of release 1.1 with 862 rules and no
  marker, the top with the partitions as black boxes too (run record *Extra
  DRC rules on the release GDS*). On both levels of release 1.5 they passed
  the same way, 862 rules with no marker counted, on the release build (run
  record ``release_1_5``). Density was not checked at either level (build, both levels'
  ``report.json``, check ``drc``), and the layout holds no metal fill (build,
  ``build/clf_top/final.gds``).
- The kit's 512 x 32 SRAM has a known limit with the kit's DRC deck. Run
  alone in its deep mode, the deck reports 4 markers of rule M2.c1 in the
  macro's row decoder cell once the macro is placed both upright and mirrored
  in one layout, as in the partition. It reports none for either orientation
  alone and none in flat mode, and none in the design's own shapes. The
  256 x 32 SRAM alone gives 4 markers of the same rule in its own row decoder
  cell when placed both ways, and the top places its six SRAMs both ways (run
  record *Extra DRC rules on the release GDS*). The deck in deep mode on the
  chip's layout should therefore be expected to report these markers. No
  check of the block runs the deck outside the sign-off command, and it never
  ran to its end on the whole top.
- The pending list was empty for the release run, and it is empty now.
- Pin offsets within their spans are set by each build (see *Signal pins*).
- The views of release 1.5 were read back by the tools that will use them
  (``make handoff`` on the release build, 53 of 53), but no abstract has been placed in a chip
  floorplan and no timing model has been compared with flat timing. The note
  *Hand-off views of both levels* (section Not checked) lists what was left
  unchecked on each view.
- The drop along the supply straps from the chip's feed points has not been
  analyzed (see *Power*). The drop figures hold at the workload's activity.
- The scan check covers shift only. Capture and the test-mode reset path have
  not been simulated.
- Global routing of the top ends without overflow (build,
  ``build/clf_top/route.log``). Its tightest area, at (1,483.2, 2,476.8) um in
  the side channel left of the stripe-buffer SRAM stack, is at 120% of what
  detailed routing can fill, and the router's check of the final routed
  database finds no marker (build, ``build/clf_top/final_route_drc.log``).

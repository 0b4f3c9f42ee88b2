Physical design
===============

Meiktila-CLF is laid out as two levels. ``clf_fitter`` is hardened once and
placed four times in ``clf_top``, which adds the stripe buffer, labeler,
classifier, merger, APB bridge, registers and link stages. Both levels run the
same stock flow with our own hooks in ``flow/``, through placement so far. The
sizes below are derived by ``flow/plan.py`` from each level's synthesis at build
time, so they follow the RTL; the figures quoted are those of the run record
*Tie cells in the plan and setup repair at placement*.

Partition floorplan
-------------------

The partition is built around its three 512 x 32 SRAMs (685.49 x 219.77 um).
All of its pins are on the bottom edge in its own orientation.

- The two table SRAMs sit side by side along the top edge, away from the pins,
  40 um apart, in R0, so their pin edge faces down into the logic.
- The cluster buffer sits in the bottom-left corner, flipped (MX) so that its
  pins face up, next to the link pins.
- The pins take the bottom edge to the right of the cluster buffer, in a fixed
  order (clock, reset and test controls, scan inputs, ``lnk_*``, ``res_*``, scan
  outputs) that the top's link stages follow.

The width is set by the table row: 685.49 + 40 + 685.49 um, rounded up to the
0.48 um site grid, gives a core 1,411.68 um wide. The height is chosen so that
standard cells fill 62% of the core outside the SRAMs at the start. The cell
area counted is the synthesized area, plus the growth from swapping every flop
for its scan flop, plus one tie cell for every tied pin, because the flow gives
each of those its own tie cell (5,921 of them in the current netlist, mostly
the reset pins of flops that have no reset).

.. list-table:: Partition sizes
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area at the start
     - 902,131 um2
   * - SRAM area
     - 451,950 um2
   * - core
     - 1,411.68 x 1,353.24 um
   * - die (core plus 10.08 um and 11.34 um margins)
     - 1,431.84 x 1,375.92 um, 1.97 mm2
   * - starting utilization, planned and in the floorplan
     - 61.9% and 61.8%
   * - utilization after placement and repair
     - 63.8%

The partition is about a sixth larger than the first estimate of the plan
(1.7 mm2), since its netlist has 56,939 cells against the 27,000 planned.

Top floorplan
-------------

The top's outline is an L: a bounding rectangle with a notch at its top-right
corner for the bias and reference block.

- The bottom row holds ``u_fitter0`` to ``u_fitter2``, flipped (MX) so their
  pins face up into the band, 40 um apart. The channels between them are soft
  placement blockages, so only repeaters go there.
- The band runs the full width above them. It holds the APB bridge, registers,
  link stages and the labeler, with the labeler's two SRAMs side by side at its
  top edge under region T, pins down.
- The top row holds ``u_fitter3`` (R0, pins down into the band), then region T
  with the four stripe-buffer SRAMs in two facing pairs (the lower one of each
  pair flipped) with an 80 um logic strip between them, the classifier and the
  merger, and then the notch.

The notch is kept at a fifth of the bounding rectangle. Its height is that of
the top row, so its width is 0.2 x W x H / H_row. The band is grown from its
least height (two SRAM heights and three pin strips) until the top's cells fit
at 50% over T and the band. Each step of band also widens the notch, by 0.64 um
for each um of band here, and narrows T, so the band stops where T would no
longer hold a stripe-buffer SRAM with 10 um on each side (722.8 um).

.. list-table:: Top sizes
   :header-rows: 1

   * - figure
     - value
   * - bounding rectangle (die)
     - 4,416.00 x 3,466.26 um, 15.31 mm2
   * - notch
     - 2,200.80 x 1,394.82 um, 20.1% of the rectangle
   * - band
     - 4,375.68 x 676.62 um
   * - region T
     - 723.20 x 1,375.92 um
   * - channels between partitions
     - 40 um
   * - top's standard-cell area at the start
     - 1,750,041 um2
   * - utilization over T and the band, at the start and after placement
     - 49.4% and 51.8%

The notch is closed to our cells and wires: it has a placement blockage, a
routing obstruction on every routing layer from Metal1 to TopMetal2, no rows,
and no power straps.

Pins
----

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - edge
     - span
   * - ``clf_fitter``
     - all, in link order
     - bottom (top once flipped)
     - right of the cluster buffer
   * - ``clf_top``
     - ``clk``, ``rst_n``, ``pix_*``
     - bottom
     - foot of the ``u_fitter0``/``u_fitter1`` channel
   * - ``clf_top``
     - ``evt_*``
     - top
     - above region T, left of the notch
   * - ``clf_top``
     - ``pclk``, ``presetn``, ``apb_*``, ``scan_en``, ``test_mode``, ``scan_*``
     - left
     - along the band

Signal pins are on Metal3 (horizontal edges) and Metal4 (vertical edges), at
least two tracks apart.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width, pitch (um)
   * - both
     - Metal1
     - rails on the rows
     - 0.44, rows
   * - both
     - Metal5
     - macro grid over each SRAM, crossing its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
     - 2.0, 15.12
   * - both
     - TopMetal1
     - straps; the partition's supply pins
     - 2.2, 45.6
   * - ``clf_top``
     - TopMetal2
     - straps over the whole top, partitions included; the top's supply pins
     - 4.0, 48.0

The top joins each partition by a macro grid that only adds vias from its
TopMetal2 straps to the partition's TopMetal1 pins. The 2% static drop of the
specification is split 1.0% to the top and 1.0% to the partition, because the
two drops add. The drop and the current density (half of the technology LEF's
DCCURRENTDENSITY, taken from the installed kit by ``scripts/kit_limits.py``)
are not analyzed yet.

Clock
-----

The clock tree is not built yet; this is the plan it will follow. The root is at
the centre of the band, within about 1.5 mm of every partition's clock pin. The
trunk, from the root to the last buffer level before the leaves, runs on Metal4
and Metal5 at twice the minimum width and spacing, which the kit script reads
from the technology LEF at build time (0.40 um wide, 0.42 um apart today). The
trunk crosses SRAM strips on Metal5 only. The partition gets 2.0 ns of insertion
and 0.3 ns of skew, the top 3.0 ns and 0.4 ns, against the specification's 5.1
ns and 0.8 ns, and the top balances to the latency of the partition views.

Scan
----

Flops are swapped for scan flops of the same drive after the floorplan and
before the power grid, keeping their names. After global placement each clock
domain's flops are ordered in 40 um bands of rows, left to right and back, and
cut into chains of equal length; a chain never ends on a synchronizer stage.
Every clock gate is made transparent while ``scan_en`` or ``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - flops a chain
   * - ``clf_fitter``
     - 0 to 7
     - ``clk``
     - 759 to 763
   * - ``clf_top``
     - 0 to 14
     - ``clk``
     - 1,066 to 1,079, over the limit of about 1,000
   * - ``clf_top``
     - 15
     - ``pclk``
     - 92
   * - ``clf_top``
     - 16 to 47
     - ``clk``
     - the partitions' chains, passed through

The top's chains are too long because the top has 16,172 ``clk`` flops against
the 15,000 that 15 chains of 1,000 can hold; see the open items below.

Port budgets
------------

Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the level
   * - ``pix_*`` in
     - ``clk``
     - 3.2 ns
   * - ``evt_*`` out, ``evt_ready`` in
     - ``clk``
     - 4.4 ns
   * - ``apb_*``
     - ``pclk``
     - 9.0 ns each way
   * - partition ``lnk_*``, ``res_*``, scan ports
     - ``clk``
     - 4.8 ns each way
   * - top ``scan_*``
     - ``clk``, or ``pclk`` for chain 15
     - 40% of the shift period in shift, none in func

Every partition port is registered on both sides. The top owns 60% of the
period: 0.6 x 8.0 = 4.8 ns for its link-stage register's clock-to-output, the
wire across the band or channel and its repeaters. The partition keeps 3.2 ns,
less the 0.24 ns of uncertainty and its register's setup, from its pin to its
first register, and likewise from its last register to its output pin. Minimum
delays are 0 on both sides, which is the pessimistic side for hold. The same
60% holds in shift (24 ns of 40).

Open items
----------

- ``clf_top`` has 15 ``clk`` chains of up to 1,079 flops, over the limit of
  about 1,000; the floorplan check fails on it.
- The clock tree, routing, the drop and current-density checks and the partition
  views from a routed database are later stages and have not been run.
- Hold is not repaired before the clock tree and reads -0.37 ns (partition) and
  -0.43 ns (top) at placement.
- The sign-off configurations give no port budgets for the partition's ports,
  the top's scan ports, or any port in shift, so the early check's ``sdc``
  group fails on them.

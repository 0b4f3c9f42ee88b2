Physical design
===============

Meiktila-CLF is laid out as two levels. ``clf_fitter`` is hardened once and
placed four times in ``clf_top``, which adds the stripe buffer, labeler,
classifier, merger, APB bridge, registers and link stages. Both levels run the
same stock flow from floorplan to GDS with our own hooks in ``flow/``. The sizes
below are derived by ``flow/plan.py`` from each level's synthesis at build time,
so they follow the RTL. Figures of the present layouts are those of release
1.5, from the build of its release run (run record ``release_1_5``). Figures
of earlier trials name their run record, except those of the first routed
layouts, which come from the run record *Clock tree, routing and GDS at both
levels*.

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
each of those its own tie cell (5,921 of them, mostly the reset pins of flops
that have no reset).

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
   * - utilization of the final layout
     - 64.7%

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
  link stages and the labeler. The pixel input registers are fenced into
  the band at the head of the channel between ``u_fitter0`` and
  ``u_fitter1`` (120 x 52.9 um), because their wires run up that channel from
  the pins and, with nothing to hold them, placement spread them along it. The labeler's two SRAMs sit side by side at the
  band's top edge, pins down, right of region T and under the notch.
- The top row holds ``u_fitter3`` (R0, pins down into the band), then region T,
  and then the notch. T holds the four stripe-buffer SRAMs at its head, in two
  facing pairs (the lower one of each pair flipped) with an 80 um logic strip
  between them. The pairs stand back to back, 20.9 um apart, and that gap is a
  hard placement blockage. The rest of T, at its foot and open to the band, is
  left to the classifier and merger.

Region T is closed on the left by ``u_fitter3`` and on the right by the notch,
and the stripe-buffer SRAMs block Metal1 to Metal4 over their whole width. Its
foot is therefore its only open edge below Metal5, and every wire between the
SRAM strips and the rest of the design runs through a channel beside the SRAM
stack. Each side channel is 80 um wide. We sized it from the first routed trial,
in which about 600 nets left the two logic strips. Metal2 and Metal4 give 4.2
vertical tracks a micron together at global route, so 600 nets need about
145 um of channel, and each side gets 80 um.
The labeler's SRAMs were first placed under T and closed its foot, and global
routing failed on both layouts (run record *Clock tree, routing and GDS at both
levels*).

The gap between the two pairs has no pins on either side, so a cell placed in
it reaches the rest of the design only through the gap's two ends, on the
horizontal layers. With the pairs 43.6 um apart, placement put classifier
window registers there, and global routing ended with 97 gcell edges over
capacity, all at that gap: 94 vertical edges of zero capacity over the SRAMs
next to it and three at its left end. The pairs now stand 20.9 um apart, the
gap is a hard placement blockage, and global routing of the top ends without
overflow (run record *Top closure*).

The notch is kept at a fifth of the bounding rectangle. Its height is that of
the top row, so its width is 0.2 x W x H / H_row. The band is grown from its
least height (two SRAM heights and three pin strips) until the top's cells fit
at 50% over T and the band. Each step of band also widens the notch and narrows
T, so the band stops where T would no longer hold a stripe-buffer SRAM and its
two side channels (862.83 um). That limit binds, so the top starts at 63%
rather than 50%, which stays under the plan's 70% ceiling.

.. list-table:: Top sizes
   :header-rows: 1

   * - figure
     - value
   * - bounding rectangle (die)
     - 4,416.00 x 3,243.24 um, 14.32 mm2
   * - notch
     - 2,059.20 x 1,394.82 um, 20.1% of the rectangle
   * - band
     - 4,375.68 x 453.60 um
   * - region T
     - 864.80 x 1,375.92 um
   * - side channels beside the stripe-buffer SRAMs
     - 80 um each
   * - channels between partitions
     - 40 um
   * - top's standard-cell area at the start
     - 1,628,199 um2
   * - utilization over T and the band at the start
     - 62.7%
   * - utilization of the final layout, outside the notch and the macros
     - 67.3%

The notch is closed to our cells and wires: it has a placement blockage, a
routing obstruction on every routing layer from Metal1 to TopMetal2, no rows,
and no power straps. The row whose top edge meets the notch is also cut back to
the notch's left edge, because its rail would lie half inside the obstruction
where no strap can reach it.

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

The floorplan places signal pins on Metal3 along the left and right edges and
on Metal4 along the top and bottom edges, at least two tracks apart. The stock
flow places the pins again after global placement with its own layers, so in
the final layouts the pins on the top and bottom edges are on Metal2, at the
places the floorplan gave them. Matching those layers to the floorplan's was
tried once (both levels rebuilt at commit db0b6db): the partition then missed
setup by 0.066 ns on a solver path that its placement had moved, so the change
was not kept, and the partition's ``clk`` trunk keeps a short Metal2 and Metal3
run from its pin.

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
two drops add. The flow's own drop analysis at the end of each level checks
only that every supply shape is connected. The drop itself is judged by
sign-off's IR analysis of each level, and the current density of every grid
segment and via against half of the technology LEF's DCCURRENTDENSITY by our
current check (note *Own sign-off checks*, section Grid current density). The
note *Chip integration*, section Power, gives both for release 1.5.

Clock
-----

The tree is built after placement with sink clusters of at most eight, because
IHP's fanout limit of 8 also binds clock nets. It is balanced with no skew on
purpose (a skew limit of 0 for the tree builder), which also keeps the later
timing repair from moving sinks. With a limit of 0.3 ns the repair had clocked
the SRAMs 0.7 ns ahead of the flops. A clock with few sinks can end up with
its leaf buffers straight on the port (pclk at the top had 12), so after the
tree a port with more than eight loads gets root buffers, each for at most
eight of them.

At the top, before the tree is built, the registers of each clock gate are
split into groups at most 200 um wide and tall (two-means along the wider side), and every group
but the one nearest the gate gets a copy of the gate on the same clock, enable
and test inputs, at the group's centre (``flow/gate_copies.tcl``). Placement
puts a gate's registers where their data is, and the classifier window's pair
registers lie in both of region T's side channels, both logic strips between
the SRAM pairs and T's foot. One tree per gate then climbed both channels, and
98 gates had registers more than 1 mm apart. With the copies (790 on 147 of
the 686 gates in release 1.5) the long way runs on the trunk above the gates
and each gated tree stays inside its group, while the enables fan out on the
default rule.

Two more steps follow the tree at the top. The tree builder clusters sinks by
distance alone, so a leaf could hold registers on both sides of a stripe-buffer
SRAM, and its wire then ran round the SRAM (174 ps of clock-pin slew at the
typical corner against sign-off's 150 ps). Registers that a leaf reaches only
round a macro therefore get a buffer of their own on their side. Then every
cell with a pin on the trunk moves sideways in its row until those pins stand
1 um clear of the via columns under the core grid's TopMetal1 straps, since the
router found trunk pins beneath them walled in by the stacks' pads on Metal2
to Metal5.

The trunk is every net of the clock network from the root to the last buffer
level before the registers and macros, so it goes on through the clock gates,
which the flow takes like buffers from their clock pin to their output. Before
global routing every net that reaches no register or macro clock pin gets a
rule of twice the minimum width and spacing of Metal4 and Metal5, which
``scripts/kit_limits.py`` reads from the technology LEF at build time
(0.40 um wide, 0.42 um apart), and the router keeps clock nets without sinks
on Metal4 and Metal5. The SRAMs' obstructions cover Metal1 to Metal4, so the
trunk crosses them on Metal5 only. The leaves keep the default rule.

.. list-table:: Global routing of the top (placement of commit 39b0a7a, run record *Clock trunk through the clock gates*)
   :header-rows: 1

   * - figure
     - rule above the gates
     - rule through the gates, one tree per gate
     - rule through the gates, with copies
   * - nets on the rule
     - 151
     - 1,467
     - 1,971
   * - ruled nets in the left and right side channels
     - 4 and 3
     - 47 and 43
     - 51 and 25
   * - their Metal4 guides there
     - 1.1 and 0.6 mm
     - 9.5 and 9.5 mm
     - 5.8 and 3.0 mm
   * - gcell edges over capacity
     - 0
     - 0, only once the router took closer tracks on the upper layers
     - 0
   * - setup after the global-route repair
     - +0.508 ns
     - +0.265 ns
     - +0.728 ns
   * - hold buffers at global routing
     - 692
     - 1,383
     - 461

The tightest area stays at 120% of what detailed routing can fill, in the
right channel, with 1.7% of the die above 100%. On the top of release 1.1, one
tree per gate also overflowed by 4 gcell edges and gave the rule up on 39 nets.

The detailed router treats a trunk net's run from a pin as pin access, and
joined a buffer to the next level placed beside it on Metal2 and Metal3. At the
top it also gave way to the signals in the corridors beside the SRAM stack, and
every later repair routed again. So the top's router takes the trunk nets as
the nets that route first and give way last, and keeps them on Metal4 and
Metal5 through detailed routing and the repair that follows (``TRUNK_FIRST``,
with the hook in ``tools/``). Holding the routed trunk as fixed wire instead
was tried and dropped, because the router keeps other wires from a fixed wire
by the default spacing only. The partition reroutes any trunk net with such a
run after detailed routing, with Metal4 as its lowest layer, and then lets a
pass on every layer settle the spacing faults.

Both levels end their routing with the trunk ECO (``make trunk-eco``), a stage
of its own on the routed database, which passes through unchanged when no
trunk net has a run on Metal2 or Metal3 more than 2 um from its pins and no
ruled trunk wire on Metal4 or Metal5 comes closer than the rule's spacing to
supply metal, measured corner to corner. A net with such a run is handled as
follows:

- Those trunk nets lose their wires.
- Every other net is held as it is (marked special, which the router leaves
  alone), and Metal2 and Metal3 are closed by obstructions round the rerouted
  nets, open only over their cells and 0.6 um round them. Metal4 is closed
  2 um round every macro, because the trunk never ends at one and signal
  wires leave the SRAM pins there at the default spacing.
- The trunk nets are routed with Metal4 as the lowest layer, the obstructions
  and the hold are removed, and passes on every layer settle the faults.
  Antennas are repaired as after routing, and the fill cells go back.
- The routed database is kept if the ECO would leave more trunk wire below
  Metal4, or more trunk nets too close to supply metal, than it found.

A net too close to supply metal loses its wires and is routed again with no
net held, because a held wire is kept at the default spacing only, while the
supply shapes on Metal4 and Metal5 within 20 um of its pins, or within 1 um
of its global route, are fenced by obstructions one rule spacing wider. The router keeps the rule's spacing along
a wire, but at the top it left the corner of a jog 0.4197 um from a via pad.

The attempts that led to this are in the run records *Top closure*, *Top
clock tree and trunk-first routing* and *Clock trunk through the clock gates*.
The routed layouts of release 1.5 have these trunks (trunk check of the
release run):

.. list-table::
   :header-rows: 1

   * - level
     - trunk nets
     - trunk wire on Metal4 and Metal5
     - trunk wire on Metal2 and Metal3
     - runs below Metal4 away from the pins
   * - ``clf_fitter``
     - 187
     - 46,625 um
     - 511 um
     - none
   * - ``clf_top``
     - 2,543
     - 208,783 um
     - 1,532 um
     - none

Of the top's trunk nets, 2,346 feed a clock gate or lie below one, and the
longest of them is 1,277 um. No trunk wire runs on Metal4 over an SRAM. The
least spacing is 0.420 um at both levels. The Metal2 and Metal3 wire is that
of the via stacks and access stubs at the trunk's pins. At the partition the
trunk ECO moved 4 nets back onto Metal4 and Metal5. At the top it found 3 nets
too close to supply metal, fenced the 1,506 supply shapes along their pins and
global routes, and routed them again in one round.

The partition gets 2.0 ns of insertion and 0.1 ns of skew, the top 3.0 ns to
each partition's clock pin and 0.7 ns of skew, against the specification's
5.1 ns and 0.8 ns flat. The top's own sinks are held to the flat 5.1 ns. The skew shares
are set so that they add up to the flat limit, although the partitions' sinks
arrive inside the top's spread and the two do not add in practice
(specification, *Timing budget*). The top's tree
builder takes each partition's clock pin at the latency that its timing view
gives. Insertion and skew are read at register and SRAM clock pins, and at the
top at each partition's clock pin plus its view's internal latency, with the
derates off, because the latency report puts the early derate on the first sink
and the late one on the last. The figures per corner are in the run record.

Scan
----

Flops are swapped for scan flops of the same drive after the floorplan and
before the power grid, keeping their names. After global placement each clock
domain's flops are ordered in 40 um bands of rows, left to right and back, and
cut into chains of equal length; a chain never ends on a synchronizer stage.
Each chain's last flop drives its ``scan_out`` port through a buffer of its own,
because the port buffers go in before the chains are stitched. Every clock gate
is made transparent while ``scan_en`` or ``test_mode`` is high.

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
     - 0 to 22
     - ``clk``
     - 747 to 751
   * - ``clf_top``
     - 23
     - ``pclk``
     - 92
   * - ``clf_top``
     - 24 to 55
     - ``clk``
     - the partitions' chains, passed through (fitter f on 24 + 8f to 31 + 8f)

The top has about 17,300 ``clk`` flops of its own, so it needs 23 chains to stay
under the limit of about 1,000 flops a chain.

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
     - ``clk``, or ``pclk`` for chain 23
     - 40% of the shift period in shift, none in func

Every partition port is registered on both sides. The top owns 60% of the
period: 0.6 x 8.0 = 4.8 ns for its link-stage register's clock-to-output, the
wire across the band or channel and its repeaters. The partition keeps 3.2 ns,
less the 0.24 ns of uncertainty and its register's setup, from its pin to its
first register, and likewise from its last register to its output pin. Minimum
delays are 0 on both sides, which is the pessimistic side for hold. The same
60% holds in shift (24 ns of 40).

Timing in the flow
------------------

The flow repairs both modes at once. It reads the constraints with ``scan_en``
and ``test_mode`` left free (``CLF_MODE`` set to ``any``) and the functional
periods, so the paths that only ``test_mode`` opens, such as ``rst_n`` to every
flop's reset, are repaired under their 8 ns bound as well. After the tree the
constraints are read again so that the port budgets count from the built tree,
and setup and hold are repaired at the slow and fast corners together, with a
hold margin of 0.1 ns (the SRAMs' inputs need it). Every data port must meet a
buffer, and the repair once took the buffer behind ``apb_pwdata[31]`` into the
gate that it fed. After the repair, a port whose net reaches a logic cell other
than a buffer or an inverter therefore gets a buffer at the port
(``flow/port_buffers.tcl``). The partition's scan inputs meet their scan flops
directly until then. After detailed routing the
router repairs hold once more on extracted wires, to the same margin. One
extraction serves both corners in that repair, and on the nominal rules the
top's repair read slews 0.14 ns lower and hold 0.12 ns higher than sign-off
did. The top therefore repairs setup and limits on the slow corner's rules
(capacitance times 1.12, as in sign-off), hold on the fast corner's (0.88),
and setup and limits once more, keeping a tenth of each slew limit in hand.

Each stage is reported in sessions of one corner each. Routed wires are
extracted with the platform's rules after the technology LEF's via resistances
are put back, since the stock flow writes its own, a tenth of those, into the
database. The slow corner takes 12% more capacitance and the fast corner 12%
less. The slow corner carries the end-of-life derates.

Routing
-------

Signals route on Metal2 to Metal5, with Metal1 for pin access, at both levels.
Placement runs with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, so that cells leave room for wires. Global routing then counts every
track (no adjustment). It ends with no overflow at both levels since the gap
between the stripe-buffer pairs was closed (97 gcell edges over capacity at
the top before, run record *Top closure*). Antennas are
repaired on the global routes with a 30% margin and by the detailed router.
A partition's view carries the antenna area of its own input wires, which the
router's antenna repair does not add to the top's wire, so before global
routing the top puts a diode (``sg13g2_antennanp``) beside each of the
partitions' 308 signal inputs. Without them, sign-off's antenna check found
``u_fitter1/res_credit`` at a ratio of 279.9 against 200. The kit's antenna
deck counts a diode that only a higher metal joins as protection, so a copy
that does not count it was run on the top's GDS outside sign-off, on the build
of commit a0cb63d (84 minutes on one core) and on the release build of release
1.5 (49 minutes). Neither run reported a violation.
Fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``) go in after detailed
routing; decap cells are left out because they break rule M1.b.

Hand-off views
--------------

``make views`` builds the views of both levels into ``build/clf_fitter/views/``
and ``build/clf_top/views/``. The partition's timing views are each written in
a session of their own, from constraints without the input drivers
(``CLF_VIEWS``), because with several corners loaded the fast view takes the
slow corner's delays, and a driver would be counted into every arc.

These are the views that the flow itself uses: the top is placed and timed
with the partition's abstract and timing views, and the own checks read both
levels' netlists and parasitics.

The set handed to chip integration is collected from these layouts in
``build/handoff/``, also by ``make views``: both levels' GDS, abstracts (the
top's with its L outline), timing models and parasitics for the slow, typical
and fast corners, netlists with and without supply pins, and plain SDC for
func and shift, with each level's trunk report and a manifest. ``make
handoff`` adds the grid current reports and reads every view back. The note
*Hand-off views of both levels* describes each file, its corner and derates,
and what was checked on it.

Open items
----------

- The corridors beside the SRAM stack are the tightest area of the top,
  although global routing ends without overflow.
- The partition's routed repair runs on the nominal extraction rules. Its
  layout passes sign-off with +0.480 ns of setup and +0.133 ns of hold, so it
  was left as is.
- The kit's extra DRC rules passed at both levels of release 1.5 through the
  sign-off command, which takes the macros as black boxes. The kit's deck
  alone, in its deep mode, reports 4 markers of M2.c1 inside the kit's 512 x 32 SRAM
  when the macro is placed both upright and mirrored, as in the partition.
  This is a limit of the kit's macro, and no check of the project runs that
  deck any more (run record *Extra DRC rules on the release GDS*).

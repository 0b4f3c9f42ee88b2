Top clock tree and trunk-first routing
======================================

Release 1.0 (commit c654710) left two misses at the top, both in region T:
sign-off's clock-pin slew at the typical corner (173.75 ps against 150 ps on
three classifier registers) and the trunk check (24 runs, 148.2 um, below
Metal4). The runs below rebuilt the top from the release's placed database at
eight threads, with the release's partition views, so that only the clock tree
and routing changed. Figures are the flow's own (final stage reports at the
slow and fast corners) and the trunk check on each final DEF.

Leaves round an SRAM
--------------------

A census of the release's tree found 23 clock nets whose driver reaches a sink
only round a macro (both L-shaped paths cross one). Five of them are leaves.
The leaf ``clknet_leaf_8__000686_`` of the gate of ``g_pair[3]`` has its
driver below stripe0 and three of its eight registers in the strip above it,
so its wire runs about 500 um round the SRAM through the left corridor. The
tree builder clusters sinks by distance and does not see the SRAM between
them.

After the tree, registers that a leaf reaches only round a macro now get a
buffer of their own, placed at their centre (``flow/clock_tree.tcl``, top
only). Four leaves were split with 1 to 3 registers each. The worst clock-pin
slew at the slow corner, on the release's extraction, went from 220.9 ps to
179.6 ps (sign-off's typical figure was 173.75 ps at 222.2 ps slow).

Trunk pins under the supply via columns
---------------------------------------

The trunk ECO's router log on the release layout placed the hemmed-in trunk
pins exactly under the core grid's TopMetal1 straps:

.. code-block:: text

   [WARNING DRT-9911] 1 pins are walled in by obstructions, supply wires or fixed wires: clkbuf_leaf_60_clk/A
   13 at ( 1579.06 2628.58 ) - ( 1584.32 2648.30 ): pins or wires hemmed in by obstructions or supply wires

``clkbuf_leaf_60_clk`` stands at x = 1,626.24 to 1,628.64 um, under the VSS
strap at 1,626.46 to 1,628.66 um, and the second area lies on the VSS strap
at 1,580.86 to 1,583.06 um. These straps come down to the Metal1 rails through
a via stack at every row, with pads on Metal2 to Metal5. After the tree, each
cell with a pin on the trunk now moves sideways (within its row, off macros,
blockages and the pixel-register fence) until its trunk pins stand 1 um clear
of every such column, and is held there through the repair's legalization.
This moved 172 of 710 trunk cells, by at most 12.9 um.

Routing the trunk first
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - change from release 1.0
     - trunk nets low after routing
     - trunk check
     - least trunk spacing (um)
     - slow setup / fast hold (ns)
   * - release 1.0
     - none
     - 12, trunk ECO kept the routed trunk
     - 24 runs, 148.2 um
     - 0.420
     - +0.088 / +0.118
   * - A
     - leaf buffers and trunk pin clearance
     - 7, trunk ECO cleared them in one round
     - 0 runs, 1 net too close
     - 0.216 (Metal5, to ``clknet_leaf_1__000695_``)
     - +0.089 / +0.122
   * - B
     - A, and the trunk routed alone first, then held while the signals route
     - 7, trunk ECO cleared them
     - 0 runs, 4 nets too close
     - 0.305 (Metal4, to ``clknet_10_11_0_clk``)
     - +0.206 / +0.121
   * - C
     - A, and the router takes the trunk nets first and keeps them on Metal4
       and Metal5 in detailed routing and the routed repair
     - 0, trunk ECO passes through
     - passes
     - 0.420
     - +0.085 / +0.121

In A and B the spacing misses come from held wires. A net marked special is a
fixed wire to the router, which keeps other wires from it by the default
spacing only (``DRT-9933 The spacing of a non-default rule is not kept at 64
places beside fixed wires``), and where it cannot keep the rule it writes the
trunk wire as a taper of default width. In C nothing is held. The router is
given the trunk nets as the nets that route first and give way last, and the
trunk nets get Metal4 to Metal5 as their routing layers, which its repair
after routing keeps too (hook in tools/). Its log:

.. code-block:: text

   trunk first: 159 trunk nets
   [WARNING DRT-9919] 75.1 um of wire of 5 nets could not keep their non-default rule away from pins and are written as taper.
   trunk ECO: no trunk net runs below Metal4

and the trunk check on its final DEF:

.. code-block:: text

   trunk_runs_below_metal4 0
   trunk_metal4_over_sram 0
   trunk_least_spacing_um 0.420 on Metal5 to VDD
   trunk_nets_closer_than_rule 0
   TRUNK CHECK PASSED

C is what the flow now does. Global routing of C ended with no overflow, and
detailed routing and the repair with no violation. The clock-pin slew and
timing of C were judged only by the flow's reports here. The release run that
followed gives sign-off's figures (record *Full sign-off of both levels at
release 1.1*): 117.33 ps of clock-pin slew at the typical corner, and the
trunk check passes.

Own sign-off checks
===================

The sign-off command judges each level on its own. At the top it times the
four partitions through their timing views, it counts clock skew and insertion
at the top's own registers only, and it does not judge the trunk's layers and
rules, the current density of the grid or the outline. We cover these with
short scripts in ``scripts/``, run by the targets of ``checks.mk``. They read
the finished layouts, views and sign-off outputs and build nothing, so ``make
views`` (or ``make signoff``) must come first. None of them repeats a check
that the sign-off command makes.

The limits are those of the specification (*Meiktila-CLF specification*,
sections Timing budget and Power) and of the physical design note
(*Physical design*, sections Top floorplan and Clock). Figures below are those
of release 1.5, from the own checks of its release run (run record
``release_1_5``), unless another run is named.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - limit
   * - ``flat-timing``
     - ``flat_timing.tcl``, ``clock_tree.tcl``
     - both levels' final netlists and SPEF, the constraints
     - slack of 0 ns; insertion 5.1 ns, skew 0.8 ns
   * - ``trunk-check``
     - ``trunk_check.py``
     - both final DEFs, the technology LEF
     - Metal4 and Metal5 at twice the least width and spacing; no Metal4 over
       an SRAM
   * - ``current-check``
     - ``current_density.py``
     - sign-off's per-segment currents, both final DEFs
     - half the technology LEF's ``DCCURRENTDENSITY``
   * - ``outline-check``
     - ``outline_check.py``
     - both final DEFs, the floorplan's plan
     - channels of at most 40 um, notch a fifth of the bounding box
   * - ``test-checks``
     - all of the above
     - bad copies of the inputs
     - each bad input must fail

``make own-checks`` runs the first four. The input paths are make variables
(``CHECK_FITTER_VIEWS``, ``CHECK_TOP_DEF`` and so on), so that a run can read a
frozen copy of the levels while the build folder is rebuilt.

Flat timing
-----------

``flat_timing.tcl`` links ``clf_top`` with the partition's final netlist from
Liberty alone, so every partition instance is timed through its own gates and
not through ``clf_fitter_*.lib``. The top's SPEF is read for the top and the
partition's SPEF once for each instance (``read_spef -path u_fitterN``). One
session covers one corner with its own cell and SRAM libraries. In each session
both modes are timed in turn (``shift``, then ``func``), with the top's
constraints read under ``CLF_MODE`` and ``CLF_ROLE``, so the slow corner gets
the end-of-life derates and the typical and fast corners plain OCV. Clocks are
propagated.

The partition's constraints cannot be read in the flat design, since they
constrain its ports. Its exceptions are therefore stated again for each
instance. Only the two-cycle reads of the 512 x 32 SRAMs need it: the bound on
``rst_n`` and the case analysis on ``scan_en`` and ``test_mode`` come from the
top's ports. The script compares every exception line of the partition's
constraints with the list that it knows, and stops on any other line, so a new
exception cannot be lost silently.

The top's views carry no typical SPEF, so ``flat_extract.tcl`` extracts one from
the top's final database with the flow's own rules and scaling
(``flow/parasitics.tcl``). Apart from the capacitance unit it is the same file
as the slow one.

The limit is a slack of at least 0 ns for setup (with recovery and the
``set_max_delay`` bounds) and hold (with removal), at every corner and in both
modes. A name in the constraints that matches nothing, a SPEF net or pin that
is missing from the netlists, or a session that stops, fails the check.

.. list-table:: Flat slack, ns, with the scan ports' 40% share in both modes (release 1.5)
   :header-rows: 1

   * - corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - slow
     - +0.126
     - +0.121
     - +0.553
     - +0.121
   * - typical
     - +1.789
     - +0.128
     - +3.787
     - +0.128
   * - fast
     - +2.349
     - +0.063
     - +5.260
     - +0.063

Every corner and mode passes. The slow functional setup path is the
classifier's (``u_classifier.record[44]`` to ``u_classifier.record[28]``). The
worst shift path at the slow corner runs from ``rst_n`` to a top flop under
``test_mode`` (+0.553 ns against the 8 ns bound, a recovery check at
``u_classifier.u_window.stripe_rd_addr[0]``). Of the paths that only the flat
run sees, ``rst_n`` through a partition's pin to its flops is the worst
(+0.918 ns, a recovery check in ``u_fitter3``). An earlier layout, built
while the scan ports had no share in func, failed at the slow corner in func
by 1.269 ns on the paths from ``scan_in`` to the first flop of each chain (run
record *Own checks on the routed levels*).

Not covered:

- The antenna diodes are left out of the hand-off netlists, while the SPEF
  still names their pins, so their pin capacitance (about 1.1 fF each) is
  missing from the flat run: 486 diodes at the top, 308 of them beside the
  partitions' inputs, and one in each partition.
  Every other SPEF mismatch fails the check.
- Crosstalk is not analysed, as in the rest of the flow.
- The partition views are not compared arc by arc with the flat timing.

Clock skew and insertion
------------------------

``clock_tree.tcl`` runs in the same session, on the functional mode, with the
derates removed, as the targets are stated. The sinks are every register clock
pin and every SRAM clock pin of both levels (``A_CLK`` and ``B_CLK``). For each
sink it reads the latest and earliest arrival from the clock port. Insertion is
the latest arrival over all sinks of a clock, and skew is the latest minus the
earliest, over all sinks of that clock whether or not a path joins them, which
is the stricter reading. Every sink must be reached by exactly one clock, and
each kind of sink (top and partition registers, top and partition SRAMs) must be
found, or the check fails. ``clock_tree_CORNER.txt`` lists each sink.

.. list-table:: Flat clock tree, ns (release 1.5)
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - insertion (limit 5.1)
     - skew (limit 0.8)
   * - ``clk``
     - slow
     - 41,705
     - 3.134
     - 0.643
   * - ``clk``
     - typical
     - 41,705
     - 2.033
     - 0.477
   * - ``clk``
     - fast
     - 41,705
     - 1.401
     - 0.374
   * - ``pclk``
     - slow
     - 92
     - 0.603
     - 0.007
   * - ``pclk``
     - typical
     - 92
     - 0.390
     - 0.007
   * - ``pclk``
     - fast
     - 92
     - 0.270
     - 0.009

The ``clk`` sinks are 17,269 top registers, 12 top SRAM pins, 24,400 partition
registers and 24 partition SRAM pins. At the slow corner the earliest sink is a
register of ``u_fitter2`` (2.491 ns) and the latest a top register (3.134 ns,
``u_merger.g_queue[0].g_entry[20].entry[5]``). Each partition's sinks span
0.071 ns, but the four partitions' clock pins are reached 0.059 ns apart, so
their sinks together span 0.130 ns. The top's own sinks span 0.497 ns, and the
partitions' earliest sink lies 0.146 ns before the top's earliest, so the flat
skew (0.643 ns) is the top's spread and that 0.146 ns. Each lies within its
share of the specification's 0.8 ns, 0.1 ns and 0.7 ns. The check judges the
flat figure only. No check judges the shares, and the figures above were read
from its sink list (``clock_tree_slow.txt``).

Clock trunk
-----------

A trunk net is a clock net (``USE CLOCK`` in the DEF) that reaches no register
and no macro. Registers are the cells with a flip-flop or latch in the slow
Liberty, and macros are the SRAMs and, at the top, the partitions. A clock gate
(an integrated clock-gating cell of that Liberty) passes the trunk on like a
buffer. So the top's trunk ends at the buffers that drive the partitions' clock
pins and at the last buffer level above the registers, below the gates too,
and the partition's starts at its own ``clk`` port. ``pclk``'s tree is
included.

The flow puts the trunk rule on every trunk net, through the gates too. The
check counts the trunk nets that feed a gate or lie below one, with their wire
by layer and the longest of them, and judges them like every other trunk net
unless the pending list has a row ``trunk:LEVEL:gated``. It has none.

For every trunk net the check reads from the final DEF:

- its non-default rule, which must give Metal4 and Metal5 at least twice the
  least width and spacing of the technology LEF, read at run time (0.40 um and
  0.42 um);
- its wires by layer. Wire below Metal4 is pin access only within 2.0 um of one
  of the net's own pins (the cell's outline or the port). Any longer run is a
  trunk on the wrong layer. The 2.0 um is our choice: it covers the via stack
  and a jog of a few tracks from a pin to Metal4;
- its Metal4 wires, none of which may cross an SRAM's outline;
- the least distance from its Metal4 and Metal5 wires to the metal of any other
  net on the same layer (wires, via pads and patches, supply stripes and via
  arrays included), which must be at least the doubled spacing. The router's
  own checker, and the sign-off command's, hold these nets to the LEF's spacing
  only.

``trunk_nets.tsv`` lists every trunk net with its rule, its wire by layer and
its least spacing. This is the trunk report of the hand-off.

``trunk_runs.tsv`` lists every run below Metal4 away from the pins with its
place, its layer and the nearest pin of its net, so that each run can be
traced to its cause.

.. list-table:: Trunk figures of release 1.5
   :header-rows: 1

   * - figure
     - ``clf_fitter``
     - ``clf_top``
   * - trunk nets
     - 187
     - 2,543
   * - of them feeding a clock gate or below one
     - none
     - 2,346, longest 1,277 um
   * - Metal4 / Metal5 wire (um)
     - 22,556 / 24,069
     - 99,633 / 109,246
   * - Metal2 / Metal3 wire (um), via stacks at the pins
     - 128 / 383
     - 380 / 1,152
   * - runs below Metal4 away from the pins
     - none
     - none
   * - Metal4 over an SRAM
     - none
     - none
   * - least spacing on Metal4 and Metal5 (limit 0.42 um)
     - 0.420 um
     - 0.420 um, to ``VDD`` on Metal5

The check passes at both levels, with every trunk net judged.

Grid current density
--------------------

A full sign-off run writes the current of every segment and via of each supply
net into ``ir/NET.current.csv``, in amperes, at its workload's power.
``current_density.py`` matches each row to the grid shape that holds it in the
final DEF (special wires, and the supply pins of SRAMs and partitions from their
LEF) and divides by the shape's width, or, for a via, by the cuts of the via
array at that place. Each figure is compared with half of the layer's
``DCCURRENTDENSITY AVERAGE`` in the technology LEF, read at run time (for
example 0.5 mA/um on Metal1, 0.2 mA a cut on Via1 to Via4). It reports the
worst ratio for each layer, net and level.

Two habits of the sign-off's current files are allowed for. It can write one
via array as two or three parallel rows to different nodes, so the rows of
each array are summed before the array is judged. It can also move each end of
a via to a nearby node on that end's own strap, so a via row whose ends lie on
no via is matched to the via where the two straps cross, provided both straps
cover it and neither end lies more than 10 um from it. In the top's run of
commit 7a7566f that applied to 339 rows, moved by at most about 5 um. A DEF via
without ``ROWCOL`` has one cut.

A row that lies on no grid shape fails the check, except on Metal1 inside
standard cells, where the supply pins are the cells' own and not part of the
grid. Their count and largest current are printed and not judged. A missing
current file, a missing net in the DEF or a line that does not parse also fails.

The check needs a full sign-off run of each level and fails until both exist.
From the partition's sign-off run in the release run (39.5 mW at its
workload):

.. list-table:: Worst current density, ``clf_fitter``
   :header-rows: 1

   * - net
     - layer
     - density
     - ratio to the limit
   * - ``VDD``
     - Metal1
     - 0.105 mA/um
     - 0.211
   * - ``VSS``
     - Metal1
     - 0.074 mA/um
     - 0.149
   * - ``VDD``
     - TopVia1
     - 0.0126 mA a cut
     - 0.018
   * - ``VSS``
     - Via1 to Via4
     - 0.0052 mA a cut
     - 0.026

From the top's run (205.5 mW), every via placed in the DEF is judged (46,954
for ``VDD`` and 45,247 for ``VSS``), and no row is left unmatched:

.. list-table:: Worst current density, ``clf_top``
   :header-rows: 1

   * - net
     - layer
     - ratio to the limit
   * - ``VDD``
     - Metal1
     - 0.229
   * - ``VSS``
     - Metal1
     - 0.242
   * - ``VSS``
     - TopMetal1 of ``u_fitter3``'s supply pins
     - 0.038
   * - ``VSS``
     - Via1 to Via4
     - 0.036

Not covered:

- Sign-off feeds a level over all its top-layer pin shapes, so the partition's
  TopMetal1 straps carry no current in its own run. They are judged in the
  top's run.
- Parallel rows within one strap (the sign-off writes some Metal5 straps at two
  y positions) are judged one by one against the strap's full width, not summed.
  Metal5 is at 0.003 of its limit.
- A Metal1 row on no grid shape is counted as a standard cell's own pin, so a
  Metal1 grid shape missing from the DEF would go unjudged in the same way.
- The figures hold at the workload's activity. A probe with the timer's default
  activity (114 mW for the partition) put a Metal1 rail at 0.99 of the limit,
  so the rails are the first to go if the activity is much higher.

Outline
-------

``outline_check.py`` takes the figures from the final DEFs and reuses the
floorplan check's reader, utilization count and limits
(``scripts/check_floorplan.py``): the partition's size and its utilization at
the floorplan and after routing, the top's bounding box, the notch (the
placement blockage in the top-right corner) and its share, the top's
utilization, the place and orientation of each partition, and the channel
between partitions that sit side by side.

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - value
     - limit
   * - partition
     - 1,431.84 x 1,375.92 um, 1.970 mm2
     -
   * - partition utilization, floorplan and final
     - 61.8% and 64.7%
     - 62% at the start
   * - bounding box
     - 4,416.00 x 3,243.24 um, 14.322 mm2
     -
   * - notch
     - 2,059.20 x 1,394.82 um, 20.1% of the bounding box
     - a fifth (18 to 22%)
   * - L outline
     - 11.450 mm2
     -
   * - channels ``u_fitter0``/``u_fitter1`` and ``u_fitter1``/``u_fitter2``
     - 40.00 um each
     - at most 40 um
   * - top utilization, final
     - 67.3%
     -

Extra DRC rules
---------------

The sign-off command runs the kit's DRC deck without its extra rules at this
size (``extra_rules = false`` in both configurations, since they take hours).
``make extra-rules-signoff`` runs them once a release is built. It runs the
sign-off command's drc group alone from a copy of each level's configuration
with ``extra_rules = true``. The command splits the deck into parts that run
side by side, takes the kit's macros as black boxes and judges the result
itself. The copies set ``patience = 6`` (``EXTRA_PATIENCE``), because the
top's part with the extra front-end rules did not end within the command's
default limit of 180 minutes. With it, the run on the top of release 1.1
ended in 8,147 s (run record *Extra DRC rules on the release GDS*). On the top
of release 1.4, at ``-j 4``, it passed in 7,938 s (run record
``release_1_4``). On the release build of release 1.5 it passed at both
levels, in 2,106 s for the partition at ``-j 3`` and 6,550 s for the top at
``-j 4`` (run record ``release_1_5``).

The project does not run the kit's deck outside the sign-off command, since
that would repeat a check which the command makes. No check of the project
reads inside the kit's SRAMs with the extra rules. Run alone in its deep
mode, the deck reports 4 markers of M2.c1 in the row decoder cell of the
512 x 32 SRAM when the macro is placed both upright and mirrored in one
layout. This is a limit of the kit's macro and deck, and the run record
*Extra DRC rules on the release GDS* gives the results.

Bad inputs
----------

``make test-checks`` feeds each check a bad copy of its input. A case passes
only when the check exits non-zero and prints the expected line.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - line seen
   * - flat timing
     - top constraints with a 6 ns clock, typical corner
     - ``FAIL setup/func/typ``
   * - clock tree
     - limits of 0.05 ns skew and 0.5 ns insertion
     - ``FAIL insertion/clk/fast: 1.181 ns ...``
   * - flat timing
     - a false path to a register that does not exist
     - ``a constraint matches nothing``
   * - flat timing
     - a new exception in the partition's constraints
     - ``the partition's constraints hold an exception that the flat run does
       not apply``
   * - trunk
     - ``clknet_0_clk`` moved to Metal3 in a copy of the DEF
     - ``trunk net clknet_0_clk runs 264.6 um on Metal3``
   * - trunk
     - the rule's Metal4 at the least width and spacing
     - ``rule clock_trunk of clk gives Metal4 width 0.2``
   * - trunk
     - a Metal4 trunk wire across the cluster buffer's SRAM
     - ``runs on Metal4 over u_cluster_buffer.u_sram.u_macro``
   * - trunk
     - another net's Metal4 wire 0.3 um from a trunk wire
     - ``is 0.300 um from clknet_leaf_0_clk``
   * - trunk
     - the top's final DEF with the rule taken off the first trunk net that a
       clock gate drives, and an empty pending list
     - ``MISS clf_top: trunk net _000658_ has no non-default rule``
   * - current density
     - 50 mA on one Metal5 segment
     - ``VSS on Metal5 carries 25 mA/um, over 1``
   * - current density
     - the SRAMs' supply pins left out
     - ``1680 segments of VDD lie on no grid shape or via``
   * - current density
     - both ends of one TopVia1 row moved 12 um along their straps
     - ``1 segments of VSS lie on no grid shape or via``
   * - current density
     - both ends of one TopVia1 row moved 5 um off their straps
     - ``1 segments of VSS lie on no grid shape or via``
   * - current density
     - both rows of one split Via4 array at 4.2 mA, each alone under the limit
     - ``VSS on Via4 carries``
   * - outline
     - a channel limit of 30 um
     - ``the channel between u_fitter0 and u_fitter1 is 40.00 um``
   * - route checks
     - partition constraints without the ``scan_out`` output delays
     - ``FAIL constraints/func``
   * - route checks
     - a stage summary with -0.120 ns of setup slack
     - ``FAIL setup/slow WNS -0.120 ns``
   * - route checks
     - a router DRC report with one short
     - ``FAIL router_drc 1 violations``
   * - route checks
     - no router DRC report
     - ``FAIL router_drc no router DRC report``
   * - route checks
     - a report with a line that is no part of a marker
     - ``FAIL router_drc 1 unparsed lines``
   * - route checks
     - a marker without its box
     - ``FAIL router_drc 0 unparsed lines and 0 boxes for 1 markers``
   * - route checks
     - a report older than the database
     - ``FAIL router_drc the router DRC report ... is older than``
   * - route checks
     - a copy of the partition's final routed database with a 20 um Metal2
       wire of an added net across the signal wires, and the router's report
       on it
     - ``FAIL router_drc 13 violations``
   * - route checks
     - a false path to a register that does not exist
     - ``a constraint matches nothing``

The route checks' cases need only the routed partition, so they run on their
own as ``make test-route-checks``, which CI runs after the route checks
(``ci-route-test``, 9 to 10 s at both levels of commit 5b3ebd8).

CI through routing
------------------

``make ci-route`` builds both levels at full size through detailed routing, the
routed repair and the trunk ECO (the partition goes on to its views, which the
top's floorplan needs). The trunk ECO's database is the one that each level
keeps, so ``flow/route_checks.tcl`` runs on it, once in each mode. It fails on:

- an unconstrained endpoint, a clock pin without a clock, a combinational loop
  or a generated clock without its master (``check_setup -verbose``). Two
  kinds of line in that list pass, and the log names them: an input port that
  drives nothing, only when the level's sign-off configuration allows it as an
  unread input (``apb_paddr[1:0]`` at the top), and a macro pin that has no
  check in its timing view but ends a ``set_max_delay`` with a finite slack
  (the partitions' ``rst_n`` pins at the top);
- a name in the constraints that matches nothing (the timer's warnings while
  the constraints are read);
- a cell or macro that ``check_placement`` rejects, or a macro that is not
  placed, is turned, or lies outside the die;
- a supply net with a shape that ``check_power_grid`` finds unconnected;
- a signal net with two or more pins and no wire;
- a marker in the router's DRC report of that database, unless the pending
  list has a row ``LEVEL:routing`` or ``LEVEL:routing:*``. A missing report, a
  report older than the database, a line that is no part of a marker, or a
  marker without its box also fails;
- negative setup or hold slack in the flow's reports of the trunk ECO's stage
  at the slow or the fast corner, unless the pending list has a row whose key
  matches ``LEVEL:slack:setup/MODE/CORNER`` (or ``hold``), with the corner's
  library name.

The detailed router writes its report before the routed repair, which inserts
hold buffers and routes their nets again, and the trunk ECO routes again after
that. So the trunk ECO's stage ends with the router's own check of the database
that it keeps (``flow/route_drc.tcl``, ``drt::check_drc``), which writes
``build/LEVEL/final_route_drc.rpt``. That report is the one read here. On the
build of commit 5b3ebd8 the check took 0.6 s at the partition and 0.9 s at the
top and found no marker at either. The reports that the detailed router and
the trunk ECO write along the way are not read.

The flow times both modes together in its reports, so a slack row for either
mode excuses the corner. When the build stops, the checks still run on each
level that has a trunk ECO database, so the log shows the router's DRC count,
and a level with none fails. On the build of the run record *Clock trunk
through the clock gates*, which has the flow, constraints and design sources of
release 1.3, both levels pass in both modes. The release run does not run
these checks, but its build ends with the router's check of each final routed
database, and neither report holds a marker
(``build/LEVEL/final_route_drc.rpt``).

Full sign-off
-------------

``make signoff`` builds the kit's long-life settings and both levels to GDS and
views, runs the sign-off command on the partition and then on the top (each
with ``--out build/signoff_full/LEVEL``, the top reading the partition's
report from there), and then ``flat-timing``, ``trunk-check``,
``current-check``, ``outline-check``, ``scan-sim``, ``xprop-sim`` and
``xprop-sim-netlist``. Every step runs even when another has failed, except
after a failed build. Each step's log is in ``build/signoff_full/``, and the
summary ends with the count of passed and failed steps. On a clean checkout
everything is built. In a used work tree only what the content stamps show as
changed is built again.

The functional ECO of release 1.2 ran at commit b335557. Its scripts stay in
``eco/``, ``eco.mk`` and ``flow/eco.tcl``, outside the build, and no target of
``make signoff`` or CI runs them.

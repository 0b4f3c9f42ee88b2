Hand-off views of both levels
=============================

Chip integration places ``clf_top`` as one hard block with an L-shaped
outline, and a later derivative may reuse ``clf_fitter`` on its own. Both
levels are handed over as the same set of views, written from the final
layouts into one folder, ``build/handoff/``, together with each level's clock
trunk report, its grid current report and a manifest. Nothing in the folder is
committed. The rules are in ``handoff.mk``, the tool scripts in
``flow/handoff_*.tcl``, and the file handling in ``scripts/handoff_*.py`` and
``scripts/lef_outline.py``. Both levels are handed over as release 1.5, each
from its own final database.

Figures in this note are those of release 1.5. They come from the build of
its release run (run record ``release_1_5``), a clean clone of commit eeae24e
on which ``make signoff RELEASE=1`` wrote the views through ``make views``.
``make handoff`` then read every view back on that build (``read-back: 53
passed, 0 failed``) and wrote both grid current reports, and ``make
test-handoff-check`` caught all 16 bad inputs (section Read-back checks).
Release 1.5 lays the partition out again, because five of its scan inputs now
get a buffer at the port, so its final DEF is no longer that of release 1.1
(sha256 ``ded64b189f4b...``) and its views are written from the new layout.

Building
--------

.. list-table::
   :header-rows: 1

   * - target
     - makes
   * - ``make views``
     - both levels to GDS, then ``handoff-views``
   * - ``make handoff-views``
     - every view of both levels, the trunk reports and the manifest
   * - ``make handoff-check``
     - the read-back checks, ``readback.txt``
   * - ``make handoff-currents``
     - the grid current reports, from the last full sign-off run
   * - ``make handoff``
     - all of the above
   * - ``make test-handoff-check``
     - the read-back checks and report writers on deliberately bad inputs

Every rule depends on the level's final layout, so on a clean checkout ``make
views`` routes both levels first. The grid currents come from the IR analysis
of the sign-off command, so the current reports can only follow a full
sign-off run of the same layouts. ``make signoff`` builds the views itself
(through ``make views``), and on a clean checkout the order is ``make
signoff``, then ``make handoff``. ``make handoff-currents`` fails when the
sign-off report does not list the handed-off DEF and GDS with the same
sha256.

Sources
-------

The manifest names the release and the source of every file. The top's
sources are make variables, so that another database of the top can be handed
over without editing the rules. Their defaults are the top's own final layout.
The top's views and trunk report are written again whenever one of them
changes.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``HANDOFF_TOP_RELEASE``
     - ``1.5``
   * - ``HANDOFF_TOP_DB``
     - ``build/clf_top/flow/results/ihp-sg13g2/clf_top/base/6_final.odb``
   * - ``HANDOFF_TOP_DEF``
     - ``build/clf_top/final.def``
   * - ``HANDOFF_TOP_GDS``
     - ``build/clf_top/final.gds``
   * - ``HANDOFF_TOP_SPEF_DIR``
     - ``build/clf_top``
   * - ``HANDOFF_RUN_clf_top``
     - ``build/signoff_full/clf_top``

The netlist is taken from beside the database. A path set on the command
line must be written with the Makefile's own variables (for example
``'HANDOFF_TOP_DEF=$(TOP)/final.def'``), because make knows the DEF by that
absolute name and would otherwise not rebuild it when it is out of date.

The functional ECO of release 1.2 ran at commit b335557. Its scripts stay in
``eco/``, ``eco.mk`` and ``flow/eco.tcl``, outside the build.

Contents
--------

Each level has the files below, named with its own name in place of LEVEL.

.. list-table::
   :header-rows: 1

   * - file
     - holds
   * - ``LEVEL.gds``
     - the final layout, the same file that sign-off reads; the top's has the
       partition's and the SRAMs' layouts merged in
   * - ``LEVEL.lef``
     - the abstract: outline, pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the timing model of each corner, one cell named LEVEL
   * - ``LEVEL.v``
     - the final netlist, without fill cells and antenna diodes
   * - ``LEVEL_lvs.v``
     - the netlist for LVS at the next level: every instance of the layout,
       fill cells and diodes included, with ``VDD`` and ``VSS`` as ports and
       every supply pin connected (the SRAMs' ``VDD!`` and ``VDDARRAY!`` to
       ``VDD``, ``VSS!`` to ``VSS``)
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the parasitics of each extraction corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as plain SDC
   * - ``LEVEL_trunk_nets.tsv``, ``LEVEL_trunk.txt``
     - every clock trunk net, and the trunk check's verdict
   * - ``LEVEL_grid_currents.tsv``, ``LEVEL_current.txt``
     - every grid segment and via array judged, and the current density
       check's verdict
   * - ``readback.txt``
     - the result of every read-back check
   * - ``manifest.tsv``
     - each file with its level, view, corner or mode, release and source, the
       make target that made it, its size and sha256

The source column names, from ``build/``, the database that a view was
written from, the final DEF that a trunk report was read from, or the sign-off
run that gave a grid current report. The rules pass the sources to the
manifest, and it fails when a file's source is not given or does not lie in
``build/``.

Before the grid current reports are added, the folder holds 29 files and
1.15 GB, most of it in the SPEF (92 MB a corner for the partition, 171 MB for
the top) and the GDS (76 MB and 208 MB).

Corners
-------

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - extraction
     - late cell derate
     - late net, early derates
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - capacitance x 1.12
     - 1.134 data, 1.092 clock (end of life)
     - 1.05, 0.95
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
     - 1.05
     - 1.05, 0.95
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - capacitance x 0.88
     - 1.05
     - 1.05, 0.95

The derates are those of the constraints, section DERATES, for the corner
role that ``CLF_ROLE`` names. The extraction is the flow's own (*Physical
design*, section Timing in the flow): the platform's
rules after the technology LEF's via resistances are put back, with the
capacitance unit of the SPEF scaled for the slow and fast corners.

Abstract
--------

The router writes the abstract with every layer in use blocked over the whole
die. For the top, ``scripts/lef_outline.py`` then cuts every obstruction back
to the L and adds the L as an ``OVERLAP`` shape, so the bias and reference
block and its wires can use the notch on every layer. The notch comes from
the top's plan.

Release 1.5 lays the top out again with the same floorplan scripts, so the
outline, the notch, the pin spans and layers and the supply pins are those of
release 1.1. The outline check of the release run gives the same bounding box,
notch and L area (4,416.00 x 3,243.24 um, 2,059.20 x 1,394.82 um, 11.450 mm2),
and the supply straps of the final DEF lie where they lay in release 1.1. The
flow places the signal pins again after global placement, so the event and
host groups stand elsewhere within their spans (note *Chip integration*,
section Signal pins).

.. list-table::
   :header-rows: 1

   * - level
     - size (um)
     - OVERLAP
     - obstructions
   * - ``clf_top``
     - 4,416.00 x 3,243.24
     - (0, 0)-(4,416.00, 1,848.42) and (0, 1,848.42)-(2,356.80, 3,243.24),
       11.45 mm2
     - the same two rectangles on Metal1 to TopMetal2
   * - ``clf_fitter``
     - 1,431.84 x 1,375.92
     - none (rectangular)
     - the die on Metal1 to TopMetal1

.. list-table:: Pins in the abstracts
   :header-rows: 1

   * - level
     - edge
     - layer
     - shapes
   * - ``clf_top``
     - left
     - Metal3
     - 201
   * - ``clf_top``
     - bottom
     - Metal2
     - 28
   * - ``clf_top``
     - top, left of the notch
     - Metal2
     - 66
   * - ``clf_top``
     - supply, ``VDD`` and ``VSS``
     - TopMetal2
     - 67 each
   * - ``clf_fitter``
     - bottom
     - Metal2
     - 152
   * - ``clf_fitter``
     - supply, ``VDD`` and ``VSS``
     - TopMetal1
     - 32 and 31

The layout itself is still a rectangle. Three things at the notch matter to
the chip:

- No metal or via shape of the block lies in the notch.
- The NWell and the pSD of the cells along the notch's left edge reach
  0.24 um into it. The bias block must keep its own spacing to them.
- The GDS's die marker (layer 189/4) is the whole rectangle. Only the
  abstract carries the L.

Timing models
-------------

Each corner's model is written in a session of its own, because with several
corners loaded the fast model takes the slow corner's delays. The session
reads the final database, the corner's Liberty and its extracted parasitics,
and the level's constraints in the functional mode, without their
``set_driving_cell`` lines, since the model would count an input driver into
every arc. Clocks are propagated. The constraints that the session applied are
kept in ``build/handoff_work/`` and their derates are copied into a comment at
the head of the model.

The derates go into the check tables only. We wrote the partition's slow model
a second time in the same session after ``unset_timing_derate``, once, by
hand, on the build of commit acfe007. Of its values, 2,083 lines of setup,
hold, pulse-width and period tables changed (for example the hold requirement
of ``lnk_valid`` at the smallest slews, 0.329 ns with the derates and 0.208 ns
without), and no delay table changed. A design that instantiates the model
applies its own derates to the cell's arcs, so the delays are not derated
twice.

The top's model times the partitions through their own models. For the top the
router warns that exceptions with ``-through`` or ``-to`` are left out of the
model, at each corner. At the top these are the bounds on the clock-domain
crossings and on the partitions' reset pins, all of them inside the block. In
both levels ``scan_en`` and ``test_mode`` have no arcs, because the mode holds
them by case analysis.

Netlists, parasitics and constraints
------------------------------------

``LEVEL.v`` is the flow's final netlist. The SPEF also names the antenna
diodes, which only ``LEVEL_lvs.v`` holds (one pin in the partition, 486 at the
top, counting the 308 diodes beside the partitions' inputs).

The slow and fast SPEF are those of the flow's final report, byte for byte
(compared with ``cmp`` on the release 1.5 build). The top's typical SPEF is
extracted for the hand-off alone.

The SDC of each mode is written by the timer from ``constraints/LEVEL.sdc``,
read with ``CLF_MODE`` set to the mode and the slow corner's role, on the
built tree. It names every object plainly. The port budgets refer to the
register at the mean clock arrival of this layout (``-reference_pin``), and the
input drivers and output loads of the committed constraints are kept. Both
files carry the slow corner's end-of-life derates. At the typical and fast
corners the late cell derate is 1.05 on every cell instead.

Reports
-------

The trunk report is the trunk check's table, one row for each trunk net with
its rule's width and spacing on Metal4 and Metal5, its wire length on each
layer, and its least spacing to another net. Both levels pass, and each
``LEVEL_trunk.txt`` ends with ``TRUNK CHECK PASSED``. The partition's 187
trunk nets and the top's 2,543, of which 2,346 feed a clock gate or lie below
one, have no run below Metal4, and each level keeps 0.420 um to its nearest
other net (on Metal4 in the partition, on Metal5 to ``VDD`` at the top).

The grid current report takes the per-segment currents of the last full
sign-off run of each level (``build/signoff_full/``). The current density
check runs first. The table then lists every segment and via array that it
judged, with its current in mA, its width in um or its number of cuts, its
density, the limit (half the technology LEF's ``DCCURRENTDENSITY``) and the
ratio. Segments of the cells' own supply pins on Metal1 are listed with the
note that they were not judged. The table's worst ratio on every layer and its
counts must equal those that the check printed.

.. list-table::
   :header-rows: 1

   * - level
     - net
     - segments judged
     - via arrays judged
     - cell supply pin segments
     - worst ratio
   * - ``clf_fitter``
     - ``VDD``
     - 274,627
     - 23,160
     - 21,885
     - 0.211 (Metal1)
   * - ``clf_fitter``
     - ``VSS``
     - 266,513
     - 23,400
     - 13,430
     - 0.149 (Metal1)
   * - ``clf_top``
     - ``VDD``
     - 493,468
     - 46,954
     - 30,502
     - 0.229 (Metal1)
   * - ``clf_top``
     - ``VSS``
     - 501,037
     - 45,247
     - 15,326
     - 0.242 (Metal1)

These are the counts that the current check printed in the release run
(``build/checks/current.txt``), on the same sign-off runs and final DEFs that
``make handoff-currents`` reads. The hand-off's current report of the top
agrees with the current check's output. The sign-off reports of the run list
the handed-off DEF and GDS of each level, and their IR check, which gave the
currents, passed at both levels. Both runs ended with SIGNOFF PASS.

Read-back checks
----------------

``make handoff-check`` reads every view once with the tool that will use it.
On the views of release 1.5 it passed 53 checks and failed none (run record
``release_1_5``).

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - checked
   * - LEF and Liberty
     - the router
     - class BLOCK and size equal to the plan's die; for the top, no
       obstruction in the notch and OVERLAP boxes inside the die, disjoint, and
       adding up to the die less the notch; every pin with exactly the shapes
       and layers of the layout's terminal; every signal pin on the die's
       edge; supply pins on their layer; each corner's Liberty cell with the
       LEF's signal pins, in the same directions
   * - netlist, SDC and SPEF
     - the timer
     - each corner in func and the slow corner in shift: every driver with a
       load annotated (an unannotated one must drive nothing, such as an
       unused SRAM output); no constraint that matches nothing; no SPEF
       mismatch but the diodes
   * - LVS netlist and slow SPEF
     - the timer
     - every pin and node of the SPEF in the netlist
   * - GDS
     - KLayout
     - one top cell of the level's name; bounding box equal to the LEF's
       size; a label for every pin of the LEF on its layer and shape; for the
       top, no metal or via in the notch and no other layer more than 0.5 um
       into it
   * - partition views
     - comparison
     - LEF, Liberty and SPEF of each corner equal to those the top was built
       with, GDS and netlist byte for byte; slow and fast SPEF of both levels
       equal to those of the level's final report

The timer sessions also print the slack on the handed-off files. At the
typical and fast corners it carries the slow corner's derates of the
handed-off SDC, so it is no sign-off figure.

``make test-handoff-check`` is not part of ``make handoff``. It gives each
check a bad input, and each must fail with the expected line: the router's
abstract with the notch obstructed, the abstract without its OVERLAP, a pin
moved 5 um inside the edge, a Liberty pin renamed, a SPEF without one loaded
net, an SDC line that matches nothing, the partition's GDS given as the top's,
a GDS with Metal3 in the notch, a current check output with a changed ratio, a
sign-off run of another layout, a manifest folder with a stray file or a
missing view, a level without its source, a current report without its
sign-off run, a source that does not exist and one outside ``build/``. On the
build of the release 1.5 run it caught all 16 bad inputs
(``test-handoff-check: every bad input was caught``).

Not checked
-----------

- The abstract was only read back by the router. It was not used to place the
  block in a chip floorplan, no router reached its pins from outside, and
  whether a placer keeps other blocks out of the L by its OVERLAP alone is
  untested.
- The GDS was not run through DRC or LVS again. It is the file that the
  sign-off run judged (the sha256 in its report), where DRC and LVS passed with
  the partitions and SRAMs as black boxes at the top. The kit's extra DRC
  rules passed through the sign-off command, with the same black boxes, on
  both levels of release 1.5 (note *Chip integration*, section Limits and
  open items).
- The LVS netlist was not compared with a layout by an LVS tool.
- The timing models were not compared with the flat timing of the netlists
  they stand for. The derates in the check tables were shown once by hand on
  the partition's slow model, and the target does not repeat that.
- The plain SDC was read by the timer but not by the sign-off command.
- The grid currents are those of the sign-off workload and its static IR
  analysis, with ideal supplies at the level's own supply pins.

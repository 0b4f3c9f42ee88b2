# Meiktila-CLF

Meiktila-CLF is the cluster labeler and two-spot fitter of an electron-counting
camera readout chip, in IHP SG13G2 at 125 MHz. It takes the corrected 12-bit
pixels of one 256 x 256 sensor tile, two per cycle, labels the 8-connected
clusters above threshold in one pass, centroids the one- and two-pixel clusters,
fits the clusters of 3 to 25 pixels with four fixed-point Gauss-Newton
iterations of a two-spot model in four hardened fitter partitions, and returns
one event per electron in frame order on a 64-bit valid/ready stream. Tables
and status are on APB.

![clf_top after routing: four fitter partitions, the band, region T and the notch](runs/clf_top_routed.png)

## Release 1.1

Release 1.1 is commit 7288312. Figures below are from one `make signoff` on a
clean clone of it (run record ``release_1_1`` in [runs/](runs/README.rst)),
unless another run is named. Power and IR drop are for the typical corner with
the activity of the workload run.

| target | specification | partition `clf_fitter` | top `clf_top` / flat | run |
| --- | --- | --- | --- | --- |
| clock, slow corner, end-of-life derates, OCV, 0.24 ns uncertainty | 8.0 ns | setup +0.366 ns | setup +0.179 ns; flat +0.085 ns | release_1_1 |
| hold at the fast corner | met | +0.132 ns | +0.122 ns; flat +0.122 ns | release_1_1 |
| shift mode, 40 ns | met | met | flat setup +1.431 ns | release_1_1 |
| max transition, data / clock | 1.0 / 0.5 ns | met | met | release_1_1 |
| clock-pin slew at the typical corner (sign-off's limit) | 150 ps | 83.7 ps | 117.3 ps | release_1_1 |
| max fanout | 8 | met | met | release_1_1 |
| clock insertion, flat, slow corner | 5.1 ns | | 3.301 ns over 40,618 sinks, SRAM pins included | release_1_1 |
| clock skew, flat, slow corner | 0.8 ns | | 0.631 ns | release_1_1 |
| trunk on Metal4/Metal5 at twice width and spacing | every trunk net | 187 nets, none below Metal4 | 159 nets, none below Metal4 | release_1_1 |
| die area (the lock's goals) | 1,971,000 / 14,330,000 um2 | 1,970,097 um2 | 14,322,148 um2 (L's bounding box) | release_1_1 |
| starting utilization in partitions | 62% | 61.8% | | release_1_1 |
| channels between partitions | at most 40 um | | 40.00 um | release_1_1 |
| notch share of the bounding box | a fifth | | 20.1% of 4,416 x 3,243 um | release_1_1 |
| global-route overflow | none | 0 | 0 | release_1_1 |
| static IR drop, VDD / VSS | 2% per rail, both levels together | 0.041% / 0.039% | 0.049% / 0.046%; sum 0.090% / 0.086% | release_1_1 |
| grid DC current density | half the LEF limit | 0.218 of it (VDD, Metal1) | 0.226 of it (VDD, Metal1) | release_1_1 |
| fit throughput | one fit per 250 cycles | | 132 cycles per fit | release_1_1 |
| cells (synthesized, buffers aside) | 54,000 and 40,000 limits | 56,936 synthesized | 53,962 synthesized; size passes | release_1_1 |
| DRC and LVS (sign-off deck) | clean | pass | pass | release_1_1 |
| the kit's extra DRC rules | clean | through sign-off: pass, 862 rules, no marker; the kit's deck alone: 4 markers of M2.c1 inside the kit's SRAM (open) | through sign-off: pass, 862 rules, no marker counted, on the release commit built again | extra_rules_release |
| coverage, mutants (sign-off's bars) | 90% lines and branches, 85% of mutants, 70% of control mutants | 99.7% lines, 93.3% mutants, 75% control | 99.0% lines, 93.3% mutants, 70% control; 96.7% and 80% with case `reach`, which landed after the release | release_1_1, main_signoff |
| power in the workload | | 39.5 mW | 198.4 mW | release_1_1 |

## Status

**Both levels are signed off at release 1.1.** The release run gives SIGNOFF
PASS for `clf_fitter` and `clf_top`, every own check passes (flat timing at
three corners in both modes, flat clock insertion and skew, the clock trunk,
grid current density, the outline, scan shift through every chain and the
four-state reset check). Sign-off's own pending list had no row for that run.
The kit's extra DRC rules, which the release run leaves out at this size,
pass through the sign-off command's drc group at both levels (`make
extra-rules-signoff`, run record ``extra_rules_release``).

Closed in this release: the top's clock tree gives registers behind a
stripe-buffer SRAM a leaf buffer of their own (typical clock-pin slew 173.75
ps at release 1.0), and the top's trunk is routed first and kept on Metal4
and Metal5 (24 trunk runs below Metal4 at release 1.0), run record
``top_clock_trunk``. The partition's layout is the same as at release 1.0.
Every hand-off view is built by `make views` and read back by `make handoff`
([doc/views.rst](doc/views.rst)); the integration notes are in
[doc/integration.rst](doc/integration.rst).

Still open:

- The kit's 512 x 32 SRAM has a known limit. The kit's DRC deck in its deep
  mode reports 4 markers of rule M2.c1 in the macro's row decoder cell once
  the macro is placed both upright and mirrored in one layout, as the
  partition places it, and none for either orientation alone or in flat mode.
  No design shape is near them. The sign-off command's drc with the kit's
  extra rules takes the kit's macros as black boxes and passes at both levels
  (`make extra-rules-signoff`). The project no longer runs the kit's deck
  outside the sign-off command, so the deck alone never ran to its end on the
  whole top (run record ``extra_rules_release``).
- Five top mutant survivors have no test that reaches them: 30, 94, 99 and
  109 are taken as equivalent at the ports by argument, and 91 needs 201
  labels in use at once, where at most 192 were found (see
  [doc/verification.rst](doc/verification.rst)).

A full `make signoff` of main after the release (commit 48c9817, run record
``main_signoff``) gave SIGNOFF PASS at both levels with every own check
passed, on the same layout (identical final DEFs).

CI (`make ci`) runs the model self-test, the unit testbenches, the testbench
with coverage and mutants, both levels placed at full size, the floorplan and
scan check with its bad-input test, the early sign-off run on each placed
level, both levels through detailed routing, and the equivalence of both
levels' final netlists with the RTL.

## Building and testing

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, unit testbenches, the testbench and mutants through the sign-off command, both levels placed and routed at full size, the floorplan and scan check and its bad-input test, the early sign-off run on each placed level, and equivalence |
| `make` | both levels through placement |
| `make trunk-eco` | both levels through routing and the trunk ECO on the routed database |
| `make views` | both levels to GDS, and every hand-off view of both levels in `build/handoff/` with its manifest |
| `make handoff` | after `make signoff`: adds the grid current reports to `build/handoff/` and reads every view back |
| `make extra-rules-signoff` | after `make signoff`: the sign-off command's drc group with the kit's extra rules, on each level |
| `make model` | the Murphi models of the link protocol and the labeler pipeline (needs Debian's rumur) |
| `make cases` | regenerates the testbench's case files from the reference model |
| `make signoff` | rebuilds every level to GDS and runs the full sign-off and the project's own checks |

The tools the project needs are the sign-off command `signoff`, OpenROAD,
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, Python 3 and the IHP SG13G2
PDK, together with the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with structure, clocking, reset behaviour and the chosen sizes
- [doc/interface.rst](doc/interface.rst): ports, registers, flits, events and the outcome where requests meet
- [doc/fit.rst](doc/fit.rst), [doc/labeler.rst](doc/labeler.rst), [doc/classifier.rst](doc/classifier.rst), [doc/fitter.rst](doc/fitter.rst), [doc/top_units.rst](doc/top_units.rst): unit notes
- [doc/physical.rst](doc/physical.rst): floorplan, power grid, clock and scan
- [doc/integration.rst](doc/integration.rst): outline, notch, pins, supply, clocks, port budgets, resets and scan for placing `clf_top` in the chip
- [doc/views.rst](doc/views.rst): the hand-off views, their corners and derates, and what was checked on them
- [doc/checks.rst](doc/checks.rst): the project's own sign-off checks
- [doc/verification.rst](doc/verification.rst), [doc/model_checking.rst](doc/model_checking.rst): test plan and model checking
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and tests
- [runs/README.rst](runs/README.rst): the run table and the run records

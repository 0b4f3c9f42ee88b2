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

## Release 1.2

Release 1.2 is commit b335557. It keeps a W1C counter's count and a
`FRAME_FLAGS` bit that come in the cycle of their clearing write, where
release 1.1 lost them (interface note, *Where requests meet*). The change is
a functional ECO on the routed top of release 1.1 (`eco/`, `flow/eco.tcl`,
run record ``eco_release_1_2``). The partition, the outline, the pins and the
supply are those of release 1.1, and the release 1.1 sources still rebuild
both released levels unchanged. Figures below are from one `make signoff
RELEASE=1` on a clean clone of the release commit (run record ``release_1_2``
in [runs/](runs/README.rst)), which runs the sign-off command with its release
bars on the partition, the released top and the ECO's top. The top column
gives the ECO's top, the partition column the partition of both releases.
Power and IR drop are for the typical corner with the activity of the
workload run.

| target | specification | partition `clf_fitter` | top `clf_top` (ECO) / flat | run |
| --- | --- | --- | --- | --- |
| clock, slow corner, end-of-life derates, OCV, 0.24 ns uncertainty | 8.0 ns | setup +0.366 ns | setup +0.179 ns; flat +0.086 ns | release_1_2 |
| hold at the fast corner | met | +0.132 ns | +0.121 ns; flat +0.122 ns | release_1_2 |
| shift mode, 40 ns | met | met | flat setup +1.431 ns | release_1_2 |
| max transition, data / clock | 1.0 / 0.5 ns | met | met | release_1_2 |
| clock-pin slew at the typical corner (sign-off's limit) | 150 ps | 83.7 ps | 117.3 ps | release_1_2 |
| max fanout | 8 | met | met | release_1_2 |
| clock insertion, flat, slow corner | 5.1 ns | | 3.301 ns over 40,618 sinks, SRAM pins included | release_1_2 |
| clock skew, flat, slow corner | 0.8 ns | | 0.631 ns | release_1_2 |
| trunk on Metal4/Metal5 at twice width and spacing | every trunk net, root to the last buffer level before the leaves | 187 nets, none below Metal4 | release 1.2: 159 nets above the clock gates on the rule, the 1,228 through and below the gates not; the flow since: 1,971 nets through the gates, all on the rule, none below Metal4, least spacing 0.420 um (below) | release_1_2; gated_trunk |
| die area (the lock's goals) | 1,971,000 / 14,330,000 um2 | 1,970,097 um2 | 14,322,148 um2 (L's bounding box) | release_1_2 |
| starting utilization in partitions | 62% | 61.8% | | release_1_2 |
| channels between partitions | at most 40 um | | 40.00 um | release_1_2 |
| notch share of the bounding box | a fifth | | 20.1% of 4,416 x 3,243 um | release_1_2 |
| global-route overflow | none | 0 | 0 | release_1_2 |
| static IR drop, VDD / VSS | 2% per rail, both levels together | 0.041% / 0.039% | 0.049% / 0.046%; sum 0.090% / 0.086% | release_1_2 |
| grid DC current density | half the LEF limit | 0.218 of it (VDD, Metal1) | 0.226 of it (VDD, Metal1) | release_1_2 |
| fit throughput | one fit per 250 cycles | | 132 cycles per fit | release_1_2 |
| cells (synthesized, buffers aside) | 54,000 and 40,000 limits | 56,936 synthesized | 54,138 synthesized; size passes | release_1_2 |
| DRC and LVS (sign-off deck) | clean | pass | pass | release_1_2 |
| the kit's extra DRC rules | clean | through sign-off: pass, 862 rules, no marker | through sign-off: pass, 862 rules, no marker counted, on the release 1.1 top and on the ECO's top | extra_rules_release |
| coverage, mutants (sign-off's bars) | 90% lines and branches, 85% of mutants, 70% of control mutants | 99.7% lines, 93.3% mutants, 75% control | 99.1% lines, 96.7% mutants, 80% control | release_1_2 |
| power in the workload | | 39.5 mW | 198.4 mW | release_1_2 |
| ECO size (the ECO's goals) | 65 added, 32 removed, 200 nets | | 59 added, 27 removed, 0 moved or resized, 172 nets | release_1_2 |

The ECO added 59 cells (39 gates and 20 repair buffers) and removed 27 (21
gates and 6 repair buffers), moved or resized no start cell, and routed 172
nets again, against its goals of 65, 32 and 200. Its own figures, the patched
cone and the runs that made it are in the run record ``eco_release_1_2``.

## Status

**Release 1.2 is signed off.** Its release run gives SIGNOFF PASS with the
release bars for `clf_fitter`, `clf_top` and `clf_top_eco`, holds both
rebuilt release 1.1 DEFs to their sums, and passes every own check on both
tops (flat timing at three corners in both modes, flat clock insertion and
skew, the clock trunk, grid current density, the outline, scan shift through
every chain, the four-state reset check, on the ECO's netlist too), 19 of 19
steps in 6,198 s. The pending list was empty for that run. The hand-off views of release 1.2 are
built by `make views` from that run's build and read back by `make handoff`
([doc/views.rst](doc/views.rst)); the integration notes are in
[doc/integration.rst](doc/integration.rst).

Release 1.1 (commit 7288312) is described in the run record ``release_1_1``.
Its released top is rebuilt and signed off again in every `make signoff`,
since the ECO starts from it. In the release 1.2 run its layout, timing,
power and IR figures equal the release 1.1 record's, and its mutant figures
are higher (96.7% and 85% of control mutants), since case `reach` landed after
release 1.1.

Since release 1.2 the flow puts the clock trunk rule through the clock gates,
down to the last buffer level before the registers, and the pending list is
empty. Before the tree, the top splits each clock gate's registers into groups
at most 200 um across and gives every further group a copy of the gate, so that
the long way to them runs on the trunk above the gates (note *Physical design*,
section Clock). On that build (run record ``gated_trunk``) all 1,971 trunk nets
of the top are on the rule and the trunk check passes with every one judged,
global routing ends without overflow, the final routed database has no router
DRC marker, setup is met by 0.032 ns at the slow corner and hold by 0.127 ns at
the fast one in the flow's final reports, with 91,641 cells, and the final
netlist is proved equal to the RTL. Of the sign-off command's groups only
slack, clocks and electrical were run on it, and passed (setup +0.116 ns,
clock-pin slew 139.9 ps at the typical corner).

Still open:

- The kit's 512 x 32 SRAM has a known limit. The kit's DRC deck in its deep
  mode reports 4 markers of rule M2.c1 in the macro's row decoder cell once
  the macro is placed both upright and mirrored in one layout, as the
  partition places it, and none for either orientation alone or in flat mode.
  No design shape is near them. The sign-off command's drc with the kit's
  extra rules takes the kit's macros as black boxes and passes at both levels
  of release 1.1 and on the ECO's top (`make extra-rules-signoff`). The project no longer runs the
  kit's deck outside the sign-off command, so the deck alone never ran to its
  end on the whole top (run record ``extra_rules_release``).
- Five top mutant survivors have no test that reaches them: 30, 94, 99 and
  109 are taken as equivalent at the ports by argument, and 91 needs 201
  labels in use at once, where at most 192 were found (see
  [doc/verification.rst](doc/verification.rst)).
- The top-level testbench cannot make `LABEL_MISS`, the label flag or the
  long flag count in their clearing write's cycle from the ports in a short
  run. The unit testbench of `csr` covers them.

CI (`make ci`) runs the model self-test, the unit testbenches, the testbench
with coverage and mutants, the ECO's patches with its unit testbenches and its
testbench on the patched RTL, both levels placed at full size, the floorplan
and scan check with its bad-input test, the early sign-off run on each placed
level, both levels through detailed routing and the trunk ECO with the checks
of each level's final routed database (the router's DRC report on it among
them) and their bad-input tests, and the equivalence of both levels' final
netlists with the RTL.

## Building and testing

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, unit testbenches, the testbench and mutants through the sign-off command, both levels placed and routed at full size, the floorplan and scan check and its bad-input test, the early sign-off run on each placed level, the route checks on each level's final routed database and their bad-input tests, and equivalence |
| `make` | both levels through placement |
| `make trunk-eco` | both levels through routing and the trunk ECO on the routed database |
| `make views` | both levels and the ECO to GDS, and every hand-off view in `build/handoff/` with its manifest: the partition's from release 1.1, the top's from the ECO |
| `make handoff` | after `make signoff`: adds the grid current reports to `build/handoff/` and reads every view back |
| `make eco-route` | the ECO of release 1.2: patched sources, patched synthesis, the netlist changes and the ECO on the released top's routed database |
| `make eco-gds` | the ECO's final database, netlist and GDS, with stage reports at three corners |
| `make eco-endpoints` | setup and hold at every register input that the ECO's new cells reach, on both tops |
| `make eco-unit-benches` | the unit testbenches on the patched copy |
| `make extra-rules-signoff` | after `make signoff`: the sign-off command's drc group with the kit's extra rules, on each level and on the ECO's top (`EXTRA_LEVELS` picks some of them) |
| `make model` | the Murphi models of the link protocol and the labeler pipeline (needs Debian's rumur) |
| `make cases` | regenerates the testbench's case files from the reference model |
| `make signoff` | rebuilds every level to GDS, checks the released DEFs against their sums, builds the ECO, and runs the full sign-off and the project's own checks on the partition, the released top and the ECO's top (`RELEASE=1` adds the sign-off command's release bars) |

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

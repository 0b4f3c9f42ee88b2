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

## Release 1.5

Release 1.5 lays both levels out again from the sources. It mends the
classifier's rule for rows overwritten in the stripe buffer: release 1.4
counted a pair or fit cluster in `LOST` once the writer was two frames past
the cluster's frame, so the clusters in the last rows of a full frame were lost
behind two or more short frames, although those frames never wrote their rows
(run record ``release_1_5``). The partition now gets a buffer at five of its
scan inputs, so it is laid out again too. Both levels keep their floorplan
scripts, so the top's outline, notch, pin spans and order, and supply grid are
those of release 1.1; the pins sit at other places within their spans
(integration notes). Release 1.5 is commit eeae24e. Figures below are from one
`make signoff RELEASE=1` on a clean clone of it (run record ``release_1_5`` in
[runs/](runs/README.rst)). Power and IR drop are for the typical corner with
the activity of the workload run.

| target | specification | partition `clf_fitter` | top `clf_top` / flat | run |
| --- | --- | --- | --- | --- |
| clock, slow corner, end-of-life derates, OCV, 0.24 ns uncertainty | 8.0 ns | setup +0.480 ns | setup +0.225 ns; flat +0.126 ns | release_1_5 |
| hold at the fast corner | met | +0.133 ns | +0.133 ns; flat +0.063 ns | release_1_5 |
| shift mode, 40 ns | met | met | flat setup +0.553 ns | release_1_5 |
| max transition, data / clock | 1.0 / 0.5 ns | met | met | release_1_5 |
| clock-pin slew at the typical corner (sign-off's limit) | 150 ps | 84.1 ps | 141.9 ps | release_1_5 |
| max fanout | 8 | met | met | release_1_5 |
| clock insertion, flat, slow corner | 5.1 ns | | 3.134 ns over 41,705 sinks, SRAM pins included | release_1_5 |
| clock skew, flat, slow corner | 0.8 ns | | 0.643 ns | release_1_5 |
| trunk on Metal4/Metal5 at twice width and spacing | every trunk net, root to the last buffer level before the leaves | 187 nets, none below Metal4, least spacing 0.420 um | 2,543 nets, 2,346 of them through or below a clock gate, all on the rule, none below Metal4, least spacing 0.420 um | release_1_5 |
| die area (the lock's goals) | 1,971,000 / 14,330,000 um2 | 1,970,097 um2 | 14,322,148 um2 (L's bounding box) | release_1_5 |
| starting utilization in partitions | 62% | 61.8% | | release_1_5 |
| channels between partitions | at most 40 um | | 40.00 um | release_1_5 |
| notch share of the bounding box | a fifth | | 20.1% of 4,416 x 3,243 um | release_1_5 |
| global-route overflow | none | 0 | 0 | release_1_5 |
| router DRC on the final routed database | none | 0 | 0 | release_1_5 |
| static IR drop, VDD / VSS | 2% per rail, both levels together | 0.040% / 0.039% | 0.041% / 0.071%; sum 0.081% / 0.110% | release_1_5 |
| grid DC current density | half the LEF limit | 0.211 of it (VDD, Metal1) | 0.242 of it (VSS, Metal1) | release_1_5 |
| fit throughput | one fit per 250 cycles | | 132 cycles per fit | release_1_5 |
| cells, synthesized / buffers and ties aside | 54,000 and 40,000 planned | 56,936 / 54,606 | 58,507 / 55,665; size passes | release_1_5 |
| DRC and LVS (sign-off deck) | clean | pass | pass | release_1_5 |
| the kit's extra DRC rules | clean | through sign-off: pass, 862 rules, no marker | through sign-off: pass, 862 rules, no marker counted | release_1_5 |
| coverage, mutants (sign-off's bars) | 90% lines and branches, 85% of mutants, 70% of control mutants | 99.7% lines, 93.3% mutants, 75% control | 99.2% lines, 96.7% mutants, 80% control | release_1_5 |
| power in the workload | | 39.5 mW | 205.5 mW | release_1_5 |

## Status

**Release 1.5 is signed off.** Its release run gives SIGNOFF PASS with the
release bars for `clf_fitter` (30 checks) and `clf_top` (31 checks) and passes
every own check (flat timing at three corners in both modes, flat clock
insertion and skew, the clock trunk with every trunk net judged, grid current
density, the outline, scan shift through every chain, the four-state reset
check on the RTL and on the netlist), 10 of 10 steps in 3,903 s. The pending
list is empty. The hand-off views are built by `make views` from that run's
build and read back by `make handoff` (53 of 53, [doc/views.rst](doc/views.rst));
the integration notes are in [doc/integration.rst](doc/integration.rst).
CI (`.ci/run` with an empty HOME on a clean clone of eeae24e) passed 11 of 11
steps in 20.7 minutes.

Release 1.4 is commit a33b29e (run record ``release_1_4``), and release 1.3 is
commit f2e7d09 (run record ``release_1_3``). Release 1.2 (commit b335557) was
a functional ECO on the routed top of release 1.1 (run records
``eco_release_1_2`` and ``release_1_2``). Its patches, make include, scripts
and configuration (`eco/`, `eco.mk`, `flow/eco.tcl`,
`signoff/clf_top_eco.toml`) stay in the tree outside the build and CI, and run
at that commit. Release 1.1 is commit 7288312 (run record ``release_1_1``).

Still open:

- The frame-end queue's count leaves one case open, found by reasoning: after
  a frame that ends with every label closing, one-pair frames that alternate
  between a pixel and none would alternate the label flag and take a queue
  entry each, and the eight entries could run out. It needs the labeler to
  run out of labels, which no image at the top's ports is taken to do, and no
  test reaches it (labeler note, *Frames*).
- The kit's 512 x 32 SRAM has a known limit. The kit's DRC deck in its deep
  mode reports 4 markers of rule M2.c1 in the macro's row decoder cell once
  the macro is placed both upright and mirrored in one layout, as the
  partition places it, and none for either orientation alone or in flat mode.
  No design shape is near them. The sign-off command's drc with the kit's
  extra rules takes the kit's macros as black boxes (`make
  extra-rules-signoff`). The kit's deck alone never ran to its end on the
  whole top (run record ``extra_rules_release``).
- Five top mutant survivors have no test that reaches them: 94 and 99 are
  taken as equivalent at the ports by argument, 23 and 91 need 233 and 201
  labels in use at once, where at most 192 were found, and 108 needs label
  139 to close in a frame behind one whose closes are still being read (see
  [doc/verification.rst](doc/verification.rst)).
- The top-level testbench cannot make `LABEL_MISS`, the label flag or the
  long flag count in their clearing write's cycle from the ports in a short
  run. The unit testbench of `csr` covers them.
- Run `cut_identity` finds all twelve clusters of its cut frame in `LOST` at
  each cut point, so its branch for a cluster reported from its own pixels is
  not reached.
- Parts E and F of run `frame_rows` rest on the design's timing: which of
  part E's clusters are lost depends on fit times and link credits, and part
  F's pair is reported once eight idle cycles follow its frame. A correct
  design that is faster there would fail them (verification notes).
- The testbench's eleven runs took 133 s of CPU in the release run, against
  the sign-off command's guidance of 40 s, which makes its gate-level and
  mutant checks slow.
- The flat clock skew rose from 0.427 ns in release 1.4 to 0.643 ns of the
  0.8 ns target. The top's own sinks span 0.497 ns of their 0.7 ns share, and
  the partitions' sinks all arrive before the top's (specification, *Timing
  budget*).
- The model self-test's check of the committed cases fails once Python's
  bytecode cache of the model is present from an earlier run in the same
  checkout. Its cause was not found (verification notes, *Open items*).
- The equivalence check of the final netlists takes each clock gate as its
  registers' enable, so it does not look for glitches on gated clocks
  (note *Simulation and equivalence checks*).

CI (`make ci`) runs the model self-test, the unit testbenches, the testbench
with coverage and mutants, both levels placed at full size, the floorplan and
scan check with its bad-input test, the early sign-off run on each placed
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
| `make views` | both levels to GDS, and every hand-off view in `build/handoff/` with its manifest |
| `make handoff` | after `make signoff`: adds the grid current reports to `build/handoff/` and reads every view back |
| `make extra-rules-signoff` | after `make signoff`: the sign-off command's drc group with the kit's extra rules, on each level (`EXTRA_LEVELS` picks one of them) |
| `make model` | the Murphi models of the link protocol and the labeler pipeline (needs Debian's rumur) |
| `make cases` | regenerates the testbench's case files from the reference model |
| `make signoff` | rebuilds both levels to GDS and runs the full sign-off and the project's own checks on both (`RELEASE=1` adds the sign-off command's release bars) |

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

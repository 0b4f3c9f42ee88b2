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

## Targets and results

Figures are from the full sign-off run and the project's own checks on a clean
build of commit acfe007 (run record ``signoff_release`` in
[runs/](runs/README.rst)) unless another run is named.

| target | specification | partition `clf_fitter` | top `clf_top` / flat | run |
| --- | --- | --- | --- | --- |
| clock, slow corner, end-of-life derates, OCV, 0.24 ns uncertainty | 8.0 ns | setup +0.366 ns | setup +0.123 ns; flat +0.063 ns | signoff_release |
| hold at the fast corner | met | +0.132 ns | +0.095 ns; flat +0.080 ns | signoff_release |
| shift mode, 40 ns | met | met | flat setup +0.586 ns | signoff_release |
| max transition, data / clock | 1.0 / 0.5 ns | met | met | signoff_release |
| max fanout | 8 | met | met | signoff_release |
| clock insertion, flat, slow corner | 5.1 ns | | 2.968 ns over 40,618 sinks, SRAM pins included | signoff_release |
| clock skew, flat, slow corner | 0.8 ns | | 0.584 ns | signoff_release |
| trunk on Metal4/Metal5 at twice width and spacing | every trunk net | 187 nets, none below Metal4 | 166 nets; 26 runs, 233.5 um on Metal2/Metal3 (open) | signoff_release |
| starting utilization in partitions | 62% | 61.8% | | own_checks_final |
| channels between partitions | at most 40 um | | 40.00 um | signoff_release |
| notch share of the bounding box | a fifth | | 20.1% of 4,416 x 3,243 um | signoff_release |
| grid DC current density | half the LEF limit | met | 0.214 of it (VSS, Metal1) | signoff_release |
| fit throughput | one fit per 250 cycles | | 132 cycles per fit | signoff_release |
| cells (synthesized, buffers aside) | 54,000 and 40,000 limits | 56,936 synthesized | 53,962 synthesized; size passes | signoff_release |
| DRC and LVS | clean | pass | pass | signoff_release |
| coverage, mutants | 90% | pass | pass | signoff_release |
| power in the workload | | 39.5 mW | 198.6 mW | signoff_release |

## Status

Both levels route to GDS from a clean checkout with their hand-off views, and
both pass the full sign-off command (SIGNOFF PASS for `clf_fitter` and
`clf_top`). The design is **not signed off** as a whole, because one of the
project's own checks fails: at the top, 26 short runs of the clock trunk
(233.5 um of about 50,000 um) lie on Metal2 and Metal3, where the trunk
should be on Metal4 and Metal5 only. The other own checks pass. The miss
stands in [signoff/pending](signoff/pending) with its figure.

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
| `make extra-rules` | the kit's extra DRC rules on each level's GDS (hours, on one core) |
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

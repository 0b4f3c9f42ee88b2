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

Figures are from the runs named in the last column; their records are in
[runs/](runs/README.rst). The partition figures come from the full sign-off run
of the partition, the top's from the routed build of commit 7a7566f and the
project's own flat checks on it.

| target | specification | partition `clf_fitter` | top `clf_top` / flat | run |
| --- | --- | --- | --- | --- |
| clock, slow corner, end-of-life derates, OCV, 0.24 ns uncertainty | 8.0 ns | setup +0.368 ns | setup -0.007 ns (one path, the classifier's pixel packing) | signoff_fitter_first, own_checks_final |
| hold at the fast corner | met | +0.131 ns | +0.131 ns | same |
| shift mode, 40 ns | met | setup +3.884 ns | setup +1.016 ns flat | same |
| APB clock | 20 ns | | met (pclk domain inside the flat run) | own_checks_final |
| max transition, data / clock | 1.0 / 0.5 ns | met (electrical 19 of 19) | see the top's sign-off | signoff_fitter_first |
| clock insertion, flat, slow corner | 5.1 ns | 1.05 ns | 2.25 ns (40,604 sinks, SRAM pins included) | own_checks_final |
| clock skew, flat, slow corner | 0.8 ns | 0.06 ns | 0.33 ns | own_checks_final |
| trunk on Metal4/Metal5 at twice width and spacing | all trunk nets | 187 nets, 13 short runs on Metal2/Metal3 | 387 nets, short runs on Metal2/Metal3 | own_checks_final (open) |
| port budgets (pix 3.2, evt 4.4, apb 9 ns) | met | 60% of the period to the top | sdc, constrained and exceptions pass (early) | testbench, CI |
| starting utilization in partitions | 62% | 61.8% (64.3% final) | | own_checks_final |
| channels between partitions | at most 40 um | | 40.0 um | own_checks_final |
| notch share of the bounding box | a fifth | | 20.1% (4,416 x 3,243 um box) | own_checks_final |
| static IR drop per rail | 1.0% per level | 0.04% | see the top's sign-off | signoff_fitter_first |
| grid DC current density | half the LEF limit | 0.22 of the limit | not analysed yet | own_checks_final |
| fit throughput | one fit per 250 cycles | | 132 cycles per fit | testbench |
| cells (planned, specification's limit) | 27,000 / 54,000 partition; 20,000 / 40,000 top | 56,936 synthesized, 54,606 logic | 82,985 synthesized | columns, clock_tree_and_routing |
| DRC, LVS | clean | 0 and 0 markers, LVS clean | 0 router markers | signoff_fitter_first |
| scan chains | at most about 1,000 flops, one domain | 8 chains | 23 clk chains of 703, one pclk chain of 92; shift simulation passes through all 56 | own_checks_final |

## Status

The RTL, the testbench, the reference model, the Murphi models, the constraints
and the flow are complete at full size, and both levels route to GDS with their
hand-off views. The design is **not signed off**. The partition passes every
sign-off check that it has run except gate-level simulation, which the latest
runs address; the top's full sign-off and the open items are listed in
[signoff/pending](signoff/pending) with their figures:

- the top misses 8 ns at the slow corner by 7 ps on one path in the
  classifier's pixel packing;
- the top synthesizes to about 83,000 cells against the specification's
  40,000 (the partition, at 56,936, is within its limit);
- the clock trunk leaves short runs on Metal2 and Metal3 near its buffers;
- the partition's equivalence check ends undecided within its time budget.

CI (`make ci`) runs the model self-test, the testbench with coverage and
mutants, both levels placed at full size, the floorplan and scan check, and the
early sign-off run on each placed level.

## Building and testing

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, the testbench and mutants through the sign-off command, both levels placed at full size, the floorplan and scan check and its bad-input test, and the early sign-off run on each placed level |
| `make` | both levels through placement |
| `make views` | both levels routed to GDS, with the partition's LEF, Liberty per corner, netlist, SPEF and SDC, and the top's GDS, netlist, SPEF and SDC |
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
- [doc/verification.rst](doc/verification.rst), [doc/model_checking.rst](doc/model_checking.rst): test plan and model checking
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and tests
- [runs/README.rst](runs/README.rst): the run table and the run records

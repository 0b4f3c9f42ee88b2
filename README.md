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
[runs/](runs/README.rst). Both levels' figures come from the full sign-off runs
and the project's own checks on the routed build of commit 7a7566f.

| target | specification | partition `clf_fitter` | top `clf_top` / flat | run |
| --- | --- | --- | --- | --- |
| clock, slow corner, end-of-life derates, OCV, 0.24 ns uncertainty | 8.0 ns | setup +0.368 ns | setup +0.061 ns; flat -0.007 ns on one classifier path | signoff_fitter_pass, signoff_top_first, own_checks_final |
| hold at the fast corner | met | +0.131 ns | +0.122 ns | same |
| shift mode, 40 ns | met | setup +3.884 ns | setup +1.318 ns | same |
| APB clock, asynchronous | 20 ns | | met; crossings bounded | signoff_top_first |
| max transition, data / clock | 1.0 / 0.5 ns | met | met | same |
| clock insertion, flat, slow corner | 5.1 ns | 1.05 ns | 2.25 ns over 40,604 sinks, SRAM pins included | own_checks_final |
| clock skew, flat, slow corner | 0.8 ns | 0.06 ns | 0.33 ns | own_checks_final |
| trunk on Metal4/Metal5 at twice width and spacing | every trunk net | 187 nets; 13 short runs on Metal2/Metal3 | 387 nets; 50 short runs on Metal2/Metal3 | own_checks_final (open) |
| port budgets (pix 3.2, evt 4.4, apb 9 ns) | met | the top owns 60% of the period | met | signoff_top_first |
| starting utilization in partitions | 62% | 61.8% (64.3% final) | | own_checks_final |
| channels between partitions | at most 40 um | | 40.0 um | own_checks_final |
| notch share of the bounding box | a fifth | | 20.1% of 4,416 x 3,243 um | own_checks_final |
| static IR drop per rail | 1.0% per level | 0.041% | 0.071% | signoff runs |
| grid DC current density | half the LEF limit | 0.22 of it | 0.26 of it where matched (open) | own_checks_final |
| fit throughput | one fit per 250 cycles | | 132 cycles per fit | testbench |
| cells, planned / specification's limit | 27,000 / 54,000 and 20,000 / 40,000 | 54,606 logic (56,936 synthesized) | 77,285 logic, over 60,000 (open) | signoff runs, columns |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | signoff runs |
| scan chains | about 1,000 flops, one domain each | 8 chains | 23 clk chains of 703 and one pclk chain of 92; shift simulation through all 56 passes | own_checks_final |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.3% / 96.9% | 98.8% / 97.0%; 96.7% and 80% caught | signoff runs |
| power in the workload | | 39.5 mW | 265.5 mW for the whole chip | signoff runs |

## Status

The RTL, the testbench, the reference model, the Murphi models, the constraints
and the flow are complete at full size, and both levels route to GDS with their
hand-off views. The partition `clf_fitter` passes its full sign-off (SIGNOFF
PASS at commit 7a7566f). The top is **not signed off**: its full run failed on
size, structure and crossings; the last two were configuration faults, since
corrected, and the misses that stand are listed in
[signoff/pending](signoff/pending) with their figures:

- the top holds 77,285 cells against the specification's 40,000 (at most
  60,000 are allowed);
- the project's flat timing reads -0.007 ns at the slow corner on one path of
  the classifier's pixel packing, where the top's own sign-off reads +0.061 ns;
- the clock trunk leaves short runs on Metal2 and Metal3 near its buffers;
- the current-density check cannot place the top's TopMetal1 to TopMetal2
  joins over the partitions, though every segment it matched is under a third
  of its limit;
- the partition's equivalence check ends undecided within its time budget.

CI (`make ci`) runs the model self-test, the testbench with coverage and
mutants, both levels placed at full size, the floorplan and scan check with
its bad-input test, and the early sign-off run on each placed level. The flow
through detailed routing (`make ci-route`) and the equivalence check are not
yet part of it.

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

Runs
====

Every run that decided something has a record in this folder. The table gives
the stage each run reached and its main figures: setup WNS and TNS at the slow
corner with end-of-life derates, hold WNS at the fast corner (negative before
the clock tree, where hold is not yet repaired), global-route overflow, DRC
markers (router, and the kit's deck where it ran) and cell area. A dash means
the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 12 12 10 8 8 8

   * - record
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - ``flow_scratch``
     - both
     - placement of a scratch netlist, scripts only
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``first_placement``
     - clf_fitter
     - placement
     - -0.322
     - -30.434
     - -0.324
     - 
     - 
     - 
   * - ``first_placement``
     - clf_top
     - placement
     - -4.088
     - -30.085
     - -0.506
     - 
     - 
     - 
   * - ``tie_cells_and_repair``
     - clf_fitter
     - placement
     - +0.770
     - 0
     - -0.366
     - 
     - 
     - 1,024,808
   * - ``tie_cells_and_repair``
     - clf_top
     - placement
     - +0.751
     - 0
     - -0.428
     - 
     - 
     - 1,835,621
   * - ``columns``
     - clf_fitter
     - synthesis, COLUMNS 6 to 16
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``clock_gating``
     - both
     - placement, forced against automatic gating
     - +0.877 (fitter)
     - 0
     - -0.306
     - 
     - 
     - 
   * - ``clock_tree_and_routing``
     - clf_fitter
     - routing and views
     - +0.297
     - 0
     - +0.134
     - 0
     - 0
     - 938,422
   * - ``clock_tree_and_routing``
     - clf_top
     - routing and views
     - +0.089
     - 0
     - +0.114
     - 0
     - 0
     - 1,881,640
   * - ``signoff_fitter_first``
     - clf_fitter
     - full sign-off
     - +0.368
     - 0
     - +0.131
     - 0
     - 0, 0
     - 938,449
   * - ``signoff_fitter_pass``
     - clf_fitter
     - full sign-off, PASS
     - +0.368
     - 0
     - +0.131
     - 0
     - 0, 0
     - 938,449
   * - ``signoff_top_first``
     - clf_top
     - full sign-off, size open
     - +0.061
     - 0
     - +0.122
     - 0
     - 0, 0
     - 1,874,220
   * - ``top_clock_gates``
     - clf_top
     - placement
     - +1.078
     - 0
     - -0.426
     - 
     - 
     - 
   * - ``top_route_congestion``
     - clf_top
     - global route, five trials
     - +0.350 (after the tree)
     - 
     - +0.086
     - 5 to 22 edges
     - 7,265 (base)
     - 
   * - ``own_checks``
     - both
     - own checks on the routed levels
     - -1.269 (flat, func)
     - -8.495
     - +0.114
     - 
     - 
     - 
   * - ``own_checks_final``
     - both
     - routed, flat checks
     - -0.007 (flat, func)
     - -0.007
     - +0.131
     - 0
     - 0
     - 1,873,090 (top)
   * - ``signoff_release``
     - clf_fitter
     - full sign-off, PASS
     - +0.366
     - 0
     - +0.132
     - 0
     - 0, 0
     - 938,435
   * - ``signoff_release``
     - clf_top
     - full sign-off, PASS
     - +0.123
     - 0
     - +0.095
     - 97 edges
     - 0, 0
     - 1,679,882
   * - ``top_limits_closure``
     - clf_top
     - full sign-off, pending row only
     - +0.123
     - 0
     - +0.095
     - 97 edges
     - 0, 0
     - 1,679,882
   * - ``testbench``
     - clf_top
     - RTL bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``verification_closure``
     - both
     - RTL bench, coverage and mutants with every run; random-start runs
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top_closure``
     - clf_top
     - routed, trunk ECO trials
     - +0.698 (flow)
     - 0
     - +0.129
     - 0
     - 0
     - 1,712,843
   * - ``release_1_0``
     - clf_fitter
     - full sign-off, PASS
     - +0.366
     - 0
     - +0.132
     - 0
     - 0, 0
     - 938,430
   * - ``release_1_0``
     - clf_top
     - full sign-off, FAIL (clocks, record); trunk check fails
     - +0.130
     - 0
     - +0.119
     - 0
     - 0, 0
     - 1,715,107
   * - ``top_clock_trunk``
     - clf_top
     - rebuilt from placement, three trials, routed (flow's figures)
     - +0.085 (trial C)
     - 0
     - +0.121
     - 0
     - 0
     - 1,714,835
   * - ``release_1_1``
     - clf_fitter
     - full sign-off, PASS
     - +0.366
     - 0
     - +0.132
     - 0
     - 0, 0
     - 938,430
   * - ``release_1_1``
     - clf_top
     - full sign-off, PASS; every own check passes
     - +0.179
     - 0
     - +0.122
     - 0
     - 0, 0
     - 1,717,083
   * - ``main_signoff``
     - clf_fitter
     - full sign-off of main after release 1.1, PASS; same layout
     - +0.366
     - 0
     - +0.132
     - 0
     - 0, 0
     - 938,430
   * - ``main_signoff``
     - clf_top
     - full sign-off of main after release 1.1, PASS; every own check passes
     - +0.179
     - 0
     - +0.122
     - 0
     - 0, 0
     - 1,717,083
   * - ``extra_rules_release``
     - both
     - the kit's extra DRC rules through sign-off's drc group, PASS at both levels (top at the fifth run) and on the ECO's top of release 1.2; the deck-alone targets removed afterwards
     - 
     - 
     - 
     - 
     - partition 0 (sign-off), 4 inside the kit's SRAM (kit's deck alone, a finding); top 0 (sign-off)
     - 
   * - ``eco_release_1_2``
     - clf_top
     - functional ECO on the routed top of release 1.1; the ECO's sign-off passes in three parts (logic to decks, LVS again, every group but the decks)
     - +0.179
     - 0
     - +0.121
     - 0
     - 0, 0
     - 1,717,364
   * - ``release_1_2``
     - clf_fitter
     - release run of release 1.2 (``--release``), PASS; layout of release 1.1
     - +0.366
     - 0
     - +0.132
     - 0
     - 0, 0
     - 938,435
   * - ``release_1_2``
     - clf_top
     - released top rebuilt and signed off again (``--release``), PASS; DEF equal to release 1.1's
     - +0.179
     - 0
     - +0.122
     - 0
     - 0, 0
     - 1,717,083
   * - ``release_1_2``
     - clf_top_eco
     - the ECO's top (``--release``), PASS; every own check passes on both tops
     - +0.179
     - 0
     - +0.121
     - 0
     - 0, 0
     - 1,717,364
   * - ``gated_trunk``
     - clf_top
     - final, trunk rule through the clock gates, gate copies
     - +0.032
     - 0
     - +0.127
     - 0
     - 0 (router)
     - 1,748,809
   * - ``release_1_3``
     - clf_fitter
     - release run of release 1.3 (``--release``), PASS; layout of release 1.1
     - +0.366
     - 0
     - +0.132
     - 0
     - 0, 0
     - 938,435
   * - ``release_1_3``
     - clf_top
     - release run of release 1.3, new layout with the trunk through the gates
     - +0.116
     - 0
     - +0.127
     - 0
     - 0, 0
     - 1,751,275
   * - ``release_1_4``
     - clf_top
     - final, first layout of the close tags with a load multiplexer for each
       tag bit (flow's final report)
     - -0.136
     - -0.554
     - +0.044
     -
     -
     - 1,861,643
   * - ``release_1_4``
     - clf_fitter
     - release run of release 1.4 (``--release``), PASS; layout of release 1.1
     - +0.366
     - 0
     - +0.132
     - 0
     - 0, 0
     - 938,435
   * - ``release_1_4``
     - clf_top
     - release run of release 1.4, new layout with gated close tags
     - +0.193
     - 0
     - +0.100
     - 0
     - 0, 0
     - 1,828,699
   * - ``release_1_5``
     - clf_top
     - final, first layout of the mended classifier (flow's final report);
       sign-off's port-buffer check failed on ``apb_pwdata[31]``
     - +0.062
     - 0
     - +0.131
     -
     -
     - 1,826,016
   * - ``release_1_5``
     - clf_fitter
     - final, port nets do-not-touch in the repairs (flow's final report);
       four scan inputs without a buffer
     - +0.264
     - 0
     - +0.024
     -
     -
     - 937,161
   * - ``release_1_5``
     - clf_top
     - final, port nets do-not-touch (flow's final report); sign-off's
       antenna check failed at ``u_fitter1/lnk_data[9]``
     - +0.135
     - 0
     - +0.084
     -
     -
     -
   * - ``release_1_5``
     - clf_fitter
     - release run of release 1.5 (``--release``), PASS; port buffers after
       the repair after the tree
     - +0.480
     - 0
     - +0.133
     - 0
     - 0, 0
     - 944,031
   * - ``release_1_5``
     - clf_top
     - first release run (commit bae1031), PASS; the project's trunk check
       failed on one net 0.419 um from ``VDD``
     - +0.226
     - 0
     - +0.133
     - 0
     - 0, 0
     -
   * - ``release_1_5``
     - clf_top
     - release run of release 1.5 (``--release``), PASS; supply metal fenced
       along the trunk ECO's global routes
     - +0.225
     - 0
     - +0.133
     - 0
     - 0, 0
     - 1,859,415

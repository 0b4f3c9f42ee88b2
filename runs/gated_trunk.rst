Clock trunk through the clock gates
===================================

The trunk rule stopped at the clock gates, so the top's trunk nets through and
below its 431 gates ran on the default rule (pending row
``trunk:clf_top:gated``). These runs put the rule on them. All started from
the top's placed database of commit 39b0a7a at six threads, so only the clock
tree and routing changed, and the partition was rebuilt to the same final DEF.
Figures are the flow's own (stage logs and the final stage reports at the
slow and fast corners), the trunk check on the final DEF with the row taken
out of the pending list, and the router's route guides after global routing.

Cause
-----

The rule itself is not what fills region T. With the rule through the gates
and one tree per gate, as tried on the release top, 90 rule-bound nets had
guides in T's two side channels, against 7 with the rule above the gates:

.. list-table:: Ruled nets in the side channels beside the stripe-buffer SRAMs, global routing of the top
   :header-rows: 1

   * - run
     - nets on the rule
     - left channel, nets and Metal4 guide
     - right channel, nets and Metal4 guide
   * - rule above the gates (39b0a7a)
     - 151
     - 4, 1.1 mm
     - 3, 0.6 mm
   * - rule through the gates, one tree per gate
     - 1,467
     - 47, 9.5 mm
     - 43, 9.5 mm
   * - rule through the gates, gate copies at 200 um
     - 1,971
     - 51, 5.8 mm
     - 25, 3.0 mm

Placement puts a gate's registers where their data is, not near each other.
The classifier window's pair registers (52 or 104 a gate) lie in both side
channels, both logic strips between the SRAM pairs and T's foot: 899 gated
registers stand in the channels and 407 in the strips. The tree below one such
gate reaches all of them, so its upper nets climb both channels. On the
top, 98 gates have registers more than 1 mm apart (half perimeter), the
merger's queue entries among them, and the longest gated trunk net was
2,161 um.

With one tree per gate, global routing of the current top ended without
overflow only after the router had given the upper layers tracks closer than
the grid's, which it does as a last resort on a die that is too full. Its
repair also ended at +0.265 ns of setup against +0.508 ns, and added 1,383
hold buffers against 692, once the gated nets were priced on the rule.

Fix
---

Before the tree, ``flow/gate_copies.tcl`` splits each gate's registers by
two-means along the wider side until every group is at most 200 um wide and
tall. The group nearest the gate keeps it, and every other group gets a copy
of the gate on the same clock, enable and test inputs, at the register nearest
the group's centre; detailed placement then legalizes them. At the top 148 of
the 431 gates got 1,009 copies. The long way then runs on the trunk above the
gates, shared with the other registers, and each gated tree stays inside its
group. The tree builder's own estimate of the clock wire fell from 704,219 um
to 499,841 um.

.. code-block:: text

   clock gate copies: 1009 added to 148 of 431 gates, span 200 um
   trunk pins away from supply stacks: 1106 of 4899 trunk cells moved
   clock trunk: 1971 nets on the trunk rule

Global routing then ended without overflow in its normal rounds, with the
tightest area at 120% of what detailed routing can fill, in the right channel.

Spans of 100 and 400 um were tried at global routing as well. Both ended
without overflow. At 100 um (2,151 copies) setup after the global-route repair
fell to +0.156 ns, and at 400 um (286 copies) the channels kept 7.2 mm and
5.1 mm of ruled Metal4 guide and global routing added 628 hold buffers, so
200 um was kept.

The step that moves trunk cells clear of the supply via columns moves about
six times as many cells with the gated trunk, and two locked cells could take
the same sites; each moved cell now keeps clear of those moved before it.

Detailed routing kept every trunk net on Metal4 and Metal5 and the trunk ECO
had no run below Metal4 to move, but the trunk check found one net,
``clknet_6_2__f_clk`` (above the gates), whose Metal5 jog had a corner
0.4197 um from a supply via pad. The trunk ECO now also reroutes such nets,
with the supply metal near them fenced and no other net held:

.. code-block:: text

   trunk ECO: 0 of 1971 trunk nets with runs below Metal4 and 1 too close to supply metal in round 0
   trunk ECO: 2212 supply shapes fenced around 1 nets
   trunk ECO: 1 rounds, 0 trunk nets left with runs below Metal4, 0 closer than the rule to supply metal

The equivalence check's layout proof pairs registers one to one, so the gate
copies had no partner and the proof of the top gave no answer (exit 2). It
now takes each clock gate as the enable of its registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (39b0a7a)
     - rule through the gates, with copies
   * - clock gates
     - 431
     - 1,440
   * - trunk nets / on the rule
     - 1,467 / 151
     - 1,971 / 1,971
   * - global-route overflow
     - 0
     - 0
   * - tightest area, share of the die above 100%
     - 120%, 1.7%
     - 120%, 1.7%
   * - setup after the global-route repair
     - +0.508 ns
     - +0.728 ns
   * - hold buffers after the tree, global routing, routed repair
     - 923, 692, 5,273
     - 503, 461, 3,161
   * - router DRC markers, final routed database
     - 0
     - 0
   * - final setup, slow corner
     - +0.131 ns
     - +0.032 ns
   * - final hold, fast corner
     - +0.103 ns
     - +0.127 ns
   * - cells, cell area
     - 93,950, 1,738,689 um2
     - 91,641, 1,748,809 um2
   * - gated trunk nets, wire, longest
     - 1,316, 295,536 um, 2,161 um
     - 1,831, 128,943 um, 836 um
   * - trunk wire on Metal4 / Metal5
     - 126,174 / 214,131 um
     - 83,809 / 96,487 um
   * - trunk wire on Metal2 / Metal3
     - 3,919 / 4,852 um
     - 428 / 625 um
   * - trunk check with every trunk net judged
     - fails: 1,316 nets without the rule, 452 runs below Metal4 (3,435 um),
       729 nets closer than 0.42 um (least 0.210 um)
     - passes: no run below Metal4, none over an SRAM, least spacing 0.420 um
   * - equivalence of the final netlist (``make eq-check-top``)
     - pass
     - pass (exit 0, 17 s); the bad-input test finds the changed gate

The worst setup path is now ``u_labeler.u_loop.x_root[3]`` to
``u_labeler.u_labels.next_label[0]``, two registers without a gate, whose
clocks arrive 0.58 ns apart (0.40 ns before). The rebuilt tree costs that
margin, and the routed repair brought the path from -0.040 ns to +0.031 ns.
The route checks (``make ci-route``) pass at both levels in both modes.

The sign-off command's slack, clocks and electrical groups passed on both
levels of this build (``--only slack,clocks,electrical``, six cores, the top
reading the partition's report of the same run; not a sign-off):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 151 s
   PASS  slack        45 of 45 items passed, 151 s
   PASS  clocks       16 of 16 items passed, 366 s
   figures: period_ns=8 setup_slack_ns=0.11644 hold_slack_ns=0.12729

Its clock-pin slew at the typical corner is 139.9 ps against the limit of
150 ps (117.3 ps at release 1.2), with 0.295 ns of clock skew at the top's own
registers.

Not run on this build: the rest of the sign-off, flat timing and the clock
insertion and skew checks across both levels, scan shift and the four-state
reset checks, and ``make test-checks`` as a whole; of its cases only the new
trunk case was run, by hand.

Top: pclk fanout, slow-corner slews and fast-corner hold
========================================================

The full sign-off of commit 3f73832 (``signoff_release``) failed the top on
``electrical``: the pclk port drove 12 leaf clock buffers against the fanout
limit of 8, and two data pins reached 1.082 and 1.076 ns against the 1.0 ns
transition limit at the slow corner. Its hold slack was +0.003 ns.

Causes
------

- The tree builder clustered pclk's 92 sinks into 12 leaf buffers and hung
  them on the port with no root buffer.
- The repair after detailed routing extracts once for both corners, on the
  platform's nominal rules. Sign-off takes the slow corner's capacitance 12%
  above nominal and the fast corner's 12% below. The repair therefore read
  the worst slew on the top at 0.945 ns where the flow's own slow-corner
  parasitics and sign-off read 1.133 ns (``_056803_/A``, an or2_2 driving
  0.32 pF over 180 um), and it read 0.100 ns of hold where sign-off read
  -0.022 ns (``u_stripe_buffer.write_word[23]`` into stripe bank 2's SRAM,
  whose clock arrives 0.35 ns after the register's at the fast corner).

A first rebuild with the root buffers and a 10% slew margin in the repair
(commit 471b686 and the margin alone) showed both: fanout passed, but
``signoff run --only slack,electrical`` read three slews over the limit
(worst 1.133 ns) and hold at -0.022 ns, because with nominal rules no pin was
over the limit for the margin to act on.

Fixes
-----

- Commit 471b686: after the tree, a clock port with more than eight loads
  gets its loads split by position into groups of at most eight, each behind
  an sg13g2_buf_8 at the group's centre. pclk now drives two root buffers.
- Commits 9bd4f16 and a0cb63d: the top's routed repair runs on copies of the
  extraction rules with capacitance times 1.12 (setup and limits) and 0.88
  (hold), with the technology LEF's via resistances, in three passes. The
  partition's repair is unchanged.

Results
-------

Build of commit a0cb63d in the working folder, ``make kit clf_top-views
THREADS=8``, then ``make signoff-clf_top THREADS=8`` with the partition's
report of ``make signoff-clf_fitter THREADS=6`` on the same build (SIGNOFF
PASS, 29 groups, figures equal to ``signoff_release``).

.. list-table::
   :header-rows: 1

   * - figure
     - commit 3f73832
     - commit a0cb63d
   * - sign-off setup slack, slow (ns)
     - +0.087
     - +0.123
   * - sign-off hold slack, fast (ns)
     - +0.003
     - +0.095
   * - slew over 1.0 ns, slow
     - 2 pins, worst 1.082 ns
     - none
   * - pclk port fanout
     - 12
     - 2
   * - flat timing, func slow setup / fast hold (ns)
     - +0.021 / +0.008
     - +0.063 / +0.080
   * - flow, routed slow setup / fast hold (ns)
     - +0.021 / +0.008
     - +0.063 / +0.097
   * - router DRC markers
     - 0
     - 0
   * - cell area (um2)
     - 1.6806e6
     - 1.6799e6

The sign-off run ended ``SIGNOFF FAIL clf_top: 30 passed; failed:
electrical`` with one item:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 644 s
           fail pending/*: nothing fails under the pending row clf_top:electrical: remove the row
   PASS  slack        45 of 45 items passed, 652 s
   PASS  record       16 of 16 items passed, 0 s

The row was removed and ``runs/signoff.csv`` takes this run's figures. Flat
timing passed at all corners (clk insertion and skew at the slow corner
2.968 and 0.584 ns over 40,618 sinks), and the outline check, the scan shift
and the four-state simulations passed on the same build.

Trunk reroute at the top
------------------------

With the corner rules in place, the partition's trunk reroute was tried at the
top once more (``TRUNK_REROUTE=1`` on a copy of the routed stage, four
threads). It cleared 35 of 37 trunk nets with runs below Metal4, and hold
came back to +0.098 ns in the flow. But the repair's three passes route again
after it, and the trunk check then read 53 runs and 281.7 um below Metal4,
against 26 runs and 233.5 um without the reroute. The top keeps the router's
trunk, and the trunk check stays a pending row.

Chip clock tree: the lane branch
================================

This record follows ``kariba_chip_route2.rst``. The chip of that record met timing, but its lanes'
port registers were clocked 1.24 to 1.33 ns after the top's registers across the lane pins at the
slow corner (``make flat-timing``, against the project's 0.3 ns). Figures are at the slow corner
for setup and skew and at the fast corner for hold, func mode, unless stated.

Cause
-----

The lane's views give its clk pin a clock tree path of 1.50 ns (slow) and 0.68 ns (fast), since
the lane's own tree lies behind the pin. The tree builder hung the three lane pins at about the
depth of the top's registers instead of 1.5 ns earlier. Traced on the routed chip of f4bacd8::

   pad_CLK/p2c                 0.560
   clkbuf_0_clk/A              0.637   (one unbuffered wire from the pad to the core's centre)
   ... five buf_16 ...
   u_core.gen_lane[0].u_lane/clk  1.603   -> lane port registers at 3.10 .. 3.21
   u_core.gen_lane[1].u_arbiter/accept_count[2]/CLK  1.906   (top port registers 1.83 .. 1.96)

The pad's output is already at 0.56 ns and the lane pins are 1,100 um away from it, so no branch
could reach them 1.5 ns before the top's registers. The top's tree has to be delayed as well.

Fix
---

``flow/kariba_chip/lane_clock.tcl`` runs on the built tree, ahead of the timing repair in
``post_cts.tcl``. Two sg13g2_buf_16 carry the pad's clock to the core's centre, each lane clk pin
gets an sg13g2_buf_16 of its own beside the pin, and the builder's two roots (macro sinks and
registers) hang behind four sg13g2_buf_8. The chain is common to every top register, so paths
inside the top keep their balance. A prototype on the built tree with placement parasitics set
the chain's length. With three stages the lanes came 0.08 to 0.12 ns after the mean of the top's
registers, and one stage is about 0.11 ns slow and 0.05 ns fast.

The rest of the flow ran unchanged from the tree on. The first whole sign-off run of that chip
failed electrical on one pin (fanout2024/X, an sg13g2_buf_1 driving 500 um of wire into the LMS
engine, 320 fF against 300), which repair_design had passed over. The ECO's func session now
steps such drivers up one size (fanout2024 to sg13g2_buf_2), and the run after it is the one below.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (flow of f4bacd8)
     - after (flow of the lane branch)
   * - port-register skew, slow
     - +1.24 .. +1.33 ns (lanes late)
     - -0.49 .. +0.50 ns, 351 of 490 pairs within 0.3 ns
   * - port-register skew, fast
     - +0.57 .. +0.61 ns
     - -0.15 .. +0.15 ns, passes
   * - setup WNS, flat
     - +0.047 ns
     - +0.169 ns
   * - hold WNS, flat (fast)
     - +0.030 ns
     - +0.054 ns
   * - hold buffers after the tree
     - 131
     - 97
   * - bus plan, tightest
     - readout +4.444 ns
     - readout +4.016 ns

The lanes are centred on the top's registers at the fast corner but lie 0.21 ns early at the
slow corner (median of all pairs). The chain of buf_8 and the lane's own tree scale differently
between the corners, and the placement estimate that set the chain read the lane branch 0.2 ns
later than the extraction does. The spread is the larger limit. The top's port registers arrive
from 2.72 ns (the arbiters' read registers) to 3.03 ns (the LMS weight registers, behind their
clock gate), and the lanes' from 2.38 to 2.55 ns. Into the lanes the pairs span 0.67 ns and out
of them 0.70 ns, so no single shift of the lane branch brings every pair within 0.3 ns. The worst
pairs are the scan links between lane 1 and the LMS weight registers (-0.486 ns into the lane,
+0.500 ns out of it), which the chain order puts there. Per lane, a shift of the branch by
0.06 to 0.13 ns would pass lane 0, lane 2 would miss by about 0.01 ns, and lane 1 would still miss
on its scan links. The skew stays open in ``signoff/pending``.

Not checked: the tree's skew with the scan links left out, and a top tree balanced to the port
registers alone (the builder has no such target).

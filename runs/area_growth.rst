Area growth from synthesis to routing
=====================================

The lane grows from 245,978 um2 of standard cells in its synthesized netlist to 336,874 um2 when
routed, and the top from 171,365 um2 to 247,134 um2 (decoupling and filler cells left out, SRAMs,
pads and lanes never counted). We split that growth by class to see where the area goes.

Run
---

``scripts/area_growth.tcl`` reads the stage databases of a level and compares every instance of
each stage with the synthesized netlist. An instance with the same name and a new master counts as
resized, or as a scan flop where a flop became its scan twin. An instance that synthesis did not
have is classed by the prefix that the flow gives it (``fanout``, ``load_slew``, ``wire``,
``rebuffer``, ``hold``, ``clkbuf``, ``clkload``, ``delaybuf``, ``input``, ``output``,
``port_diode``, ``lane_diode``, ``ANTENNA``, ``place`` for the repair inside timing-driven global
placement) or by its master (ties, diodes, filler). It was run on copies of the databases of the
last whole sign-off run (flow of 7c78885)::

   STAGES="build/corr_lane/1_synth.odb build/corr_lane/3_place.odb build/corr_lane/4_cts.odb \
           build/corr_lane/5_route.odb build/corr_lane/6_final.odb" \
     openroad -no_init -no_splash -threads 1 -exit scripts/area_growth.tcl

and the same for the chip with ``6_0_eco.odb`` before ``6_final.odb``. The routed totals equal
the sign-off figure for the chip (247,134 um2) and the lane figure of 336,874 um2. The first
synthesis recorded 245,990 um2 for the lane, 12 um2 more than the database gives, which was not
traced. Its 166,616 um2 for the top came from earlier RTL (9,954 cells). The routed chip's own
synthesis has 10,150 cells, so the top's growth is counted from 171,365 um2.

Growth by class
---------------

.. list-table::
   :header-rows: 1

   * - class
     - lane cells
     - lane um2
     - top cells
     - top um2
   * - synthesized netlist
     - 16,292
     - 245,978
     - 10,150
     - 171,365
   * - synthesis buffers removed at the floorplan
     - -1,415
     - -15,548
     - -583
     - -5,614
   * - synthesis ties removed
     - -2
     - -15
     - -13
     - -94
   * - scan flops (swap of plain flops)
     - 2,348
     - +34,082
     - 1,922
     - +27,911
   * - resizing of existing cells
     - 6
     - +24
     - 14
     - +56
   * - tie cells
     - 2,518
     - +18,275
     - 1,611
     - +11,692
   * - port buffers
     - 165
     - +2,395
     - 0
     - 0
   * - repair in global placement (slew, fanout)
     - 1,746
     - +13,372
     - 0
     - 0
   * - repair: fanout
     - 5
     - +36
     - 1,081
     - +7,855
   * - repair: slew
     - 4
     - +31
     - 38
     - +392
   * - repair: long wire
     - 4
     - +47
     - 68
     - +940
   * - repair: capacitance
     - 0
     - 0
     - 0
     - 0
   * - repair: setup
     - 5
     - +56
     - 2
     - +53
   * - hold buffers
     - 148
     - +2,417
     - 239
     - +3,903
   * - clock tree buffers
     - 691
     - +31,344
     - 550
     - +24,861
   * - clock tree delay buffers and dummy loads
     - 209
     - +3,471
     - 127
     - +1,462
   * - clock inverters cloned by the tree
     - 0
     - 0
     - 32
     - +174
   * - port diodes
     - 129
     - +702
     - 145
     - +789
   * - antenna diodes
     - 38
     - +207
     - 200
     - +1,089
   * - scan lockup latch and ECO cells
     - 0
     - 0
     - 7
     - +301
   * - routed
     - 
     - 336,874
     - 
     - 247,134

By stage the lane stands at 298,520 um2 placed, 335,731 um2 after the clock tree, 336,807 um2
routed and 336,874 um2 final. The top stands at 214,295, 244,523, 246,399, 246,905 after its ECO
and 247,134 um2 final. Nearly all the growth is in place before routing starts.

Three classes make up most of it in both levels. The scan swap costs 14.5 um2 a flop
(``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``). The clock tree is built from ``sg13g2_buf_16``
alone (the only buffer in the tree's list, 45.4 um2 each), with clusters of eight sinks, so the
lane has 293 leaf buffers for 2,348 flops. The tie cells come from the floorplan's tie repair,
which gives every tied pin its own cell. The kit has no flop without a reset pin, so each flop
without a reset holds its RESET_B high through a tie of its own (2,264 of the lane's 2,298
``sg13g2_tiehi``, the rest on SRAM pins).

The repair buffers are mostly fanout trees. In the lane, timing-driven global placement added
1,746 buffers on 466 nets (its log reports 92 slew and 314 fanout violations in the first pass,
25 and 1 in the second), 445 of them on ``scan_en``, which reaches every flop after the scan swap. In the top, the
placement repair added 1,081 fanout buffers on 202 nets, 360 of them on ``scan_en`` and 113 on
``u_core.core_rst_n``. The synthesized buffers that the floorplan removes first give back 15,548
um2 in the lane and 5,614 um2 in the top.

Hold buffers
------------

``scripts/hold_buffers.tcl`` finds the worst hold path through each hold buffer on the routed
database with extracted parasitics, with the test pins free as the flow reads the SDC when it
repairs hold, and reports the launching and capturing clock arrival of that path. It was run at
the fast and slow corners, and for the chip in both modes.

.. list-table::
   :header-rows: 1

   * - level
     - paths
     - buffers
     - launch to capture (fast, slow)
     - cause
   * - lane
     - input port to port register, clk
     - 123
     - capture 0.06 to 0.08 ns, 0.16 to 0.19 ns after the mean arrival
     - port budget of 0 ns minimum delay at the mean clock arrival
   * - lane
     - register to register, clk (scan SCD, 16 from one weight bank to the next)
     - 19
     - skew 0.11 to 0.17 ns, 0.25 to 0.40 ns
     - clock skew
   * - lane
     - register to SRAM data input
     - 6
     - skew -0.42 ns, -0.95 ns (SRAM clock early)
     - SRAM hold time (0.33 to 0.38 ns, 0.82 to 0.97 ns)
   * - top
     - input port to register, CLK, scan shift (ADC_D 85 on 16 bits, other pins 24)
     - 109
     - capture 1.0 to 1.5 ns, 2.3 to 3.4 ns after the pad edge
     - 0 ns minimum input delay against the clock's insertion delay
   * - top
     - SCAN_EN to SCE, func with the pin free
     - 3
     - capture 1.26 ns, 2.6 to 2.9 ns after the pad edge
     - as above
   * - top
     - register to SRAM data input (sample buffers, from ``u_capture``)
     - 70
     - skew -0.09 to -0.17 ns, -0.20 to -0.37 ns
     - SRAM hold time (0.35 to 0.39 ns, 0.88 ns)
   * - top
     - register to register, SCLK (``u_spi_frontend``)
     - 21
     - skew 0.22 to 0.23 ns, 0.53 to 0.54 ns
     - clock skew
   * - top
     - register to register, CLK (scan SCD, 25 from ``u_spi_bridge`` to ``u_spi_frontend``)
     - 39
     - skew 0.24 to 0.38 ns, 0.54 to 0.89 ns
     - clock skew

A skewed clock tree causes the register-to-register buffers only: 19 of 148 in the lane and about
60 of 239 in the top. Most of them sit on scan paths, where a Q pin drives the next flop's SCD
with almost no logic between. The rest come from the port budgets and the SRAMs' hold time, where
the capture clock is early rather than late. The 85 buffers on ADC_D serve scan shift alone. In
func the same paths have 7.4 ns of hold slack at the fast corner, so they only add delay to the
converter's setup path. The six lane buffers at the SRAM data inputs now have 0.84 to 0.94 ns of
hold slack at the slow corner, with the SRAM clock about 0.9 ns ahead of the launching flops.
Whether they are still needed on the routed lane was not checked.

Not checked
-----------

The hold-buffer counts by class add up to a few more than 239 in the top, because a buffer whose
worst path ends at different endpoints in the two modes is counted in each. The kinds of the 1,746
buffers from global placement are taken from its log by net, not by buffer, because that repair
names them all ``place``. Nothing in the flow was changed.

Chip clock tree and routing
===========================

The chip was taken from placement (run 11 of ``kariba_chip_place.rst``) through the clock tree,
global and detailed routing with ``make chip-final NUM_CORES=6``, on the lane's routed views
(``build/corr_lane/views``, written from the lane's ``6_final.odb``) and the lane's GDS. Every
stage after placement now has its own target in ``flow/kariba_chip/chip.mk``: ``chip-cts``,
``chip-grt``, ``chip-route``, ``chip-final``, then ``chip-extract`` and ``chip-routed-report``
for the parasitics and timing of each corner, ``chip-gds`` for the seal ring and fill, and
``chip-signoff``. Figures are at the slow corner (1.08 V, 125 C) for setup and at the fast corner
(1.32 V, -40 C) for hold, in func mode unless stated.

Clock tree
----------

CLK enters at the middle of the south edge, where the south channel meets the pad ring, and the
tree builder takes its root there. The lane's Liberty gives a clock tree path of 1.50 ns (slow)
and 0.68 ns (fast) at the lane's clk pin, and the builder balances the top's registers against
it. The tree has 519 buffers, all sg13g2_buf_16, and SCLK gets its own small tree behind the
test clock mux in the SPI front end::

   0.81         network latency u_core.u_buffer_1.u_macro/A_CLK
           1.86 network latency u_core.gen_lane[0].u_lane/clk
   0.00    1.50 internal clock latency

The constraints are read again after the tree with ``clock_tree_built`` set, so that the port
budgets count from the propagated clock, and timing is repaired at both corners
(``flow/kariba_chip/post_cts.tcl``). That took one setup endpoint and 408 hold endpoints, mostly
lane inputs and the buffers' A_DIN pins, and inserted 136 hold buffers.

The chains pass through the SPI front end, which only scan shift puts on CLK, so the functional
repair never sees those links, and each chain end drives its north pad on a 10 ns budget. A
second session (``flow/kariba_chip/scan_repair.tcl``) repairs them with the scan constraints
alone::

   before  setup -0.752 ns (SCAN_OUT[2]), hold -2.141 ns (MOSI -> u_spi_frontend/message_data[0])
   after   setup +0.064 ns, hold +0.050 ns, 106 hold buffers, 3 cells resized

Global routing
--------------

The first global route did not converge. After its 30 rounds it started again with the clock
nets' non-default rules dropped (GRT-0273), and a probe with two rounds showed why: about 13,600
tracks of overflow, three quarters of it in the 80 um spine between the sample buffers. The
buffers block every routing layer across their width, so both 64-bit read words, the write word,
the sequencer and the sample counter must all fit between them and leave through the spine's
east end::

   violation type: Horizontal congestion
       srcs: net:u_core.write_address\[5\] net:net373 net:net959
       comment: capacity:0 usage:3 overflow:3
       bbox = (756.0000, 1382.4000) - (763.2000, 1389.6000) on Layer -

The spine is now 160 um (``floorplan.tcl``), which cut the spine's share to about 1,500 and left
the channel crossing, where the broadcast and store buses meet the lane 1 and lane 2 port edges.
With the flow's 30% track reserve the route then ended 3 tracks over, at 25% still 4, each a
single track in one gcell (GRT-0116). At 20% (``lane_diodes.tcl``) it routed with no overflow.

Three more faults came up at this stage:

* Each signal port had two pins, one on its bond pad from ``place_bondpad`` and one on the pad
  cell from ``place_io_terminals``, which the router refuses (DRT-0302, ``Unsupported multiple
  pins on bterm ADC_CLK``). The pad ring now keeps the bond pad's pin alone.
* The flow's repair on the global routes put two long-wire repeaters (wire3069 and wire3080)
  over a lane, beyond the legalizer's reach of any row (DPL-0036). The chip skips that repair
  and repairs setup alone in ``grt_repair.tcl``, which met the period with 37 resized cells and
  11 buffers.
* Antenna repair on the global routes inserted jumpers, after which repair_timing stopped with
  EST-0104 (inconsistent parasitics state). Antennas are repaired after detailed routing instead.

Hold repair on the global routes did not converge either: 70 rounds in ten minutes took it from
-0.766 to -0.585 ns, so it was stopped. The misses are on the LMS weight register, and the cause
is its clock gate. The sg13g2_slgcp_1 cell drives a long wire to the root of its 128-register
tree, and with routed wire that stage takes 1.13 ns at the fast corner instead of about 0.2 ns::

   0.193    0.958 ^ clkbuf_leaf_10_clk/X (sg13g2_buf_16)
   1.130    2.087 ^ u_core.u_lms/u_datapath.u_weight_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.079    2.167 ^ clkbuf_0_u_core.u_lms/u_datapath.u_weight_gate.gated_clk/X (sg13g2_buf_16)
   ...
  -0.749   slack (VIOLATED)

The gate has to sit beside the root buffer of its own tree. That is the next change to the
clock tree stage and has not been made.

Detailed routing
----------------

With antenna repair moved off the global routes, detailed routing met every rule in five rounds
(7,183, 4,372, 4,005, 230, 2 and then 0 violations, 12.5 minutes on six threads) with 1,491,675 um
of wire and 109,050 vias. The antenna check that follows found 134 nets over the kit's ratios::

   [INFO GRT-0012] Found 134 antenna violations.
   [INFO GRT-0015] Inserted 387 diodes.

Routing the diodes in reopened the design (8,282 violations). After seven rounds 138 were left,
mostly shorts on Metal2 and Metal3, and after thirteen rounds 4, each round slower than the
last. At round seven all but one of them
lie within 200 um of lane 2's port corner at (1,440, 1,297), on the read data, broadcast and
store buses, the same crossing that set the global route's reserve. The diodes that the antenna
repair put there took the last free tracks. The crossing needs more room or fewer wires, for
example wider channels at the port corners or the lanes' port pins spread along their edges.
This record was closed while that run was still going, so the routed database, its extraction,
the GDS with seal ring and fill, and the sign-off run are not part of it.

That run ended with its session before it finished, and no routed database was written. It was
started again from the global route (``5_1_grt.odb``) on eight threads. The second run met every
rule in about 14 minutes, found the antenna faults again, and after the diodes went in was back
at 119 to 138 violations (137 shorts and 16 spacing faults, at the lane 2 and lane 1 broadcast
pins around (1,439, 1,297)), falling by a few each round::

   srcs: net:u_core.gen_lane\[2\].bc_data\[39\] net:u_core.lms_read_data\[26\]
   srcs: net:u_core.gen_lane\[2\].bc_data\[45\] net:u_core.tap_shift\[4\]

It reached 0 again after about 45 more rounds at 01:20. A second antenna check then found 15
nets and inserted 35 diodes, which reopened 1,768 violations, and the route was still converging
(265 at 01:29). Each antenna round costs about an hour at this crossing, which is a further reason
to give the port corners more room before the next full run.


Power grid
----------

``pdn.tcl`` builds the core ring on TopMetal1 and TopMetal2, TopMetal2 straps across the whole
core joined to the lanes' TopMetal1 pins, TopMetal1 straps upright outside the lanes and Metal5
straps across the sample buffers. The ring reaches the pad ring's supply rails only on the east
edge (and one strap on the west): on the north and south edges the pads' TopMetal1 blockage
covers the row between their rails and the core, so the ring's upright straps stop short of
them. The sign-off configuration therefore names the east supply pads alone as the sources,
each at the end of its nearest strap, which gives the larger drop. The south pads feed the same
rails through the pad ring.

Seal ring and fill
------------------

``make chip-gds`` adds the kit's seal ring with its ``sealring.py`` and fills with the kit's own
rules for Activ and GatPoly, Metal1 to Metal5 and the top metals. The kit's fill macros run flat
over the whole die, so ``flow/kariba_chip/fill.py`` reads their rule text from the PDK and runs
it hierarchically on several threads. On the lane alone (941 um square) this took 65 s for the
metals, 5 s for the top metals and 206 s for Activ and GatPoly. The Activ fill keeps clear of
every cell, filler cells included, so it added only 10,900 um2 to the lane. On the chip the
top's empty rows are all filler cells, and the Activ density rules may well fail there.

Runs
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - placement, spine 80 um (run 10)
     - +0.066
     - 0
     - -0.562
     - about 13,600
     - -
     - -
   * - placement, spine 160 um (run 11)
     - +0.097
     - 0
     - -0.584
     - -
     - -
     - 216,335
   * - clock tree, func repair
     - +0.17
     - 0
     - +0.05
     - -
     - -
     - -
   * - scan_shift repair, in scan_shift
     - +0.064
     - 0
     - +0.050
     - -
     - -
     - -
   * - global route, 20% reserve, setup repair
     - +0.07
     - 0
     - -0.77
     - 0
     - -
     - -
   * - detailed route, before antenna repair
     - -
     - -
     - -
     - -
     - 0
     - -
   * - detailed route, 387 diodes added, round 13
     - -
     - -
     - -
     - -
     - 4
     - -

Not done or not checked
-----------------------

No routed timing, extraction, IR drop, antenna count, DRC, LVS or sign-off figure exists yet for
the chip: the detailed route with the antenna diodes had not finished. The hold misses on the LMS
weight register (-0.77 ns on the global routes) are known and unfixed. The south and north
supply pads are not joined to the core ring's straps. The seal ring and fill script has been run
on the lane's GDS only. The routed picture is still to come.

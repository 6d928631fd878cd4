Chip through placement
======================

The chip was taken from synthesis to detailed placement with ``make chip-place NUM_CORES=4``, in
seven runs on the three-lane floorplan. The lanes are hard macros from the lane's placement views
(``build/corr_lane/views``, written before the lane's clock tree), and the sample buffers use the
PDK's own views. Timing is from ``flow/kariba_chip/report_place.tcl`` at the slow corner (1.08 V,
125 C) with placement parasitics, ideal clocks, 0.3 ns setup and 50 ps hold uncertainty and 5%
OCV, in both modes. These are estimates: no clock tree, no hold repair, no routing and no
extraction yet.

.. image:: kariba_chip_placed.png

The picture (``make chip-image``) shows lane 0 (north-west, R0), lane 1 (north-east, MY) and
lane 2 (south-east, R180) with their port corners at the centre, the two sample buffers stacked
against the west edge under lane 0 with the spine between them, the centre strip running south
from the channel crossing (LMS engine, arbiters, S1 banks) and the host side in the channel by the
east pads.

Floorplan
---------

The lane die is 941.76 x 941.22 um. Three lanes and a channel of about 143 um between each pair
make the square core::

   side = 2 x 941.76 + 142.56 = 2 x 941.22 + 143.64 = 2,026.08 um  (4.105 mm2)
   die  = 2,026.08 + 2 x 355.2 = 2,736.48 um                         (7.488 mm2)

The side is a multiple of 30.24 um, the common multiple of the 0.48 um site and the 3.78 um row,
so both channels stay on the grid. The 355.2 um margin holds the core ring (35 um), the pad cells
(180 um), the bond pads (70 um) and the seal-ring offset (70 um). The south-west quadrant has no
lane and holds the buffers and the top logic, so the core is set by the lanes and not by the 52%
rule. Counted flat with the lane's own cell area from its floorplan (282,780 um2 a lane), the
cells fill about 39% of the area that the SRAMs and their 20 um halos leave free.

.. list-table::
   :header-rows: 1

   * - item
     - place
   * - lanes
     - quadrants north-west, north-east, south-east, orientations R0, MY, R180
   * - sample buffers (RM_IHPSG13_1P_256x64_c2_bm_bist)
     - against the west core edge under lane 0, upper R0 and lower MX, a 160 um spine between
       (80 um up to run 10)
   * - fence ``spine``
     - capture, buffer spine, sequencer, 784 x 156 um between the buffers, 23% full (run 11)
   * - fence ``centre``
     - LMS engine, arbiters, S1 banks, 285 x 1,085 um from the crossing to the core's south
       edge, 45% full (run 11)
   * - fence ``east``
     - registers, PPS, EPOCH, SPI front end and bridge, 650 x 124 um by the east pads, 55% full
   * - fence ``north``
     - the four SCAN_OUT gates at the north end of the channel between lanes 0 and 1
   * - pads
     - in the specification's order, 110 um pitch west, 174 um north and east, 232 um south

Scan is in for the top: the floorplan swaps its 1,904 flops to sg13g2_sdfrbpq_1, and after the
first global placement ``flow/kariba_chip/scan_stitch.tcl`` orders them by location and cuts them
into eight segments of 476. Chain k runs from SCAN_IN[k] through a segment, lane k's scan_in to
scan_out, a second segment and the gate ahead of SCAN_OUT[k]. Chain 3 has no lane. The chains are
not balanced to the lanes' lengths, no segment is placed by the north pads, and the SPI front
end's falling-edge registers sit wherever the location order puts them. No scan shift
simulation has been run.

Runs
----

The first run met the period with 0.285 ns to spare. The second, after an RTL update, the lane's
placement views and a 40% slew margin for repair, read -7.456 ns in the LMS datapath::

   0.968    8.601 ^ u_core.u_lms/_9151_/Y (sg13g2_nor4_1)      41 fF
   0.897    9.498 v u_core.u_lms/_9235_/Y (sg13g2_nand4_1)
   ...
   0.508   16.456 ^ u_core.u_lms/u_datapath.correction[1]$_SDFF_PP1_/D
  -7.456   slack (VIOLATED)

The same path took 7.9 ns on the global placement, so legalization had spread the engine. The
global placer's target density (0.60) was below the centre fence's fill (62%), so it left the
engine over-packed, and the detailed placer moved cells by up to 740 um. We lengthened the fence
from 650 to 800 um (52%) and raised PLACE_DENSITY to 0.70, which left -1.679 ns on the 32-bit
sample counter in the spine. Repair on the global placement found nothing, so repair moved to
after legalization (``flow/kariba_chip/place_repair.tcl``), with the new cells legalized in their
fences. That met the period, but SCAN_OUT[2]'s gate was placed in the east channel and drove its
pad with a 2.71 ns edge, beyond the pad's 2.5 ns table. The north fence fixed that. With it, the
routability mode of the global placer could not reach its target, reverted to an early snapshot
and again left cells 700 um from their fences (-7.512 ns). Routability mode is off in the last
run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func WNS (ns)
     - func TNS (ns)
     - hold WNS (ns)
     - scan_shift WNS (ns)
   * - 1
     - first placement, lane floorplan views
     - +0.285
     - 0
     - -0.530
     - +1.329
   * - 2
     - RTL update, lane placement views, slew margin 40%
     - -7.456
     - -431.4
     - -0.569
     - +1.380
   * - 3
     - setup repair on the global placement
     - -7.456
     - -431.4
     - -0.569
     - not run
   * - 4
     - centre fence 800 um, PLACE_DENSITY 0.70
     - -1.679
     - -30.7
     - -0.569
     - not run
   * - 5
     - repair after legalization
     - +0.064
     - 0
     - -0.554
     - not run
   * - 6
     - north fence for the SCAN_OUT gates
     - -7.512
     - -502.9
     - -0.655
     - +1.503
   * - 7
     - global placement without routability mode
     - +0.164
     - 0
     - -0.560
     - +1.652
   * - 8
     - RTL update
     - -5.617
     - not kept
     - not kept
     - not kept
   * - 9
     - centre fence down to the core's south edge
     - -6.938
     - -308.6
     - -0.562
     - +1.713
   * - 10
     - fences released before legalization
     - +0.066
     - 0
     - -0.562
     - +1.700
   * - 11
     - routed lane views, one pin a port, spine 160 um
     - +0.097
     - 0
     - -0.584
     - +1.632

Runs 8 to 11
------------

After an RTL update the LMS datapath missed by 5.6 ns, and lengthening the centre fence to the
core's south edge (run 9) made it worse, -6.938 ns on the 20 x 12 multiplier into
``u_datapath.product``. The path has the same cells and depth as on the global placement, where
it met the period with 0.72 ns to spare, so the loss came from legalization. The detailed placer
legalizes fence members with its group packer, which drove the centre's cells to the two ends of
the fence and left bands in the middle empty::

   average displacement      107.4 u
   max displacement          560.4 u
   original HPWL          960423.6 u
   legalized HPWL        1984684.9 u

The fences have done their work once global placement has put each unit in its box, so
``flow/kariba_chip/release_fences.tcl`` now removes the groups and regions before legalization
and keeps each box on the block for the report. Legalization then moves cells by 4.9 um on
average and lengthens the wiring by 3%, and the placed design meets the period (run 10). The
repair cells no longer need to join a fence, so ``fence_members.tcl`` is gone.

Run 11 takes the lane's routed views and two changes from the routing runs
(``kariba_chip_route.rst``): each signal port now has a single pin on its bond pad, and the spine
between the sample buffers is 160 um instead of 80 um, so that its wiring fits between the
buffers. It places 12,619 cells of 216,335 um2 (19.5% of the free core) and meets the period
with 0.097 ns to spare on the LMS engine's request address. The fences are 23% (spine), 45%
(centre) and 55% (east) full. Hold before the tree is -0.584 ns, again on the buffers' A_DIN
pins, and scan_shift has 1.632 ns of setup slack.

Results of run 7
----------------

Synthesis gives 10,421 standard cells of 172,257 um2 (605 buffers, 1,904 flops, 46 clock
gates) beside 52 pads, two buffers and three lanes. The placed top has 12,567 cells of
214,096 um2, 19.3% of the core that the lanes, buffers and their 10 um halos leave free.

The worst setup path per clock at the slow corner in func::

   CLK    +0.164  u_core.u_capture/sample_count[13] -> u_core.u_registers/active[6]/D
   SCLK   +4.567  RST_N -> u_core.u_spi_frontend/read_shift[12]/RESET_B (set_max_delay)
   SCLK   +5.682  MOSI -> u_core.u_spi_frontend/frame_address[15]/D
   hold   -0.560  u_core.u_capture/gen_pack[0].slice[4]/Q -> u_core.u_buffer_0.u_macro/A_DIN[4]

The CLK path runs from the sample counter in the spine through the sequencer's start number to
the register file by the east pads, 1.3 mm, and is listed in the timing requests. The hold misses
are the buffers' A_DIN pins, which need about 0.7 ns of hold and get their delay cells after the
clock tree. ADC_D has 13.0 ns of setup slack, but the ADC_CLK pad and tree delays (about 6.4 ns)
come into it only with a propagated clock. IRQ, EPOCH and MISO have 6.0, 6.0 and 6.1 ns. In
scan_shift the worst setup slack is +1.652 ns, to SCAN_OUT[3].

Every output pad drives 10 pF and is held to the range of its own tables (load 1 to 15 pF, c2p
slew up to 2.5 ns):

.. list-table::
   :header-rows: 1

   * - port
     - c2p slew (ns)
     - pad slew at 10 pF (ns)
   * - ADC_CLK
     - 0.226
     - 3.749
   * - EPOCH
     - 0.854
     - 3.749
   * - IRQ
     - 0.438
     - 3.749
   * - MISO
     - 0.474
     - 3.749
   * - SCAN_OUT[0] to [3]
     - 1.029, 1.299, 1.563, 1.862
     - 3.749

The long buses, worst setup slack and transition at their receiving pins:

.. list-table::
   :header-rows: 1

   * - bus
     - slack (ns)
     - transition (ns)
   * - broadcast, S0 to S1
     - 6.046
     - 1.045
   * - broadcast, S1 to the lanes
     - 8.258
     - 0.630
   * - store buses to the lanes
     - 7.837
     - 1.346
   * - readout to the SPI bridge
     - 8.988
     - 0.360

The bonding check passes on the placed database: 52 wires, the longest ADC_D[2] at 2,686 um and
the steepest ADC_D[3] at 46.6 degrees. ``make check-bonding-cases`` fails on
``tests/cases/bonding_crossed.rst`` as it must. CS_N's run from its pad to its CLK-side
synchronizer leaves 9.234 ns of the 9.775 ns bound. The early sign-off run on the placed database
gives SIGNOFF PARTIAL, with lock, sdc and exceptions passing and constrained open on the CS_N
crossing, which stands in signoff/pending.

Not checked
-----------

No clock tree, hold repair, global or detailed routing, extraction, fast corner, power grid
analysis or antenna check has been run on the chip. The lane's views come from its placement
without a clock tree: their clk pin has 2.35 pF and a 4.76 ns maximum clock tree path, so with
ideal clocks the lane's outputs arrive before the clock edge and the paths from the lanes (about
12 ns of slack) mean nothing yet. The figures above move once the lane's routed views arrive.

Lane through placement
======================

The lane was taken from synthesis to detailed placement with ``make lane-place NUM_CORES=4``, in
two runs on the same netlist. The RTL changed between them only by an assertion in
``lane_store_port``, which synthesis drops, and both syntheses gave the same counts. Timing is
from ``flow/common/report_timing.tcl`` at the slow corner (1.08 V, 125 C) with placement
parasitics, ideal clocks, 0.3 ns setup uncertainty and 5% OCV, scan flops and clock gates in.

.. image:: corr_lane_placed.png

The picture (``make lane-image``) shows the code memory along the north edge and the channel
store in the south-west corner, both in dark blue. Flops are colored by unit: carrier NCO orange,
code generator light blue, replica and discriminator green, sequencer red, store port pink and
tap correlator blue. Other logic is gray and the buffers that the flow added are black. The pink
lines under the code memory and above the store are the read registers.

Floorplan
---------

The die is 941.76 x 941.22 um with a core of 928.32 x 926.10 um (859,717 um2). The two SRAMs
with their 20 um halos take 347,570 um2 of the core, which leaves 512,147 um2 for cells. The
synthesized netlist has 16,292 cells. After the scan swap and the flow's tie cells the floorplan
holds 17,394 cells of 282,780 um2, which is 55.2% of the free area. The lane has 2.3 times the
plan's estimate of cells, so the chip's three-lane floorplan must be derived again for this size.

.. list-table::
   :header-rows: 1

   * - item
     - placement
   * - code memory (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     - against the north and west core edges, R0, pins facing south
   * - channel store (RM_IHPSG13_1P_256x32_c2_bm_bist)
     - against the south and west core edges, MX, pins facing north
   * - clk, rst_n, bc_*
     - south edge on Metal2, x = 772 to 846 um
   * - st_*, ev_*, scan_*, test_mode
     - east edge on Metal3, y = 10 to 170 um
   * - supply pins VDD, VSS
     - TopMetal1 straps, upright, 2.2 um wide at a 75.6 um pitch
   * - SRAM supply
     - Metal5 straps across each SRAM at a 20 um pitch, joined to the TopMetal1 straps

Runs
----

The first run used the flow as it stood. Its worst setup slack, -0.148 ns over 78 endpoints, was
all on scan_en. The flow leaves scan_en free so that shift paths get hold repair, so it times the
pin against the 9.775 ns period with the 6.5 ns port budget. The path starts with the port
buffer that the flow inserts, a sg13g2_buf_1 driving the first eight branches of the
2,366-pin tree::

   6.500    6.500 ^ input external delay
   0.005    6.505 ^ scan_en (in)
   0.859    7.364 ^ input2597/X (sg13g2_buf_1)       slew 1.123, 178 fF
   0.555    7.919 ^ place7919/X (sg13g2_buf_8)
   ...
   0.004    9.189 ^ u_carrier_nco.held_samples[9]$_DFF_P_/SCE
  -0.433    9.042   library setup time
           -0.148   slack (VIOLATED)

rst_n has the same structure. With the constraints as sign-off reads them (scan_en held), the
worst path was in the tap correlator at +0.611 ns. The worst code memory read had 0.815 ns,
because the 64 read registers were placed near the store port's logic at the east end while the
memory's output pins are spread over its 784 um bottom edge. The register for A_DOUT[1] sat
872 um (Manhattan) from its pin, behind two repair buffers::

   7.739    7.739 ^ u_code_memory.u_macro/A_DOUT[1]
   0.272    8.011 ^ wire8285/X (sg13g2_buf_4)
   0.267    8.278 ^ wire8284/X (sg13g2_buf_4)
   0.023    8.302 ^ u_store_port.fill_data[1]$_DFF_P_/D
            0.815   slack (MET)

For the second run the ports get a sg13g2_buf_4 (``BUFFER_PORTS_ARGS``), and
``flow/corr_lane/read_registers.tcl`` puts each register that an SRAM output pin feeds on the
two rows just outside the halo, under its pin, and holds it there through global placement. The
read path then has no wire to speak of::

   7.662    7.662 ^ u_code_memory.u_macro/A_DOUT[45]
   0.001    7.663 ^ u_store_port.fill_data[45]$_DFF_P_/D
            1.477   slack (MET)

which matches the 1.33 to 1.61 ns that the specification derives for this memory. The worst
paths are now in the tap correlator, from the wiped-off sample registers of the carrier NCO to
the tap sums::

   0.688  u_carrier_nco.wq_a[0]$_DFF_P_/Q  ->  u_tap_correlator.sums[254]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - cells after placement (with tie cells and buffers)
     - 19,444
     - 19,307
   * - cell area (um2), macros 313,435 apart
     - 299,530
     - 298,520
   * - utilization of the free area, floorplan / placed
     - 0.552 / 0.585
     - 0.552 / 0.583
   * - setup WNS / TNS, test pins free (flow)
     - -0.148 / -6.629 ns
     - +0.497 / 0 ns
   * - setup WNS, test pins held (func as signed off)
     - +0.611 ns
     - +0.688 ns
   * - worst code memory read / channel store read
     - +0.815 / +3.292 ns
     - +1.477 / +3.738 ns
   * - hold WNS / TNS before the clock tree
     - -0.598 / -19.70 ns
     - -0.615 / -20.39 ns
   * - global routing overflow (scratch global_route)
     - 0
     - 0
   * - global route usage, Metal2 to Metal5
     - 28.3%
     - 28.7%

The flow's own lines for the second run:

.. code-block:: text

   Scan: 2348 flops swapped to scan flops
   Read registers: 96 held beside their SRAM pins
   Scan: chain scan_in -> scan_out through 2348 flops
   [INFO GPL-0107] Timing-driven: repair_design delta area: 664.070 um^2 (+0.21%)
   Design area 611954 um^2 71% utilization.
   [INFO GRT-0096] Final congestion report:
   Total           442263        126828           28.68%             0 /  0 /  0

The hold misses before the tree are the SRAMs' own hold times (about 0.9 ns at the slow corner on
the code memory's A_DIN) against registers right at their pins. They are repaired after clock tree
synthesis, as every hold miss is in this flow.

Of the 19,307 cells, 2,518 are tie cells (2,298 of them sg13g2_tiehi). Registers without a
reset are mapped to sg13g2_dfrbpq_1 with RESET_B tied high, because the kit's scan flops all have
a reset, and the flow gives each tied pin a tie cell of its own.

After the clock tree
--------------------

To see what the placement leaves for the next stage, ``make lane-cts`` was run once on the second
run's database. These figures are for information only. The tree added 914 cells (35,400 um2),
and the repair after it inserted 255 hold buffers, with the worst misses at the SRAMs' data and
address inputs.

.. list-table::
   :header-rows: 1

   * - figure (4_cts.odb, placement parasitics)
     - slow
     - fast
   * - setup WNS, test pins held
     - +0.456 ns
     - +2.235 ns
   * - setup WNS, test pins free (clock gates' SCE from scan_en)
     - +0.038 ns
     - not run
   * - hold WNS, test pins held
     - +0.215 ns
     - +0.081 ns
   * - mean clock arrival at the registers
     - 1.644 ns
     - 0.785 ns

Checks
------

A third run of ``make lane-place`` from an empty build folder gave the second run's figures
exactly (19,307 cells, +0.497 and +0.688 ns). ``make lane-checks`` passes on it: ``scripts/check_placed.tcl`` in func and in
scan_shift (0 failed each) and ``scripts/check_floorplan.tcl`` (0 failed, chain of 2,348 flops,
read registers within 60 um of their pins). ``scripts/check_cases.sh`` shows each check failing
on its bad input in ``tests/cases``. The early sign-off run (``signoff run signoff/corr_lane.toml
--early build/corr_lane/3_place.odb``) gives SIGNOFF PARTIAL, with lock, sdc, constrained and
exceptions passing in both modes.

Not checked
-----------

Nothing here is past placement apart from the one clock tree run above. Routing, IR drop (the
lane's share is 1%) and every sign-off check but the early ones are still to run, and the timing
above rests on placement parasitics.

The views in ``build/corr_lane/views`` come from the placed database before the clock tree. Their
clock pin gives as insertion delay the propagated delay through the unbuffered clock gates (the
tap correlator's dump gate drives 384 registers), 4.76 ns at slow, 3.24 ns at typical and 2.21 ns
at fast, rather than a tree's. The scan pins have the timing of the stitched chain without hold
repair.

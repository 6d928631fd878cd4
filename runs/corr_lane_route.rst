Lane from clock tree to sign-off
================================

The placed lane of ``runs/corr_lane_place.rst`` (placement run 3, 19,307 cells) was taken through
the clock tree, global and detailed routing, fill and GDS with ``make lane NUM_CORES=4``, and its
views were written with ``make lane-views``. The routed database then went to
``signoff run signoff/corr_lane.toml --out build/signoff_lane -j 4`` twice, once as the flow left
it and once after the ECO described below. Timing is func mode with the test pins held, as
sign-off reads it, at the slow corner (1.08 V, 125 C) for setup and at slow and fast for hold.

.. image:: corr_lane_routed.png

The picture (``make lane-route-image``) shows Metal2 in blue, Metal3 in green, Metal4 in orange,
Metal5 in purple and the TopMetal1 supply straps in brown. The code memory is the block along the
north edge and the channel store the one in the south-west corner, both covered by their Metal5
supply straps. The port corner is at the south-east.

Clock tree and global route
---------------------------

The clock tree is built with the SRAM clock pins off the net (``sram_clocks_off.tcl``), and
``clock_tree.tcl`` then feeds both memories from a sg13g2_buf_16 beside the clock port, so they
are clocked about 1.1 ns ahead of their registers. The tree builder created 687 clock buffers for
the register tree and the 18 clock gates, and the repair after it inserted 146 hold buffers, most
of them on the port registers and the SRAM data inputs. With placement parasitics the slow corner
read +0.446 ns of setup slack (the tap correlator's sums, as after placement) and +0.235 ns of
hold, and the fast corner +0.082 ns of hold.

Global routing used 31% of the Metal2 to Metal5 capacity and left no overflow, so the layer
adjustment of 0.3 was kept. The repair at global route inserted 5 buffers and 2 hold buffers,
and antenna repair took two rounds::

   Total           442263        138704           31.36%             0 /  0 /  0
   [INFO GRT-0012] Found 30 antenna violations.
   [INFO GRT-0015] Inserted 24 diodes.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

The flow's own reading at global route (scan_en free, global-route parasitics) was +0.05 ns of
setup and +0.08 ns of hold, which are the margins that its repair aims for.

Detailed route
--------------

Detailed routing converged in five iterations (8,724, 4,652, 3,989, 102 and 0 violations) and
then took two more rounds of antenna repair (10 and 3 diodes), each followed by a shorter route.
The step took 26 minutes on four threads, and the whole ``make lane`` run 30 minutes.
Signal wire is 1.02 m, with 358 mm on Metal2, 461 mm on Metal3, 108 mm on Metal4 and 92 mm on
Metal5, and nothing above Metal5.

Sign-off, first run
-------------------

The first sign-off run failed four checks::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_code_memory.u_macro/A_DIN[22] 0.6013 ns (at most 0.5952)
   FAIL  gatesim      0 of 18 items passed
   ERROR record       0 of 1 items passed

``test_mode`` is in the lane's port list, but the top gates the chain end with TEST_MODE, so
nothing in the lane reads the pin. It is now listed under ``[[allow]]`` in
``signoff/corr_lane.toml`` with that reason.

The slew miss is on a 480 um net from a sg13g2_buf_2 at the east end of the store port to the
code memory's data pin. The flow estimated it at 0.082 pF of wire and 0.386 ns, while the
slow-corner extraction gives 0.135 pF and 0.601 ns. Part of that is the 12% by which sign-off
raises the kit's nominal extraction for the slow corner, and the rest is the route itself, which
runs through the crowded rows under the memory. A slew margin of 15% in the flow's repair did not
catch the net (it was tried from placement and stopped before detailed routing), because the
estimate is 39% low there.

The fix is ``flow/corr_lane/eco.tcl``, run by ``make lane-eco`` between routing and the flow's
finish stage. It reads the routed database with its slow-corner extraction (``extract.tcl``),
runs ``repair_design`` 20% inside the limits, legalizes only the new cells, destroys the wires of
the touched nets and routes them again. Its result replaces the flow's ``6_1_fill.odb``, so the
final database, netlist and GDS keep their paths. Note that the extraction is read from a file:
``extract_parasitics`` in the same session left wires that the router refused (DRT-1010). The ECO
takes five minutes::

   ECO: 1 slew and 0 capacitance violations on the routed lane
   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0038] Inserted 9 buffers in 13 nets.
   ECO: 9 cells added or resized, 16 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   ECO: 0 slew and 0 capacitance violations after repair

The 10 slew violations are those within 20% of the limit, and the fanout violations count the
port diodes as loads, which sign-off does not.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - placement (3_place.odb, ideal clocks)
     - +0.688
     - 0
     - -0.615 / -
     - 0
     - -
     - 298,520
   * - clock tree (4_cts.odb, placement parasitics)
     - +0.446
     - 0
     - +0.235 / +0.082
     - -
     - -
     - 333,198
   * - global route (flow's reading, scan_en free)
     - +0.05
     - 0
     - +0.08 / -
     - 0
     - -
     - 336,736
   * - routed, first sign-off run
     - +0.361
     - 0
     - +0.303 / +0.080
     - 0
     - 0
     - 336,807
   * - routed with the ECO, second sign-off run
     - +0.361
     - 0
     - +0.305 / +0.080
     - 0
     - 0
     - 336,874

The second run gives SIGNOFF OPEN, with 27 checks passing and two open, both listed in
``signoff/pending``. The typical corner reads +1.885 ns of setup and +0.168 ns of hold, and
scan shift has the same hold slack as func. The routed lane has 20,537 cells of 336,874 um2,
which fill 65.8% of the 512,147 um2 that the SRAMs and their halos leave free (75.6% of the core
with the SRAMs). The workload gives 11.3 mW, of which 6.1 mW is clock power, and a static IR drop
of 0.91 mV (0.08%) against the lane's 1% share. Clock latency is 1.645 ns at the slow corner,
with 0.266 ns of skew, 0.131 ns of port skew and 67 ps of clock slew at the typical corner.

.. list-table::
   :header-rows: 1

   * - open check
     - cause
   * - ``gatesim``
     - All 18 runs (9 tests on the synthesized and the final netlist) fail from the random and
       all-ones starts and pass from seed 1. The RTL bench alone fails in the same way from a
       random start: MISO is 1 while RST_N is low (``outputs during reset: ADC_CLK 0 MISO 1``)
       and the first ID read returns 0. CS_N is high from time 0, so the SPI front end's
       frame reset is low from the start and its falling-edge reset never fires in simulation.
       The fault is in the top's RTL or bench, not in the lane's netlist.
   * - ``record``
     - ``runs/signoff.csv`` has no corr_lane row yet. It is recorded with ``--record`` once
       nothing else is open.

Sign-off, third run
-------------------

The gate-level runs failed because of the testbench, not the lane. Before any reset the design's
assertions fired on random state, and the SPI frame logic never saw an edge of its clear, because
CS_N was high from time 0. Commit 098c327 keeps the assertions off until the first reset and
raises CS_N once at power-up. ``signoff run signoff/corr_lane.toml --only gatesim`` then passed
18 of 18 runs, and the full run with ``--record`` (16 minutes on four threads) ended::

   PASS  gatesim      18 of 18 items passed, 818 s
   PASS  mutants      2 of 2 items passed, 964 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS corr_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures of the second run stand, and ``runs/signoff.csv`` holds the recorded ones.

Not checked
-----------

Metal density was not checked (the lane has no fill of its own, and the chip adds it). A
stricter copy of the kit's antenna deck, which counts a diode only on the net that it stands on,
found no marker in the lane's GDS (4.5 minutes, run by hand outside the flow). Flat timing of the lane inside the chip and the bus plan's figures are for
the chip's routed run. The lane's views rest on the kit's SRAM models at all three corners.

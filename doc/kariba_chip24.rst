Kariba-COR 24-channel derivative
================================

``kariba_chip24`` is Kariba-COR with four lanes: 24 channels in real time and ten SRAMs, the part
that the requirements name. It is the released chip with one lane more, built from the release's
source (with the offset update of the LMS engine) with ``LANES`` = 4. The lane is the released
``corr_lane``, unchanged, placed four times. The top changes, so the derivative is a new build from
source and not an ECO.

This page covers what differs from *Kariba-COR specification* and derives the derivative's sizes
and margins. Whatever it leaves out is as that specification gives it, and everything seen at the
pins and in the registers is as *Kariba-COR interface* gives it. Figures marked as estimates rest
on the basis given beside them and are replaced by the derivative's own runs.

What stays and what changes
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - derivative
     - *Kariba-COR specification*
   * - pinout, pad cells, bonding order, 10 pF on every output
     - unchanged
     - Pads
   * - clocks, resets, modes, clock-domain crossings
     - unchanged
     - Clocks, resets and modes
   * - port budgets
     - unchanged (``constraints/kariba_chip24.sdc`` and ``kariba_chip24_scan.sdc``)
     - Timing budgets
   * - lane
     - the released ``corr_lane`` with its views and limits, placed four times
     - Partitions and sizes
   * - broadcast latency
     - 5 cycles, the same stations in every lane
     - Broadcast latency
   * - block and slot schedule, ``FIGURE`` lines
     - unchanged
     - Data flow
   * - S1 banks, store-bus arbiters, port-register branches of the clock
     - four, one for each lane
     - Floorplan, Clocks
   * - LMS engine
     - release 1.1's offset update, serving 24 channels
     - LMS engine
   * - scan
     - chain ``k`` runs through lane ``k``, so every chain carries one lane
     - Scan
   * - outline
     - core 2,207.52 um, die 2,917.92 um in the first pass
     - Core and die
   * - sample buffer reads
     - bank multiplexer and S0 at the crossing, read data unregistered for up to 1.2 mm
     - Memories
   * - power grid
     - the top's TopMetal1 straps 30.24 um apart instead of 37.8 um
     - Power

The first synthesis of the derivative's top (``make -f kariba_chip24.mk chip24-synth``,
``build/kariba_chip24/reports/cell_count.txt``) has 10,408 cells: 9,810 logic cells, 582 buffers,
16 ties, 2,206 flops among them, and 182,799 um2 of cell area before scan insertion and placement.
With the lane's 14,875 logic cells from its first synthesis that is about 69,300 logic cells
flat.

Core and die
------------

The core is sized by the release's rule. It is square, and the scan-inserted cell area is 52% of
the area that the SRAMs and their 20 um halos leave free, counted flat over both levels, with the
side a whole number of 30.24 um.

The top's routed area is scaled from release 1.1, whose routed top has 239,748 um2 of cells for
8,728 logic cells (sign-off's cell area in the clean run of f34f9cd, ``runs/release_1_1.rst``)::

   top = 239,748 x 9,810 / 8,728 = about 269,500 um2   (estimate)

Scaling the synthesized 182,799 um2 by the release top's growth from synthesis to routing
(171,365 to 247,134 um2, ``runs/area_growth.rst``) gives 263,600 um2, so we take the larger.

The plan's first estimate put each lane at 335,965 um2, the lane of the release's freeze run. The
flat utilization check counts the released lane's final database (md5 539bb16c) at 342,835 um2,
and that is what it will read here. The SRAMs come from the kit's LEF files:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - with 20 um halos (um2)
   * - 256x64 (sample buffer)
     - 784.48 x 118.78
     - 2
     - 2 x 130,911
   * - 1024x64 (code memory)
     - 784.48 x 336.46
     - 4
     - 4 x 310,384
   * - 256x32 (channel store)
     - 416.64 x 118.78
     - 4
     - 4 x 72,505

The halos take 1,793,378 um2 when counted whole. The flat utilization check clips them to the
core and counts overlaps once. Run on the database of the first floorplan run
(``make -f kariba_chip24.mk chip24-floorplan``, ``2_2_floorplan_macro.odb``), it reads
1,708,117 um2. Every lane sits in a corner of the core with its code memory 7 um inside two of the
core's edges and its store 7 um inside one, and the banks stand against the west and east edges,
so part of those halos lies outside the core. At 52%::

   cells  = 4 x 342,835 + 269,500       = 1,640,840 um2   (estimate)
   side   = sqrt(1,640,840 / 0.52 + 1,708,117) = about 2,205 um
   core   = 73 x 30.24 = 2,207.52 um                       (4.873 mm2)
   die    = 2,207.52 + 2 x 355.2 = 2,917.92 um            (8.514 mm2)

The flat utilization of the first pass is then about 51.8%, against 54.1% at 72 steps and 49.7% at
74. The plan's own figures (lanes of 335,965 um2, halos counted whole) give a side of about
2,213 um and 52.4% at 73 steps, so both counts point to the same step. The 355.2 um margin for the
core ring, pad cells, bond pads and seal ring is the release's.

The outline is fixed at the derivative's RTL freeze from the routed cells of the freeze run, by
the same rule, taking the whole number of grid steps nearest to 52%, and may move one grid step
either way. The release's side of 64.05 steps gave 64 whichever way it was rounded, but the
derivative's estimate of 72.93 steps would round down to 72 (54.1%), so the rule is stated as the
nearest step, as the requirements give the target.

RTL freeze
~~~~~~~~~~

The derivative's RTL was frozen at its first whole sign-off run (``runs/kariba_chip24_first_pass.rst``),
and the outline is fixed from that run's routed cells (decoupling and filler cells left out) and
the flat utilization check's SRAM and halo area::

   cells = 268,136 + 4 x 342,835                 = 1,639,476 um2
   side  = sqrt(1,639,476 / 0.52 + 1,708,270)   = 2,205 um = 72.92 x 30.24 um
   core  = 73 x 30.24 = 2,207.52 um              (4.873 mm2)
   die   = 2,207.52 + 2 x 355.2 = 2,917.92 um    (8.514 mm2)

The freeze run was built at this outline and reads 51.8% flat. ``flow/kariba_chip24/config.mk``
holds it, and ``make -f kariba_chip24.mk chip24-flat-utilization`` holds every run to it. Later RTL
changes need a reason from a report, a review or a failing test, and are recorded in ``runs/``.

Floorplan
---------

Lanes and channels
~~~~~~~~~~~~~~~~~~

The lanes fill the four quadrants, so the top's units go into a cross of two channels between
them. Mirroring brings every lane's port corner to the middle, where the channels cross::

   2,207.52 - 2 x 941.76 = 324.00 um   (upright, x 1,296.96 to 1,620.96)
   2,207.52 - 2 x 941.22 = 325.08 um   (across, y 1,296.54 to 1,621.62)

The core runs from (355.2, 355.32) to (2,562.72, 2,562.84). Positions are in chip coordinates, in
um, from ``flow/kariba_chip24/floorplan.tcl`` as its first run placed them.

.. list-table::
   :header-rows: 1

   * - lane
     - quadrant
     - orientation
     - lower-left corner
     - scan chain
   * - 0
     - north-west
     - R0
     - (355.2, 1,621.62)
     - 0
   * - 1
     - north-east
     - MY
     - (1,620.96, 1,621.62)
     - 1
   * - 2
     - south-east
     - R180
     - (1,620.96, 355.32)
     - 2
   * - 3
     - south-west
     - MX
     - (355.2, 355.32)
     - 3

::

                              north pads (test, scan)
     +-----------------------------+ SCAN_OUT +-----------------------------+
     | code memory, pins down      |  gates   |      code memory, pins down |
     |                             |          |                             |
     | lane 0 (R0)              st |          | st              lane 1 (MY) |
     | store           bc  rd scan |          | scan rd  bc           store |
     +-----------------------------+ crossing +-----------------------------+
   W | buffer 0, pins down  | S1 0 | S0, mux, | S1 1 | buffer 1, pins down  | E
     | west spine, capture  | S1 3 | arbiters | S1 2 | east spine, host miso|
     +-----------------------------+ sequencer+-----------------------------+
     | store           bc  rd scan |          | scan rd  bc           store |
     | lane 3 (MX)              st |   LMS    | st            lane 2 (R180) |
     |                             |  engine  |                             |
     | code memory, pins up        |  clock   |        code memory, pins up |
     +-----------------------------+  trunk   +-----------------------------+
                           south pads (CLK, RST_N, PPS)

The lane keeps its pins. On the drawn copy (R0) the south edge carries, from x 772.22 to
916.42 um, the broadcast with clk and rst_n (772 to 846 um) and then the read side of the store
bus (``st_rdata``, ``st_rvalid``, ``ev_``, 881 to 916 um). The east edge carries, from y 10.4 to
169.36 um, ``scan_in`` and ``test_mode`` at 10 um, the request side (``st_`` with ``scan_en``,
128 to 168 um) and ``scan_out`` at 169 um. At the chip they come out as follows:

.. list-table::
   :header-rows: 1

   * - lane
     - broadcast, clk, rst_n
     - read side
     - request side and scan
   * - 0
     - x 1,127 to 1,201 on the across channel's north edge
     - x 1,237 to 1,272, same edge
     - y 1,632 to 1,791 on the upright channel's west edge
   * - 1
     - x 1,717 to 1,790 on the across channel's north edge
     - x 1,647 to 1,681, same edge
     - y 1,632 to 1,791 on the upright channel's east edge
   * - 2
     - x 1,717 to 1,790 on the across channel's south edge
     - x 1,647 to 1,681, same edge
     - y 1,127 to 1,286 on the upright channel's east edge
   * - 3
     - x 1,127 to 1,201 on the across channel's south edge
     - x 1,237 to 1,272, same edge
     - y 1,127 to 1,286 on the upright channel's west edge

Sample buffers
~~~~~~~~~~~~~~

The two banks no longer fit one above the other. The release needed a 160 um spine between them,
so the pair would take about 400 um of the 325 um channel. Bank 0 therefore stands in the west arm
of the across channel against the west core edge, and bank 1 in the east arm against the east
core edge, both in R0 with their lower edge at y 1,482.84 um, 20 um under the north lanes. Every
signal pin of a bank is on its lower edge, so each faces a spine below it. From the pins to the
channel's south edge there are 186.30 um, and the fences keep 10 um from the bank and from the
south lanes, which leaves a spine 166.30 um high.

Note that the inner ends of the banks (x 1,140 and 1,777 um) lie about 12 um inside the broadcast
pin spans of lanes 0 and 1. The wires of about a dozen of those pins must therefore turn toward
their S1 bank in the 20 um gap between lane and bank before they can drop into the station.

The buffer datapath is release 1.1's: one bank multiplexer and one S0 register. Both sit at the
crossing, so each bank's read data runs to them unregistered (see Buses).

Fences
~~~~~~

Fences hold the units where the data flow wants them. As in the release they are exclusive, hold
through global placement and are released before legalization. They keep 10 um from every macro,
the flow's halo where the rows stop (the 20 um halo of the outline rule is a sizing margin only).
The last column is the fill of each fence on the placed database of the first pass: the area of
the cells whose centre lies in the fence over the fence's area (``make -f kariba_chip24.mk
chip24-checks``, ``reports/place_func.rpt``).

.. list-table::
   :header-rows: 1

   * - fence
     - units
     - x (um)
     - y (um)
     - placed fill
   * - ``station_0``, ``station_3``
     - S1 bank of lane 0 (north half) and of lane 3 (south half), beside the broadcast pins
     - 1,149.68 to 1,291.96
     - 1,471.62 to 1,611.62 and 1,306.54 to 1,446.54
     - 31% and 28%
   * - ``station_1``, ``station_2``
     - S1 bank of lane 1 (north half) and of lane 2 (south half)
     - 1,625.96 to 1,767.24
     - as above
     - 33% and 29%
   * - ``crossing``
     - buffer spine (bank multiplexer, S0, address multiplexers), buffer sequencer, the four
       store-bus arbiters, dump registers, reset synchronizer
     - 1,309.96 to 1,607.96
     - 1,126.54 to 1,791.62
     - 32%
   * - ``engine``
     - LMS engine
     - 1,309.96 to 1,607.96
     - 561.54 to 1,121.54
     - 50%
   * - ``west_spine``
     - capture, bank 0's tie cells
     - 365.20 to 1,139.68
     - 1,306.54 to 1,472.84
     - 11%
   * - ``host``
     - registers, PPS and sample counter, EPOCH, SPI front end and bridge, bank 1's tie cells
     - 1,777.24 to 2,520.72
     - 1,306.54 to 1,472.84
     - 41%
   * - ``miso``
     - the MISO register
     - 2,522.72 to 2,562.72
     - 1,306.54 to 1,472.84
     - -
   * - ``north``
     - the four SCAN_OUT gates
     - 1,296.96 to 1,620.96
     - 2,502.84 to 2,562.84
     - -

The crossing fence spans the upright channel between the request pins of all four lanes, 13 um
clear of each lane. The engine sits in the south arm under it. Capture's fence runs the length of
the west spine, and the placer put capture at its east end (x 922 to 1,128 um), nearer to both
banks than to the converter pads, whose inputs have three cycles. The miso fence takes the east spine's last 40 um, the
nearest free rows to the MISO pad, which stands beside lane 1 on the east edge. The north arm
carries only scan and test wiring.

Clock
~~~~~

The CLK pad sits on the south edge at x 1,419 to 1,499 um, at the foot of the south arm. The trunk
runs up the south arm past the engine to the crossing, and every lane's clk pin is within about
270 um of it there (x 1,186 um for lanes 0 and 3, 1,732 um for lanes 1 and 2). Each lane pin gets
its own buffer beside it, and each lane's port registers in the top hang on that lane's branch, as
``flow/kariba_chip/lane_clock.tcl`` builds them in the release. The script is used unchanged with
four branches, and so is the routed chip's trim of each branch's chain
(``flow/kariba_chip/port_trim.tcl``).

Scan
~~~~

Chain ``k`` runs from SCAN_IN[k] through a top segment, through lane ``k``'s chain and through a
second top segment to the gate ahead of SCAN_OUT[k] (``flow/kariba_chip24/scan_stitch.tcl``). The
top's flops are ordered by location and cut into eight segments of about equal length, so each
chain carries about a quarter of them. With 2,206 flops in the synthesized top and 2,348 in each
lane, a chain is about 2,900 flops long (estimate), 116 us of shift at 25 MHz. The MISO shift
register stands in chain 0 behind its lockup latch, as in the release.

Buses
-----

These are the bus plan's rows for the derivative. Lengths are from the fence and pin positions
above and are estimates until ``scripts/bus_plan.tcl`` reports them from the signed-off database.

.. list-table::
   :header-rows: 1

   * - bus
     - route
     - length
     - stations and budget
   * - bank read data to S0
     - from each bank's pins along its spine to the bank multiplexer and S0 at the crossing
     - up to about 1.2 mm for the far bits of each bank
     - none, but a buffer under every read pin, because the SRAM's read pin may drive only
       64 fF. 9.775 - 0.3 - 1.05 x 5.18 - 0.19 = 3.85 ns after a read at slow for wire,
       multiplexer and skew, of which the repeated wire takes about 1.3 ns
   * - bank address and enables
     - from the sequencer and the address multiplexers at the crossing back to each bank's pins
     - up to about 1.2 mm
     - none. Launched at edge 0 and taken by the bank at edge 1, hold of 0.70 to 1.02 ns at the
       pins at slow
   * - sample broadcast
     - from S0 at the crossing to the four S1 banks beside the lanes' broadcast pins
     - 200 to 400 um
     - S1 in each station, then the lane's input register
   * - bank 1 write path
     - from capture at the east end of the west spine to bank 1's data and mask pins, and through
       the address multiplexers to its address pins
     - 1.3 to 2.1 mm
     - a station only where routed timing needs it. Hold of 0.70 to 1.02 ns at the pins at slow
       (0.28 to 0.39 ns at fast)
   * - store buses, four
     - from each arbiter at the crossing to its lane's request pins on the upright channel and
       back from the read-side pins on the across channel
     - under about 0.4 mm
     - registered at the arbiter and inside the lane
   * - store buses, engine leg
     - from the arbiters at the crossing down the south arm to the LMS engine, and back
     - 0.5 to 1.2 mm
     - registered at the arbiter and in the engine
   * - readout path
     - from the arbiters east along the east spine to the SPI bridge in the host fence, then to
       the MISO register and on to the MISO pad beside lane 1
     - 0.2 to 1.1 mm to the bridge, about 0.9 mm from the register to its pad
     - registered at the bridge and at MISO

The sample buffers are the derivative's stated departure from the rule that a register sits at
every read port's pins (*Kariba-COR specification*, Memories). An S0 at each bank's spine would
still leave the far bits about 900 um from their pins and needs RTL that release 1.1's source does
not have, so the released datapath stays and the read data takes the wire. With a 5.2 ns read at
slow and about 1.3 ns of repeated wire, the path uses about 6.5 ns of 9.775 ns (estimate). The bus
plan reports setup at slow and hold at fast for both banks.

The bus plan of the freeze run (``make -f kariba_chip24.mk chip24-bus-plan`` on the routed
database, setup and hold at the slow and at the fast corner) is generated into this page:

.. include:: kariba_chip24_bus_plan_table.rst

.. image:: kariba_chip24_bus_plan.png

The bank 1 write path is written once every 16 cycles, but it is timed as a single-cycle path.
A station on it delays the write by one cycle, which the bank swap allows.

Broadcast latency
~~~~~~~~~~~~~~~~~

The latency stays 5 cycles from the edge at which the sequencer's read-address register launches
the read: edge 1 at the bank, edge 2 at S0 through the bank multiplexer at the crossing, edge 3 at
each lane's S1, edge 4 at the lane's input register and edge 5 at the correlator's first stage.
The broadcast legs differ from lane to lane, so equal arrival rests on every lane having the same
stations and not on equal wires. The lane-latency simulation on the routed netlist checks it at
four lanes.

Power
-----

The grid is the release's (``flow/kariba_chip/pdn.tcl``), extended over the larger core, with one
change in the derivative's copy (``flow/kariba_chip24/pdn.tcl``): in the top's rows each net's
TopMetal1 straps stand 30.24 um apart instead of 37.8 um. The release's worst grid figure was
98.8% of the DC limit on a VSS Metal1 rail at the east end of its across channel (``make grid-em``
in release 1.0.1's run A, ``runs/release_1_0_1.rst``), and the derivative draws about 62 mW on the
workload against the release's 49.4 mW (four lanes of 11.7 mW and a top near 15 mW, estimate).

Every grid segment and via of the derivative must stay at or below 80% of the technology LEF's DC
limit. That is the derivative's margin, and it applies to the worst use that ``make grid-em``
reports at either level.

Rail current
~~~~~~~~~~~~

A Metal1 rail is 0.44 um wide and may carry 0.44 mA (1 mA per um of width). Where a rail feeds
only the cells on it, the rail beside a via stack carries at most the current of half a pitch of
row on that side, and the stack takes at most that from each side::

   release     37.8 / 2 = 18.9 um of row a side
   derivative  30.24 / 2 = 15.12 um of row a side, 0.8 of the release's

The release's reading is 0.988 x 0.44 = 0.435 mA over 18.9 um of row. At the same current per um
of row the derivative's worst rail reads 0.8 x 98.8% = 79%. The top's own cells draw about 15 mW
against 14.2 mW in the release, which gives about 84%, and if the worst spot follows the chip's
whole power (x 1.26) it reads about 99% (estimates). The reading at the release's pitch would be
124% on that last basis. The 30.24 um pitch alone therefore shows the margin only where the worst
spot draws what it drew in the release. The routed derivative's reading decides, and the worst
spots to expect are at the crossing and at the east end of the across channel, where one east
supply pair stands (y 1,324 to 1,593 um).

On the freeze run, with sign-off's own IR currents on the workload (61.9 mW), the worst grid
segment is a VSS Metal1 rail at 59.9% of its limit, at the east end of the across channel beside
the east supply pair (x 2,562.6, y 1,383.5 um), and the worst VDD rail reads 37.5%
(``make -f kariba_chip24.mk chip24-grid-em``). Every segment and via is within the 80% margin.

How the figure is obtained
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/grid_em.py`` reads the current of every resistor of the grid from the IR-drop run of
sign-off where that run exists, and otherwise from ``scripts/grid_currents.tcl``, our own static
solution at the typical corner with 20% activity on every net. It finds each resistor's shape in
the database and divides the current by the shape's width, or by the via's cut count, against the
LEF's ``DCCURRENTDENSITY``. It leaves out a cell's own terminal resistor, and it fails on any
resistor that matches no shape.

The release's figure was read from sign-off's currents, and it is likely an upper bound, not a
proven one. Sign-off's IR run joins every rectangle of a cell's supply pin to one node, so the VSS
fingers of a scan flop short the 16.8 um of rail under it. A row of cells then carries grid
current between via stacks along the short stretches of rail between the cells' fingers.
``grid_currents.tcl`` analyses every cell on a copy of its master that keeps only the rail
rectangle, and on release 1.0's chip it read 22.0% on the worst VSS Metal1 rail at 125 mW where
sign-off's currents at 50 mW read 92.0% (``runs/release_1_0.rst``). ``grid_em.py`` also takes the
widest single shape where shapes overlap, which can only overstate a segment's load.

IR drop
~~~~~~~

The 3% per rail stays split as 1% in the lane and 2% from the pads to the lane pins and the top's
cells. Core supply pads stay on the east and south edges only, because the pinout is kept. In the
first floorplan run they stand at y 379 to 648 and 1,324 to 1,593 um on the east edge and at x 407
to 740 and 2,178 to 2,511 um on the south edge, so lane 0 in the north-west is the farthest from
them. From the south-west pair it is about 1.3 mm along the ring to its nearest corner and about
2 mm to its middle (estimate). The plan's review puts the top's drop at about 1.3 to 1.5%
(*Kariba-COR design review*, 24-channel derivative).

LMS cycle budget
----------------

The engine runs release 1.1's offset update. A channel that the engine serves alone ends its
weight write exactly 61 cycles after its dump (*Kariba-COR interface*, offset update of release
1.1). With all 24 channels due in one block::

   24 x 61 = 1,464 cycles, within the block of 4,096

A channel makes eleven store requests (ten reads and one write), and the lane's own traffic adds
at most 3 cycles of wait to each, so even then the block needs at most 24 x (61 + 33) = 2,256
cycles without host traffic. Dumps come at most one per lane per slot. The four of one slot take
about 244 cycles (376 with every wait), less than a 608-cycle slot, so the queue empties within
each slot and at most the dumps of two adjacent slots wait together. A dump is therefore written
back within about 8 x 61 = 488 cycles (752 with every wait). BLOCK_CYCLES is set by the
schedule, which every lane shares.

The workload run of the derivative's testbench (``make -f kariba_chip24.mk chip24-bench``,
``build/chip24_rtl/bench/workload.log``) keeps all 24 channels active and gives:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 18 channels
     - derivative, 24 channels
     - limit
   * - ``FIGURE lms_cycles``
     - 185
     - 185
     - 4,096
   * - ``FIGURE block_cycles``
     - 3,651
     - 3,651
     - 4,096

The lms_limits run of the same invocation reads LMS_CYCLES of 61 on each of the four lanes with
a channel served alone. In the workload no more than three dumps are pending together, so the
lms_coincident run makes channel s of every lane dump in the same slot. It reads LMS_CYCLES of
244 (four services of 61 cycles back to back) and all four channels of a slot pending at once,
and it fails above 4 x (61 + 33) = 376 cycles.

Run time and files
------------------

Release 1.1's clean build (``make signoff`` of f34f9cd) took 5 h 34 min, from 11:22 to 16:56
(``runs/release_1_1.rst``). The derivative's clean build is planned at about 4.5 to 5 h. That is
an estimate from the release's lane and chip flow (2 h 39 min to the final database at eight
threads), a top about a tenth larger on a die a fifth larger, the chip's routed-closure sessions, and sign-off and own checks
at two levels, without the release's functional ECO. The two builds therefore never share one session.
The first pass measured each stage at eight threads (``runs/kariba_chip24_first_pass.rst``, Stage
times): about 2 h 40 min from synthesis to the routed reports, 31 min of sign-off with the own
checks beside it, and the lane's build and sign-off on top, about 4 h in all. The clean run of
``make -f kariba_chip24.mk chip24-signoff`` (62ae5f6, ``runs/kariba_chip24_clean_run.rst``) took
4 h 05 min at eight threads, from 00:07 to 04:12: the lane 27 min, the derivative's flow to GDS
2 h 37 min, its sign-off 39 min, own checks 20 min and hand-off 3 min.

Every change for the derivative goes into files that the release builds do not read:

- ``kariba_chip24.mk`` and everything in ``flow/kariba_chip24/`` (the make fragments
  ``chip24.mk`` and ``function.mk``, ``config.mk``, ``floorplan.tcl``, ``pdn.tcl``,
  ``scan_stitch.tcl`` and the rest);
- ``constraints/kariba_chip24.sdc`` and ``constraints/kariba_chip24_scan.sdc``;
- ``signoff/kariba_chip24.toml`` with its locked ``signoff/kariba_chip24.limits.toml``, and
  ``designs/kariba_chip24.json``;
- ``derivative/``: ``kariba_chip24.patch``, which ``make -f kariba_chip24.mk chip24-src`` applies
  to a copy of the release's sources in ``build/kariba_chip24/src``, and the derivative's own bench
  cases and mutants;
- this page.

The derivative builds in ``build/kariba_chip24`` and ``build/chip24_rtl``. It reads the release's
``Makefile``, ``flow/kariba_chip/config.mk``, the chip's flow scripts, ``flow/common``, ``scripts/``
and the sources as they are. A change to any of those shared files is followed by a rebuild of the
release, and its run records name the checksums of its databases.

Test plan
---------

The derivative is covered by the release's runs and own checks, run on its own databases.

.. list-table::
   :header-rows: 1

   * - run or check
     - what it shows at four lanes
   * - workload (``make -f kariba_chip24.mk chip24-bench``)
     - every one of the 24 channels in real time against the model, ``FIGURE block_cycles`` and
       ``FIGURE lms_cycles`` within 4,096, and the activity for power
   * - the other testbench runs (code, resets, spi, cs_n, pps_epoch, collisions, slot_edges,
       lms_limits, lms_slope, limits)
     - as in the release, on the four-lane chip. lms_limits checks the 61 cycles on every lane
   * - unit benches
     - the LMS engine at 3, 4 and 5 lanes, and the top's smoke bench with every lane taking each
       broadcast word in the same cycle
   * - mutants
     - sign-off's mutants on the derivative's configuration. A survivor gets a better test or a
       proof
   * - sign-off
     - ``signoff run`` at the lane and at ``kariba_chip24``, in func and scan_shift, with seal ring
       and fill
   * - flat utilization (``scripts/flat_utilization.tcl``)
     - the core held to the derivative's outline, and the utilization of the run
   * - flat timing (``scripts/flat_timing.tcl``)
     - setup and hold across both levels in each mode at slow and fast
   * - port-register skew
     - every pair of a lane's port register and the top register across its pin within 0.3 ns at
       slow and fast, in all four lanes
   * - grid electromigration (``make grid-em``)
     - every grid segment and via at most 80% of the LEF's DC limit at both levels
   * - bus plan (``scripts/bus_plan.tcl``)
     - every row of Buses met, with its worst slack and transition from the signed-off database
   * - scan shift simulation (``tests/scan``)
     - a pattern through all four chains of the routed database at 25 MHz
   * - four-state reset (``tests/reset``)
     - no control output unknown after reset, on the RTL and the routed netlist
   * - lane latency (``tests/latency``)
     - every lane takes the word 5 cycles after its launch, in every slot, on the routed netlist
   * - bonding (``scripts/bonding``)
     - the 52 wires within length, angle and order at the 2,917.92 um die

Where the figures come from
---------------------------

The top's cell count and area come from the derivative's first synthesis, LMS_CYCLES and
BLOCK_CYCLES from its workload run, and the lane and channel positions, fence contents, SRAM and
halo area and pad positions from its first floorplan run. The release's figures come from the run
records named beside them, the SRAM sizes from the kit's LEF files and the current limits from the
technology LEF. The routed top, the chain lengths, the bus timing, the power, the IR drop and the grid
readings come from the first pass, the freeze run (``runs/kariba_chip24_first_pass.rst``), and the
bus lengths in the table of Buses are estimates beside the bus plan's routed figures.

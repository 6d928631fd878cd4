Chip at the fixed outline
=========================

The specification fixes the core at 1,935.36 um square (die 2,645.76 um, 7.000 mm2), where the
cells of the RTL-freeze run fill 52% of the area that the SRAMs and halos leave free. The chip of
``kariba_chip_lane_clock.rst`` had a 2,086.56 um core with 203 um channels and sat at 41.6%. With
lanes of 941.76 x 941.22 um the new core leaves channels of 51.84 um (upright, between lanes 0
and 1) and 52.92 um (across, between lanes 1 and 2), so every top unit moved into the south-west
square, next to the crossing where the three port corners meet. Figures are at the slow corner
for setup and at the fast corner for hold, func mode, unless stated.

Trials at placement and global route
------------------------------------

Each trial started from the chip's synthesized netlist in a build folder of its own and went
through global route (``flow/kariba_chip``, 8 threads).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route
     - what it showed
   * - 1
     - new floorplan and fences, supply straps, lane unchanged
     - 15 over, 2.11 m of wire
     - the buffers' BIST tie cells, kept off the exclusive spine fence, landed under the lower
       buffer and routed round its west end outside the core; the broadcast to lanes 1 and 2
       (150 wires) overflowed the east channel's mouth
   * - 2
     - as 1, TopMetal1 pitch 37.8 um
     - 42 over, 2.40 m
     - the denser via stacks cost about 4% of Metal2 to Metal5; the overflow stayed where trial 1
       had it
   * - 3
     - tie cells in the spine fence, S1 banks of lanes 1 and 2 in the east channel
     - (not reached by the flow; a global route of its placement by the floorplan review)
     - 217 nets of the two lanes' store buses and the north pads had to pass the upright
       channel's 216 tracks; 91 went round lane 0 through the west pad gap (review F1)
   * - 4
     - lane routed again with its 37 read-side pins on the south edge, placed-lane views
     - 0 over, 1.65 m, setup +0.05 ns after repair
     - the upright channel then carries 118 nets
   * - 5
     - routed-lane views, port-register trees, S1 banks split by rows
     - 4 over at 20% reserve on every layer, in the east channel just past the pin span
     - the S1 banks lie along the channel, and their wires turn into the pins there
   * - 6
     - reserve 20% on Metal2, 10% on Metal3 and Metal4, 5% on Metal5
     - 0 over, setup +0.06 ns after repair
     - taken to detailed routing

Lane pins
---------

The lane keeps its outline and floorplan. Its ports stay at the port corner, but the read side of
the store bus (``st_rdata``, ``st_rvalid``) and the dump events moved from the east edge to the
south edge (``flow/corr_lane/pins.tcl``). The lane was placed, routed and given its ECO again. The
first ECO left two code-memory data inputs at 0.93 ns against their 0.60 ns limit: the write
data of one bit fans out to both halves of the word across the macro's pin row, and the antenna
diodes of the reroute came on top. The ECO now buffers every SRAM input over three quarters of
its limit at the pin (53 buffers), after which the fresh extraction shows no slew violation.

Supply pads and grid
--------------------

``flow/kariba_chip/supply_pads.tcl`` joins each of the eight core supply pads to the core ring by
a strap of its own: VDD pads on TopMetal2 from their rail pin, VSS pads on TopMetal1, since those
are the layers that each pad leaves open on its core side. Each strap keeps 3 um from the other
net and has its own TopVia2 arrays (52 to 184 cuts). The IR-drop run takes the eight pads as its
sources. The TopMetal1 straps of each net stand 37.8 um apart, which halves the Metal1 rail
current between via stacks.

Port-register trees
-------------------

This is the third attempt at the port-register skew. ``lane_clock.tcl`` finds, for each lane pin,
the register at the far end of its worst path and moves those registers (most behind the S1
bank's data gate or the arbiter's gates) onto a tree that leaves the trunk beside the lane
buffers. Every register of a group is five stages from the chain: root, middle buffer, gate (a
real one, or one with its enable tied high for the ungated registers), a buf_16 after the gate,
and a leaf. On placement parasitics the gates of a group arrived within 0.03 to 0.09 ns of each
other, and the chain was then lengthened to the lane's port registers (the lane's clk pin plus
1.54 ns). A first version let the gates drive their leaves directly, which left a 0.9 ns
transition on the weak sg13g2_slgcp_1, and a run started while the lane's views were written
from its placed database balanced against the wrong clock tree path. Both were run again.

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

Routing, ECO and sign-off
-------------------------

Detailed routing of trial 6 ended with no violation. The first pass of the ECO (decoupling
cells, electrical repair, scan-shift hold) left, on the flow's extraction of the routed chip::

   func slow        setup WNS -0.232 ns, TNS -0.712 ns
   u_core.gen_lane[1].u_arbiter/lms_read_valid -> u_core.u_lms/u_datapath.tap_4[2]/D
     fanout2482, fanout2481, fanout2016, fanout2015, fanout2014 (sg13g2_buf_1, 0.6 to 0.8 ns each)
   func fast        hold WNS -0.165 ns
   scan_shift fast  hold WNS -0.047 ns

The repair at global route had left +0.06 ns, and the routed wires from the arbiters in the pocket
to the LMS engine below them took that back through chains of the smallest buffer. A fourth ECO
session now repairs functional setup and hold on the routed parasitics, between the electrical
and the scan-shift sessions. Sign-off's DRC of that database also failed the slit rule on the
supply straps (up to 80 um wide, Slt.c at 30 um), so ``supply_pads.tcl`` lays them as strips of
at most 28 um, and ``redraw_supply_pads.tcl`` laid them again on the routed database of this
run (signals use Metal1 to Metal5 only, so nothing was routed again). A clean run of the flow
draws the strips at the floorplan instead.

.. list-table:: Routed chip, flow's extraction (``make chip-routed-report``)
   :header-rows: 1

   * - mode and corner
     - before the timing session
     - after
   * - func slow, setup
     - -0.232 ns
     - +0.077 ns
   * - func fast, hold
     - -0.165 ns
     - +0.051 ns
   * - scan_shift fast, hold
     - -0.047 ns
     - -0.047 ns

Sign-off of the final database (``signoff run signoff/kariba_chip.toml --record``) and the
project's checks (``make layout-checks check-layout-cases chip-bonding scan-sim reset-sim-netlist
latency-sim lane-checks``):

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - flat utilization
     - 53.4% of the free core (1,279,397 of 2,397,807 um2), core 1,935.36 um square, passes
   * - port-register skew, 492 pairs
     - -0.272 to +0.245 ns slow, -0.225 to +0.220 ns fast, passes
   * - static IR drop, eight supply pads
     - 0.63% VDD, 1.07% VSS (worst 7.6 and 12.8 mV)
   * - constrained and crossings
     - pass; the CS_N crossing is gone with the RTL change
   * - LVS, routing, antenna, mutants, gate-level simulation
     - pass
   * - bus plan
     - every bus met, tightest setup +2.772 ns (readout to the MISO pad)
   * - scan shift, reset and lane-latency simulations on the routed netlists
     - pass
   * - drc
     - fails GFil.g (GatPoly 13.9% of the die, 15% needed) and M2Fil.h (two windows at 24.7% and
       23.8%, 25% needed)
   * - electrical
     - fails capacitance on three host-register outputs, up to 650.1 fF against 600
   * - slack
     - fails one scan-shift hold path from SCAN_IN[1], -0.047 ns at the fast corner
   * - grid electromigration
     - one VSS Metal1 rail at the crossing at 203% of its limit on the workload's currents

The first sign-off run of this database also failed DRC on the slit rule of the supply straps,
and the next one on the 5 nm drawing grid of the strips and their via arrays (widths split three
ways off the grid). With strips on a 10 nm grid and the straps laid again
(``redraw_supply_pads.tcl``, b649395), the last whole run gives SIGNOFF OPEN: 27 checks pass, and
drc (the two density rules), electrical and slack stay open with their rows in
``signoff/pending``. The project's checks above ran on the database before that last redraw,
whose signal wiring is the same.

Not run on this flow: ``make signoff`` from a clean clone, and the hand-off and release runs.

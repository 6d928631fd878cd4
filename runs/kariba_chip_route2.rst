Chip routing, ECO and first sign-off run
========================================

This record follows ``kariba_chip_route.rst``, whose detailed route did not finish: antenna
diodes placed after detailed routing reopened the crossing at lane 2's port corner each round.
It covers the runs that took the chip from that state to a routed, filled GDS and a whole
``signoff run``. Figures are at the slow corner (1.08 V, 125 C) for setup and the fast corner
(1.32 V, -40 C) for hold, func mode, unless stated. Each stage has its own target in
``flow/kariba_chip/chip.mk``; runs used 8 to 10 threads.

Clock tree: macro-sink clusters
-------------------------------

The hold miss on the LMS weight register (-0.585 ns where repair stopped) came from the tree
builder's macro sinks. The lanes, the sample buffers and all 45 clock gates count as macro sinks,
and the builder clustered them in fours across up to 1,884 um::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1883.5 um.

One leaf buffer (clkbuf_leaf_10_clk at 1,676/1,307 um) drove the weight gate (1,379/994), the tap
gate (1,403/714), the PPS gate and the SPI bridge's reply gate, so the slgcp_1 gates took a
slow edge over about 1,500 um of wire. ``CTS_ARGS`` now limits macro clusters to 150 um. After
the tree and its repair, func hold read +0.05 ns and setup +0.17 ns; the global route read
+0.02/+0.03 ns, where the old tree had given -0.77 ns hold.

Antennas on the global routes, and the channel width
----------------------------------------------------

Antenna repair now runs at the end of ``grt_repair.tcl``, after setup repair, so that no timing
repair follows its jumpers (EST-0104) and detailed routing lays the diodes in its first passes.
On the old floorplan (143 um channels) it found 129 violations and placed 71 jumpers and
243 diodes, but the incremental global route that followed sent nets round lane 2 through the
core ring's margin (the read data from lane 2's arbiter at 1,412/1,141 um to the SPI bridge at
1,730/1,311 um had guides from x = 1,375 to 2,405 um and y = 331 to 1,354 um)::

   worst slack max 0.07     (setup repair done)
   worst slack max -2.73    (after antenna repair)
     u_core.gen_lane[2].u_arbiter/read_data[23]$_DFF_P_/Q   0.622 pF   3.851 ns slew

Overall global-route usage was 8%; all of the overflow in the extra rounds sat within 200 um of
the crossing (congestion reports at rounds 5 and 15). Both channels are now 203 um instead of
143 um (core 2,086.56 um, die 2,796.96 um, ``floorplan.tcl``). On the new floorplan the same
steps gave setup +0.02 ns, hold +0.03 ns, no overflow, 0 antenna violations after four rounds
(101 jumpers, 136 diodes) and 1,525,680 um of wire against 1,831,024 um before.

Detailed routing then met every rule after its first passes (9,870, 4,839, ... 0 violations).
The antenna check found 56 nets (139 diodes), the reroute was clean again in about ten minutes,
one more net took one diode, and the route ended with 0 violations and 0 antenna nets after
21 minutes on ten threads (commit be9b986).

Scan chain 0: lockup latch
--------------------------

``scan_stitch.tcl`` keeps the SPI front end's 32 falling-edge MISO flops together where the
first of them stood and puts one lockup latch (sg13g2_dllrq_1, open while the rising element's
clock is low, reset tied inactive) where the rising-edge flop ahead of them feeds the first.
``tests/scan/chains.py`` follows lockups and fails a rising-to-falling link without one
(``tests/cases/kariba_chip_lockup_bypassed.tcl``). ``make scan-sim`` on the final placement:
chains of 2,828 / 2,829 / 2,828 / 481 flops shift in as many cycles; before, chain 0 shifted
one cycle short.

First sign-off on the routed chip
---------------------------------

``signoff run --only`` on the first routed chip (flow of be9b986, before any ECO) passed slack
at every corner in both modes (setup +0.281 ns) and failed or flagged the rest as follows. Each
line gives the fix that followed.

* electrical: five clock-tree roots of the stations' and the spine's gated trees drove 16 leaf
  buffers, where the kit allows 8 (the builder's H-tree put no buffer at its first levels);
  TEST_MODE's pad output reached 1.283 ns against 1.2 after antenna repair had put diodes on
  it; three sample-counter outputs drove 325 to 331 fF against 300. Fixed by the ECO below.
* crossings: RST_N clears the SPI front end's SCLK registers directly. SCLK only runs during a
  frame, so no synchronizer can bring the reset into that domain; the entry for those
  registers is now scheme ``other`` with that reason, ahead of the ``reset`` entry.
* equiv: the lanes' scan_in pins, tied in the RTL and driven by the chain in the layout. The
  ``[[inserted]]`` entry holds ``corr_lane/scan_in`` at 0 for the functional comparison.
* rtl: 301 registers' next states differed. The check's own synthesis names the LMS weight
  array's flops weight[13][0], the flow's named them by a flattened memory word
  (weight[0][100]), and the flow had recoded the LMS and SPI bridge state machines. The weight
  register is now a packed array (``lms_datapath.sv``, no change of behaviour: ``tb/run.sh`` and
  ``make -C tests/lms sim wrong`` pass) and synthesis keeps the RTL's state encoding
  (``SYNTH_ARGS = -nofsm``). rtl passes since.
* routing: a VDD rail on Metal1 lay 0.22 um inside lane 0's obstruction. cut_rows had left three
  row pieces inside lane 0's halo where the row had first been cut at the upper sample buffer's
  halo; ``flow/common/cut_rows.tcl`` now cuts any row piece that still meets a halo.
* routing: the 36 signal ports sat on TopMetal2, the bond pad's top layer, above the
  specification's Metal5 for signals. ``pad_ring.tcl`` puts their pins on the bond pad's own
  Metal5; the bond pads are unchanged.

ECO
---

``flow/kariba_chip/eco.tcl`` runs as three sessions, each on the last one's database and a fresh
extraction at the slow and fast corners (``chip-eco``):

decap
   the rows' empty sites take decoupling cells (91,598 here) and the router passes over them;
func
   each clock root with more than eight loads gets a twin on its input net (5), each tie cell
   more than 50 um from its only pin moves beside it (461, most of them on the sample buffers'
   BIST pins), an input pad whose net fans out gets a buf_16 (TEST_MODE, 10 loads), and
   repair_design runs at 20% margins: 503 cells added or resized, 545 nets routed again;
scan
   hold with the scan constraints alone: 9 cells, 18 nets.

Three trials set this order. Repairing first and placing the decoupling cells last left 56 slew
and 12 capacitance misses, because their Metal1 adds to every wire above them (wire3086 at
563 fF). One session that read the scan constraints on top of the functional ones (or the
reverse) left a scan link from the SPI bridge into the front end at -0.063 ns hold: OpenSTA
cannot unload constraints, and in the functional set that link runs from CLK to SCLK, whose hold
is cut. With two sessions and the cells placed last, sign-off still found TEST_MODE at 1.297 ns,
wire3069 at 308 fF and the sample buffers' BIST pin at 0.53 ns typical, which the tie moves and
the pad buffer address.

The decoupling cells are there for the density rules. Without them the chip's GDS read Activ
32.85% and GatPoly 13.32% (own read of the sealed GDS), against the kit's 35% and 15%; with them
34.23% and 13.91%. The kit's Activ and GatPoly fill keeps 1 um from any NWell, so it cannot enter
the rows, and on the chip it ran single-threaded for more than half an hour without ending.
``fill.py`` therefore adds its own front-end fill in the kit's patterns outside every cell (the
halos, the core ring's band, the strip by the seal ring and the gaps between the bond pads):
128,513 um2 of Activ and 149,793 um2 of GatPoly, for about 35.9% and 15.8%. The kit's Metal and
TopMetal fill follows (208 s and 22 s on six threads).

Final chip
----------

The chip of the flow of f4bacd8, with the GDS of 363b44c (the fill script changed after the
database):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - other
   * - placement (flow checks, placement parasitics)
     - +0.522 (scan +1.626)
     - -0.584 (before repair)
     - bonding table passes, longest wire 2,653 um
   * - clock tree and scan repair
     - +0.20
     - +0.05
     - -
   * - global route (estimate)
     - +0.10
     - -0.03
     - no overflow, 0 antenna violations
   * - detailed route
     - -
     - -
     - 0 violations, 0 antenna nets, 25 min on 8 threads
   * - after the ECO, sign-off timing
     - +0.047
     - +0.051
     - 39 of 39 slack items, 19 of 19 electrical items
   * - flat timing, both netlists with their parasitics
     - +0.047 (scan +0.904)
     - +0.030 fast (scan +0.030)
     - make flat-timing

Power on the bench's workload is 47.6 mW and the static drop passes.

Project checks on the final chip: ``make bus-plan`` passes with every bus's slack and transition
(the readout path to the SPI bridge is the tightest, +4.444 ns with 1.168 ns transition);
``make latency-sim`` shows every lane taking each sample five cycles after launch in all six
slots on the routed netlist; ``make grid-em`` passes on the IR run's currents (45.6% of the
limit at worst, a VSS Metal1 rail), while the script's own 20%-activity estimate (120.9 mW)
reads 122% on one VSS Metal1 rail at (2,107.7, 1,323.0) um; ``make flat-utilization`` reads
41.6% against 52%; and the port-register skew reads 1.24 to 1.33 ns against its 0.3 ns bound
(below).

Whole sign-off run
------------------

``signoff run signoff/kariba_chip.toml --record`` on this chip (six threads, 37 minutes, most of
it drc) ended::

   SIGNOFF FAIL kariba_chip (not signed off): 27 passed; failed: drc, levels; open: constrained

Passed among them: bench, coverage, gatesim and mutants; equiv, rtl, structure, crossings;
placement, macros, grid, routing, antenna, power (47.6 mW), ir (0.67% VDD, 0.53% VSS); lvs
(25 items); slack, clocks, electrical, sdc, exceptions. Its figures are in ``signoff.csv``.

* drc: only MnFil.h, the minimum coverage of Metal2 to Metal5 (drawn and fill) in 800 um
  windows, in 29 windows that hold lane area (9 on Metal2, 6 on Metal3 and Metal4, 8 on Metal5).
  The kit's Metal fill keeps 1.5 to 2.0 um from drawn metal, so it added only about 3% of
  Metal2 inside the lanes. ``fill.py`` now sets the distance per metal (0.42, 0.45, 0.8 and
  1.2 um on Metal2 to Metal5, 1.5 on Metal1): at 0.5 um everywhere the empty south-west quadrant
  took Metal4 and Metal5 over the 60% global limit. On the GDS filled so, the kit's density deck
  run alone (``density.drc``, 9 minutes) reports no marker: Activ 36.46%, GatPoly 15.82%, Metal2
  50.40%, Metal5 50.20%, TopMetal2 40.51%. The main and extra decks found nothing else that
  counts: the 640 Pad.fR markers where the bond pads meet their I/O cells are not counted, and
  the Mn.d markers at lone via pads inside the lanes, which the run checks as black boxes, are
  not counted either (in the chip's own GDS every one of those 595 places holds at least the
  rule's area, by an own read).
* levels: the lane's whole run that it found predated the packed weight register, since the
  lane's design lists the top's RTL too. The lane passed again (SIGNOFF PASS, 29 checks).
* constrained: the CS_N row of ``signoff/pending``.

The second whole run, with ``--record`` on the GDS of 363b44c (eight threads, 29 minutes), ended::

   SIGNOFF OPEN kariba_chip (not signed off): 29 passed; open: constrained; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1586 s
   PASS  lvs          25 of 25 items passed, 743 s

with the same figures as the first (setup +0.047 ns, hold +0.051 ns, 47.6 mW).

Open
----

* Port-register skew. The lane's Liberty gives a clock tree path of 1.50 ns (slow) inside the
  lane, but the tree hangs the lane clk pins at about the depth of the top's registers, so the
  lanes' port registers are clocked about 1.25 ns after the top registers that face them. Timing
  is met with it (the flat setup slack of +0.047 ns is on such a path), but the skew is four
  times the bound. The lanes need a branch of their own from near the root, about 1.25 ns
  shorter than the register tree; that is a clock tree change and a new route.
* The CS_N crossing stays a ``tool:`` row (``signoff/pending``).
* 52% utilization (41.6%).

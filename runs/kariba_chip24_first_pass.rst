kariba_chip24 first pass
========================

The derivative was taken from its first synthesis through placement, global and detailed routing,
the chip's routed-closure sessions, fill and seal ring to GDS, and signed off at both levels, on
2026-12-26 at eight threads (``make -f kariba_chip24.mk chip24 NUM_CORES=8`` in stages). The lane
is the released ``corr_lane``: its build folder is a copy of release 1.1's clean run, whose
``6_final.odb`` (md5 539bb16c) is the one every clean build of the lane has given.

.. image:: kariba_chip24_placed.png

First synthesis
---------------

``make -f kariba_chip24.mk chip24-synth`` took 20 s::

   cells 10408 (buffers 582, ties 16, flops 2206)
   logic_cells 9810
   cell_area_um2 182799 (without buffers 177513)

That is 3.3% above the plan's 9,500 logic cells (release 1.1's top has 8,728).

Placement, judged with the global routes
----------------------------------------

The floorplan (``flow/kariba_chip24/floorplan.tcl``) places the four lanes in the quadrants and
the banks in the two arms of the across channel, with the fences of *Kariba-COR 24-channel
derivative*. The first placement took 1 min 37 s, and ``chip24-checks`` read it at the slow
corner with placement parasitics, scan flops, clock gates, OCV and uncertainty in::

   3_place.odb, mode func, slow corner, placement parasitics
   setup WNS -0.004 ns, TNS -0.004 ns, hold WNS -0.091 ns
   cells 13322, cell area 239521 um2, free core 952001 um2, utilization 25.2%
   setup CLK  -0.004 ns  u_core.gen_lane[1].u_arbiter/lms_read_valid$_DFF_PN0_/Q -> u_core.u_lms/u_datapath.tap_4[0]$_DFF_P_/D

The worst path runs from lane 1's arbiter at the crossing to the LMS engine in the south arm,
within 5% of the period (0.49 ns), so no RTL change was made. Scan shift read +1.426 ns. The bus
estimates all had over 6.7 ns of setup slack.

Two faults came out on the way and were fixed before the pass:

- ``place_macro`` moved bank 1 by 0.1 um to put its pins on the tracks, which took it past the core's
  east edge, and the flat utilization check failed on it ("not inside the chip core"). It is now
  asked for 1 um inside.
- The clock tree stage stopped in ``lane_clock.tcl`` (``invalid command name "NULL"``). The tree
  builder had hung dummy loads (``clkload*``, buffers without an output) below the arbiters' read
  gates, and the port-register branch that the script rebuilds takes every buffer below a gate
  for a tree buffer. The derivative's tree is built with ``-dont_use_dummy_load``.

Global routing had no overflow (Metal2 10.7%, Metal3 9.8%, Metal4 4.9%, Metal5 3.4% of their
resources) and left setup at +0.14 ns and hold at +0.02 ns after its repair. The congestion map
(``make -f kariba_chip24.mk chip24-congestion``) is global routing's own usage over capacity in
each routing cell, summed over Metal2 to Metal5, with the power grid's vias and the cells' pins
counted as usage:

.. image:: kariba_chip24_congestion.png

::

   CONGESTION  70% to  80%:   1008 routing cells
   CONGESTION  80% to  90%:    433 routing cells
   CONGESTION  90% to 100%:     86 routing cells
   CONGESTION 22117 routing cells in use, the busiest at 97% of its capacity on Metal2 to Metal5

The busiest band runs across the crossing on the across channel's axis, where both banks' read
data, bank 1's writes and the broadcast meet, and along the north and south edges of the
crossing, where the lanes' read sides and broadcast pins come in. The spines and the arms carry
40 to 60%, most of it the grid's vias. The map's script fails on a database without global
routes (``CONGESTION FAIL 3_place.odb has no global routing grid``).

Routing and the routed-closure sessions
---------------------------------------

Detailed routing (``chip24-route``) took 65 min at eight threads and ended with no violation
(12,059 at the first iteration, three Metal2 spacing errors that held for some twenty iterations,
0 at the end), 1,433 mm of wire and 112,870 vias. The chip's five ECO sessions
(``flow/kariba_chip/eco.tcl``) then ran unchanged on the routed database:

.. list-table::
   :header-rows: 1

   * - session
     - time
     - what it did
   * - decap
     - 6 min
     - 58,820 decoupling cells in the empty rows
   * - func
     - 61 min
     - 3 clock buffer twins, 285 cells added or resized, 435 nets routed again, 76 tie cells moved
       beside their pins, TEST_MODE buffered
   * - timing
     - 5 min
     - 9 cells resized, 18 nets routed again
   * - scan, scan again
     - 5 min each
     - two delay cells at scan data pins (``scan_hold_1`` at -0.009 ns, ``scan_hold_2``)

Seal ring and fill took 7.5 min. The routed report (``chip24-routed-report``, extracted
parasitics, propagated clocks) reads::

   6_final, mode func, corner slow, extracted parasitics
   setup WNS 0.440 ns, TNS 0.000 ns, hold WNS 0.176 ns, TNS 0.000 ns
   6_final, mode scan_shift, corner slow, extracted parasitics
   setup WNS 0.456 ns, TNS 0.000 ns, hold WNS 0.176 ns, TNS 0.000 ns
   setup WNS 6.047 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns      (func, fast)

The worst setup path is still the arbiter's ``lms_read_valid`` into the LMS engine's tap
register, the store bus's engine leg up the south arm.

Sign-off
--------

``signoff run signoff/kariba_chip24.toml --record`` (eight jobs, 20:32 to 21:03) on the filled
GDS::

   PASS  drc          3 of 3 items passed, 1677 s
   PASS  lvs          25 of 25 items passed, 824 s
   PASS  slack        39 of 39 items passed, 88 s
   FAIL  electrical   15 of 19 items passed, 88 s
           fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_core.u_buffer_0.u_macro/A_DOUT[61] 80.1 fF (at most 64), u_core.u_buffer_1.u_macro/A_DOUT[1] 78.67 fF (at most 64)
   PASS  ir           2 of 2 items passed, 691 s
   figures: ... power_mw=61.901 period_ns=9.775 setup_slack_ns=0.44004 hold_slack_ns=0.052148 ...
   SIGNOFF FAIL kariba_chip24 (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Every other check passed: lock, design, size, structure, equiv, placement, crossings, antenna,
bench (the twelve runs, ``lms_coincident`` among them), parasitics, corners, rtl, clocks,
constrained, sdc, exceptions, grid, macros, power (61.9 mW on the workload), coverage, routing,
ir (VDD 0.83%, VSS 0.75% against 2%), gatesim, mutants, levels and goals. ``--record`` wrote the
derivative's 19 figures to ``runs/signoff.csv`` and left every other level's rows as they were.
The lane's own sign-off (``signoff run signoff/corr_lane.toml``, the same database as release
1.1's) gave ``SIGNOFF PASS corr_lane: 29 passed``.

The failing pins are the sample buffers' read outputs, which the derivative takes unregistered to
the bank multiplexer at the crossing. The net of bank 0's ``A_DOUT[61]`` has no repeater: it runs
251 um from the pin at x 1,107 um to the multiplexer at x 1,358 um. The far bits got repeaters and
pass, and the repair in the ECO sessions left these eleven ("8 slew and 19 capacitance violations
after repair, output pads at the board's load included", the pads being the other eight). A buffer
beside each read pin is the fix for the next pass. It stands in ``signoff/pending``.

Own checks
----------

``make -f kariba_chip24.mk chip24-own-checks`` ran its parts on the routed database beside
sign-off, and all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat utilization
     - 51.8%: top 268,136 um2, four lanes of 342,835 um2, 1,708,270 um2 of SRAMs and halos; square
       side at 52% 2,205 um
   * - flat timing
     - func slow setup +0.359 ns, hold +0.176 ns; func fast hold +0.052 ns; scan shift slow setup
       +0.456 ns
   * - port-register skew
     - PORT_SKEW PASS at 656 pairs: -0.279 to +0.230 ns at slow (lane 0's ``bc_data[20]`` the
       closest to the 0.3 ns bound), -0.101 to +0.106 ns at fast
   * - grid electromigration
     - GRID_EM PASS held to 80%, on sign-off's IR currents: VSS Metal1 59.9% at (2,562.6, 1,383.5),
       the east end of the across channel beside the east supply pair, VDD Metal1 37.5%
   * - bus plan
     - BUS_PLAN PASS, 22 rows (``doc/kariba_chip24_bus_plan_table.rst``); tightest setup +0.440 ns
       (arbiters to the LMS engine), bank 0 and bank 1 read data +2.645 and +2.912 ns, bank 1's
       write path hold +0.588 / +0.184 ns at slow / fast
   * - exceptions
     - every exception matches: func 11 cover 702 endpoints, scan shift 2 cover 1,642
   * - scan shift simulation
     - SCAN PASS, chains of 2,901, 2,902, 2,897 and 2,898 flops, 0 errors
   * - four-state reset
     - RESET PASS after 4,051 checks, on the RTL and on the netlists
   * - lane latency (routed netlist, zero delay)
     - LATENCY PASS, +5 in every lane and slot
   * - bonding
     - BONDING PASS, 52 wires, longest ADC_D[2] 2,587 um, widest ADC_D[3] 47.2 degrees

The grid check first failed on one VSS resistor that matched no shape: sign-off's IR model joins
a core-ring via (TopMetal1 to TopMetal2, 15 cuts at x 2,567.72 to 2,577.72 um, y 1,424.32 to
1,430.32 um) with nodes 2.5 and 3.0 um off the array, beyond the script's 2 um reach. The
derivative's copy of the script now also takes a via that the resistor itself crosses. With a
50% limit it fails on the same run (``FAIL VSS Metal1 ... 59% of the limit``), and the release's
overload case still fails. The bus plan's picture first stopped on the new rows, which had no
colour.

RTL freeze and outline
----------------------

The derivative's RTL is frozen at this run, its first whole sign-off run. By the rule of the
specification (the whole number of 30.24 um steps nearest to 52%), the routed cells give::

   cells = 268,136 + 4 x 342,835          = 1,639,476 um2
   side  = sqrt(1,639,476 / 0.52 + 1,708,270) = 2,205 um = 72.92 steps  ->  73 steps
   core  = 73 x 30.24 = 2,207.52 um,  die = 2,917.92 um (8.514 mm2)

so the outline stays where the pass built it, at 51.8% flat.

Stage times
-----------

At eight threads, each stage alone: synthesis 20 s, floorplan 14 s, placement 1 min 37 s, clock
tree and global route 2 min 30 s, detailed route 65 min, ECO sessions 82 min, finish, seal ring,
fill and routed reports 8 min, sign-off 31 min, own checks 12 min beside it. The lane's build
(26 min in release 1.1's clean run) and its sign-off (about 30 min) come on top in a clean build.
That makes a clean ``chip24-signoff`` about 4 h, inside the plan's 4.5 to 5 h.

What failed or went unchecked
-----------------------------

- Sign-off's electrical check fails on the eleven read pins above.
- ``chip24-unit`` fails on the top's smoke bench and lint, on release 1.1's engine
  (``runs/kariba_chip24_function.rst``).
- This pass ran its stages by hand, with fixes between them, in one build folder, and took the
  lane from release 1.1's clean run. ``make -f kariba_chip24.mk chip24-signoff`` from a clean
  checkout has not run as one invocation.
- Placement, clock tree and routing ran once each, so whether the derivative repeats byte for
  byte was not checked.
- The hand-off views (``make -f kariba_chip24.mk chip24-handoff``) were written after sign-off from
  the same databases: 49 files, ``MANIFEST PASS``.

After the pass
--------------

The fix for the electrical miss went into the placement stage rather than a routed ECO, because
the chip's closure sessions (``flow/kariba_chip/eco.tcl``) leave macro pins alone when they upsize
drivers over their capacitance limit (an SRAM has no stronger size), and its ``repair_design``
estimates each net from its pins. ``flow/kariba_chip24/place_repair.tcl`` runs the chip's repair
and then puts an ``sg13g2_buf_4`` under each of the 128 read pins, which drives the rest of the
net. Run through global routing only, in a build folder of its own (``chip24-grt``)::

   Read-data buffers: 128 beside the sample buffers' read pins
   setup WNS -0.004 ns, TNS -0.004 ns, hold WNS -0.091 ns     (placed, func, slow)
   worst slack max 0.26, worst slack min -0.00                 (after global routing's repair)

Bank 0's ``A_DOUT[61]`` now drives one buffer 33 um below its pin. Routing, sign-off and the own
checks with this change are the next pass; every figure above is from the flow of 8bf6e38 without
it.

Release builds
--------------

Every file that the derivative added is one that the release builds do not read. The files that
it changed and that the releases share are ``.ci/run`` (CI only), ``README.md``,
``doc/design_review.rst``, ``runs/signoff.csv`` (the derivative's rows added, every other row
as it was) and ``signoff/pending`` (the derivative's rows added). None of them is an input of the
release flow, so no release database can change, and the releases were not rebuilt in this
session. Release 1.1's databases stay those of its clean run (lane ``6_final.odb`` md5 539bb16c,
chip 4924f968, ECO 625fa9b4).

Second pass, with the read buffers
----------------------------------

The same RTL with the flow of 3982ac0 (the read buffers) was taken from global routing to GDS in
a build folder of its own at ten threads, 21:17 to 23:09 (detailed route 26 min, closure
sessions 78 min), and signed off from its own checkout at ten jobs. The closure sessions ended
with no capacitance miss but the output pads', and sign-off's electrical check read::

   FAIL  electrical   19 of 20 items passed, 84 s
           fail pending/*: nothing fails under the pending row kariba_chip24:electrical: remove the row

so every electrical item passes and the one failure is the pending row that named the first
pass's miss. The row is removed.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (8bf6e38)
     - second pass (3982ac0)
   * - setup, func, slow (routed report)
     - +0.440 ns
     - +0.435 ns
   * - setup, scan shift, slow
     - +0.456 ns
     - +0.254 ns
   * - hold, fast
     - +0.052 ns
     - +0.060 ns
   * - flat utilization
     - 51.8% (top 268,136 um2)
     - 51.9% (top 269,819 um2), side at 52% 2,206 um, still 73 steps
   * - port-register skew, slow / fast
     - -0.279 to +0.230 / -0.101 to +0.106 ns
     - -0.284 to +0.226 / -0.107 to +0.108 ns
   * - bank 0 and bank 1 read data, setup at slow, worst transition
     - +2.645 / +2.912 ns, 0.618 ns
     - +2.772 / +2.912 ns, 0.208 ns
   * - tightest bus
     - +0.440 ns (arbiters to the LMS engine)
     - +0.647 ns (arbiters to the LMS engine)
   * - sample-buffer read pins over 64 fF
     - 11 (worst 80.1 fF)
     - 0

Every own check passed again on the second pass's database (flat utilization and timing, port
skew at 656 pairs, bus plan, exceptions, scan 2901/2902/2897/2898, reset on the RTL and the
netlists, lane latency +5 in every lane and slot, bonding, and the grid at 80% on the second
pass's own IR currents, worst VSS Metal1 59.8%). The bus plan's table and picture in
``doc/`` now come from it.

The second pass's whole run ended::

   PASS  drc          3 of 3 items passed, 2057 s
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 2352, recorded as 2344 (within 0.02)
   figures: ... cell_area_um2=2.7514e+05 wire_length_um=1.4721e+06 power_mw=61.934 period_ns=9.775 setup_slack_ns=0.25425 hold_slack_ns=0.059763 ...
   SIGNOFF FAIL kariba_chip24 (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

Every other check passed, DRC and LVS among them. The record check compares with the first
pass's figures in ``runs/signoff.csv``, and the read buffers moved the count of endpoints under an
exception from 2,344 to 2,352. ``signoff run --only electrical`` on the same database with the
pending row removed gave ``PASS electrical 19 of 19 items passed``. The whole run of the current
flow with ``--record`` followed on 2026-12-27 (``kariba_chip24_clean_run.rst``): SIGNOFF PASS at
both levels, on databases byte-identical to this pass's.

Release 1.1 ECO trials
======================

Release 1.1 brings the offset update into the LMS engine as a functional ECO on the routed chip of
release 1.0.1 (``eco/``, ``flow/kariba_chip_eco/``, ``signoff/kariba_chip_eco.toml``). These are
the runs of the ECO stage past the edit, on 2026-12-26. The third trial's sign-off run was the
first to pass on the ECO's configuration, and the clean run of f34f9cd at the end is release
1.1's.

Trial 1: the edit of the fourth offset update
---------------------------------------------

The base was the released chip (``6_1_fill.odb``, md5 4924f968, as in release 1.0.1's runs). The
edit came from the trial of 2026-12-25 at four threads: 4,986 cells placed, 213 registers removed,
6,461 cells swept, 55 clock buffers without sinks removed, 6,261 nets routed again, 0 violations.
Every session after it ran at eight or ten threads.

The first repair session stopped in the incremental global router, as on 2026-12-25::

   [ERROR GRT-0183] Net u_core.block_cycles\[14\]: heap underflow during 3D maze routing.

The ECO's sessions now route with a plain global route that keeps every net that has its wires
(``ECO_PLAIN_GLOBAL_ROUTE`` in the ECO's configuration; the release's sessions are unchanged). That
took four more fixes, each found by a session that stopped:

.. list-table::
   :header-rows: 1

   * - stop
     - cause
     - fix in ``flow/kariba_chip/eco.tcl``
   * - ``DRT-0352 Input route guides are congested`` in the antenna loop
     - ``repair_antennas`` routes its nets again incrementally and marks the guides in congested
       GCells, which the detailed router refuses
     - congested guides written again unmarked (723 in the func session)
   * - segmentation fault in ``grt::GlobalRouter::addDirtyNet`` from ``repair_timing``'s
       ``replaceCell``
     - the router's cell callbacks were live with no router set up
     - the plain global route runs first too, while every net has its wires, and routes nothing
   * - ``DRT-0206 checkConnectivity error`` on ``eco_net_2645`` and ``eco_net_1421``
     - the detailed router left two of the edit's pin stubs apart from their nets
     - the nets named in the router's messages lose their wires and are routed again (10 in the
       second timing session, which then passed)
   * - none, but 351 slew and 72 capacitance misses after the func session
     - the plain global route does not see the wires in place, so the detailed router takes new
       nets round crowded rows (691 um of wire for 263 um of pin span on ``eco_net_2917``), and
       ``repair_design`` estimates nets from their pins
     - a second electrical session on the routed wires, and in each session every driver over the
       slew limit on the extracted wires resized or buffered (24 drivers in the timing session)

Electrical misses counted by the sessions themselves, both corners, the eight output pads' 10 pF
included (12 of them):

.. list-table::
   :header-rows: 1

   * - database
     - slew
     - capacitance
   * - ``6_0_edit.odb``
     - 270
     - 30
   * - ``6_0_eco.odb`` (func)
     - 351
     - 72
   * - ``6_0_eco_again.odb`` (func_again)
     - 119
     - 29
   * - ``6_0_timing.odb``
     - 101
     - 21

Setup was the larger miss. The timing session started at -2.071 ns on the engine's ``offset``
register and sized it to -0.160 ns on the estimates of the changed nets, but the second timing
session found -2.463 ns on the routed wires, and buffering and cloning did not move it. The path,
from OpenSTA on ``6_0_timing.odb`` with its slow extraction::

   Startpoint: u_core.u_lms/u_datapath.weight_word[8]$_DFFE_PP_
   Endpoint: u_core.u_lms/u_datapath.offset[0]$_DFFE_PP_
     6    0.490    1.536    1.186    4.218 ^ u_core.u_lms/u_datapath.weight_word[8]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
     2    0.026    0.593    1.443    5.661 ^ eco_4015/X (sg13g2_xor2_1)
   ...
     1    0.008    0.106    0.141   15.051 v eco_136/Y (sg13g2_nand2_1)
                                    -3.286   slack (VIOLATED)

It runs through the sum of ``w[0..3]``, the 21-bit add of the step and the two compares with the
limit in one cycle, 44 gates. Synthesized without wires the same path takes 5.41 ns, so the routed
edit stretches the engine's logic by about 2.2 times.

The stages after the timing sessions ran through: scan and scan_again, the flow's final report,
the GDS with seal ring and fill, and the reports. ``make eco-except`` wrote the except list from
that run and ``make eco-signoff`` judged it (build with the released lane, whose own sign-off run
was not in that build folder):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - equiv, rtl, gatesim, structure, crossings, electrical, grid, ir, power, antenna,
       placement, corners, sdc, constrained, exceptions, macros, bench, coverage, mutants
     - pass
     - the edit matches the patched RTL register by register, and the electrical repair holds
       every limit but the eight output pads' listed 10 pF
   * - slack
     - fail, setup -2.515 ns (func, slow), 9 endpoints
     - the one-step limit of the offset update, below
   * - routing, parasitics, lvs
     - fail, 25 nets open
     - repair_timing's pin swaps changed the pins of nets that kept their wires, and the plain
       global route does not learn of them as the incremental router does
   * - clocks
     - fail, 510 ps of clock slew at 7 of the weight gate's registers (typical, limit 150)
     - the leaf's wire to them went round crowded rows
   * - frozen
     - fail, 91 start cells moved and 8 on another clock net
     - the change list named removed and added cells only

The verdict was SIGNOFF FAIL, 23 passed::

   SIGNOFF FAIL kariba_chip_eco (not signed off): 23 passed; failed: frozen, routing, drc, lvs,
   parasitics, slack, clocks, levels, record; not applicable: rebuilt, faults

Three of those failures belong to the trial's setting rather than the layout. The DRC deck's
klayout (19 GB) was killed by the kernel's out-of-memory killer after 88 minutes, with the
second trial's sessions and the own checks beside it. The build folder had no sign-off run of the
lane, so ``levels`` and LVS inside the lane found nothing that judged its GDS, and
``runs/signoff.csv`` has no rows for ``kariba_chip_eco`` until a run with ``--record``. Sign-off's
figures of the run: cell area 237,120 um2 (release 254,869), wire 1,248 mm, hold +0.052 ns, and
14.1 mW on the workload for the top alone, since the lanes' share comes from the lane's own run
(release 1.0.1: 49.40 mW with three lanes of 11.73 mW, so 14.21 mW for the top).

The fixes for the last three are in the sessions and the change list: every net whose pins
changed in a session is routed again, a leaf of the engine's clock trees with sinks over 150 ps
gets a buffer beside them, and the change list names moved and reclocked start cells (91 and 8
on this run, as sign-off counted them).

The project's own checks on this database (``make eco-own-checks``): flat utilization passed,
flat timing failed in func at slow (-2.515 ns) and passed in the other three sessions, port-register
skew passed at 492 pairs at both corners, grid electromigration passed on sign-off's currents,
and ``eco-check-changes`` failed on the 99 moved and reclocked cells, as it must with the old
list.

RTL fix
~~~~~~~

``eco/lms_offset.patch`` now registers the sum of ``w[0..3]`` and the limit a step ahead and gives
the new sum a step of its own before the compare (an 18-step schedule). The engine's worst
synthesized path falls from 5.41 to 4.18 ns (OpenSTA, slow corner, no wires):

.. list-table::
   :header-rows: 1

   * - endpoint
     - one-step limit
     - pipelined
   * - ``offset``
     - 5.41 ns
     - 2.95 ns
   * - ``balance`` (new)
     - -
     - 4.18 ns
   * - ``correction``
     - 4.46 ns
     - 4.06 ns
   * - ``weight_sum`` (new)
     - -
     - 2.90 ns

``make eco-unit`` passes at 3, 4 and 5 lanes with the corrupted, ungated and silent engines
failing, and ``make eco-bench`` passes all 11 runs (FIGURE lms_cycles 185, was 182; block_cycles
3,651).

Trial 2: the pipelined RTL
--------------------------

The second trial took the pipelined RTL from synthesis through the edit, every session, the
GDS and the reports, at eight threads, on the same released base. The edit and the func session
ran the scripts of 6a02665 and the later sessions those of 52638a6. The edit placed 5,127 cells
(4,797 gates and 159 added registers), removed 213 registers, swept 6,406 cells and 54 clock
buffers without sinks, rebuilt the same 195 endpoints outside the engine, and routed 6,400 nets
to 0 violations. The sessions ran with every fix above except those that came during the run:
the func session ran before the nets whose pins changed were routed again and before the
cell-name prefix, and the clock-slew buffers first ran in func_again (which found no sink over
150 ps).

.. list-table::
   :header-rows: 1

   * - session
     - slew / capacitance misses after it (both corners, 12 of them the output pads)
     - drivers repaired on the extracted wires
     - setup, hold
   * - func
     - 223 / 47 (348 / 21 before)
     - 14
     - -
   * - func_again
     - 42 / 17
     - 37
     - -
   * - timing
     - 8 / 4
     - 7
     - setup from -0.135 ns at 4 endpoints (margin 0.05 ns) to +0.163 ns on estimates, 6 hold
       buffers
   * - timing_again
     - 8 / 4
     - 0
     - nothing to repair in setup, 1 hold buffer
   * - scan, scan_again
     - 8 / 8
     - 0
     - 5 scan hold delay cells

On the final database (``make eco-report``, OpenSTA on the flow's extraction) setup is +0.155 ns
in func at the slow corner against +0.157 ns for release 1.0.1, +0.291 ns in scan shift, and hold
+0.055 ns at the fast corner. A separate OpenSTA session on the same extraction finds, at both
corners, only the eight output pads' slew and four pads' capacitance at 10 pF, which the sign-off
configuration lists, and four fanout counts over 8 on nets that carry antenna diodes (``wire3620``
30, ``fanout3515`` 24, ``load_slew3671`` 13, ``fanout3588`` 10). ``make eco-changes`` counts 6,691
removed, 60 moved, 11 reclocked and 167 added on the clock tree, and ``make eco-except`` wrote
those 6,929 names into the configuration.

``make eco-signoff`` on that database, with the lane's sign-off run of release 1.0.1 copied into
the build folder. Every check but these passed: lock, size, placement, structure, antenna,
crossings, grid, corners, equiv, constrained, sdc, exceptions, macros, design, coverage, rtl,
bench, gatesim, power, ir and mutants. ``slack``, ``routing``, ``parasitics`` and ``frozen``
failed only because the first trial's pending rows no longer matched a failure::

   fail pending/*: nothing fails under the pending row kariba_chip_eco:slack: remove the row

The two real failures::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_0_0_u_core.u_lms/u_datapath.datapath_clk/X 10 (at most 8)
   fail port_skew/scan_shift/slow_1p08V_125C/CLK: 1.2017 ns (at most 1.2), u_core.u_spi_frontend/miso$_DFF_NN0_/CLK at 3.766, mean 2.565; 1 of 50 port registers over

The first is the sessions' clock twins, each of which adds a load to the buffer above it. The
sessions now repeat the fanout pass until no clock buffer drives more than eight pins, which no
run has tried yet. The second is 1.7 ps over. MISO's register hangs on the SPI clock mux's clone
and was not touched by the ECO, so the mean of the port registers, not MISO itself, has most
likely moved. It was not traced. LVS found nothing but that the lane's GDS, which differs from
the released copy in its date records only, had no run of its own in that folder. The same holds
for ``levels``. ``record`` has no rows for ``kariba_chip_eco`` before a run with ``--record``.
The DRC decks were still running when this record was written. One of them, at 18 GB, was again
killed by the out-of-memory killer, this time with sign-off alone on the machine.

The project's own checks on the second trial's database (``make eco-own-checks``) all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - change list
     - the configuration's except list names exactly the 6,929 changed instances
   * - flat utilization
     - pass
   * - flat timing
     - func slow +0.155 ns, func fast hold +0.055 ns, scan shift slow +0.291 ns, all met
   * - port-register skew
     - 492 pairs at both corners, pass
   * - grid electromigration
     - pass at both levels on sign-off's currents
   * - bus plan
     - every bus met, tightest setup +1.325 ns (SPI bridge to arbiters)
   * - exceptions
     - every exception matches endpoints in both modes
   * - scan shift, routed
     - chains of 2839, 2781, 2841 and 485, 0 errors
   * - four-state reset, routed netlist
     - 4,051 checks pass
   * - lane latency
     - +5 cycles in every lane and slot
   * - bonding
     - 52 wires within the package rules, in order

``make eco-handoff`` wrote all 49 files into ``build/handoff_eco``. Its manifest names
``kariba_chip_eco/6_final.odb`` as the chip's database. It failed only because the sign-off run's
report did not exist yet. On the first trial, whose sign-off had ended, it showed that run as
the judge of that database.

Trial 3: the edit's sweep and the sessions' names fixed
-------------------------------------------------------

MISO's port skew in the second trial was traced on its database against release 1.0.1's, in
OpenSTA at the slow corner in scan shift with sign-off's extraction of each. The capture clock of
``u_core.u_spi_frontend/miso$_DFF_NN0_`` runs through ``clkbuf_2_3_1_clk`` and
``clone_1_u_core.u_spi_clock_mux.u_cell``; the mux took 0.500 ns in the release and 1.138 ns in
the ECO, because ``clknet_2_3_1_clk`` had grown from 0.221 to 0.554 pF. Its wire went from
1,274 um to 3,238 um: the global route took it 900 um south to y = 353 um, east, and back north
to the mux. The edit had routed that net again because its sweep of clock buffers without sinks
took ``clkbuf_leaf_6_clk`` and ``clkbuf_leaf_7_clk``, two leaves of the released tree that had
dummy loads (``clkload4``, ``clkload5``) and no register at all. Of the 54 clock buffers that the
second trial swept, 49 had lost their registers to the edit and 5 were such release leaves
(``clkbuf_leaf_6_clk``, ``clkbuf_leaf_7_clk``, ``clkbuf_4_15_0_clk_regs``,
``clkbuf_leaf_42_clk_regs``, ``clkbuf_leaf_44_clk_regs``). The earlier guess that the port
registers' mean had moved was wrong.

Fixes, each in a commit of its own:

- ``flow/kariba_chip_eco/functional_edit.tcl`` (99da2b4): clock buffers with no real sink in the
  released database are never swept.
- ``flow/kariba_chip/eco.tcl`` (9335c74): the fanout pass of the functional ECO's sessions,
  repeated up to four times, split ``clkbuf_5_7__f`` of the datapath clock twice, and the second
  twin's name was taken, so ``dbInst_create`` returned NULL and the func session stopped
  (``invalid command name "NULL"``). Twins and the buffers beside slow sinks now carry the
  session and the pass in their names, and a taken name stops the session with its own message.
  The release's names (one pass, no prefix) are unchanged.
- ``Makefile`` (ed59db1): ``make signoff`` starts ``make eco-release`` once the chip is built,
  beside the chip's sign-off, own checks and hand-off, and ``make release-check`` runs its three
  levels side by side.

The third trial ran at 4eec472's scripts (the edit and the sessions at 9335c74, the same content),
at eight threads, on the released chip of release 1.0.1's run A (``6_1_fill.odb`` md5 4924f968),
with that run's lane and the lane's sign-off run in the build folder. Times from the files'
dates: synthesis and the edit 51 minutes (06:03 to 06:54), the six sessions 51 minutes, the GDS
with seal ring and fill 6 minutes.

- Edit: 5,127 cells placed, 213 registers removed, 6,406 cells swept, 49 clock buffers without
  sinks removed (54 in the second trial), 6,397 nets routed again to 0 violations.
- Sessions:

.. list-table::
   :header-rows: 1

   * - session
     - slew / capacitance misses after it (both corners, the output pads' 10 pF included)
     - cells added or resized, nets routed again
   * - func
     - 236 / 47 (401 / 25 before); 17 drivers repaired on the extracted wires; 9 clock twins,
       ``clkbuf_2_0_0`` of the datapath clock among them (10 pins, 5 moved)
     - 513, 748
   * - func_again
     - 36 / 11
     - 115, 179
   * - timing
     - 8 / 4
     - 17, 42
   * - timing_again
     - 8 / 4
     - 0, 0
   * - scan
     - 8 / 8; 3 scan hold delay cells
     - 3, 6
   * - scan_again
     - 8 / 8
     - 0, 0

``make eco-report`` on the final database: setup +0.184 ns in func at slow (release +0.157),
+0.404 ns in scan shift (release +0.610), hold +0.054 ns in func at fast (release +0.051).
``make eco-changes`` counted 49 names fewer than the committed list and 19 new ones (the five
leaves, their dummy loads and diodes, and the sessions' new names), so ``make eco-except``
wrote the 6,889 names of this run into the configuration (4eec472).

Sign-off (``make eco-signoff SIGNOFF_FLAGS=--record`` at 253b57e, build folder as above):
every check passed, DRC included (1,454 s, with the lane as a black box
judged by its own run), and the run wrote 18 figures into ``runs/signoff.csv``::

   SIGNOFF PASS kariba_chip_eco: 31 passed; not applicable: rebuilt, faults, record

The run before it, at 4eec472, had failed only on the second trial's pending rows for
electrical, clocks and DRC, which no longer matched a failure, so 253b57e removed them. The
second trial's DRC had checked the lane flat, because that build folder held no sign-off run of
its lane GDS, and one of its decks outgrew the machine; with the lane's run in place the decks
took 24 minutes, as release 1.0.1's do.

Its figures against release 1.0.1's run A:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - third trial
   * - setup, func, slow
     - +0.157 ns
     - +0.184 ns
   * - setup, scan shift, slow
     - +0.610 ns
     - +0.404 ns
   * - hold, fast
     - +0.051 ns
     - +0.054 ns
   * - port skew (sign-off, port registers)
     - 0.588 ns
     - 0.594 ns
   * - clock slew
     - 94.9 ps
     - 93.6 ps
   * - cell area
     - 254,869 um2
     - 239,748 um2
   * - logic cells of the top
     - 10,048
     - 8,728
   * - registers of the top
     - 1,956
     - 1,902
   * - power on the workload
     - 49.40 mW
     - 49.35 mW
   * - wire
     - 1,018 mm
     - 1,166 mm (Metal5 75 to 152 mm)
   * - DRC
     - 0
     - 0
   * - LMS_CYCLES, BLOCK_CYCLES
     - 258, 3,651
     - 185, 3,651
   * - slope after adaptation (bench)
     - -
     - 1.013 lowest and highest

The ECO's own figures: 5,601 cells added, 6,681 removed, 29 moved, 36 resized, 14,225 nets
routed again (sign-off's count, removed and added nets included).

The project's own checks on the third trial's database (``make eco-own-checks``), all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - change list
     - the configuration's except list names exactly the 6,889 changed instances
   * - flat utilization
     - 52.8% against 52%
   * - flat timing
     - func slow +0.184 ns, func fast hold +0.054 ns, scan shift slow +0.404 ns, scan shift
       fast hold +0.054 ns
   * - port-register skew
     - 492 pairs, -0.195 to +0.148 ns slow, -0.184 to +0.205 ns fast (limit 0.3 ns)
   * - grid electromigration
     - pass at both levels on sign-off's currents
   * - bus plan
     - every bus met, tightest setup +1.402 ns (SPI bridge to arbiters)
   * - exceptions
     - every exception matches endpoints in both modes
   * - scan shift, routed
     - chains of 2839, 2781, 2841 and 485, 0 errors
   * - four-state reset, routed netlist
     - 4,051 checks pass
   * - lane latency
     - +5 cycles in every lane and slot
   * - bonding
     - 52 wires within the package rules, in order

``make eco-handoff`` then wrote all 49 files into ``build/handoff_eco``. Its manifest names
``kariba_chip_eco/6_final.odb`` (sha256 c175c159f456e976) as the chip's database, judged by that
SIGNOFF PASS run, and the released lane's ``corr_lane/6_final.odb`` beside it
(``MANIFEST PASS: 49 files, 0 failure(s)``). The manifest names its commit 253b57e-dirty, because
``--record`` had rewritten ``runs/signoff.csv`` in the checkout.

``make release-check`` on the same build folder, the three runs side by side with five cores
each (``signoff run --release``), 08:59 to 09:27::

   SIGNOFF PASS corr_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS kariba_chip: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kariba_chip_eco: 32 passed; not applicable: rebuilt, faults

The release's flow under the changed scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of ed59db1 ran ``make lane lane-views`` and ``make chip`` at eight threads beside the
third trial. Its lane (``6_final.odb``) and the chip's
``6_0_decap.odb``, ``6_0_eco.odb``, ``6_0_timing.odb``, ``6_0_scan.odb``, ``6_1_fill.odb`` and
``6_final.odb`` are byte-identical to release 1.0.1's run A (``6_1_fill.odb`` md5 4924f968). The
release's own sessions therefore do what they did before the ECO's changes to
``flow/kariba_chip/eco.tcl``; 9335c74 changed that file again only inside the ECO's settings. The
lane and chip took 2 h 39 min to ``6_final.odb`` (06:04 to 08:43), beside the third trial.

The ECO stage again
~~~~~~~~~~~~~~~~~~~

A second build folder ran the ECO stage of 253b57e once more (``make eco-final``, then ``make
eco-changes``), at eight threads on the same released chip, from 09:08 to 10:59, beside
release-check and CI. Every database it wrote, from ``6_0_edit_routed.odb`` through the six
sessions to ``6_final.odb`` (md5 625fa9b4), is byte-identical to the third trial's, its change
list is the same file, and ``check_changes.py`` finds the committed except list exact (6,889
names). At one thread count the ECO repeats; other thread counts were not tried.

Clean run of f34f9cd: release 1.1
---------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` of f34f9cd ran in a clean clone with an empty
build folder on 2026-12-26, from 11:22 to 16:56, alone on the machine but for CI of 37ad68f
(12:42 to 13:00) and the ``--release`` runs below. Times from the files' dates:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - lane to ``6_final.odb``, its views and extractions
     - 11:22 to 11:48
   * - RTL checks beside the flow (bench runs, lms-unit, mutant proofs, the patched copy's unit
       bench, testbench, bad cases and survivor proofs)
     - all nine passed before 12:42
   * - lane sign-off beside the chip's flow
     - ``SIGNOFF PASS corr_lane: 28 passed``
   * - chip to ``6_final.odb``; GDS with seal ring and fill
     - 11:48 to 14:16; 14:23
   * - chip sign-off, own checks (lane checks, bonding, scan, reset, latency, layout checks and
       their bad cases), ``make handoff``
     - ``SIGNOFF PASS kariba_chip: 30 passed``; every check passed; ``MANIFEST PASS: 49 files``
   * - ECO stage beside them: synthesis of the patched copy and the edit; six sessions to
       ``6_final.odb``; GDS with seal ring and fill
     - 14:24 to 15:21; to 16:11; 16:17
   * - ECO sign-off
     - ``SIGNOFF PASS kariba_chip_eco: 31 passed`` (DRC 1,506 s, with the lane a black box
       judged by its own run)
   * - ECO own checks and ``make eco-handoff``
     - every check passed (below); ``MANIFEST PASS: 49 files``, naming
       ``kariba_chip_eco/6_final.odb`` and this sign-off run; ``make signoff`` ended at 16:56 with
       status 0

Every database repeats the earlier runs byte for byte: the lane's ``6_final.odb`` (md5 539bb16c)
and the chip's ``5_route.odb``, ``6_0_decap.odb``, ``6_0_eco.odb`` and ``6_final.odb`` (md5
4924f968) are release 1.0.1's run A's, and the ECO's ``6_0_edit_routed.odb`` and ``6_final.odb``
(md5 625fa9b4) the third trial's. ``make eco-changes`` found the same changes (6,681 removed, 29
moved, 11 reclocked, 168 added on the clock tree, 5,433 added off it), the except list exact, and
``make eco-report`` the same slack (func slow setup +0.184 ns). The figures in ``runs/signoff.csv``
are this run's (``--record`` at each level); they equal the third trial's and release 1.0.1's.

``signoff run --release``, the command of ``make release-check`` at four cores in place of five,
ran on this build as soon as each level was in place, so that the three did not wait for the end:
the lane from 11:51 to 12:04 (beside the lane's sign-off run), the chip from 14:50 to 15:17, the
ECO's configuration from 16:19 to 16:46 (beside the ECO's sign-off run)::

   SIGNOFF PASS corr_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS kariba_chip: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kariba_chip_eco: 32 passed; not applicable: rebuilt, faults

The chip's sign-off run judged the lane, a black box there, by the lane's ``--release`` run,
which had passed on the same GDS before it.

The hand-off manifests name their commit f34f9cd-dirty, because the chip's layout checks
rewrite ``doc/bus_plan_table.rst`` and ``doc/bus_plan.png`` in the checkout (the same figures, a
new header naming f34f9cd); both are committed after the run. ``--record`` rewrote
``runs/signoff.csv`` with the same contents.

The ECO's own checks in this run (``make eco-own-checks`` inside ``make eco-release``): the except
list names exactly the 6,889 changed instances; flat utilization 52.8%; flat timing func slow
setup +0.184 ns, fast hold +0.054 ns, scan shift slow setup +0.404 ns, fast hold +0.054 ns; port
skew passes at 492 register pairs at both corners; every exception matches endpoints in both
modes; scan chains of 2,839, 2,781, 2,841 and 485 flops with 0 errors; four-state reset 4,051
checks; lane latency +5 cycles in every lane and slot; bonding 52 wires in pad order. Grid
electromigration and the bus plan passed as part of the layout checks.

What failed or went unchecked
-----------------------------

- The three ``--release`` runs went by hand, each as soon as its level was built, with the
  command and folders of ``make release-check`` at four cores each; ``make release-check`` itself
  was not run on the clean run's build.
- The ECO's plain global route does not see the wires in place. New nets detour: the wire grows
  by 148 mm and Metal5's doubles, and the edit's engine logic came out about 2.2 times slower
  than synthesized in the first trial. Setup closes with the pipelined RTL (+0.184 ns).
- The edit joins each new register to the nearest clock leaf of its clock, and one leaf of the
  datapath clock came to 29 pins, which the sessions then split into twins. The edit itself
  does not hold the kit's fanout limit of 8.
- Each electrical session moves every tie cell more than 50 um from its single load beside it,
  and the ECO's func and func_again sessions each moved 51. On the final database 51 ties are
  still 58 to 80 um away; the five read out all drive the sample buffer's ``A_BIST_BM`` pins,
  whose rows along the macro's edge are full, so the legalizer puts them back where they were.
  Their wires meet the slew limit; the moves are wasted work, and were left alone.
- Whether the ECO's result depends on the thread count was not checked: it repeats byte for byte
  at eight threads, and the first trial's edit ran at four.
- The nulling figure (N2) fails 64 of 66 cases, as before, and is listed in ``signoff/pending``.

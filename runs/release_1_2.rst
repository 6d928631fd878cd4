Release 1.2
===========

Release 1.2 builds the offset update of the LMS engine from source instead of as a functional ECO
on release 1.0.1's routed chip, and mends three faults seen at the chip's pins: an INT_CFG lowered
below a running channel's epoch count stopped its dumps for up to 255 epochs, a CODE_CFG written
shorter than a running channel's chip index ran the index up to 16,383, and a PPS still high when
RST_N rose read as a rising edge. The lane and the top both change, so both levels and the
derivative are new runs.

Changes
-------

- ``3803cec``: the patches of ``eco/`` applied to ``rtl/``, ``tb/``, ``model/`` and
  ``tests/lms/``, the vectors written again, ``make signoff`` without the ECO stage, the chip's
  sign-off taking the slope goals and the lms_slope run, the mutant proofs renumbered to the
  present draw.
- ``da0f1ec``: ``code_gen.sv`` dumps at an epoch count at or above the integration after each
  sample of the pair, and the new ``code_wrap.sv`` takes the code length off the chip index and
  the window start after each sample at which either is at or above it. The window start of a
  block is ``m - 2`` taken back by one length where ``m`` is at or above it. ``pps_latch.sv``
  resets its synchronizer and delayed level high.
- ``b463eb9``: the interface, the integration notes and the specification.
- ``cd03a59``: the testbench's epoch_rules and pps_reset runs, four bad cases, combined entries
  (``+test=A,B``) so that each design file stays within sign-off's twelve runs, and the derivative's
  patch and mutant proofs on the new tree.

Lane trial
----------

Before the clean runs, the lane went to GDS on a copy of the tree at four threads. The first form
of ``code_wrap`` built nine full adders an instance and gave 16,069 logic cells (14,875 in
release 1.1). Forming the index less one and two lengths once and adding 0, 1 or 2 to each gave
15,544, which the clean runs repeat. Setup was +0.796 ns after placement, with the code NCO's
carry into the chip index as the worst path, and +0.294 ns after routing and extraction, where the
tap correlator's path is the worst again (release 1.1: +0.333 ns).

Clean runs
----------

Both went side by side from clean clones of b463eb9 with empty build folders, on 2026-12-27 from
12:10, at seven threads each:

- ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record`` (release), still running when the session
  ended;
- ``make -f kariba_chip24.mk chip24-signoff NUM_CORES=7 CHIP24_SIGNOFF_FLAGS=--record
  CHIP24_LANE_SIGNOFF_FLAGS=--record`` (derivative), 12:10 to 16:03 (3 h 53 min), exit status 2.

The lane databases of the two runs are byte-identical (``6_final.odb`` md5 7199fb1f); their GDS
files differ in time stamps. b463eb9 and cd03a59 differ only in the testbench, its vectors, the
design files' run lists, the bench cases, the derivative's patch and mutant proofs: no file that
the flow reads. The runs' own RTL checks therefore ran at b463eb9's testbench. At cd03a59 these
ran again on their own, each passing: ``signoff run --only lock,design,bench,coverage,mutants`` of the derivative
(bench 16 of 16, survivors 3, 17, 27, 97 and 109), ``make -f kariba_chip24.mk
chip24-mutant-proofs``, ``make bench-cases`` (ten cases, each failing its run as it must, in the
testbench's work tree) and ``.ci/run`` from a clean clone with an empty HOME (1,148 s: the
release's 12 steps, the derivative's bench and its early run). CI's function steps are
``signoff run --only lock,design,bench,coverage,mutants`` of the lane and of the chip, so those
passed at cd03a59 too.

The machine was shared for the first hour with the release's mutant proofs (15 solvers), the
derivative's RTL checks, both lanes' sign-off runs and testbench work, at a load of up to 38 on 15
cores, so stage times are longer than an idle run's.

Verdicts
--------

Lane, in both runs (the same lane)::

   SIGNOFF PASS corr_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals,
     faults, record

Setup +0.294 ns (slow), hold +0.066 ns (fast), 15,544 logic cells, 11.29 mW on the workload, IR
drop 0.074%, DRC and LVS clean, mutants 93% and 90% caught (survivors 23, 96 and 104, the first
killed by the testbench at cd03a59). ``--record`` renewed the lane's rows of ``runs/signoff.csv``;
the two runs wrote the same rows. Lock is not applicable because the clones lay outside the
workspace that holds the locked limits.

Release, ``make signoff``:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - lane to GDS and its views
     - 12:55
   * - chip synthesized, placed, clock tree, global route
     - 12:57, 13:06, 13:08, 13:11
   * - chip routed
     - 13:48
   * - ECO decap session
     - 13:53
   * - ECO functional session
     - in detailed routing at 16:05 (iteration 31, 7 violations), unfinished when the session
       ended

The RTL checks beside the flow passed: ``bench-cases`` (six cases at b463eb9), ``lms-unit`` at 3,
4 and 5 lanes, and ``mutant-proofs`` (eight proofs, seven cases failing as they must; corr_lane_96
took 880 s and 2,831 s for its two halves on the loaded machine). The global-route stage's own
report read -6.09 ns before its setup repair (a long net of lane 0's arbiter read data into the
engine at 0.79 pF, and SCAN_EN's hold buffers into the SPI front end); the repair left +0.29 ns.
The functional ECO session put 103 antenna diodes on 33 nets, after which detailed routing started
from 3,703 violations and took 31 iterations, some of 13 minutes, to come down to 7 by 16:05. The
derivative's same session took 24 minutes.

Derivative, ``chip24-signoff``::

   SIGNOFF PASS corr_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals,
     faults, record
   FAIL  antenna      0 of 1 items passed, 52 s
     fail nets: 1 nets break an antenna rule: net3912 on Metal2 at
     u_core.gen_lane[0].u_station/bc_data[21]$_DFF_P_/D (ratio 246.49, at most 200.00)
   FAIL  slack        38 of 39 items passed, 63 s
     fail setup/func/slow_1p08V_125C: -0.000723 ns (at least 0),
     u_core.gen_lane[0].u_arbiter/lms_read_valid$_DFF_PN0_/Q to
     u_core.u_lms/u_datapath.tap_4[0]$_DFF_P_/D; 1 of 5115 endpoints miss
   PASS  drc          3 of 3 items passed, 1603 s
   PASS  lvs          25 of 25 items passed, 969 s
   SIGNOFF FAIL kariba_chip24 (not signed off): 27 passed; failed: antenna, slack; not
     applicable: lock, frozen, rebuilt, faults, record

Every other check passed: bench 16 of 16, gate simulation, coverage, mutants (90% and 90%),
electrical, routing, IR drop 0.81%, power 60.64 mW, goals and levels. The project's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat utilization
     - PASS, 52.2%
   * - flat timing, func slow
     - FAIL, setup -0.001 ns (the sign-off miss), hold +0.211 ns
   * - port-register skew, slow
     - FAIL at five of 656 pairs: -0.365 ns into lane 0's bc_active[5], -0.351 to -0.366 ns at the
       rst_n of lanes 1 to 3, +0.387 ns out of lane 0's st_rdata[7], against 0.3
   * - flat timing and skew, func fast and scan shift
     - PASS (scan shift slow setup +0.593 ns, fast hold +0.052 ns)
   * - grid electromigration
     - PASS, worst VSS Metal1 70.9% (held to 80%)
   * - bus plan
     - FAIL on arbiters to the LMS engine, -0.001 ns at slow; every other bus met
   * - scan shift
     - PASS, chains 2901, 2902, 2897 and 2898
   * - reset, RTL and netlists
     - PASS, 4,051 checks
   * - lane latency
     - PASS, +5 in every lane and slot
   * - bonding and pad order
     - PASS, 52 wires
   * - hand-off manifest
     - FAIL, 48 files, "timing func slow: negative slack"

The RTL checks: ``chip24-bench-cases`` and ``chip24-mutant-proofs`` passed, ``chip24-unit``
failed as listed in ``signoff/pending`` (the top's smoke bench and lint).

Against the clean run of 62ae5f6 (release 1.1's RTL): setup at func slow went from +0.435 (routed
report) to -0.0007 ns on the offset engine's tap path, the port-register skew at slow from -0.284
to +0.226 ns to -0.365 to +0.387 ns, power from 61.93 to 60.64 mW, wire from 1,472 to 1,505 mm.
The lane's clock tree path at slow is 1.569 ns, where the top's lane clock branch is balanced to
1.54 ns (``flow/kariba_chip/lane_clock.tcl``); that accounts for about 0.03 ns of the skew, not
all of it, and the rest was not traced in this session.


Closing the derivative: a routed ECO on the clean run's database
-----------------------------------------------------------------

The derivative's databases of the clean run of b463eb9 stayed on the machine, so it was closed by
three additions to the routed-chip ECO and by running its sessions again from the functional
session's database (``6_0_eco.odb``), with the flow of 3d2a733, on 2026-12-27 from 16:35 at seven
threads. The stages before the functional session are those of the clean run; make saw them up
to date and did not run them again.

Causes found:

- Port-register skew. On the routed chip each lane's clk pin has its clock at 1.08 to 1.10 ns
  (slow) and the lane's port registers 1.37 ns after that, flat. ``lane_clock.tcl`` balanced the
  groups on placement parasitics in the clock-tree stage, where the trunk's and the lane buffers'
  long unbuffered wires came to 0.16 and 0.13 ns (0.08 and 0.04 ns routed) and each clk pin to
  1.34 to 1.41 ns, and it takes 1.54 ns for the lane side. Group 0 was built for a pin at 1.41 ns,
  seven lead stages; groups 1 to 3 for 1.34 ns, six. Routed, every register of group 0 came
  0.26 to 0.39 ns after the lane registers across its pins at slow, and within 0.11 ns at fast;
  the reset synchronizer's second stage sits in group 0, hence the rst_n pairs of every lane.
- Antenna. The broadcast net of ``bc_data[21]`` (driver beside lane 1's station, pins in the
  stations of lanes 0, 1 and 3) keeps a Metal2 run at lane 0's station register whose eleven
  diodes, put in by repair_antennas one a round over the sessions, join the net only on Metal3.
  ``repair_antennas -jumper_only``, tried in the ports session, left it as it was.
- Setup. The 0.7 ps path runs from lane 0's arbiter (``lms_read_valid``, a register of port
  group 0) into the LMS engine.

Additions (``flow/kariba_chip/eco.tcl``, ``port_trim.tcl``, ``chip.mk``, ``chip24.mk``):

- A session ``ports`` after the functional one. The flat timing check runs on its input database
  at both corners, and ``port_trim.tcl`` takes whole sg13g2_buf_8 lead stages off each group's
  chain, or adds them, to make the group's largest offset over both corners as small as it can
  be. On this database: groups 0 to 3 lost 3, 1, 1 and 1 stages (a stage 0.126 to 0.133 ns slow,
  0.051 to 0.052 ns fast), for a largest offset of 0.388, 0.246, 0.151 and 0.186 ns before and
  0.116, 0.113, 0.084 and 0.072 ns expected.
- Every session but decap checks antennas on its input and puts an sg13g2_buf_8 ahead of a pin
  that still violates: ``timing_antenna_buf_1`` ahead of lane 0's ``bc_data[21]`` register.
- The scan session moves MISO's clock inverter two buffer levels up the SPI tree where a tree
  buffer drives it. The first sign-off of this pass failed the top's port-register skew in scan
  shift at slow there (1.2107 ns against 1.2, MISO's register 3.784 ns against a mean of
  2.573 ns), since the trim had brought some of the top's port registers earlier. The release
  chip's MISO inverter hangs on a clone of the clock mux, so the step leaves it alone (seen on its
  decap database).

The timing session found setup +0.021 ns before its repair and +0.166 ns after it on its own
view, and no hold miss. Sessions ended: ports 16:56, timing 17:27 (a first try stopped at its last
line, because its script was copied over while it ran), scan 18:00, scan again 18:06, GDS 18:13.
Then, at 5166911 in a clone in the workspace:

   SIGNOFF PASS kariba_chip24: 30 passed; not applicable: frozen, rebuilt, faults, record

(``signoff run signoff/kariba_chip24.toml --record``, 18:17 to 18:45; DRC 1,657 s and LVS 991 s
passing, lock passing.) Every own check passed (``make -f kariba_chip24.mk chip24-own-checks``)
and the hand-off was written (``chip24-handoff``, MANIFEST PASS, 49 files).

.. list-table::
   :header-rows: 1

   * - figure
     - clean run of b463eb9
     - after the ECO
   * - sign-off
     - FAIL: slack, antenna (27 passed)
     - PASS (30)
   * - setup, func slow (sign-off)
     - -0.0007 ns, arbiter to the LMS engine
     - +0.0068 ns, the reset's recovery path from the synchronizer through eight
       sg13g2_buf_1 to ``irq_mask``
   * - hold, fast (sign-off)
     - +0.052 ns
     - +0.053 ns (scan shift), +0.084 ns (func)
   * - setup, scan shift slow (sign-off)
     - +0.593 ns
     - +0.702 ns
   * - antenna
     - net3912, 246.49 against 200
     - none
   * - port-register skew, 656 pairs, slow / fast
     - -0.365 to +0.387 ns / within 0.11 ns
     - -0.136 to +0.132 ns / -0.065 to +0.093 ns
   * - top's port-register skew in scan shift (sign-off, bound 1.2 ns)
     - passed
     - 0.952 ns
   * - flat timing, func slow
     - -0.001 ns
     - +0.007 ns, hold +0.265 ns
   * - bus plan, tightest setup
     - -0.001 ns
     - +0.007 ns (arbiters to the LMS engine)
   * - grid electromigration, worst
     - 70.9% (VSS Metal1)
     - 70.8% (VSS Metal1), held to 80%
   * - IR drop, power
     - 0.81%, 60.64 mW
     - 0.81% (9.68 mV), 60.58 mW
   * - wire
     - 1,505 mm
     - 1,504 mm
   * - cell area
     - 277,046 um2
     - 276,825 um2

``--record`` renewed the derivative's rows of ``runs/signoff.csv``; the lane's rows stay those of
the clean runs. ``doc/kariba_chip24_bus_plan_table.rst`` and its picture were written again by the
bus plan check of this database, and ``runs/kariba_chip24_routed.png`` by ``chip24-route-image``.
Setup is met by 7 ps at slow, on the reset's recovery path through a chain of the smallest
buffer, which leaves almost nothing to spare; the engine's path from the arbiters has the same
figure in the bus plan.

Release chip: second pass from the decap database
-------------------------------------------------

The release's databases of the clean run also stayed on the machine. Its clone was moved into the
workspace (so that sign-off can read the locked limits) and brought to a7b63be, which changes no
file that the flow reads, and ``make chip NUM_CORES=8`` went on from the decap session's database
at 16:26, to be followed by the chip's sign-off with ``--record``, the own checks and the
hand-off. A watcher was to stop it after the functional session and go on with the ports session
of the current main.

The functional session repeated the first pass's detailed routing iteration for iteration: 5,803
violations at the first iteration, none after about 33, 103 antenna diodes on 33 nets, then 3,703
violations, 5 by about iteration 20, and no fewer after that. From iteration 41 on the router
worked in its stubborn-tile and guide-tile modes at about 15 minutes an iteration on one core; at
21:06 it was in iteration 53 of 64 with 5 violations. The release chip therefore has no GDS,
sign-off, own checks or hand-off of release 1.2.

A diagnostic copy of the same session (``eco.tcl`` with the router stopped after 40 iterations
before the antenna repair and 12 after it, on a copy of the decap database, eight threads, 19:47
to 21:04) wrote the router's markers after the twelfth iteration: 93 violations (74 shorts, 19
Metal spacing), all inside a box of 43 x 31 um at x 1,305 to 1,348 um, y 1,288 to 1,319 um, at
the crossing where lane 1's and lane 2's store buses meet port groups 1 and 2. The nets are lane
2's ``st_rdata``, lane 1's ``st_wdata`` and ``st_addr``, ``s0_data``, ``test_mode_buffered``,
``clknet_port_1_middle_0`` and ``clknet_port_2_free_leaf_2``; 16 markers involve VDD. Within
60 x 45 um of that spot the decap database already held 41 antenna diodes (23 placed beside the
lanes' inputs before global routing, 18 from the flow's antenna repair), 19 tie cells, seven
clock buffers and four sg13g2_buf_1; the functional session's slew, capacitance and fanout repair
added five more sg13g2_buf_1 there (``fanout3066`` to ``fanout3072``), and none of its 103
diodes. The derivative's same session routed clean in eight iterations.

A second diagnostic took the capped run's database, destroyed the wires of the 50 signal nets
named in its markers, routed them globally and in detail again (twelve threads, 20 iterations):
1,081 violations at the first iteration and 29 after the twentieth, all still in the same spot
(x 1,332 to 1,349 um, y 1,293 to 1,312 um), so routing the spot's nets from scratch does not clear
it either. Not yet tried: keeping the sessions' new cells out of such a
crowded spot (a placement blockage over it before their legalization), or moving the tie cells
and diodes that fill it.

Port trim on the release. The flat check on the release's decap database (flow of b463eb9) gives
492 pairs at -0.940 to +0.391 ns at slow and -0.446 to +0.101 ns at fast: every group is late at
slow as in the derivative, and in group 2 the branch of lane 2's station data gate
(``u_data_gate``, about 530 um from the group's middle buffer) comes 0.55 ns after the rest of
its group. ``port_trim.tcl`` of e71e4aa, run dry on that database, takes 2, 2 and 5 lead stages
off groups 0 to 2 and puts 4, 4 and 2 stages ahead of group 2's three other gates, for a largest
offset of 0.123, 0.129 and 0.220 ns expected (0.402, 0.305 and 0.941 before). The trim was not
run on the release's routed chip.

Code window mend: a third pass at every level
---------------------------------------------

A code cut to less than half a running channel's chip index (an index of ``2L + 2`` or more at the
start of a block) left the window start at or above ``L`` after the setup's single subtraction.
Each wrap then restarted the window at chip 0 or 1 of the code, so the taps and the replica of
that block read the wrong code words, while CODE_STATE, CODE_FRAC and CARR_PHASE came out right.

- ``3a56792``: ``code_gen.sv`` reduces ``m - 2`` modulo ``L`` at the context setup by restoring
  division (steps 2 to 8, two bits a cycle) before its three setup fetches. The window start is
  then below ``L`` from the first sample and wraps only where the code does, and the catch-up
  that read the code memory in every cycle is gone. The last setup fill lands 15 cycles after
  CODE_STATE is loaded, and 23 more context words follow before the first sample pair.
- ``effab91``: the interface states the chip rule at every index; the ECO sessions keep their new
  cells out of crowded bins (below).
- ``d49fb8a``: epoch_rules cuts channel 7 from 1,023 to 172 chips at chip 466 (1/16 chip a
  sample), channel 1 from 1,023 to 128 at chip 596 and channel 13 from 4,092 to 601 at chip 1,357
  (0.99 chip a sample), and compares each cut block's live sums and the next readout with the
  model. The bad case ``window_start_unreduced`` brings the single subtraction back.
- ``a31953d``: proofs of the lane's new survivors 16, 28 and 109, and the proofs queued three at a
  time.

On the code generator of 1750e75 the new epoch_rules fails 74 of its 76 checks, first with::

   BENCH FAIL 1278913 ns: channel 7 tap_i[0] after block 30: got 0x00000651, expected 0x000007e5

and every CODE_STATE read passes. On the mended RTL the 13 runs pass, and so do the chip's 11
sign-off entries and the derivative's 12. ``make bench-cases`` (eleven cases, each failing its run
with the expected line) passed at d49fb8a. Sign-off's mutant check of the lane at d49fb8a lists
survivors 16, 28, 96, 104 and 109, all proven equivalent; survivor 101 (the first division step
of a pair never subtracting), which the check of 3a56792 listed, is caught by the new cuts. The
chip's and the derivative's draws are unchanged (4, 14, 27, 94, 105, 107 and 3, 17, 27, 97, 109).

Layout
~~~~~~

One clone in the workspace at 3a56792, its build folder empty, pulled forward as the later commits
landed (none of them changes a file that the lane's flow reads):

- the lane, ``make lane lane-views NUM_CORES=12``, 00:55 to 01:15. Its sign-off (``--record``,
  at d49fb8a) passed;
- the release chip and the derivative side by side at seven threads each, synthesized from
  00:57 and laid out from 01:15 with the ECO of effab91.

The derivative went through every stage and session without a stop: routed at 02:02, the last
ECO session ended at 03:35, GDS and the routed reports at 03:43, sign-off (``--record``) 03:43
to 04:15, own checks to 04:30 and the hand-off to 04:32.

The release chip routed at 01:51. Its functional ECO session behaved as in the earlier runs: the
route before antenna repair came clean after 21 iterations, the repair put 61 diodes on 15 nets,
and the route after it fell to 15 violations by iteration 12 and held 12 to 15 from there to
iteration 26, at 8 to 20 minutes an iteration. It was stopped at 04:03.

Crowded bins (effab91). Every 20 um bin whose cells at a session's start cover 80% of it and
include eight antenna diodes or more is blocked while the session's new and resized cells are
legalized. On the first release 1.2 run's decap database the rule marks exactly the two bins at
the crossing where that run stalled, and a trial of its functional session with such a blockage
came clean before antenna repair in 20 iterations rather than 33. In this pass it marked two bins
in the release's sessions, (1,280, 1,300) and (1,020, 560) um, and six in the derivative's. It
did not prevent the stall after antenna repair.

Markers cleared (f474d6d, taken out in 5791246). A route stopped after 24 iterations, or 14 after
an antenna repair, and where the router's markers remained, up to two rounds moved the session's
new and resized cells and tie cells out of a box 10 um round each marker, destroyed the wires of
their nets and of the nets that the markers name, and routed again. A diagnostic copy of the
release's functional session at six threads, capped at 24 and 14 iterations, repeated the
session's violation counts iteration for iteration and wrote its database and markers after the
route that followed antenna repair: 15 markers, all at x = 1,303 to 1,335 um, y = 1,296 to 1,325
um, shorts of ``s0_data``, ``lane_read_data`` and the lanes' store-bus nets with each other and
with VDD on Metal2 to Metal5, three of them on the nets of two of the session's capacitance
buffers. None of the session's 61 diodes lies within about 50 um of them, and two of its fanout buffers
(``fanout3065``, ``fanout3066``) lie in the spot. On that database one round of the clearing
moved 16 cells and routed 23 nets again, and the route after it went 4,716, 1,236, 931, 612, 599,
539, 539, 539, 448 and 417 violations in ten iterations, where the session's own route stood at 66
after ten. The release's ECO sessions, started again with this flow at 04:03, were stopped at
05:20 in the route after antenna repair (15 violations at iteration 13), and the change was taken
out, so the flow is again that of effab91, which laid out the signed-off derivative.

What limits the release chip is the routing room at the crossing once the repair's nets are
routed again: the route before antenna repair comes clean, and the spot that stalls holds none
of the repair's diodes. Three different attempts have missed it (the marked nets routed from scratch, the
crowded-bin keep-out, the marker clearing). At placement the crossing square between the
channels (51.84 x 52.92 um) holds 52 cells of 1,520 um2, none of them in a fence: 20 scan flops,
17 tie cells, nine sg13g2_buf_1 and six gates. The next step is in the chip's own floorplan: a
keep-out or a wider channel at the crossing before the first route, which means a new chip run. A
first try of such a keep-out (a placement blockage over the square, with the crossing fence cut
to an L round it) stopped the global placer (GPL-0305, diverged); the L-shaped fence alone left
the same 52 cells in the square. Neither is in the tree.

Release chip: the crossing square kept free (ba2b3a6)
-----------------------------------------------------

The place where every release 1.2 run stalled is the square where the channels cross and the
three lanes' port corners meet (51.84 x 52.92 um, x = 1,296.96 to 1,348.80 um, y = 1,296.54 to
1,349.46 um). At placement it held 52 cells that belong to no fence. ``release_fences.tcl``, which
runs before detailed placement, now puts a placement blockage over it, so the legalizer moves
those cells out and no later repair puts a cell there. Placed, the chip is otherwise as before
(average displacement 3.9 um against 3.6, placed setup +0.469 ns against +0.480).

The chip went on from the synthesis of this pass in a clone of ba2b3a6's flow (the lane of this
pass, twelve threads): floorplan and placement 06:10 to 06:12, routed at 06:30, and every ECO
session without a stop, at 8 minutes or less each (decap 06:33, functional 06:41, ports 06:46,
timing 06:53, scan 06:58, scan_again 07:01). The functional session's routes came clean before
antenna repair, after the repair's 56 diodes and after its second round's two: 3,686, 568, 542,
31 and 0 violations; 2,089, 148, 118, 23 and 0; 249, 14, 2 and 0. GDS with seal ring and fill at
07:06. Routed reports: func setup +0.154 ns at slow, scan shift +0.099 ns, hold +0.050 ns at fast.
The ports session took one lead stage off groups 0 and 1 and three off group 2, and put three,
three and two stages ahead of group 2's gates, for 0.135, 0.176 and 0.184 ns expected.

Sign-off at ba2b3a6 with ``--record`` (twelve threads, from 07:07) failed one check,
``electrical``: six station D pins over the kit's slew limit at slow in both modes, lane 1's and
lane 2's ``bc_data[14]`` at 3.085 ns, ``bc_data[12]`` at 2.726 ns and ``bc_data[16]`` at 2.674 ns,
against 2.507 ns. They are the far ends of ``s0_data[12]``, ``[14]`` and ``[16]``, which the
functional session buffered (``capbuf_func_3`` for bit 14) and which run from the spine into the
stations' fences 60 um into the east channel. Every other check that had ended passed: lock,
design, size, placement, structure, crossings, antenna, equiv, parasitics, slack (39 items),
corners, constrained, clocks, sdc, exceptions, rtl, bench (15), grid, coverage, routing, power,
macros, gatesim, ir and mutants. DRC and LVS had not ended at 07:59, when this record was
written, so the run has no verdict yet and ``runs/signoff.csv`` keeps release 1.1's chip rows.

Own checks on the same database: flat utilization, flat timing (func slow setup +0.154 ns, fast
hold +0.050 ns), grid electromigration, exceptions, the scan shift simulation (chains of 2,840,
2,841, 2,838 and 472), the four-state reset (4,051 checks on the RTL and the netlist), lane latency,
bonding (52 wires), the lane's checks and the checks' bad cases passed. Port-register skew failed at
one of 492 pairs at slow, into lane 2 at ``bc_data[59]``, 0.352 ns against 0.3 (range -0.171 to
+0.352 ns; fast -0.200 to +0.257 ns, passing), and the bus plan failed on the broadcast from S0 to
S1 for the same transition of 3.085 ns (tightest setup +2.209 ns, SPI bridge to arbiters).

So the stall is gone, and the release chip of release 1.2 is three repairs short of sign-off: the
three broadcast bits' slew (a stronger or a second buffer on each far branch), one port pair of
lane 2 (a stage of the ports session), and the hand-off that follows them (``make handoff`` failed
on them), with DRC and LVS still to be seen. They were found at the
end of this stop and are not yet repaired.

Release chip: far branches and a second port trim (8bec86c, signed off at 276ce05)
---------------------------------------------------------------------------------

The three slow pins of ba2b3a6 were not a weak driver. Their nets' global-route guides show the
cause: the functional session's buffer for each broadcast bit (``capbuf_func_3`` for bit 14)
stands beside the spine at (1,089, 1,178) um, and the incremental router of that session took
its net west to the core's edge and south from there (guides at x = 353 um and y = 440 um),
well over a millimetre of wire for stations 600 um east of the buffer. Two sessions were added at the end of the chip's ECO stage
(``flow/kariba_chip/chip.mk``):

- ``ports_again`` reads the flat port-register skew of the first trim's routed database and
  trims again with the same script (``port_trim.tcl``, its new stages named apart);
- ``slew`` (``slew_branches.tcl``) sets a design limit of 80% of the kit's 2.507 ns on the
  session's extraction, and gives each net with a core or lane driver and a pin over it an
  sg13g2_buf_8 for the loads nearer to those pins than to the driver. The new buffer goes to the
  point of the net's guides nearest half-way, and both nets are routed again.

The first run of the slew session stopped on the ADC_CLK port, which the report lists by its
port name (``FLW-0940``); 8bec86c leaves ports out with the pads. The session then put nine
buffers on nine nets (the worst at 3.090 ns), and its closing extraction left eight slew misses,
all output pads at the board's load, which sign-off judges by their tables::

   ECO: slew branches: 37 pins over 2.006 ns at the design limit, on 9 nets that a core cell or a lane drives
   ECO: slewbuf_1 on capbuf_func_3_net3083 at (1184.4, 1292.4) um, 2 of 3 loads, ... worst 3.090 ns
   ECO: 8 slew and 4 capacitance violations after repair, output pads at the board's load included

The second trim found lane 2's station data 0.359 ns ahead of the lane at slow and put three
stages ahead of the station's data gate, one ahead of the issue gate and one ahead of the read
gate (0.173 ns expected)::

   ECO: port group 2: 2 lead stages, 4 gates, stage 0.140 ns slow and 0.049 ns fast, largest
   offset 0.359 ns, 0 stages fewer, gate stages ...u_issue_gate.u_cell:1,
   ...u_station/u_data_gate.u_cell:3, ...u_read_gate.u_cell:1, 0.173 ns expected

The layout was built first in a working tree (eight threads) and then by the clean run below,
and the two gave byte-identical databases from ``5_route.odb`` to ``6_final.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - ba2b3a6
     - 8bec86c
   * - station D pins of ``bc_data[12]``, ``[14]``, ``[16]``, lanes 1 and 2, slow
     - 2.674 to 3.085 ns
     - 0.149 to 0.221 ns
   * - worst slew of a core pin, slow
     - 3.085 ns
     - 2.00 ns (lane 1's ``st_addr[3]``)
   * - port-register skew, slow / fast
     - -0.171 to +0.352 ns / -0.200 to +0.257 ns
     - -0.176 to +0.112 ns / -0.175 to +0.161 ns
   * - bus plan, broadcast S0 to S1 transition
     - 3.085 ns
     - 1.728 ns
   * - setup, func, slow (sign-off)
     - +0.154 ns (routed report)
     - +0.073 ns
   * - setup, scan shift, slow (sign-off)
     - +0.099 ns (routed report)
     - +0.101 ns
   * - hold, fast (sign-off)
     - +0.050 ns (routed report)
     - +0.050 ns

The worst func path at slow is lane 2's ``lms_read_valid`` into the LMS engine's ``tap_4[0]``,
launched behind the first trim's three stages ahead of ``clkgate_port_2_0``, which the second
trim leaves as they are. Why it has 0.08 ns less than ba2b3a6's routed report was not traced, since
that database was not kept.

Clean run
~~~~~~~~~

``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` in a clean clone of 8bec86c with an empty
build folder, from 00:35 on 2026-12-29. The checkout moved to 276ce05 at 01:30, before the chip's
sign-off began. 276ce05 changes only ``signoff/pending`` (the four rows of this chip taken out)
and a paragraph of the specification, so every file that the flow read is the same at both
commits, and the chip's sign-off read the pending file of 276ce05.

The run ended at 03:06 with exit status 0 (2 h 30 min, ten threads), with the working tree's
sign-off and CI beside it for part of that time. Its lane and chip databases are
byte-identical to the working tree's (``5_route.odb`` md5 5558ba39, ``6_final.odb`` 9784c435),
and its lane has the figures of d49fb8a's pass (setup +0.245 ns, hold +0.063 ns), so
``--record`` left the lane's rows of ``runs/signoff.csv`` as they were and renewed the chip's::

   SIGNOFF PASS corr_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  electrical   19 of 19 items passed, 51 s
   PASS  slack        39 of 39 items passed, 52 s
   PASS  lvs          25 of 25 items passed, 757 s
   PASS  drc          3 of 3 items passed, 1466 s
   SIGNOFF PASS kariba_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The RTL checks beside the flow passed (``bench-cases``, ``lms-unit``, ``mutant-proofs``), and so
did every own check on the run's databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane checks
     - 0 failed in each mode, floorplan targets met
   * - bonding
     - 52 wires within 3,000 um and 50 degrees, in order
   * - scan shift simulation
     - chains of 2,840, 2,841, 2,838 and 472, no errors
   * - four-state reset, RTL and netlist
     - 4,051 checks each
   * - lane latency, routed netlist
     - +5 in every lane and slot
   * - flat utilization
     - 53.4% (target 52%, outline fixed)
   * - flat timing
     - func setup +0.073 ns slow, hold +0.050 ns fast; scan shift setup +0.101 ns slow
   * - port-register skew, 492 pairs
     - -0.176 to +0.112 ns slow, -0.175 to +0.161 ns fast
   * - grid electromigration
     - chip worst VSS Metal1 87.0%, lane 10.3%
   * - bus plan
     - every bus met, tightest setup +2.220 ns (SPI bridge to arbiters), worst transition
       1.999 ns (store bus to lane 1)
   * - exceptions, bad cases of the layout checks
     - passed, every case failing as it must
   * - hand-off
     - MANIFEST PASS, 49 files

Sign-off figures of the chip: cell area 238,160 um2, top logic cells 8,729 and 1,902 registers,
wire 1,108 mm, power 49.75 mW on the workload, IR drop 1.066% (12.8 mV), DRC 0. The manifest and
the bus plan's table name the commit as ``276ce05-dirty``, because ``--record`` had renewed
``runs/signoff.csv`` in the checkout by then; that file, the bus plan's table and its picture are
the run's own outputs and land with this record.

``make release-check`` on the run's build, with the checkout at 9f93ab3 (the commit of those
outputs), passed at both levels::

   SIGNOFF PASS corr_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS kariba_chip: 31 passed; not applicable: frozen, rebuilt, faults

What failed or went unchecked
-----------------------------

- The clean run of 276ce05 started at 8bec86c and its checkout moved to 276ce05 before the
  chip's sign-off (see "Clean run"). No run started at 276ce05 itself.
- The derivative runs neither of the two new sessions, and the commands of the sessions that it runs
  are unchanged, so its layout and sign-off of d49fb8a were not repeated on the new scripts.
- The slew session places each buffer at the guide point nearest half-way. Because the guides
  of the three broadcast nets run west first, their buffers stood 190 to 270 um from the
  drivers, not half-way to the stations. The stations' pins then saw 0.15 to 0.22 ns, and the
  detours themselves remain (README, "Open").
- The drop of func setup at slow from ba2b3a6's routed report (+0.154 ns) to +0.073 ns was not
  traced.
- Repeatability: the working tree at eight threads and the clean run at ten gave byte-identical
  chip databases; other thread counts were not tried.
- The third pass's lane, release chip and derivative were built once; repeatability was not
  checked. The diagnostic copy of the release's functional session at six threads repeated the
  seven-thread session's violation counts iteration for iteration up to the point compared.
- RTL checks of this pass. ``make mutant-proofs MUTANT_JOBS=2`` at a31953d: all twelve proofs
  passed (lane 16, 109 and 96 with base cases of 422, 439 and 409 s and inductions of 1,861,
  1,752 and 1,643 s), and eight of the ten cases failed as they must. ``mutant_read_enable_low``
  and ``mutant_code_enable_held`` reached the default limit of 900 s of processor time before
  their proofs failed, which counts as a miss; with a limit of 2,400 s in their settings each
  failed with its expected line, run alone. ``make lms-unit`` passed. The derivative's
  ``chip24-bench-cases`` and ``chip24-mutant-proofs`` passed, and ``chip24-unit`` failed on the
  smoke bench and lint only, as ``signoff/pending`` lists.
- The derivative's clean run of b463eb9 missed setup by 0.7 ps at one endpoint and one antenna
  ratio, and so the flat timing, bus plan and hand-off manifest, and port-register skew at slow by
  up to 0.087 ns. The routed ECO above closed them with 7 ps of setup at slow. The third pass
  replaces that layout (+0.192 ns).
- ``port_trim.tcl`` was extended after the derivative's pass (e71e4aa: stages ahead of clock gates
  where the chain alone leaves more than 0.2 ns). A dry run of the extended script on the
  derivative's functional-session database made the same decisions as the signed-off pass (3, 1,
  1 and 1 stages fewer, no gate stages). The third pass ran it on the derivative.
- The derivative's own RTL checks (``chip24-bench-cases``, ``chip24-mutant-proofs``,
  ``chip24-unit``) were not run again for the ECO; its RTL is that of the clean run.
- The lock check was not applicable in the clean clones (see above); CI's ``signoff lock`` passed.
- Repeatability was not checked beyond the two runs' identical lanes.
- ``make lms-unit`` and ``make mutant-proofs`` ran at b463eb9 in the release's run; at cd03a59,
  which changes neither the RTL nor the release's proofs, they were not run again.


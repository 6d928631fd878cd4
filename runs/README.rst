Runs
====

Every run that decided something, at the slow corner (1.08 V, 125 C) with 5% OCV, 0.3 ns setup
and 50 ps hold uncertainty. Placed figures use placement parasitics and ideal clocks, so they are
estimates. WNS is func mode, with the lane's test pins held as sign-off reads them. Area is the
standard-cell area of the level after the stage, without SRAMs and pads. A dash means that the
stage did not produce the figure. Each record below gives the tool's lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - lane synthesis
     - f623832
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 245,990
   * - chip synthesis, LANES = 3
     - f623832
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 166,616
   * - lane placement 1
     - cc3c3b4
     - detailed placement
     - +0.611
     - 0
     - -0.598
     - 0
     - -
     - 299,530
   * - lane placement 2
     - cc3c3b4
     - detailed placement
     - +0.688
     - 0
     - -0.615
     - 0
     - -
     - 298,520
   * - chip placement 1 to 6
     - 1bedea6
     - detailed placement
     - +0.285 to -7.512
     - to -502.9
     - -0.530 to -0.655
     - -
     - -
     - -
   * - chip placement 7
     - 1bedea6
     - detailed placement
     - +0.164
     - 0
     - -0.560
     - -
     - -
     - 214,096
   * - lane placement 3 (empty build folder)
     - 7fdb422
     - detailed placement
     - +0.688
     - 0
     - -0.615
     - -
     - -
     - 298,520
   * - chip placement 8
     - 7fdb422
     - detailed placement
     - -5.617
     - -203.5
     - -0.562
     - -
     - -
     - 232,710
   * - chip placement 9, centre fence to the south edge
     - 7fdb422 and a floorplan edit
     - detailed placement
     - -6.938
     - -308.6
     - -0.562
     - -
     - -
     - -
   * - chip placement 10, fences released before legalization
     - ffaa714
     - detailed placement
     - +0.066
     - 0
     - -0.562
     - -
     - -
     - -
   * - chip placement 11, routed lane views, 160 um spine
     - ffaa714
     - detailed placement
     - +0.097
     - 0
     - -0.584
     - -
     - -
     - -
   * - chip clock tree and global route
     - ffaa714
     - global route
     - +0.07
     - 0
     - -0.585 (fast, repair stopped)
     - 0
     - -
     - -
   * - lane route with the ECO
     - eecd715
     - routed, sign-off PASS (third run, after 098c327)
     - +0.361
     - 0
     - +0.305 (fast +0.080)
     - 0
     - 0
     - 336,874
   * - chip global route, 143 um channels, antennas on the global routes
     - be9b986 (trial)
     - global route
     - -2.73 (detours round lane 2)
     - -
     - -
     - 0
     - -
     - -
   * - chip run 12, 203 um channels, macro clusters of 150 um
     - be9b986
     - routed, before ECO
     - +0.281 (sign-off)
     - 0
     - +0.005 (sign-off)
     - 0
     - 0
     - -
   * - chip run 13, rows cut at halos, Metal5 ports, -nofsm
     - a4685e7
     - routed, two-session ECO
     - +0.092 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0
     - -
   * - chip run 13 with the three-session ECO
     - f4bacd8 (GDS 363b44c)
     - GDS with seal ring and fill, sign-off OPEN (29 passed, CS_N tool row open)
     - +0.047 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 247,400
   * - chip run 14, lane clock branch
     - 0f49b09
     - GDS with seal ring and fill, sign-off FAIL (electrical, fanout2024/X 320 fF)
     - +0.162 (flow report)
     - 0
     - +0.024 (flow report)
     - 0
     - 0
     - -
   * - chip run 14 with the ECO's capacitance step
     - 7c78885
     - GDS with seal ring and fill, sign-off OPEN (CS_N tool row open)
     - +0.169 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 247,134
   * - chip trials 1 to 6 at the fixed outline
     - 484da37
     - global route
     - +0.06 (global route, trial 6)
     - 0
     - -
     - 15, 42, -, 0, 4, 0
     - -
     - -
   * - lane with its read side on the south edge
     - 484da37
     - GDS, sign-off PASS
     - +0.419 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0
     - 343,320
   * - chip at the fixed outline with the timing session
     - cabe51d
     - GDS with seal ring and fill, sign-off OPEN (drc density, electrical, slack listed)
     - +0.077 (sign-off)
     - 0
     - -0.047 (sign-off, scan shift)
     - 0
     - density rules only
     - 253,900
   * - release 1.0, clean clone
     - 26fa2da
     - GDS with seal ring and fill, sign-off PASS at both levels
     - +0.111 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 254,128
   * - release 1.0.1, clean clone, run A
     - 0e54114
     - GDS with seal ring and fill, sign-off PASS at both levels
     - +0.157 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 254,869
   * - release 1.0.1, three runs of 4bf6096
     - 4bf6096
     - stopped in the lanes' routing after the out-of-memory killer took run C's lane 96 proof
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.0.1, three runs of 2384f6c
     - 2384f6c
     - stopped in the chip's placement after two proofs ran past their wall-clock limit
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.0.1, clean clone of a6006c2
     - a6006c2
     - RTL checks and lane sign-off PASS; chip byte-identical to run A through the ECO's func session, stopped there
     - -
     - -
     - -
     - 0
     - -
     - -
   * - release 1.0.1, closing runs A, B and C
     - a6006c2
     - GDS with seal ring and fill, sign-off PASS at both levels in each, every own check passing, byte-identical databases
     - +0.157 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 254,869
   * - release 1.1 ECO, first trial (one-step limit)
     - 6d10be2
     - GDS with seal ring and fill, sign-off FAIL (23 passed): setup in the engine, 25 open nets, clock slew, frozen list
     - -2.515 (sign-off)
     - -20.264
     - +0.052 (sign-off)
     - 0
     - DRC not run to its end (out of memory)
     - 237,120
   * - release 1.1 ECO, second trial (pipelined limit)
     - 52638a6 (func session 6a02665)
     - GDS with seal ring and fill, every own check passing; sign-off see ``release_1_1.rst``
     - +0.155 (report)
     - 0
     - +0.055 (report)
     - 0
     - DRC not ended when recorded
     - -
   * - release 1.0.1 reproduction, clean clone of ed59db1 (lane and chip only)
     - ed59db1
     - lane and chip ``6_final.odb`` byte-identical to run A
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.1 ECO, third trial (sweep and twin names fixed)
     - 253b57e (ECO stage 9335c74)
     - GDS with seal ring and fill, sign-off PASS on the ECO's configuration (31), every own check passing, hand-off written
     - +0.184 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 239,748
   * - release 1.1 ECO stage again, 253b57e at eight threads
     - 253b57e
     - every database from the edit to ``6_final.odb`` byte-identical to the third trial's, same change list
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.1, clean ``make signoff`` at eight threads
     - f34f9cd
     - SIGNOFF PASS at the lane (28), the chip (30) and the ECO's configuration (31), every own check passing, both hand-offs written; ``--release`` passing at all three; databases byte-identical to release 1.0.1's run A and the third trial
     - +0.184 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 239,748

   * - ``kariba_chip24`` first synthesis, LANES = 4
     - 1725293
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 182,799
   * - ``kariba_chip24`` placement (bank 1 inside the core)
     - 8bf6e38
     - detailed placement
     - -0.004
     - -0.004
     - -0.091
     - -
     - -
     - 239,521
   * - ``kariba_chip24`` clock tree and global route
     - 8bf6e38
     - global route
     - +0.14 (flow's estimate)
     - 0
     - +0.02 (flow's estimate)
     - 0
     - -
     - -
   * - ``kariba_chip24`` first pass, RTL freeze
     - 8bf6e38 (RTL and bench 924ea88)
     - GDS with seal ring and fill; sign-off FAIL on electrical alone (29 passed), every own check passing, hand-off written
     - +0.440 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0
     - 273,236
   * - ``kariba_chip24`` second pass, a buffer under every read pin
     - 3982ac0
     - GDS with seal ring and fill; sign-off FAIL only on the first pass's pending row and the record (29 passed, DRC and LVS among them), every own check passing
     - +0.254 (sign-off, scan shift)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - 275,140
   * - ``kariba_chip24`` clean run, ``chip24-signoff`` from a clean clone
     - 62ae5f6
     - GDS with seal ring and fill; SIGNOFF PASS at the lane (29) and the derivative (30), every own check passing, hand-off written; databases byte-identical to the second pass and to a second build at eight threads
     - +0.254 (sign-off, scan shift)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - 275,137
   * - release 1.2, clean ``make signoff`` at seven threads
     - b463eb9
     - lane SIGNOFF PASS (27); the chip still in the functional ECO session's detailed routing after antenna repair when the session ended
     - lane +0.294 (sign-off)
     - 0
     - lane +0.066 (sign-off)
     - 0
     - lane 0
     - -
   * - ``kariba_chip24`` on release 1.2, ``chip24-signoff`` from a clean clone at seven threads
     - b463eb9
     - GDS with seal ring and fill; lane SIGNOFF PASS (27); derivative sign-off FAIL on slack (-0.0007 ns at one endpoint) and one antenna ratio (27 passed, DRC and LVS among them); port skew at slow, flat timing, bus plan and hand-off manifest failing
     - -0.001 (sign-off)
     - -0.001
     - +0.052 (sign-off)
     - 0
     - 0
     - 277,046
   * - ``kariba_chip24`` on release 1.2: the clean run's ECO sessions from the functional one on, run again with the flow of 3d2a733 (ports trim, antenna buffer, MISO's scan clock)
     - 3d2a733 (sign-off at 5166911)
     - GDS with seal ring and fill; SIGNOFF PASS (30, DRC and LVS among them), every own check passing (port skew -0.136 to +0.132 ns slow), hand-off MANIFEST PASS
     - +0.007 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0
     - 276,825
   * - release 1.2 chip, second pass from the clean run's decap database (flow of a7b63be), eight threads
     - a7b63be
     - functional ECO session: detailed routing after antenna repair stalled at 5 violations (iteration 53 of 64 at 21:06); a diagnostic copy put all markers in one 43 x 31 um spot at the crossing
     - -
     - -
     - -
     - -
     - 93 markers at iteration 12 after antenna repair (diagnostic copy)
     - -
   * - release 1.2 with the code window mend, third pass: lane at twelve threads, then release chip and derivative side by side at seven
     - 3a56792 (flow of effab91; sign-off at d49fb8a)
     - lane SIGNOFF PASS (28); derivative GDS with seal ring and fill, SIGNOFF PASS (30, DRC and LVS among them), every own check passing (port skew -0.153 to +0.174 ns slow), hand-off MANIFEST PASS; release chip's functional ECO session stalled after antenna repair (12 to 15 violations, iterations 12 to 26), stopped; a rerun with the marker clearing of f474d6d stopped too (417 violations after ten iterations on its diagnostic copy)
     - lane +0.245, derivative +0.192 (sign-off)
     - 0
     - lane +0.063, derivative +0.065 (sign-off)
     - 0
     - 0 (lane, derivative)
     - 277,075 (derivative)
   * - release 1.2 chip with the crossing square kept free, from the third pass's synthesis, twelve threads
     - ba2b3a6
     - every ECO session without a stop (functional session clean before and after both antenna repairs); GDS with seal ring and fill; sign-off FAIL on ``electrical`` only (six station D pins, slew up to 3.085 ns against 2.507); own checks: port skew one pair at 0.352 ns, bus plan transition; others passing
     - +0.154 (routed report)
     - 0
     - +0.050 (routed report)
     - 0
     - 0
     - -
   * - release 1.2 clean run, ``make signoff`` with the second port trim and the slew session, ten threads
     - 8bec86c, signed off at 276ce05
     - lane SIGNOFF PASS (28); chip GDS with seal ring and fill, SIGNOFF PASS (30, DRC and LVS among them); every own check passing (port skew -0.176 to +0.112 ns slow, bus plan worst transition 1.999 ns); hand-off MANIFEST PASS (49 files)
     - lane +0.245, chip +0.073 (sign-off)
     - 0
     - lane +0.063, chip +0.050 (sign-off)
     - 0
     - 0
     - 238,160 (chip)

The lane and chip syntheses are recorded in ``first_synthesis.rst``, the lane placements in
``corr_lane_place.rst``, chip placements 1 to 7 in ``kariba_chip_place.rst``, and the lane's
route and sign-off in ``corr_lane_route.rst``, chip placements 8 to 11 in ``kariba_chip_place.rst``
and the chip's clock tree and routing in ``kariba_chip_route.rst``, then its routing, ECO and
first whole sign-off run in ``kariba_chip_route2.rst``, and the lane clock branch (chip run 14) in
``kariba_chip_lane_clock.rst``. ``make_signoff.rst`` records a whole ``make signoff`` from a clean
clone. The chip at the fixed outline, the lane's new pins and the third port-skew attempt are in
``kariba_chip_outline.rst``, and the growth of both levels from synthesis to routing in
``area_growth.rst``. Release 1.0, the first whole run that signs off both levels, is in
``release_1_0.rst``, and release 1.0.1, its three repeatable runs and the causes of what release
1.0 left open, in ``release_1_0_1.rst``. The release 1.1 ECO's trials, the reproduction of
release 1.0.1 beside the third, and release 1.1's clean run are in ``release_1_1.rst``. The
24-channel derivative's function at four lanes is in ``kariba_chip24_function.rst``, and its first
pass from synthesis to sign-off, with the RTL freeze, in ``kariba_chip24_first_pass.rst``, and its
clean run from a clean clone, signed off at both levels, in ``kariba_chip24_clean_run.rst``.
Release 1.2, the offset update built from source with the lane's epoch and chip-index rules, the
code window and the PPS reset level mended, its clean runs of the release and the derivative, and
the third pass after the code window mend, are in ``release_1_2.rst``.

Chip placements 8 and 9
-----------------------

Placement 8 repeated placement 7's settings on the RTL of 7fdb422 (the buffer sequencer's
registered start number and the store arbiter's burst lock, a few dozen cells) and lost 5.8 ns in
the LMS engine::

   setup CLK  -5.617 ns  u_core.u_lms/u_datapath.second_pass -> u_core.u_lms/u_datapath.product[31]/D

The legalizer moved engine cells by up to 563 um (average 84 um). Placement 9 let the centre fence
run to the core's south edge, which brought its fill from 58% to about 50%, and came out worse.
Comparing the global and the detailed placement of run 9 shows the cause. The global placer
spreads the engine over y = 500 to 1,200 um of the strip at about 60% local density, and the
legalizer then packs the rows at the two ends of the fence to 95 to 98% and leaves the rows
between them nearly empty (3,713 engine cells moved by more than 150 um, legalized wire length
107% above the global placement's). The small RTL change only tipped a placement that was already
fragile, so the fix belongs in the floorplan and the legalization of the fenced units, not in the
RTL.

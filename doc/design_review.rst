Kariba-COR design review
========================

The plan went through four reviews, each working only from the requirements and the plan, or for
the last two from the change under review. Every
finding below comes with a case that fails on the plan as it then stood. The plan and
the specification were changed as the table says, and the last column names the testbench run
(``tb/kariba_tb.sv``) or the flow step that shows the fix holds.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A host read reaches a lane just as a 17-word dump write starts, or behind a 4-word weight
       burst. It waits up to 21 cycles, the word arrives 28 to 32 CLK cycles after the last
       address bit, and the SCLK side needs it by about 24. MISO sends a stale word without any
       flag.
     - serious
     - The lane holds the store for at most three cycles running, dump writes included. At the
       top a host access goes ahead of the LMS engine word by word. The specification counts the
       path against the SCLK edge that loads the word and targets 20 cycles.
     - collisions
   * - 2
     - CS_N rising 5 ns after the last edge of a one-word write clears the held word and its
       toggle before the CLK side has read them. The write is lost or stores 0, a frame with an
       odd number of words gains a phantom write, and an aborted read leaves a reply that the
       next frame takes as its first word.
     - serious
     - Toggles, held command, address and data, and the return synchronizers are reset by RST_N
       only. CS_N high clears only the bit counter and frame state, and the end of a frame
       reaches the CLK side in order behind its words.
     - spi
   * - 3
     - The slot-2 channel reaches its epoch at data cycle 510, and most of its dump is still
       unwritten when the slot-3 channel's epoch at sample 4 reuses the single dump register set.
       One channel's readout and LMS update carry the other's sums.
     - serious
     - The context window was lengthened to 96 cycles, 72 of which the lane can use. A pending
       dump always finishes inside the window. Slots are now 608 cycles, 3,648 of the 4,096 in a
       block.
     - slot_edges, workload
   * - 4
     - With weights at +127 and regressors near +2,047, three products already pass the 20-bit
       range. The sum wraps negative and every weight moves the wrong way.
     - serious
     - First fixed by saturating inside the loop, which the second review (case 3) showed to be
       wrong in turn. The sum is now 24 bits wide, cannot overflow, and is limited to 20 bits
       once at the end.
     - lms_limits
   * - 5
     - A minimum-length reset ends at bit 40 of a burst write. The front end starts counting
       there and decodes the tail of the frame as a command, an address and data, so code data
       lands at a random address.
     - serious
     - After each reset the SPI side ignores every bit until it has seen CS_N high, and MISO
       stays low meanwhile.
     - resets, spi
   * - 6
     - sg13g2_IOPadOut16mA allows 2.1 pF (slow) and 6.5 pF (fast) and a 2.5 ns transition, but
       every output drives 10 pF with a 3.75 ns edge. Every output fails the electrical check, and
       no output cell in the kit reaches 10 pF within its limits.
     - serious
     - None possible in the kit. The 16 mA cell is kept, each output pad pin is listed as a macro
       pin with this reason and held to the range of its tables, and port timing uses the real
       edge.
     - chip sign-off electrical and port timing at 10 pF
   * - 7
     - A lane 12% over its estimate makes the size rule choose 3 lanes, and 13% under chooses 5.
       The plan's floorplan and chain map cover only 4, leaving a quadrant empty or a fifth lane
       without a place or a chain.
     - serious
     - The rule stands. The specification sketches the 3- and 5-lane floorplans, and lane ``i``
       joins chain ``i mod 4``.
     - first-synthesis cell count record (runs/)
   * - 8
     - 19 pads on the west edge face 14 leads, and the north had 14 pads on 14 leads, so wrapping
       the west pads round both corners pushes other pads round as well.
     - minor
     - The north core supply pair moved to the east. ADC_D[15:14] bond to the two westmost north
       leads and ADC_D[2:0] to the three westmost south leads. East and south each leave two
       leads open.
     - bonding check (scripts/bonding)
   * - 9
     - 25,575 does not divide 2^32, so an EPOCH taken from the sample counter comes short once
       every 168 s.
     - minor
     - EPOCH has its own counter, which restarts at the period.
     - pps_epoch (periods of 2 to 25,575 samples; no run reaches the sample counter's wrap)
   * - 10
     - In scan shift a 0 passing through the reset synchronizer asserts the CLK-domain reset and
       clears the chains in mid-shift.
     - minor
     - While TEST_MODE is 1 the internal reset comes straight from RST_N.
     - scan shift simulation (``make scan-sim``)
   * - 11
     - Counted from the launch of the read address, the plan's 4 broadcast cycles are really 5,
       and the two spare stations it offered would make 7, over the limit of 6.
     - minor
     - The latency is 5 cycles from the launch of the read address, with room for one more
       station. The specification states the final number.
     - routed-netlist lane-latency simulation

The first review found no fault in the block arithmetic and slot schedule, bank ownership at
the swap, the SRAM read times from the slow Liberty, code and store capacity, LMS throughput at 4
and 5 lanes, the ADC_D capture window, the SPI, IRQ, EPOCH and scan budgets, the macro area and
core size, the die and pad ring, the split of the IR-drop limit, and the routing tracks in the
spine and at the center.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The host must start a channel at chip 512 of a 1,023-chip code, but phases and sums were
       lane-owned and weights LMS-owned, so the host could write only rates and configuration.
       The first context load took random phases, sums and weights from the unreset store, a
       reassigned channel inherited its old state, and the enable bit in the same SRAM let
       channels run before they were set up.
     - serious
     - Fixed. ACTIVE is held in flip-flops cleared by RST_N. The host writes every word of an
       inactive channel, and the lanes and the LMS engine never write it. START_BLOCK starts
       channels at a block that the host names, and the stored phases refer to that block's
       first sample.
     - workload, collisions, resets
   * - S2
     - Nothing held the on-peak gain. With no multipath and a code error alternating between
       +e and -e, the update drives the response to the slope term toward zero, so the loop
       slowly loses gain and then lock.
     - serious
     - Fixed by a constrained update. ``w[7]`` and ``w[8]``, the segments beside the transition
       that alone set the slope at the tracking point, are never updated. Still open and listed:
       the slope is held only within the segment model, and the interpolated regressors spread
       the direct path's slope over the neighbouring segments, which the update can still reduce.
       See the next row.
     - lms_limits (``w[7]`` and ``w[8]`` held)
   * - S2, open
     - On L5/E5a a transition takes 0.4 chip, so segments 7 and 8 carry only 31% of the slope.
       After long adaptation with a code error alternating between +1/16 and -1/16 chip, at the
       fastest STEP_SHIFT that the signal allows, the slope at the tracking point falls to 0.347
       of the slope that the host set without multipath and to 0.119 with a reflection of half
       amplitude 0.25 chip late. The bound is 0.5. On L1/E1 the slope stays at 0.983 and 0.868.
     - serious
     - Fixed for these cases. For CODE_RATE of 2^29 and up the update regressors lose their part
       along a fixed slope direction (*Kariba-COR specification*, slope at the tracking point),
       which leaves 1.146 and 0.966 of the set slope. The third review found cases that still
       fail.
     - lms_slope, ``python3 model/lms_slope.py``, ``make lms-unit``
   * - S3
     - Weights of +100 in segments 0 to 7 and -100 in 8 to 15, with every regressor at 1,000,
       have a true response of 0. A sum that saturates in the loop clips at 524,287 on the sixth
       product and ends at -275,713, so every weight is corrected at every dump for an error that
       does not exist.
     - serious
     - Fixed. The sum is kept in 24 bits and limited to 20 bits once at the end. This also takes
       the saturation out of the one-cycle loop.
     - lms_limits
   * - S4
     - An 18-word readout burst takes about 23 us and a dump rewrites the same words in under
       1 us. A dump after the ninth word gives the host half of each integration, and code Doppler
       walks every channel's dump time through a periodic read time.
     - serious
     - Fixed. A dump writes RO_TIME first, and the host reads RO_TIME again after the burst and
       repeats the burst if it changed.
     - collisions
   * - S5
     - RST_N falls just before a CLK edge while a lane accesses a memory. The address and enable
       flops clear inside the macro's setup and hold window, the access can disturb another row,
       and a host that keeps its codes across the reset correlates against a damaged code.
     - serious
     - Fixed in the specification. RST_N leaves every SRAM undefined, and the host loads codes
       and channel regions again. The testbench reloads both after every reset. It drives the
       pins only, so it cannot fill the memories with random data, and a row disturbed by the
       reset is not modelled.
     - resets

Third review: slope projection
------------------------------

The slope projection of the LMS update was worked through the cases of S2 and beyond by a
reviewer who had no part in it, with the reference model. The rows below are open unless they
say otherwise. The review found the worked example, the slope and bound figures, the arithmetic
widths, and the unchanged rule below 2^29 as the specification gives them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - L5/E5a, reflection of half amplitude 0.25 chip late, TAP_SHIFT 3, STEP_SHIFT 25. With the
       code error drawn at every dump (1/32 chip rms) and tap noise of 5% of the prompt tap, the
       slope falls to 0.482 of the set slope after 10,000 updates and 0.400 after 200,000, still
       falling. The loss is in segments 12 to 14, which the direction does not cover. The
       alternating-error test misses it because its weights lock into a two-update cycle.
     - serious
     - Open. A random-error case with noise over at least 200,000 updates belongs in the slope
       study, and a leak of the free weights toward the host's values may bound the loss (not
       run).
     - not covered in the repository (review model runs only)
   * - P2
     - The update does not null the discriminator's response to off-peak energy on L5/E5a. With
       half amplitude 0.25 chip late the bias goes from 0.093 to 0.230 chip at STEP_SHIFT 24,
       and over 32 reflections it grows in 14 to 28 of them depending on the step. The rule before
       the projection does the same (0.093 to 0.313). The update nulls the predicted response,
       built from regressors interpolated from tap differences 0.5 chip apart, which does not
       follow the discriminator segment by segment.
     - serious
     - Open. The requirement to null off-peak energy is not met on L5/E5a, and meeting it needs
       regressors that follow the discriminator, which changes the architecture.
     - bias printed by ``python3 model/lms_slope.py``, not checked
   * - P3
     - The slope can rise to 2.07 times the set slope (+6.3 dB), for example with a reflection of
       half amplitude 1/16 chip late at STEP_SHIFT 23, with two to four weights at their limit.
       The specification bounds the slope from below only.
     - serious
     - Open. An upper bound of twice the set slope belongs in the specification and in lms_slope,
       with these cases listed as misses.
     - not covered in the repository (review model runs only)
   * - P4
     - Between 1/8 and 0.3 chip a sample the direction does not match the slope's spread. At 0.3
       chip a sample the slope reverses (-0.192), and at exactly 2^29 it keeps 0.469 where the
       earlier rule kept 0.914. No signal of either band runs at these rates.
     - minor
     - The specification now says that the projection holds near 0.4 chip a sample only, and that
       LMS_ENABLE is not supported between 1/8 and 0.3 chip a sample.
     - not covered
   * - P5
     - The engine's cycle budget counts 11 reads, but it makes 9 (four taps, four WEIGHT words,
       CODE_RATE).
     - minor
     - Fixed. The table counts 9 reads (24 cycles) and 18 of margin.
     - workload (FIGURE lms_cycles 258)

Closed-loop study of the LMS update
-----------------------------------

The third review's cases were run again with the host's code loop closed around the lane model
(*Kariba-COR specification*, nulling with the code loop closed), which is where a receiver meets
them. The figure there is the closed-loop bias of 33 cases per band.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - N1
     - The released update in closed loop. On L5/E5a, with a reflection of half amplitude 0.25
       chip late, the tracking point ends 1.36 chip off, out of lock, and the rms bias over the 32
       reflections grows from 0.0694 chip with the host's weights to 0.2598 chip (2.7 chip with a
       tenfold loop gain). On L1/E1 it grows from 0.0257 to 0.0287 chip.
     - serious
     - Release 1.1 replaces the update by the offset update, which adapts ``w[0..3]`` only:
       0.0524 chip on L5/E5a and 0.0098 on L1/E1, and no case worse by more than 0.0038 chip.
     - ``python3 model/lms_nulling.py --rule released`` fails; the same script with the offset
       update is the release 1.1 figure
   * - N2
     - Nulling as the requirement asks cannot be met on L5/E5a from the readout taps: the
       closed-loop figure passes 8 of 33 cases with the offset update, and the best linear
       estimate from the taps reaches 0.0306 chip rms over an ensemble of single reflections
       (0.0569 with the host's weights, ``python3 model/lms_bound.py``). On
       L1/E1 a reflection within 1/4 chip gives the taps of a code error exactly.
     - serious
     - None within the taps. Open, and listed with its best figure. The third attempt after the
       plain update and the slope projection.
     - ``python3 model/lms_nulling.py`` (fails, 29 of 66 cases)

With the offset update, P1 and P3 are closed in the model: ``w[4]`` to ``w[15]`` are held, and the
slope stays within 1.000 to 1.161 of the set slope at every snapshot on both bands. P2 is N2.

Fifth review: the offset update
-------------------------------

The offset update was worked through the cases of S2 and P1 to P5 and beyond by a reviewer who
had no part in it, with the model, before any RTL. S2, P1, P3 at the set weights, P4, P5, the
24-bit sum, other codes (six C/A codes, four random 10,230-chip codes), amplitudes of 3 to 14 and
most pairs of reflections showed no fault. The rows below were found, mostly outside the study's
grid, and stand open until the rule's second version answers them. The reviewer's closed loops ran
on the study's interpolated grid, and R2 and R4 were confirmed on the exact lane model.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Reflections later than the fit's 0 to 0.55 chip. Tap 4 at +0.75 chip sees reflections up to
       1.75 chip late. Over 64 reflections 0.5625 to 1.5 chip late the closed-loop rms on L1/E1
       grows from 0.0175 to 0.0583 chip, and 38 of them get worse (-0.5 at 1.125 chip: -0.0001 to
       -0.0513). On L5/E5a -0.5 at 1.25 chip goes from -0.0032 to -0.1019.
     - serious
     - Open
     - not yet covered
   * - R2
     - False tracking point. On L1/E1 with -0.5 at 0.75 and 0.875 chip the loop settles at -0.228
       and -0.284 chip (host's weights +0.034), confirmed on the exact lane model. With -0.75 at 1.0
       chip the sum of ``w[0..3]`` pins at 508 and the bias is -0.308 chip.
     - serious
     - Open
     - not yet covered
   * - R3
     - The loop's slope falls to 0.223 to 0.449 of the set slope for L1/E1 reflections of -0.5 at
       0.6875 to 1.25 chip.
     - serious
     - Open
     - not yet covered
   * - R4
     - Pull-in lost. On a clean L1/E1 signal the settled offset turns the discriminator outward for
       code errors of +0.262 to +0.5 chip. Starting from +0.281 to +0.4375 chip the loop loses lock,
       where the host's weights pull in.
     - serious
     - Open
     - not yet covered
   * - R5
     - Host slope weights other than 64. The correction scales with 64 / ``w[7]``: with ``w[7] =
       w[8] = 16`` the direct L1/E1 signal loses lock, and with 127 only about 40% of the correction
       is left.
     - serious
     - Open
     - not yet covered
   * - R6
     - The host's own ``w[0..3]`` are overwritten. With ``w[0..3] = w[12..15] = -16`` the direct
       L1/E1 bias goes from -0.0002 to -0.0461 chip and L5/E5a from -0.0029 to -0.0984.
     - serious
     - Open
     - not yet covered
   * - R7
     - Tap noise biases the balance, since it enters both the amplitude term and the estimate.
       L5/E5a direct with correlated tap noise of 0.4 and 0.7 of the prompt tap (about 35 and 30 dB-
       Hz in 1 ms) ends at +0.0125 and +0.0479 chip (host's weights -0.0044).
     - serious
     - Open
     - not yet covered
   * - R8
     - One TAP_SHIFT serves every channel. A channel 6 or 12 dB stronger saturates its taps (L5/E5a
       direct at TAP_SHIFT 2 and 1: +0.0107 and +0.1098 chip), and one 24 dB weaker never moves the
       offset.
     - serious
     - Open
     - not yet covered
   * - R9
     - On the study's own grid the direct and 6 of 32 L5/E5a cases get worse, the direct one from
       -0.0045 to -0.0080 chip.
     - minor
     - Open
     - not covered
   * - R10
     - STEP_SHIFT has no stated bound. The update is stable only while a^2 / 2^STEP_SHIFT < 2, and
       at STEP_SHIFT 0 or 18 the offset flips between its limits at every dump.
     - minor
     - Open
     - not covered
   * - R11
     - Clearing LMS_ENABLE freezes ``w[0..3]``, which the host cannot write while the channel is
       active. A frozen sum of 118 gives a later direct L5/E5a signal -0.162 chip.
     - minor
     - Open
     - not covered
   * - R12
     - Code rates below 1/8 chip a sample: at 0.1 chip a sample a reflection of +0.5 at 0.25 chip is
       overcorrected, and just below 2^29 a direct signal gets -0.0154 chip.
     - minor
     - Open
     - not covered
   * - R13
     - Widths. One update can move the offset sum by up to 901, so the correction needs at least 11
       bits before the limit, and ``y * a`` reaches 2^30, whose rounding at STEP_SHIFT 31 needs 33
       bits.
     - minor
     - Open
     - not covered

Fourth review: chip floorplan at the fixed outline
--------------------------------------------------

The floorplan for the 1,935.36 um core was worked through by a reviewer who had no part in it,
on a placed trial and its global route, before the chip's run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - The store buses and dump events of lanes 0 and 1 left both lanes on their facing edges, 89
       pins each on Metal3. With the north pads' scan and test nets, 217 nets had to pass the
       south end of the 51.84 um channel, which has 216 upright tracks on Metal2 and Metal4 and
       about 176 clear of the grid's via stacks. Global route sent 91 of them round lane 0
       (4.3 to 6.9 mm) and still overflowed.
     - serious
     - Fixed. The lane's 37 read-side pins (st_rdata, st_rvalid, ev_*) moved to its south edge,
       which faces the top's square for lane 0 and the 52.92 um channel for lanes 1 and 2, so 118
       nets pass the upright channel. The lane was routed again with the new pins.
     - chip global route, no overflow
   * - F2
     - Because of F1, 8 of the 64 broadcast bits reached the S1 banks in the east channel round
       lane 2 (5.7 mm), with a 9.75 ns transition.
     - serious
     - Fixed with F1.
     - bus plan of the routed chip
   * - F3
     - Clock-tree synthesis stopped in lane_clock.tcl on a variable that a procedure read from
       the file's top level, which the flow sources inside a procedure.
     - serious
     - Fixed. The shared variables carry the :: prefix.
     - chip clock-tree stage
   * - F4
     - The dump registers behind ev_dump and ev_channel were placed 0.8 to 1.1 mm from the lanes,
       and the reset synchronizer's last stage joined lane 0's port-register tree, so every port
       tree spanned about 1.2 mm.
     - minor
     - Fixed. The dump registers share the crossing's fence with the arbiters, and the reset
       synchronizer is left out of the port-register trees.
     - port-skew check
   * - F5
     - The scan stitch put the ADC_CLK divider's register right ahead of lane 2's link flop in the
       east channel, which adds about 1.2 mm of wire to the forwarded clock's register.
     - minor
     - None. The register drives its pad through the pad's own buffer, and the forwarded clock's
       timing is held by sign-off with the extra load.
     - chip sign-off, ADC_CLK port timing
   * - F6
     - The S1 banks of lanes 1 and 2 shared the same eight channel rows, and global route
       overflowed by one on nine gcells there.
     - minor
     - Fixed. Lane 1's bank takes the upper four rows and lane 2's the lower four.
     - chip global route, no overflow
   * - F7
     - The specification still gave the 2,086.56 um core, the east-only supply pads and the old
       fences.
     - minor
     - Fixed. The floorplan, power and freeze sections give the new outline.
     - the specification

Findings of the release 1.0 runs
--------------------------------

These cases came from the reports of the release run, its repeat and a third clean run, not from a
review. Each was taken up for release 1.0.1, and the last column names the check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The replies of lanes 1 and 2 (st_rdata) left the lane behind its broadcast pins, so they
       crossed the broadcast's pin span in the east channel, whose horizontal tracks the S1 banks
       fill. Global routing sent 23 of them round lane 2 (3.3 to 4.3 mm), and four stayed there
       after detailed routing, with 1.75 to 1.86 ns transitions and no repeater.
     - serious
     - Fixed for lane 1. The read-side pins take the 50 um next to the port corner, and the S1
       banks start 60 um into the channel. Lane 1's replies now span 214 x 446 um (0.359 ns), but
       some of lane 2's still run round lane 2 (1,128 x 982 um, 1.970 ns), which stays open.
     - bus plan of the routed chip
   * - R2
     - The top's arbiter counters that capture st_accept and st_rvalid stayed on the top's tree,
       0.30 to 0.34 ns ahead of the lanes' own registers, because each lane's port-register tree
       took only the register at the end of each pin's worst path. The reset synchronizer (F4) was
       0.23 to 0.33 ns ahead of the lanes' rst_n registers.
     - serious
     - Fixed. Each port-register tree takes the whole register cone of every lane pin inside that
       lane's station and arbiter, the dump registers and the reset synchronizer, which is now
       fenced with the arbiters.
     - port-skew check
   * - R3
     - The false path to MISO in scan shift had neither a proof nor an assertion, and the real
       budget missed by 0.42 ns at slow, with the register 2.7 mm from its pad.
     - serious
     - Fixed. MISO is timed from the falling edge with the scan pads' 10 ns, and its register is
       placed in the nearest rows to the pad.
     - chip sign-off, scan_shift port timing
   * - R4
     - A clean run stopped in the ECO's timing session (RSZ-0074): repair_timing rebuilt a net's
       tree from the global routes that it loads from the guides, and on net2017 that tree reached
       one of six pins.
     - serious
     - Fixed. Setup on the routed chip is repaired by sizing and pin swaps only, and the flow
       repairs to 0.2 ns before detailed routing.
     - the ECO stage in three clean runs
   * - R5
     - Two runs of one commit routed the chip differently. The clock-tree stage freed cells in the
       order of their handles, that is of their addresses, so the next cells took other object
       numbers, and the detailed router, repeatable on one database, routed the two differently.
     - minor
     - Fixed. The cells are freed in name order.
     - equal databases from two runs of the clock-tree and global-route stages

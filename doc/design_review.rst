Kariba-COR design review
========================

The plan went through five reviews, each working only from the requirements and the plan, or for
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
     - Release 1.1 replaces the update by the offset update, which adapts ``w[0..3]`` only. Its
       first version gave 0.0524 chip on L5/E5a and 0.0098 on L1/E1 but failed the fifth review
       (O1 to O13). The second to fourth leave L5/E5a alone (0.0694). On L1/E1 the third gives
       0.0170 but fails W1, and the fourth, which release 1.1 carries, gives 0.0239.
     - ``python3 model/lms_nulling.py --rule released`` fails; the same script with the offset
       update is the release 1.1 figure
   * - N2
     - Nulling as the requirement asks cannot be met on L5/E5a from the readout taps: the
       closed-loop figure passes 8 of 33 cases with the first offset update, and the best linear
       estimate from the taps reaches 0.0306 chip rms over an ensemble of single reflections
       (0.0569 with the host's weights, ``python3 model/lms_bound.py``). On
       L1/E1 a reflection within 1/4 chip gives the taps of a code error exactly.
     - serious
     - None within the taps. Open, and listed with its best figure. The third attempt after the
       plain update and the slope projection.
     - ``python3 model/lms_nulling.py`` (fails, 45 of 66 cases)

With the offset update, P1 and P3 are closed in the model: ``w[4]`` to ``w[15]`` are held, and the
slope stays within 1.000 to 1.014 of the set slope at every snapshot on both bands. P2 is N2.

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
       in release 1.1 some of lane 2's still ran round lane 2 (1,128 x 982 um, 1.970 ns). In release
       1.2's layout (276ce05) lane 2's replies span 274 x 421 um (0.443 ns), though nothing in
       the flow holds them to that route.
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

Fifth review: offset update
---------------------------

The first offset update of release 1.1 was worked through by a reviewer who had no part in it,
with the reference model and the closed-loop study, before any RTL. S2, P1, P3 at the study's
weights, P4, P5, the 24-bit sum, six C/A codes and four random 10,230-chip codes, amplitudes of 3
to 14 and most pairs of reflections showed no fault. The reviewer's closed loops ran on the
study's interpolated grid, and O2 and O4 were confirmed on the exact lane model. The rows give the
first offset update's failing case and what the second one does. ``python3 model/lms_nulling.py
--robustness`` runs every case named in the last column and prints ROBUSTNESS PASS or FAIL. The
second offset update has not had an independent review of its own, so its rows stand as fixed in
the model only.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - Reflections later than the fit's 0.55 chip. Tap 4 sees them up to 1.75 chip late. On L1/E1
       the rms bias over 96 delays up to 1.5 chip grows from 0.0207 to 0.0481 chip, and -0.5 at
       1.125 chip goes from -0.0001 to -0.0513.
     - serious
     - Fixed. The table is fitted with penalties on reflections up to 1.75 chip and on pairs, and
       the estimate is forced to 0 while ``tap_i[0]``, 1.25 chip late, holds more than 1/4 of the
       amplitude term. L1/E1 goes from 0.0207 to 0.0171 chip rms over the 96.
     - ``late``, ``strong``, ``pairs``
   * - O2
     - False tracking point. L1/E1 -0.5 at 0.75 chip settles at -0.228 chip (host +0.034), with
       ``T`` pinned at its limit.
     - serious
     - Fixed. ``T`` is limited to 1.5 times the host's mean of ``w[7]`` and ``w[8]`` (96 at 64),
       under the 128 at which it would overturn the host's discriminator off the peak.
     - ``strong``
   * - O3
     - Loop slope under 0.5: L1/E1 -0.5 at 0.6875 to 1.25 chip gives 0.223 to 0.449.
     - serious
     - Fixed with O1. Every case of the check keeps 0.5 to 2.
     - every group
   * - O4
     - Pull-in lost on a clean L1/E1 signal from +0.28 to +0.44 chip, where the settled rule turns
       the discriminator outward.
     - serious
     - Fixed by the limit of O2. Starts at up to 1/2 chip either side pull in on both bands.
     - ``pull-in``
   * - O5
     - Host slope weights other than 64: the correction scales with 64 / ``w[7]``, so 16 loses
       lock and 127 leaves 40% of the correction.
     - serious
     - Fixed. The estimate is multiplied by ``h = (w[7] + w[8]) >>> 1`` and the limit scales with
       ``h``.
     - ``slope``
   * - O6
     - The host's own ``w[0..3]`` are overwritten, so a shaped replica loses its shape.
     - serious
     - Fixed. A channel with any of ``w[4..6]`` and ``w[9..15]`` set is left alone, since the
       table only holds for a replica of ``w[7]`` and ``w[8]``. On the others the engine owns
       ``w[0..3]`` and the host writes them as 0.
     - ``shaped``
   * - O7
     - Correlated tap noise biases the balance, because the step multiplies the response by the
       noisy amplitude term: L5/E5a direct at 0.4 and 0.7 of the prompt tap, +0.0125 and +0.0479
       chip (host -0.0044).
     - serious
     - Fixed. The step is the response alone, signed by ``a``, so the balance is a ratio of means.
       The gate turns the estimate off as noise grows. On L1/E1, +0.5 at 0.25 chip gains 0.013
       chip at 0.125 of the prompt tap and 0.005 at 0.4 and 0.7 (about 35 and 30 dB-Hz in 1 ms).
     - ``noise``
   * - O8
     - One TAP_SHIFT for all channels: a channel 6 or 12 dB stronger saturates its taps.
     - serious
     - Fixed. A saturated tap term clears ``w[0..3]``, and the interface asks for the prompt tap
       below 1,024 after the shift.
     - ``tap shift``
   * - O9
     - L5/E5a direct and short delays get worse (direct -0.0045 to -0.0080 chip).
     - minor
     - Fixed by leaving L5/E5a alone. A table fitted with the penalties of O1 gains nothing there
       (0.0687 against 0.0696 chip rms on the figure's reflections, ``--fit``), so the rule skips
       channels with CODE_RATE of 2^29 and more.
     - nulling figure
   * - O10
     - STEP_SHIFT bound not stated, and at 0 or 18 ``T`` flips at every dump.
     - minor
     - Fixed. The step gain is ``|a| / 2^STEP_SHIFT`` and ``|a|`` stays below 2,048, so 11 and up
       is stable at any signal level. The interface gives the bound.
     - model self-checks
   * - O11
     - Clearing LMS_ENABLE freezes ``w[0..3]``, and a frozen offset on a later signal biases it.
     - minor
     - Open. The host cannot write WEIGHT while a channel is active, so only setting the
       channel up again clears the offset. The interface says so.
     - not covered
   * - O12
     - Code rates below 1/8 chip a sample other than L1/E1's get the L1/E1 table.
     - minor
     - Stated in the interface. An adapted channel runs at about 0.04 chip a sample.
     - not covered
   * - O13
     - Datapath widths: one update can move ``T`` by 901.
     - minor
     - Fixed. The interface gives every width, and the limit applies after the step.
     - model self-checks

Sixth review: second offset update
----------------------------------

The second offset update was worked through by another reviewer who had no part in either
version, with the model, before any RTL. The robustness check passed on the reviewer's rerun. O1 to
O5, O7 to O10, O12 and O13 held on the reviewer's own cases (an ensemble of 200 single and paired
L1/E1 reflections up to 1.75 chip, unequal ``w[7]`` and ``w[8]``, 60 weak-channel cases, negative
``a`` and data-bit flips, Galileo E1 as a BOC code), and S2, P1, P3, P4 and P5 held. Quadrature
reflections were reasoned only, and no RTL exists. A third version of the update fixes V1 and V2
in the model, and V3 to V5 are open. The third version has had no independent review of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - Real C/A codes. A direct L1/E1 signal on each of the 32 GPS codes in closed loop: with the
       host's weights the bias is -0.0013 to +0.0014 chip. With the update the codes whose first
       sidelobe is +63/1023 (PRN 7, 15, 17, 21, 24) end at +0.0064 to +0.0078 chip, over the check's
       0.005 chip, and the others at -0.0020 to +0.0047, a spread of about 0.01 chip (2.9 m) between
       satellites. PRN 7 and 17 still fail with tap noise of 0.125 of the prompt tap. The study's
       137-chip code hides it.
     - serious
     - Fixed in the model (third version). The table is refitted with sidelobes of -65, -1 and
       +63 in 1,023 at lags 1 and 2 and any direct bias as penalties. It comes out odd,
       ``C = (-8, 49, -49, 8)``, so a symmetric peak gives no estimate. On all 32 codes the
       direct bias is within 0.0004 chip of the host's, and the bias of +0.5 at 1/4 chip falls
       from about 0.034 chip to between 0.012 and 0.019. The L1/E1 figure is 0.0170 chip rms
       (0.0191 before).
     - ``codes`` (64 cases), which the second version fails on PRN 7, 15, 21 and 24
   * - V2
     - Band switch on an active channel. The host may rewrite CODE_RATE while a channel runs. An
       L1/E1 channel with an adapted offset of 38 that is switched to L5/E5a keeps it for good,
       since the update skips fast codes and the host cannot write WEIGHT: the direct L5/E5a bias
       goes from -0.0043 to -0.0620 chip (-0.1391 with an offset of 96).
     - serious
     - Fixed in the model (third version). On a fast code the engine writes ``w[0..3]`` of a
       replica of ``w[7]`` and ``w[8]`` alone as 0 at every dump, so the L1/E1 offset is gone
       after the first L5/E5a dump and the bias returns to the host's to four places. A step with
       ``e = 0`` would let ``T`` rest up to ``2^(STEP_SHIFT - 1) / a`` from 0, so the offset is
       cleared instead.
     - ``switch`` (9 cases), which the second version fails in every case
   * - V3
     - A replica shaped in ``w[0..3]`` alone (``w[0..3] = -16``) passes the shaped-replica test, and
       the engine takes the four weights over (-1, -1, -1, 0 after 40 updates). The check's shaped
       case also sets ``w[12..15]`` and misses it. The interface said later host writes there were
       replaced at the next dump, but they are dropped while the channel is active (wording
       corrected).
     - minor
     - Open. A host-owned adapt bit per channel would replace the inference from the weights and
       also clear the state behind V2 and O11.
     - not covered
   * - V4
     - Under the offset update every LMS run of the testbench takes an early-out: ``lms_slope`` runs
       L5/E5a only and ``lms_limits`` a fast code with shaped weights, so an idle engine would pass
       them, and FIGURE lms_cycles can read 0. The chip model still calls the released update.
     - minor
     - Fixed in the release 1.1 patch (``eco/lms_offset_bench.patch``). The chip model calls the
       offset update, and ``lms_limits`` runs eleven L1/E1 channels through every outcome (an
       update, negative ``a``, the gate, the limit, a clipped tap, ``a = 0``, a shaped replica,
       ``h = 0``, ``h < 0``, a fast code, and a CODE_RATE switch), with WEIGHT word 21 compared
       with the model after every update.
     - ``make eco-bench``, and ``make eco-bench-case``, in which an engine that never writes
       fails ``lms_limits`` and ``lms_slope``
   * - V5
     - The specification's cycle budget and store traffic still count the released update (9 reads,
       16 products, a 4-word burst). The offset update makes 10 reads, 9 products and 1 write, about
       45 of the 96 cycles. The specification says four requests outstanding where the interface
       says two.
     - minor
     - Fixed. The specification gives the release 1.1 budget (ten reads, nine products, one write,
       about half of the 96 cycles), and the engine keeps two requests outstanding in both texts.
     - workload FIGURE lms_cycles of the release 1.1 testbench (185 with the pipelined limit step, 182 before)

Seventh review: third offset update
-----------------------------------

The third offset update was worked through by a further reviewer who had no part in any version,
with the model, before any RTL. The interface's rule matched the model on 300,000 random inputs.
O1, O2, O4, O5, O7 to O10, O13, V1 and V2 held on the reviewer's own cases (280 single reflections
up to 1.75 chip, the 32 C/A codes with 10 reflections each, tap noise up to twice the prompt tap,
a tenfold loop gain, negated taps and data-bit flips), and the robustness check passed on the
reviewer's rerun. Every closed loop ran on the study's interpolated grid, and the W1 figures carry
no slope check. The third version is therefore not final.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - Pairs of a strong short-delay reflection and an opposite-sign one at 0.56 to 0.69 chip on
       L1/E1. All 63 such pairs tracked worse with the update than with the host's weights, and 22
       by more than 0.005 chip: -0.60 at 0.5625 with +0.80 at 0.0625 went from -0.0029 to -0.0087
       chip, and -0.40 at 0.625 with +0.70 at 0.0938 from -0.0165 to -0.0226 (-0.0166 to -0.0220 on
       PRN 7). The robustness check holds none of these pairs.
     - serious
     - Fixed in the fourth version. The family is in the fit's penalties (1,500 pairs, both signs)
       and in a group of its own in the check. No odd table passes (the odd fit gives
       ``(0, 1, -1, 0)``), and the free fit gives ``C = (-13, 24, -25, 16)``, under which every
       short pair tracks within 0.005 chip of the host's weights. L1/E1 then gains only 0.0018 chip
       rms (X1).
     - ``--robustness``, group short pairs (72 cases) and three short pairs on PRN 7 and 15, which
       the third version fails 24 times
   * - W2
     - On L5/E5a the fast-code clear of V2 also wipes host-set ``w[0..3]`` at the first dump. With
       ``w[0..3] = -16`` and ``w[7] = w[8] = 64`` a reflection of +0.5 at 0.25 chip goes from
       +0.0436 to -0.0848 chip. The interface tells the host to write 0 there, and the shaped case
       of the check also sets ``w[12..15]``, so it misses this.
     - minor
     - Open. The per-channel adapt bit proposed under V3.
     - not covered
   * - W3
     - The resting distance of the offset, 2^(STEP_SHIFT - 1) / a, holds only for the channel that
       sets STEP_SHIFT. Noise-free, a channel 24 dB weaker gets no correction. Tap noise dithers
       this away in closed loop.
     - minor
     - Open. State the dead band per channel.
     - not covered
   * - W4
     - LMS_CYCLES for a channel that takes an early-out and writes nothing is not defined, so a
       bench cannot predict FIGURE lms_cycles on such a workload.
     - minor
     - Fixed. The interface counts every channel whose WEIGHT word 21 is written, a clear
       included, and no channel that leaves the rule without a write.
     - not covered by a bench check of its own


Eighth review: fourth offset update
-----------------------------------

The fourth version differs from the third only in its table, ``C = (-13, 24, -25, 16)``. A
reviewer who had no part in any version worked it through with the model, in a closed loop of its
own over 20,000 updates that reproduces the third version's 0.0170 chip. W1 held on 60 drawn pairs
(none worse by more than 0.0011 chip), V1 held on the 32 C/A codes (within 0.0005 chip), also at
TAP_SHIFT 2 below and 3 above the band's setting, and so did transition widths of 0.08 to 0.6 chip,
a BOC(1,1) code (the gate turns the estimate off), symmetric and equal-gain pairs, pull-in from
7/8 chip, host slope weights from 1 to 127, data-bit flips and negated taps. The reviewer did not
rerun the robustness check, L5/E5a, heavy noise or the cycle budget. The check passed 456 of 456
cases on the fourth version (163 on L5/E5a, 293 on L1/E1).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - X1
     - The fourth version gives up most of the third version's gain on L1/E1: 0.0258 chip rms with
       the host's weights, 0.0241 with the fourth table and 0.0170 with the third in the
       reviewer's loop (0.0257, 0.0239 and 0.0170 in the figure). +0.5 at 1/4 chip goes from
       -0.0342 to -0.0304 chip (third -0.0155), and 1 of 33 L1/E1 cases passes the figure
       against 23. No adaptation gives the host's figures with no RTL change.
     - serious
     - None within the taps, and the reason is N2. With W1's pairs held, the fits (odd, and free
       with margins of 0.002, 0.003 and 0.004 chip) give at best the fourth version's table. Release 1.1 carries it, because it makes no case worse and takes 0.0018 chip rms off
       L1/E1. The figure stays open with N2.
     - ``python3 model/lms_nulling.py``, L1/E1 rows, fails (listed in ``signoff/pending``)

The 24-channel derivative
-------------------------

Plan review
~~~~~~~~~~~

The plan of ``kariba_chip24`` (four lanes, release 1.1's function, a new build from source) was
worked through against the budgets and the physical fit, with the requirements, the plan and the
released chip's measured figures only. It showed no serious fault. The plan was changed as the
rows give, and *Kariba-COR 24-channel derivative* carries the result.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - Four lanes of 335,965 um2 and a top of about 267,000 um2 (9,500 cells at 28 um2), with
       1.79 mm2 of SRAMs and halos, need a core of about 2,210 um. The plan's 72 grid steps
       (2,177.28 um) come to 53 to 55% utilization, depending on how the halos are counted, over
       the target.
     - minor
     - The first pass takes 73 steps: a 2,207.52 um core, a 2,917.92 um die and channels of 324.00
       and 325.08 um. The freeze run fixes the outline, one step either way.
     - the outline derivation in the derivative's specification from the freeze run, and the
       flat utilization check on every routed run
   * - D2
     - One S0 per bank at the inner end of its spine still leaves the far bits about 900 um from
       their pins, so the rule of a register at every read port's pins breaks anyway, and it needs
       RTL that release 1.1's source does not have.
     - minor
     - The released datapath stays, with the bank multiplexer and the one S0 placed at the
       crossing. Each bank's read data runs up to 1.2 mm unregistered (about 6.5 ns of 9.775 ns at
       slow), stated as the derivative's departure from the rule.
     - bus plan row of each bank's read data from the signed-off database, setup at slow and hold
       at fast
   * - D3
     - The bank 1 write path is 1.3 to 2.1 mm to its data and address pins, not 1.4 mm, and the
       broadcast legs differ from lane to lane, so the lanes are not equally far from S0.
     - minor
     - The plan gives the real lengths. Equal latency rests on the equal station count. The write
       path's hold at the pins (0.7 to 1.0 ns at slow) is a row of the bus plan.
     - bus plan rows of the write path and the broadcast, and the routed-netlist lane-latency
       simulation at four lanes
   * - D4
     - Release 1.1's clean build (5 h 34 min) and the derivative's (about 4.5 to 5 h) do not fit
       one 8-hour session together, so a derivative change to a shared file cannot be checked
       against both in one.
     - minor
     - Derivative changes go into files that the release builds do not read. A change to a shared
       file is followed by a rebuild of the releases in a session of their own, compared byte for
       byte.
     - record of the release databases' checksums after the derivative lands, or of the rebuild

The review found these sound: the channel and die arithmetic, the two banks in the arms of the
across channel (stacked, they need about 400 um), a bank with its spine in that channel, the top's
density in the channels (27 to 29% on average) and at the crossing, the tracks through the
channels, pad and lead counts, the 5-cycle broadcast, the bank swap with a late bank 1 write,
port-register skew with every lane's clock pin at the crossing, IRQ, EPOCH and MISO output
timing, IR drop (about 1.3 to 1.5% against the top's 2%), the LMS queue at 24 channels (at most
about 500 cycles), the block schedule and the four balanced scan chains. Electromigration could
not be shown to fail, but at the release's share of current the worst rail would reach about
124%, so the grid is resized.

Review of the derivative's specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Kariba-COR 24-channel derivative* was then read by one reviewer who had no part in it, with the
requirements, the plan, the specification and the released chip's measured figures only, and who
worked the cases below through it. One fault is serious.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The 30.24 um TopMetal1 pitch shows the 80% margin only where the worst Metal1 rail draws
       what it drew in the release (79%). Scaled by the top's own power it reads 84%, and by the
       chip's 99%. Sign-off's IR run shorts each rail under a cell's supply fingers, so a rail
       also carries grid current between via stacks, which the pitch does not cut. If the
       release's 98.8% was mostly that current, the derivative reads up to 124%.
     - serious
     - The routed derivative's reading decides, on sign-off's own IR currents, and the check
       holds every segment and via to 80% (the derivative's copy of ``grid_em.py``). The placed
       database is read first on the vector-less estimate. Where the routed reading passes 80%,
       the grid is strengthened there (TopMetal2 straps from the east supply pair).
     - ``make -f kariba_chip24.mk chip24-grid-em`` on the placed and on the routed database
   * - R2
     - The workload's ``FIGURE lms_cycles`` at four lanes equals release 1.1's 185 cycles (three
       dumps back to back), so the case of four coincident dumps, about 246 cycles (376 with every
       store wait), may not have been run.
     - minor
     - A bench run, ``lms_coincident``, in which channel s of all four lanes dumps in the same
       slot. It reads 244 cycles (4 x 61) and all four channels of a slot pending at once, within
       the bound of 376.
     - ``lms_coincident`` in the derivative's bench, and ``make -f kariba_chip24.mk
       chip24-bench-coincident`` with its two bad cases
   * - R3
     - The store buses run from the arbiters at the crossing to the LMS engine in the south arm,
       0.5 to 1.2 mm, and the bus plan had no row for that leg.
     - minor
     - Rows for the arbiters to the engine and back in the derivative's bus plan.
     - ``make -f kariba_chip24.mk chip24-bus-plan`` on the routed database
   * - R4
     - The fence table's fill figures add up to more than the synthesized top, and four fences
       reach into the banks' 20 um halos.
     - minor
     - The 20 um halo is the sizing rule's. The flow's halo, where rows stop, is 10 um, and the
       fences keep to it. The fill figures are now the placement report's.
     - ``make -f kariba_chip24.mk chip24-checks`` (fence fill on the placed database)
   * - R5
     - The release's outline was rounded down to the grid, and the derivative's 2,205 um is 72.93
       steps, so "the same rule" gives 72 steps and 54.1%, not 73.
     - minor
     - The derivative takes the step nearest to 52%, as the requirements state the target, and
       the specification says so.
     - ``make -f kariba_chip24.mk chip24-flat-utilization``

The reviewer found the outline and halo arithmetic, the lane and pin positions, the SRAM read and
pin budgets, the read and write paths' setup and hold, the tracks through the channels and in the
gap between lane and bank, the port budgets, the 5-cycle broadcast, the LMS cycle arithmetic, the
SPI read path, the scan length, the pad and lead counts and the top's IR drop sound. Bonding at the
new die, the run time, the lane's own grid against 80%, port-register skew and MISO's scan-shift
margin were not checked in the review and are left to the runs.

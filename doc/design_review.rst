Kariba-COR design review
========================

The plan went through two reviews, each working only from the requirements and the plan. Every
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
     - None yet, because the RTL is frozen. The bound and the test conditions are derived in
       *Kariba-COR specification* (LMS engine, slope at the tracking point).
     - lms_slope (fails, listed), ``python3 model/lms_slope.py`` (fails, listed)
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

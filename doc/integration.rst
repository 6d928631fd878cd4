Kariba-COR integration notes
============================

On the station board Kariba-COR sits between the two-band converter and the host processor. The
converter is clocked by ADC_CLK from the chip and returns one 16-bit word of both bands per
ADC_CLK cycle on ADC_D. The host configures and reads the chip over SPI, takes IRQ and EPOCH as
interrupts, and runs the tracking loops. Register names, addresses and exact behaviour are in
*Kariba-COR interface*, which these notes follow.

Board connections
-----------------

.. list-table::
   :header-rows: 1

   * - pins
     - connect to
     - notes
   * - CLK
     - 102.3 MHz board synthesizer locked to the station's 10 MHz
     - every other timing follows from it
   * - ADC_CLK, ADC_D[15:0]
     - converter clock input and data outputs
     - at most 1 ns of flight each way, see below
   * - SCLK, CS_N, MOSI, MISO
     - host SPI controller
     - mode 0, up to 25 MHz. SCLK must be high and low for at least 20 ns each
   * - IRQ, EPOCH
     - host interrupt inputs
     - active high, each high for at least four CLK cycles
   * - PPS
     - station pulse per second
     - asynchronous, rising edge
   * - RST_N
     - host or supply supervisor
     - asynchronous, active low
   * - TEST_MODE, SCAN_EN, SCAN_IN[3:0]
     - ground, or a test header
     - never left floating
   * - SCAN_OUT[3:0]
     - test header, or open
     - 0 in functional mode
   * - VDD, VSS
     - 1.2 V core supply, four pairs on the east and south edges
     -
   * - IOVDD, IOVSS
     - 3.3 V I/O supply, one pair on each edge
     -

The package is a 56-lead QFN. The west edge has more pads than leads, so ADC_D[15] and ADC_D[14]
come out on the two westmost north leads and ADC_D[0] to ADC_D[2] on the three westmost south
leads. *Pad ring and bonding* gives the lead of every pad. ``make handoff`` checks the routed chip's
pad order, side by side, against that table and fails on any lead whose pad or signal differs.

Clocks, converter and outputs
-----------------------------

CLK must be 102.3 MHz (9.775 ns), from the synthesizer that is locked to the station's 10 MHz,
because the sample rate and the block schedule are derived from it. ADC_CLK is CLK divided by four
(25.575 MHz), driven from a core register through an output pad, so the converter's clock and the
capture register stay synchronous. SCLK runs at up to 25 MHz and has no phase relation to CLK.

The converter must present its word within 12 ns of ADC_CLK reaching it and hold it for 2 ns
after the next rising edge. With 1 ns of flight each way the chip sees the word valid from 14 ns
after ADC_CLK leaves its pin, and it holds it 4 ns past the next edge. Keep the clock and data
traces short and matched to stay within the 1 ns.

The SPI host must set up MOSI and CS_N 10 ns before SCLK rises and hold them 5 ns after. MISO
changes on the falling edge, and the host samples it on the next rising edge.

Every output pad is sg13g2_IOPadOut16mA, and every output is timed into 10 pF. At the slow corner it takes 4.3 to 4.4 ns into that load with a 3.75 ns edge. Its
Liberty capacitance limit (2.1 pF slow, 6.5 pF fast) lies below any board load, so the pads are
timed within their delay tables instead. A board load above 10 pF is not covered.

The table gives the worst slack of each group of pins in the routed chip, as ``make handoff``
reported it in run A of release 1.0.1 (``runs/release_1_0_1.rst``). A positive slack is margin that the board may use.

.. list-table::
   :header-rows: 1

   * - pins
     - mode
     - budget (ns)
     - setup slack slow / fast (ns)
     - hold slack slow / fast (ns)
     - seen at the pins (slow corner)
   * - ADC_D[15:0]
     - func
     - input 14.0 max, 4.0 min after ADC_CLK at its pin
     - +3.982 / +10.541
     - +11.904 / +7.225
     - a word may arrive up to 18.0 ns after ADC_CLK
   * - MOSI, CS_N
     - func
     - input 30.0 max, 5.0 min after SCLK rises
     - +2.582 / +7.047
     - +4.804 / +4.839
     -
   * - MISO
     - func
     - output 8.0 max, 0.0 min before the next SCLK rise
     - +4.351 / +8.603
     - +26.249 / +22.382
     - valid 7.6 ns after SCLK falls
   * - IRQ, EPOCH
     - func
     - output -2.225 max, 0.0 min against CLK at its pad
     - +2.715 / +7.754
     - +7.446 / +2.957
     - valid 9.3 ns after CLK
   * - PPS, RST_N
     - func
     - one CLK period to the synchronizer
     - +5.437 / +8.020
     - no hold relation
     -
   * - SCAN_IN[3:0]
     - scan_shift
     - input 30.0 max, 0.0 min against CLK at 40 ns
     - +6.820 / +8.690
     - +0.654 / +0.099
     -
   * - SCAN_OUT[3:0]
     - scan_shift
     - output 30.0 max, 0.0 min
     - +0.610 / +5.694
     - +7.282 / +2.830
     -
   * - MISO
     - scan_shift
     - output 30.0 max, 0.0 min against the falling CLK edge
     - +0.971 / +5.937
     - +7.498 / +2.984
     - valid 8.7 ns after CLK falls

The hold slack on SCAN_IN at the fast corner is small (99 ps on SCAN_IN[2]), so the tester must not
change SCAN_IN before the CLK edge at its pin.

Power-up and reset
------------------

1. Bring up both supplies with RST_N low and CS_N high.
2. Start CLK and keep RST_N low for at least 100 ns.
3. Release RST_N. The chip leaves reset on the second or third CLK edge after RST_N rises, and
   ADC_CLK starts on the next edge.
4. Keep CS_N high for at least 200 ns before the first frame. After a reset the SPI side ignores
   everything until it has seen CS_N high.
5. Read ID (address 0x00). It returns 0x4B430103, the low byte giving the three lanes.
6. Load the codes and the channel regions. The SRAMs have no defined contents after any reset,
   including a reset of a running chip, so both are loaded again every time.

The sample counter starts at 0 with the first ADC_CLK edge, and blocks are counted from there.
Nothing is correlated until channels are started.

Loading codes
-------------

Each lane has its own code memory with six code slots of 160 words, seen by the host as 32-bit
words from ``0x1000 (lane + 1) + 0x800``. Slot ``s`` starts at host word ``320 s``. Chip ``j`` of a
code is bit ``j mod 64`` of memory word ``floor(j / 64)`` in its slot, and each memory word is two
host words, the low half first. A 1 in the memory gives a chip of -1.

The lane reads up to five chips past the end, so after the ``L`` chips of a code the host writes
chips 0 to 4 again at positions ``L`` to ``L + 4``. For example, a 1,023-chip code in slot 0 of
lane 0 fills 1,028 chip positions, which is 17 memory words or host words 0x1800 to 0x1821. Chips
1,024 to 1,027 of the padded code (chips 1 to 4 again) are bits 0 to 3 of host word 0x1820. A code
of 10,230 chips fills 160 words exactly, with five bits to spare.

A channel uses the code memory of its own lane, so a code that channels in several lanes need is
loaded into each of those lanes. Write a slot only while no active channel uses it.

Loading and starting channels
-----------------------------

Channel ``c`` is slot ``s = c mod 6`` of lane ``floor(c / 6)``. Its 42-word region starts at
``0x1000 (lane + 1) + 42 s``. For example channel 8 (lane 1, slot 2) starts at 0x2054.

For an inactive channel the host writes words 0 to 24 of the region:

- CARR_RATE and CODE_RATE, as steps per sample of 2^-32 cycle or chip. At 25.575 MSps a chip rate of
  1.023 Mchip/s is 0.04 chips a sample (0x0A3D70A4), and 10.23 Mchip/s is 0.4 (0x66666666), before
  Doppler.
- CODE_CFG (code length, slot, band) and INT_CFG (epochs per integration, minus one). An
  integration must cover at least 1,024 samples.
- CARR_PHASE, CODE_FRAC and CODE_STATE for the first sample of the block named in START_BLOCK
  (sample ``1024 b`` of block ``b``).
- Zero in the tap and discriminator sums (words 7 to 20).
- The starting weights in words 21 to 24.

Then it writes ENABLE_NEXT with the channels to start and START_BLOCK with a block number at least
one above BLOCK_COUNT. ARMED (START_BLOCK bit 31) stays set until that block starts, and then
ACTIVE shows the new set. For example, if BLOCK_COUNT reads 0x000123A0 the host may write
START_BLOCK = 0x23A2, which leaves one more block (40 us) of margin for the SPI write itself. Only
the low 16 bits are compared, so a block number that has already passed waits about 2.6 s for its
next turn.

To stop channels, write ENABLE_NEXT with their bits clear and START_BLOCK again. Their regions may
be rewritten once ACTIVE shows them stopped. While a channel is active the host may change only
words 0 to 3, and the change takes effect at the next block. Writes to its other words are dropped.

Reading results
---------------

When a channel dumps, its DUMP_READY bit is set and IRQ rises if the matching DUMP_MASK bit is
set. The readout copy is the 17 words from RO_TIME (word 25 of the region) to RO_DISC (word 41).
Clear the channel's DUMP_READY bit by writing a 1 to it. Then read the readout in one burst
starting at RO_TIME, and read RO_TIME again in a second frame. If the two differ, a new dump landed
during the burst, so read the readout again.

For channel 8 the burst starts at 0x206D and ends at 0x207D. At 25 MHz it takes about 23 us
(32 header bits and 17 words), and the check read about 3 us more.

RO_TIME is the sample number at the epoch, counted by the sample counter, and RO_CARR and RO_CODE
are the phases there. PPS_COUNT and PPS_PHASE give the sample and the CLK cycle within it at which
a PPS edge was seen, with the latency given in the interface, so the host can place every readout
against the station's second. The sample counter wraps every 168 s.

EPOCH pulses every EPOCH_PERIOD samples (25,575 by default, 1 ms) from its own counter. It suits a
fixed read schedule, but each channel's dump time drifts through such a schedule with code
Doppler, so the RO_TIME check stays necessary.

LMS configuration
-----------------

The LMS engine is off after reset. With CONTROL.LMS_ENABLE set, every dump of an active channel
queues an update of that channel's weights, which takes effect at the channel's next block.
Two fields in CONTROL set the scaling:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - choice
   * - TAP_SHIFT
     - [12:8]
     - keeps the shifted in-phase tap sums inside 12 bits at the prompt peak
   * - STEP_SHIFT
     - [20:16]
     - sets the adaptation step, larger is slower

For example, a 1 ms integration has 25,575 samples of at most 24 each after wipe-off, so a tap sum
can reach 613,800 in the worst case, and a TAP_SHIFT of 9 brings that to 1,198. Real signals
leave far more room, and the host can lower TAP_SHIFT to suit its own signal levels.

``w[7]`` and ``w[8]`` are never changed by the engine. They set the discriminator's slope at the
tracking point, and therefore the gain of the host's code loop, so the host chooses them when it
writes the region. On L5/E5a this holds only in part. There the adapted neighbours can take away
most of the slope, down to 0.35 of it at the fastest stable STEP_SHIFT in the reference model's
test, so a host on that band should watch its loop gain. Two steps slower kept 0.68 or more. The
other 14 weights can start at 0 or at a shape adapted earlier. LMS_PENDING
shows the channels waiting, and LMS_CYCLES and BLOCK_CYCLES record the worst times seen. Both stay
at or below 4,096 in normal operation.

Scan
----

Scan is for production test only. Set TEST_MODE to 1 and run CLK at up to 25 MHz. With SCAN_EN at 1
the four chains shift from SCAN_IN[k] to SCAN_OUT[k], and with SCAN_EN at 0 each CLK edge is a
capture. While TEST_MODE is 1 the SPI logic runs on CLK, CS_N does not clear it, and RST_N acts
directly without the reset synchronizer. SCAN_OUT is forced to 0 while TEST_MODE is 0. The chain
lengths are given by the scan insertion report.

A scan session leaves every register and memory in an unknown state. Afterwards take TEST_MODE to 0,
apply RST_N and load everything again.

Hand-off
--------

``make handoff`` writes the views and reports below into ``build/handoff/`` from the routed
databases of both levels (``6_final.odb``) and the sign-off runs that judged them, and
``build/handoff/MANIFEST.rst`` lists every file with its source database, the database's hash and
the commit. The manifest also fails when a sign-off run read another database than the one
handed over. None of these files is committed.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - corners or modes
     - kind
   * - GDS with seal ring, fill and pad ring
     - chip
     - -
     - exact, a copy of the sign-off GDS
   * - LEF
     - chip, lane
     - -
     - abstract: pins, blockages and the outline
   * - Liberty
     - chip, lane
     - slow, typ, fast, func mode
     - abstract timing model written from the routed database and its extraction
   * - Verilog netlist, with and without supply pins
     - chip, lane
     - -
     - exact, without filler, decoupling, tap and bond pad cells
   * - SPEF
     - chip, lane
     - slow, typ, fast
     - typ extracted, slow and fast estimated (see below)
   * - SDC
     - chip, lane
     - func and scan_shift at each corner
     - sign-off's effective constraints, port budgets included

The reports are timing per mode and corner (summary, worst path of each group, and every port's
budget and slack), the static IR drop per rail with a map, grid electromigration, the bonding and
pad-order check, the bus plan of *Kariba-COR specification* with its picture, and the lane-latency
simulation. The corners are the kit's slow (1.08 V, 125 C), typ (1.2 V, 25 C) and fast
(1.32 V, -40 C).

In release 1.2 (the clean run of ``runs/release_1_2.rst``, signed off at 276ce05) these came
out as follows, from ``make handoff`` at the end of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - timing, func
     - setup +0.073 ns slow, +3.965 ns typ, +6.109 ns fast; hold +0.050 ns fast, equal to sign-off
   * - timing, scan_shift
     - setup +0.101 ns slow, MISO included; hold +0.050 ns fast, equal to sign-off
   * - static IR drop
     - chip 7.54 mV (0.63%) on VDD and 12.79 mV (1.07%) on VSS against 24 mV, lane 0.77 mV
       against 12 mV
   * - grid electromigration
     - passed at both levels on the sign-off run's currents
   * - bonding and pad order
     - all 52 bonded leads in the routed pad order with matching signals, every wire within the rules
   * - bus plan
     - every bus met at slow and fast, tightest setup +2.220 ns (SPI bridge to arbiters)
   * - lane latency
     - 5 cycles in every lane and slot, LATENCY PASS

Estimates
~~~~~~~~~

The kit's extraction rules are nominal only. The slow and fast SPEF therefore scale every
capacitance of the nominal extraction by 1.12 and 0.88, and sign-off extracts the same way, so
corner timing rests on that spread rather than on corner rules. The lane's Liberty is an abstract
of its ports, so chip-level timing across a lane pin uses the lane's own extracted delays only
through that model (the flat timing check in ``make layout-checks`` covers the same paths with
both netlists). The chip's own Liberty covers the func mode only, and the scan pins have no arcs
in it.

Every SRAM has Liberty at the three corners, so no timing figure rests on a typical-only view. The
SRAMs are abstracts in place and route (LEF) and in timing (Liberty), and their Verilog models are
behavioural. The SRAMs' fast view is at -55 C, while the standard and I/O cells' is at -40 C.
The static IR drop uses sign-off's power of the testbench's workload, and the grid
electromigration uses the currents of the same run. Both are DC figures.

What was not run
~~~~~~~~~~~~~~~~

The lane-latency simulation is zero-delay on the routed netlists: registers get 0.1 ns from clock
to output, the SRAM model keeps its 1 ns, and every other delay is zero. Static timing covers the
delays. We tried the delays that OpenSTA writes (SDF) at the slow corner with Icarus Verilog 13,
and it did not take them. Icarus reads no escaped instance name in an SDF, so the testbench's
script rewrites the names and drops the wire delays first. Icarus then still rejected the header's
voltage triples, the empty delay block left in the top cell and the SRAMs' bus-bit IOPATH entries
(``A_DOUT[0]``, 128 in the chip's file), and gave up on each file after those errors. It ignores
timing checks (1,974 in the chip's file), and it does not support the ``ifnone`` edge-sensitive
paths of the standard-cell models. With the delays that it did annotate, the first SPI read
(BLOCK_COUNT) returned unknown bits. The fast corner's SDF has the same entries. Verilator 5.046
ignores ``$sdf_annotate`` altogether.

Also not run: dynamic IR drop, crosstalk and noise analysis, and any check of the package or the
board.

kariba_chip24 function at four lanes
====================================

The derivative's source is release 1.1's RTL with ``LANES`` = 4, built as a copy by
``make -f kariba_chip24.mk chip24-src`` (the patches in ``eco/``, then
``derivative/kariba_chip24.patch``). These runs check its function at 24 channels on that copy,
on 2026-12-26 at four threads. The testbench reads ID[7:0] = 4 and takes its vectors from
``tb/vectors/lanes4``, which ``chip24-vectors`` writes from the patched generator.

First synthesis
---------------

The first synthesis of the top (``make -f kariba_chip24.mk chip24-synth``, counted by
``scripts/cell_count.sh`` into ``build/kariba_chip24/reports/cell_count.txt``) reads::

   cells 10408 (buffers 582, ties 16, flops 2206)
   logic_cells 9810
   cell_area_um2 182799 (without buffers 177513)

.. list-table::
   :header-rows: 1

   * - top
     - logic cells
     - source of the figure
   * - release 1.1, three lanes
     - 8,728
     - sign-off of the clean run of f34f9cd (``runs/release_1_1.rst``)
   * - ``kariba_chip24``, plan estimate
     - about 9,500
     - the derivative's plan, as *Kariba-COR design review* (the 24-channel derivative, D1) quotes it
   * - ``kariba_chip24``, first synthesis
     - 9,810
     - ``chip24-synth``

The top came out 3.3% above the plan's estimate.

Testbench at 24 channels
------------------------

``make -f kariba_chip24.mk chip24-bench`` builds ``kariba_tb`` once on the copy and runs the
eleven runs of ``designs/kariba_chip24.json``, ``lms_slope`` among them. All eleven passed::

   workload      5.338 s  BENCH PASS
   FIGURE block_cycles 3651
   FIGURE lms_cycles 185
   code          3.014 s  BENCH PASS
   resets        3.167 s  BENCH PASS
   spi           1.080 s  BENCH PASS
   cs_n          1.447 s  BENCH PASS
   pps_epoch     1.806 s  BENCH PASS
   collisions    4.928 s  BENCH PASS
   slot_edges    2.887 s  BENCH PASS
   lms_limits    5.402 s  BENCH PASS
   lms_slope     7.005 s  BENCH PASS
   FIGURE lms_slope_lowest 1.013
   FIGURE lms_slope_highest 1.013
   limits        2.056 s  BENCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 18 channels
     - ``kariba_chip24``, 24 channels
   * - BLOCK_CYCLES (``FIGURE block_cycles``)
     - 3,651
     - 3,651
   * - LMS_CYCLES (``FIGURE lms_cycles``)
     - 185
     - 185
   * - slope after adaptation, lowest and highest
     - 1.013, 1.013
     - 1.013, 1.013

The lanes work through the block side by side, so BLOCK_CYCLES does not depend on the lane count.
LMS_CYCLES is the longest time from a dump to its weight write in the workload, about three
services of 61 cycles, and it came out the same as at three lanes. None of these eleven runs has
the channels of one slot dump together, which ``lms_coincident`` (below) adds. ``lms_slope`` uses
channels 0 and 6 only.

The ``lms_limits`` run serves one channel of each lane alone after a chip reset, and lane 3 read
61 cycles like the others.

Testbench bad cases
-------------------

``make -f kariba_chip24.mk chip24-bench-cases`` builds a testbench for each case and expects it
to fail with the line below. They are the release's ``bench-cases``, ``eco-bench-case`` and
``eco-bench-write-done`` on the copy, and the early weight write once more in lane 3, which only
the derivative has (``derivative/cases/lms_write_done_early_lane3.sed``). All seven failed as
they should:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - line
   * - ``frame_open_reset``
     - cs_n
     - ``DUMP_MASK reset value after a cut frame resumed 100 ns after the reset: got 0x00ffffff``
   * - ``spi_host_sclk_high_at_cs_n``
     - spi
     - ``CS_N fell with SCLK 1``, ``first SCLK edge of a frame is a falling one``
   * - ``spi_host_cs_n_late``
     - spi
     - ``first SCLK edge 8.00 ns after CS_N fell, 10.0 ns needed``
   * - ``scan_en_raised``
     - spi
     - ``SCAN_EN 1 TEST_MODE 0 in a functional run``
   * - ``lms_no_write``
     - lms_limits, lms_slope
     - ``weights of channel 7 in block 19``, ``weights of channel 0 in block 10``
   * - ``lms_write_done_early``, lane 2
     - lms_limits
     - ``lane 2: LMS_CYCLES 57 with channel 14 alone, expected 61``
   * - ``lms_write_done_early``, lane 3
     - lms_limits
     - ``lane 3: LMS_CYCLES 57 with channel 21 alone, expected 61``

Sign-off function run
---------------------

``make -f kariba_chip24.mk chip24-function`` runs ``signoff run -j 4 signoff/kariba_chip24.toml
--only lock,design,bench,coverage,mutants``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  bench        15 of 15 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 495 s
   figures: bench_block_cycles=3651 bench_lms_cycles=185 bench_lms_slope_lowest=1.013 bench_lms_slope_highest=1.013
   SIGNOFF PARTIAL kariba_chip24 (not signed off): 5 passed; ...

Coverage reached 99.6% of lines and 98.3% of branches. The benches caught 27 of the 30 mutants
drawn over all modules (26 needed) and 17 of the 20 in control logic (14 needed). Release 1.1's
survivor 9, the weight write that ends early in lane 2, is mutant 12 here and fails
``lms_limits``.

Mutant survivors
----------------

Every survivor is the mutation of a survivor already proved equivalent. ``make -f
kariba_chip24.mk chip24-mutant-proofs`` proves them again on the copy with ``tests/mutants/prove.sh``
and the inputs in ``derivative/mutants/``. Where the proof's module is one that the derivative
leaves as it was, the earlier proof's mutation and settings are used unchanged. The two
whole-chip proofs take the same settings on ``kariba_chip24``.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - earlier proof
     - proof here
     - result
   * - 3
     - ``limit[0]`` stuck at 0 in the lower offset limit (``lms_datapath``)
     - ``kariba_chip_eco_4``
     - unchanged
     - 615 pairs in 70 s
   * - 16
     - ``scan_out_gated[3]`` stuck at 0 at ``pad_SCAN_OUT_3``
     - ``kariba_chip_11``
     - top ``kariba_chip24``
     - 44,936 pairs in 61 s
   * - 26
     - ``u_core.dump_valid`` never reset
     - ``kariba_chip_26``
     - top ``kariba_chip24``
     - 44,904 pairs in 58 s
   * - 96
     - ``st_req_q`` of the lane never reset
     - ``kariba_chip_93``
     - unchanged
     - base case of 25 steps in 310 s, induction in 185 s
   * - 108
     - ``elapsed > block_cycles`` stuck at 1 (``buffer_sequencer``)
     - ``kariba_chip_106``
     - unchanged
     - 29 pairs in 0.5 s
   * - 109
     - code memory ``write`` stuck at 0 in ``A_REN`` (``sram_1024x64``)
     - ``kariba_chip_103``
     - unchanged
     - 6,087 pairs in 356 s

The whole run took 372 s, three proofs side by side. Both bad cases clear bit 1 of the offset
limit in place of bit 0, which changes WEIGHT word 21, and both failed on ``offset`` as they
should, on the engine alone and in the whole-chip model of survivors 16 and 26::

   ok   mutant_offset_clamp_early:   Unproven $equiv ... \offset_gold [1] \offset_gate [1]
   ok   mutant_offset_clamp_early_chip24:   Unproven $equiv ... \u_core.u_lms.u_datapath.offset_gold [1] ...

Unit benches
------------

``make -f kariba_chip24.mk chip24-unit`` runs the lane's bench, the LMS engine's bench at
``LANES`` = 4, the smoke test and the lint of ``kariba_chip24``. Each bad input must fail with
its own line, and every step runs even after a failure.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - lane bench
     - passed, ``PASS 14 dumps and 4 channel states match the model``
   * - lane bench, ``--wrong``
     - failed as it should, ``FAIL DUMP slot 0 record 0 word 3: 00000043, expected 00000042``
   * - LMS engine at four lanes (``sim wrong ungated silent model``)
     - passed, ``TEST PASSED: 86 scenarios``, the three bad inputs fail, 295 updates match the model
   * - smoke test
     - failed, see below
   * - smoke test, ``--wrong`` (``store_arbiter_unlocked_host``)
     - failed, but not with its own line, see below
   * - lint
     - failed, see below
   * - lint, ``--wrong`` (``pps_latch_narrow``)
     - failed as it should, ``%Warning-WIDTHEXPAND`` on ``pps_latch.sv``

The smoke test first failed twice::

   FAIL store space above the last lane: 0x12345678, expected 0x00000000
   FAIL no host word passed between the words of a weight burst

The first is the test's own address. It wrote 0x4000 as the space above the last lane, which is
lane 3's store at four lanes, so the word read back. The test now takes the address from its
``LANES`` (``derivative/kariba_chip24.patch``) and passes that check. The second is not a matter
of lanes. The weight-burst check dates from release 1.0's engine, which wrote four WEIGHT words
under the store lock. Release 1.1's engine writes WEIGHT word 21 alone without a lock, and the
test's channels, whose weights ``w[4..6]`` and ``w[9..15]`` are not 0, leave the offset rule
without a write anyway. The release 1.1 sources with three lanes fail it in the same way
(``LMS_CYCLES 0, 0 weight bursts``), and release 1.0.1's pass it (41 weight bursts). It stays
open here.

The same cause hides the smoke test's bad input, a store arbiter that sends host words unlocked
inside a weight burst. On release 1.0.1's sources it fails with ``FAIL lane 0: unlocked request
0x0fe inside a weight burst``. With no locked burst at all that line cannot come, so the smoke
test does not check the arbiter's lock path on release 1.1's sources or here.

The lint stops at Verilator on three findings in release 1.1's engine::

   %Warning-UNUSEDSIGNAL: rtl/top/lms_datapath.sv:78:23: Bits of signal are not used: 'height_sum'[0]
   %Warning-UNUSEDSIGNAL: rtl/top/lms_datapath.sv:81:23: Bits of signal are not used: 'amplitude_sum'[0]
   %Warning-UNUSEDSIGNAL: rtl/top/lms_datapath.sv:103:23: Bits of signal are not used: 'correction_rounded'[21:20]

The release 1.1 sources give the same three at three lanes, and release 1.0.1's sources give one
(``projection_scaled``), so none comes from the fourth lane. Yosys's elaboration and check of
``kariba_chip24``, run on its own, found no problem. This stays open as well.

Coincident dumps
----------------

In the workload the engine never finds more than three channels waiting, so its LMS_CYCLES of
185 says nothing about a slot in which every lane dumps at once (*Kariba-COR design review*,
review of the derivative's specification, R2). The ``lms_coincident`` run covers that case. Every
channel runs the offset update with its epoch on sample 64 (s + 1) of every other block, where s
is its slot, so the four channels of a slot dump in the same cycle and all 24 are due in the same
block. The last service of a slot ends before the next context window, so no store wait is
expected. The run and its vectors are in ``derivative/kariba_chip24.patch``.

The bench aims one LMS_PENDING read at the dumps of each slot. The first reads close in on the
cycle in which the dumps arrive, and the rest follow the queue as it drains. Every read must show
only the slot's channels, with the highest numbered still waiting. At least one read must find
all four pending, and LMS_CYCLES must stay within 4,096 and within the specification's 376 cycles
for four services with every store wait (*Kariba-COR 24-channel derivative*, LMS cycle budget).
Every region is compared with the model at the end.

``make -f kariba_chip24.mk chip24-bench-coincident`` builds the run and the two bad cases below
side by side. Its three targets were run with ``CHIP24_SRC`` on a copy made in the same way from
these patches, with vectors from its own generator::

   lms_coincident  3.475 s  BENCH PASS
   FIGURE lms_pending_largest 4
   FIGURE lms_cycles 244

.. list-table::
   :header-rows: 1

   * - figure
     - workload
     - lms_coincident
     - limit
   * - LMS_CYCLES (``FIGURE lms_cycles``)
     - 185
     - 244
     - 376 (four services with every wait), 4,096
   * - channels pending at once (``FIGURE lms_pending_largest``)
     - not read
     - 4
     - 4

LMS_CYCLES came out at exactly four services of 61 cycles, two below the review's estimate, so
the engine takes the next channel in the cycle after a write ends. Some of the 28 reads, with
the bench's aim in cycles after the dump sample reaches the lanes (which includes the read's own
delay):

.. list-table::
   :header-rows: 1

   * - aim
     - slot
     - LMS_PENDING
     - pending
   * - 33
     - 4
     - 0x000000
     - 0
   * - 34
     - 3
     - 0x208208
     - 4
   * - 54
     - 0
     - 0x041040
     - 3
   * - 114
     - 3
     - 0x208000
     - 2
   * - 174
     - 0
     - 0x040000
     - 1
   * - 234
     - 3
     - 0x000000
     - 0

All four channels are pending for one cycle, until the engine takes channel s, and lane 3's
channel leaves the queue last.

Both bad cases edit the LMS engine and failed the run as they should:

.. list-table::
   :header-rows: 1

   * - case
     - line
   * - ``lms_start_every_128`` (``derivative/cases/lms_start_every_128.sed``), a channel taken only
       on every 128th cycle
     - ``LMS_CYCLES 548 with 4 channels due in each slot, more than 4 x (61 + 33) = 376``
   * - ``lms_three_lanes`` (``derivative/cases/lms_three_lanes.sed``), no dump of lane 3 taken
     - ``LMS_PENDING 0x020800 40 cycles from the dumps of slot 5, expected the last channels of
       0x820820``, then ``at most 3 channels seen pending in 28 reads, 4 lanes dump together`` and
       the weights of lane 3's channels

The slow engine still reads LMS_CYCLES well within 4,096, so only the budget of 376 catches it.
Each of the three builds took about 9 minutes (538 to 550 s side by side, one compiler process
each), and each run about 3.5 s.

The run is the twelfth of ``designs/kariba_chip24.json``, the most that sign-off takes. On one
build, at four runs at a time, all twelve passed in 10.9 s, and their wall times add up to
37.3 s, 3.4 s of it ``lms_coincident``. The eleven runs took 29.0 s in sign-off's own bench
check (``chip24-function`` above), so twelve should take about 32.5 s of the 40 s that it allows.

Not run
-------

Gate-level simulation and the rest of sign-off, the LMS engine's bench at three and five lanes
on this copy (``make eco-unit`` runs them on release 1.1's copy, whose engine is the same).
``lms_coincident`` ran at four lanes only, although the generator writes its vectors for three
and five. ``chip24-bench`` and sign-off's bench check have not yet run with the twelfth run.

kariba_chip24 clean run
=======================

One ``make -f kariba_chip24.mk chip24-signoff NUM_CORES=8 CHIP24_SIGNOFF_FLAGS=--record`` of
62ae5f6, in a clean clone with an empty build folder, on 2026-12-27 from 00:07 to 04:12 (4 h
05 min). The RTL and bench are those of the freeze (924ea88, applied as ``eco/`` and
``derivative/kariba_chip24.patch``), and the flow is that of the second pass (3982ac0, a buffer
under every sample-buffer read pin). The invocation built the lane and its views, ran the lane's
sign-off and the derivative's RTL checks beside the derivative's flow, took the derivative from
synthesis to GDS with seal ring and fill, ran ``signoff run`` on it, its own checks and its
hand-off. ``make -f kariba_chip24.mk chip24-route-image`` drew ``runs/kariba_chip24_routed.png``
from its filled GDS afterwards.

Verdicts
--------

::

   SIGNOFF PASS corr_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS kariba_chip24: 30 passed; not applicable: frozen, rebuilt, faults, record

The lane's run compares release 1.1's record (``PASS record 16 of 16``); ``--record`` went to the
derivative's run only and renewed its 19 rows of ``runs/signoff.csv``. Both levels are signed off
in both modes (func and scan shift, slow and fast). The invocation's exit status is 2, because
``chip24-unit`` fails as listed in ``signoff/pending`` (rows ``chip24_smoke`` and ``chip24_lint``):
the top's smoke bench stops on ``FAIL no host word passed between the words of a weight burst``,
and Verilator's lint on the three unused bits of release 1.1's engine. ``chip24-bench-cases`` and
``chip24-mutant-proofs`` passed. Every own check passed and the hand-off ended ``MANIFEST PASS: 49
files, 0 failure(s)``.

Sign-off of the derivative (eight jobs, 03:10 to 03:49)::

   PASS  electrical   19 of 19 items passed, 97 s
   PASS  slack        39 of 39 items passed, 98 s
   PASS  corners      12 of 12 items passed, 98 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  routing      5 of 5 items passed, 795 s
   PASS  power        4 of 4 items passed, 813 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1113 s
   PASS  lvs          25 of 25 items passed, 1317 s
   PASS  drc          3 of 3 items passed, 2324 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=3651 bench_lms_cycles=185 bench_lms_slope_lowest=1.013
     bench_lms_slope_highest=1.013 bench_lms_pending_largest=4 synth_cells=10444
     die_area_um2=8.5143e+06 core_area_um2=4.8731e+06 cell_area_um2=2.7514e+05
     wire_length_um=1.4721e+06 power_mw=61.934 period_ns=9.775 setup_slack_ns=0.25425
     hold_slack_ns=0.059763 timed_endpoints=11878 exceptions=17 excepted_endpoints=2352
     max_delays_ns=9.775 multicycles=8

The other passing checks are lock, design, size, structure, crossings, antenna, placement,
parasitics, equiv, clocks, constrained, sdc, grid, exceptions, rtl, coverage, macros, levels and
goals. Sign-off's exceptions check names the multicycle and false paths at lines 47, 48, 59 and 60
of ``constraints/kariba_chip24.sdc`` as needing the project's proof or assertion. They are the
chip's, between clocks: the converter's multicycle rests on the ``capture_phase`` assertion in
``sample_capture``, and CS_N's against the falling SCLK edge on the testbench's SPI mode 0
assertions (``tb/kariba_tb.sv``), which every bench run of this sign-off passed.

The routed report (``chip24-routed-report``, extracted parasitics, propagated clocks)::

   6_final, mode func, corner slow        setup WNS 0.435 ns, hold WNS 0.172 ns
   6_final, mode scan_shift, corner slow  setup WNS 0.254 ns, hold WNS 0.172 ns
   6_final, mode func, corner fast        setup WNS 6.036 ns, hold WNS 0.060 ns
   6_final, mode scan_shift, corner fast  setup WNS 5.751 ns, hold WNS 0.060 ns

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat utilization
     - 51.9%: top 269,819 um2, four lanes of 342,835 um2, 1,708,270 um2 of SRAMs and halos; square
       side at 52% 2,206 um (73 steps of 30.24 um, the frozen outline)
   * - flat timing
     - func slow setup +0.359 ns, hold +0.172 ns; func fast hold +0.060 ns; scan shift slow setup
       +0.254 ns, fast hold +0.060 ns
   * - port-register skew
     - PORT_SKEW PASS at 656 pairs: -0.284 to +0.226 ns at slow (lane 0's ``bc_data[20]`` the
       closest to the 0.3 ns bound), -0.107 to +0.108 ns at fast
   * - grid electromigration
     - GRID_EM PASS held to 80%, on this run's sign-off IR currents: VSS Metal1 59.8% at
       (2,562.6, 1,383.5), VDD Metal1 42.7%
   * - bus plan
     - BUS_PLAN PASS, 22 rows; tightest setup +0.647 ns (arbiters to the LMS engine), bank 0 and
       bank 1 read data +2.772 and +2.912 ns with 0.208 and 0.226 ns transitions, bank 1's write
       path hold +0.639 / +0.210 ns at slow / fast
   * - exceptions
     - every exception of func and of scan shift matches at least one endpoint
   * - scan shift simulation
     - SCAN PASS, chains of 2,901, 2,902, 2,897 and 2,898 flops, 0 errors
   * - four-state reset
     - RESET PASS after 4,051 checks, on the RTL and on the netlists
   * - lane latency (routed netlist, zero delay)
     - LATENCY PASS, +5 in every lane and slot
   * - bonding
     - BONDING PASS, 52 wires within 3,000 um and 50 degrees, in order; longest ADC_D[2] 2,587 um,
       widest ADC_D[3] 47.2 degrees

Repeatability
-------------

- The lane's ``6_final.odb`` is md5 539bb16c, the database of every clean build of release 1.1.
- Every derivative database from synthesis to ``6_final.odb`` (md5 35a694b2) is byte-identical
  to the second pass's, which ran global routing to GDS at ten threads and placement at eight:
  detailed routing and the five closure sessions gave the same result at eight and ten threads.
- A second build of 62ae5f6 at eight threads in a clean clone of its own (``make -f
  kariba_chip24.mk chip24``, the lane copied from this run, 01:16 to 04:08, beside this run) gave
  byte-identical databases at every stage, ``6_final.odb`` and ``6_final.v`` included. Its GDS
  files differ from this run's only in their time stamps: ``strmcmp`` of the two filled GDS
  files reports no difference. Its parasitics differ only in the ``*DATE`` line.

Stage times
-----------

From ``build/signoff24_logs/stage_times.txt`` of this run (eight threads; the RTL checks and the
lane's sign-off beside the derivative's flow, and a second build beside from 01:16):

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
   * - lane to GDS with its views (release 1.1's ``make lane lane-views``)
     - 00:34:10
     - 26 min 45 s
   * - derivative synthesis to placement
     - 00:38:26
     - 4 min 16 s
   * - clock tree and global route
     - 00:41:17
     - 2 min 51 s
   * - detailed route
     - 01:24:48
     - 43 min 31 s
   * - five closure sessions and the final database
     - 03:02:04
     - 1 h 37 min
   * - seal ring, fill and routed reports
     - 03:10:44
     - 8 min 40 s
   * - derivative sign-off
     - 03:49:33
     - 38 min 49 s
   * - own checks
     - 04:09:19
     - 19 min 46 s
   * - hand-off
     - 04:12:18
     - 2 min 59 s

The lane's sign-off and the RTL checks had ended before the derivative's GDS was written.

What failed or went unchecked
-----------------------------

- ``chip24-unit``: the top's smoke bench and lint fail on release 1.1's engine (pending rows
  ``chip24_smoke`` and ``chip24_lint``), so the invocation ends with status 2 although both
  sign-off runs pass.
- Repeatability was checked at eight threads (two builds) and, from global routing on, at ten;
  other thread counts were not tried.
- The lane's port-register skew at slow still comes within 0.016 ns of the 0.3 ns bound on lane
  0's ``bc_data[20]``.
- The closure sessions leave macro pins alone in their capacitance step, which is why the read
  buffers sit in the placement stage.
- ``signoff run --release`` was not part of the invocation. It was run afterwards on the same
  build (``signoff run -j 4 signoff/kariba_chip24.toml --release``, 04:02 to 04:54, beside CI):
  ``SIGNOFF PASS kariba_chip24: 31 passed; not applicable: frozen, rebuilt, faults``, the record
  compared (21 of 21). The locked limits have no outline goal on ``die_area_um2`` yet, so this
  is no release of the derivative; its release waits for that goal. The top's smoke bench and
  lint misses are project rows of ``signoff/pending`` and are not items of this run.

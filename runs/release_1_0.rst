Release 1.0
===========

Release 1.0 is commit 26fa2da. We ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of it, with an empty build folder of its own, on a machine with 15 cores and 48 GB.
It ran from 22:42:31 to 01:05:00 UTC (142 minutes). The lane was built from RTL to GDS with its
views, and the lane's ``signoff run`` then went beside the chip's flow while the RTL checks went
beside both. The chip was built from synthesis to the sealed and filled GDS, followed by the
chip's ``signoff run``, the project's own checks and ``make handoff``. ``signoff run --release``
ran afterwards at each level on the same build. ``--record`` rewrote ``runs/signoff.csv`` in the
clone, so the hand-off manifest and the bus plan name the commit as ``26fa2da-dirty``. No other
file changed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run``
     - ``signoff run --release``
   * - ``corr_lane``
     - SIGNOFF PASS, 28 passed (frozen, rebuilt, levels, goals, faults and record not applicable)
     - SIGNOFF PASS, 29 passed (record passes)
   * - ``kariba_chip``
     - SIGNOFF PASS, 30 passed (frozen, rebuilt, faults and record not applicable)
     - SIGNOFF PASS, 31 passed (frozen, rebuilt and faults not applicable)

.. list-table::
   :header-rows: 1

   * - figure
     - ``corr_lane``
     - ``kariba_chip``
   * - setup slack, slow, func
     - +0.419 ns
     - +0.111 ns
   * - setup slack, slow, scan shift
     - +30.644 ns
     - +0.527 ns
   * - hold slack, worst corner and mode
     - +0.064 ns (fast)
     - +0.051 ns (fast)
   * - power on the bench's workload
     - 11.86 mW
     - 50.07 mW
   * - static IR drop
     - 0.91 mV (0.08%)
     - 12.8 mV (1.07%)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - logic cells, all levels
     - 14,875
     - 10,048 at the top, 54,673 in all
   * - die
     - 941.76 x 941.22 um
     - 2,645.76 um square (7.000 mm2)
   * - endpoints under exceptions
     - 0
     - 2,215 of 10,475

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane-checks
     - passed
   * - chip-bonding
     - BONDING PASS, 52 wires within 3,000 um and 50 degrees, in order
   * - scan-sim
     - SCAN PASS, chains of 2,839, 2,839, 2,837 and 485 flops
   * - reset-sim, reset-sim-netlist
     - RESET PASS after 4,051 checks, on the RTL and on the netlists
   * - latency-sim
     - LATENCY PASS, +5 cycles in every lane and slot (routed netlist, zero delay)
   * - flat-utilization
     - 53.4% at the fixed outline (52% target at RTL freeze)
   * - flat-timing
     - func slow setup +0.111 ns, hold +0.154 ns; func fast setup +5.944 ns, hold +0.051 ns;
       scan shift slow setup +0.528 ns; scan shift fast hold +0.051 ns
   * - port-register skew
     - 492 pairs, -0.293 to +0.257 ns slow, -0.236 to +0.232 ns fast (bound 0.3 ns)
   * - grid-em
     - GRID_EM PASS at both levels on the sign-off run's workload currents (chip worst VSS Metal1
       92.0% at (2,290.4, 1,315.4) um, lane worst Metal1 11.3%)
   * - bus-plan
     - BUS_PLAN PASS, tightest setup +2.719 ns (readout to MISO pad, slow)
   * - exceptions
     - func 11 exceptions over 704 endpoints, scan shift 3 over 1,511, every one matched
   * - check-layout-cases
     - every bad case failed as expected
   * - bench-slope, bench-cases, lms-unit
     - passed
   * - mutant-proofs
     - see below
   * - handoff
     - MANIFEST PASS, 49 files

The grid check reads the sign-off run's IR currents when they exist, so the release run did not
repeat the vector-less estimate. We ran ``scripts/grid_em.py`` afterwards on the estimate's
currents (20% activity, typical corner), which the same run had written: GRID_EM PASS, chip
worst VSS Metal1 22.0% and TopVia1 52.0%, lane worst Metal1 14.2%. The workload draws 50 mW
against the estimate's 125 mW, yet reads four times the estimate's current on the same Metal1
rails. The likely cause is that sign-off's IR run ties every shape of a cell's supply pin to the
grid, which joins neighbouring rails through the cells. Our own solver keeps only the rail shape
of each pin, so we count the 92.0% as an upper bound.

The chip's ECO stage took five sessions on the routed database:

.. list-table::
   :header-rows: 1

   * - session
     - change
   * - decap
     - 42,564 decoupling cells in the empty row sites
   * - func
     - 185 cells added or resized for slew and capacitance, among them eight ``sg13g2_buf_4`` ahead
       of the far loads of drivers already at their largest size (the host's channel-enable
       flops ``active[10]``, ``[13]`` to ``[16]``, a spine flop, a station flop and a hold cell)
   * - timing
     - 53 cells added or resized, 47 of them hold buffers
   * - scan
     - five delay cells at scan data pins short of 0.05 ns on the extraction (worst
       ``enable_next[12]`` at -0.041 ns), then eight hold buffers
   * - scan again
     - no path under the margin, nothing changed

The fill put 127,472 um2 of Activ and 292,642 um2 of GatPoly outside the cells, and the Metal2
top-up added 119,408 squares of 1 um. Sign-off's DRC, with the kit's density rules, found no
violation.

Against the last signed-off chip
--------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - chip of 2f75804 (checkout build)
     - release 1.0
   * - verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF PASS, 30 passed
   * - global GatPoly density (GFil.g)
     - 13.9%, open
     - passes
   * - Metal2 density in the crossing's windows (M2Fil.h)
     - 24.7% and 23.8%, open
     - passes
   * - worst output capacitance
     - 650 fF against 600, open
     - passes
   * - hold, scan shift, fast
     - -0.047 ns, open
     - +0.051 ns
   * - setup, func, slow
     - +0.077 ns
     - +0.111 ns
   * - grid EM on the workload
     - 203%, open
     - 92.0%

What failed or went unchecked
-----------------------------

``make signoff`` ended with exit status 2, because ``mutant-proofs`` failed. Its seven proofs
passed (kariba_chip 103 in 416 s and corr_lane 26 in 428 s were the longest), but the target
read its four cases as missing. Each job wrote its status after the proof with the shell's
``-e`` in force, so a case that failed as it must ended its job before the status was written.
The case logs show each case failing with its expected line (``sums_gold``, ``proof did
fail``, ``st_rdata_gold`` and ``code_enable_running_gold`` unproven). fded4ca mends the target.
``make mutant-proofs`` then ran in a fresh clone of 62f53fd, which adds the proofs of chip 93
and lane 96 and their two cases, from 01:09 to 01:18 UTC. All nine proofs passed and all six
cases failed as they must (exit status 0). The longest proofs were kariba_chip 103 and
corr_lane 26 at 452 s each, with 16 solvers sharing 15 cores beside the chip's release check.

Repeat at c9209e9
-----------------

``make signoff`` ran once more in a fresh clone of c9209e9 (the same flow and RTL, with the
mutant target mended, the proofs of chip 93 and lane 96 for short bursts, and the MISO row in
``signoff/pending``), with ``NUM_CORES=8`` and ``--record``, from 01:24:49 to 03:52:00 UTC
(147 minutes, beside CI and the mutant proofs). Both levels gave SIGNOFF PASS again (lane 28,
chip 30), and ``signoff run --release`` gave SIGNOFF PASS at both (lane 29, chip 31). The RTL checks, the mutant proofs,
scan, reset, latency, bonding, grid EM, bus plan, exceptions, the bad cases and the hand-off all
passed. ``make signoff`` still ended with exit status 2, because the port-register skew of
``make flat-timing`` failed at slow::

   FAIL skew: out of u_core.gen_lane[1].u_lane at u_core.gen_lane[1].u_lane/st_accept is -0.334 ns, over 0.300 ns
   FAIL skew: out of u_core.gen_lane[2].u_lane at u_core.gen_lane[2].u_lane/st_rvalid is -0.336 ns, over 0.300 ns
   PORT_SKEW FAIL: 5 check(s)

The lane and the chip up to its placement are identical in both runs, byte for byte. The two runs
part in detailed routing, whose first pass assigned 14,546 and 14,582 vertical wires, and from
there on every stage differs (183 cells in the func ECO session against 185, seven scan-hold
delay cells against five). The detailed router with 8 threads does not repeat exactly on this
chip, so a figure of this flow can move between two clean runs. Here the chip's setup moved from
+0.111 to +0.214 ns and hold from +0.051 to +0.052 ns, while the skew at slow went from -0.293 to
-0.336 ns. The worst pairs are the lanes' ``st_accept`` and ``st_rvalid`` into the top's arbiter
registers, whose clock arrives 0.31 to 0.34 ns before the lanes' own at slow. The skew bound of
release 1.0 therefore rests on 7 ps of margin and is listed as open.

.. list-table::
   :header-rows: 1

   * - figure
     - 26fa2da (release 1.0)
     - c9209e9 (repeat)
   * - chip setup, func slow
     - +0.111 ns
     - +0.214 ns
   * - chip hold, fast
     - +0.051 ns
     - +0.052 ns
   * - port-register skew, slow
     - -0.293 to +0.257 ns
     - -0.336 to +0.325 ns, fails
   * - port-register skew, fast
     - -0.236 to +0.232 ns
     - -0.263 to +0.274 ns
   * - chip power, IR drop
     - 50.07 mW, 12.81 mV
     - 50.07 mW, 12.81 mV
   * - grid EM, chip worst on the workload
     - 92.0%
     - 91.9%
   * - bus plan, tightest setup
     - +2.719 ns (readout to MISO pad)
     - +3.020 ns (readout to MISO pad)
   * - endpoints under exceptions
     - 2,215
     - 2,213

CI (``.ci/run`` with an empty HOME) passed its 10 steps in a fresh clone of c9209e9, from 01:40 to
02:02 UTC.

Open after this run, or closed since:

* The MISO false path in scan shift has neither a proof nor an assertion. A real budget misses
  by 0.42 ns at slow (``constraints/README.rst``).
* Mutants chip 93 and lane 96 were proven here only for locked store bursts of at most six and
  three cycles. After this run, dc743fa proves both for the top's full limit of 12 cycles:
  ``make mutant-proofs`` in a fresh clone of dc743fa, from 02:13 to 03:55 UTC, passed all nine
  proofs (chip 93 in 1,254 s, lane 96 in 6,135 s against its limit of 7,200 s), and all six cases
  failed as they must.
* Port-register skew passes here with 7 ps of margin at slow and fails in the repeat run above.
* The third review of the LMS update leaves P1 to P3 open (``doc/design_review.rst``).
* The lane-latency simulation is zero-delay on the routed netlist. Static timing covers the
  delays.

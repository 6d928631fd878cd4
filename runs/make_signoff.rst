make signoff from a clean clone
===============================

``make signoff`` was run in a fresh clone of c6f102f, with an empty build folder of its own and
``NUM_CORES=6``, from 08:48 to 11:25 UTC (156 minutes, 688 CPU minutes). It built the lane from
RTL to GDS with its views, ran ``signoff run`` on the lane, built the chip from synthesis to the
filled GDS, ran ``signoff run`` on the chip, and then the project's own checks. The command ended
with exit status 2 because ``layout-checks`` failed on the two items that ``signoff/pending``
lists at that commit.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - lane, RTL to GDS and views
     - built
   * - ``signoff run signoff/corr_lane.toml``
     - SIGNOFF PASS, 28 passed (lock, frozen, rebuilt, levels, goals and faults not applicable)
   * - chip, RTL to filled GDS
     - built, with the same ECO counts as the checkout's build
   * - ``signoff run signoff/kariba_chip.toml``
     - SIGNOFF OPEN, 29 passed, open: constrained (the CS_N ``tool:`` row)
   * - lane-checks (placed floorplan and constraints)
     - passed
   * - chip-bonding
     - BONDING PASS, 52 wires within 3,000 um and 50 degrees, in order
   * - scan-sim
     - SCAN PASS, chains of 2,828, 2,829, 2,828 and 481 flops
   * - reset-sim, reset-sim-netlist
     - RESET PASS after 4,051 checks, on the RTL and on the netlists
   * - latency-sim
     - LATENCY PASS, +5 cycles in every lane and slot
   * - layout-checks
     - failed: flat utilization 41.6% against 52%, port-register skew 1.24 to 1.33 ns (slow)
       and 0.57 to 0.61 ns (fast) against 0.3 ns. Flat timing, grid EM and bus plan passed.
   * - check-layout-cases
     - every bad case failed as expected

The sign-off figures equal those of the checkout's own build of the same flow (``runs/signoff.csv``),
so the build repeats exactly with the thread count pinned::

   corr_lane    setup_slack_ns=0.36082 hold_slack_ns=0.080223 power_mw=11.324 synth_cells=16292
   kariba_chip  setup_slack_ns=0.046586 hold_slack_ns=0.051062 power_mw=47.641 synth_cells=10186
   flat func slow: setup WNS 0.047 ns, TNS 0.000 ns, hold WNS 0.174 ns
   flat func fast: setup WNS 5.942 ns, TNS 0.000 ns, hold WNS 0.030 ns
   bus readout to SPI bridge      slack   4.444 ns, transition 1.168 ns, 8 repeaters

This run predates the lane clock branch (``kariba_chip_lane_clock.rst``) and the ECO's
capacitance step. Those two changes were rebuilt in the checkout from the clock tree on, not from
a clean clone. ``--record`` was not given to the clone's sign-off runs, so their figures are
quoted here and not in ``signoff.csv``.

Second run, after the lane clock branch
---------------------------------------

``make signoff`` was run again in a fresh clone of 7cb5ca9 with ``NUM_CORES=10``, from 11:57 to
13:46 UTC (109 minutes). The lane gave SIGNOFF PASS (28 passed) and the chip SIGNOFF OPEN
(29 passed, the CS_N tool row). Scan, reset, latency, bonding, flat timing, grid EM, bus plan
and the bad cases passed, and ``layout-checks`` failed on flat utilization (41.6%) and on
port-register skew at the slow corner, as ``signoff/pending`` lists. The figures equal the
checkout's build of the same flow::

   kariba_chip  setup_slack_ns=0.16886 hold_slack_ns=0.054469 power_mw=47.779 synth_cells=10186
   flat func slow: setup WNS 0.169 ns, TNS 0.000 ns, hold WNS 0.170 ns
   flat func fast: setup WNS 5.979 ns, TNS 0.000 ns, hold WNS 0.054 ns
   bus readout to SPI bridge      slack   4.016 ns, transition 1.301 ns, 8 repeaters

Release 1.0.1
=============

Release 1.0.1 is commit a6006c2: the flow, constraints and RTL of 0e54114, with the mutant
proofs of the section "Mutant proofs on a shared machine" below. It changes the flow, the
constraints and the lane's pin plan of release 1.0, not the RTL.

Closing runs
------------

We ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` three times on 2026-12-25, each in a
fresh clone of a6006c2 with an empty build folder of its own, side by side on one machine with 15
cores and 48 GB, beside model studies on two processes, testbench builds on two, and from 21:18 a
trial of the release 1.1 ECO at four threads. Runs A and B started at 19:09 and 19:10 UTC
and C at 19:26, so that the three runs' mutant proofs did not all reach their largest memory at
once. Run A ended at 23:29 (259 minutes), B at 23:29 (258) and C at 23:41 (254).
Each gave SIGNOFF PASS at the lane (28 checks) and at the chip (30 checks). Every own check passed
in each, the mutant proofs included, ``make handoff`` wrote its 49 files (MANIFEST PASS), and
``make signoff`` ended with status 0. ``make release-check`` on run A's build, started once run
A's chip sign-off had ended (23:14 to 23:44, beside its own checks), gave SIGNOFF PASS at the lane (29 checks) and at the chip (31 checks).

The proofs that had failed in earlier sets of runs passed in all three, in wall-clock time (A, B, C):

.. list-table::
   :header-rows: 1

   * - proof
     - run A
     - run B
     - run C
   * - lane mutant 96, base case and induction
     - 605 s and 2,642 s
     - 586 s and 2,568 s
     - 714 s and 1,820 s
   * - chip mutant 93, base case and induction
     - 753 s and 453 s
     - 779 s and 453 s
     - 845 s and 557 s
   * - ``corr_lane_26``
     - 909 s
     - 857 s
     - 958 s

``corr_lane_26`` ran past 900 s of wall-clock time in runs A and C, which the limit of release
1.0.1's first runs would have failed. Its limit now counts processor time.

The figures of the three runs:

.. list-table::
   :header-rows: 1

   * - figure
     - run A
     - run B
     - run C
     - spread
   * - lane setup slack, slow
     - +0.333 ns
     - +0.333 ns
     - +0.333 ns
     - 0.000 ns
   * - lane hold slack
     - +0.037 ns
     - +0.037 ns
     - +0.037 ns
     - 0.000 ns
   * - chip setup slack, slow, func
     - +0.157 ns
     - +0.157 ns
     - +0.157 ns
     - 0.000 ns
   * - chip setup slack, slow, scan shift
     - +0.610 ns
     - +0.610 ns
     - +0.610 ns
     - 0.000 ns
   * - chip hold slack, fast
     - +0.051 ns
     - +0.051 ns
     - +0.051 ns
     - 0.000 ns
   * - chip power on the workload
     - 49.40 mW
     - 49.40 mW
     - 49.40 mW
     - 0.00 mW
   * - chip cell area
     - 254,869 um2
     - 254,869 um2
     - 254,869 um2
     - 0 um2
   * - port-register skew, slow
     - -0.194 to +0.122 ns
     - -0.194 to +0.122 ns
     - -0.194 to +0.122 ns
     - 0.000 ns low, 0.000 ns high
   * - port-register skew, fast
     - -0.167 to +0.187 ns
     - -0.167 to +0.187 ns
     - -0.167 to +0.187 ns
     - 0.000 ns low, 0.000 ns high

The databases of the three runs are byte-identical to each other and to run A of 0e54114 below:
``corr_lane/6_final.odb`` (md5 539bb16c...), ``kariba_chip/5_route.odb`` (7602642d...),
``6_0_decap.odb`` (38cd9179...), ``6_0_eco.odb`` (90fbf75b...), ``6_0_timing.odb`` (24748dfa...)
and the final chip (``6_1_fill.odb`` and ``6_final.odb``, 4924f968...). The spread of setup, hold,
skew, power and area between the runs is therefore zero. Only the run times and the proofs' times
move with the load.

Runs of 0e54114
---------------

We first ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` three times,
each in a fresh clone of 0e54114 with an empty build folder of its own, side by side on one
machine with 15 cores and 48 GB. The runs are called A, B and C below.

Run A ran from 06:58 to 11:36 UTC (278 minutes, with B and C beside it from 07:56). Its
``signoff run`` gave SIGNOFF PASS at the lane (28 checks) and at the chip (30 checks), every own
check passed, and ``make handoff`` wrote 49 files (MANIFEST PASS). ``make signoff`` ended with
status 0, the mutant proofs included. ``make release-check`` on run A's build then gave SIGNOFF PASS at the lane (29 checks) and at the chip (31 checks). CI (``.ci/run`` in a clean clone of 0e54114 with an empty HOME) passed its 10 steps. Runs B and C ran from 07:56 to 12:56 and 12:57. Each gave SIGNOFF PASS at the lane (28 checks) and
at the chip (30 checks) with sign-off figures equal to A's line for line, and every own check
passed in both except ``make mutant-proofs``: in each, the proof of lane mutant 96 timed out at its
7,200 s limit and that of chip mutant 93 at its 1,800 s limit, so ``make signoff`` ended with
status 2. The proofs read the RTL only, which all three runs share, and in run A they passed in
6,910 s and 1,268 s (6,135 s and 1,254 s alone on the machine at dc743fa). B and C started their
proofs with run A's flow and a trial flow on the same 15 cores, so the two proofs got less of a
core than in A. Lane 96's proof had too little margin on its limit for a machine shared by three runs, and
the section "Mutant proofs on a shared machine" gives the fix.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.0.1, run A
   * - lane setup slack, slow
     - +0.419 ns
     - +0.333 ns
   * - lane hold slack
     - +0.064 ns
     - +0.037 ns
   * - lane power
     - 11.86 mW
     - 11.73 mW
   * - chip setup slack, slow, func
     - +0.111 ns
     - +0.157 ns
   * - chip setup slack, slow, scan shift
     - +0.527 ns (MISO cut)
     - +0.610 ns (MISO timed, +0.971 ns)
   * - chip hold slack, fast
     - +0.051 ns
     - +0.051 ns
   * - chip power on the bench's workload
     - 50.07 mW
     - 49.40 mW
   * - static IR drop, chip VSS
     - 12.8 mV (1.07%)
     - 12.7 mV (1.06%)
   * - chip cell area
     - 254,128 um2
     - 254,869 um2
   * - endpoints under exceptions
     - 2,215
     - 2,212 (the MISO false path is gone)
   * - port-register skew, slow
     - -0.293 to +0.257 ns
     - -0.194 to +0.122 ns
   * - port-register skew, fast
     - -0.236 to +0.232 ns
     - -0.167 to +0.187 ns
   * - flat utilization
     - 53.4%
     - 53.4%
   * - grid electromigration, worst on the workload
     - VSS Metal1 92.0%
     - VSS Metal1 98.8%, at the channel's east end (2,290, 1,315 um)
   * - scan chains
     - 2,839, 2,839, 2,837, 485
     - 2,839, 2,839, 2,837, 485
   * - reset simulation
     - 4,051 checks
     - 4,051 checks
   * - lane latency
     - +5 cycles
     - +5 cycles
   * - bonding and pad order
     - PASS
     - PASS

The lane's slack fell because its read-side pins moved. Both levels still meet every limit.

Where the runs parted
---------------------

Two clean runs of release 1.0 (26fa2da and c9209e9, same flow) gave different chips, and a third
stopped in the ECO. We compared the databases of the first two stage by stage.

- Up to placement (``3_place.odb``) the files were byte-identical.
- After the clock tree (``4_1_cts.odb``) the files differed, but their DEF was identical. The
  difference was in object numbers: ``hold2978`` was instance 13890 in one run and 13926 in the
  other, and ``clkbuf_port_0_lead_6`` 13896 and 13900. The nets of the new buffers differed the
  same way.
- After global routing (``5_1_grt.odb``) the DEF differed only in the order of the VDD net's
  connections. The guides (``route.guide``) were identical.
- The detailed router with 8 threads on one run's ``5_1_grt.odb`` gave 14,546 vertical wires in
  its first pass twice, and on the other run's 14,582. It repeats on one database, and turns the
  different numbering into a different routing.

The cause was in ``flow/kariba_chip/lane_clock.tcl``. It freed the clock buffers that it replaces
in the order of ``lsort -unique`` on their Tcl handles, which encode the object's address, so the
freed slots, and with them the numbers of every later cell and net, changed from run to run.
They are now freed in name order. Two runs of the clock-tree and global-route stages of the same
placement then gave byte-identical ``4_1_cts.odb``, ``4_cts.odb`` and ``5_1_grt.odb``, and the
three release runs gave byte-identical lane databases (``corr_lane/6_final.odb``) and routed
chips (``kariba_chip/5_route.odb``).

The three runs of release 1.0.1 gave byte-identical ``corr_lane/6_final.odb`` (md5 539bb16c...)
and ``kariba_chip/5_route.odb`` (7602642d...). So did every ECO session's database and the final chip (``6_final.odb``, md5 4924f968...), the
port-skew and flat-timing reports, and sign-off's figure lines at both levels. The
GDS and SPEF files differ only in their date records: without the GDS's BGNLIB and BGNSTR records
the filled GDS of the three runs hashes alike, and the slow SPEF is equal without its ``*DATE``
line. With one pinned thread count the flow now gives one
routing, and no setup, hold, skew, power or IR figure moves between the three runs: the spread is
zero. Only the run times and the mutant proofs' times move with the load on the machine.

The ECO stop
------------

The third clean run of release 1.0 stopped in the ECO's timing session with RSZ-0074 on
``fanout2018``'s net ``net2017``. In release 1.0's own database the guides of that net reach all
six pins, and a check of every net against its guides found no pin more than a GCell outside
them, in the databases of every ECO session. The stop came from the repair itself: on a routed
database ``repair_timing`` builds a rebuffered net's tree from the global routes that it loads
from the guides, and that tree reached one of the six pins. A repair of release 1.0's
``6_0_eco.odb`` to a setup margin of 0.4 ns stopped with the same message on the same net. With
sizing and pin swaps alone (``-sequence "sizeup,swap"``) the same repair ended without an error.

The ECO now repairs setup by sizing and pin swaps only, and every session checks each net's
pins against its guides and routes a net again from scratch where a pin lies outside them (none
did in the three runs). The flow repairs setup to 0.2 ns instead of 0.05 ns after the clock tree
and on the global routes. In run A the ECO's timing session found no setup endpoint under its 0.05 ns margin on the
extraction. It inserted five hold buffers and sized up a few drivers over their capacitance, the
scan session added two delay cells at scan data pins and three hold buffers, and no session
stopped. Before the margin change, a trial of the same flow with release 1.0's lane came out of
detailed routing at -0.347 ns on ``tap_4[2]`` in the LMS datapath, and one upsized driver mended
it, so the sizing moves are enough where the margin is not.

Port-register skew
------------------

Each lane's port-register tree took the register at the end of each lane pin's worst path. The
arbiter counters that capture ``st_accept`` and ``st_rvalid`` (``lms_count``, ``read_count``)
were not at the end of those paths when the tree was built, so they stayed on the top's tree,
0.30 to 0.34 ns ahead of the lanes' registers on the routed chip. The reset synchronizer, left out
of the trees, was 0.23 to 0.33 ns ahead of the lanes' ``rst_n`` registers. Each tree now takes
every register reached through logic from each lane pin inside that lane's station and arbiter,
the dump registers and the reset synchronizer, which is fenced with the arbiters at lane 0's port
corner. The trees grew from 163 to 176 and 178 registers.

In run A every pair is within 0.2 ns: -0.194 to +0.122 ns at slow and -0.167 to +0.187 ns at
fast over 492 pairs, against -0.293 to +0.257 and -0.236 to +0.232 ns in release 1.0. The pins of
release 1.0's misses now read -0.032 to +0.048 ns (``st_accept``, ``st_rvalid``) and -0.091 to
-0.084 ns (``rst_n``) at slow. The worst pair left is lane 0's ``st_write`` at -0.194 ns.

MISO in scan shift
------------------

The false path to MISO in scan shift is gone. MISO is timed from the falling edge that launches
it with the scan pads' 10 ns (``set_output_delay -clock CLK -clock_fall -max 30.0``). The
register stood in the host fence by the south pads, 2.7 mm of wire from its pad beside lane 1,
and missed by 0.42 ns in release 1.0. It now has a fence of its own in the nearest rows to the
pad, at the east end of the channel between lanes 1 and 2, and the ECO's scan session repairs
setup as well as hold. In run A MISO meets with 0.971 ns to spare at slow and 5.937 ns at fast, and hold meets by
7.498 and 2.984 ns. The clock reaches the register 3.32 ns after the falling edge, clock to Q
takes 0.55 ns, one ``sg13g2_buf_8`` 0.27 ns and the pad into 10 pF 4.59 ns.

Store replies
-------------

In release 1.0 four reply nets (``st_rdata``) of lanes 1 and 2 ran round lane 2, 3.3 to 4.3 mm
each, with 1.75 to 1.86 ns transitions. The lane's read-side pins stood behind its broadcast pins
on the south edge, so the replies had to cross the broadcast's pin span in the east channel,
whose horizontal tracks the S1 banks fill. Global routing sent 23 reply nets round lane 2 to
reach zero overflow, and detailed routing brought back all but four. Nothing in the table was
misclassified. The read-side pins now take the 50 um next to the lane's port corner and the S1
banks start 60 um into the channel. A global-route trial on release 1.0's tree with both changes
found no reply net outside the core, against 24.

.. list-table::
   :header-rows: 1

   * - bus (bus plan, slow)
     - release 1.0
     - release 1.0.1, run A
   * - store bus from lane 1
     - 1,228 x 1,168 um, Metal5 1,722 um, 1.864 ns
     - 214 x 446 um, Metal5 77 um, 0.359 ns
   * - store bus from lane 2
     - 1,138 x 987 um, Metal5 4,781 um, 1.752 ns
     - 1,128 x 982 um, Metal5 1,744 um, 1.970 ns

Lane 1's replies are fixed. Lane 2's still leave some wires round the lane's east and south edges
(the green loop in ``doc/bus_plan.png``): its wire on every layer fell from 23,232 to 15,488 um,
but the span stays and the worst transition rose to 1.970 ns, still under the kit's 2.5 ns.
On the extraction of run A, one reply of either lane has a transition over 0.5 ns at its loads:
lane 2's ``st_rdata[12]``, 1.970 ns at the arbiter's ``read_data[12]`` (an antenna diode sits on
the same net).

The loop comes from global routing, not from the detailed router. The guides that the flow
writes after its first global route (``route.guide``) take the net from lane 2's pin at
(1,390, 1,296) um to the arbiter's register at (1,322, 983) um in a box of 209 x 338 um. The
stage's hook (``grt_repair.tcl``) then repairs setup, legalizes and routes the moved nets again
incrementally, and repairs antennas. The guides in ``5_1_grt.odb``, which detailed routing
follows, run the net east along lane 2's north edge to the core's east edge, down to y = 353 um
and back up the channel, a box of 972 x 958 um. By then the channel beside lane 2's port corner
was full, and the incremental router took the only free tracks. ``scripts/guide_detours.tcl``
on run A's ``5_1_grt.odb`` lists 10 of 13,383 signal nets whose guides exceed their pins' box by
over 400 um. Five of them were as wide in ``route.guide``, and five were direct there: lane 2's ``st_rdata[12]``, lane 0's ``st_lock`` and ``st_wdata[31]``, and two repair
nets (``net3141``, ``net3143``). The ECO's slew repair buffered lane 0's two, and the others keep
their detours. Lane 2's arbiter itself stands 240 to 370 um south of the lane's port corner, at
the crossing fence's south end toward the LMS engine, so every reply of lane 2 runs down the
channel. Neither was changed in this release: a fix (routing the hook's changed nets again
from scratch, or a pocket for lane 2's arbiter at its port corner) changes the routing and needs
its own closure run. The green run up the channel between lanes 0 and 1 is lane 2's ``st_wdata[21]``,
whose arbiter register also ends a scan segment and drives a SCAN_OUT gate in the north fence.

Mutant proofs on a shared machine
---------------------------------

Runs B and C above missed only the mutant proofs, by time-outs. Three changes followed, each found
by a further set of runs, which were stopped once a proof had failed in them.

* 4bf6096 splits the proofs of lane mutant 96 and chip mutant 93 into their base case and their
  induction step at 25 steps, side by side. In one process the solver tried every shorter
  induction first, and those failing attempts took most of the time. Alone, lane 96 took 243 s
  (base case) and 941 s (induction) against 6,910 s before, and chip 93 314 s and 184 s against
  1,268 s.
* Three runs of 4bf6096 started together at 14:07 UTC. At 14:44 the machine had 1.4 GB left: each
  run held its two long proofs and, for the case ``mutant_queue_head_wrong``, a second solver of
  3.3 GB that went on after its base case had failed. The kernel's out-of-memory killer then took
  run C's lane 96 induction (``Out of memory: Killed process 4165 (yosys.bin)``, 5.5 GB). 2384f6c
  stops the other half as soon as one half fails.
* Runs A and B of 2384f6c started at 14:52 UTC and C at 15:33, beside three model studies and a
  flow trial. With a load average of 41 on 15 cores, ``corr_lane_26`` and ``kariba_chip_103``,
  which take about 470 s alone, ran past their wall-clock limit of 900 s in run A, and
  ``corr_lane_26`` in run B. The limit now counts each solver's processor time, with four times
  as much wall-clock time as a backstop (``tests/mutants/prove.sh``). With a limit of 30 s,
  ``corr_lane_26`` fails with ``processor time limit of 30 s reached``.

One clean ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` of a6006c2, which has these
proofs, started at 16:07 UTC beside model studies and the ECO stage's trial. Its RTL checks all
passed: ``make mutant-proofs`` passed every proof and all six cases (lane 96 in 472 s and
1,490 s, chip 93 in 572 s and 366 s, ``corr_lane_26`` in 662 s, all wall clock), and the lane's
``signoff run`` gave SIGNOFF PASS (28 checks) with the figures of run A. Its lane ``6_final.odb``,
chip ``5_route.odb``, ``6_0_decap.odb`` and ``6_0_eco.odb`` are byte-identical to run A's. That run was stopped in the chip's ECO sessions at the end of a session. The three closing runs
above then passed with these proofs.

Not run or not checked
----------------------

- ``make mutant-proofs`` timed out in runs B and C of 0e54114 on lane 96 and chip 93 (see
  above). They passed in all three closing runs of a6006c2.
- Lane 2's ``st_rdata[12]`` loop was traced to the global-route hook's incremental routing (see
  above) but not fixed.
- The grid electromigration figure on the workload rose to 98.8% on a VSS Metal1 rail at the
  channel's east end, where the MISO register now stands. It is within the limit, and like the
  92.0% of release 1.0 it rests on sign-off's IR currents, which likely overstate the rail current.
- Dynamic IR, crosstalk and SDF-annotated simulation, as in release 1.0 (``doc/integration.rst``).

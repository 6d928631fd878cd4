# Kariba-COR

Kariba-COR is the correlator chip of a two-band GNSS reference-station receiver, in IHP SG13G2 at
102.3 MHz. It takes 4-bit I and Q samples of L1/E1 and L5/E5a from the station's converter at
25.575 MSps, correlates them in three identical lanes of six channels (18 channels), adapts a
shaped code replica in every channel with one LMS engine, and leaves the tracking loops to a host
on SPI. The chip has two levels: the lane `corr_lane`, hardened once and placed three times, and
the padded top `kariba_chip` with 52 pads, two sample-buffer SRAMs and the shared logic.

<img src="runs/kariba_chip_routed.png" width="360" alt="kariba_chip routed">

*kariba_chip of release 1.0.1, with seal ring and fill: a 2,645.76 um die at the specification's
outline, lanes north-west, north-east and south-east with 52 um channels between them, and every
top unit in the south-west square beside the crossing.*

**Release 1.0.1 (commit 0e54114, mutant proofs since changed): both levels signed off, and the
flow repeats.** Release 1.0.1
changes the flow, the constraints and the lane's pin plan of release 1.0 (26fa2da), not the RTL.
Three clean `make signoff` runs of 0e54114 at 8 threads went side by side (`runs/release_1_0_1.rst`).
Run A gave SIGNOFF PASS at the lane (28 checks) and at the chip (30 checks), every own check
passed, and `make handoff` wrote every hand-off view (49 files). `signoff run --release` on run A's build gives SIGNOFF PASS at the lane (29 checks) and at the chip (31 checks). Runs B and C gave SIGNOFF PASS at both levels with A's figures exactly, their databases equal A's byte for byte, and every own check passed except the mutant proofs, whose lane 96 and chip 93 proofs timed out with three runs sharing the machine (they passed in A). The runs
now repeat: the three gave byte-identical lane databases and routed chips, because the clock-tree
stage no longer frees cells in the order of their addresses. The ECO repairs setup by sizing
alone, which removes the RSZ-0074 stop that ended a clean run of release 1.0. Port-register skew
is within 0.2 ns at both corners, MISO is timed in scan shift with 0.971 ns to spare instead of a
false path, and lane 1's store replies no longer run round lane 2. Lane 2's replies still leave
a loop round that lane, which stays open. Every figure below comes from run A unless the row
says otherwise. CI from a clean clone with an empty HOME passed its 10 steps at 0e54114.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| channels in real time | 24 planned, 18 to 30 allowed | 18 (LANES = 3) | first synthesis |
| block correlated for all channels | within 4,096 cycles | 3,651 cycles (FIGURE block_cycles) | sign-off bench, release 1.0.1 run A |
| LMS update after a dump | within one block | 258 cycles (FIGURE lms_cycles) | sign-off bench, release 1.0.1 run A |
| cell count | estimate of the first synthesis: lane 14,875, top 9,154 | lane 14,875 (sign-off size check passes), top 10,048 logic cells | sign-off size, release 1.0 (RTL unchanged since) |
| setup, slow corner with OCV | WNS >= 0 | lane +0.333 ns, chip +0.157 ns, flat +0.157 ns; scan shift +0.610 ns with MISO timed | sign-off slack, make flat-timing |
| hold, every corner | WNS >= 0 | lane +0.037 ns, chip +0.051 ns, flat +0.051 ns (fast) | sign-off slack, make flat-timing |
| slew, capacitance, fanout | Liberty's limits | met at both levels | sign-off electrical |
| core at 52% utilization | square, fixed at RTL freeze | 1,935.36 um square (die 7.000 mm2), 53.4% flat on the routed levels | make flat-utilization |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing, ports on the bond pads' Metal5 | sign-off routing |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.10%, chip 1.06% from all eight core supply pads | sign-off ir |
| power | - | lane 11.7 mW, chip 49.4 mW on the bench's workload | sign-off power |
| DRC, LVS | clean | clean at both levels, density rules included | sign-off drc, lvs |
| seal ring and fill | in place | seal ring, Metal and TopMetal fill with a Metal2 top-up, own Activ and GatPoly fill, decoupling cells | make chip-gds |
| port-register skew | 0.3 ns (project bound) | -0.194 to +0.122 ns slow, -0.167 to +0.187 ns fast at 492 pairs | make flat-timing |
| grid electromigration | technology LEF's DC limits | met: chip worst VSS Metal1 98.8% on the workload's currents (likely an upper bound, see below) | make grid-em |
| bus plan | from the routed database | every bus met, tightest setup +1.735 ns (SPI bridge to arbiters); lane 2's replies still loop round lane 2 (1.970 ns transition) | make bus-plan |
| lane latency | every lane in the same cycle, at most 6 | 5 cycles in every lane and slot, routed netlist, zero-delay | make latency-sim |

## What is closed and what is open

Closed, in release 1.0.1 unless a line says otherwise:

- Specification, interface, bonding table, integration notes, constraints with a table of every
  exception and the endpoints it matches, and the design-review table with its four reviews and
  the findings of the release 1.0 runs in `doc/` and `constraints/`.
- Reference model (`model/`) and RTL at full size with `LANES = 3` (`rtl/`), unchanged since
  release 1.0. The LMS update holds the slope at the tracking point on L5/E5a (`lms_slope` passes).
- Top-level testbench with eleven runs that pass on the RTL (`tb/`), including `cs_n` and
  `lms_slope`. Its assertions check the SPI mode-0 host and the test pins that the constraints'
  exceptions rest on, and a bad case each shows them failing (`make bench-cases`). Unit benches of
  the lane, the LMS engine and the top (`tests/`).
- Both levels routed to GDS and signed off: the lane with its read side beside its port corner on
  the south edge, the chip at the specification's outline with every top unit in the fourth
  quadrant and every core supply pad joined to the core ring.
- A repeatable flow: two runs of the clock-tree and global-route stages gave byte-identical
  databases, and the three release runs byte-identical lanes and routed chips.
- Chip closure in a scripted ECO stage on the routed database: decoupling cells, slew and
  capacitance, functional setup (by sizing and pin swaps) and hold, and scan-shift setup and hold
  in two passes with delay cells at scan data pins.
- MISO timed in scan shift from its launching falling edge, with its register in the nearest rows
  to its pad. No exception inside one clock lacks an assertion.
- Port-register skew within 0.2 ns at slow and fast: each lane's port-register tree takes every
  register reached from its pins in that lane's station and arbiter, the dump registers and the
  reset synchronizer.
- Density, grid electromigration, scan (`make scan-sim`), reset simulation and the lane-latency
  simulation as in release 1.0.
- Mutants: sign-off's mutant runs pass at both levels in all three runs, and `make mutant-proofs`
  passed in run A.
- Hand-off (`make handoff`): GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode,
  timing, IR and bonding reports, and the bus plan's table and picture (`doc/bus_plan_table.rst`,
  `doc/bus_plan.png`), all from run A.

Open:

- Lane 2's store replies still leave wires round lane 2 (span 1,128 x 982 um, 1.970 ns worst
  transition against the kit's 2.5 ns). Lane 1's fell from 1,228 x 1,168 um and 1.864 ns to
  214 x 446 um and 0.359 ns. The one slow reply is lane 2's `st_rdata[12]`. Its first global
  route was direct, and the incremental routing after the global-route stage's setup and
  antenna repair sent it round the lane, where the free tracks were (`runs/release_1_0_1.rst`).
- `make mutant-proofs` timed out in runs B and C of 0e54114 on lane mutant 96 (7,200 s limit)
  and chip mutant 93 (1,800 s limit) with three runs on 15 cores. Run A passed them in 6,910 s
  and 1,268 s. Both proofs now run their base case and their induction step at the known length
  as two processes side by side (941 s and 314 s alone), a failing half stops the other, and each
  solver's limit counts processor time, after two further sets of three runs failed on memory
  and on wall-clock limits (`runs/release_1_0_1.rst`). Three clean runs with these proofs, the
  release's closing condition, have not been made.
- LMS update of release 1.0.1 (`doc/design_review.rst`): with a random code error and noise the
  L5/E5a slope falls below half after long adaptation (P1), the update does not null off-peak
  energy on L5/E5a (P2), and the slope can rise to twice the set slope (P3). With the host's code
  loop closed (`python3 model/lms_nulling.py --rule released`) it makes the bias worse on both
  bands and loses lock on L5/E5a with a reflection of half amplitude 0.25 chip late (N1).
- Release 1.1 (not built yet) carries the offset update, which adapts `w[0..3]` alone. Three
  independent reviews found serious faults in its first three versions (O1 to O8, V1, V2 and W1
  in `doc/design_review.rst`: reflections outside the study grid, pull-in, host weights, tap
  noise, TAP_SHIFT, real C/A code sidelobes, a band switch of an active channel, pairs of a strong
  short reflection and an opposite late one). The fourth version passes the robustness check
  built from those cases (`python3 model/lms_nulling.py --robustness`, 456 of 456), holds the
  slope (P1, P3), leaves L5/E5a channels as the host set them (0.0694 chip rms) and lowers L1/E1
  from 0.0257 to 0.0239 chip. A fourth review found no case that it makes worse, and noted that
  it gains little over no adaptation (X1). The specification's nulling figure fails with every
  update (64 of 66 cases with the fourth), and no update from the readout taps meets it (N2),
  which stays open. Its RTL and the ECO's sign-off are still to come.
- The functional ECO stage (`eco/eco.mk`, `flow/kariba_chip_eco/`, `signoff/kariba_chip_eco.toml`)
  is written but has not run end to end. On a development patch of the LMS datapath (one register
  removed, one added, logic changed; not in the repository) it patched a copy of the RTL,
  synthesized it with the chip's settings, rebuilt the engine's 649 register cones into the
  released routed database (5,472 cells removed), restitched scan and placed the new cells with
  every old cell locked. On that placed database sign-off's `equiv` passed (1,956 registers' next
  states equal to the patched netlist), and `frozen` passed with the run's own list of changed
  cells. Its routing, repair sessions, finish, GDS and timing had not finished, and `make signoff`
  does not run it yet.
- The scan shift simulation passes on the placed chip, which is what `make scan-sim` runs. On the
  routed chip (`6_1_fill.odb` with the routed lane) chain 0 fails with 37 errors in a run made
  while building the ECO stage. This is likely Icarus's zero-delay race behind a clock tree, but
  it was not traced.
- The workload's grid currents come from sign-off's IR run, whose model joins neighbouring rails
  through the cells, so the 98.8% on a VSS Metal1 rail at the channel's east end is likely an
  upper bound rather than an exact figure.
- The lane-latency simulation runs without delays on the routed netlist. Static timing covers
  the delays.

## Building and testing

Tools: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with PyYAML, the IHP SG13G2 PDK with its SRAM and I/O libraries, and the
`signoff` command, which is the project's sign-off. `build/` holds every result.

| command | what it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs after installing its packages |
| `tb/run.sh` | the top-level bench on the RTL, every run (`lms_slope` and `cs_n` included) |
| `make scan-sim`, `make reset-sim`, `make latency-sim` | simulation checks on the netlists and the RTL |
| `make bench-slope`, `make bench-cases`, `make lms-unit`, `make mutant-proofs` | the slope run, the bench's bad cases, the LMS unit bench and the survivors' equivalence proofs |
| `make layout-checks` | flat utilization and timing, port skew, grid electromigration, bus plan, exceptions |
| `make lane-place`, `make chip-place` | each level through placement, with its checks |
| `make lane`, `make chip` | each level to GDS |
| `make signoff` | every level from a clean build to GDS, `signoff run` at each level, the own checks and `make handoff`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release-check` | `signoff run --release` at each level on what `make signoff` built |
| `make handoff` | the hand-off views, reports and manifest of the routed databases |

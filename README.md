# Kariba-COR

Kariba-COR is the correlator chip of a two-band GNSS reference-station receiver, in IHP SG13G2 at
102.3 MHz. It takes 4-bit I and Q samples of L1/E1 and L5/E5a from the station's converter at
25.575 MSps, correlates them in three identical lanes of six channels (18 channels), adapts a
shaped code replica in every channel with one LMS engine, and leaves the tracking loops to a host
on SPI. The chip has two levels: the lane `corr_lane`, hardened once and placed three times, and
the padded top `kariba_chip` with 52 pads, two sample-buffer SRAMs and the shared logic.

<img src="runs/kariba_chip_routed.png" width="360" alt="kariba_chip routed">

*kariba_chip of release 1.0, with seal ring and fill: a 2,645.76 um die at the specification's
outline, lanes north-west, north-east and south-east with 52 um channels between them, and every
top unit in the south-west square beside the crossing.*

**Release 1.0 (commit 26fa2da): both levels signed off.** One `make signoff` from a clean clone
(`runs/release_1_0.rst`, 142 minutes at 8 threads) built both levels to GDS and gave SIGNOFF PASS
at the lane (28 checks) and at the chip (30 checks). `signoff run --release` gives SIGNOFF PASS at
the lane (29 checks) and at the chip (31 checks). The project's own checks pass on the same
build, the mutant proofs in a rerun after a fix to their make target (see the run record), and
`make handoff` wrote every hand-off view (49 files). The items listed below stay open,
none of them a sign-off check, each also in `signoff/pending` where a check stands for it.
The port-register skew passes with only 7 ps of margin: a repeat of the same flow at c9209e9
signed off both levels again but missed the 0.3 ns bound at slow by 36 ps, because the detailed
router with 8 threads does not repeat exactly. The MISO false path in scan shift has no proof or
assertion, the third review of the LMS update leaves three cases open, and the grid's workload
currents come from a solver model that likely overstates the rail current. Every figure below
comes from the release run unless the row says otherwise. CI from a clean clone with an empty HOME
passed its 10 steps at 26fa2da and again at c9209e9.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| channels in real time | 24 planned, 18 to 30 allowed | 18 (LANES = 3) | first synthesis |
| block correlated for all channels | within 4,096 cycles | 3,651 cycles (FIGURE block_cycles) | sign-off bench, release 1.0 |
| LMS update after a dump | within one block | 258 cycles (FIGURE lms_cycles) | sign-off bench, release 1.0 |
| cell count | estimate of the first synthesis: lane 14,875, top 9,154 | lane 14,875 (sign-off size check passes), top 10,048 logic cells | sign-off size, release 1.0 |
| setup, slow corner with OCV | WNS >= 0 | lane +0.419 ns, chip +0.111 ns, flat +0.111 ns | sign-off slack, make flat-timing |
| hold, every corner | WNS >= 0 | lane +0.064 ns, chip +0.051 ns, flat +0.051 ns (fast) | sign-off slack, make flat-timing |
| slew, capacitance, fanout | Liberty's limits | met at both levels | sign-off electrical |
| core at 52% utilization | square, fixed at RTL freeze | 1,935.36 um square (die 7.000 mm2), 53.4% flat on the routed levels | make flat-utilization |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing, ports on the bond pads' Metal5 | sign-off routing |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.08%, chip 1.07% from all eight core supply pads | sign-off ir |
| power | - | lane 11.9 mW, chip 50.1 mW on the bench's workload | sign-off power |
| DRC, LVS | clean | clean at both levels, density rules included | sign-off drc, lvs |
| seal ring and fill | in place | seal ring, Metal and TopMetal fill with a Metal2 top-up, own Activ and GatPoly fill, decoupling cells | make chip-gds |
| port-register skew | 0.3 ns (project bound) | -0.293 to +0.257 ns slow, -0.236 to +0.232 ns fast at 492 pairs | make flat-timing |
| grid electromigration | technology LEF's DC limits | met: chip worst VSS Metal1 92.0% on the workload's currents, 22.0% at 20% activity | make grid-em |
| bus plan | from the routed database | every bus met, tightest setup +2.719 ns (readout to MISO pad) | make bus-plan |
| lane latency | every lane in the same cycle, at most 6 | 5 cycles in every lane and slot, routed netlist, zero-delay | make latency-sim |

## What is closed and what is open

Closed, in release 1.0 unless a line says otherwise:

- Specification, interface, bonding table, integration notes, constraints with a table of every
  exception and the endpoints it matches, and the design-review table with its four reviews in
  `doc/` and `constraints/`.
- Reference model (`model/`) and RTL at full size with `LANES = 3` (`rtl/`). The CLK side takes
  the SPI front end's frame flag, not the CS_N pin. The LMS update holds the slope at the tracking
  point on L5/E5a (`lms_slope` passes).
- Top-level testbench with eleven runs that pass on the RTL (`tb/`), including `cs_n` and
  `lms_slope`. Its assertions check the SPI mode-0 host and the test pins that the constraints'
  exceptions rest on, and a bad case each shows them failing (`make bench-cases`). Unit benches of
  the lane, the LMS engine and the top (`tests/`).
- Both levels routed to GDS and signed off: the lane with its read side on the south edge, the
  chip at the specification's outline with every top unit in the fourth quadrant and every core
  supply pad joined to the core ring.
- Chip closure in a scripted ECO stage on the routed database: decoupling cells, slew and
  capacitance (with buffers for the far loads of drivers at their largest size), functional setup
  and hold, and scan-shift hold in two passes with delay cells at scan data pins.
- Density: GatPoly fill over the Activ fill squares and a denser pattern beside the pads, and a
  Metal2 top-up over the lanes' crossing. Sign-off's DRC passes the kit's density rules.
- Grid electromigration at both levels, on the workload's currents and at 20% activity.
- Port-register skew within 0.3 ns at slow and fast in the release run (with 7 ps to spare).
- Scan: four chains shifted through in simulation (`make scan-sim`), reset simulation on the RTL
  and the netlists, and the lane-latency simulation on the routed netlists.
- Mutants: sign-off's mutant runs pass at both levels. Every survivor of the current draw has a
  committed Yosys proof (`tests/mutants`, `make mutant-proofs`), chip 93 and lane 96 for the
  top's full limit of 12 locked store cycles since dc743fa (102 minutes for the whole target),
  and each kind of proof has a case that must fail.
- Hand-off (`make handoff`): GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode,
  timing, IR and bonding reports, and the bus plan's table and picture (`doc/bus_plan_table.rst`,
  `doc/bus_plan.png`), all from the release run.

Open:

- The MISO false path in scan shift rests on the test program, with neither a proof nor an
  assertion (a row of `signoff/pending`). A real budget misses by 0.42 ns at slow in release 1.0
  (`constraints/README.rst`).
- Port-register skew: -0.293 ns at slow in release 1.0 against the 0.3 ns bound, and -0.336 ns
  in the repeat run at c9209e9, where the top's arbiter registers that capture the lanes'
  `st_accept` and `st_rvalid` are clocked 0.31 to 0.34 ns ahead of the lanes' own registers
  (`runs/release_1_0.rst`).
- Third review of the LMS update (`doc/design_review.rst`): with a random code error and noise
  the L5/E5a slope falls below half after long adaptation (P1), the update does not null
  off-peak energy on L5/E5a (P2), and the slope can rise to twice the set slope (P3).
- The workload's grid currents come from sign-off's IR run, whose model joins neighbouring rails
  through the cells, so the 92.0% on Metal1 is likely an upper bound rather than an exact figure.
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

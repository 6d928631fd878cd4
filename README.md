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

**Release 1.0.1 is commit a6006c2: both levels signed off, in three clean runs that repeat byte
for byte.** Release 1.0.1 changes the flow, the constraints, the lane's pin plan and the mutant
proofs of release 1.0 (26fa2da), not the RTL. Three clean `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` runs of a6006c2 went side by side (`runs/release_1_0_1.rst`, "Closing
runs"). Each gave SIGNOFF PASS at the lane (28 checks) and at the chip (30 checks), every own
check passed in each, the mutant proofs included, and `make handoff` wrote every hand-off view
(49 files). `make release-check` on run A's build gives SIGNOFF PASS at the lane (29 checks) and
at the chip (31 checks). The three runs gave byte-identical lane, routed and final chip databases,
the same as the earlier runs of 0e54114 (same flow), so no setup, hold, skew, power or area figure
moves between them. The clock-tree stage no longer frees cells in the order of their addresses,
which had made each run route differently. The ECO repairs setup by sizing alone, which removes
the RSZ-0074 stop that ended a clean run of release 1.0. Port-register skew is within 0.2 ns at
both corners, MISO is timed in scan shift with 0.971 ns to spare instead of a false path, and lane
1's store replies no longer run round lane 2. Lane 2's replies still leave a loop round that lane,
which stays open. Every figure below comes from those runs unless the row says otherwise.

**Release 1.1 is commit f34f9cd: the offset update of the LMS engine as a functional ECO on the
routed chip of release 1.0.1, signed off in one clean run.** One `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` of f34f9cd in a clean clone with an empty build folder, on 2026-12-26
from 11:22 to 16:56 (`runs/release_1_1.rst`, "Clean run"), gave SIGNOFF PASS at the lane (28
checks), the chip (30) and the ECO's configuration (31). Every RTL check, every own check at the
chip and every own check on the ECO's database passed, and `make handoff` and `make eco-handoff`
wrote the released and the changed chip's views (49 files each, manifests passing). `signoff run
--release`, the command of `make release-check` at four cores, passed on that build at the lane
(29 checks), the chip (31) and the ECO's configuration (32), each started once its level was
built. The lane and the chip are byte-identical to release 1.0.1's run A, and the ECO's database
to its third trial. The released RTL and constraints are unchanged; the RTL and testbench changes
are the patches in `eco/`, and every flow change for the ECO sits behind the ECO's own settings.
The specification's nulling figure (N2) still fails 64 of 66 cases and stays open, with its
cause. CI from a clean clone with an empty HOME passed its 12 steps at 37ad68f, and at 6b7169b
its 12 steps and the derivative's two (bench and early run) in 960 s, and at 0631724 (the
derivative's clean run recorded) in 1,355 s, beside another sign-off run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| channels in real time | 24 planned, 18 to 30 allowed | 18 (LANES = 3) in the releases; 24 (LANES = 4) in `kariba_chip24`, signed off at both levels | first synthesis; derivative clean run of 62ae5f6 |
| block correlated for all channels | within 4,096 cycles | 3,651 cycles (FIGURE block_cycles) | sign-off bench, release 1.0.1 |
| LMS update after a dump | within one block | 258 cycles (FIGURE lms_cycles) | sign-off bench, release 1.0.1 |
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

## Release 1.1, before and after

The "after" column comes from release 1.1's clean run of f34f9cd (`runs/release_1_1.rst`, "Clean
run"; its ECO database is byte-identical to the third trial's) and from the patched testbench and
model. The "before" column is release 1.0.1's run A.

| figure | release 1.0.1 | release 1.1 | source |
|---|---|---|---|
| LMS update | 16-weight update | offset update of `w[0..3]`, table (-13, 24, -25, 16) | specification |
| L1/E1 bias after adaptation, rms | 0.0257 chip (host weights) | 0.0239 chip | `python3 model/lms_nulling.py` |
| L5/E5a bias after adaptation, rms | 0.0694 chip (host weights) | 0.0694 chip, not adapted | `python3 model/lms_nulling.py` |
| nulling figure, cases failing of 66 | 44 | 64 (N2, open) | `python3 model/lms_nulling.py` |
| slope after adaptation, of the set slope | 0.400 to 2.07 on L5/E5a in the review's cases (P1, P3) | 1.013 lowest and highest on the bench's L1/E1 channels (goals 0.5 to 2), L5/E5a left at the host's weights | design review, sign-off goals |
| LMS_CYCLES, workload | 258 | 185 | sign-off bench |
| BLOCK_CYCLES, workload | 3,651 | 3,651 | sign-off bench |
| setup, func, slow | +0.157 ns | +0.184 ns | sign-off slack |
| setup, scan shift, slow | +0.610 ns | +0.404 ns | sign-off slack |
| hold, fast | +0.051 ns | +0.054 ns | sign-off slack |
| port-register skew, flat | -0.194 to +0.187 ns | -0.195 to +0.205 ns | make eco-layout-checks |
| chip cell area | 254,869 um2 | 239,748 um2 | sign-off figures |
| top logic cells, registers | 10,048, 1,956 | 8,728, 1,902 | sign-off figures |
| chip power on the workload | 49.40 mW | 49.35 mW | sign-off power |
| wire | 1,018 mm | 1,166 mm | sign-off figures |
| DRC, LVS | clean | clean | sign-off drc, lvs |

## The 24-channel derivative `kariba_chip24`

`kariba_chip24` is the part that the requirements name: four lanes (24 channels) and ten SRAMs.
It is the released `corr_lane`, unchanged, placed four times in the quadrants under a new top with
`LANES` = 4 and release 1.1's function, built from source (`make -f kariba_chip24.mk
chip24-signoff`; specification `doc/kariba_chip24.rst`). Releases 1.0.1 and 1.1 are unchanged:
every derivative file is one that their builds do not read.

<img src="runs/kariba_chip24_routed.png" width="360" alt="kariba_chip24 routed">

*kariba_chip24 of the clean run (62ae5f6), with seal ring and fill, drawn by `make -f
kariba_chip24.mk chip24-route-image`: a 2,917.92 um die, the four lanes in the quadrants, the two
sample-buffer banks in the arms of the across channel, and the top's logic at the crossing and
along the channels. The placed picture is `runs/kariba_chip24_placed.png`.*

**Signed off at both levels from a clean checkout: commit 62ae5f6.** One `make -f kariba_chip24.mk
chip24-signoff NUM_CORES=8 CHIP24_SIGNOFF_FLAGS=--record` of 62ae5f6 in a clean clone with an
empty build folder, on 2026-12-27 from 00:07 to 04:12 (`runs/kariba_chip24_clean_run.rst`), gave
SIGNOFF PASS at the lane (29 checks, against release 1.1's record) and at `kariba_chip24` (30
checks, DRC and LVS included, both modes at slow and fast). Every own check passed and
`chip24-handoff` wrote the hand-off views (49 files, MANIFEST PASS). The invocation still ends
with status 2, because the top's smoke bench and lint in `chip24-unit` fail as listed below. The
RTL is frozen at the first pass (RTL and bench of 924ea88, `runs/kariba_chip24_first_pass.rst`),
and the outline that the 52% rule gives is the one the derivative is built at: a 2,207.52 um core
on a 2,917.92 um die. Every derivative database of the clean run is byte-identical to the second
pass's (global routing to GDS at ten threads) and to a second build at eight threads beside it.
`signoff run --release` on the same build passed too (31 checks, the record compared), but the
derivative has no release yet: its outline is not yet a goal of its locked limits. Figures
below are from the clean run unless the row says otherwise.

| figure | release 1.1 (18 channels) | `kariba_chip24` clean run (24 channels) |
|---|---|---|
| top logic cells, first synthesis | 8,728 (routed) | 9,810 (plan 9,500; first pass) |
| BLOCK_CYCLES, LMS_CYCLES (workload) | 3,651, 185 | 3,651, 185 |
| LMS_CYCLES with four dumps a slot (`lms_coincident`) | - | 244 (bound 376) |
| core, die | 1,935.36 um, 2,645.76 um | 2,207.52 um, 2,917.92 um |
| flat utilization | 52.8% | 51.9% (side at 52%: 2,206 um, 73 steps) |
| setup, func, slow (routed report) | +0.184 ns | +0.435 ns (flat +0.359 ns) |
| setup, scan shift, slow | +0.404 ns | +0.254 ns (sign-off's worst) |
| hold, fast | +0.054 ns | +0.060 ns |
| port-register skew, slow / fast | -0.195 to +0.205 ns | -0.284 to +0.226 ns / -0.107 to +0.108 ns, 656 pairs |
| grid electromigration, worst | 98.8% (VSS Metal1) | 59.8% (VSS Metal1), held to 80% |
| bus plan, tightest setup | +1.735 ns | +0.647 ns (arbiters to the LMS engine) |
| chip power on the workload | 49.35 mW | 61.93 mW |
| scan chains | 2839/2781/2841/485 | 2901/2902/2897/2898 |
| lane latency, routed netlist | +5 in every lane and slot | +5 in every lane and slot |
| bonding | 52 wires | 52 wires, longest 2,587 um (ADC_D[2]), widest 47.2 degrees (ADC_D[3]) |
| clean build at eight threads | 5 h 34 min (`make signoff`, with the ECO) | 4 h 05 min (`chip24-signoff`) |

Open on the derivative:

- The top's smoke bench and lint fail on release 1.1's engine at three and four lanes alike
  (`signoff/pending`, rows `chip24_smoke` and `chip24_lint`): the smoke bench's weight-burst check
  predates the one-word offset write, and the lint reports three bits that the offset update
  drops. Release 1.1's own sources fail both in the same way, and neither run is part of either
  sign-off.
- Lane 0's `bc_data[20]` port-register skew at slow is -0.284 ns, 0.016 ns inside the 0.3 ns bound.
- The derivative forks four release files (scan stitching with a lane on chain 3, the grid's
  pitch, the floorplan's two procedures, the mutants' make rules) rather than parameterizing
  them, so that no file of the release builds changes.
- The chip's closure sessions leave macro pins alone in their capacitance step; the derivative's
  read buffers therefore go in at placement (the first pass's electrical miss, fixed in the
  second).
- Repeatability is shown at eight threads, and at ten from global routing on; other thread counts
  were not tried.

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
- Density, grid electromigration, reset simulation and the lane-latency simulation as in
  release 1.0. The scan shift simulation (`make scan-sim`) now runs on the routed databases with
  a 0.1 ns output delay on every register, and passes there. Chain 0 had lost two shifts to
  zero-delay races behind the clock tree, while static timing shows every link meeting hold.
- Mutants: sign-off's mutant runs pass at both levels, and `make mutant-proofs` passed in each of
  the three closing runs (lane 96 and chip 93 as a base case and an induction step side by side,
  each solver limited in processor time).
- Hand-off (`make handoff`): GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode,
  timing, IR and bonding reports, and the bus plan's table and picture (`doc/bus_plan_table.rst`,
  `doc/bus_plan.png`), all from the closing runs.
- Release 1.1's RTL and testbench changes are the patches in `eco/`, which `make eco-src` applies to
  a copy. The RTL patch takes the engine's new sum of `w[0..3]` and its limit in steps of their own,
  because in one step they missed setup by 3.3 ns on the routed chip. On the patched copy `make
  eco-unit` passes at 3, 4 and 5 lanes, `make eco-bench` passes all eleven runs (FIGURE block_cycles
  3,651, FIGURE lms_cycles 185 against 258, slope after adaptation 1.013 of the set slope on both
  L1/E1 channels), an engine that never writes and a lane-2 write that ends before the lane accepts
  it both fail (`make eco-bench-case`, `make eco-bench-write-done`), and `make eco-mutant-proofs`
  proves six of the seven mutant survivors equivalent. The seventh now fails the bench.
- Release 1.1's clean run (`runs/release_1_1.rst`) gave SIGNOFF PASS on the ECO's configuration (31
  checks, DRC and LVS included), and every own check passed on its database: change list (6,889
  names), flat timing, port skew, grid EM, bus plan, exceptions, scan shift, four-state reset, lane
  latency and bonding. `signoff run --release` on that build passed at the lane (29 checks), the
  chip (31) and the ECO's configuration (32). The second trial's two sign-off misses are fixed: the
  edit swept five clock leaves of the released tree that had dummy loads only, and the route of
  their parent's net to MISO's clock mux grew from 1.3 to 3.2 mm (MISO's port skew 1.2017 ns against
  1.2), and the sessions' repeated fanout pass now runs (the datapath clock's `clkbuf_2_0_0` drives
  5, was 10).

- The 24-channel derivative `kariba_chip24` (four lanes, ten SRAMs): specification with its
  outline arithmetic and review in `doc/`, bench at 24 channels, RTL frozen, and signed off at both
  levels with every own check and its hand-off, from one clean `make -f kariba_chip24.mk
  chip24-signoff` of 62ae5f6 (`runs/kariba_chip24_clean_run.rst`). Its open items are listed in its
  section above.

Open:

- Lane 2's store replies still leave wires round lane 2 (span 1,128 x 982 um, 1.970 ns worst
  transition against the kit's 2.5 ns). Lane 1's fell from 1,228 x 1,168 um and 1.864 ns to
  214 x 446 um and 0.359 ns. The one slow reply is lane 2's `st_rdata[12]`. Its first global
  route was direct, and the incremental routing after the global-route stage's setup and
  antenna repair sent it round the lane, where the free tracks were (`runs/release_1_0_1.rst`).
- LMS update of release 1.0.1 (`doc/design_review.rst`): with a random code error and noise the
  L5/E5a slope falls below half after long adaptation (P1), the update does not null off-peak
  energy on L5/E5a (P2), and the slope can rise to twice the set slope (P3). With the host's code
  loop closed (`python3 model/lms_nulling.py --rule released`) it makes the bias worse on both
  bands and loses lock on L5/E5a with a reflection of half amplitude 0.25 chip late (N1).
- Release 1.1 carries the offset update, which adapts `w[0..3]` alone. Three independent
  reviews found serious faults in its first three versions (O1 to O8, V1, V2 and W1 in
  `doc/design_review.rst`: reflections outside the study grid, pull-in, host weights, tap noise,
  TAP_SHIFT, real C/A code sidelobes, a band switch of an active channel, pairs of a strong short
  reflection and an opposite late one). The fourth version passes the robustness check built
  from those cases (`python3 model/lms_nulling.py --robustness`, 456 of 456), holds the slope
  (P1, P3), leaves L5/E5a channels as the host set them (0.0694 chip rms) and lowers L1/E1 from
  0.0257 to 0.0239 chip. A fourth review found no case that it makes worse, and noted that it
  gains little over no adaptation (X1). The specification's nulling figure fails with every
  update (64 of 66 cases with the fourth), and no update from the readout taps meets it (N2),
  which stays open.
- The ECO's sessions use a plain global route that does not see the wires in place, because the
  incremental router stopped on the edit (GRT-0183). New nets therefore take detours round
  crowded rows, so the ECO needs two electrical passes and its own slew repair on the extracted
  wires: the wire grows from 1,018 to 1,166 mm, Metal5 from 75 to 152 mm. Setup still closes
  (+0.184 ns), but a global route that counts the wires in place would make a smaller ECO.
- The edit's new registers join the nearest clock leaf of their clock, and on one leaf that
  came to 29 pins, which the sessions' fanout pass then splits into twins. The ECO stage run a
  second time at eight threads gave byte-identical databases and the same change list; other
  thread counts were not tried.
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
| `.ci/run` | the test command: installs its packages, runs `make ci` with the derivative's bench beside it (`make -f kariba_chip24.mk chip24-ci-function`), then the derivative's early run (`chip24-ci-early`) |
| `make ci` | the release's CI steps |
| `tb/run.sh` | the top-level bench on the RTL, every run (`lms_slope` and `cs_n` included) |
| `make scan-sim`, `make reset-sim`, `make latency-sim` | simulation checks on the netlists and the RTL |
| `make bench-slope`, `make bench-cases`, `make lms-unit`, `make mutant-proofs` | the slope run, the bench's bad cases, the LMS unit bench and the survivors' equivalence proofs |
| `make layout-checks` | flat utilization and timing, port skew, grid electromigration, bus plan, exceptions |
| `make lane-place`, `make chip-place` | each level through placement, with its checks |
| `make lane`, `make chip` | each level to GDS |
| `make signoff` | every level from a clean build to GDS, `signoff run` at each level, the own checks and `make handoff`, and `make eco-release` beside the chip's sign-off once the chip is built; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release-check` | `signoff run --release` at each level and on the ECO's configuration, side by side, on what `make signoff` built |
| `make handoff` | the hand-off views, reports and manifest of the routed databases |
| `make eco-unit`, `make eco-bench`, `make eco-mutant-proofs` | release 1.1's unit bench, testbench and survivor proofs on the patched copy |
| `make model-test`, `make model-test-case` | the reference model's self-checks, and a model with a wrong saturation bound that must fail them |
| `make -f kariba_chip24.mk chip24-signoff` | the 24-channel derivative: both levels from a clean build to GDS, `signoff run` at each, its own checks and hand-off (`chip24-help` lists its stages) |
| `make -f kariba_chip24.mk chip24-bench`, `chip24-function` | the derivative's testbench at 24 channels, and sign-off's function checks on it |
| `make eco-release` | release 1.1's ECO stage on the routed chip, `signoff run` on its configuration, the own checks on its database and its hand-off (`build/handoff_eco`) |

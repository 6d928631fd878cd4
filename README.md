# Kariba-COR

Kariba-COR is the correlator chip of a two-band GNSS reference-station receiver, in IHP SG13G2 at
102.3 MHz. It takes 4-bit I and Q samples of L1/E1 and L5/E5a from the station's converter at
25.575 MSps, correlates them in three identical lanes of six channels (18 channels), adapts a
shaped code replica in every channel with one LMS engine, and leaves the tracking loops to a host
on SPI. The chip has two levels: the lane `corr_lane`, hardened once and placed three times, and
the padded top `kariba_chip` with 52 pads, two sample-buffer SRAMs and the shared logic. A
24-channel derivative, `kariba_chip24`, places the same lane four times (see below).

<img src="runs/kariba_chip_routed.png" width="360" alt="kariba_chip routed">

*kariba_chip of release 1.2 (276ce05), with seal ring and fill, drawn by `make chip-route-image`:
a 2,645.76 um die at the specification's outline, lanes north-west, north-east and south-east
with 52 um channels between them, and every top unit in the south-west square beside the
crossing. Every release keeps this floorplan.*

**Release 1.2 is signed off at every level from one clean `make signoff` at 276ce05.** It
builds the offset update of the LMS engine from source instead of as a functional ECO on release
1.0.1's routed chip, and mends four faults seen at the pins of release 1.1 (f34f9cd):

- an INT_CFG lowered below a running channel's epoch count stopped its dumps for up to 255 epochs
  (the lane now dumps at a count that equals or exceeds the integration);
- a CODE_CFG written shorter than a running channel's chip index ran the index up to 16,383 (the
  chip index now loses the length after every sample at which it is at or above it);
- a code cut to less than half the chip index (an index of 2L + 2 or more at a block's start)
  gave that block's taps and replica the wrong code words (the window start is now `m - 2` taken
  modulo L at the context setup, 3a56792);
- a PPS still high at the end of a reset read as a rising edge (the PPS synchronizer now resets
  high).

The testbench's `epoch_rules` and `pps_reset` runs reach each fault at the pins, and a bad case
brings each back (`make bench-cases`). The interface and the integration notes state the mended
rules. Every level was laid out from synthesis on the mended RTL (`runs/release_1_2.rst`):

- the lane, `corr_lane`: **SIGNOFF PASS** (28 checks, DRC and LVS included), setup +0.245 ns and
  hold +0.063 ns, at d49fb8a and again, with the same figures, in the clean run of 276ce05;
- the release chip, `kariba_chip`: **SIGNOFF PASS** (30 checks, DRC and LVS included) in
  the clean run of 276ce05, setup +0.073 ns (func) and +0.101 ns (scan shift) at slow, hold
  +0.050 ns at fast, every own check passing and the hand-off written (49 files, MANIFEST PASS);
- the derivative, `kariba_chip24`: **SIGNOFF PASS** (30 checks, DRC and LVS included) at d49fb8a,
  setup +0.192 ns, hold +0.065 ns, every own check passing and the hand-off written (49 files,
  MANIFEST PASS).

The clean run (`make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`, record "Release chip: far
branches and a second port trim") started from 8bec86c, and its checkout moved to 276ce05 before
the chip's sign-off. The two commits differ only in `signoff/pending` and a paragraph of the
specification, so every file that the flow read is the same at both. The release chip's ECO
stage has two sessions more than the derivative's: a second port-register trim on the first
one's routed wires, and a last session that buffers each long net's far branch that comes within
80% of the slew limit (`flow/kariba_chip/slew_branches.tcl`). The derivative runs neither
session, and the sessions that it does run are unchanged, so its layout of d49fb8a was not built
again.

`make release-check` (`signoff run --release` at each level) on that run's build passed at
9f93ab3, which adds the run's records: SIGNOFF PASS at the lane (29 checks) and at the chip (31),
record included. CI (`.ci/run` in a clean clone with an empty HOME) passed at 276ce05 in
1,265 s: the release's 12 steps, the derivative's bench and its early run.

Since that run the testbench holds BLOCK_CYCLES to at least 3,646 cycles, the least figure that
the slot schedule allows, in its workload and spi runs (c348514), and `make bench-cases` has a
twelfth case that shows the check failing. The RTL and the layouts are unchanged, so the
sign-off figures above stand; the sign-off runs above used the earlier testbench. CI passed at
c348514 in 1,729 s, where the chip's and the derivative's benches read 3,651, and `make
bench-cases` passed at 65bb65d. CI passed again at 8505616 in 1,313 s.

| release | commit | what it is | record |
|---|---|---|---|
| 1.0 | 26fa2da | first release, both levels signed off | `runs/release_1_0.rst` |
| 1.0.1 | a6006c2 | flow, constraints, the lane's pin plan and the mutant proofs of 1.0; three clean runs, byte for byte | `runs/release_1_0_1.rst` |
| 1.1 | f34f9cd | the offset update of the LMS engine as a functional ECO on 1.0.1's routed chip; signed off at every level from one clean run | `runs/release_1_1.rst` |
| 1.2 | 276ce05 (every level, one clean run; lane and derivative also at d49fb8a) | the offset update from source, the epoch and chip-index rules, the code window and the PPS reset level mended | `runs/release_1_2.rst` |

Release 1.1's ECO files (`eco/`, `flow/kariba_chip_eco/`, `designs/kariba_chip_eco.json`,
`signoff/kariba_chip_eco.toml`) stay in the tree, outside the build and CI. They run at f34f9cd,
where `make signoff` builds release 1.1.

## Targets and results

Every figure below comes from release 1.2's clean run of 276ce05 (`make signoff`, the sign-off
runs at both levels and the own checks on the same databases).

| target | specification | measured | run |
|---|---|---|---|
| channels in real time | 24 planned, 18 to 30 allowed | 18 (LANES = 3) in the releases; 24 (LANES = 4) in `kariba_chip24`, signed off at both levels | first synthesis; derivative at d49fb8a |
| block correlated for all channels | within 4,096 cycles | 3,651 cycles (FIGURE block_cycles) | sign-off bench |
| LMS update after a dump | within one block | 185 cycles (FIGURE lms_cycles) | sign-off bench |
| cell count | estimate of the first synthesis: lane 14,875, top 9,154 | lane 15,628 logic cells (sign-off size check passes), top 8,729 logic cells, 1,902 registers | sign-off size and figures |
| setup, slow corner with OCV | WNS >= 0 | lane +0.245 ns, chip +0.073 ns, flat +0.073 ns; scan shift +0.101 ns with MISO timed | sign-off slack, make flat-timing |
| hold, every corner | WNS >= 0 | lane +0.063 ns, chip +0.050 ns, flat +0.050 ns (fast) | sign-off slack, make flat-timing |
| slew, capacitance, fanout | Liberty's limits | met at both levels; worst core pin of the chip 2.00 ns of slew against 2.507 ns at slow | sign-off electrical |
| core at 52% utilization | square, fixed at RTL freeze | 1,935.36 um square (die 7.000 mm2), 53.4% flat on the routed levels | make flat-utilization |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing, ports on the bond pads' Metal5 | sign-off routing |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.064%, chip 1.07% from all eight core supply pads | sign-off ir |
| power | - | lane 11.82 mW, chip 49.75 mW on the bench's workload | sign-off power |
| DRC, LVS | clean | clean at both levels, density rules included | sign-off drc, lvs |
| seal ring and fill | in place | seal ring, Metal and TopMetal fill with a Metal2 top-up, own Activ and GatPoly fill, decoupling cells | make chip-gds |
| port-register skew | 0.3 ns (project bound) | -0.176 to +0.112 ns slow, -0.175 to +0.161 ns fast at 492 pairs | make flat-timing |
| grid electromigration | technology LEF's DC limits | met: chip worst VSS Metal1 87.0%, lane 10.3%, on the workload's currents (likely an upper bound, see below) | make grid-em |
| bus plan | from the routed database | every bus met, tightest setup +2.220 ns (SPI bridge to arbiters), worst transition 1.999 ns (store bus to lane 1) | make bus-plan |
| lane latency | every lane in the same cycle, at most 6 | 5 cycles in every lane and slot, routed netlist, zero-delay | make latency-sim |

## Release 1.2 against release 1.1

Release 1.2's figures come from its clean run of 276ce05 (`--record`, the lane's database the
same as at d49fb8a), and release 1.1's from its clean run of f34f9cd.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| dump at an epoch count | equal to `integration_epochs + 1` | equal to or above it |
| chip index and window start at or above the code length | never brought back | the index loses the length after each such sample |
| window start of a block at chip 2L + 2 or more | wrong code words for the taps and replica | `m - 2` modulo L from the context setup |
| PPS high at the end of a reset | an event at sample 0 | no event until PPS has been low |
| offset update of the LMS engine | functional ECO on 1.0.1's routed chip | in the RTL |
| lane logic cells | 14,875 | 15,628 (two `code_wrap` instances and the setup's division) |
| lane setup, slow / hold, fast | +0.333 / +0.037 ns | +0.245 / +0.063 ns |
| lane power on the workload | 11.73 mW | 11.82 mW |
| lane IR drop | 0.10% | 0.064% |
| BLOCK_CYCLES, LMS_CYCLES (workload) | 3,651, 185 | 3,651, 185 |
| slope after adaptation, of the set slope | 1.013 lowest and highest | 1.013 lowest and highest |
| testbench runs, sign-off entries | 11, 11 (ECO's design file) | 13, 11 (`+test=A,B` pairs two) |
| chip setup, func / scan shift, slow | +0.184 / +0.404 ns | +0.073 / +0.101 ns |
| chip hold, fast | +0.054 ns | +0.050 ns |
| chip cell area, top logic cells, registers | 239,748 um2, 8,728, 1,902 | 238,160 um2, 8,729, 1,902 |
| chip power on the workload | 49.35 mW | 49.75 mW |
| chip wire | 1,166 mm | 1,108 mm |
| lane sign-off | PASS (29 checks) | PASS (28 checks) |
| chip sign-off | PASS (30 checks, ECO configuration 31) | PASS (30 checks) |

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
| port-register skew, flat | -0.194 to +0.187 ns | -0.195 to +0.205 ns | release 1.1's layout checks on the ECO's database |
| chip cell area | 254,869 um2 | 239,748 um2 | sign-off figures |
| top logic cells, registers | 10,048, 1,956 | 8,728, 1,902 | sign-off figures |
| chip power on the workload | 49.40 mW | 49.35 mW | sign-off power |
| wire | 1,018 mm | 1,166 mm | sign-off figures |
| DRC, LVS | clean | clean | sign-off drc, lvs |

## The 24-channel derivative `kariba_chip24`

`kariba_chip24` is the part that the requirements name: four lanes (24 channels) and ten SRAMs.
It is the release's `corr_lane`, unchanged, placed four times in the quadrants under a new top with
`LANES` = 4 and the release's function, built from source (`make -f kariba_chip24.mk
chip24-signoff`; specification `doc/kariba_chip24.rst`). The release builds read no
derivative file.

<img src="runs/kariba_chip24_routed.png" width="360" alt="kariba_chip24 routed">

*kariba_chip24 of release 1.2's third pass (signed off at d49fb8a), with seal ring and fill, drawn by `make -f
kariba_chip24.mk chip24-route-image`: a 2,917.92 um die, the four lanes in the quadrants, the two
sample-buffer banks in the arms of the across channel, and the top's logic at the crossing and
along the channels. The placed picture is `runs/kariba_chip24_placed.png`.*

**On release 1.1's RTL, signed off at both levels from a clean checkout: commit 62ae5f6. On
release 1.2's RTL with the code window mend, signed off at both levels at d49fb8a.** One `make -f
kariba_chip24.mk chip24-signoff NUM_CORES=8 CHIP24_SIGNOFF_FLAGS=--record` of 62ae5f6 in a clean
clone with an empty build folder, on 2026-12-27 from 00:07 to 04:12
(`runs/kariba_chip24_clean_run.rst`), gave SIGNOFF PASS at the lane (29 checks) and at
`kariba_chip24` (30 checks, DRC and LVS included, both modes at slow and fast), every own check
passing and the hand-off written (49 files, MANIFEST PASS). The outline that the 52% rule gives
is the one the derivative is built at: a 2,207.52 um core on a 2,917.92 um die. On release 1.2,
the first layout (b463eb9) needed a routed ECO to close setup, one antenna and port-register skew
(`runs/release_1_2.rst`, "Closing the derivative"). The layout of the third pass, on the mended
lane and with the ECO of effab91 (port trim, antenna buffers and MISO's clock step included),
went from synthesis to GDS in one run and passed sign-off at d49fb8a (30 checks), every own check
and the hand-off (`runs/release_1_2.rst`, "Code window mend"). Both clean `chip24-signoff`
invocations ended with status 2 also because the top's smoke bench and lint in `chip24-unit` fail
as listed below.

| figure | release 1.1 (18 channels) | `kariba_chip24`, 62ae5f6 (24 channels) | `kariba_chip24`, release 1.2 (d49fb8a) |
|---|---|---|---|
| top logic cells, first synthesis | 8,728 (routed) | 9,810 (plan 9,500; first pass) | 9,811 (sign-off) |
| BLOCK_CYCLES, LMS_CYCLES (workload) | 3,651, 185 | 3,651, 185 | 3,651, 185 |
| LMS_CYCLES with four dumps a slot (`lms_coincident`) | - | 244 (bound 376) | 244 (sign-off bench) |
| core, die | 1,935.36 um, 2,645.76 um | 2,207.52 um, 2,917.92 um | 2,207.52 um, 2,917.92 um |
| flat utilization | 52.8% | 51.9% (side at 52%: 2,206 um, 73 steps) | 52.6% |
| setup, func, slow (routed report) | +0.184 ns | +0.435 ns (flat +0.359 ns) | +0.192 ns (sign-off, the registers' ACTIVE into the LMS engine), flat +0.192 ns |
| setup, scan shift, slow | +0.404 ns | +0.254 ns (sign-off's worst) | +4.837 ns (sign-off's worst, RST_N into lane 3) |
| hold, fast | +0.054 ns | +0.060 ns | +0.065 ns (scan shift; func +0.071 ns) |
| port-register skew, slow / fast | -0.195 to +0.205 ns | -0.284 to +0.226 ns / -0.107 to +0.108 ns, 656 pairs | -0.153 to +0.174 ns / -0.118 to +0.107 ns, 656 pairs |
| grid electromigration, worst | 98.8% (VSS Metal1) | 59.8% (VSS Metal1), held to 80% | 73.4% (VSS Metal1), held to 80% |
| bus plan, tightest setup | +1.735 ns | +0.647 ns (arbiters to the LMS engine) | +0.230 ns (arbiters to the LMS engine) |
| chip power on the workload | 49.35 mW | 61.93 mW | 62.80 mW |
| scan chains | 2839/2781/2841/485 | 2901/2902/2897/2898 | 2916/2917/2912/2913 |
| lane latency, routed netlist | +5 in every lane and slot | +5 in every lane and slot | +5 in every lane and slot |
| bonding | 52 wires | 52 wires, longest 2,587 um (ADC_D[2]), widest 47.2 degrees (ADC_D[3]) | 52 wires, every length and angle within bounds |
| clean build at eight threads | 5 h 34 min (`make signoff`, with the ECO) | 4 h 05 min (`chip24-signoff`) | lane 20 min at twelve threads, then 2 h 28 min to GDS at seven beside the release chip, sign-off 32 min |

Open on the derivative:

- The top's smoke bench and lint fail on the offset engine at three and four lanes alike
  (`signoff/pending`, rows `chip24_smoke` and `chip24_lint`): the smoke bench's weight-burst check
  predates the one-word offset write, and the lint reports three bits that the offset update
  drops. The release's sources fail both in the same way, and neither run is part of either
  sign-off.
- `lane_clock.tcl` still balances the port-register groups on placement parasitics, which put the
  lane branches' long wires 0.25 to 0.32 ns later than routing does and take 1.54 ns for the
  lane's port registers where the flat netlist has 1.37. The routed ECO's ports session trims
  the chains afterwards (in the third pass one stage off group 0, one on group 2); the tree
  stage itself is not mended.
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
- Reference model (`model/`) and RTL at full size with `LANES = 3` (`rtl/`), changed since
  release 1.0 only by release 1.1's offset update and release 1.2's three mends. The offset
  update holds the slope at the tracking point on L1/E1 (`lms_slope` passes, 1.013 of the set
  slope).
- Top-level testbench with thirteen runs that pass on the RTL (`tb/`), including `cs_n`,
  `lms_slope`, `epoch_rules` and `pps_reset`. Its assertions check the SPI mode-0 host and the
  test pins that the constraints' exceptions rest on, and a bad case each shows them failing
  (`make bench-cases`, twelve cases, passed at 65bb65d). The workload and spi runs hold
  BLOCK_CYCLES between the slot schedule's least figure, 3,646 cycles, and 4,096; the bad case
  `block_cycles_count_idle` (the sequencer's block-cycle count running only between blocks) reads
  5 and fails the spi run. Unit benches of the lane, the LMS engine and the top (`tests/`).
- Both levels routed to GDS and signed off: the lane with its read side beside its port corner on
  the south edge, the chip at the specification's outline with every top unit in the fourth
  quadrant and every core supply pad joined to the core ring.
- A repeatable flow: two runs of the clock-tree and global-route stages gave byte-identical
  databases, and the three release runs byte-identical lanes and routed chips.
- Chip closure in a scripted ECO stage on the routed database: decoupling cells, slew and
  capacitance, functional setup (by sizing and pin swaps) and hold, and scan-shift setup and hold
  in two passes with delay cells at scan data pins. Since 3d2a733 the stage also trims each
  lane's port-register chain on the routed parasitics (`port_trim.tcl`, with stages ahead of
  clock gates since e71e4aa), buffers an antenna pin that diodes leave, and moves MISO's scan
  clock up its tree where a tree buffer drives it. Since effab91 the sessions keep their new cells
  out of bins crowded with antenna diodes. The derivative's third pass ran every session clean.
  Since 8bec86c the release chip's stage trims the port-register chains a second time on the
  first trim's routed wires, and ends with a session that buffers each long net's far branch
  that comes within 80% of the slew limit.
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
- Release 1.1's offset update is part of `rtl/`, with its unit bench (`make lms-unit`, 3, 4 and 5
  lanes), bench cases and mutant proofs. The RTL takes the engine's new sum of `w[0..3]` and its
  limit in steps of their own, because in one step they missed setup by 3.3 ns on the routed
  chip.
- Release 1.2's four mends: the lane dumps at an epoch count that equals or exceeds the
  integration, the chip index loses the code length after every sample at which it is at or
  above it (`rtl/lane/code_wrap.sv`), the window start of a block is `m - 2` modulo L from the
  context setup for any chip index, and the PPS detector resets high. Each has a testbench run at
  the pins that failed on the unmended RTL (`epoch_rules`, `pps_reset`) and a bad case in `make
  bench-cases`. The interface, the integration notes and the specification state the mended
  rules, the readout order that clears DUMP_READY first, the mask width of 6 LANES bits, the reset
  release on the second or third CLK edge, and the rules that were left open. Release
  1.2 is signed off at every level from one clean run of 276ce05 (lane 28 checks and chip 30,
  lock included, every own check and the hand-off passing), and the lane's new mutant survivors
  16, 28 and 109 are proven equivalent (a31953d).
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
  outline arithmetic and review in `doc/`, bench at 24 channels, and, on release 1.1's RTL, signed
  off at both levels with every own check and its hand-off, from one clean `make -f
  kariba_chip24.mk chip24-signoff` of 62ae5f6 (`runs/kariba_chip24_clean_run.rst`). On release
  1.2's RTL with the code window mend, signed off at both levels at d49fb8a (SIGNOFF PASS, 30
  checks), every own check and the hand-off passing. Its open items are listed in its section
  above.

Open:

- The bound of 24 CLK cycles for a written word rests on an analysis of the path and a simulation
  without competing traffic. The code window mend leaves the code memory's reads as they were at
  the setup (three) and removes the reads of the catch-up.
- The ECO sessions' incremental global route takes some new nets far round the crowded crossing.
  In release 1.2 the functional session's buffers for three broadcast bits drove routes that ran
  west to the core's edge (2.7 to 3.1 ns of slew at the stations, 600 um east of the buffers).
  The slew session now buffers every far branch that comes within 80% of the limit, which mends
  the slew but not the detour. Among the buses, lane 0's broadcast from its S1 spans 170 x 881 um
  (1.418 ns worst transition) and the store bus to lane 2 95 x 1,148 um. Lane 2's store replies, which looped round lane 2 in release 1.1 (1.970 ns), now
  span 274 x 421 um (0.443 ns).
- Release 1.2's func setup margin at slow is +0.073 ns, against +0.184 ns in release 1.1 and
  +0.154 ns in the routed report of ba2b3a6. The worst path is lane 2's `lms_read_valid` into the
  LMS engine's `tap_4[0]`, launched behind the first port trim's three stages ahead of
  `clkgate_port_2_0`. Why it lost 0.08 ns against ba2b3a6 was not traced, and the port trim
  weighs port skew only, not the setup of the paths that its groups launch.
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
  through the cells, so the chip's 87.0% on a VSS Metal1 rail at the channel's east end is likely
  an upper bound rather than an exact figure.
- The lane-latency simulation runs without delays on the routed netlist. Static timing covers
  the delays.
- The testbench checks BLOCK_CYCLES against bounds (3,646 to 4,096), not against the RTL's
  figure of 3,651, so a fault that moves it within those bounds passes every run.

## Building and testing

Tools: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with PyYAML, the IHP SG13G2 PDK with its SRAM and I/O libraries, and the
`signoff` command, which is the project's sign-off. `build/` holds every result.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs its packages, runs `make ci` with the derivative's bench beside it (`make -f kariba_chip24.mk chip24-ci-function`), then the derivative's early run (`chip24-ci-early`) |
| `make ci` | the release's CI steps |
| `tb/run.sh` | the top-level bench on the RTL, every run (`lms_slope`, `cs_n`, `epoch_rules` and `pps_reset` included); `tb/run.sh limits,epoch_rules` runs two tests in one simulation, as sign-off's entries do |
| `make scan-sim`, `make reset-sim`, `make latency-sim` | simulation checks on the netlists and the RTL |
| `make bench-slope`, `make bench-cases`, `make lms-unit`, `make mutant-proofs` | the slope run alone, the bench's bad cases (twelve, each seen to fail its run), the LMS unit bench at 3, 4 and 5 lanes, and the survivors' equivalence proofs |
| `make layout-checks` | flat utilization and timing, port skew, grid electromigration, bus plan, exceptions |
| `make lane-place`, `make chip-place` | each level through placement, with its checks |
| `make lane`, `make chip` | each level to GDS |
| `make signoff` | every level from a clean build to GDS, `signoff run` at each level, the own checks and `make handoff`, with the RTL checks (bench cases, LMS unit bench, mutant proofs) beside the flow; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release-check` | `signoff run --release` at the lane and the chip, side by side, on what `make signoff` built |
| `make handoff` | the hand-off views, reports and manifest of the routed databases |
| `make model-test`, `make model-test-case` | the reference model's self-checks, and a model with a wrong saturation bound that must fail them |
| `make -f kariba_chip24.mk chip24-signoff` | the 24-channel derivative: both levels from a clean build to GDS, `signoff run` at each, its own checks and hand-off (`chip24-help` lists its stages) |
| `make -f kariba_chip24.mk chip24-bench`, `chip24-function` | the derivative's testbench at 24 channels, and sign-off's function checks on it |

# Kariba-COR

Kariba-COR is the correlator chip of a two-band GNSS reference-station receiver, in IHP SG13G2 at
102.3 MHz. It takes 4-bit I and Q samples of L1/E1 and L5/E5a from the station's converter at
25.575 MSps, correlates them in three identical lanes of six channels (18 channels), adapts a
shaped code replica in every channel with one LMS engine, and leaves the tracking loops to a host
on SPI. The chip has two levels: the lane `corr_lane`, hardened once and placed three times, and
the padded top `kariba_chip` with 52 pads, two sample-buffer SRAMs and the shared logic. A
24-channel derivative, `kariba_chip24`, places the same lane four times (see below).

<img src="runs/kariba_chip_routed.png" width="360" alt="kariba_chip routed">

*kariba_chip of release 1.0.1, with seal ring and fill: a 2,645.76 um die at the specification's
outline, lanes north-west, north-east and south-east with 52 um channels between them, and every
top unit in the south-west square beside the crossing. Releases 1.1 and 1.2 keep this floorplan.*

**Release 1.1 (f34f9cd) is the last release signed off at every level. The sources here are
release 1.2. Its lane and its 24-channel derivative are signed off on the RTL of 3a56792 and
later, and its release chip is not yet signed off.** Release 1.2 builds the offset update of the
LMS engine from source instead of as a functional ECO on release 1.0.1's routed chip, and mends
four faults seen at the pins:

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
rules. The last mend changes the lane, so every level was laid out again from synthesis in one
pass (`runs/release_1_2.rst`, "Code window mend"):

- the lane, `corr_lane`: **SIGNOFF PASS** (28 checks, DRC and LVS included) at d49fb8a, with
  setup +0.245 ns and hold +0.063 ns;
- the derivative, `kariba_chip24`: **SIGNOFF PASS** (30 checks, DRC and LVS included) at d49fb8a,
  setup +0.192 ns, hold +0.065 ns, every own check passing and the hand-off written (49 files,
  MANIFEST PASS). Its ECO sessions are those of effab91;
- the release chip, `kariba_chip`: **not signed off.** In every earlier layout of release 1.2
  the functional ECO session's detailed routing after antenna repair stalled in the square where
  the channels cross. Since ba2b3a6 that square is kept free of cells from legalization on, and
  the chip then went through every ECO session without a stop. Its sign-off at ba2b3a6 failed one
  check, `electrical`: six station D pins of lanes 1 and 2 (the far ends of `s0_data[12]`, `[14]`
  and `[16]`) at up to 3.085 ns of slew against 2.507 ns at slow. Among the own checks, port skew
  failed at one of 492 pairs (0.352 ns against 0.3, into lane 2) and the bus plan on the same
  transition. These repairs and the hand-off remain, and that run's DRC and LVS had not ended
  when this was written.

The derivative's flow has not changed since effab91 and the lane's since 3a56792, so `make` at
the head of the tree builds those layouts. The release chip's flow is that of ba2b3a6. The mutant proofs of the lane's new survivors and the RTL checks of this pass
(`make mutant-proofs`, `make lms-unit`, the derivative's bench cases and proofs) passed, with the
two cases of 1635b9f run alone.

CI (`.ci/run` in a clean clone with an empty HOME) passed at 56230c5 in 1,242 s: the release's
12 steps, the derivative's bench and its early run.

| release | commit | what it is | record |
|---|---|---|---|
| 1.0 | 26fa2da | first release, both levels signed off | `runs/release_1_0.rst` |
| 1.0.1 | a6006c2 | flow, constraints, the lane's pin plan and the mutant proofs of 1.0; three clean runs, byte for byte | `runs/release_1_0_1.rst` |
| 1.1 | f34f9cd | the offset update of the LMS engine as a functional ECO on 1.0.1's routed chip; signed off at every level from one clean run | `runs/release_1_1.rst` |
| 1.2 | d49fb8a (lane and derivative signed off there, flow of effab91); chip at ba2b3a6 | the offset update from source, the epoch and chip-index rules, the code window and the PPS reset level mended; lane and derivative signed off, chip open | `runs/release_1_2.rst` |

Release 1.1's ECO files (`eco/`, `flow/kariba_chip_eco/`, `designs/kariba_chip_eco.json`,
`signoff/kariba_chip_eco.toml`) stay in the tree, outside the build and CI. They run at f34f9cd,
where `make signoff` builds release 1.1.

## Targets and results

The chip's figures below are release 1.0.1's and 1.1's, the last signed off; the next section
gives release 1.2's.

| target | specification | measured | run |
|---|---|---|---|
| channels in real time | 24 planned, 18 to 30 allowed | 18 (LANES = 3) in the releases; 24 (LANES = 4) in `kariba_chip24`, signed off at both levels on release 1.1's RTL | first synthesis; derivative clean run of 62ae5f6 |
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

## Release 1.2 against release 1.1

Release 1.2's lane figures come from the lane's sign-off at d49fb8a (`--record`), its bench
figures from the chip's sign-off bench on the RTL, and release 1.1's from its clean run of
f34f9cd.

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
| lane sign-off | PASS (29 checks) | PASS (28 checks, at d49fb8a) |
| chip sign-off | PASS (30 checks, ECO configuration 31) | not reached (functional ECO session's detailed routing stalls) |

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
  (`make bench-cases`, eleven cases, passed at d49fb8a). Unit benches of the lane, the LMS engine
  and the top (`tests/`).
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
  release on the second or third CLK edge, and the rules that were left open. The lane of release
  1.2 is signed off at d49fb8a (SIGNOFF PASS, 28 checks, lock included), and its new mutant
  survivors 16, 28 and 109 are proven equivalent (a31953d).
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

- Release 1.2's chip (`runs/release_1_2.rst`, "Release chip: the crossing square kept free"):
  sign-off at ba2b3a6 fails `electrical` on six station D pins (slew up to 3.085 ns against
  2.507 ns at slow, the far branches of three broadcast bits into the east channel), and the own
  checks fail on one port-register pair at slow (0.352 ns against 0.3, lane 2's `bc_data[59]`) and
  on the bus plan's broadcast transition. The fixes (a stronger buffer on those branches, a port
  trim stage) and the hand-off are not done. The three earlier attempts at the stall (marked nets
  routed from scratch, the crowded-bin keep-out, the marker clearing) missed; keeping the crossing
  square free of cells cleared it. Release 1.1's chip, signed off, carries the faults above.
- The bound of 24 CLK cycles for a written word rests on an analysis of the path and a simulation
  without competing traffic. The code window mend leaves the code memory's reads as they were at
  the setup (three) and removes the reads of the catch-up.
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
| `tb/run.sh` | the top-level bench on the RTL, every run (`lms_slope`, `cs_n`, `epoch_rules` and `pps_reset` included); `tb/run.sh limits,epoch_rules` runs two tests in one simulation, as sign-off's entries do |
| `make scan-sim`, `make reset-sim`, `make latency-sim` | simulation checks on the netlists and the RTL |
| `make bench-slope`, `make bench-cases`, `make lms-unit`, `make mutant-proofs` | the slope run alone, the bench's bad cases (eleven, each seen to fail its run), the LMS unit bench at 3, 4 and 5 lanes, and the survivors' equivalence proofs |
| `make layout-checks` | flat utilization and timing, port skew, grid electromigration, bus plan, exceptions |
| `make lane-place`, `make chip-place` | each level through placement, with its checks |
| `make lane`, `make chip` | each level to GDS |
| `make signoff` | every level from a clean build to GDS, `signoff run` at each level, the own checks and `make handoff`, with the RTL checks (bench cases, LMS unit bench, mutant proofs) beside the flow; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release-check` | `signoff run --release` at the lane and the chip, side by side, on what `make signoff` built |
| `make handoff` | the hand-off views, reports and manifest of the routed databases |
| `make model-test`, `make model-test-case` | the reference model's self-checks, and a model with a wrong saturation bound that must fail them |
| `make -f kariba_chip24.mk chip24-signoff` | the 24-channel derivative: both levels from a clean build to GDS, `signoff run` at each, its own checks and hand-off (`chip24-help` lists its stages) |
| `make -f kariba_chip24.mk chip24-bench`, `chip24-function` | the derivative's testbench at 24 channels, and sign-off's function checks on it |

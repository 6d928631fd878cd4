# Kariba-COR

Kariba-COR is the correlator chip of a two-band GNSS reference-station receiver, in IHP SG13G2 at
102.3 MHz. It takes 4-bit I and Q samples of L1/E1 and L5/E5a from the station's converter at
25.575 MSps, correlates them in three identical lanes of six channels (18 channels), adapts a
shaped code replica in every channel with one LMS engine, and leaves the tracking loops to a host
on SPI. The chip has two levels: the lane `corr_lane`, hardened once and placed three times, and
the padded top `kariba_chip` with 52 pads, two sample-buffer SRAMs and the shared logic.

<img src="runs/kariba_chip_routed.png" width="360" alt="kariba_chip routed">

*kariba_chip routed, with seal ring and fill (flow of cabe51d): a 2,645.76 um die at the
specification's outline, lanes north-west, north-east and south-east with 52 um channels between
them, and every top unit in the south-west square beside the crossing.*

**Status: not signed off.** The lane `corr_lane` gives SIGNOFF PASS (28 checks). The chip
`kariba_chip` is routed at the specification's fixed outline to a GDS with seal ring and fill; its
whole `signoff run` gives SIGNOFF OPEN: 27 checks pass, and three are open, each with a row in
`signoff/pending`: drc (GatPoly global density 13.9% against 15%, two Metal2 windows at 24.7% and
23.8% against 25%), electrical (three register outputs at up to 650 fF against 600), and slack
(one scan-shift hold path from SCAN_IN[1], -0.047 ns at the fast corner). The CS_N crossing,
open before as a `tool:` row, now passes. The figures below come from the checkout's build of the
flow of cabe51d with the supply straps laid again in strips on the 5 nm grid (b649395), and the
runs that `runs/README.rst` lists. CI from a clean clone with an empty HOME passed its 10 steps at
b649395. No `make signoff` from a clean clone has been run on this flow yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| channels in real time | 24 planned, 18 to 30 allowed | 18 (LANES = 3) | first synthesis |
| block correlated for all channels | within 4,096 cycles | 3,651 cycles (FIGURE block_cycles) | bench workload |
| LMS update after a dump | within one block | 258 cycles (FIGURE lms_cycles) | bench workload |
| cell count | estimate of the first synthesis: lane 14,875, top 9,154 | lane 14,875 (sign-off size check passes), top 10,048 logic cells | chip synthesis of cabe51d |
| setup, slow corner with OCV | WNS >= 0 | lane +0.419 ns, chip +0.077 ns, flat +0.077 ns | lane and chip sign-off, make flat-timing |
| hold, every corner | WNS >= 0 | lane +0.064 ns, chip -0.047 ns (one scan-shift path), flat -0.047 ns, open | lane and chip sign-off, make flat-timing |
| slew, capacitance, fanout | Liberty's limits | lane met; chip 3 register outputs up to 650 fF against 600, open (output pads at 10 pF listed) | sign-off electrical |
| core at 52% utilization | square, fixed at RTL freeze | 1,935.36 um square (die 7.000 mm2), 53.4% flat on the routed levels | make flat-utilization |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing, ports on the bond pads' Metal5 | sign-off routing |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.08%, chip 0.63% VDD and 1.07% VSS from all eight core supply pads | sign-off ir |
| power | - | lane 11.9 mW, chip 50.1 mW on the bench's workload | sign-off power |
| DRC, LVS | clean | LVS clean at both levels; lane DRC clean; chip DRC fails GatPoly and Metal2 density, open | sign-off drc, lvs |
| seal ring and fill | in place | seal ring, Metal and TopMetal fill, own Activ and GatPoly fill, decoupling cells | make chip-gds |
| port-register skew | 0.3 ns (project bound) | -0.272 to +0.245 ns slow, -0.225 to +0.220 ns fast at 492 pairs | make flat-timing |
| grid electromigration | technology LEF's DC limits | lane met; chip one VSS Metal1 rail at 203% on the workload's currents, open | make grid-em |
| bus plan | from the routed database | every bus met, tightest setup +2.772 ns (readout to MISO pad) | make bus-plan |
| lane latency | every lane in the same cycle, at most 6 | 5 cycles in every lane and slot, routed netlist, zero-delay | make latency-sim |

Every miss and every check not yet run stands in `signoff/pending` or in the open list below.

## What is closed and what is open

Closed:

- Specification, interface, bonding table, integration notes, constraints and their exception
  table, and the design-review table with its four reviews in `doc/` and `constraints/`.
- Reference model (`model/`) and RTL at full size with `LANES = 3` (`rtl/`). The CLK side no longer
  samples the CS_N pin: the SPI front end's frame flag crosses instead, and sign-off's
  constrained and crossings checks pass. The LMS update holds the slope at the tracking point on
  L5/E5a (`lms_slope` passes: 0.959 and 0.713 of the set slope, bound 0.5).
- Top-level testbench with eleven runs that pass on the RTL (`tb/`), including `cs_n` (147 checks
  from the specification) and `lms_slope`, which `make signoff` runs; unit benches of the lane,
  the LMS engine and the top (`tests/`).
- The lane routed to GDS with its read-side pins moved to the south edge, its ECO buffering SRAM
  inputs near their limit, and SIGNOFF PASS (28 checks).
- The chip at the specification's outline: core 1,935.36 um, die 2,645.76 um (7.000 mm2 against
  the 7.01 mm2 goal), every top unit in the fourth quadrant, 53.4% flat utilization, no overflow
  at global route (`runs/kariba_chip_outline.rst`). Every core supply pad is joined to the core
  ring by its own strap, and the IR-drop run takes all eight as sources.
- Port-register skew: the third attempt, a tree per lane for the top's registers at its pins, with
  every register at one depth behind a real or a tied gate, passes at both corners.
- Scan: four chains stitched by location with the links at each lane through its S1 flops, every
  chain shifted through in simulation (`make scan-sim`), reset simulation on the netlists, and
  the lane-latency simulation on the routed netlists.
- Mutants: sign-off's mutant runs pass at both levels on the new RTL. Five earlier survivors are
  proven equivalent by committed Yosys proofs (`tests/mutants`, `make mutant-proofs`).
- Hand-off scripts (`make handoff`): views per corner and mode, timing, IR and bonding reports,
  and the bus plan's table and picture, tried on the earlier chip.
- CI (`make ci`): function, bench, coverage and mutants at both levels, the reset simulation, the
  lane through placement with its checks, and the early sign-off runs.

Open:

- Chip DRC: global GatPoly density 13.9% against 15% (GFil.g), and two 800 um windows over the
  crossing at 24.7% and 23.8% Metal2 against 25% (M2Fil.h). The smaller die leaves less room for
  front-end fill outside the cells, and the lanes' own Metal2 sets the windows.
- Chip electrical: three register outputs in the host fence (active[10], active[13]) drive up to
  650 fF against 600, after the ECO's capacitance step (its own extraction read them under the
  limit).
- Chip hold in scan shift: SCAN_IN[1] to a register's scan input, -0.047 ns at the fast corner,
  which the scan session's hold repair did not take.
- Grid electromigration on the workload's currents: one VSS Metal1 rail at the crossing reads
  203% (0.895 mA at (1,310.1, 1,330.6) um), where the port-register trees' chain buffers stand
  together in the channel rows, away from a TopMetal1 via stack. The lane passes.
- Design review, third review (`doc/design_review.rst`): with a random code error and noise the
  L5/E5a slope falls below half after long adaptation (P1); the update does not null off-peak
  energy on L5/E5a (P2, the earlier rule did not either); the slope can rise to twice the set
  slope (P3).
- Mutant survivors chip 103 (proof times out at 900 s), chip 93 and lane 26 (registers without
  reset that change SRAM pins during reset), and lane 96: none is killed or proven.
- `make signoff` from a clean clone and the release run (`make handoff`, `signoff run
  --release`) have not been run on this flow.

## Building and testing

Tools: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with PyYAML, the IHP SG13G2 PDK with its SRAM and I/O libraries, and the
`signoff` command, which is the project's sign-off. `build/` holds every result.

| command | what it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs after installing its packages |
| `tb/run.sh` | the top-level bench on the RTL, every run (`lms_slope` and `cs_n` included) |
| `make scan-sim`, `make reset-sim`, `make latency-sim` | simulation checks on the netlists and the RTL |
| `make bench-slope`, `make bench-cases`, `make lms-unit`, `make mutant-proofs` | the slope run, the bench's bad case, the LMS unit bench and the survivors' equivalence proofs |
| `make layout-checks` | flat utilization and timing, port skew, grid electromigration, bus plan |
| `make lane-place`, `make chip-place` | each level through placement, with its checks |
| `make lane`, `make chip` | each level to GDS |
| `make signoff` | every level from a clean build to GDS, then `signoff run` at each level and the own checks |
| `make handoff` | the hand-off views, reports and manifest of the routed databases |

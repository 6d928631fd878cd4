# Kariba-COR

Kariba-COR is the correlator chip of a two-band GNSS reference-station receiver, in IHP SG13G2 at
102.3 MHz. It takes 4-bit I and Q samples of L1/E1 and L5/E5a from the station's converter at
25.575 MSps, correlates them in three identical lanes of six channels (18 channels), adapts a
shaped code replica in every channel with one LMS engine, and leaves the tracking loops to a host
on SPI. The chip has two levels: the lane `corr_lane`, hardened once and placed three times, and
the padded top `kariba_chip` with 52 pads, two sample-buffer SRAMs and the shared logic.

<img src="runs/kariba_chip_routed.png" width="360" alt="kariba_chip routed">

*kariba_chip routed, with seal ring and fill (the chip of the flow of 7c78885): lanes
north-west, north-east and south-east with 203 um channels between them, sample buffers against
the west edge, the LMS engine and the stations in the vertical channel, the host side in the
east channel.*

**Status: not signed off.** The lane `corr_lane` gives SIGNOFF PASS (29 checks), also when
rebuilt from a clean clone. The chip `kariba_chip` is routed to a GDS with seal ring and fill,
and its whole `signoff run` gives SIGNOFF OPEN: 29 checks pass, and the one left open,
constrained, is the CS_N crossing that `signoff/pending` lists as a tool fault. A whole
`make signoff` from clean clones of c6f102f and of 7cb5ca9 (lane clock branch) repeated both
verdicts and every figure (`runs/make_signoff.rst`).
The chip's figures below come from the flow of 7c78885 (lane clock branch and the ECO's
capacitance step, `runs/kariba_chip_lane_clock.rst`), rebuilt in this checkout from the clock
tree on, and the runs that `runs/README.rst` lists; this README is at the commit that records
them.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| channels in real time | 24 planned, 18 to 30 allowed | 18 (LANES = 3) | first synthesis |
| block correlated for all channels | within 4,096 cycles | 3,651 cycles (FIGURE block_cycles) | bench workload |
| LMS update after a dump | within one block | 244 cycles (FIGURE lms_cycles) | bench workload |
| cell count | about 33,000 | 54,180 logic cells (3 x 14,875 + 9,555) | chip synthesis of a4685e7 |
| setup, slow corner with OCV | WNS >= 0 | lane +0.361 ns, chip +0.169 ns, flat +0.169 ns | lane and chip sign-off, make flat-timing |
| hold, every corner | WNS >= 0 | lane +0.080 ns, chip +0.054 ns, flat +0.054 ns | lane and chip sign-off, make flat-timing |
| slew, capacitance, fanout | Liberty's limits | met at both levels (output pads at 10 pF listed) | sign-off electrical |
| output pads at 10 pF | timed at 10 pF | within their delay tables at every output pad | chip sign-off |
| core at 52% utilization | 52% flat | 41.6% flat (routed lane and chip), open | make flat-utilization |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing, ports on the bond pads' Metal5 | sign-off routing |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.08%, chip 0.67% VDD and 0.53% VSS from the east supply pads | sign-off ir |
| power | - | lane 11.3 mW, chip 47.8 mW on the bench's workload | sign-off power |
| DRC, LVS | clean | clean at both levels, density rules included at the chip | chip sign-off of 7c78885 |
| seal ring and fill | in place | seal ring, Metal and TopMetal fill, own Activ and GatPoly fill, decoupling cells | make chip-gds |
| port-register skew | 0.3 ns (project bound) | -0.49 to +0.50 ns slow, -0.15 to +0.15 ns fast at the lane pins, open | make flat-timing |
| bus plan | from the routed database | every bus met, tightest +4.016 ns (readout) | make bus-plan |
| lane latency | every lane in the same cycle, at most 6 | 5 cycles in every lane and slot, routed netlist | make latency-sim |

Every miss and every check not yet run stands in `signoff/pending` or in the open list below.

## What is closed and what is open

Closed:

- Specification, interface, bonding table, integration notes and design-review table in `doc/`.
- Reference model (`model/`) and RTL at full size with `LANES = 3` (`rtl/`). The RTL is frozen
  at this landing, with the outline of the specification (core 2,086.56 um, die 2,796.96 um).
- Top-level testbench, nine runs that pass on the RTL (`tb/`), and unit benches of the lane, the
  LMS engine and the top (`tests/`).
- The lane routed to GDS with its views and signed off (SIGNOFF PASS, 28 checks), from this
  checkout (`runs/corr_lane_route.rst`) and again from a clean clone at f4bacd8.
- The chip routed to GDS with seal ring and fill, after a scripted three-session ECO (decoupling
  cells, electrical repair, scan-shift hold), with its sign-off run (SIGNOFF OPEN, 29 passed)
  recorded in `runs/signoff.csv` (`runs/kariba_chip_route2.rst`, `runs/kariba_chip_lane_clock.rst`).
  The lane clk pins hang on a branch of their own, and the top's tree waits behind four buffers,
  so the lanes' port registers are clocked within 0.15 ns of the top's at the fast corner.
- `make signoff` from a clean clone of c6f102f: lane SIGNOFF PASS, chip SIGNOFF OPEN (the CS_N
  tool row), every own check passed except the two layout items listed below, in 156 minutes on
  6 threads, with the checkout's figures repeated exactly (`runs/make_signoff.rst`).
- Scan: four chains stitched by location, a lockup latch where chain 0 meets the falling-edge
  MISO flops, and every chain shifted through in simulation (`make scan-sim`).
- The project's own checks, each seen to fail once on a bad input: four-state reset simulation,
  scan shift simulation, flat timing, port-register skew, flat utilization, grid
  electromigration, bus plan, bonding table, lane latency.
- CI (`make ci`): function, bench, coverage and mutants at both levels, the four-state reset
  simulation, the lane flow through placement with its floorplan and scan checks, and the early
  sign-off runs. `.ci/run` from a clean clone with an empty HOME passed all 10 steps at 7cb5ca9
  (about 16 minutes).

Open:

- The CS_N crossing stays open in `signoff/pending` with a reason that starts with `tool:`:
  the timer counts the 30 ns SCLK input delay on the bounded path to CS_N's own synchronizer.
- Port-register skew at the lane pins: -0.49 to +0.50 ns at the slow corner (133 of 490 pairs
  below -0.3 ns, 6 above +0.3 ns) against the project's 0.3 ns, and within 0.15 ns at the fast
  corner. The lane branch took it from 1.24 to 1.33 ns. What is left is spread: the top's port
  registers arrive over 0.31 ns (the LMS weight registers behind their gate are latest) and the
  lanes' over 0.17 ns, so no shift of the branch alone passes every pair. Timing meets it.
- 52% core utilization: 41.6% flat on the routed levels. The three lanes of 941.76 um and the
  203 um channels fix the core at 2,086.56 um; 52% would need about 1,937 um.
- Lane cell count 14,875 logic cells against the specification's lane limit of 12,800; the chip
  has 54,180 logic cells for about 33,000 planned.
- The core ring reaches the supply pads on the east edge only, which the IR-drop run models by
  taking the east pads alone as sources.
- Grid electromigration passes on the sign-off run's currents (45.6% at worst), but the
  script's own vector-less estimate at 20% activity (121.0 mW, chip of 7c78885) reads 121% on
  one VSS Metal1 rail at (2,107.7, 1,323.0) um in the host fence, as it did on the chip of
  f4bacd8.
- Design review S2: the slope at the tracking point after long LMS adaptation falls below half
  of the host's on L5/E5a at the fastest STEP_SHIFT (0.347 direct, 0.119 with multipath; L1/E1
  keeps 0.983 and 0.868). The model study (`python3 model/lms_slope.py`) and the bench run
  `lms_slope` fail on it and stay in as listed misses (`tb/README.rst`). The run is not in the
  sign-off run list, whose bench time it would take close to the command's budget.
- Mutants that survive the bench: three at the lane and six at the chip, each argued equivalent
  in `tb/README.rst` and none proven so.

## Building and testing

Tools: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with PyYAML, the IHP SG13G2 PDK with its SRAM and I/O libraries, and the
`signoff` command, which is the project's sign-off. `build/` holds every result.

| command | what it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs after installing its packages |
| `tb/run.sh` | the top-level bench on the RTL (exits 1 while `lms_slope`, a listed miss, fails) |
| `make scan-sim`, `make reset-sim`, `make latency-sim` | simulation checks on the netlists and the RTL |
| `make layout-checks` | flat utilization and timing, port skew, grid electromigration, bus plan |
| `make lane-place`, `make chip-place` | each level through placement, with its checks |
| `make lane`, `make chip` | each level to GDS |
| `make signoff` | every level from a clean build to GDS, then `signoff run` at each level |

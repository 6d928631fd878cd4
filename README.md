# Kariba-COR

Kariba-COR is the correlator chip of a two-band GNSS reference-station receiver, in IHP SG13G2 at
102.3 MHz. It takes 4-bit I and Q samples of L1/E1 and L5/E5a from the station's converter at
25.575 MSps, correlates them in three identical lanes of six channels (18 channels), adapts a
shaped code replica in every channel with one LMS engine, and leaves the tracking loops to a host
on SPI. The chip has two levels: the lane `corr_lane`, hardened once and placed three times, and
the padded top `kariba_chip` with 52 pads, two sample-buffer SRAMs and the shared logic.

<img src="runs/kariba_chip_placed.png" width="360" alt="kariba_chip after placement">

*kariba_chip after placement (chip placement 7): lanes north-west, north-east and south-east,
sample buffers against the west edge, the LMS engine in the vertical channel.*

**Status: not signed off.** The lane `corr_lane` is routed to GDS and gives SIGNOFF PASS. The
chip `kariba_chip` is placed, and its clock tree, routing, GDS and sign-off run are the open work. The figures below come from commit ffaa714 and the runs that
`runs/README.rst` lists.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| channels in real time | 24 planned, 18 to 30 allowed | 18 (LANES = 3) | first synthesis |
| block correlated for all channels | within 4,096 cycles | 3,651 cycles (FIGURE block_cycles) | bench workload |
| LMS update after a dump | within one block | 244 cycles (FIGURE lms_cycles) | bench workload |
| cell count | about 33,000 | 53,779 logic cells (3 x 14,875 + 9,154) | first synthesis |
| setup, slow corner with OCV, lane | WNS >= 0 | +0.361 ns routed and extracted | lane sign-off |
| setup, slow corner with OCV, chip | WNS >= 0 | +0.097 ns placed, +0.07 ns at global route (estimates) | chip placement 11, chip global route |
| hold, slow and fast, lane | WNS >= 0 | +0.305 ns slow, +0.080 ns fast, routed | lane sign-off |
| hold, slow and fast, chip | WNS >= 0 | -0.77 ns fast at global route (-0.585 ns where repair was stopped), open | chip global route |
| output pads at 10 pF | timed at 10 pF | 3.749 ns edge at every output pad, within its tables | chip placement 11 |
| core at 52% utilization | 52% flat | 44.3% flat (routed lane, placed chip), open | make layout-checks |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing, lane global route without overflow | lane placement 2 |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.08%, chip not run | lane sign-off |
| DRC, LVS | clean | lane clean, chip not run | lane sign-off |
| seal ring and fill | in place | chip not run | - |
| bus plan | from the signed-off database | placed estimates only | chip placement 11 |
| lane latency | every lane in the same cycle, at most 6 | 5 cycles in every lane, clock-tree netlist | make latency-sim |

Placed figures use placement parasitics and ideal clocks. Every miss and every check not yet run
stands in `signoff/pending` or in the open list below.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and design-review table in `doc/`.
- Reference model (`model/`) and RTL at full size with `LANES = 3` (`rtl/`).
- Top-level testbench, nine runs that pass on the RTL in about 23 s (`tb/`), and unit benches of
  the lane, the LMS engine and the top (`tests/`).
- Both levels through placement on the designed floorplan, with scan flops and chains.
- The lane routed to GDS with its views, signed off with `signoff run signoff/corr_lane.toml`
  (SIGNOFF PASS, 28 checks, `runs/corr_lane_route.rst`).
- Scan shift simulation through all four chains and the four-state reset simulation.
- CI (`make ci`): function, bench and mutants at both levels, the lane flow through placement with
  the floorplan and scan checks, and the early sign-off runs. A run from a clean clone with an
  empty HOME at ffaa714 took 14 min 12 s and passed.

Open:

- Chip routing: the detailed route converges slowly at lane 2's port corner, and the hold repair
  at global route stopped at -0.585 ns on the LMS weight register's clock gate.
- Scan chain 0 holds the 32 falling-edge MISO flops in its middle with no lockup, so it shifts in
  one cycle fewer than its length.
- The core ring reaches the supply pads on the east edge only.
- Lane cell count 14,875 logic cells against the specification's lane limit of 12,800.
- 52% core utilization: the three-lane floorplan reaches about 39% flat.
- The chip's clock tree, routing, GDS, seal ring and fill, sign-off run and IR drop, the bus-plan
  figures and the lane-latency simulation on the routed chip.
- Flat timing, port-register skew and the bus-plan table need the routed chip (`make layout-checks`).
- Mutants that survive the bench: three at the lane and six at the chip, each with its reason in
  `tb/README.rst`.

## Building and testing

Tools: OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with PyYAML, the IHP SG13G2 PDK with its SRAM and I/O libraries, and the
`signoff` command, which is the project's sign-off. `build/` holds every result.

| command | what it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs after installing its packages |
| `tb/run.sh` | the top-level bench on the RTL |
| `make scan-sim`, `make reset-sim`, `make latency-sim` | simulation checks on the netlists and the RTL |
| `make layout-checks` | flat utilization and timing, port skew, grid electromigration, bus plan |
| `make lane-place`, `make chip-place` | each level through placement, with its checks |
| `make lane`, `make chip` | each level to GDS |
| `make signoff` | every level from a clean build to GDS, then `signoff run` at each level |

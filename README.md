# Ramie-OIS

Ramie-OIS is the camera SoC's optical image stabilization servo and
residual-warp coordinate engine. It takes gyro samples at 8 kHz and Hall lens
positions at 16 kHz from the sensor-hub fabric, runs the lens servo loop and
returns actuator commands, logs the camera motion, and for every output row
sends the ISP's resampler the source coordinates (two pixels a cycle, signed
16.6) that remove the residual shake, the roll and the lens distortion. It is
one flat ASAP7 macro at 1.1 GHz with seven SRAMs.

![Routed layout](doc/layout.png)

Run 34's final database, drawn by `make picture`: standard cells coloured
by unit (gates without a unit name take the unit of most of their
neighbours), SRAMs outlined and named, ports marked on the edges.

## Targets and results

The design is signed off at release 1.2. Every figure below is from run 34
in `runs/`: `make signoff` in a clean clone of commit 106d7cc, from an empty
build folder and with no restart, with extracted parasitics, setup at SS
0.63 V 100 C and hold at every corner. Inside that run the command passed
28 checks and left only `record` open, the recovery's own change against
release 1.1's record. Judged again with `--record` from the clone at
106d7cc, with the locked limits compared, it gave SIGNOFF PASS (28 checks),
and `signoff run --release` on the same build gave SIGNOFF PASS (29 checks)
(`runs/excerpts/r34_signoff.txt`). Later commits change records and
documents only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| compute clock at SS | 0.909 ns, 27 ps setup uncertainty | +6.0 ps | run 34, sign-off |
| hold at every corner | no violation | +2.8 ps at FF, +9.3 ps at TT, +18.6 ps at SS | run 34, sign-off |
| register clock at SS | 5 ns, 150 ps uncertainty | met | run 34, sign-off |
| scan mode at SS | 10 ns test clock | setup +213.0 ps | run 34, sign-off |
| port skew at port registers | 45.5 ps from the mean | 23.2 ps at SS, 21.9 ps at TT, 24.9 ps at FF | run 34, sign-off |
| clock-pin slew at TT | 60 ps | 50.8 ps | run 34, sign-off |
| insertion delay and skew at SS | 350 ps and 80 ps | 306.2 ps (321.6 ps with the 5% late derate), skew 73.5 ps | run 34, `make clock-tree-check` |
| line start to first pair | at most 14 cycles | 10 | bench |
| line blank to warp line ready | at most 400 cycles | at most 155 | bench |
| 8K row, first to last beat | 3,840 cycles | 3,840 | bench, `test=workload` |
| outline and utilization | 1.5 to 1, 54%, die at most 25,300 um2 | core 189.11 x 126.09 um, 53.6% at placement, die 25,225 um2 | run 34, floorplan check |
| pins | coordinates and line timing east, rest west | 107 east, 255 west | run 34, floorplan check |
| layers | signals M1 to M7, supplies M8 and M9 | signals M2 to M7, supplies M8 and M9 | run 34, floorplan check |
| scan | chains of at most 500 flops | 24 chains, at most 327 flops, all flushed | run 34, `make scan-flush` |
| flops behind clock gates | at least 90% | 98.6% | run 34, `make cell-shares` |
| SLVT share | at most 28% of cells | 1.7% | run 34, `make cell-shares` |
| cells | about 50,000 placed | 65,506 placed, two lanes | run 34 |
| static IR drop at SS | 2% per rail | 1.55% (SRAM groups at most 1.55%) | run 34, sign-off, `make ir-groups` |
| DRC and LVS | clean | both pass | run 34, sign-off |
| 8K60 standard-cell power at SS | the base of the shares | 4.49 mW | run 34, `make power-ratios` |
| idle power at SS | at most 15% of 8K60 | 0.64 mW, 14.18% | run 34, `make power-ratios` |
| 4K30 power at SS | at most 35% of 8K60 | 1.12 mW, 25.03% | run 34, `make power-ratios` |
| timing models against flat timing | within 5 ps, at most 2 ps better, every port | -0.5 to +0.5 ps | run 34, `make views-check` |

Each power figure comes from the activity of its own bench run on the final
netlist, with extracted parasitics. SRAM timing and the SRAMs' share of the
IR drop rest on the kit's typical-only SRAM models and an assumed 3 mW per
SRAM, so those figures are estimates. `doc/release.rst` puts release 1.2
beside 1.1 for every target and recovery figure.

## What is closed and what is open

Closed: the specification, the reference model, the full RTL with two remap
lanes and its twelve-run bench (99.5% line and 99.0% branch coverage in run 34,
no exclusion), constraints for both modes, and the flow from synthesis to the
GDS and the hand-off views. On run 34 the command passes in both modes and
every check of ours passes. `signoff/pending` is empty.

Release 1.2 recovers power and area at the same function, outline, clocks
and bench as release 1.1. 8K60 power fell from 6.00 to 4.49 mW and idle
from 0.86 to 0.64 mW at SS, hold buffers from 5,933 to 826, and
placed cells from 69,993 to 65,506. The tree stage sizes its buffers to
their loads, the scan chains follow the leaf nets, hold is repaired to the
sign-off bar with the kit's delay cells, the leakage recovery is wider, and
50 groups of spare cells wait for metal-only changes. The first builds of
this flow failed routing, DRC and LVS because the ECO wrote its database
after extraction, which drops the router's patches
(`runs/r32_eco_extraction.rst`).

Open and weak points:

- Idle power is 14.18% of 8K60 at SS, over the recovery goal of
  14.0% and inside the specification's 15%. Three attempts went at it (tree
  sizing, RVT first for feeds and taps, wider leakage recovery), and a
  fourth, single Vt swaps, broke setup and was withdrawn. Full load fell
  faster than idle, because the recovered trees run mostly at full load.
  Of the 637 uW left at idle, 308 uW is leakage of the
  combinational cells and 148 uW the clocks that never stop (trunk,
  always-on tree and `reg_clk` tree).
- Hold inside the block is repaired to the sign-off bar only: +2.8 ps
  at FF, where release 1.1 kept +12.5 ps.
- The longest scan chain holds 327 flops (278 in release 1.1, limit
  500), since each leaf net's flops go whole to one chain.
- The gated share of 98.6% counts the 50 spare flops, whose clocks are
  tied low, as ungated.
- The residual unit still lies in two regions of the picture, south-west
  under the position log SRAMs and in the middle between the mesh banks.
  Its branch is no longer the latest or the widest: 300.1 ps at its
  latest sink and 48.5 ps of spread, where the grid branch has
  306.2 ps and 66.9 ps.
- Setup at SS has +6.0 ps and skew 73.5 ps against 80 ps.
- 65,506 placed cells, above the plan's estimate of about 50,000.

Two mutants of the command's draw survive and are proven equivalent by
`make mutant-proofs`: 96 (`start` inverted for `row_index`) and 97
(`divide_done` inverted for `fraction`). `doc/release.rst` gives the proofs.

## Building and testing

The project needs Yosys (with `read_slang`), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Verilator,
Icarus Verilog, KLayout's Python module, `jq`, and the `signoff` command,
which is the project's sign-off. Databases and reports go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, flow through placement, early sign-off, floorplan and scan check |
| `make synth` ... `make gds` | one stage each (synth, floorplan, place, cts, cts-repair, route, eco, leakage, final, gds), rerun when the content of its inputs changes |
| `make views` | GDS, abstract LEF, late and early Liberty at SS and FF, netlist, SPEF and constraints |
| `make signoff` | every stage from an empty build folder, the command in both modes, our checks and the views |
| `make signoff-release` | the command's release bars on the same build |

Our own checks cover what the command does not measure:

| Check | What it holds |
|---|---|
| `make clock-tree-check` | insertion delay and skew at every compute sink, SRAMs included, with a stage table per branch |
| `make cell-shares` | SLVT share and flops behind a clock gate |
| `make hold-buffers` | hold buffers by endpoint class, with the clock arrivals behind each |
| `make ci-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers, supply straps |
| `make fourstate` | no control output unknown after reset, in Icarus |
| `make scan-flush` | a pattern shifted through every chain of the final netlist |
| `make power-ratios` | idle and 4K30 power against 8K60 at SS and TT, with a breakdown by clock branch |
| `make ir-groups` | static drop at each SRAM group's supply pins |
| `make views-check` | LEF ports, size and pins, and every port's slack from the models against flat timing |
| `make mutant-proofs` | the two surviving mutants proven equivalent |

The specification is `doc/interface.rst` (ports, protocols, registers,
resets, arithmetic) with `doc/plan.rst` (sizes, units, memories, clocking,
floorplan); `doc/design_review.rst` keeps the review findings,
`doc/integration.rst` the integration notes, and `runs/` the table of runs
and their records.

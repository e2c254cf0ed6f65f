# Ramie-OIS

Ramie-OIS is the camera SoC's optical image stabilization servo and
residual-warp coordinate engine. It takes gyro samples at 8 kHz and Hall lens
positions at 16 kHz from the sensor-hub fabric, runs the lens servo loop and
returns actuator commands, logs the camera motion, and for every output row
sends the ISP's resampler the source coordinates (two pixels a cycle, signed
16.6) that remove the residual shake, the roll and the lens distortion. It is
one flat ASAP7 macro at 1.1 GHz with seven SRAMs.

![Routed layout](doc/layout.png)

Release 1.5's final database (run 40), drawn by `make picture`: standard
cells coloured by unit (gates without a unit name take the unit of most of
their neighbours), SRAMs outlined and named, ports marked on the edges.

## Targets and results

Release 1.5 is release 1.4's RTL on a new layout that mends two faults of
release 1.4's GDS against the kit's rules: the compute clock pin was
0.048 um tall, an even multiple of the minimum M4 width (M4.W.3), and the
power grid's stack pads on M3 had 34 nm sides, which the kit keeps 25 nm
from a wire's side while the router allows 18 nm (plan, Floorplan). The
command's deck reads a fifth of the die a run and does not measure the
spacing rows for short edges, so `make short-edge-gaps` measures those rows
over the whole die (`runs/r40_layout_rules.rst`).

Every figure below is from run 40 in `runs/`: every stage built by `make`
from an empty build folder at commit f988648, and the command and our
checks run on that build, with extracted parasitics, setup at SS 0.63 V
100 C and hold at every corner.

Release 1.5 is signed off: the command gave SIGNOFF PASS with `--record`
(27 checks passed) and with `--release` (29 checks passed, the locked limits
and `record` among them), and every check of
ours passes (`runs/excerpts/r40_signoff.txt`,
`runs/excerpts/r40_own_checks.txt`). `signoff/pending` holds one row, a
fault of the command: its deck leaves the short-edge rows unmeasured and
reads 56 of the die's 280 windows a run, and our gap check stands in. With
`--only drc` the deck also passed on the windows of seeds 1 to 4.

| Target | Limit | Release 1.5 | Source |
|---|---|---|---|
| compute clock at SS | 0.909 ns, 27 ps setup uncertainty | +6.0 ps | run 40, sign-off |
| hold at every corner | no violation | +2.3 ps at FF, +7.2 ps at TT, +13.6 ps at SS | run 40, sign-off |
| register clock at SS | 5 ns, 150 ps uncertainty | met | run 40, sign-off |
| scan mode at SS | 10 ns test clock | setup +434.9 ps | run 40, sign-off |
| port skew at port registers | 45.5 ps from the mean | 34.0 ps at SS, 38.0 ps at TT, 40.3 ps at FF, at `u_residual.oldest[0]` | run 40, sign-off |
| clock-pin slew at TT | 60 ps | 42.3 ps | run 40, sign-off |
| insertion delay and skew at SS | 350 ps and 80 ps | 324.8 ps (341.0 ps with the 5% late derate), skew 66.9 ps | run 40, `make clock-tree-check` |
| line start to first pair | at most 14 cycles | 10 | run 40, bench |
| line blank to warp line ready | at most 400 cycles | at most 170 by the plan's budget, 167 in the bench | run 40, bench |
| 8K row, first to last beat | 3,840 cycles | 3,840 | run 40, bench, `test=workload` |
| outline and utilization | 1.5 to 1, 54%, die at most 25,300 um2 | core 189.11 x 126.09 um, die 25,225 um2, 53.4% at the start of placement | run 40, sign-off and `make ci-floorplan` |
| pins | coordinates and line timing east, rest west | 107 east, 255 west | run 40, `make ci-floorplan`, `make views-check` |
| layers | signals M1 to M7, supplies M8 and M9 | signals M2 to M7, supplies on M8 and M9 | run 40, sign-off |
| scan | chains of at most 500 flops | 24 chains, at most 310 flops, all flushed | run 40, `make scan-flush` |
| flops behind clock gates | at least 90% | 98.6% | run 40, `make cell-shares` |
| SLVT share | at most 28% of cells | 1.8% | run 40, `make cell-shares` |
| cells | about 50,000 placed | 65,654 placed | run 40, `make cell-shares` |
| static IR drop at SS | 2% per rail | 1.55% (SRAM groups at most 1.55%) | run 40, sign-off, `make ir-groups` |
| DRC and LVS | clean | both pass; no short-edge gap on the whole die | run 40, sign-off, `make short-edge-gaps` |
| 8K60 standard-cell power at SS | the base of the shares | 4.51 mW | run 40, `make power-ratios` |
| idle power at SS | at most 15% of 8K60 | 0.68 mW, 14.99% | run 40, `make power-ratios` |
| 4K30 power at SS | at most 35% of 8K60 | 1.16 mW, 25.69% | run 40, `make power-ratios` |
| timing models against flat timing | within 5 ps, at most 2 ps better, every port | -0.4 to +0.3 ps | run 40, `make views-check` |

Each power figure comes from the activity of its own bench run on the final
netlist, with extracted parasitics. SRAM timing and the SRAMs' share of the
IR drop rest on the kit's typical-only SRAM models and an assumed 3 mW per
SRAM, so those figures are estimates. `doc/release.rst` puts release 1.5
beside 1.4 for every target.

## What is closed and what is open

Closed: the specification, the reference model, the full RTL with two
remap lanes and its twelve-run bench (99.5% line and 99.2% branch coverage,
every mutant caught but two proven equivalent), the constraints for both
modes, the flow from synthesis to the GDS and the hand-off views, and
release 1.5's sign-off on run 40: every target above is met.

Open and weak points:

- Idle power meets its limit by 0.01 points: 14.99% of 8K60 at SS against
  15%.
- The command's DRC reads a fifth of the die a run and leaves the kit's
  short-edge spacing rows unmeasured (the row in `signoff/pending`). Our gap
  check covers those rows over the whole die, but the deck's other rules
  were run only on the windows of the default draw and of seeds 1 to 4.
- The stack pads' growth brings their top and bottom edges 2 nm nearer the
  wire tips above and below them. Run 40's detailed route left two tips
  24 nm from a pad, against 25 nm, and the final GDS has none after the
  later stages' reroutes; only the gap check shows this on each build.
- The tree stage balances on placement estimates, and wires that cross an
  SRAM come out far longer when routed. The ECO stage times the tree again
  on the extracted wires and corrects it with flavors, sizes and a new
  buffer for late tree buffers; the clock pin west of the logger SRAMs
  still makes the always-on branch cross them twice (`runs/r39_release.rst`).
- Hold inside the block is repaired to the sign-off bar only: +2.3 ps at
  FF.
- Setup at SS has +6.0 ps.
- The gated share of 98.6% counts the 50 unused spare flops, whose clocks
  are tied low, as ungated.
- One case of the saturation flag is not told apart at the ports: a clamp
  in the very cycle of a clearing write. The bench accepts either outcome
  there.
- The bench reaches 101 of the plan's 104 cycles for a row clamped at
  either end of the log, and 167 of its 170 for any row.
- 65,654 placed cells, above the plan's estimate of about 50,000.

Two mutants of the control draw survive and are proven equivalent by
`make mutant-proofs`: 96 (`start` inverted for `row_index`) and 97
(`divide_done` inverted for `fraction`). `doc/release.rst` gives the proofs.

## Building and testing

The project needs Yosys (with `read_slang`), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Verilator,
Icarus Verilog, KLayout's Python module, `jq`, and the `signoff` command,
which is the project's sign-off. Databases and reports go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, flow through placement, early sign-off, floorplan and scan check, and the gap check on its written case |
| `make synth` ... `make gds` | one stage each (synth, floorplan, place, cts, cts-repair, route, eco, leakage, final, gds), rerun when the content of its inputs changes |
| `make views` | GDS, abstract LEF, late and early Liberty at SS and FF, netlist, SPEF and constraints |
| `make signoff` | every stage from an empty build folder, the command, our checks and the views |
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
| `make short-edge-gaps` | the kit's M1 to M3, M8 and M9 spacing rows for short edges over the whole die, which the command's deck does not measure |
| `make views-check` | LEF ports, size and pins, and every port's slack from the models against flat timing |
| `make mutant-proofs` | the two surviving mutants proven equivalent |

Release 1.3 was a metal-only change on release 1.2's layout. Its scripts,
patches and sign-off configuration stay in `eco/` (with
`scripts/gds_digest.py`), outside the build and CI; they run at commit
78ca44e, whose Makefile holds their stages.

The specification is `doc/interface.rst` (ports, protocols, registers,
resets, arithmetic) with `doc/plan.rst` (sizes, units, memories, clocking,
floorplan); `doc/design_review.rst` keeps the review findings,
`doc/integration.rst` the integration notes, and `runs/` the table of runs
and their records.

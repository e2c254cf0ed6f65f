# Ramie-OIS

Ramie-OIS is the camera SoC's optical image stabilization servo and
residual-warp coordinate engine. It takes gyro samples at 8 kHz and Hall lens
positions at 16 kHz from the sensor-hub fabric, runs the lens servo loop and
returns actuator commands, logs the camera motion, and for every output row
sends the ISP's resampler the source coordinates (two pixels a cycle, signed
16.6) that remove the residual shake, the roll and the lens distortion. It is
one flat ASAP7 macro at 1.1 GHz with seven SRAMs.

![Routed layout](doc/layout.png)

The picture is run 17's final database, drawn by `make picture`
(`scripts/layout_picture.py`).

## Targets and results

The design is not signed off. The `signoff` command passes (SIGNOFF PASS, in
both modes), but two of our own checks fail: the clock tree's insertion delay
and skew, and idle power. Layout figures are from run 17 in `runs/`, which is
`make signoff` in a clean clone of commit 968ebb5 (setup at SS 0.63 V 100 C,
hold at SS and FF, extracted parasitics), with the command's whole run on it.
Bench figures are from the same run of the command. The commits after 968ebb5
change no stage of the flow; they add the hand-off views (`make views`, built
on run 17's database) and the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| compute clock at SS | 0.909 ns, 27 ps setup uncertainty | met, +7.6 ps (`hall_valid` into a servo clock gate) | run 17, sign-off |
| hold at every corner | no violation | met, +5.5 ps at FF and +13.4 ps at SS | run 17, sign-off |
| register clock at SS | 5 ns, 150 ps uncertainty | met | run 17, sign-off |
| scan mode at SS | 10 ns test clock | setup +470 ps, hold as above | run 17, sign-off |
| port skew at port registers | 45.5 ps from the mean | 30.3 ps | run 17, sign-off |
| clock-pin slew at TT | 60 ps | 43.0 ps | run 17, sign-off |
| insertion delay and skew | 350 ps and 80 ps | 392.3 ps and 84.7 ps (open) | run 17, `make clock-tree-check` |
| line start to first pair | at most 14 cycles | 10 | bench, every run |
| line blank to warp line ready | at most 400 cycles | 146 | bench, `test=rows` |
| 8K row, first to last beat | 3,840 cycles | 3,840 | bench, `test=workload` |
| outline and utilization | 1.5 to 1, 54% | 189.11 x 126.09 um core, 54.0% at placement, 58.3% final | run 17 |
| pins | coordinates and line timing east, rest west | as wanted | floorplan check, run 17 |
| scan | chains of at most 500 flops | 24 chains, at most 277 flops, all flushed | run 17, floorplan check and scan flush |
| flops behind clock gates | at least 90% | 98.3% | run 17, `make cell-shares` |
| SLVT share | at most 28% of cells | 20.4% | run 17, `make cell-shares` |
| cells | about 50,000 placed (ceiling 100,000) | 71,953 placed with two lanes | run 17 |
| static IR drop | 2% per rail | 1.25%, SRAM pins at most 1.25% | run 17, sign-off and `make ir-groups` |
| DRC and LVS | clean | both pass | run 17, sign-off |
| idle power | at most 15% of 8K60 | 21.46% (open) | run 17, `make power-ratios` |
| 4K30 power | at most 35% of 8K60 | 32.36% | run 17, `make power-ratios` |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL with two remap
lanes and its twelve-run bench (all passing, with 99.5% line and 99.0% branch
coverage and no exclusion), constraints for both modes, and the flow from
synthesis through placement, the tree, routing, an ECO stage on the routed
database, the final database, the GDS and the hand-off views. The command's
whole run on run 17 passes all 28 of its checks that apply, among them
`slack`, `clocks`, `rtl`, `equiv`, `crossings`, `gatesim`, `electrical`,
`drc`, `lvs`, `ir` and `routing`, and has recorded its figures in
`runs/signoff.csv`. Our scan flush, four-state, cell-share, floorplan and
IR-per-group checks pass.

Open, each listed in `signoff/pending` with its figure:

- The clock tree misses its caps: 392.3 ps of insertion against 350 and
  84.7 ps of skew against 80. Both ends are on the always-on branch (the
  reset synchronizer at 392.3 ps, `u_logger.read_busy` at 307.5 ps).
- Idle power is 21.46% of full load against 15%. The always-on clock
  branch runs two trees of BUFx24 SLVT buffers across the die, which take
  0.73 mW of the 1.66 mW at idle (run 14's record). Cheaper buffers, one
  more gate in front of the register file's leaf gates and no dummy loads
  together reach about 16% by estimate, so the register tree or the line
  sequencer's input registers must give up the rest.
- The power grid has no M8 straps, because wide M8 straps cut the rails and
  SRAM supply pins below them; supplies run on M9 with via stacks.

Mutants that the bench does not catch, with the reason:

- 18, `u_timebase.ts[30]` stuck at 1: time stamps are used only as
  differences, and the mutant shows only when a row interpolates across
  count 2^30, about a second of chip time, which no bench run can reach.
- 97 (`start` inverted for the residual unit's `row_index`) and 98
  (`divide_done` inverted for `fraction`): by reading the RTL, neither changes
  a value that is used, so both are taken as equivalent. No formal proof was
  run.
- 104 (`restart_echo` reset to 1): only the first register access after an
  overlapping reset of both domains takes 2 to 4 register cycles longer. The
  specification sets no bound on that latency.

## RTL freeze

The RTL is frozen as of this commit: it has not changed since commit c51c315,
and the flow and sign-off figures above are from it. Synthesis gives 64,145
cells and 12,195 um2, of which 4,448 um2 are the seven SRAMs. The outline is
drawn from the cells as they enter placement, scan flops and taps in
(8,309 um2 and 117 um2), and the SRAMs, at 54% utilization and an aspect of
1.5, which gives a core of 189.11 x 126.09 um.

## Documents

- `doc/interface.rst`: ports, protocols, registers, resets and the exact
  arithmetic, enough to verify from.
- `doc/plan.rst`: the plan, with its derived sizes, units, memories, clocking
  and floorplan.
- `doc/design_review.rst`: the review findings, their fixes and the test or run
  that covers each.
- `doc/integration.rst`: the hand-off views and what the parent needs to place,
  time, power and test the block.
- `runs/`: the table of runs and a record of each run that decided something,
  with short excerpts of the sign-off reports in `runs/excerpts/`.

## Building and testing

The project needs the tools of this machine kind: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`),
Verilator, Icarus Verilog, KLayout's Python module, `jq`, and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, flow through placement, early sign-off, floorplan and scan check |
| `make synth`, `make floorplan`, `make place` | one stage each, rerun only when the content of its inputs changes |
| `make cts`, `make cts-repair`, `make route`, `make eco`, `make final`, `make gds` | later stages, each rerun on content |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and constraints |
| `make signoff` | every stage from an empty build folder, the command in both modes, our own checks and the views |
| `signoff run signoff/ramie_ois.toml --only lock,design,bench` | the twelve bench runs on the RTL |

Our own checks cover what the command does not measure:

| Check | Script | What it holds |
|---|---|---|
| `make clock-tree-check` | `scripts/clock_tree_check.tcl` | insertion delay and skew at every compute sink, SRAMs included |
| `make cell-shares` | `scripts/cell_shares.tcl` | SLVT share of the cells and flops behind a clock gate |
| `make ci-floorplan` | `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `make fourstate` | `scripts/fourstate.sh` | no control output unknown after reset, in Icarus |
| `make scan-flush` | `scripts/scan_flush.sh` | a pattern shifted through every chain of the final netlist |
| `make power-ratios` | `scripts/power_ratios.sh` | standard-cell power at idle and 4K30 against 8K60, from gate-level activity with extracted parasitics |
| `make ir-groups` | `scripts/ir_groups.py` | static drop at each SRAM group's supply pins, from the ir check's files |

The design is flat, so there is no timing script across levels of a
hierarchy. Databases and reports go to `build/`, which is never committed.

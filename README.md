# Ramie-OIS

Ramie-OIS is the camera SoC's optical image stabilization servo and
residual-warp coordinate engine. It takes gyro samples at 8 kHz and Hall lens
positions at 16 kHz from the sensor-hub fabric, runs the lens servo loop and
returns actuator commands, logs the camera motion, and for every output row
sends the ISP's resampler the source coordinates (two pixels a cycle, signed
16.6) that remove the residual shake, the roll and the lens distortion. It is
one flat ASAP7 macro at 1.1 GHz with seven SRAMs.

![Routed layout](doc/layout.png)

The picture is run 24's final database, drawn by `make picture`
(`scripts/layout_picture.py`).

## Targets and results

The design is not signed off. Every figure below is from run 24 in `runs/`,
which is `make signoff` in a clean clone of commit 084050a (setup at SS
0.63 V 100 C, hold at every corner, extracted parasitics), with the
command's whole run on it and our own checks after it. Judged again from
the repository with `--record`, with the locked limits compared, the command
gave SIGNOFF FAIL on one check, `clocks`: one port register, the last flop
of a scan chain, sits 46.1 ps after the mean clock arrival against 45.5 ps
(`runs/excerpts/r24_signoff.txt`). The views check also fails its model
timing. The commits after 084050a change no stage of the flow.

| Target | Limit | Measured | Source |
|---|---|---|---|
| compute clock at SS | 0.909 ns, 27 ps setup uncertainty | met, +9.6 ps | run 24, sign-off |
| hold at every corner | no violation | met, +8.8 ps at FF | run 24, sign-off |
| register clock at SS | 5 ns, 150 ps uncertainty | met | run 24, sign-off |
| scan mode at SS | 10 ns test clock | setup +248.5 ps, hold as above | run 24, sign-off |
| port skew at port registers | 5% of the period from the mean | 46.1 ps against 45.5 ps at SS (open) | run 24, sign-off |
| clock-pin slew at TT | 60 ps | 47.8 ps | run 24, sign-off |
| insertion delay and skew at SS | 350 ps and 80 ps | 341.2 ps and 77.2 ps (nominal; 358.2 ps with the 5% late derate) | run 24, `make clock-tree-check` |
| line start to first pair | at most 14 cycles | 10 | bench |
| line blank to warp line ready | at most 400 cycles | at most 155 | bench |
| 8K row, first to last beat | 3,840 cycles | 3,840 | bench, `test=workload` |
| outline and utilization | 1.5 to 1, 54%, die at most 25,300 um2 | 189.11 x 126.09 um core frozen at RTL freeze, 53.6% at placement, die 25,225 um2 | run 24 |
| pins | coordinates and line timing east, rest west | 107 east, 255 west | floorplan check, run 24 |
| layers | signals M1 to M7, supplies M8 and M9 | signals M2 to M7; M8 straps over the rows, M9 straps over the core | run 24, floorplan check |
| scan | chains of at most 500 flops | 24 chains, all flushed | run 24, scan flush |
| flops behind clock gates | at least 90% | 99.4% | run 24, `make cell-shares` |
| SLVT share | at most 28% of cells | 2.6% | run 24, `make cell-shares` |
| cells | about 50,000 placed (ceiling 100,000) | 71,267 placed with two lanes | run 24 |
| static IR drop at SS | 2% per rail | 1.55%, SRAM pins at most 1.55% | run 24, sign-off and `make ir-groups` |
| DRC and LVS | clean | both pass | run 24, sign-off |
| 8K60 standard-cell power at SS | the base of the shares | 5.37 mW (6.19 mW at TT) | run 24, `make power-ratios` |
| idle power at SS | at most 15% of 8K60 | 14.38% (5.86% at TT) | run 24, `make power-ratios` |
| 4K30 power at SS | at most 35% of 8K60 | 25.20% (18.04% at TT) | run 24, `make power-ratios` |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL with two remap
lanes and its twelve-run bench (all passing, with 99.5% line and 99.0%
branch coverage and no exclusion), constraints for both modes, and the flow
from synthesis through placement, the tree, routing, an ECO stage and a
leakage recovery stage on the routed database, the final database, the GDS
and the hand-off views. Both power ratios now pass at SS, since the control
branch stops the clock of the servo, logger, register file and register
port between samples (run 22 measured it first, run 24 closed it). Our
clock-tree, scan flush, four-state, cell-share, floorplan, IR-per-group and
power checks pass on run 24.

Open, each listed in `signoff/pending` with its figure:

- Port skew: `u_residual.oldest[2]` ends a scan chain, so the command
  counts it as a port register of `scan_out`, and it is also the tree's
  latest sink, 46.1 ps after the mean at SS against 45.5 ps. The ECO moves
  only early port registers. The tree meets its caps (341.2 ps, 77.2 ps)
  but with less room than in run 21.
- The views check: the LEF, the pin sides and the ports all pass, but the
  timing models, timed as a black box in a small parent, read port setup at
  SS 7.9 ps and port hold at FF 7.8 ps better than flat timing, over a
  tolerance of 5 ps. OpenSTA's `write_timing_model` leaves out the on-chip
  variation derates and writes only the slowest clock-to-output path, so the
  parent should time the block's boundary flat from the netlist and SPEF.
- M8 covers the rows only. M8 straps laid along the SRAMs' M4 supply pins
  and joined to them stopped detailed routing on M6 (run 20), so M9 alone
  covers the SRAM groups, against the plan's M8 and M9.

Mutants that the command's draw leaves alive, with the reason. Both are
proven equivalent by `make mutant-proofs`, which the command's own prover
does not settle:

- 96 (`start` inverted for `row_index` in the residual unit) differs only
  while `blank_row` changes during a preparation. The residual unit is
  proven equivalent to it by induction with its inputs held to the
  preparation handshake (`tests/cases/mutant_row_index_handshake.patch`,
  `scripts/mutant_equivalence.py`), and `scripts/handshake_proof.py` proves
  by induction that the design keeps that handshake: the residual and grid
  units change their done toggles only toward a pending request, on their
  own gated clocks, and the line sequencer then holds `blank_row` and
  `prep_req` while a request is pending. The last proof needs resets of at
  least four cycles, which the interface requires.
- 97 (`divide_done` inverted for `fraction`) is proven equivalent by
  induction on a miter of the residual unit
  (`tests/cases/mutant_divide_done.patch`).

The draw's mutants that keep the control clock running (18, the control
enable stuck at 1, and 112) are caught by the bench's check that both
stream readies are low after 400 quiet cycles. The equivalence script was
seen to fail on a mutant that is not equivalent
(`tests/cases/mutant_stamp_older.patch`, outputs differ in cycle 8), and
the handshake proof on a line sequencer that loads `blank_row` while
preparing (`tests/cases/handshake_blank_while_preparing.patch`).

## RTL freeze

The RTL was frozen at commit c51c315, and the outline drawn then from the
cells as they entered placement (scan flops and taps in) and the SRAMs, at
54% utilization and an aspect of 1.5: a core of 189.11 x 126.09 um. It has
changed once since, for the control branch (commit 4b44a81), which stops the
clock of the servo, logger, register file and register port between
samples. The reason was run 21's idle power of 26.71% of 8K60 at SS, of
which the always-on clock tree took 0.61 mW of 1.77 mW, and the change was
reviewed against the requirements and the plan before its RTL was written
(rows G1 to G6 in `doc/design_review.rst`). Synthesis now gives 63,499
cells and 12,139 um2, of which 4,448 um2 are the seven SRAMs, and the
outline stays frozen, at 53.8% utilization at the start of placement.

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
| `make cts`, `make cts-repair`, `make route`, `make eco`, `make leakage`, `make final`, `make gds` | later stages, each rerun on content |
| `make views` | hand-off views: GDS, abstract LEF, late and early Liberty at SS and FF, netlist, SPEF and constraints |
| `make signoff` | every stage from an empty build folder, the command in both modes, our own checks and the views |
| `make signoff-release` | the command's release bars on the same build |
| `signoff run signoff/ramie_ois.toml --only lock,design,bench` | the twelve bench runs on the RTL |

Our own checks cover what the command does not measure:

| Check | Script | What it holds |
|---|---|---|
| `make clock-tree-check` | `scripts/clock_tree_check.tcl` | insertion delay (nominal and with the 5% late derate) and skew at every compute sink, SRAMs included, on the final database with its extracted parasitics at SS, with a stage table per branch; `CLOCK_TREE_DATABASE` and `CLOCK_TREE_PARASITICS` (`placement`, `extracted` or a SPEF) judge another stage's database |
| `make cell-shares` | `scripts/cell_shares.tcl` | SLVT share of the cells and flops behind a clock gate |
| `make ci-floorplan` | `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers, supply straps on M8 and M9 |
| `make fourstate` | `scripts/fourstate.sh` | no control output unknown after reset, in Icarus |
| `make scan-flush` | `scripts/scan_flush.sh` | a pattern shifted through every chain of the final netlist |
| `make power-ratios` | `scripts/power_ratios.sh` | standard-cell power at idle and 4K30 against 8K60 at SS (TT beside it), from gate-level activity over each bench run's marked steady-state window, with extracted parasitics and a breakdown by clock branch |
| `make mutant-proofs` | `scripts/mutant_equivalence.py`, `scripts/handshake_proof.py` | mutants 96 and 97 proven equivalent by induction, 96 with the preparation handshake, which the second script proves the design keeps |
| `make ir-groups` | `scripts/ir_groups.py` | static drop at each SRAM group's supply pins, from the ir check's files, at the corner of the limits |
| `make views-check` | `scripts/check_views.py` | every port in the LEF on its edge and in all four timing models, LEF size equal to the die, blockage and supply pins, and every port's setup and hold slack at SS and FF from the models in a small parent within 5 ps of flat timing and at most 2 ps better; `tests/cases/views_faster_arc.py` shows it failing on an arc 10 ps too fast |

The design is flat, so there is no timing script across levels of a
hierarchy. Databases and reports go to `build/`, which is never committed.

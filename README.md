# Ramie-OIS

Ramie-OIS is the camera SoC's optical image stabilization servo and
residual-warp coordinate engine. It takes gyro samples at 8 kHz and Hall lens
positions at 16 kHz from the sensor-hub fabric, runs the lens servo loop and
returns actuator commands, logs the camera motion, and for every output row
sends the ISP's resampler the source coordinates (two pixels a cycle, signed
16.6) that remove the residual shake, the roll and the lens distortion. It is
one flat ASAP7 macro at 1.1 GHz with seven SRAMs.

![Routed layout](doc/layout.png)

The picture is run 27's final database, drawn by `make picture`
(`scripts/layout_picture.py`): standard cells coloured by unit, the SRAMs
outlined and named, input and output ports marked on the edges. Cells
named after a unit keep its colour; the synthesized gates without a unit
name take the unit that most of their connected cells have, so the colours
of logic cells are an attribution by connectivity, not hierarchy data.

## Targets and results

The flow at the head of the repository has changed since release 1.1 and is
not signed off; release 1.1 (run 27, commit 2c27bda, rebuilt identically as
run 28) stays the signed-off release, and the table below is its. The new
flow adds spare cells, sizes the tree's buffers to their loads, reorders the
scan chains by leaf net, repairs hold to the sign-off bar with delay cells,
widens leakage recovery and runs a second ECO hold round in its own
session. On its latest build (run 31, commit 0e3ea6a) 8K60 power fell from
6.00 to 4.49 mW and idle from 0.86 to 0.64 mW at SS (14.18% of 8K60), and
hold buffers from 5,933 to 826, with the timing, electrical, clock and
equivalence checks passing. The command fails its routing and LVS checks
there (corner-spacing violations and nine wires missing from the GDS), and
those items and the record stand in `signoff/pending` until their cause is
traced (`runs/r31_release.rst`). Release 1.2 waits for that.

The design is signed off. Every figure below is from run 27 in `runs/`:
`make signoff` in a clean clone of commit ddcb93a (run 26), whose single
failure on the command's own checks was fixed in the ECO stage, after which
the same build was restarted from the ECO stage on commit b092239 and
judged again with the command and with every check of ours. Judged with
`--record` from the repository at b092239, with the locked limits
compared, the command gave SIGNOFF PASS (`runs/excerpts/r27_signoff.txt`),
and `signoff run --release` on that build gave SIGNOFF PASS (29 checks). Setup at SS
0.63 V 100 C, hold at every corner, extracted parasitics. The commits after
b092239 change no stage of the flow.

| Target | Limit | Measured | Source |
|---|---|---|---|
| compute clock at SS | 0.909 ns, 27 ps setup uncertainty | met, +4.1 ps | run 27, sign-off |
| hold at every corner | no violation | met, +12.5 ps at FF | run 27, sign-off |
| register clock at SS | 5 ns, 150 ps uncertainty | met | run 27, sign-off |
| scan mode at SS | 10 ns test clock | setup +253.8 ps, hold as above | run 27, sign-off |
| port skew at port registers | 5% of the period from the mean | 25.9 ps at SS, 24.7 ps at TT, 31.8 ps at FF, against 45.5 ps | run 27, sign-off |
| clock-pin slew at TT | 60 ps | 52.3 ps | run 27, sign-off |
| insertion delay and skew at SS | 350 ps and 80 ps | 323.6 ps nominal, 339.8 ps with the 5% late derate; skew 75.0 ps | run 27, `make clock-tree-check` |
| line start to first pair | at most 14 cycles | 10 | bench |
| line blank to warp line ready | at most 400 cycles | at most 155 | bench |
| 8K row, first to last beat | 3,840 cycles | 3,840 | bench, `test=workload` |
| outline and utilization | 1.5 to 1, 54%, die at most 25,300 um2 | 189.11 x 126.09 um core frozen at RTL freeze, 53.6% at placement, die 25,225 um2 | run 27 |
| pins | coordinates and line timing east, rest west | 107 east, 255 west | floorplan check, run 27 |
| layers | signals M1 to M7, supplies M8 and M9 | signals M2 to M7; M8 straps over the rows, M9 straps over the core and alone over the SRAM groups | run 27, floorplan check |
| scan | chains of at most 500 flops | 24 chains of at most 278 flops, all flushed | run 27, scan flush |
| flops behind clock gates | at least 90% | 99.4% | run 27, `make cell-shares` |
| SLVT share | at most 28% of cells | 2.2% | run 27, `make cell-shares` |
| cells | about 50,000 placed (ceiling 100,000) | 69,993 placed with two lanes | run 27 |
| static IR drop at SS | 2% per rail | 1.55%, SRAM groups at most 1.55% (the warp line SRAM; the other groups 0.31% or less) | run 27, sign-off and `make ir-groups` |
| DRC and LVS | clean | both pass | run 27, sign-off |
| 8K60 standard-cell power at SS | the base of the shares | 6.00 mW (6.82 mW at TT) | run 27, `make power-ratios` |
| idle power at SS | at most 15% of 8K60 | 0.86 mW, 14.29% (5.66% at TT) | run 27, `make power-ratios` |
| 4K30 power at SS | at most 35% of 8K60 | 1.50 mW, 25.06% (17.83% at TT) | run 27, `make power-ratios` |
| timing models against flat timing | every port within 5 ps, at most 2 ps better | 358 ports in setup and 356 in hold at SS and FF, model less flat -0.4 to +0.3 ps | run 27, `make views-check` |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL with two remap
lanes and its twelve-run bench (all passing, with 99.5% line and 99.0%
branch coverage and no exclusion), constraints for both modes, and the flow
from synthesis through placement, the tree, routing, an ECO stage and a
leakage recovery stage on the routed database, the final database, the GDS
and the hand-off views. On run 27 the command passes in both modes, and our
clock-tree, scan flush, four-state, cell-share, floorplan, IR-per-group,
power and views checks pass.

Closed since run 24:

- The residual branch's late tail. One residual clock gate drove 281
  registers spread over 116 by 59 um through three buffer levels, and its
  branch wires read up to 16 ps slower after routing than the placement
  estimate (`runs/r25_residual_tail.rst`). The tree stage now splits every
  leaf gate whose registers span over 60 um or number over 150 into copies
  at their parts' centroids. The latest sink fell from 341.2 to 323.6 ps
  and the worst port register from 46.1 to 25.9 ps after the mean at SS.
- The timing models. They are now written by `scripts/timing_model.tcl`
  from the block's own timing at each corner, late and early, with the
  derates and the clock insertion delay, and the views check compares every
  port with flat timing.
- The supply straps over the SRAMs. The plan puts M9 alone over the SRAM
  groups, since M8 straps joined to the SRAMs' M4 pins stalled detailed
  routing on M6 (run 20). The drop at the SRAM groups is at most 1.55%
  (the warp line SRAM) in run 27, within the 2% limit.

Nothing is listed in `signoff/pending`. Weak points, none of them over a
limit:

- Margins are thin in places: setup at SS +4.1 ps, idle power 0.71 points
  under its 15% limit, and the tree's skew 75.0 ps against 80 ps (the
  earliest sink is an SRAM clock pin, the latest a residual register under
  a leaf gate that the tree stage slowed to RVT on the placement estimate).
  The residual branch still spreads 57 ps on the routed tree, against 35
  to 51 ps for the others.
- A stage whose tool writes no database used to leave an older one in
  place (run 25). The Makefile now removes each stage's outputs before its
  tool runs and fails when one is not written; on a scratch build with the
  leakage tool replaced by `true` the previous rules exited 0 with the old
  database kept, and the new ones stopped.
- The cell count, 69,993 placed, is above the plan's estimate of about
  50,000; the ceiling is 100,000. Hold repair after the tree inserted
  4,648 buffers of it.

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

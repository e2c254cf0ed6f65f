# Ramie-OIS

Ramie-OIS is the camera SoC's optical image stabilization servo and
residual-warp coordinate engine. It takes gyro samples at 8 kHz and Hall lens
positions at 16 kHz from the sensor-hub fabric, runs the lens servo loop and
returns actuator commands, logs the camera motion, and for every output row
sends the ISP's resampler the source coordinates (two pixels a cycle, signed
16.6) that remove the residual shake, the roll and the lens distortion. It is
one flat ASAP7 macro at 1.1 GHz with seven SRAMs.

![Placed layout](doc/layout.png)

The picture is run 7's placed database, drawn by `make picture`
(`scripts/layout_picture.py`).

## Targets and results

The design is not signed off. Layout figures are from run 7 in `runs/`
(placement of commit 3f1687e, ideal clocks, setup at SS 0.63 V 100 C, hold
at FF) and from run 8, the first routed pass and whole sign-off run, which was
made on an earlier netlist of the same RTL. Bench figures are from `make ci`
on commit 3f1687e.

| Target | Limit | Measured | Source |
|---|---|---|---|
| compute clock at SS | 0.909 ns, 27 ps setup uncertainty | +29.9 ps placed; -0.011 ps routed and extracted | runs 7, 8 |
| register clock at SS | 5 ns, 150 ps uncertainty | met | runs 7, 8 |
| hold at FF | no violation | -0.9 ps routed | run 8 |
| scan shift at 100 MHz | no violation | -4.35 ns setup on `scan_en` | run 8 |
| line start to first pair | at most 14 cycles | 10 | bench, every run |
| line blank to warp line ready | at most 400 cycles | 146 | bench, `test=rows` |
| 8K row, first to last beat | 3,840 cycles | 3,840 | bench, `test=workload` |
| outline and utilization | 1.5 to 1, 54% | 188.35 x 125.82 um core, 54.0% | run 7 |
| pins | coordinates and line timing east, rest west | as wanted | floorplan check, run 7 |
| scan | chains of at most 500 flops | 24 chains, at most 278 flops, all flushed | floorplan check and scan flush |
| flops behind clock gates | at least 90% | 98.3% | run 7 |
| SLVT share | at most 28% of cells | 19.1% | run 7 |
| cells | about 50,000 placed (ceiling 100,000) | 67,136 placed with two lanes | run 7 |
| insertion delay and skew | 350 ps and 80 ps | 472.2 ps and 83.3 ps | run 5 |
| static IR drop | 2% per rail | ir check passes | run 8 |
| DRC and LVS | clean | both pass | run 8 |
| idle power | at most 15% of 8K60 | 22.6%, placed netlist, ideal clocks | run 6 |
| 4K30 power | at most 35% of 8K60 | 35.0%, placed netlist, ideal clocks | run 6 |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL with two remap
lanes and its twelve-run bench (all passing, mutants 28 of 30 and 17 of 20),
constraints for both modes, and the flow through placement, where setup at SS
is met with ideal clocks. The early sign-off run (constraints, exceptions,
taps) passes on the placed database. The flow also routes and streams a GDS,
and a whole sign-off run has been made (run 8).

Open, each listed in `signoff/pending` with its figure: the clock tree, which
misses the insertion and skew caps and the port-skew and clock-slew bars;
scan-mode timing of `scan_en`, which the flow leaves untimed; slew on one
high-fanout net; two M4 spacing markers between stacked mesh banks; the
`rtl` check's random-cycle mismatch, not yet diagnosed; the power ratios,
measured so far only on a placed netlist; and the power grid, which leaves
out M8 because wide M8 straps cut the rails and SRAM supply pins below them.
The RTL is not frozen yet.

## Documents

- `doc/interface.rst`: ports, protocols, registers, resets and the exact
  arithmetic, enough to verify from.
- `doc/plan.rst`: the plan, with its derived sizes, units, memories, clocking
  and floorplan.
- `doc/design_review.rst`: the review findings, their fixes and the test or run
  that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

The project needs the tools of this machine kind: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`),
Verilator, KLayout's Python module, `jq`, and the `signoff` command, which is
the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants, flow through placement, early sign-off, floorplan and scan check |
| `make synth`, `make floorplan`, `make place` | one stage each, rerun only when the content of its inputs changes |
| `make cts`, `make route`, `make final`, `make gds` | later stages, each rerun on content |
| `make signoff` | every stage from an empty build folder, the command, and our own checks (tree, floorplan, four-state, scan flush, power ratios) |
| `signoff run signoff/ramie_ois.toml --only lock,design,bench` | the twelve bench runs on the RTL |

Databases and reports go to `build/`, which is never committed.

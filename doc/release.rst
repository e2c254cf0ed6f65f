Ramie-OIS releases
==================

Release 1.5
-----------

Release 1.5 is release 1.4's RTL, constraints and register map on a new
layout, built by ``make`` from the sources alone. It mends two faults of
release 1.4's GDS against the kit's rules:

=========================================  =========================================
Fault in release 1.4                       Release 1.5
=========================================  =========================================
The compute clock pin was 0.192 by         The pin is 0.192 by 0.024 um, the
0.048 um, and an M4 shape's height may     minimum M4 width, on the same track
not be an even multiple of the minimum
width (M4.W.3)
The power grid's stacks had M3 pads        Each pad is drawn 38 nm tall, so that
142 by 34 nm, whose short sides the kit    its sides are long edges, for which
keeps 25 nm from a wire's side, while      18 nm is enough
the router keeps 18 nm
=========================================  =========================================

The command's deck does not measure the kit's spacing rows for short edges
and reads a fifth of the die a run, so ``make short-edge-gaps`` measures
those rows over the whole die. ``signoff/pending`` lists the deck's gap as a
fault of the command (``runs/r40_layout_rules.rst``).

Build
~~~~~

=========================  ===============================================
Item                       Value
=========================  ===============================================
layout                     run 40: every stage by ``make`` from an empty
                           build folder at commit f988648
sign-off command           SIGNOFF PASS, 27 checks, with ``--record`` from
                           a clone of f988648; with ``--only drc`` the
                           deck also passed on the windows of seeds 1 to 4
release bars               SIGNOFF PASS, 29 checks, ``signoff run
                           --release`` from a clone of befa517 on the
                           same build, the locked limits compared
our own checks             clock tree, cell shares, hold buffers,
                           floorplan, four-state, scan flush, short-edge
                           gaps, power ratios, IR groups and views all pass
=========================  ===============================================

Release 1.4 against 1.5
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's figures are from run 39 and release 1.5's from run 40, at
SS, 0.63 V and 100 C unless a row names another corner.

=====================================  ============================  ========================  ========================
Target                                 Limit or goal                 Release 1.4               Release 1.5
=====================================  ============================  ========================  ========================
compute clock setup at SS              0.909 ns, 27 ps uncertainty   +6.0 ps                   +6.0 ps
hold at FF and SS                      no violation                  +2.2, +14.7 ps            +2.3, +13.6 ps
scan mode setup at SS                  10 ns test clock              +422.0 ps                 +434.9 ps
port skew at SS, TT, FF                45.5 ps                       32.1, 36.2, 38.5 ps       34.0, 38.0, 40.3 ps
clock-pin slew at TT                   60 ps                         41.4 ps                   42.3 ps
insertion delay at SS                  350 ps                        324.6, 340.8 derated      324.8, 341.0 derated
skew at SS                             80 ps                         65.3 ps                   66.9 ps
static IR drop                         2% per rail                   1.55%                     1.55%
DRC and LVS                            clean                         both pass                 both pass
short-edge gaps, whole die             none                          not measured              none
scan chains                            at most 500 flops             24, at most 310           24, at most 310
flops behind clock gates               at least 90%                  98.6%                     98.6%
SLVT share                             at most 28% of cells          1.6%                      1.8%
idle power at SS                       at most 15% of 8K60           14.96%                    14.99%
4K30 power at SS                       at most 35% of 8K60           25.67%                    25.69%
placed cells                           about 50,000                  65,663                    65,654
=====================================  ============================  ========================  ========================

Release 1.4
-----------

Release 1.4 is a new layout of the whole block, built by ``make`` from the
sources alone. Its register map is release 1.3's (``STATUS.servo_saturated``
and ``CONFIG.REVISION``, which reads 1), now in the RTL, and it mends three
faults that release 1.3 shows at the ports:

=========================================  =========================================
Fault in release 1.3                       Release 1.4
=========================================  =========================================
A register access that a compute reset     ``rst_n`` also has a reset synchronizer
caught after the compute side had raised   on ``reg_clk``, which asserts with the
its acknowledge, but before ``reg_ack``    pin and holds the acknowledge back, so
rose, was acknowledged without being       ``reg_ack`` never rises while ``rst_n`` is
performed again, and ``reg_ack`` could     low and the access is performed again
rise while ``rst_n`` was low               after the release
``reg_ack`` could rise, with read data,    ``reg_ack`` and ``reg_rdata`` are low from
on the first edge of a register reset      the assertion of ``reg_rst_n``
The residual unit's log search followed    the unit tests the oldest and the newest
the first pair it read when the exposure   entry as the rule orders and searches only
time lay 2^31 cycles or more from an       between them
entry, ignoring the rule's end tests
=========================================  =========================================

A preparation makes up to two more log reads than before, and the plan
derives at most 170 cycles from ``line_blank`` to ``line_ready`` for
any legal input (the specification allows 400), and at most 104 for a row
clamped at either end of the log. The bench checks both new rules and the
register reset at every edge of the reset.

Build
~~~~~

=========================  ===============================================
Item                       Value
=========================  ===============================================
layout                     run 39: synthesis to detailed route as ``make``
                           built them from an empty build folder in run 38
                           (inputs unchanged), then the ECO, leakage,
                           final and GDS stages by ``make`` with the stage
                           inputs of commit 22687b9
sign-off command           SIGNOFF PASS, 28 checks, with ``--record`` from
                           a clone of 0f87201 with ``signoff/pending``
                           empty and the locked limits compared
release bars               SIGNOFF PASS, 29 checks, ``signoff run
                           --release`` on the same build
our own checks             clock tree, cell shares, hold buffers,
                           floorplan, four-state, scan flush, power
                           ratios, IR groups and views all pass
=========================  ===============================================

The ECO stage times the compute clock tree again on the extracted wires
before its repair: run 38's routed wires round the SRAMs had put the
latest sinks 60 ps past the tree stage's estimate (plan, Clock tree, and
``runs/r39_release.rst``).

Release 1.3 against 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are from run 37 and release 1.4's from run 39, at
SS, 0.63 V and 100 C unless a row names another corner.

=====================================  ============================  ========================  ========================
Target                                 Limit or goal                 Release 1.3               Release 1.4
=====================================  ============================  ========================  ========================
compute clock setup at SS              0.909 ns, 27 ps uncertainty   +4.9 ps                   +6.0 ps
hold at FF and SS                      no violation                  +3.0, +18.6 ps            +2.2, +14.7 ps
scan mode setup at SS                  10 ns test clock              +213.4 ps                 +422.0 ps
port skew at SS, TT, FF                45.5 ps                       23.3, 21.5, 24.7 ps       32.1, 36.2, 38.5 ps
clock-pin slew at TT                   60 ps                         50.8 ps                   41.4 ps
insertion delay at SS                  350 ps                        306.4, 321.7 derated      324.6, 340.8 derated
skew at SS                             80 ps                         73.6 ps                   65.3 ps
static IR drop                         2% per rail                   1.55%                     1.55%
DRC and LVS                            clean                         both pass                 both pass
scan chains                            at most 500 flops             24, at most 327           24, at most 310
flops behind clock gates               at least 90%                  98.7%                     98.6%
SLVT share                             at most 28% of cells          1.7%                      1.6%
8K60 standard-cell power               the base of the shares        4.49 mW                   4.52 mW
idle standard-cell power               15% of 8K60                   0.64 mW, 14.19%           0.68 mW, 14.96%
4K30 standard-cell power               at most 35% of 8K60           1.13 mW, 25.03%           1.16 mW, 25.67%
hold buffers                           none                          826                       940
cells placed                           ceiling 100,000               65,506                    65,663
cell area                              none                          8,532.0 um2               8,669.5 um2
line and branch coverage               90% each                      99.5%, 99.2%              99.5%, 99.2%
timing models against flat             within 5 ps, 2 ps better      -0.5 to +0.5 ps           -0.4 to +0.3 ps
=====================================  ============================  ========================  ========================

The setup, hold and power figures move as any new layout moves them. The
preparation takes up to two more log reads, which the plan's budget of 170
cycles covers, and the register port gains one reset synchronizer of two
flops. The scan mode's worst setup path was not compared with release
1.3's.

Release 1.3
-----------

Release 1.3 adds ``STATUS.servo_saturated`` and ``CONFIG.REVISION`` to the
register map, made in metal on release 1.2's layout with its spare cells.
Release 1.2's RTL, bench and flow scripts are unchanged, so the same build
first makes release 1.2's layout again. The RTL and bench change is a
patch that the build applies to a copy, and the ECO is a script on release
1.2's final database with a sign-off configuration of its own (plan,
Metal-only changes). The ``make`` targets named below belong to commit
78ca44e, where its stages run.

Build
~~~~~

=========================  ===============================================
Item                       Value
=========================  ===============================================
layout                     run 37: the ECO stages of commit 7341dc0
                           (``make eco-gds``) on run 34's database of
                           release 1.2, whose GDS digest with the
                           stream's dates blanked ``make base-digest``
                           checked
release 1.3 configuration  SIGNOFF PASS, 29 checks, with ``--record`` from
                           a clone of 7341dc0 with ``signoff/pending``
                           emptied and the locked limits compared
release bars               SIGNOFF PASS, 30 checks, ``signoff run
                           --release`` on the same build
our own checks             new paths, clock tree, cell shares, hold
                           buffers, floorplan, four-state on the patched
                           RTL, scan flush through the new links, power
                           ratios, IR groups, views and the LEF against
                           release 1.2's all pass
clean build                not yet: run 36 (``make signoff`` of 4d7091b)
                           rebuilt release 1.2 into another layout
=========================  ===============================================

Run 36 built both releases from a clean clone. Its rebuild of release 1.2
left run 34's layout at the detailed router's track assignment, failed the
digest check and the command's ``electrical`` check (37 pins over the slew
limit at SS), and release 1.3 was therefore built on run 34's own database
(``runs/r36_rebuild.rst``). The flow, the patch and the checks are those of
the clean run; what is owed is a clean run that reproduces run 34.


Release 1.2 against 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are from run 34 and release 1.3's from run 36, at SS,
0.63 V and 100 C unless a row names another corner.

=====================================  ============================  ========================  ========================
Target                                 Limit or goal                 Release 1.2               Release 1.3
=====================================  ============================  ========================  ========================
compute clock setup at SS              0.909 ns, 27 ps uncertainty   +6.0 ps                   +4.9 ps
hold at FF and SS                      no violation                  +2.8, +18.6 ps            +3.0, +18.6 ps
scan mode setup at SS                  10 ns test clock              +213.0 ps                 +213.4 ps
port skew at SS, TT, FF                45.5 ps                       23.2, 21.9, 24.9 ps       23.3, 21.5, 24.7 ps
clock-pin slew at TT                   60 ps                         50.8 ps                   50.8 ps
insertion delay at SS                  350 ps                        306.2, 321.6 derated      306.4, 321.7 derated
skew at SS                             80 ps                         73.5 ps                   73.6 ps
static IR drop                         2% per rail                   1.55%                     1.55%
DRC and LVS                            clean                         both pass                 both pass
scan chains                            at most 500 flops             24, at most 327           24, at most 327
flops behind clock gates               at least 90%                  98.6%                     98.7%
SLVT share                             at most 28% of cells          1.7%                      1.7%
8K60 standard-cell power               the base of the shares        4.49 mW                   4.49 mW
idle standard-cell power               15% of 8K60                   0.64 mW, 14.18%           0.64 mW, 14.19%
4K30 standard-cell power               at most 35% of 8K60           1.12 mW, 25.03%           1.13 mW, 25.03%
hold buffers                           none                          826                       826
cells placed                           ceiling 100,000               65,506                    65,506
cell area                              none                          8,532.0 um2               8,532.0 um2
line and branch coverage               90% each                      99.5%, 99.0%              99.5%, 99.2%
timing models against flat             within 5 ps, 2 ps better      -0.5 to +0.5 ps           -0.5 to +0.5 ps
=====================================  ============================  ========================  ========================

The change
~~~~~~~~~~

=====================================  ==============================================
Figure                                 Release 1.3 (run 36)
=====================================  ==============================================
cells added, removed, moved, resized   0, 0, 0 and 0
nets rerouted                          53 (at most 60), of which 18 new
layers changed                         V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6
                                       and M7; on M1 only the V1 vias' landings
layers unchanged                       base layers, M8, M9, V7 and V8
spares used                            18: 2 NAND2, 3 NOR2, 4 inverters, 3 AOI21,
                                       2 OAI21, 2 AOI22 and 2 flops (groups 5_6,
                                       4_4 and 4_3)
spares left                            532: 48 NAND2, 47 NOR2, 96 inverters,
                                       47 AOI21, 48 OAI21, 48 AOI22, 50 OAI22,
                                       50 XOR2, 50 buffers and 48 flops
new paths at SS, setup                 clamp register D +17.1 ps, flag D +176.1 ps;
                                       read terms +252.5 and +183.0 ps
new paths at FF, hold                  clamp register D +48.5 ps, flag D +31.6 ps
scan links at FF, hold                 into the spare flops +39.3 and +31.4 ps, out
                                       of them +57.9 and +47.2 ps
setup given up                         1.1 ps (+6.0 to +4.9 ps)
=====================================  ==============================================

The clamp register's D input is the one new path with little slack: it
takes the compare's two outputs, which also feed the result multiplexer of
the multiply-accumulate. Its tap on ``net805`` cost the section outputs
9.2 ps, and the ten NAND2 gates on that net now take it on their faster
pin, so that the change gives up 1.1 ps of the block's setup margin (+6.0
to +4.9 ps, at ``section_output[1][12]``). The two read-data terms go in on
gate inputs off the read multiplexer's critical paths; put in series with
those paths, they missed by 98.8 ps (run 35). The scan links join
neighbours on the same leaf net and are timed in the scan mode. The spare
table with each spare's nets and distance is in the integration notes,
section Release 1.3 change.

Release 1.2
-----------

Release 1.2 is the same function, outline, clocks and bench as release 1.1,
with its power and area recovered: the clock tree's buffers sized to their
loads, scan chains reordered by leaf net after the tree, hold repaired to
the sign-off bar with delay cells, a wider leakage recovery, and spare
cells for metal-only changes. The RTL and the bench are unchanged.

Build
~~~~~

=========================  ===============================================
Item                       Value
=========================  ===============================================
release commit             106d7cc, on which the build ran; the later
                           commits change records and documents only
build run                  run 34: ``make signoff`` in a clean clone of
                           106d7cc, empty build folder, no restart
sign-off command           SIGNOFF PASS, 28 checks, with ``--record`` from
                           the clone at 106d7cc with the record row removed
                           and the locked limits compared; inside ``make
                           signoff``, SIGNOFF OPEN with only ``record`` open
release bars               SIGNOFF PASS, 29 checks, ``signoff run --release``
                           on the same build
our own checks             clock tree, cell shares, hold buffers, floorplan,
                           four-state, scan flush, power ratios, IR groups
                           and views all pass
=========================  ===============================================

Release 1.1 against 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are from run 27 (run 28 rebuilt it in one run with
the same figures), release 1.2's from run 34, at SS, 0.63 V and 100 C
unless a row names another corner.

=====================================  ============================  ========================  ========================
Target                                 Limit or goal                 Release 1.1               Release 1.2
=====================================  ============================  ========================  ========================
compute clock setup at SS              0.909 ns, 27 ps uncertainty   +4.1 ps                   +6.0 ps
hold at FF and SS                      no violation                  +12.5, +29.5 ps           +2.8, +18.6 ps
scan mode setup at SS                  10 ns test clock              +253.8 ps                 +213.0 ps
port skew at SS, TT, FF                45.5 ps                       25.9, 24.7, 31.8 ps       23.2, 21.9, 24.9 ps
clock-pin slew at TT                   60 ps                         52.3 ps                   50.8 ps
insertion delay at SS                  350 ps                        323.6, 339.8 derated      306.2, 321.6 derated
skew at SS                             80 ps                         75.0 ps                   73.5 ps
static IR drop                         2% per rail                   1.55%                     1.55%
DRC and LVS                            clean                         both pass                 both pass
scan chains                            at most 500 flops             24, at most 278           24, at most 327
flops behind clock gates               at least 90%                  99.4%                     98.6%
SLVT share                             at most 28% of cells          2.2%                      1.7%
8K60 standard-cell power               at most 5.40 mW (goal)        6.00 mW                   4.49 mW
idle standard-cell power               15% of 8K60; goal 0.75 mW     0.86 mW, 14.29%           0.64 mW, 14.18%
                                       and 14.0%
4K30 standard-cell power               at most 35% of 8K60           1.50 mW, 25.06%           1.12 mW, 25.03%
hold buffers                           at most 2,324 (goal)          5,933 (4,648 after tree)  826
cells placed                           ceiling 100,000               69,993                    65,506
cell area                              none                          9,095.4 um2               8,532.0 um2
timing models against flat             within 5 ps, 2 ps better      -0.4 to +0.3 ps           -0.5 to +0.5 ps
=====================================  ============================  ========================  ========================

Each power figure comes from the activity of its own bench run
(``test=workload``, ``test=idle`` and ``test=rec4k30``) on the release
netlist. Of the recovery goals, 8K60 at most 5.40 mW, idle at most 0.75 mW
and at most 2,324 hold buffers are met. Idle at most 14.0% of 8K60 is
missed at 14.18%, inside the specification's 15%. Full load fell by
1.51 mW, most of it in the trees below the leaf gates, which run at full
load and are nearly off at idle, while idle fell by 0.22 mW. Three
attempts went at idle (the tree sizing, RVT first with the feeds and taps,
the wider leakage recovery), and a fourth, single Vt swaps after the
recovery rounds, broke timing and was withdrawn. Of the 637 uW left
at idle, 308 uW is leakage of the combinational cells and
148 uW the clocks that never stop.

The first builds of the recovered flow (runs 30 and 31) failed routing,
DRC and LVS. The ECO wrote its routed database after
``extract_parasitics``, which drops the router's patches, and the command
then found 15,206 minimum-area markers on M2 and 17,350 V1 enclosure
errors among others (run 31). Written before extraction, the database
passes all three checks (run 32).

Findings of this release, none over a limit:

- Hold inside the block is repaired to the sign-off bar and no further, so
  the worst hold slack is +2.8 ps at FF where 1.1 kept +12.5 ps. The
  integration notes say what that means for the parent.
- The longest scan chain holds 327 flops against 278 in 1.1 (limit
  500), because each leaf net's flops now go whole to one chain.
- The gated share of 98.6% counts the 50 spare flops, whose clocks are
  tied low, as ungated.
- The residual unit still lies in two regions of the picture. Its branch is
  no longer the latest or the widest (300.1 ps and 48.5 ps of
  spread); the grid branch is, with 306.2 ps and 66.9 ps.

The RTL is unchanged since commit 4b44a81, and nothing is pending. The run
records behind these figures are ``runs/r28_baseline.rst`` (release 1.1
rebuilt), ``runs/r29_recovery_trial.rst``, ``runs/r30_second_route.rst``,
``runs/r31_release.rst``, ``runs/r32_eco_extraction.rst`` and
``runs/r34_release.rst``.

Release 1.1
-----------

Release 1.1 is the block as handed to chip integration, one flat ASAP7
macro with two remap lanes, signed off by the sign-off command. This page
records what was built, what it measured and what the integration team
receives. The integration notes say how to use it.

Build
~~~~~

=========================  ===============================================
Item                       Value
=========================  ===============================================
release commit             this commit; its flow and constraints are
                           those of b092239, on which the build ran
build run                  run 27: ``make signoff`` in a clean clone of
                           ddcb93a (run 26), restarted in the same build
                           from the ECO stage on b092239, whose content
                           stamps rebuilt the ECO, leakage, final and GDS
                           stages and every check after them
sign-off command           SIGNOFF PASS, 28 checks, from the repository at
                           b092239 with the locked limits and ``--record``
release bars               SIGNOFF PASS, 29 checks, ``signoff run --release``
                           on the build from the same worktree
our own checks             clock tree, cell shares, floorplan, four-state,
                           scan flush, power ratios, IR groups and views
                           all pass
=========================  ===============================================

Inside the restarted ``make signoff`` the command failed only ``record``
(609 excepted endpoints against 601 recorded from run 24); the run with
``--record`` then wrote ``runs/signoff.csv``. The RTL is unchanged since
commit 4b44a81.

Figures
~~~~~~~

All figures are from run 27, at SS, 0.63 V and 100 C unless a row names
another corner.

===================================  ==============================  ===============================
Target                               Limit                           Measured
===================================  ==============================  ===============================
compute clock setup at SS            0.909 ns, 27 ps uncertainty     +4.1 ps
hold at every corner                 no violation                    +12.5 ps at FF, +29.5 ps at SS
register clock at SS                 5 ns, 150 ps uncertainty        met
scan mode at SS                      10 ns test clock                +253.8 ps
port skew at port registers          45.5 ps from the mean           25.9 ps SS, 24.7 ps TT, 31.8 ps FF
clock-pin slew at TT                 60 ps                           52.3 ps
insertion delay at SS                350 ps                          323.6 ps, 339.8 ps derated
skew at SS                           80 ps                           75.0 ps
line start to first pair             at most 14 cycles               10 cycles
line blank to warp line ready        at most 400 cycles              155 cycles in the bench
8K row, first beat to last           3,840 cycles                    3,840 cycles
outline and utilization              1.5 to 1, 54% at placement      core 189.11 x 126.09 um, 53.6%
pins                                 line timing and coordinates     107 east, 255 west
                                     east, the rest west
scan chains                          at most 500 flops each          24 chains, at most 278 flops
flops behind clock gates             at least 90%                    99.4%
SLVT share                           at most 28% of cells            2.2%
cells                                ceiling 100,000                 69,993
static IR drop                       2% per rail                     1.55%
DRC and LVS                          clean                           both pass
8K60 standard-cell power             none, the base of the shares    6.00 mW (6.82 mW at TT)
idle standard-cell power             at most 15% of 8K60             0.86 mW, 14.29%
4K30 standard-cell power             at most 35% of 8K60             1.50 mW, 25.06%
timing models against flat timing    within 5 ps, at most 2 ps       -0.4 to +0.3 ps at every port
                                     better at every port
===================================  ==============================  ===============================

Each power figure comes from the activity of its own bench run
(``test=workload``, ``test=idle`` and ``test=rec4k30``) on the release
netlist. Nothing is pending.

Hand-off set
~~~~~~~~~~~~

The integration team receives the files of ``make views`` from the build
run, with the documents that describe them:

==========================  ==================================================
Item                        Content
==========================  ==================================================
``ramie_ois.gds``           layout, SRAMs as empty cells
``ramie_ois.lef``           abstract with routing blockage and supply pins
                            on M8 and M9
``ramie_ois_SS.lib``        late timing model at SS, read with ``-max``
``ramie_ois_SS_early.lib``  early timing model at SS, read with ``-min``
``ramie_ois_FF.lib``        late timing model at FF, read with ``-max``
``ramie_ois_FF_early.lib``  early timing model at FF, read with ``-min``
``ramie_ois.v``             final netlist
``ramie_ois.spef``          parasitics of the final database
``ramie_ois_func.sdc``      functional constraints as timed
interface page              ports, protocols, registers, resets, arithmetic
integration notes           placement, pin map, supplies, clocks, resets,
                            test, power and estimates
==========================  ==================================================

The models cover the functional mode only; scan timing at the parent is
taken flat. The SRAM timing in every view rests on the kit's typical-only
SRAM models, and the static drop on 3 mW for each SRAM, so those figures
are estimates.

Changes from 1.0 to 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit c51c315, and the outline drawn then from the
cells as they entered placement (scan flops and taps in) and the SRAMs, at
54% utilization and an aspect of 1.5: a core of 189.11 x 126.09 um. The
RTL has changed once since, for the control branch (commit 4b44a81), which
stops the clock of the servo, logger, register file and register port
between samples. Run 21 had measured idle at 26.71% of 8K60 at SS, and the
always-on clock tree took 0.61 mW of its 1.77 mW. The change was reviewed
against the requirements and the plan before its RTL was written (rows G1
to G6 of the design review). Synthesis then gave 63,499 cells and
12,139 um2, of which 4,448 um2 are the seven SRAMs, and the outline stayed
frozen at 53.8% utilization at the start of placement.

The residual branch had a late tail. One residual clock gate drove 281
registers spread over 116 by 59 um through three buffer levels, and its
branch wires read up to 16 ps slower after routing than the placement
estimate (run 25). The tree stage now splits every leaf gate whose
registers span over 60 um or number over 150 into copies at their parts'
centroids. The latest sink fell from 341.2 to 323.6 ps, and the worst port
register from 46.1 to 25.9 ps after the mean at SS.

The timing models are written by our own script from the block's timing
at each corner, late and early, with the derates and the clock insertion
delay, because the stock models left out on-chip variation and read the
ports better than flat timing. The views check compares every port with
flat timing.

M9 alone runs over the SRAM groups, because M8 straps joined to the SRAMs'
M4 pins stalled detailed routing on M6 (run 20). The drop at the SRAM
groups is at most 1.55% (the warp line SRAM) in run 27.

Surviving mutants
~~~~~~~~~~~~~~~~~

Two mutants of the command's draw survive, and ``make mutant-proofs``
proves both equivalent, which the command's own prover does not settle.

- Mutant 96 inverts ``start`` for ``row_index`` in the residual unit. It
  differs only while ``blank_row`` changes during a preparation. The
  residual unit is proven equivalent to it by induction with its inputs
  held to the preparation handshake. A second proof shows by induction that
  the design keeps that handshake: the residual and grid units change their
  done toggles only toward a pending request, on their own gated clocks,
  and the line sequencer then holds ``blank_row`` and ``prep_req`` while a
  request is pending. That proof needs resets of at least four cycles,
  which the interface requires.
- Mutant 97 inverts ``divide_done`` for ``fraction``. It is proven
  equivalent by induction on a miter of the residual unit.

The mutants that keep the control clock running (18, the control enable
stuck at 1, and 112) are caught by the bench's check that both stream
readies are low after 400 quiet cycles. The equivalence script was seen to
fail on a mutant that is not equivalent (``tests/cases/mutant_stamp_older.patch``,
outputs differ in cycle 8), and the handshake proof on a line sequencer
that loads ``blank_row`` while preparing
(``tests/cases/handshake_blank_while_preparing.patch``).

Release 1.0
-----------

Release 1.0 was run 21's build (``make signoff`` in a clean clone of
9c7512f). It was not signed off: idle power (26.71% of 8K60 at SS) and
4K30 power (35.93%) were over their limits, and its timing models read the
ports better than flat timing. The control branch, the gate split and the
new models came after it. Its record follows as it was issued.

Build of 1.0
~~~~~~~~~~~~

=========================  ===============================================
Item                       Value
=========================  ===============================================
commit                     |release-commit|
build run                  |release-run|, ``make signoff`` in a clean clone
sign-off command           |release-signoff|
release bars               |release-bars|
our own checks             |release-own-checks|
hand-off views check       |release-views-check|
=========================  ===============================================

The RTL is frozen at commit c51c315. Every figure below comes from the
build run, the bench figures from the sign-off command's bench runs in it.

Figures of 1.0
~~~~~~~~~~~~~~

All figures are at SS, 0.63 V and 100 C unless a row names another corner.

===================================  ==============================  ===============================
Target                               Limit                           Measured
===================================  ==============================  ===============================
compute clock setup at SS            0.909 ns, 27 ps uncertainty     |figure-setup-ss|
hold at SS and FF                    no violation                    |figure-hold|
register clock at SS                 5 ns, 150 ps uncertainty        |figure-register-clock|
scan mode at SS                      10 ns test clock                |figure-scan-setup|
port skew at port registers          45.5 ps from the mean           |figure-port-skew|
clock-pin slew at TT                 60 ps                           |figure-clock-slew|
insertion delay at SS                350 ps                          |figure-insertion-ss|
skew at SS                           80 ps                           |figure-skew-ss|
line start to first pair             at most 14 cycles               |figure-first-pair|
line blank to warp line ready        at most 400 cycles              |figure-warp-ready|
8K row, first beat to last           3,840 cycles                    |figure-row-cycles|
outline and utilization              1.5 to 1, 54% at placement      |figure-outline|
pins                                 line timing and coordinates     |figure-pins|
                                     east, the rest west
scan chains                          at most 500 flops each          |figure-chains|
flops behind clock gates             at least 90%                    |figure-gated-flops|
SLVT share                           at most 28% of cells            |figure-slvt|
cells                                ceiling 100,000                 |figure-cells|
static IR drop                       2% per rail                     |figure-ir-drop|
DRC and LVS                          clean                           |figure-drc-lvs|
8K60 standard-cell power             none, the base of the shares    |figure-power-8k60|
idle standard-cell power             at most 15% of 8K60             |figure-power-idle|
4K30 standard-cell power             at most 35% of 8K60             |figure-power-4k30|
===================================  ==============================  ===============================

Each power figure comes from the activity of its own bench run
(``test=workload``, ``test=idle`` and ``test=rec4k30``) on the release
netlist, and the TT figures stand beside them in the integration notes.

Pending in 1.0
~~~~~~~~~~~~~~

A row stays here while its check fails on the release run, and it is
listed in ``signoff/pending`` with the same figure.

===================  ==========================  ==============================================
Item                 Figure                      Reason
===================  ==========================  ==============================================
idle and 4K30 power  |pending-idle| of 8K60 at   At idle the always-on branch's clock, its tap
                     SS, against 15% and 35%     and the BUFx24 SLVT tree to the 99 always-on
                                                 leaf gates, takes 0.61 mW of the 1.77 mW.
                                                 A gate over those leaf gates is an RTL change
                                                 that was not made.
timing models        |pending-models|, against   OpenSTA writes the models without on-chip
against flat timing  a tolerance of 5 ps         variation and with only the slowest
                                                 clock-to-output path, so the parent reads the
                                                 ports too well. The parent times the boundary
                                                 flat until they agree.
===================  ==========================  ==============================================

The compute clock's insertion delay and skew, open until run 17, met their
caps in run 21 (|pending-insertion|). M8 covers the rows only, and M9 alone
the SRAM groups, where the plan puts both.

Hand-off set of 1.0
~~~~~~~~~~~~~~~~~~~

The integration team receives the files of ``make views`` from the build
run, with the documents that describe them:

==========================  ==================================================
Item                        Content
==========================  ==================================================
``ramie_ois.gds``           layout, SRAMs as empty cells
``ramie_ois.lef``           abstract with routing blockage and supply pins
                            on M8 and M9
``ramie_ois_SS.lib``        functional-mode timing model at SS
``ramie_ois_FF.lib``        functional-mode timing model at FF
``ramie_ois.v``             final netlist
``ramie_ois.spef``          parasitics of the final database
``ramie_ois_func.sdc``      functional constraints as timed
interface page              ports, protocols, registers, resets, arithmetic
integration notes           placement, pin map, supplies, clocks, resets,
                            test, power and estimates
power figures               the three figures above with their bench runs and
                            the build run
==========================  ==================================================

The SRAM timing in every view rests on the kit's typical-only SRAM models,
and the static drop on 3 mW for each SRAM, so those figures are estimates.

Substitutions of 1.0
~~~~~~~~~~~~~~~~~~~~

.. |release-bars| replace:: SIGNOFF PASS, 29 checks (``signoff run --release`` on run 21's build)
.. |release-commit| replace:: 9c7512f (flow); the records and documents follow it
.. |release-run| replace:: run 21
.. |release-signoff| replace:: SIGNOFF PASS, 28 checks, from the repository with the locked limits and --record; the run inside make signoff failed only record on the changed power figure
.. |release-own-checks| replace:: clock tree, cell shares, floorplan, four-state, scan flush and IR groups pass; power ratios and the views check fail
.. |release-views-check| replace:: LEF, pins and ports pass; model timing fails (7.8 ps setup at SS, 15.7 ps hold at FF against 5 ps)
.. |figure-setup-ss| replace:: +8.6 ps
.. |figure-hold| replace:: +8.7 ps at FF, +16.8 ps at SS
.. |figure-register-clock| replace:: met
.. |figure-scan-setup| replace:: +450.8 ps
.. |figure-port-skew| replace:: met
.. |figure-clock-slew| replace:: 49.1 ps
.. |figure-insertion-ss| replace:: 319.2 ps nominal, 335.2 ps with the late derate
.. |figure-skew-ss| replace:: 57.5 ps
.. |figure-first-pair| replace:: 10 cycles
.. |figure-warp-ready| replace:: 146 cycles in the bench
.. |figure-row-cycles| replace:: 3,840 cycles
.. |figure-outline| replace:: core 189.11 x 126.09 um, 54.0% at placement, 58.0% final
.. |figure-pins| replace:: 107 east, 255 west
.. |figure-chains| replace:: 24 chains, at most 277 flops, all flushed
.. |figure-gated-flops| replace:: 98.3%
.. |figure-slvt| replace:: 2.0%
.. |figure-cells| replace:: 71,509
.. |figure-ir-drop| replace:: 1.55% at SS
.. |figure-drc-lvs| replace:: both pass
.. |figure-power-8k60| replace:: 6.63 mW (7.22 mW at TT)
.. |figure-power-idle| replace:: 1.77 mW, 26.71% (open)
.. |figure-power-4k30| replace:: 2.38 mW, 35.93% (open)
.. |pending-insertion| replace:: closed: 319.2 ps and 57.5 ps
.. |pending-idle| replace:: 26.71% idle, 35.93% 4K30
.. |pending-models| replace:: +7.8 ps setup at SS, +15.7 ps hold at FF

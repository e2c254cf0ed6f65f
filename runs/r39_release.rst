Run 39: release 1.4, the clock tree timed again on the routed wires
===================================================================

Run 38 laid out release 1.4 and missed four targets: the compute clock's
insertion delay (375.3 ps, 394.1 ps derated, against 350 ps), its skew
(122.8 ps against 80 ps), the command's port skew (60.1 ps at
``u_residual.oldest[0]`` against 45.5 ps) and idle power (15.42% of 8K60
against 15%). Its record traced all four to routed clock wires that run
far longer than the tree stage's placement estimate. Run 39 keeps run 38's
RTL, floorplan, placement, tree and detailed route, whose inputs did not
change, and mends the cause in the ECO stage, which now times every clock
branch again on the extracted wires before it repairs (plan, Clock tree).

Why the wires outgrow the estimate
----------------------------------

The routed database shows clock nets whose loads lie on both sides of an
SRAM, and the router takes those wires round the SRAM's end, where the
estimate draws them straight across. Three examples from run 38's
``6_final.odb``:

=========================================  ======  ======  ===============================
Net                                        Routed  HPWL    Loads
=========================================  ======  ======  ===============================
``clknet_1_0__leaf_clock_always_on_out``   152 um  68 um   two leaf gates west of the
                                                           logger SRAMs, driver east
``clknet_0_clk_residual``                  134 um  69 um   two buffers west of grid bank 1,
                                                           driver east
``clknet_0_clock_registers_residual_out``  118 um  79 um   leaf buffers on both sides of
                                                           grid bank 0
=========================================  ======  ======  ===============================

The clock pin lies west of the logger SRAMs, so the always-on branch
crosses them twice: east to its tap at the centroid of its leaf gates, and
back west to the time base's two gates beside the pin. A one-off global
route of run 38's databases (the clock tree check on global-route
parasitics, a trial not kept in the tree) put the residual branch's latest
sink at 429.2 ps on the tree stage's database and at 357.4 ps on the
repaired one, with the same clock cells: these wires move with the signal
nets routed around them, so no estimate at the tree stage settles them,
and the routed tree is where they are judged.

What changed
------------

- ``flow/clock_flavors.tcl``, sourced by the ECO stage after the
  extraction: the late paths' clock cells step to faster flavors of the
  same footprint, buffers go one size up only where that makes the
  branch earlier, late tree buffers take their clock through a new buffer
  from an earlier net behind the same gates, with no SRAM in between, and
  SLVT clock cells with room go to LVT.
- The ECO's slew buffers go in before that step, as BUFx6f in place of
  BUFx12f, so that the step times the tree with them. On the always-on
  branch one BUFx12f drew 7.6 uW at idle in run 38.
- The leakage stage first steps the cells of a path short of its setup
  margin one flavor faster, which the reroute had left at one endpoint.
- The layout footprint comparison moved to ``flow/footprint.tcl``, shared
  by both stages.

Trials on run 38's routed database
----------------------------------

The step was tried on run 38's routed database (``5_route.odb`` with the
ECO's own start extraction), with the ECO's code up to its slew buffers
and the step, before any ECO ran on it:

- Flavor steps alone took the latest sink from 387.0 ps to 364.0 ps with
  the derate, and stopped there with 43 sinks late, all behind one leaf
  buffer of the residual branch's register feed, whose every clock cell
  was SLVT already.
- A first version also stepped buffers one size up in the same rounds.
  The latest sink then swung between 365 and 388 ps, since a larger buffer
  loads its driver, and that ECO run was stopped; a size step now stays
  only if the latest sink below its driver comes earlier.
- Moving a late tree buffer's input straight onto another net was undone
  on the timer, because the timer drops an edited net's extracted
  parasitics, which left the old net's other loads looking early. The move
  now adds a new buffer and comes after the other steps.
- The first moves picked nets across grid bank 0 by distance alone, so
  candidates with an SRAM in the box between the two are now left out.
  Four leaf buffers of the register feed then took their clock from the
  residual branch tree east of the bank, each through a buffer of its own,
  and the estimate before the reroute was 335.8 ps. In the ECO run itself
  the four share one buffer (``clock_regroup_0``), with the same estimate.

Build
-----

``make gds`` ran in the working tree from run 38's build folder, with 8
threads. Every stage up to the detailed route had unchanged inputs and was
kept; the ECO, leakage, final and GDS stages ran again:

================================  ==============================================
Stage                             Result
================================  ==============================================
ECO start (run 38's route)        +4.3 ps setup, -11.2 ps hold
clock step                        88 flavor steps faster, 1 buffer larger, 4 leaf
                                  buffers through 1 new buffer, 34 SLVT cells to
                                  LVT; latest sink 387.0 to 335.8 ps (derated,
                                  estimated)
round 1 (589 nets)                -8.0 ps setup at ``u_residual.angle_0[20]``,
                                  -4.4 ps hold; clock tree check on this
                                  database: 324.9 ps, skew 65.8 ps
round 2 (98 nets)                 -5.3 ps setup, +1.4 ps hold
leakage recovery                  4 cells one flavor faster took setup to
                                  +16.9 ps; 23,915 swaps, SLVT share 19.1% to
                                  1.6%, leakage at SS 1.935 to 1.179 mW; setup
                                  +6.0 ps, hold +2.2 ps
final (flow's own figures)        setup +6.0 ps, hold +2.2 ps; 65,663 logic cells
================================  ==============================================

The first ``make gds`` computed the leakage stage's content stamp when it
started, before the setup step went into ``flow/leakage.tcl``, and ran the
stage with the new script when it got there. ``make`` in the sign-off
clone then found the stamp stale and started the leakage stage again,
beside a sign-off run that was already reading the final database; both
were stopped. ``make gds`` then ran the leakage, final and GDS stages once
more with the stamps current. Its netlist and DEF equal the first ones
byte for byte, and the GDS has the same digest with the dates blanked
(``scripts/gds_digest.py``: 2a39129a...); the SPEF differs in its date
line only.

Sign-off
--------

The command ran with ``--record`` from a clone of 0f87201, whose stage
inputs equal the build's (``make`` found every stage current there), with
``signoff/pending`` empty, and our checks ran beside it. ``make
signoff-release`` followed on the same build:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 887 s
   PASS  slack        42 of 42 items passed, 530 s
   PASS  drc          3 of 3 items passed, 1344 s
   SIGNOFF PASS ramie_ois: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ramie_ois: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The port register furthest from the mean clock arrival is still
``u_residual.oldest[0]``: 32.1 ps after it at SS, 36.2 ps at TT and 38.5 ps
at FF, against 45.5 ps. Setup is +6.0 ps at SS, hold +2.2 ps at FF, +8.6 ps
at TT and +14.7 ps at SS, the clock-pin slew 41.4 ps at TT, the IR drop
1.55%, with no DRC or LVS error. ``make clock-tree-check``:

.. code-block:: text

   CLOCK TREE: always-on sinks   156  insertion max  324.6 ps  min  260.7 ps  spread  63.9 ps  latest u_lineseq.blank_ts\[22\]$_DFFE_PP_/CLK
   CLOCK TREE: residual  sinks  1186  insertion max  324.2 ps  min  272.1 ps  spread  52.2 ps  latest u_residual.oldest\[0\]$_DFFE_PP_/CLK
   CLOCK TREE: insertion max 324.6 ps at u_lineseq.blank_ts\[22\]$_DFFE_PP_/CLK, derated late 340.8 ps
   CLOCK TREE: skew 65.3 ps
   CLOCK TREE CHECK PASSED

``runs/excerpts/r39_signoff.txt`` has every check's line of both runs and
``runs/excerpts/r39_own_checks.txt`` our checks: cell shares (1.6% SLVT,
98.6% gated), 940 hold buffers, floorplan, four-state, scan flush (6,472
flops in 24 chains), IR groups and views (-0.4 to +0.3 ps against flat
timing) all pass.

Power
-----

``make power-ratios`` on the final database (SS unless named):

=====  ========  ========  ===================  =====
Load   SS        TT        Share of 8K60 at SS  Limit
=====  ========  ========  ===================  =====
8K60   4.52 mW   5.30 mW   100%
idle   0.68 mW   0.36 mW   14.96%               15%
4K30   1.16 mW   1.00 mW   25.67%               35%
=====  ========  ========  ===================  =====

Against run 38 at idle, the always-on clock tree draws 115.0 uW where it
drew 119.5 uW, and the combinational cells 334.7 uW where they drew
350.7 uW: the leakage stage kept 1,039 SLVT cells where it kept 1,311. The
idle ratio meets its limit by 0.04 points.

What is open
------------

- The tree stage still balances on placement estimates; the ECO stage
  corrects the tree on the routed wires. A tree that crossed no SRAM to
  begin with would need a different floorplan of the clock pin and the
  always-on loads, and it was not tried.
- Idle power is 0.04 points inside its limit, and setup +6.0 ps at SS,
  hold +2.2 ps at FF inside the block.

Ramie-OIS integration notes
===========================

Ramie-OIS is delivered as one hard macro for the main rear camera, placed
between the sensor-hub fabric on its west side and the ISP's resampler on
its east side. This page lists what the parent needs to place, time, power
and test it. The ports and their protocols are in the interface page, and
the reasons behind the floorplan and the clocking are in the plan.

The design is not signed off yet. Setup, hold, port skew, clock-pin slew,
DRC, LVS and static IR drop pass the sign-off run, while the compute clock's
insertion delay and skew and the idle power still miss their targets (see
the README for the figures and the runs behind them).

Views
-----

``make views`` writes the hand-off set into ``build/flow/views/`` from the
final database of the same build:

=========================  =====================================================
File                       Content
=========================  =====================================================
``ramie_ois.gds``          layout with the standard cells merged; the SRAMs
                           are empty cells, since the kit has no layout for them
``ramie_ois.lef``          abstract: size, pins and obstructions (M1 to M9),
                           supply pins on M9
``ramie_ois_SS.lib``       timing model at the kit's SS corner
``ramie_ois_FF.lib``       timing model at the kit's FF corner
``ramie_ois.v``            final netlist, fillers and taps left out
``ramie_ois.spef``         parasitics extracted from the final database
``ramie_ois_func.sdc``     the functional constraints as the block was timed,
                           reference registers resolved, without port drivers
=========================  =====================================================

Each Liberty model is written in a session that loads only its own corner,
so the fast model does not carry slow clock-to-output times. The models
include the block's clock tree, so their arcs from ``clk`` count from the
clock pin. No driving cell is counted into them, since the parent drives the
ports. Paths through the SRAMs rest on the kit's typical-only SRAM models
with a 10% derate, so those arcs are estimates.

Placement
---------

The macro is 193.428 by 130.41 um. Signal pins are on M4: the coordinate
stream and line timing on the east edge, everything else on the west edge.
The supplies ``VDD`` and ``VSS`` are M9 straps 1.6 um wide on a 4.8 um pitch,
which the parent joins from above. Signals inside the block use M1 to M7.

Clocks and resets
-----------------

=============  ==========  =========================================================
Clock          Period      Notes
=============  ==========  =========================================================
``clk``        0.909 ns    compute clock, tree inside the block
``reg_clk``    5 ns        register port, asynchronous to ``clk``
=============  ==========  =========================================================

Input and output budgets count from the mean clock arrival at the block's
registers (0.34 ns at SS in run 17), so the parent's tree should deliver
its own launch and capture clocks at that point. The latest compute sink is
clocked 0.39 ns after the pin, 0.04 ns over the 0.35 ns that the ISP's tree
was promised. Both resets are asserted asynchronously and released through
synchronizers inside the block. Each must stay low for at least four cycles
of its own clock.

Test
----

There are 24 scan chains of at most 277 flops, shifted at 100 MHz with
``test_mode`` and ``scan_en`` high. Chain 23 holds the register-port flops
and shifts on ``reg_clk``, and the other chains shift on ``clk``. Every flop
of a chain inverts the data that it passes on, because the kit's scan flop
has only an inverted output, and the patterns must allow for that. In
functional operation the parent holds ``test_mode`` and ``scan_en`` low.

Power
-----

At the TT corner with activity from the bench's gate-level runs, the
standard cells draw 7.72 mW at 8K60, 2.50 mW during 4K30 recording and
1.66 mW at idle. The seven SRAMs add 6.8 mW at idle and 9.5 mW at 8K60 by
the kit's typical Liberty, which is an estimate. The static drop in the block is at most 1.25% of
the supply with the straps fed at the block's M9 pins. The parent's own drop
adds to this, so the parent's grid must stay within the remainder of its
budget.

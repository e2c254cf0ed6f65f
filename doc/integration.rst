Ramie-OIS integration notes
===========================

Ramie-OIS is delivered as one hard macro for the main rear camera. It sits
between the sensor-hub fabric on its west side and the ISP's resampler on
its east side. This page is for the engineer who places the block in the
SoC, joins its supplies and clocks, and times and tests it from the parent.
The ports and their protocols are in the interface page, and the reasons
behind the floorplan and the clocking are in the plan.

Each figure names the run that measured it. Run 21 is the release build,
``make signoff`` in a clean clone of commit 9c7512f. The pin map and the
chain lengths were read on run 17's final database, and run 21's checks
found the same counts (255 pins west and 107 east, 6,462 flops in 24
chains).

Views
-----

``make views`` writes the hand-off set into ``build/flow/views/`` from the
final database of the same build, and ``make views-check`` holds it to the
netlist, the database and flat timing.

=========================  =====================================================
File                       Content
=========================  =====================================================
``ramie_ois.gds``          layout with the standard cells merged; the SRAMs
                           are empty cells, since the kit has no layout for them
``ramie_ois.lef``          abstract: size, pins, routing blockage and supply pins
``ramie_ois_SS.lib``       timing model at the kit's SS corner, functional mode
``ramie_ois_FF.lib``       timing model at the kit's FF corner, functional mode
``ramie_ois.v``            final netlist, fillers and taps left out
``ramie_ois.spef``         parasitics extracted from the final database
``ramie_ois_func.sdc``     the functional constraints as the block was timed,
                           reference registers resolved, without port drivers
=========================  =====================================================

Placement
---------

The macro is 193.428 by 130.41 um with its origin at 0 0. It is placed
unmirrored (R0), so that its west edge faces the fabric and its east edge
the resampler. Every signal pin is an M4 pin on the die edge. The coordinate
stream and the line timing are on the east edge and everything else is on
the west edge. Positions are measured from the south edge of the macro.

==================  =====  ====  ==============  ===============================
Group               Edge   Pins  y (um)          Signals
==================  =====  ====  ==============  ===============================
coordinate stream   east   90    71.4 to 120.4   ``coord_valid`` at 96.8,
                                                 ``coord_last`` at 78.1,
                                                 ``coord_data[87:0]``
line timing         east   17    57.2 to 80.3    ``line_start``, ``line_blank``,
                                                 ``line_ready``,
                                                 ``line_identity`` at 77.2 to
                                                 80.3, ``line_row[12:0]`` at
                                                 57.2 to 64.9
gyro stream         west   50    97.3 to 126.4   ``gyro_valid`` and
                                                 ``gyro_ready`` at 102.7 to
                                                 102.9, ``gyro_data[47:0]``
actuator stream     west   34    101.4 to 113.3  ``act_valid`` and ``act_ready``
                                                 at 101.4 to 101.6,
                                                 ``act_data[31:0]`` at 104.3 and
                                                 above
Hall stream         west   34    91.4 to 101.0   ``hall_valid`` and
                                                 ``hall_ready`` at 97.7 to 97.9,
                                                 ``hall_data[31:0]``
register port       west   83    61.4 to 84.9    ``reg_req``, ``reg_we``,
                                                 ``reg_ack``, ``reg_addr[15:0]``,
                                                 ``reg_wdata[31:0]``,
                                                 ``reg_rdata[31:0]``
clocks and resets   west   4     65.2 to 79.5    ``clk`` at 65.2, ``reg_clk`` at
                                                 77.4, ``reg_rst_n`` at 78.5,
                                                 ``rst_n`` at 79.5
scan and test       west   50    11.1 to 125.8   ``scan_en`` at 125.8,
                                                 ``test_mode`` at 79.3,
                                                 ``scan_in[23:0]`` and
                                                 ``scan_out[23:0]`` spread over
                                                 the edge
==================  =====  ====  ==============  ===============================

That is 255 pins on the west edge and 107 on the east edge (run 17). The
exact rectangles are in the LEF, and ``scripts/check_views.py --pin-map``
lists each port's span.

Routing blockage and supplies
-----------------------------

The LEF blocks M1 to M9 over the whole macro, so the parent routes no
signal across the block. Its signals stop at the pins on the two edges.

The supplies ``VDD`` and ``VSS`` are pins on M8 and M9, drawn exactly as the
block's grid draws its straps. The M9 straps run north to south, 1.6 um
wide, each net's on a 4.8 um pitch between the other's. The M8 straps run east to
west along the standard-cell rails. The parent's grid connects from M9,
which is the kit's top metal. Its bumps, or its own M9 straps continued
over the block, land on the block's M9 straps of the same net. The block's
M8 straps are reached only through its own vias, and the parent's grid
does not cross the block on M8.

In sign-off the block's static drop is computed with every M9 strap held at
the supply, as if the parent fed each strap along its length. It may be at most 2% of
the supply on each rail and was 1.55% at SS in run 24 (9.75 mV, at the warp
line's supply pins). The drop in the parent's grid up to the block's M9
straps adds to it, so the parent's grid may take the SoC's static drop
budget less the block's 2%.

Clocks
------

=============  ==========  =====================================================
Clock          Period      Notes
=============  ==========  =====================================================
``clk``        0.909 ns    compute clock, tree inside the block
``reg_clk``    5 ns        register port, asynchronous to ``clk``
=============  ==========  =====================================================

Both trees are inside the block. The input and output budgets count from
the mean clock arrival at the block's registers, so the parent's tree must
deliver the launch and capture clocks of its own port registers at that
point. The ISP's tree balances against these insertion delays, taken as the
late arrival of the rising edge at every register and SRAM clock pin after
the edge at the block's pin, with the constraints' driving cell on the pin:

===========  ======  =============  ============  ========  ========
Clock        Corner  Earliest sink  Latest sink   Mean      Source
===========  ======  =============  ============  ========  ========
``clk``      SS      274.8 ps       335.2 ps      301.2 ps  run 21
``clk``      FF      160.1 ps       236.9 ps      203.8 ps  run 21
``reg_clk``  SS      94.1 ps        171.6 ps      167.3 ps  run 21
``reg_clk``  FF      54.4 ps        103.6 ps      99.4 ps   run 21
===========  ======  =============  ============  ========  ========

These are late arrivals with the 5% on-chip variation derate, from ``make
views-check``, over 6,381 compute sinks and 93 register-port sinks. The
specification caps the compute clock's insertion delay at 350 ps and its
skew at 80 ps at SS, which ``make clock-tree-check`` measures on nominal
arrivals: 341.2 ps and 77.2 ps in run 24. The table above is still
run 21's; run 24's views check read 277.2 to 358.2 ps at SS with the derate.

Streams
-------

The servo's clock stops between samples, so ``gyro_ready`` and
``hall_ready`` are low while the streams are quiet and rise in the cycle
after ``gyro_valid`` or ``hall_valid``. A source that waits for ``ready``
before raising ``valid`` would therefore never send. The sensor-hub fabric
must raise ``valid`` and hold it with its data until the handshake, as the
valid/ready protocol requires. A sample offered to a quiet block is taken
one cycle later than before, which the 8 kHz and 16 kHz sample rates do not
notice.

Resets
------

``rst_n`` resets the compute domain and ``reg_rst_n`` the register domain.
Both are active low, asserted asynchronously at the pin and released
through a synchronizer in their own domain. Each must stay low for at least
four cycles of its own clock. The parent may assert either one alone. The
four cycles matter: a two-cycle compute reset that falls while the
residual branch is stopped can leave a preparation pending in the residual
unit alone, and the handshake between the line sequencer and the gated
branches is proven only for resets of four cycles or more.

With ``rst_n`` alone, the block drops ``gyro_ready``, ``hall_ready``,
``act_valid``, ``coord_valid``, ``coord_last``, ``line_ready`` and
``line_identity`` from the assertion until the first cycle after the release
has passed the synchronizer, and it ignores ``line_blank`` and
``line_start`` for that time. A row that is being streamed is cut short and
ends without ``coord_last``. A register access made
during the reset waits and is acknowledged after the release, and
``reg_ack`` never falls while ``reg_req`` is high. The SRAM contents are
kept, but the position log's entries are no longer valid.

With ``reg_rst_n`` alone, ``reg_ack`` and ``reg_rdata`` go low and the
compute domain keeps running with all its registers. An access that the
compute side had already taken is completed there but not acknowledged at
the pins. A request in the first cycle after the release is performed and
acknowledged normally.

Timing models
-------------

The Liberty models are written in the functional mode (``scan_en`` and
``test_mode`` low) with the block's clock trees inside, so their arcs from
``clk`` and ``reg_clk`` count from the clock pins. No driving cell is
counted into them. ``scan_en`` and ``test_mode`` have no arcs, and the
models also list ``VDD`` and ``VSS`` as plain inputs without arcs.

OpenSTA writes the models without on-chip variation, and each clock-to-output
arc carries the slowest path to its output. A parent therefore reads hold at
the block's outputs far better than it is. ``make views-check`` times run
17's models in a small parent with the specification's port budgets and
compares them with flat timing of the final database:

======  =====  =========  ===============  ==================================
Corner  Check  Flat       Model in parent  Worst port, model less flat
======  =====  =========  ===============  ==================================
SS      setup  +3.1 ps    +24.0 ps         +36.7 ps (``line_blank``)
SS      hold   +10.2 ps   +37.2 ps         +265.2 ps (``coord_last``)
FF      setup  +154.5 ps  +169.6 ps        +24.1 ps (``scan_in[5]``)
FF      hold   +5.5 ps    +20.1 ps         +145.2 ps (``coord_last``)
======  =====  =========  ===============  ==================================

Until the models agree with flat timing within 5 ps, the parent should sign
off the paths across the block's boundary flat, with ``ramie_ois.v`` and
``ramie_ois.spef`` (read with ``read_spef -path`` for the instance), and use
the models for planning only.

Test
----

The block has full scan in 24 chains, shifted at 100 MHz with ``test_mode``
and ``scan_en`` high. With ``test_mode`` high both reset synchronizers are
bypassed, so the reset pins act directly, and ``scan_en`` opens every clock
gate. In functional operation the parent holds ``test_mode`` and
``scan_en`` low.

=======  ========  ===========  ===============================================
Chains   Flops     Clock        Ports
=======  ========  ===========  ===============================================
0 to 22  277 each  ``clk``      ``scan_in[0]`` to ``scan_in[22]``,
                                ``scan_out[0]`` to ``scan_out[22]``
23       91        ``reg_clk``  ``scan_in[23]``, ``scan_out[23]``
=======  ========  ===========  ===============================================

That is 6,462 flops, traced on run 17's final netlist. The longest chain
takes 277 shift cycles. Every flop of a chain inverts the data that it
passes on, because the kit's scan flop has only an inverted output. Both
chain lengths are odd, so every chain returns its input inverted, and the
patterns must allow for that. In the scan mode every port is budgeted at 40% of the 10 ns test
period. The timing models do not cover this mode, so scan timing at the
parent is taken flat as well.

Power
-----

The three standard-cell power figures are each measured on the final
netlist with the activity of its own bench run, averaged over the run's
steady state. The specification judges them at SS, with TT beside them.

=====  ==================  ========  ========  ===================  =====
Load   Bench run           SS        TT        Share of 8K60 at SS  Limit
=====  ==================  ========  ========  ===================  =====
8K60   ``test=workload``   5.37 mW   6.19 mW   100%
idle   ``test=idle``       0.77 mW   0.36 mW   14.38%               15%
4K30   ``test=rec4k30``    1.35 mW   1.12 mW   25.20%               35%
=====  ==================  ========  ========  ===================  =====

All six figures are from ``make power-ratios`` on run 24's final database,
which is ``make signoff`` in a clean clone of commit 084050a. Both ratios
meet their limits at SS. The seven SRAMs come on top: 3.78 mW at 8K60,
0.91 mW at idle and 1.29 mW during 4K30 recording, by the
kit's typical Liberty.

Estimates
---------

Some figures rest on models that the kit gives only in part, and are
estimates:

- The SRAMs have typical Liberty views only. The same view stands in at SS
  and FF, with a 10% derate on its arcs in place of 5%. Every path into or
  out of an SRAM, and so every timing figure that such a path sets, is an
  estimate.
- The static drop is computed with 3 mW for each SRAM at full access, which
  is an estimate of the macros' current.
- The SRAMs' share of the power comes from the same typical view.

Ramie-OIS integration notes
===========================

Ramie-OIS is delivered as one hard macro for the main rear camera. It sits
between the sensor-hub fabric on its west side and the ISP's resampler on
its east side. This page is for the engineer who places the block in the
SoC, joins its supplies and clocks, and times and tests it from the parent.
The ports and their protocols are in the interface page, and the reasons
behind the floorplan and the clocking are in the plan.

Each figure names the run that measured it. Run 27 is the release build:
``make signoff`` in a clean clone of commit ddcb93a, restarted from the ECO
stage on commit b092239. Its checks found 255 pins west and 107 east, and
6,467 flops in 24 chains.

Views
-----

``make views`` writes the hand-off set into ``build/flow/views/`` from the
final database of the same build, and ``make views-check`` holds it to the
netlist, the database and flat timing.

============================  ==================================================
File                          Content
============================  ==================================================
``ramie_ois.gds``             layout with the standard cells merged; the SRAMs
                              are empty cells, since the kit has no layout for
                              them
``ramie_ois.lef``             abstract: size, pins, routing blockage and supply
                              pins
``ramie_ois_SS.lib``          timing model at the kit's SS corner, functional
                              mode, with the latest clock-to-output (read with
                              ``-max``)
``ramie_ois_SS_early.lib``    the same with the earliest clock-to-output (read
                              with ``-min``)
``ramie_ois_FF.lib``          timing model at the kit's FF corner, functional
                              mode, with the latest clock-to-output (read with
                              ``-max``)
``ramie_ois_FF_early.lib``    the same with the earliest clock-to-output (read
                              with ``-min``)
``ramie_ois.v``               final netlist, fillers and taps left out
``ramie_ois.spef``            parasitics extracted from the final database
``ramie_ois_func.sdc``        the functional constraints as the block was timed,
                              reference registers resolved, without port
                              drivers
============================  ==================================================

Placement
---------

The macro is 193.428 by 130.41 um with its origin at 0 0. It is placed
unmirrored (R0), so that its west edge faces the fabric and its east edge
the resampler. Every signal pin is an M4 pin on the die edge, 0.024 um tall
(the minimum M4 width) and 0.084 um deep, or 0.192 um for ``clk``. The coordinate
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
the supply on each rail and was 1.55% at SS in run 39 (9.74 mV, at the warp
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
``clk``      SS      272.3 ps       340.8 ps      308.5 ps  run 39
``clk``      FF      155.3 ps       235.4 ps      195.5 ps  run 39
``reg_clk``  SS      76.4 ps        141.1 ps      135.5 ps  run 39
``reg_clk``  FF      40.3 ps        76.2 ps       72.8 ps   run 39
===========  ======  =============  ============  ========  ========

These are late arrivals with the 5% on-chip variation derate, from ``make
views-check``, over 6,391 compute sinks and 95 register-port sinks. The
specification caps the compute clock's insertion delay at 350 ps and its
skew at 80 ps at SS, which ``make clock-tree-check`` holds on nominal
arrivals and with the derate: 324.6 ps (340.8 ps derated) and 65.3 ps in
run 39. The port register furthest from the mean clock arrival is
``u_residual.oldest[0]``, 32.1 ps after it at SS, where the port budgets
allow 45.5 ps.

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
through a synchronizer in their own domain, and ``rst_n`` also through one
on ``reg_clk``, which holds back ``reg_ack``. Each must stay low for at least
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
ends without ``coord_last``. ``reg_ack`` never rises while ``rst_n`` is
low. A register access made during the reset, or caught by it before its
acknowledge, is performed and acknowledged after the release, and
``reg_ack`` never falls while ``reg_req`` is high. The SRAM contents are
kept, but the position log's entries are no longer valid.

With ``reg_rst_n`` alone, ``reg_ack`` and ``reg_rdata`` go low at the
assertion and the compute domain keeps running with all its registers. An
access that the compute side had already taken is completed there but not
acknowledged at the pins. A request in the first cycle after the release is performed and
acknowledged normally.

Timing models
-------------

The Liberty models are not written by OpenSTA's ``write_timing_model``,
which leaves out the on-chip variation derates and gives each output one
clock-to-output arc, its latest path. A parent then read hold at the outputs
up to 263.6 ps better than flat timing (``coord_last`` at SS in run 24).
Instead, ``scripts/timing_model.tcl`` times the final database in OpenSTA in
each corner's ``make views`` session, with the extracted parasitics and the
functional constraints, and writes the models from those figures. The
derates of the constraints are therefore inside every arc: 5% on cells and
nets, and 10% on the SRAMs.

The models are for the functional mode only. ``scan_en`` and ``test_mode``
are held low and have no arcs, and scan timing at the parent is taken flat
(see Test). Both clock trees are inside the block, so every arc counts from
the ``clk`` or ``reg_clk`` pin:

- Each input has a setup and a hold check against the clock that captures
  it, with the capture clock's insertion delay taken off, early for setup
  and late for hold.
- Each output has a clock-to-output arc through the launching clock's tree.
- The clock pins carry the earliest and the latest insertion delay to a
  register as ``min_clock_tree_path`` and ``max_clock_tree_path``.
- ``rst_n`` and ``reg_rst_n`` have a setup arc that holds the delay to their
  farthest load without any clock insertion. This matches the one-cycle
  ``set_max_delay -ignore_clock_latency`` that the constraints put on them,
  which the parent must apply too. They have no hold arc.

Every table is timed point by point on the database. The checks are indexed
by the clock pin's slew (10, 20, 40 and 80 ps) and the data pin's slew (5,
10, 20, 40 and 80 ps), and the clock-to-output arcs by the clock pin's slew
and the load on the output (2, 5, 10, 20 and 40 fF). An input's capacitance
is its port net's, wire included. Outputs have none, since their tables
count only the parent's load.

OpenSTA keeps one delay per arc, so each corner has two files.
``ramie_ois_SS.lib`` has the latest clock-to-output and the larger input
capacitance, and ``ramie_ois_SS_early.lib`` has the earliest and the smaller.
Their checks and insertion delays are the same. A parent reads both and takes
the block's derates off the instance (here ``u_ois``), since the arcs
already carry them and would otherwise be derated twice:

.. code-block:: tcl

   read_liberty -max ramie_ois_SS.lib
   read_liberty -min ramie_ois_SS_early.lib
   # netlist, link and the parent's own constraints
   foreach type {-cell_delay -cell_check} {
     foreach side {-early -late} {
       set_timing_derate $type $side 1.0 [get_cells u_ois]
     }
   }

The FF corner is read in the same way. A parent that reads
``ramie_ois_SS.lib`` alone times hold at the outputs on the latest path,
which is optimistic. The port budgets count from the clock at the block's
pin plus the insertion delay to the block's reference register of that
clock (see Clocks). The parent's input delays grow by it and its output
delays shrink by it, late for setup and early for hold.

``make views-check`` does exactly this in a small parent, which reads the
functional constraints whole, port drivers and loads included. It compares
every port's setup and hold slack with flat timing of the final netlist and
SPEF. A port passes when the parent reads it at most 5 ps worse and at most
2 ps better than flat. A port that is timed on one side only fails. Run 34's
final database gives:

======  =====  =====  ================  ===============  ===============
Corner  Check  Ports  Model less flat   Worst flat       Worst model
======  =====  =====  ================  ===============  ===============
SS      setup  358    -0.4 to +0.2 ps   +12.5 ps         +12.1 ps
SS      hold   356    -0.3 to +0.3 ps   +21.4 ps         +21.1 ps
FF      setup  358    -0.5 to +0.5 ps   +183.6 ps        +183.9 ps
FF      hold   356    -0.5 to +0.4 ps   +2.8 ps          +2.3 ps
======  =====  =====  ================  ===============  ===============

The two clocks are not counted. ``scan_en`` and ``test_mode`` have no path
in the functional mode, and the resets have no hold check. The worst ports
are ``gyro_ready`` (setup at SS), ``line_start`` (hold at SS), ``hall_valid`` (setup at FF) and
``scan_in[3]`` (hold at FF). The check was also run, on run 24's build,
on a copy of the SS model with the latest clock-to-output of
``coord_data[12]`` made 10 ps faster
(``tests/cases/views_faster_arc.py``). It failed on that port alone, which
the parent read 9.8 ps better than flat.

Test
----

The block has full scan in 24 chains, shifted at 100 MHz with ``test_mode``
and ``scan_en`` high. With ``test_mode`` high the three reset synchronizers
are bypassed, so the reset pins act directly, and ``scan_en`` opens every clock
gate. In functional operation the parent holds ``test_mode`` and
``scan_en`` low.

The chains below are as the scan flush check traced them on release 1.4's
final netlist (``make scan-flush``, run 39):

=====  =====  ===========  ========
Chain  Flops  Clock        Output
=====  =====  ===========  ========
0      276    ``clk``      true
1      272    ``clk``      true
2      289    ``clk``      inverted
3      301    ``clk``      inverted
4      282    ``clk``      true
5      257    ``clk``      inverted
6      284    ``clk``      true
7      275    ``clk``      inverted
8      269    ``clk``      inverted
9      296    ``clk``      true
10     264    ``clk``      true
11     310    ``clk``      true
12     285    ``clk``      inverted
13     253    ``clk``      inverted
14     309    ``clk``      inverted
15     232    ``clk``      true
16     256    ``clk``      true
17     290    ``clk``      true
18     296    ``clk``      true
19     275    ``clk``      inverted
20     243    ``clk``      inverted
21     289    ``clk``      inverted
22     278    ``clk``      true
23     91     ``reg_clk``  inverted
=====  =====  ===========  ========

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. That is 6,472 flops,
and the longest chain takes 310 shift cycles. Every flop of a chain
inverts the data that it passes on, because the kit's scan flop has only an
inverted output, so a chain of scan flops alone returns its input inverted
when its length is odd; the patterns must allow for that. In
the scan mode every port is budgeted at 40% of the 10 ns test period. The
timing models do not cover this mode, so scan timing at the parent is
taken flat as well.

Power
-----

The three standard-cell power figures are each measured on the final
netlist with the activity of its own bench run, averaged over the run's
steady state. The specification judges them at SS, with TT beside them.

=====  ==================  ========  ========  ===================  =====
Load   Bench run           SS        TT        Share of 8K60 at SS  Limit
=====  ==================  ========  ========  ===================  =====
8K60   ``test=workload``   4.52 mW   5.30 mW   100%
idle   ``test=idle``       0.68 mW   0.36 mW   14.96%               15%
4K30   ``test=rec4k30``    1.16 mW   1.00 mW   25.67%               35%
=====  ==================  ========  ========  ===================  =====

All six figures are from ``make power-ratios`` on run 39's final database.
Both ratios meet their limits at SS in release 1.4, idle by 0.04 points. The seven SRAMs come on top: 3.78 mW at 8K60, 0.91 mW at idle and
1.29 mW during 4K30 recording, by the kit's typical Liberty.

Hold inside the block
---------------------

Hold is repaired after the tree, after global routing and in the ECO on
extracted parasitics, each time to the sign-off bar and no further. The
worst hold slack inside the block is +2.2 ps at FF and +14.7 ps
at SS (run 39), where release 1.1 kept +12.5 ps at FF. The parent
should judge hold at the ports with the early models or flat, and assume
no margin inside the block beyond that.

The hold buffers are the kit's delay cells HB1xp67 to HB4xp67. The
platform bars every xp cell to ease congestion, and the flow frees these
four for the hold repair steps alone. One HB4xp67 gives 48 ps at FF where
BUFx2 took three, with the same two signal pins, so the block holds
940 hold buffers (run 39) against 5,933 in release 1.1. Global routing used
19.85% of the resources with no overflow, against 19.62% before, and the
detailed router ended with no violation in both (plan, Hold repair).
An ECO that adds hold buffers should take the same cells.

Spare cells
-----------

The layout holds groups of spare cells for metal-only changes. The
placement stage puts one group at each point of a regular grid over the
core, right after global placement (``flow/spares.tcl``), and leaves out the
points that fall on an SRAM or within the 2 um around it where the rows
stop. Every input of a group, the flop's clock included, is tied to the
group's own tie-low cell, and every output is left open. A change takes the
cells it needs from the nearest group and reconnects them in metal only.

==========  ========================  =========
Kind        Cell                      Per group
==========  ========================  =========
NAND2       ``NAND2x1_ASAP7_75t_R``   1
NOR2        ``NOR2x1_ASAP7_75t_R``    1
inverter    ``INVx1_ASAP7_75t_R``     2
AOI21       ``AOI21x1_ASAP7_75t_R``   1
OAI21       ``OAI21x1_ASAP7_75t_R``   1
AOI22       ``AOI22x1_ASAP7_75t_R``   1
OAI22       ``OAI22x1_ASAP7_75t_R``   1
XOR2        ``XOR2x2_ASAP7_75t_R``    1
buffer      ``BUFx2_ASAP7_75t_R``     1
flop        ``DFFHQNx1_ASAP7_75t_R``  1
tie-low     ``TIELOx1_ASAP7_75t_R``   1
==========  ========================  =========

Each kind is the narrowest RVT cell of its function that the flow may use,
which for the XOR2 is the x2 cell. The kit has no MUX2, so a 2:1 mux is made
from the AOI22 and the two inverters. The group at grid column C and row R,
both counted from 0 at the south-west corner of the core, holds the cells
``spare_C_R_nand2``, ``spare_C_R_nor2``, ``spare_C_R_inv_a``,
``spare_C_R_inv_b``, ``spare_C_R_aoi21``, ``spare_C_R_oai21``,
``spare_C_R_aoi22``, ``spare_C_R_oai22``, ``spare_C_R_xor2``,
``spare_C_R_buf`` and ``spare_C_R_flop``, the tie cell ``spare_C_R_tie``
and the tie net ``spare_C_R_low``.

The set is sized to 1% of the logic cells, spares and ties together. In
release 1.4 (placed in run 38, kept in run 39), 62,359 logic cells at that point gave 50 groups of 12,
that is 600 cells (0.96%), of which 550 are spares, all unused. The grid has 11 columns and 7
rows at a pitch of 17.19 by 18.01 um, and 50 of its 77 points are clear of
the SRAMs. That gives 11 spares in each clear grid cell of 310 um2, or 3.6
spares per 100 um2 there and 2.3 per 100 um2 over the whole core.

The spare gates and the tie cells are dont_touch, so that repair neither
resizes nor removes them. The spare flops are not, because the clock tree
builder stops on a dont_touch register. Their clock pins are tied low, so
the timer reports them as unclocked registers, and our clock tree check
leaves out every flop whose clock is still on a spare tie net. The spares
count as cells in the SLVT share, and the spare flops as flops that no
clock gate drives.

Register map revision
---------------------

Release 1.3 added one status flag and a revision field to the register
map, and release 1.4 keeps them:

==========  ===========  ================================================
Register    Bits         Content
==========  ===========  ================================================
``CONFIG``  [7:4]        ``REVISION``, reads 1 (0 in releases 1.0 to 1.2),
                         so ``CONFIG`` reads 0x12 where it read 0x02
``STATUS``  [5]          ``servo_saturated``, W1C, reset 0: set when the
                         servo's multiply-accumulate clamps a result to
                         16 bits
==========  ===========  ================================================

A driver reads ``REVISION`` once and uses ``servo_saturated`` only when it
is 1, since in revision 0 the bit reads 0. The flag is cleared by writing
0x20 to ``STATUS``, which leaves the other two flags. A clamp shows in
``STATUS`` from the cycle after ``act_valid`` rises for its computation, and
the interface page gives the outcome of a clearing write that meets a
computation.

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

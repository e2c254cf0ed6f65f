Ramie-OIS plan
==============

Ramie-OIS is the camera SoC's optical image stabilization servo and
residual-warp coordinate engine. It sits between the sensor-hub fabric (west)
and the ISP's resampler (east) as one flat ASAP7 macro clocked at 1.1 GHz.
Gyro and Hall samples come in from the west, actuator commands go back out,
and for every output row the block sends the resampler the source
coordinates that remove the shake the lens could not, the roll, and the
lens distortion. What is seen at the ports and registers is in
the interface page. This page explains how the block is built and why it is
sized the way it is.

Data flow
---------

The servo integrates each gyro sample into three angles and logs them with
the time stamp and the latest lens position. On each Hall sample it runs
both lens axes through three biquad sections on one shared multiply-
accumulate and sends the actuator command. When the resampler announces the
next row with ``line_blank``, the residual unit looks up the camera's
position at the row's exposure time in the log and turns it into a lens
decenter, a residual shift and a roll. The grid unit then interpolates the
distortion mesh at the decentered row into a warp line of 33 nodes. When
``line_start`` comes, the remap lanes read one warp-line segment per cycle
and compute the source coordinates of two pixels per cycle.

Derived figures
~~~~~~~~~~~~~~~

=================================  ===============  ===================================
Figure                             Value            From
=================================  ===============  ===================================
compute period                     0.909 ns         1.1 GHz
8K row period                      4,243 cycles     4,320 rows at 60 fps, no vertical
                                                    blanking assumed
8K active row                      3,840 cycles     7,680 pixels at two a cycle
horizontal blanking at 8K60        403 cycles       the two figures above
4K30 row period and active row     16,975 and       2,160 rows at 30 fps, 3,840 pixels
                                   1,920 cycles
gyro and Hall periods              137,500 and      8 kHz and 16 kHz
                                   68,750 cycles
position log span                  512 entries,     one entry a gyro sample
                                   64 ms
mesh spacing at 8K                 240 pixels by    32 by 24 intervals
                                   180 rows
coordinate rate                    2.2 G pixels/s   two lanes, against 1.99 G needed
                                                    for 8K60
=================================  ===============  ===================================

The clock is set by the row: 7,680 pixels in 3,840 cycles leaves 403 cycles
of blanking at 8K60, and the next warp line must be ready within 400 of them.
We budget about 150 cycles for the residual unit, about 50 for the grid pass
and a few for the branch wake-ups, which leaves half the blanking as margin.

Units
-----

==============  ==================  ===========================================
Unit            Clock branch        Job
==============  ==================  ===========================================
``regport``     ``reg_clk``, then   four-phase port and its crossing into the
                control             compute domain (synchronizers always-on)
``regfile``     control             register map, servo group write ordering,
                                    mesh window toward the grid unit
``timebase``    always-on           32-bit time stamp
``servo``       control             stream port registers, angle integration,
                                    biquads on one shared multiply-accumulate,
                                    actuator stream
``logger``      control             position log in two 256x128 SRAMs, valid
                                    count, two-entry reads
``residual``    residual            log search, interpolation, gains, sine and
                                    cosine, per-row terms, mesh row and column
``grid``        grid                mesh banks, bilinear interpolation, warp
                                    line writes, mesh accesses
``lineseq``     always-on inputs,   line timing, root-gate enables, row
                remap               streamer and the remap lanes
==============  ==================  ===========================================

Lanes
~~~~~

Every lane computes its pixel from the warp line and the per-row terms alone,
so lanes are independent and each beat is bit-exact against the model.
Each lane has four multipliers (two for the horizontal interpolation of the
segment, two for the rotation), each split into two pipeline stages. The
per-row terms are copied into every lane at ``line_start``, so the broadcast
wires from the residual unit are off the lane's critical path and stay
still during the row. The multiplier operand registers load only for valid
pixels, so the multipliers do not toggle in blanking.

Latency
~~~~~~~

From ``line_start`` at the pin (cycle 0) to the first coordinate pair at
the pins takes 10 cycles, against the bound of 14:

=====  ==================================================================
Cycle  Stage
=====  ==================================================================
0      ``line_start`` loads the east-edge input register
1      start decision; the remap enable flop, start toggle, identity flag
       and half swap load
2      the remap root gate opens; first remap edge loads the row copies,
       the beat cursor and the warp-line read address
3      address at the macro; the macro reads
4      wrapper register takes the read data; lane pixel offset loads
5      lane copy of the warp entry, fraction, rotation partial products
6      interpolation operands; rotated row term
7      interpolation partial products
8      sum of the four terms, unsaturated coordinate
9      saturation or identity select into the output flops
10     ``coord_valid`` and the first pair at the pins
=====  ==================================================================

Every multiply is split into registered partial products and a sum, so no
stage holds a whole multiplier. The fraction of a pixel within its segment
is kept by an exact accumulator of LANES x ``RECIP_X`` per beat, which equals
the per-pixel product of the specification.

From ``line_blank`` to ``line_ready`` the budget is 400 cycles. For a
``line_blank`` in cycle *b*, each step counts from the end of the one before:

=================================  =============  ==================================
Step                               Cycles         Note
=================================  =============  ==================================
input register, snapshot, wake-up  4              snapshot in cycle *b* + 3, first
                                                  residual edge at the end of
                                                  cycle *b* + 4
residual unit                      at most 114    11 log reads, 17-cycle divider,
                                                  19 multiplies on one shared
                                                  multiplier
mesh access                        at most 3      a register-port access that holds
                                                  the banks as the pass would start
grid pass                          47             33 nodes, one a cycle, through
                                                  six pipelined interpolations
``line_ready``                     2
total                              at most 170
=================================  =============  ==================================

The residual unit tests the oldest and then the newest of its at most 448
entries, and only when neither end applies does it binary-search between
them, which takes at most eight reads of an entry pair. With the bracketing
pair that makes 11 reads. After its first edge the unit waits 4 cycles, and
each read up to the bracketing pair takes 5 cycles from its request to the
next (access, macro read, output register, compare and select). The
bracketing pair takes 5 up to the start of the divider, the divider 19 and
the multiply schedule 25 steps, so the unit needs 4 + 10 x 5 + 5 + 19 + 25 =
103 cycles. A read starts one cycle late when it finds the control branch
stopped, as every read does at idle, or when a log write takes both SRAM
ports in the cycle of its request. Gyro samples come at most every other
cycle, and the control branch runs from a sample's handshake to its log
write, so no read is late twice. The 11 reads therefore add at most 11
cycles, 114 in all.

The grid pass normally starts in the second cycle after the residual unit
finishes, once its branch is on. A mesh access from the register port that
reaches the banks in the cycle in which the residual unit finishes holds
them for four cycles, and the pass then starts in the fifth. A requested
pass takes the banks ahead of any later mesh access, so only one access
can be in the way. The 170 cycles are reached by a row prepared at idle
from a full log, with an exposure time that needs all eight search reads
and such a mesh write, and leave 230 cycles of the 400 as margin.

A row clamped at either end of the log needs no search and no divider, so
its ``line_ready`` comes at most 104 cycles after its ``line_blank``. The
slower case is the newest entry, for which the residual unit takes
4 + 2 x 5 + 5 + 1 + 25 = 45 cycles (one cycle stands in for the divider),
or 48 with all three reads late, against 114 in the table.

Memories
--------

=====================  ======================  ========  ==================  ==========================
Role                   Macro                   Words     Clock               Note
=====================  ======================  ========  ==================  ==========================
position log 0 and 1   ``fakeram_256x128``     256x128   control             even and odd entries, so
                                                                             two neighbours read in one
                                                                             cycle
mesh banks 0 to 3      ``fakeram7_256x32``     256x32    grid branch         bank {row parity, column
                                                                             parity}, address
                                                                             (r/2) x 17 + m/2
warp line              ``fakeregfile_64x64``   64x64     write grid, read    halves 0 to 31 and 32 to 63
                                                         remap
=====================  ======================  ========  ==================  ==========================

Each macro sits behind a wrapper (``ram_log``, ``ram_mesh``, ``ram_warp``)
whose output register is the first flop after the macro. Our own behavioural
models replace the kit's in simulation, because the kit's models OR a write
into the old word and drive X while idle. The macros have typical Liberty
views only, so their paths carry a 10% derate and every figure that rests
on them is an estimate.

Clocks, gating and resets
-------------------------

The compute clock has one root and five branches. Always-on runs on every
cycle and feeds only what must see every edge: the time base, the
register port's synchronizers, the reset synchronizer, the line inputs and
line state at the east edge, and the enable flops of the four root gates.
The control branch feeds the servo, the logger with the log SRAMs, the
register file and the compute side of the register port. The residual,
grid and remap branches feed their units. Each of the last four starts at a
root clock gate: the control gate sits at the centroid of its loads in the
west third, the other three near the die centre.

===========  =====================================================  ===============
Branch       On while                                               Enable
===========  =====================================================  ===============
control      a stream offers a sample (``gyro_valid``,              ``control_wake``
             ``hall_valid``), the synchronized register request is
             high, the residual unit requests a log read, a line
             event is being raised, or a control unit has work in
             flight (a handshake not yet completed, the servo
             sequence, a command waiting on the actuator stream, a
             log write or read, a register access, a restart of
             the register port, a change of ``LEAK_SHIFT``)
residual     a preparation has been requested and its outputs are   ``lineseq``
             not yet registered
grid         the residual outputs are ready and the warp line is    ``lineseq``
             not yet written, or a mesh access is pending
remap        from ``line_start`` taken to the cycle after           ``lineseq``
             ``coord_last``
===========  =====================================================  ===============

Every enable flop is always-on, resets to 1 and stays 1 for four cycles
after the compute reset is released, so every gated flop sees the reset.
Handshakes between branches use levels or toggles (request against done),
because a one-cycle pulse is lost when its receiver's clock is off. The
line events that the register file counts are one-cycle pulses from the
always-on line state, so the control enable also takes the next state of
those event flops, which opens the gate for exactly the cycle in which an
event is high.

A root gate passes the edge that ends cycle *t* when its enable flop is 1
in cycle *t*. The control enable is therefore also ANDed into ``gyro_ready``
and ``hall_ready``, so that a sample is taken only on an edge that the servo
sees, and both readies stay ANDed with the synchronized compute reset
itself, which is always-on, so they are low from the first cycle of a reset
even where the servo's own copy of the reset has not yet been clocked.
``act_valid`` needs no such term, because a waiting command keeps the
control branch on. While the control branch is stopped, a sample offered in
cycle *t* opens it in cycle *t* + 1 and is taken at the end of that cycle at
the earliest, and a register request waits one more compute cycle before it
is taken. Nothing else that the ports show changes.

Below the root gates, synthesis gates every enable register, and every
gate's test enable is ``scan_en``. The time base counts in a four-bit
prescaler on the always-on branch, and its upper 28 bits load only on the
prescaler's carry or the local reset, behind their own leaf gate, so 28 of
its 32 flops are clocked once every 16 cycles. The count is the same as a
plain 32-bit counter's. The line row input register loads only with
``line_blank``, since the row is read only with a ``line_blank`` taken.

Power at idle
~~~~~~~~~~~~~

Every saving at idle also comes off the 8K60 figure, since the same clock
runs there. From run 21's 1.77 mW at idle and 6.63 mW at 8K60 (SS), idle
reaches 15% only with a saving X of at least (1.77 - 0.15 x 6.63) / 0.85,
about 0.91 mW, in both runs. The estimate by part of run 21's breakdown:

==============================================  ============
Change                                          Saved (mW)
==============================================  ============
control gate: always-on tree to the leaf gates  0.50
and SRAM buffers, and its delay buffers
clock pins of the control branch's 99 leaf      0.06
gates
flops moved from always-on to control, time     0.06
base upper bits
LVT roots below the leaf gates                  0.16
LVT leaf gates                                  0.04
``reg_clk`` tree in small LVT buffers           0.05
==============================================  ============

That is about 0.87 to 0.94 mW, so the ratio lands near 15% and is decided by
the measurement. What still runs at idle is the trunks and root-gate clock
pins, the always-on register tree across the die to the line registers,
the ``reg_clk`` tree and about 0.6 mW of leakage.

Both resets are asserted asynchronously at the pin and released through a
two-flop synchronizer in their own domain, and ``rst_n`` also through one on
``reg_clk`` for the register port. Registers use the synchronized
reset synchronously, because no ASAP7 scan flop has an asynchronous reset,
and each unit registers it once locally so its fan-out is timed within one
cycle of the unit.

The only crossings are the register port's. The request level and the
echo of the restart go into ``clk``, and the acknowledge, busy and restart
levels into ``reg_clk``, each through a two-flop synchronizer, with address,
write data and read data qualified by them. These paths, and those from the
reset pins, carry a ``set_max_delay`` of 0.909 ns. The register side passes
no acknowledge while its copy of the compute reset is asserted. That copy
asserts with the pin and is released two ``reg_clk`` edges after it, by when
the acknowledge synchronizer holds the cleared level and the restart level
has crossed, so an access that a compute reset undid is never acknowledged.

Timing budgets
--------------

The slow corner is SS at 0.63 V and 100 C with 27 ps setup uncertainty and
5% on-chip variation, and the scan flops in. We keep about 12 to 14 logic
levels between flops. Multiplies are two stages, the 40-bit accumulate and
saturate has a stage of its own, every macro output is registered at the
macro, and clock-gate enables come from flops.

Port budgets follow the specification: 360 ps for the coordinate stream and
410 ps for the line timing at the east edge, 500 ps for the west streams and
2.5 ns for the register port. Every port goes straight to or from a flop
placed at its edge.

Clock tree
~~~~~~~~~~

Insertion delay must stay within 350 ps and skew within 80 ps at every
compute sink, macros included. The first budget is 110 ps of trunk from the
west clock pin to the root gates near the die centre, 60 ps through the root
gates and 180 ps of branch tree and leaf gates, with LVT clock cells, the
clock wire model on M5 and at most one leaf gate level below a root gate.

As built, two trunks leave the clock pin. The main trunk has two BUFx16f
SLVT buffers, one at the west edge and one 4 um short of the die centre, and
ends at the residual, grid and remap root gates (ICGx8DC) stacked at the
centre. The west trunk, one BUFx8 at the pin, feeds the control root gate at
the centroid of the control branch's leaf gates, SRAM clock buffers and
registers, and a separate feed for the always-on registers. The always-on
leaf gates (the time base's upper bits and the line snapshot) hang on an
always-on tap of their own. Run 17 still fed the always-on tap from the end
of the main trunk, so its clock crossed the die twice and that branch held
the latest sink.

Below the gates, each branch net, register feed and leaf gate output gets
its own tree from the tree builder, with BUFx12 to BUFx24 SLVT buffers and
no dummy loads. At SS and 100 C a BUFx24 leaks 862 nW in SLVT and 135 nW in
LVT and 20 nW in RVT, and each step up in threshold adds about 6 to 8 ps a
stage. So every leaf buffer that drives registers only is changed to LVT,
every leaf gate whose latest register is more than 20 ps before the latest
sink is changed to LVT with its whole tree, and one more than 40 ps before
it to RVT, where the slower cells take the place of delay buffers. The
gates near the latest sink keep SLVT, so the swaps do not move the
insertion delay. On the trial placement of the control-branch RTL, 178 of
the 192 leaf gates went to RVT and 8 to LVT, with 574 and 219 of their tree
buffers, and the tree stage needed 121 delay buffers instead of 186. After
balancing, every tree buffer, register feed and always-on tap is sized to
its load, leaves first: it takes the smallest cell, RVT before LVT and
SLVT, no larger and of no lower threshold than it has, that keeps its
registers within 10 ps of the latest sink and the slew at its loads within
40 ps. The builder had put BUFx24 on all 951 tree nets it built in run 28,
at 7 to 26 fF of load, and those trees carried 597 uW of 8K60 power. The always-on
register tree, the always-on tap's tree down to its leaf gates, the tap and
the register feed are in BUFx12 LVT, and the ``reg_clk`` tree, which runs
at 200 MHz on every cycle and has about 100 sinks on the west edge, in
BUFx6f LVT, its balancing buffers included. The trunks, the root gates and the branch trees from a root gate to
its leaf gates stay SLVT.

Balancing pads early groups with delay buffers (BUFx2 RVT, 45 to 52 ps each
at SS), but never up to the latest sink. A branch more than 40 ps early gets
its delay at its input. A group (a leaf gate, a register feed or an SRAM
clock buffer) is padded toward 30 ps short of the latest sink, to the
nearest whole buffer. A leaf buffer is padded by its earliest register
toward 45 ps short, and a register still more than 45 ps early gets a
buffer of its own, as long as neither ends within 5 ps of the latest sink.
Padding every group to the latest, as in run 17, put two delay buffers
(104 ps) on the latest paths and took the routed tree to 384 ps. In run 21
the routed tree ended at 319 ps nominal at SS (335 ps with the 5% late
derate) and 58 ps of skew. The cap is judged on the nominal figure, which
leaves about 30 ps, and about 15 ps with the derate.

The tree stage balances on placement estimates, and the routed wires can
outgrow them wherever a tree net's loads lie on both sides of an SRAM: the
router takes such a wire round the SRAM's end. So the ECO stage times every
branch again on the extracted wires, and bounds the latest sink at 336 ps
with the 5% late derate and a port register at 38 ps past the mean
arrival, 14 ps and 7.5 ps inside the caps for the reroute that follows:

- the lowest clock cell on a late sink's path that has a faster flavor of
  the same footprint takes it (RVT to LVT to SLVT), which moves no wire, as
  long as no sink below it comes within 15 ps of the early bound, 80 ps
  before the late one;
- where no flavor is left, a buffer goes one size up only if that makes
  the latest sink below its driver earlier, since the larger input loads
  the driver;
- a tree buffer still late then takes its clock through a new BUFx6f RVT
  from another buffer's net behind the same clock gates, within 60 um, with
  no SRAM in between, the one that moves its sinks least into the bound;
  buffers that take one source and lie within 40 um of each other share
  the new buffer;
- every SLVT clock cell but the trunk and the root gates whose sinks then
  end at least 16 ps inside the bound goes to LVT for its leakage, and back
  if a sink below it comes within 12 ps of the bound.

On run 38's routed database the latest sink was 387.0 ps with the derate.
The flavors took it to 364.0 ps, where the residual branch's register feed
set it: that feed reaches four of its eight leaf buffers across an SRAM.
Those four then took their clock from the residual branch tree east of the
SRAM through one new buffer, and the tree was estimated at 335.8 ps before
the reroute (run 39), after 88 flavor steps, one larger buffer and 34 SLVT
cells to LVT. On the final database the routed tree ends at 324.6 ps
nominal at SS (340.8 ps with the derate) with 65.3 ps of skew. The ECO's
slew buffers, one BUFx6f at the centroid of each leaf's pins over 55 ps,
go in before this, so that the tree is timed with them.

Hold repair
~~~~~~~~~~~

Hold is repaired after the tree, after global routing and in the ECO on
extracted parasitics, each time to the sign-off bar and no further. Most
hold buffers sit on scan shift paths, where a flop's output feeds the next
flop's scan input with no logic between, and at the SRAM inputs. With BUFx2 (about 16 ps at FF) and a margin,
run 28 needed 5,933 hold buffers, 61% of them on shift paths.

The platform bars every xp cell "to ease congestion", its kit's delay
cells HB1xp67 to HB4xp67 among them. We free those four for the hold
repair steps alone and bar them again at once, so synthesis, timing repair
and the tree never use them. One HB4xp67 (48 ps at FF, 0.378 um wide) does
the work of three BUFx2 (0.81 um), and it has the same two signal pins, so
hold repair takes fewer cells, less area and fewer pin accesses. Together
with scan chains reordered by leaf net, the hold buffers fell to 826 in
run 31. Routing did not get harder: global routing used 19.62% of the
resources with no overflow in run 28 and 19.85% with no overflow in run 31,
and the route stage's detailed router went from 12,207 and 11,871
violations after its first pass to none in both.

Floorplan
---------

Data runs west to east, so the floorplan follows it. The outline is a 1.5 to
1 rectangle sized for 54% utilization over the cells at the start of
placement (the synthesized cells with scan flops swapped in, and taps) and
the seven macros. At RTL freeze that gave a core of 189.11 x 126.09 um
(die 193.43 x 130.41 um), and the outline has stayed there since. The
control branch took 56 um2 off the cells, so the utilization at the start
of placement is now 53.8%.

======  ============  ==============================================================
Region  x (of width)  Content
======  ============  ==============================================================
west    0 to 0.3      register port, register file, servo, logger, time base; log
                      SRAMs flush with the north edge, back to back
centre  0.3 to 0.6    residual and grid units; mesh banks in two stacked pairs flush
                      with the south edge, one pair each side of the grid logic;
                      warp line on the grid's east side, pins facing the lanes
east    0.6 to 1.0    remap lanes in horizontal bands, line sequencer and coordinate
                      output registers at the east edge
======  ============  ==============================================================

All SRAM pins are on one M4 edge, so every macro is placed (R0 or MY, on the
track grid) with that edge toward its logic and a channel in front of it.
Macros sit flush with a core edge, leaving no short rows without taps.
Signals use M1 to M7 and supplies M8 and M9. M9 carries straps 1.6 um wide
and 0.8 um apart, at a pitch of 4.8 um for each net, so it covers two thirds
of the core, SRAM groups included, and its straps are the block's supply
pins. The rows' M1 and M2 rails reach M9 through stacks two cuts wide wherever
a strap of their net crosses them, every 4.8 um along each rail.

pdngen gives each of these stacks an M3 pad 142 by 34 nm. In the kit's M1 to
M3 spacing table (ASAP7 PDK Design Rule Manual, section 3.12) an edge of 36 nm
or less is a short edge, and a short edge must stay 25 nm from the side of
another shape, while the technology LEF lets the router pass at 18 nm. The
power grid stage therefore draws each pad 38 nm tall, so that its sides are
long edges and 18 nm applies. ``make short-edge-gaps`` measures the whole
die against the short-edge rows of M1 to M3, M8 and M9.

M8 runs along the rails, so a wide M8 strap would cut off the rails of the
other net below it. Each M8 strap is therefore 0.32 um wide and centred on a
rail of its own net, on every third rail (a pitch of 1.62 um for each net),
and the VDD and VSS straps lie 0.81 um apart. The strap's own rail reaches it
through the stacks that pass through it, and the other net's stacks pass
0.09 um beside it. Where a strap crosses an M9 strap of its net, two rows of
cuts, 0.114 um either side of the rail, tie the two and keep clear of the
stack's own cuts on the rail.

The SRAMs' M4 supply pins reach M9 through stacks two cuts wide wherever an
M9 strap crosses them, and the M8 straps stop at the SRAMs' halos, so M9
alone covers the SRAM groups. M8 straps laid along the pins and joined to
them gave M5 to M7 pads as long as the pins, and detailed routing over the
macros stalled on M6 (run 20). The kit's M5 to M6 via rule gives every
stack a single cut on that level, and that cut sets most of the stack's
resistance.

Static drop may take 2% of 0.63 V at SS, 12.6 mV on each rail, and the SRAM
groups are the hot spots (6 mW on each mesh pair and on the log pair). The
table gives our estimate on run 21's placed design. It comes from
OpenROAD's analyze_power_grid at SS, fed over the M9 pins, with M8 and M9
at the extraction rules' resistance and the standard cells at the tool's
default switching activity (33 mW, three and a half times the 9.3 mW that
the 8K60 workload drew at SS in run 18). Each SRAM draws either 3 mW in all,
or 3 mW on top of its own Liberty power at that activity, which is how the
sign-off counts it. A group's figure is the drop at its SRAMs' supply
terminals, via stacks included.

=================  ================  ================
Place              3 mW, VDD / VSS   Liberty + 3 mW,
                   (mV)              VDD / VSS (mV)
=================  ================  ================
log pair           0.8 / 0.8         1.5 / 1.6
west mesh pair     1.7 / 1.9         2.5 / 2.8
east mesh pair     1.7 / 1.9         2.5 / 2.8
warp line          4.9 / 5.2         10.9 / 11.6
worst anywhere     8.0 / 5.8         10.9 / 11.6
=================  ================  ================

The warp line is the weak point: with its Liberty power on top of the 3 mW
at the default activity it reaches 1.84% through its two-cut stacks. The
sign-off's ir check, with the workload's own activity, decides. All these
figures are estimates, because the SRAM power is an estimate and the SRAMs'
Liberty is typical only.

The design is flat, so its timing is read in one piece and no script
combines the timing of separate levels.

Test
----

Full scan, with chains of at most 500 flops within one clock domain,
stitched by location after placement. The ASAP7 scan flop has only QN, so
the chains invert. Neither a reset synchronizer's first stage nor a
crossing's first stage ends a chain.

Metal-only changes
------------------

The layout holds spare cells for changes after tape-out (see the
integration notes). Such a change leaves the frozen design's RTL and
scripts as they are, so that the build still makes its database. Its RTL
and bench change is a patch that the build applies to a copy, where the new
RTL is synthesized only for the equivalence check, and the ECO works on the
final database in three steps:

- ``eco/patch.tcl`` wires the change on named spares, checking every net
  it uses against the driver that the base layout gives it. Spare gates sit
  beside the logic they join, and spare flops on the register-feed leaf
  nets of the control branch beside their scan neighbours.
- ``eco/route_nets.tcl`` routes only the nets whose pins changed, in a
  scratch session from a DEF in which every other net keeps its wire and
  only the changed nets get guides, and splices their wires back. Any
  held net that the router moves is spliced back too and counted.
- ``eco/final.tcl`` writes the final database, netlist and parasitics with
  the reports of the flow's final stage.

A tap must stay off the paths with little slack, since a spare gate in
series with them or a branch of wire on them costs more than they have.
The change's own sign-off configuration freezes the placement, the base
layers, the clock tree, the pins and the outline against the base layout,
and M1, M8, M9 and the vias between M7 and M9. Spare flops that join the
tree and new V1 landings on M1 pins are its listed exceptions.

The scripts in ``eco/`` are those of the change that added
``STATUS.servo_saturated`` and ``CONFIG.REVISION``, which the RTL now
holds. They work on the layout of commit 78ca44e and run at that commit,
whose Makefile holds their stages; the current build does not use them.

Sizing
------

The number of remap lanes is the sizing parameter. The specification allows
2 to 4 lanes, to be set after trial synthesis so that the block comes
nearest the first estimate of about 50,000 placed cells. With two lanes,
the bottom of the range, synthesis already gives 64,138 standard cells
(7,838 um2, and 4,357 um2 for the seven SRAMs by their Liberty). Hold
buffers at the SRAM inputs and on the scan paths, the clock trees and
timing repair then bring the design to 71,953 cells placed and routed in
run 17. LANES therefore stays 2, and that measured count replaces the
estimate. Two lanes carry 2.2 G pixels/s against the 1.99 G that 8K60
needs. The ceiling of 100,000 cells in the limits, twice the first
estimate, still holds the block.

The flow synthesizes the block flat, so its netlist has no unit boundaries.
The table below comes from a second run of the same synthesis script with
only the flattening left out, and ``scripts/unit_sizes.py`` generates it.
No logic is shared or simplified across a unit boundary in that run, so it
has 84,298 standard cells and 9,945 um2 against the flat run's 62,318 and
7,699 um2. Its shares between the units are what it is for. Each remap lane
takes about 16% of the cells, and the grid unit, with its six
interpolators, about a quarter.

.. Generated by scripts/unit_sizes.py from a hierarchical run of flow/synth.tcl.

===================  ======  =====  ===============  =====  ===============
Unit                 Cells   Share  Cell area (um2)  SRAMs  SRAM area (um2)
===================  ======  =====  ===============  =====  ===============
``grid``             21,791  25.8%  2,549            4      1,376
``residual``         15,462  18.3%  1,817
remap lane 1         13,360  15.8%  1,549
remap lane 0         13,145  15.6%  1,527
``servo``            11,532  13.7%  1,325
``regfile``          5,309   6.3%   678
``lineseq``          1,383   1.6%   188
``logger``           1,413   1.7%   173              2      2,752
``regport``          453     0.5%   79
``timebase``         228     0.3%   26
``ram_warp``         133     0.2%   24               1      229
reset synchronizers  33      0.0%   4
``control_wake``     27      0.0%   4
top level            25      0.0%   2
root clock gates     4       0.0%   1
total                84,298  100%   9,945            7      4,357
===================  ======  =====  ===============  =====  ===============

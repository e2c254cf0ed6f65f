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
                always-on           compute domain
``regfile``     always-on           register map, servo group write ordering,
                                    mesh window toward the grid unit
``timebase``    always-on           32-bit time stamp
``servo``       always-on           stream port registers, angle integration,
                                    biquads on one shared multiply-accumulate,
                                    actuator stream
``logger``      always-on           position log in two 256x128 SRAMs, valid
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

From ``line_blank`` to ``line_ready`` the budget is 400 cycles:

=================================  =============  ==================================
Step                               Cycles         Note
=================================  =============  ==================================
input register, snapshot, wake-up  4              snapshot in cycle *b* + 3
residual unit                      at most 98     nine search reads, 17-cycle
                                                  divider, 19 multiplies on one
                                                  shared multiplier; 10 more if
                                                  every read meets a log write
grid pass                          47             33 nodes, one a cycle, through
                                                  six pipelined interpolations
``line_ready``                     2
=================================  =============  ==================================

The bench measured at most 146 cycles over all runs, and 98 for a row
started from idle.

Memories
--------

=====================  ======================  ========  ==================  ==========================
Role                   Macro                   Words     Clock               Note
=====================  ======================  ========  ==================  ==========================
position log 0 and 1   ``fakeram_256x128``     256x128   always-on           even and odd entries, so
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

The compute clock has one root and four branches. Always-on feeds the
register file, servo, logger, time base, log SRAMs, the west port registers
and the line inputs. The residual, grid and remap branches each start at a
root clock gate placed near the clock root.

===========  =====================================================  ==========
Branch       On while                                               Enable
===========  =====================================================  ==========
residual     a preparation has been requested and its outputs are   ``lineseq``
             not yet registered
grid         the residual outputs are ready and the warp line is    ``lineseq``
             not yet written, or a mesh access is pending
remap        from ``line_start`` taken to the cycle after           ``lineseq``
             ``coord_last``
===========  =====================================================  ==========

The enable flops are always-on, reset to 1 and stay 1 for four cycles after
the compute reset is released, so every gated flop sees the reset. Handshakes
between branches use toggles (request against done), because a one-cycle
pulse is lost when its receiver's clock is off. Below the root gates,
synthesis gates every enable register, and every gate's test enable is
``scan_en``.

Both resets are asserted asynchronously at the pin and released through a
two-flop synchronizer in their own domain. Registers use the synchronized
reset synchronously, because no ASAP7 scan flop has an asynchronous reset,
and each unit registers it once locally so its fan-out is timed within one
cycle of the unit.

The only crossings are the register port's: the request level into ``clk``
and the acknowledge level into ``reg_clk``, each through a two-flop
synchronizer, with address, write data and read data qualified by them, and
the synchronized reset states that the port needs. Their paths carry a
``set_max_delay`` of 0.909 ns.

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

Floorplan
---------

Data runs west to east, so the floorplan follows it. The outline is a 1.5 to
1 rectangle sized for 54% utilization over the cells at the start of
placement (the synthesized cells with scan flops swapped in, and taps) and
the seven macros.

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
Signals use M1 to M7 and supplies M8 and M9, with the rows' M1 and M2 rails
and the macros' M4 supply pins reached through via stacks. M8 and M9 cover
each SRAM group fully, because the groups are the hot spots of static drop
(6 mW on each mesh pair and on the log pair).

The design is flat, so its timing is read in one piece and no script
combines the timing of separate levels.

Test
----

Full scan, with chains of at most 500 flops within one clock domain,
stitched by location after placement. The ASAP7 scan flop has only QN, so
the chains invert. Neither a reset synchronizer's first stage nor a
crossing's first stage ends a chain.

Sizing
------

The number of remap lanes is the sizing parameter. The first synthesis counts
cells with two lanes, and the count is then judged on the first placed
design, since hold buffers at the SRAM inputs and on the scan paths add
several thousand cells after synthesis.

Run 38: release 1.4, a new layout with three port faults mended
================================================================

Run 38 is the first layout of release 1.4: release 1.3's register map, now
in the RTL, and three mends of faults seen at the ports. Release 1.3 had
been a metal-only change on run 34's database, and that database could not
be rebuilt exactly (run 36), so the mends go into a new run of the whole
flow instead of a second ECO. Two of them need cells that the spares do
not hold: the register side's new reset synchronizer uses flops with an
asynchronous set, and the residual unit's search gains a phase register
and its decode.

The faults and their mends:

- A compute reset that came after the compute side had raised its
  acknowledge level, but before ``reg_ack`` rose, let the acknowledge
  through for an access that the reset had undone. The acknowledge and the
  restart level crossed into ``reg_clk`` on two synchronizers, and the
  acknowledge could arrive one edge ahead. ``rst_n`` now also has a reset
  synchronizer on ``reg_clk``, which asserts with the pin and holds the
  acknowledge back until the cleared level has crossed.
- ``reg_ack`` and ``reg_rdata`` were cleared only by the register reset's
  local stage, one flop behind the synchronized reset, so an acknowledge
  could still rise on the first edge of a register reset. The pins are now
  gated by the synchronized reset and their registers cleared by it.
- The residual unit steered its binary search by the first pair it read.
  It now tests the oldest and the newest entry first, as the rule orders.

The bench's new cases fail on the RTL before the mends (a caught read
returned 0x0001059D where 0 was due; ``reg_ack`` high on the first edge of
a register reset; row 1000 computed from the newest entry, pixel 0 at
(2144, 67434) where the model gives (-856, 64434)) and pass after them.

Build
-----

``make gds`` ran in the working tree from an empty build folder on a new
machine, with 8 threads, while bench runs of up to 4 cores went on beside
it. It was started three times, each time from the stage that had
changed:

- The floorplan guard stopped the first start. The new RTL synthesizes to
  8,170 um2 of cells, which at 54% would call for a core 1.03 um narrower
  than the frozen outline, and the guard allowed 1 um. The outline is
  fixed by the parent, so the guard now holds the utilization at the
  frozen outline to 54% within one point, as the floorplan check does; the
  cells fill 53.4% of it.

  .. code-block:: text

     FLOORPLAN: cells 8170 um2, taps 115 um2, macros 4448 um2, core at 54% 188.08 x 125.55 um
     Error: floorplan.tcl, 54 FLOORPLAN: the cells call for a core of 188.08 x 125.55 um, more than 1 um off the frozen outline

- Placement then gave -1,761.1 ps of setup (TNS -57.8 ns), all of it on
  the 33 register-port outputs, while the compute clock's worst path had
  +7.0 ps:

  .. code-block:: text

     Startpoint: reg_rst_n (input port)
     Endpoint: reg_rdata[27] (output port clocked by reg_clk)
     Path Group: path delay
      909.0  909.0   max_delay
    -2500.0 -1591.0   output external delay
                     -1761.1   slack (VIOLATED)

  The flow reads the functional constraints with ``test_mode`` free, and
  the new gating of the register port's pins puts ``reg_rst_n`` on a path
  to them through the test-mode branch of its synchronizer. The reset
  pins' bound of one compute cycle, less the port's output delay of
  2.5 ns, leaves such a path no time. The scan mode already declares the
  reset pins' paths to the outputs false, and the functional mode holds
  ``test_mode`` at 0, where these paths do not exist. The flow now
  declares them false as well (``free_test_ports``), and the build started
  again from the floorplan.

The third start ran through to the GDS with no further stop, from 09:56
to 13:32 (placement done 10:09, tree 10:39, detailed route 11:29, the ECO
stage's two rounds 12:48, leakage recovery 13:27).

================================  ==============================================
Stage                             Result
================================  ==============================================
placement                         setup met (WNS 0), TNS 0
tree and repair                   -128.7 ps before repair, +2.2 ps after; hold 0
global route, after repair        setup -3.4 ps, hold -2.8 ps, no overflow
detailed route                    0 violations after 27 iterations
ECO on extracted parasitics       +4.3 ps setup and -11.2 ps hold at the start;
                                  round 1 (643 nets) +15.4 and -7.0 ps; round 2
                                  (166 nets) +15.6 and +1.7 ps
leakage recovery                  23,561 swaps, SLVT share 19.1% to 2.0%,
                                  leakage at SS 1.936 to 1.191 mW; setup +6.0 ps,
                                  hold +2.0 ps
final (flow's own figures)        setup +6.0 ps, hold +2.0 ps; 65,676 logic cells
================================  ==============================================

The worst path at global route ran from ``hall_valid`` through a 113.8 ps
hold buffer to the ``lens_y`` registers, whose leaf clock came 51 ps before
the mean; the ECO stage's port-register buffers and its repair took it up.

Sign-off
--------

The command ran with ``--record`` from a clone of 8f9f7ae, whose stage
inputs equal the build's (``make`` found every stage current there), and
our checks ran beside it. The views ran at 7a915eb, after the timing-model
writer had stopped on ``rst_n``, which now reaches synchronizers of both
clocks (see below).

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1360 s
           fail port_skew/func/SS/clk: 0.060146 ns (at most 0.04545), u_residual.oldest[0]$_DFFE_PP_/CLK at 0.3421, mean 0.282; 4 of 280 port registers over
           fail port_skew/func/TT/clk: 0.051658 ns (at most 0.04545), u_residual.oldest[0]$_DFFE_PP_/CLK at 0.2674, mean 0.2157; 2 of 280 port registers over
           fail port_skew/func/FF/clk: 0.046949 ns (at most 0.04545), u_residual.oldest[0]$_DFFE_PP_/CLK at 0.227, mean 0.18; 1 of 280 port registers over
   SIGNOFF FAIL ramie_ois (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make clock-tree-check``:

.. code-block:: text

   CLOCK TREE: always-on sinks   156  insertion max  375.3 ps  min  262.2 ps  spread 113.1 ps  latest u_timebase.ts\[29\]$_SDFFCE_PP0P_/CLK
   CLOCK TREE: residual  sinks  1186  insertion max  361.2 ps  min  271.1 ps  spread  90.1 ps  latest u_residual.reset_local$_DFF_P_/CLK
   CLOCK TREE: insertion delay 375.3 ps over 350 ps
   CLOCK TREE: skew 122.8 ps over 80 ps
   CLOCK TREE CHECK FAILED

The port skew row first went into ``signoff/pending`` under the key
``clocks``, which the command leaves to the project, since its own rows
are keyed NAME:CHECK:ITEM; a run with it still gave SIGNOFF FAIL. Keyed
``ramie_ois:clocks:port_skew/func/*/clk`` (commit cc3be81), the command
gave:

.. code-block:: text

   OPEN  clocks       13 of 16 items passed, 1026 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN ramie_ois (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: setup +6.0 ps at SS, hold +2.0 ps at FF, DRC,
LVS, IR drop 1.55%, electrical (where run 36 had failed), the bench,
coverage and mutants. ``runs/excerpts/r38_signoff.txt`` has every check's
line and ``runs/excerpts/r38_own_checks.txt`` our checks.

The clock misses
----------------

The same check on earlier databases and estimates separates the causes
(SS, nominal arrivals):

==================================  ===========  ===========  ======
Database and parasitics             Always-on    Residual     Skew
==================================  ===========  ===========  ======
``4_2_cts_repair.odb``, placement   298.5 ps     296.2 ps     49.6 ps
``6_final.odb``, placement          315.0 ps     311.7 ps     64.9 ps
``6_final.odb``, extracted          375.3 ps     361.2 ps     122.8 ps
==================================  ===========  ===========  ======

The cells added after the tree (the ECO stage's slew buffers on twelve
leaves and its port-register buffers) cost about 15 ps, and the routed
wires about 60 ps more. On the path to ``u_timebase.ts[29]`` the wire from
``clkbuf_1_0__f_clock_always_on_out`` into the leaf gate ``_116228_`` takes
43.0 ps where the estimate gave 11.3 ps, and the slower edge then adds
15.7 ps in the gate (an RVT ICGx4) and more in the two RVT buffers of its
tree:

.. code-block:: text

   CLOCK TREE:   clkbuf_1_0__f_clock_always_on_out                BUFx12_ASAP7_75t_L         in  144.5  out  177.6  cell  33.1
   CLOCK TREE:   _116228_                                         ICGx4_ASAP7_75t_R          in  220.6  out  272.9  cell  52.3
   CLOCK TREE:   clkbuf_0__060416_                                BUFx6f_ASAP7_75t_R         in  273.1  out  305.0  cell  31.9
   CLOCK TREE:   clkbuf_1_1__f__060416_                           BUFx24_ASAP7_75t_R         in  306.8  out  347.3  cell  40.4
   CLOCK TREE:   clock_slew_114318                                BUFx12f_ASAP7_75t_SL       in  355.7  out  374.8  cell  19.0

On the residual branch's register feed each level's wire takes 20 to 25 ps
after extraction. That feed spans both regions of the residual unit in the
picture, and ``u_residual.oldest[0]``, a port register of the line timing,
sits on it, which is what the command's port skew sees.

Run 34's tree passed on the same flow (306.2 ps, skew 73.5 ps), with the
always-on branch at 274.9 ps. The tree stage's estimate is therefore not a
safe guide for these long branch nets, and the fix belongs in the tree
stage: bound the wire of each branch net and of a leaf gate's input, keep
the clock cells at LVT or SLVT, and judge the tree on a trial route. A run
from the tree stage to the GDS takes about 3.5 hours here, which did not
fit in this session, so release 1.4 lands with both misses pending.

The timing models
-----------------

``make views`` stopped on the new synchronizer: ``rst_n is captured by clk
and reg_clk; the model has one clock a port``. ``rst_n`` is bounded only by
``set_max_delay`` on both paths, so the model writer now models such an
input on the clock of its worst path, and still stops on any other port
that two clocks capture. ``make views-check`` then passed, with every
port's model within -0.4 to +0.3 ps of flat timing.

Power
-----

``make power-ratios`` failed on idle power:

.. code-block:: text

   workload   SS         140019       4.5434       3.7772       8.3206        0.01%
   idle       SS         137500       0.7008       0.9058       1.6067        0.01%
   rec4k30    SS         135800       1.1828       1.2887       2.4715        0.01%
   FAIL idle at 15.42% of full load at SS (limit 15%), 6.96% at TT
   PASS rec4k30 at 26.03% of full load at SS (limit 35%), 19.03% at TT

Against run 34 (0.637 mW, 14.18%), idle rose by 64 uW at SS: the
always-on clock tree draws 119.5 uW where it drew 94.0 uW, the tree whose
long branch nets also set the insertion delay, and the combinational cells
350.7 uW where they drew 316.2 uW, nearly all of it leakage, with 1,311
SLVT cells against run 34's 1.7% share. Full load is 4.54 mW where it was
4.49 mW. The tree fix above should take back most of the clock part; the
leakage recovery's result was not studied further here.

Figures
-------

================================  ====================  ====================
Figure                            Run 37 (release 1.3)  Run 38 (release 1.4)
================================  ====================  ====================
setup at SS (sign-off)            +4.9 ps               +6.0 ps
hold at FF (sign-off)             +3.0 ps               +2.0 ps
port skew at SS                   23.3 ps               60.1 ps (over)
insertion at SS, nominal, derated 306.4, 321.7 ps       375.3, 394.1 ps (over)
skew at SS                        73.6 ps               122.8 ps (over)
hold buffers                      826                   954
cells placed                      65,506                65,676
cell area                         8,532.0 um2           8,672.2 um2
SLVT share                        1.7%                  2.0%
flops behind clock gates          98.7%                 98.6%
longest scan chain                327 flops             310 flops
static IR drop                    1.55%                 1.55%
idle share of 8K60 at SS          14.19%                15.42% (over)
4K30 share of 8K60 at SS          25.03%                26.03%
================================  ====================  ====================

Not run: the command's release bars (``--release``), since ``clocks``
fails.

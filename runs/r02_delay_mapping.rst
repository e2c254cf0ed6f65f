Run 2: delay-driven mapping and setup repair at placement
=========================================================

Run 1 missed the clock by 178 ps with every multiplier of the design among
the failing stages, so the cause was looked for in synthesis before the RTL.
The stock ABC script of the flow (``abc_speed``) left a 17 by 6 bit slice
product at about 30 logic levels. Its other script (``abc_area``, chosen by
``ABC_AREA = 1``) maps with ``map -B 0.9`` against the clock period passed by
``-D``, that is, for delay. Placement also gained a setup repair after
legalization, so that the RTL is judged on repaired paths.

The run used commit 38098d5 with ``ABC_AREA = 1`` on the command line and
the repair step in ``flow/place.tcl``, both since committed.

What the tools said
-------------------

.. code-block:: text

   Using ABC area script.
   Setting clock period to 909
      65539 1.23E+04 cells
   FLOORPLAN: cells 8436 um2, taps 118 um2, macros 4448 um2, core 190.08 x 126.90 um
   [INFO RSZ-0094] Found 29 endpoints with setup violations.
       final |       0 |       3 |        0 |      0 |     0 |    +0.0% |   18.620 |        0.0 |        0.0 |      0 | gyro_ready
   tns max 0.0
   wns max 0.0
     Timing Repair Buffer                   2461     212.63
     Total                                 68416   12916.43

Before and after
----------------

==============================  ===========  ==========
Figure                          Run 1        Run 2
==============================  ===========  ==========
synthesized cells               61,850       65,539
placed cells, taps included     75,424       68,416
repair buffers                  14,745       2,461
worst setup slack at SS         -178.4 ps    +18.6 ps
total negative slack            -46.2 ns     0
SLVT share of cells             10.1%        20.0%
worst hold slack at FF          -12.1 ps     -11.9 ps
==============================  ===========  ==========

The delay-driven netlist has 6% more cells out of synthesis but needs a sixth
of the repair buffers, so it places 9% smaller. Only 29 endpoints failed
before repair and three cell swaps closed them. The SLVT share stays below
the 28% limit. Hold is left for the tree stage.

What followed
-------------

``ABC_AREA = 1`` went into the flow settings with a comment on why. The
share of flops behind clock gates was 81.3%, against 90% wanted: the
register file's 884 configuration flops and a few servo registers have a
synchronous reset beside their enable, which the clock-gate pass of
synthesis does not take. Synthesis now folds such resets into the data and
widens the enable before inferring gates.

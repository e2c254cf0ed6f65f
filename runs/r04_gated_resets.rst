Run 4: clock gates over registers with a reset
==============================================

Run 2 left 18.7% of the flops outside any clock gate, against at most 10%.
The ungated flops were almost all registers with a synchronous reset beside
their enable: the register file's configuration words (884 flops), the
servo's angles, offsets and lens position. Yosys's clock-gate pass takes
only registers whose enable covers every load, so synthesis now folds such a
reset into the data and widens the enable to cover it (``dffunmap
-srst-only`` then ``opt_dff -nosdff``) before inferring gates. The compute
clock pin also moved to the middle of the west edge, after run 3.

What the tools said
-------------------

.. code-block:: text

   64031 1.24E+04 cells
   FLOORPLAN: cells 8495 um2, taps 118 um2, macros 4448 um2, core 190.51 x 127.17 um
     Clock gate cell                        1388     364.27
     Total                                 68021   13074.29
   tns max 0.0
   wns max 0.0
   flops 6472 gated 6360 share 98.3
   clk pin at 0.0 65.7

Before and after
----------------

==============================  ===========  ==========
Figure                          Run 2        Run 4
==============================  ===========  ==========
flops behind a clock gate       81.3%        98.3%
clock gate cells                100          1,388
placed cells, taps included     68,416       68,021
worst setup slack at SS         +18.6 ps     +13.1 ps
SLVT share of cells             20.0%        19.4%
worst hold slack at FF          -11.9 ps     -12.2 ps
run time, synthesis to placed   not timed    8 min 18 s
==============================  ===========  ==========

The 112 flops still free-running are the time base, the line row input
register, the synchronizers and a few servo sequencer flags that load every
cycle. The extra gates cost 338 um2 and no timing. Most of them sit over one
register each, so the tree stage must treat them as ordinary sinks of their
branch.

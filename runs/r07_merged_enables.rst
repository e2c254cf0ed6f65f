Run 7: equal enables merged before clock gating
===============================================

Run 6 showed 1,291 clock gates over a single flop each: the enables widened
in run 4 were built once a bit, so the gate pass saw a different enable for
every bit. Synthesis now merges equal cells (``opt_merge``) between widening
the enables and inferring the gates.

What the tools said
-------------------

.. code-block:: text

   FLOORPLAN: cells 8205 um2, taps 116 um2, macros 4448 um2, core 188.35 x 125.82 um
     Clock gate cell                         195      51.18
     Total                                 67136   12892.58
   tns max 0.0
   wns max 0.0
   flops 6472 gated 6360 share 98.3

Before and after
----------------

==============================  ===========  ==========
Figure                          Run 4        Run 7
==============================  ===========  ==========
clock gate cells                1,388        195
flops behind a clock gate       98.3%        98.3%
placed cells, taps included     68,021       67,136
worst setup slack at SS         +13.1 ps     +29.9 ps
SLVT share of cells             19.4%        19.1%
worst hold slack at FF          -12.2 ps     -12.1 ps
run time, synthesis to placed   8 min 18 s   8 min 21 s
==============================  ===========  ==========

The share of gated flops is unchanged, with seven times fewer gates, so the
tree has 195 gated groups to balance instead of 1,388, and the gates' own
clock pins no longer toggle once a flop. The tree and the power ratios of
runs 5 and 6 were made on run 4's netlist and must be measured again.

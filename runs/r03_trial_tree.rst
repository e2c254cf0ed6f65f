Run 3: trial clock tree on the first floorplan
==============================================

The plan budgets at most 350 ps of insertion delay and 80 ps of skew at every
compute sink, SRAM clock pins included, with 110 ps of trunk, 60 ps through
the root gates and 180 ps of branch. This trial built a tree on the first
placed database (run 1) with ``flow/cts.tcl`` and measured it with
``scripts/clock_tree_check.tcl`` at SS. The tree stage placed the three root
gates near the die centre, took the SRAM clock pins off the net before the
tree and hung each on the leaf net of its nearest register afterwards, and
used LVT BUFx12 clock buffers with the clock wires estimated on M5. No
timing repair was run after the tree.

What the tools said
-------------------

.. code-block:: text

   sinks 6383 (8 SRAM clock pins), at most 2 gates on any path
   insertion max 642.3 ps (u_grid.u_bank_1 clk), min 490.1 ps, skew 152.1 ps
   always-on 612.5 / 529.8   residual 552.6 / 490.1   grid 642.3 / 516.4   remap 629.7 / 548.2
   root gate clock pins 204 / 212 / 269 ps, root gate delay 51 / 54 / 57 ps
   CLOCK TREE CHECK FAILED

Diagnosis
---------

Along the deepest register path (a grid register behind a leaf gate,
579 ps):

==========================  ==========  =========
Segment                     Budget      Trial
==========================  ==========  =========
trunk to the root gates     110 ps      211 ps
root gate                   60 ps       51-57 ps
branch and leaf gate        180 ps      about 313 ps
==========================  ==========  =========

The trunk starts at the north-west corner, where the pin placer had put
``clk``, about 157 um from the centre, and 77 ps of it is charged at the port
by the BUFx2 driving cell that the limits give every port, clocks included.
In the branches about 120 ps are the tree builder's latency-balancing
buffers, because it treats each gate's clock pin as a macro sink at the leaf
of a full tree. The SRAM clock pins arrive about 60 ps after the registers
they hang from, since each adds 25 fF to a BUFx12 leaf. SLVT clock buffers,
tried once, gave 575.4 ps and 138.6 ps: faster cells do not change the
structure.

The trial also showed that the root-gate enable flops, clocked about 580 ps
into the cycle, feed gates whose clock pins see about 180 ps, which leaves
about 450 ps for the gating check.

Failure demonstration
---------------------

The check was seen to fail on a database without a tree (insertion
9,181.8 ps), on one sink delayed by eight buffers, and on one sink whose clock
was left floating ("reached from no clock port"), and to pass the trial tree
in a scratch copy whose only change raised the two limits to 700 and 200 ps.

What followed
-------------

``clk`` now enters at the middle of the west edge. The tree stage needs its
own trunk straight to the root gates, with the tap nets given to the tree
builder so that no balancing buffers sit ahead of the gates, and its own leaf
buffers for the SRAM clock pins. That work belongs to the first full pass;
the caps stay open until then.

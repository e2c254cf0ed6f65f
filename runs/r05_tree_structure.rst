Run 5: clock tree with its own trunk, on run 4's placement
==========================================================

Run 3 missed the insertion and skew caps through the trunk, the tree
builder's balancing buffers ahead of the gates, and late SRAM clock pins.
``flow/cts.tcl`` now builds its own trunk (a BUFx16f at the pin, then BUFx16f
stages on M5 to the three root gates at the die centre, held in place while
the tree is built), resizes the root gates to ICGx8DC and the leaf gates to
ICGx4 (both LVT), gives every SRAM clock pin its own BUFx12, builds a tree on
each branch net, register net and gated net separately, and then balances
the groups of each branch against its latest one with delay buffers. Run 4's
placement (1,388 clock gates) was the input.

What the tools said
-------------------

.. code-block:: text

   CTS: branch always-on, 1104 groups, latest 455.6 ps, 4331 delay buffers
   CTS: branch grid, 47 groups, latest 371.5 ps, 127 delay buffers
   CTS: branch remap, 168 groups, latest 419.9 ps, 647 delay buffers
   CTS: branch residual, 69 groups, latest 435.3 ps, 275 delay buffers
   CLOCK TREE: all sinks 6387 insertion max 472.2 ps min 388.9 ps spread 83.3 ps
   CLOCK TREE CHECK FAILED

Before and after
----------------

=====================================  ==========  ==========  ==========
Figure                                 Run 3       Run 5       Run 5, no
                                                               balancing
=====================================  ==========  ==========  ==========
insertion delay, latest sink           642.3 ps    472.2 ps    470.5 ps
skew over all compute sinks            152.1 ps    83.3 ps     210.6 ps
port to root-gate clock pins           204-269 ps  about 149   105-207 ps
root gate delay                        51-57 ps    23-28 ps    22-28 ps
balancing delay buffers                about 120   5,380       4
setup slack after the tree, no repair  -231.9 ps   -32.5 ps    not read
=====================================  ==========  ==========  ==========

The buffer at the pin cut the port's share from 77 ps to 11 ps, the larger
gates halved the gate delay, and the SRAM pins now fall inside their branch
spreads. The caps are still missed, for three reasons. The trunk takes
149 ps against 110, at about 40 ps a BUFx16f stage. The tree builder makes
shallow trees with long unbuffered wires below each gate, so a branch tree,
a leaf gate and a leaf tree cost 250 to 300 ps. And balancing pads every
group to the latest one: with 1,104 gate groups in the always-on branch, that
alone took 4,331 delay buffers, which is not acceptable for area or idle
power. Without that step the skew is 210.6 ps.

What followed
-------------

The stage is kept as it is for the first routed pass, and the caps stay
open. The next tree needs fewer and larger leaf groups (the clock-gate pass
takes every register with its own enable, most of them one word wide),
branch distribution from placed buffers, a shorter trunk, and balancing that
pulls the few late groups earlier instead of delaying all others.

Run 28: release 1.1 rebuilt in one run, and where its power and hold buffers go
===============================================================================

Run 28 is ``make signoff`` in a clean clone of release 1.1's commit
(2c27bda), from an empty build folder and with no restart. Release 1.1 was
built in two pieces (run 26, then a restart from the ECO stage), so this run
shows whether a rebuild gives the same block. It does. The command gave
SIGNOFF PASS with 29 checks, its ``record`` check among them, which holds the
figures to ``runs/signoff.csv`` and compares the locked limits, and every
check of ours passed.

========================================  ==============  ==============
Figure                                    Run 27          Run 28
========================================  ==============  ==============
setup at SS (sign-off)                    +4.1 ps         +4.1 ps
hold at FF (sign-off)                     +12.5 ps        +12.5 ps
cells placed                              69,993          69,993
cell area                                 9,095.4 um2     9,095.4 um2
insertion at SS, nominal and derated      323.6, 339.8    323.6, 339.8
skew at SS                                75.0 ps         75.0 ps
SLVT share, flops behind clock gates      2.2%, 99.4%     2.2%, 99.4%
8K60 cells at SS                          6.00 mW         6.0038 mW
idle cells at SS                          0.86 mW         0.8579 mW
4K30 cells at SS                          1.50 mW         1.5047 mW
idle and 4K30 of 8K60 at SS               14.29%, 25.06%  14.29%, 25.06%
static IR drop                            1.55%           1.55%
========================================  ==============  ==============

No figure differs, so no stage needed tracing.

Power by part
-------------

Standard-cell power at SS from ``make power-ratios`` on the final database
with its SPEF, in uW. Run 24's figures are from its record.

=====================  ========  ========  ========  ========
Part                   8K60 r24  8K60 r28  idle r24  idle r28
=====================  ========  ========  ========  ========
trunk                  36.3      38.2      36.3      38.2
always-on tree         114.6     123.9     114.6     123.9
root gates             14.8      15.7      7.5       7.5
leaf gates             36.4      68.3      5.6       11.1
trees below gates      1,621.9   2,219.3   95.5      155.1
delay buffers          11.0      5.5       5.4       4.0
reg_clk tree           17.2      17.3      17.2      17.3
sequential             1,595.7   1,594.8   111.5     110.1
combinational          1,926.0   1,921.3   379.1     390.8
all cells              5,373.9   6,004.2   772.8     858.0
=====================  ========  ========  ========  ========

The trees below the leaf gates carry 597 uW of the 630 uW rise at 8K60, and
the leaf gates 32 uW more: the split of run 25 made 40 more gates, each with
its own subtree. Of the 85 uW rise at idle, the same trees carry 60 uW, all
of it leakage (92.7 against 152.3 uW), the combinational cells 12 uW, the
always-on tree 9 uW and the leaf gates 6 uW.

The cause is in the tree builder's choice of cell. Of the 976 buffers that
it placed in run 28, the 951 that the tree stage leaves at the builder's
size are all BUFx24 (591 LVT, 319 RVT, 41 SLVT), although most of them drive
a leaf of 7 to 26 fF. At 15 fF a BUFx24 LVT takes 4.9 fJ a cycle
and leaks 135 nW at SS, where a BUFx4f LVT takes 0.84 fJ and leaks 26 nW.

Leakage by flavour at idle, in uW (clock network, other cells):

======  ======  =============  ===========
Flavor  Cells   Clock network  Other cells
======  ======  =============  ===========
SLVT    1,505   54.5           127.2
LVT     11,465  100.8          190.4
RVT     57,023  8.9            111.8
======  ======  =============  ===========

Hold buffers
------------

``scripts/hold_buffers.tcl`` on run 28's final database with its SPEF
counts 5,933 hold buffers (8.5% of 69,993 cells): 4,648 from the repair
after the tree and 1,277 from the repair after global routing, both with
15 ps of margin over sign-off's bar, and 9 from the ECO. Each buffer chain
counts under its endpoint of least slack. Arrivals are at FF in ps, mean
of the endpoints, before CRPR:

===========================  =======  =========  ======  =======
Class                        Buffers  Endpoints  Launch  Capture
===========================  =======  =========  ======  =======
scan shift, one branch       2,308    2,013      166.2   197.4
scan shift, across branches  1,286    541        166.9   199.0
register, across branches    1,130    797        161.2   205.2
input ports                  525      149        133.5   155.4
SRAM inputs                  319      331        167.8   183.8
register, one branch         214      1,296      166.2   199.3
scan input ports             147      24         164.4   201.6
scan enable                  4        6,613      168.9   197.0
===========================  =======  =========  ======  =======

Shift paths hold 61% of them. The chains were stitched by location before
the tree, so a flop's neighbour in its chain usually hangs on another leaf
net. Behind those buffers the capture edge is on average 31 ps later than
the launch at FF.
The SRAM inputs, where run 8 found most of the hold buffers, now hold 5%
(181 of them at the warp line SRAM). The SRAM figure is the mean over the
seven macros, weighted by endpoints.

Excerpts are in ``runs/excerpts/r28_signoff.txt`` and
``runs/excerpts/r28_own_checks.txt``.

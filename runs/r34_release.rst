Run 34: release 1.2
===================

Run 34 is ``make signoff`` in a clean clone of commit 106d7cc, from an
empty build folder and with no restart. Its flow is that of run 32, with the
ECO's database written before extraction, and ``signoff/pending`` held only
the ``record`` row. Every figure of it equals run 33's, its record file
included.

Run 33 was the same build of commit bd0cf84, the ECO fix alone, whose
``signoff/pending`` still held the three rows that the fix had emptied.
Inside its ``make signoff`` the command failed only on those rows
("nothing fails under the pending row") and left ``record`` open, and every
check of ours passed. Judged again from that clone with the rows removed,
``--record`` gave SIGNOFF PASS (28 checks) and ``--release`` SIGNOFF PASS
(29 checks). Run 34 then built the commit with those rows removed, so that
the release commit is the one built.

Inside ``make signoff`` the command gave this verdict:

.. code-block:: text

   OPEN  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 8532, recorded as 9095.4 (within 182)
           fail power_mw: 28.999, recorded as 30.435 (within 0.609)
   SIGNOFF OPEN ramie_ois (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` row is the recovery itself: release 1.1's record holds run
27's cell area and power. The row was then removed, and the command run
again with ``--record`` from the clone at 106d7cc, with the locked limits
compared. It gave SIGNOFF PASS (28 checks) and wrote ``runs/signoff.csv``.
``signoff run --release`` on the same build then gave SIGNOFF PASS (29 checks).
Every check of ours passed inside ``make signoff``: clock tree, cell
shares, hold buffers, floorplan, four-state, scan flush, power ratios, IR
groups and views.

Figures
-------

====================================  ====================  ====================
Figure                                Run 28                Run 34
====================================  ====================  ====================
setup at SS (sign-off)                +4.1 ps               +6.0 ps
hold at FF (sign-off)                 +12.5 ps              +2.8 ps
port skew at SS, TT, FF               25.9, 24.7, 31.8 ps   23.2, 21.9, 24.9 ps
clock-pin slew at TT                  52.3 ps               50.8 ps
insertion at SS, nominal, derated     323.6, 339.8 ps       306.2, 321.6 ps
skew at SS                            75.0 ps               73.5 ps
hold buffers in the final database    5,933                 826
cells placed                          69,993                65,506
cell area                             9,095.4 um2           8,532.0 um2
SLVT share                            2.2%                  1.7%
flops behind clock gates              99.4%                 98.6%
8K60 cells at SS                      6.0038 mW             4.4942 mW
idle cells at SS                      0.8579 mW             0.6373 mW
idle of 8K60 at SS                    14.29%                14.18%
4K30 cells at SS                      1.5047 mW             1.1247 mW
4K30 of 8K60 at SS                    25.06%                25.03%
longest scan chain                    278 flops             327 flops
====================================  ====================  ====================

Power by part at SS, in uW, against run 28 (release 1.1 rebuilt):

=====================  ========  ========  ========  ========
Part                   8K60 r28  8K60 r34  idle r28  idle r34
=====================  ========  ========  ========  ========
trunk                  38.2      36.7      38.2      36.7
always-on tree         123.9     94.0      123.9     94.0
root gates             15.7      15.4      7.5       7.5
leaf gates             68.3      58.4      11.1      11.1
trees below gates      2,219.3   847.8     155.1     40.8
delay buffers          5.5       4.1       4.0       2.6
reg_clk tree           17.3      17.2      17.3      17.2
sequential             1,594.8   1,603.5   110.1     111.2
combinational          1,921.3   1,817.2   390.8     316.2
all cells              6,004.2   4,494.3   858.0     637.3
=====================  ========  ========  ========  ========

Leakage by flavour at idle, in uW (clock network, other cells):

======  ======  =============  ===========
Flavor  Cells   Clock network  Other cells
======  ======  =============  ===========
SLVT    1,097   36.0           69.7
LVT     10,637  9.7            187.2
RVT     53,772  5.2            103.7
======  ======  =============  ===========

Hold buffers by class on the final database with its SPEF, each chain under
its endpoint of least slack:

===========================  ========  ========
Class                        Run 28    Run 34
===========================  ========  ========
scan shift, one branch       2,308     77
scan shift, across branches  1,286     129
register, across branches    1,130     306
input ports                  525       143
SRAM inputs                  319       134
register, one branch         214       10
scan input ports             147       26
scan enable                  4         1
===========================  ========  ========

Excerpts are in ``runs/excerpts/r34_signoff.txt`` and
``runs/excerpts/r34_own_checks.txt``.

Run 29: the first full run of the power and hold recovery
=========================================================

Run 29 is ``make signoff`` in a clean clone of commit bbb1334: spare cells
after global placement, tree buffers sized to their load, scan chains
reordered by leaf net after the tree, hold repaired to sign-off's bar with
the delay cells, and the wider leakage recovery. It stopped in the leakage
stage, so the command and most of our checks did not run.

.. code-block:: text

   Error: leakage.tcl, 519 domain error: argument not in valid range

The spare flops' clock pins are tied low, so their clock arrival is not a
number, and the comparison of arrivals before and after recovery failed on
them. The ECO stage before it had also left hold failing after its reroute:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -8.9
   Startpoint: gyro_data[25] (input port clocked by clk)
   Endpoint: u_servo.rate[25]$_DFFE_PP_
            -8.5   slack (VIOLATED)

Routing left seven leaf nets over the ECO's 55 ps clock-pin slew bar at TT
(two in run 28), because the sized leaves run closer to the slew bound. The
ECO puts a buffer on each, and its hold repair then timed those new nets
without wires, so the capture clock of the gyro input registers came out
several ps later after the reroute than the repair had seen. Commit 9ad5c03
repairs hold a second time on the new extraction where the reroute leaves
it failing, and keeps only finite clock arrivals in the leakage stage.

The same commit added a pass of single Vt swaps after the leakage rounds.
Run in full on run 28's ECO database it kept none of its 929 swaps and left
the worst setup at -390.1 ps after undoing them, so it did not restore the
timing it found. Commit 9d50261 withdrew it before run 30 started.

Before the stop
---------------

====================================  ==============  ==============
Figure                                Run 28          Run 29
====================================  ==============  ==============
spare cells                           none            600 (50 groups)
latest sink at the tree stage         308.3 ps        298.8 ps
scan links between leaf nets          3,825           1,135
hold buffers after the tree           4,648 BUFx2     609 HB4xp67
hold buffers after global routing     1,277 BUFx2     147
hold buffers in the ECO               9               53
clock slew buffers in the ECO         2               7
====================================  ==============  ==============

The gate netlist of the tree database passed every bench run of ``make
power-ratios``. Its power at SS on the placement estimate, against run
28's tree database, in uW:

=====================  ========  ========  ========  ========
Part                   8K60 r28  8K60 r29  idle r28  idle r29
=====================  ========  ========  ========  ========
trunk                  29.5      29.5      29.5      29.5
always-on tree         80.9      56.3      80.9      56.3
root gates             11.2      11.2      7.5       7.5
leaf gates             66.6      56.7      11.1      11.1
trees below gates      2,059.5   675.3     154.3     36.6
delay buffers          5.2       4.0       3.7       2.5
reg_clk tree           15.7      15.7      15.7      15.7
sequential             1,787.7   1,796.2   233.6     235.0
combinational          3,028.3   3,026.0   1,516.1   1,516.5
all cells              7,084.5   5,670.8   2,052.6   1,910.7
=====================  ========  ========  ========  ========

The sequential and combinational figures are before leakage recovery,
which the final database has, so only the clock parts compare with the
final figures of run 28. The spare flops add 50 to the sequential cells.

Run 13: leaves padded to the 90th percentile, whole sign-off run
================================================================

Runs 12 and 13 started from run 11's placement, whose inputs were unchanged
(the build stamps compare content), and rebuilt everything from the tree on.
Run 12 used run 10's tree stage, run 13 the same stage with the leaves padded
toward the 90th percentile leaf. Both had the ECO stage that buffers far
clock pins. ``signoff run`` ran whole, in both modes, on run 13 and recorded
its figures in ``runs/signoff.csv``.

Stage figures
-------------

===============================  ====================  ====================
Point (setup WNS / hold)         Run 12                Run 13
===============================  ====================  ====================
latest leaf, leaf target         390.4 ps, 390.4 ps    390.4 ps, 365.3 ps
after repair at the tree         -3.4 / +4.2 ps        +2.3 / +8.5 ps
global route, after repair       -20.1 / +13.8 ps      -10.7 / +14.3 ps
routed, extracted                +3.3 / -12.2 ps       +6.4 / -7.0 ps
after the ECO, extracted         -33.9 / +1.1 ps       +7.1 / +0.3 ps
final database, extracted        not built             -1.5 / -0.7 ps
===============================  ====================  ====================

In both runs the ECO gave 12 clock pins on one leaf net a buffer of their
own. In run 12 the ECO's new global route left an INVx1 driving 75 um to
``gyro_ready``'s logic with a 226 ps slew, and setup fell to -33.9 ps, so that
run went no further.

What the command said
---------------------

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, crossings, coverage, placement, grid,
         lvs, parasitics, electrical, corners, power, constrained, exceptions, sdc, macros,
         gatesim, drc, routing, ir, mutants, rtl, goals
   FAIL  slack        output_setup/func/SS: -0.001933 ns, u_regport.reset_local$_DFF_P_/QN to gyro_ready
                      hold/func/SS: -0.000788 ns, line_row[8] to u_lineseq.row_in[8]$_DFF_P_/D
                      hold/scan/SS: -0.000788 ns, the same path
   OPEN  clocks       port_skew/func/SS/clk: 0.046066 ns (at most 0.04545), u_servo.hall_open$_DFF_P_/CLK
                      at 0.292, mean 0.338; 1 of 285 port registers over
   figures: setup_slack_ns=-0.001933 hold_slack_ns=-0.000788 clock_slew_ps=46.0 ir_drop_pct=1.25
            drc_violations=0 placed_cells=71855 cell_area_um2=9322.5 utilisation_pct=58.2
   SIGNOFF FAIL ramie_ois (not signed off): 26 passed; failed: slack; open: clocks

The whole report is in ``runs/excerpts/r13_signoff.txt``. ``rtl`` now passes
on the routed netlist (7 of 20,219 points on random cycles), clock-pin slew
passes (46.0 ps against 60), and the scan mode meets setup by 481 ps.

Our own checks on the same database: the tree reads 392.3 ps of insertion
and 84.7 ps of skew (caps 350 and 80); 20.4% of the cells are SLVT and 98.3%
of the flops sit behind a clock gate; every one of the 24 chains flushes; the
drop at the SRAM pins is at most 1.25%; standard-cell power is 21.45% of
8K60 at idle (limit 15%) and 32.35% during 4K30 (limit 35%).

Diagnosis
---------

The misses are 1.9 ps of output setup on the INVx1 path to ``gyro_ready`` that
run 12 also showed, 0.8 ps of hold on one ``line_row`` input at SS, and one
port register 0.6 ps beyond the port-skew window. The ECO stage repairs on
the routed extraction and then routes the design again from a new global
route, which moves these paths by a few ps after the repair has looked at
them.

At idle the clock network is most of the standard-cell power: in run 10 the
tree buffers took 0.85 mW of 1.59 mW, mostly the always-on branch, which
spans the die to reach 104 leaf gates and 102 ungated registers. On run 10's
database, LVT and BUFx12 tree cells in place of SLVT and BUFx24 would give
18.7%, estimated by swapping masters with the same activity, so cell choice
alone does not reach 15%.

Run 14: make signoff from a clean clone of commit dcc27e2
=========================================================

This is the first ``make signoff`` that built every stage from an empty build
folder on the landed flow (runs 12 and 13 had reused run 11's placement). It
ran on a fresh clone with an empty home directory and 8 threads, and took
about 80 minutes from synthesis to the last of our checks.

Placement and the tree came out exactly as in run 13 (71,950 placed cells
at the end, tree 392.3 ps and 84.7 ps). Routing did not: the ECO stage found
-4.2 ps of setup and -7.9 ps of hold on the routed database, where run 13 had
+6.4 and -7.0, and changed 21 cells where run 13 changed 90.

Stage figures
-------------

===============================  =====================
Point (setup WNS / hold)         Run 14
===============================  =====================
after repair at the tree         +2.3 / +8.5 ps
global route, after repair       -25.0 / +11.9 ps
routed, extracted                -4.2 / -7.9 ps
after the ECO, extracted         -5.0 / +2.0 ps
final database, extracted        +3.1 / -1.1 ps
sign-off, SS                     +5.6 / +0.7 ps
===============================  =====================

What the command said
---------------------

.. code-block:: text

   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row ramie_ois:slack: remove the row
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.046288 ns (at most 0.04545), u_servo.hall_open$_DFF_P_/CLK
           at 0.2896, mean 0.3359; 2 of 285 port registers over
   figures: setup_slack_ns=0.005588 hold_slack_ns=0.000742 clock_slew_ps=36.064 ir_drop_pct=1.25
            drc_violations=0 placed_cells=71950 cell_area_um2=9329.8 utilisation_pct=58.3
   SIGNOFF FAIL ramie_ois (not signed off): 26 passed; failed: slack; open: clocks

Every path met timing in both modes at every corner, so the one failure under
``slack`` is the pending row that no longer had a miss under it. The lock
check was not applicable in the clone, which holds no locked limits. The
report is in ``runs/excerpts/r14_signoff.txt`` and our checks in
``runs/excerpts/r14_own_checks.txt``: tree caps and idle power fail as in run
13 (392.3 ps, 84.7 ps, 21.45%), everything else passes.

Diagnosis
---------

The flow's last reports disagreed with sign-off by several ps in both runs.
Two causes were found by timing run 13's final database in our own session
with sign-off's parasitics.

The parasitics agree. Our extraction and sign-off's gave the same slack on
the ``gyro_ready`` path (-1.47 ps with both corners loaded), and the via
resistances that ``setRC.tcl`` sets are those that sign-off uses.

The reference register of the port budgets does not. ``at_mean_arrival``
picks the register nearest the mean at every loaded corner. Sign-off loads
one corner at a time and gets a register at the slow mean (367.5 ps with
derate on the ``gyro_ready`` path). Our sessions load both corners and got
``u_residual.grid_fv[16]``, 8.5 ps later at SS, which makes every output path
look 8.5 ps better than sign-off reads it. The ECO stage also kept the
reference that it chose before its own clock buffers and reroute.

The hold miss of run 13 (``line_row[8]``, -0.8 ps at SS) came from the ECO's
reroute. The ECO repaired hold to +8 ps, and the new global route of every
net moved that input path by 7.7 ps.

Fix
---

The ECO stage now reads the constraints again after its clock edits and after
the final extraction, repairs setup with a 12 ps margin, and reroutes from
the route stage's guides (run 15). It also delays the port registers that
stand more than 36 ps ahead of the mean (run 16).

Idle power
----------

Idle power was broken down per instance on run 13's final database, whose
tree is the same as run 14's, with the idle activity of ``make power-ratios``
at TT. The sum reproduces the script's 1.657 mW of cells. The clock network
takes 1.224 mW of it:

==================================================  =====  ==========
Part of the clock network at idle                   Cells  Power (uW)
==================================================  =====  ==========
always-on tree to the leaf gates (BUFx24 SLVT)         13       423.3
always-on tree to the 102 ungated flops (BUFx24)       14       308.7
delay buffers on the ungated branch                    30        70.1
dummy loads of the tree builder                         8        34.1
always-on leaf gates (ICGx4 SLVT)                      99        56.2
root gates, closed (ICGx8DC SLVT)                       3         2.9
trunk, taps and log SRAM clock buffers                  7       121.8
trees below leaf and root gates (leakage)           2,180       130.0
``reg_clk`` tree                                       31        77.5
==================================================  =====  ==========

The 102 ungated flops add 144 uW of clock-pin power (time base 32, line
sequencer inputs 30, servo 24). Twelve of the delay buffers feed only the
dummy loads, which costs 62 uW and clocks nothing.

Everything on the always-on branch also runs at 8K60, so a saving there
lowers full load too, and 587 uW must leave the always-on branch to reach 15%.
With the same activity, estimated by swapping masters in the timer or by
arithmetic on the per-instance figures and not timed: BUFx12 LVT in place
of the always-on BUFx24 SLVT buffers gives 18.4%, one extra gate in front of
the 56 register-file leaf gates 19.6 to 20.5%, both 16.8 to 17.4%, and
removing the dummy loads and their delays about 62 uW more. The remainder has
to come from a smaller register tree or from gating the line sequencer's
input registers at idle.

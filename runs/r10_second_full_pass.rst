Run 10: second routed pass, with the ECO stage
==============================================

The flow was rebuilt from an empty build folder with the fixes that run 9
called for: synthesis without FSM recoding, ``scan_en`` timed for hold in the
flow, the scan mode's cross-clock bounds by register, a 0.96 um gap between
stacked mesh banks, repair margins at global route, the SLVT tree with leaf
balancing, and the new ECO stage after routing. ``signoff run`` then ran whole
in both modes on the final database. The stages ran on 8 threads: placement
4 minutes, the tree 8, routing 16 (detailed routing 11.5), the ECO 17.

Stage figures
-------------

Setup at SS and hold over both corners, as the flow's own timing reads them.

===============================  ===================  ==========
Point                            Setup WNS / TNS      Worst hold
===============================  ===================  ==========
tree, before repair              -119.3 / -1,805 ps   -65.7 ps
after repair at the tree         +0.7 ps / 0          +11.4 ps
global route, before repair      -78.4 / -2,045 ps    +4.1 ps
global route, after repair       met / 0              +14.7 ps
routed, extracted                +2.8 ps / 0          +4.9 ps
after the ECO, extracted         +10.8 ps / 0         +3.5 ps
===============================  ===================  ==========

Global routing had no overflow (M2 44.5%, M3 33.6%). Detailed routing ended
with no violation. The ECO resized or added 46 cells (7 slew buffers, 5 hold
buffers) and routed the design again.

What the command said
---------------------

The verdict and the failing items (the whole report is in
``runs/excerpts/r10_signoff.txt``):

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, equiv, crossings, grid, coverage,
         lvs, parasitics, corners, power, macros, ir, constrained, exceptions, sdc, drc,
         gatesim, mutants, goals
   FAIL  slack, electrical, routing   fail pending/*: nothing fails under the pending row
   OPEN  clocks       slew/func/TT: 70.192 ps (at most 60), u_lineseq.blank_log_count[2]/CLK;
                      13 of 6466 pins over
   FAIL  rtl          registers: 31 of 6909 registers' next states differ from the RTL
                      note: 2 registers of the final netlist have no partner: _119599_, _119601_
   OPEN  record       runs/signoff.csv has no row for ramie_ois
   figures: setup_slack_ns=0.013135 hold_slack_ns=0.003545 port_skew_ns=0.063512 (reg_clk)
            clock_slew_ps=70.192 ir_drop_pct=1.385 drc_violations=0 placed_cells=71328

Timing now passes in both modes at every corner: setup +13.1 ps and hold
+3.5 ps in the functional mode, setup +476 ps in the scan mode. Port skew on
the compute clock is 39.5 ps against 45.5. The slack, electrical and routing
checks failed only because their pending rows no longer had anything to
cover.

Diagnosis
---------

The 13 clock pins over the slew bar hang on one leaf buffer that the tree
builder left at an H-tree branch point at x = 56 um, while its registers sit
at x = 3 to 10 um. The tree stage now moves every leaf buffer to the centroid
of its registers before balancing.

The ``rtl`` check paired every register on the synthesized netlist, but on
the routed one it lost the partners of two flops that synthesis had left
unnamed (``_119599_`` and ``_119601_``, in the residual unit's fraction
logic), and the registers they feed then differed over random cycles.
Synthesis now names such flops after the wire they drive; ``rtl`` then
passes on the synthesized netlist with 7 of 20,219 points on random cycles.

The tree check on this run's tree read 390.7 ps of insertion and 70.5 ps of
skew, against caps of 350 and 80 ps.

What followed
-------------

Run 11 is ``make signoff`` from an empty build folder with both fixes.

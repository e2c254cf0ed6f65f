Run 23: make signoff of the control branch, leakage stage undone
================================================================

Run 23 is ``make signoff`` in a clean clone of commit 75ee9b2, the first
closing run of the control branch with the frozen outline, the RVT step for
early leaf gates and the smaller always-on and ``reg_clk`` trees. An earlier
clean clone of a17408a was stopped in detailed routing when its build
folder was removed by mistake, and gave no figures.

The command failed three checks:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.046071 ns (at most 0.04545), u_residual.oldest[2]$_DFFE_PP_/CLK at 0.3307, mean 0.2847
   FAIL  record       15 of 18 items passed

The bench had thirteen runs after ``test=wake`` was added, one over the
command's limit; ``test=backpressure`` was then folded into ``test=servo``.

The power check failed on idle at 22.74% of 8K60 at SS (4K30 31.98%). The
cause was the leakage stage: its round of SLVT cells with more than 80 ps
of slack, 7,122 swaps, still left two setup endpoints under their floors
after six checks and was undone whole, so the stage ended with 7,742 SLVT
cells (10.9%) and 1.103 mW of Liberty leakage, against 1,763 and 0.629 mW in
run 22. The stage now works in chunks of 1,000 swaps. On this run's ECO
database the chunked stage left 1,825 SLVT cells and 0.507 mW, with one
chunk undone whole, and the same setup (+9.3 ps) and hold (+8.8 ps).

The port-skew miss is the tree's latest sink, which is also the last flop
of a scan chain and therefore an output port register. It is unchanged in
run 24.

Run 9: the first `make signoff` from an empty build folder
==========================================================

``make signoff`` rebuilt every stage of commit f53f820 (synthesis with
merged enables, the tree with its own trunk, repair, routing, the final
database and the GDS) and ran the command whole in both modes, then our own
checks. The whole run took 36 minutes on 8 threads.

What the tools said
-------------------

.. code-block:: text

   ERROR structure    error run: yosys exited with 1: final.v:255534: ERROR: Cannot add cell
                      `\clock_always_on' because a signal with the same name was already created
   FAIL  parasitics   16 of 70821 loaded nets have no or partial parasitics: clock_registers_residual, ...
         fail setup/func/SS: -0.004416 ns, u_regport.reset_local$_DFF_P_/QN to _118056_/D
         fail hold/func/FF: -0.006327 ns; 38 of 13595 endpoints miss
         fail setup/scan/SS: -4.0572 ns, scan_en to u_regport.host_wdata[21]$_DFFE_PN_/SE
         fail output_setup/scan/SS: -3.4985 ns, rst_n to coord_last
         fail slew/func/TT: 66.591 ps (at most 60), u_residual.u_multiplier.product[19]$_DFF_P_/CLK
         fail rules/Metal_Spacing/M4: 2, u_grid.u_bank_0.u_macro and u_grid.u_bank_1.macro_data[0]
   CLOCK TREE: all sinks 6387 insertion max 431.5 ps min 342.3 ps spread 89.1 ps
   SIGNOFF FAIL ramie_ois (not signed off): 16 passed; failed: gatesim, equiv, structure,
   crossings, power, ir, parasitics; open: rtl, routing, slack, clocks, electrical, record

The whole report is in ``runs/excerpts/r09_signoff.txt``.

Diagnosis
---------

The tree stage named each new buffer's output net after the buffer, so the
netlist held a wire and a cell both called ``clock_always_on``. Every check
that reads the netlist with Yosys stopped there, and the 16 nets that the
tree stage created had no parasitics. The nets are now named after their
buffer with ``_out`` added.

The scan mode's -4.06 ns came from the cross-clock bound of one compute
cycle, which the mode set from the compute clock to the register clock: it
also caught ``scan_en``, an input timed on the compute clock, into the
register clock's flops, and so cut its 4 ns port budget to nothing. The
bound now names the registers of each clock. The -3.50 ns on ``coord_last``
is the reset pin, which test mode routes straight to the outputs' reset terms.
The tester moves the reset only between patterns, so those paths are false in
that mode.

The ``rtl`` check's mismatch (1,171 registers in run 8) was traced on the
synthesized netlist: Yosys had recoded the residual unit's search machine to
one-hot, and from arbitrary start states the recoded machine leaves states
that the RTL's default branch returns to idle. With FSM extraction off and
the 121 register bits that synthesis removes or merges listed as retimed,
``rtl`` passes on the synthesized netlist, with 86 of 21,212 points resting on
random cycles.

What followed
-------------

Run 10 rebuilt everything with these fixes, the SLVT tree and the ECO stage.

Run 8: first routed pass and a whole sign-off run
=================================================

The placed database of 06:24 (run 4's flow before the reset folding of
synthesis, with the tree stage as it stood before its own trunk) went
through repair after the tree, global and detailed routing, fill, the final
database with extracted parasitics, and the GDS. ``signoff run`` then ran
whole, in both modes (``func`` and ``scan``) at SS, TT and FF. It used the
route stage as committed in f53f820 except that detailed routing was resumed
from the global-route database by a copy of the stage's last lines, after a
``-top_routing_layer`` flag that the router refuses had been removed.

Stage figures
-------------

===============================  ===================  ==========
Point                            Setup WNS / TNS      Worst hold
===============================  ===================  ==========
tree, before repair              -45.5 / -297 ps      -141 ps
after repair at the tree         -4.5 / -5.4 ps       +8.9 ps
global route, before repair      -94.3 / -6,071 ps    -42.4 ps
global route, after repair       -1.4 / -1.4 ps       +4.6 ps
routed, extracted                -8.8 / -11.7 ps      -1.1 ps
===============================  ===================  ==========

Global routing had no overflow on any layer (M2 45.2%, M3 34.5%). About
9,300 hold buffers went in at the tree, most of them at the warp-line SRAM
inputs, whose clock arrives about 155 ps after the flops that launch their
data. Detailed routing took 21 min 20 s on 8 threads and left 2 markers. The
sign-off run took 17 min 5 s.

What the command said
---------------------

The verdict and the first line of each failing check (the whole list is in
``runs/excerpts/r08_signoff.txt``):

.. code-block:: text

   PASS  lvs, drc, grid, ir, macros, placement, parasitics, corners, power, gatesim,
         equiv, structure, crossings, sdc, constrained, exceptions, coverage, mutants
   FAIL  slack        setup/func/SS: -1.1e-05 ns; output_setup/func/SS: -0.00767 ns;
                      hold/func/FF: -0.000915 ns; setup/scan/SS: -4.3457 ns, scan_en to
                      u_regport.host_wdata[19]/SE; hold/scan/SS: -0.10831 ns
   FAIL  clocks       port_skew/func/SS/clk: 0.078026 ns (at most 0.04545);
                      slew/func/TT: 219.39 ps (at most 60)
   FAIL  electrical   slew/func/SS: 85 pins over; worst 0.3801 ns (at most 0.32)
   FAIL  routing      rules/Metal_Spacing/M4: 2
   FAIL  rtl          registers: 1171 of 6861 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for ramie_ois
   SIGNOFF FAIL ramie_ois (not signed off): 23 passed

Diagnosis
---------

Functional mode misses by picoseconds, so the layout itself is close. The
scan mode misses by nanoseconds because the flow gives ``scan_en`` and
``test_mode`` a false path, so their fan-out is only buffered for slew, in a
chain of slew buffers, and their hold is never repaired. ``rst_n`` reaches
``line_identity`` in scan mode through the reset synchronizer's test bypass
and the output gating. The clock misses are the tree's (runs 3 and 5). The
electrical misses sit on one 139-load net that repair at global route did not
reach. The two routing markers are where a mesh bank's lowest data pin lies
next to the bank stacked directly on it. The ``rtl`` failure (random cycles
against the RTL, while equivalence between the synthesized and final
netlists passes and the bench passes on the final netlist) is not diagnosed
yet.

What followed
-------------

A second pass from an empty build folder, on the committed flow and run 7's
netlist, was started with ``make signoff``. The flow needs scan-mode timing of
``scan_en`` in place of the false path, a gap between stacked mesh banks,
and a slew margin at global route.

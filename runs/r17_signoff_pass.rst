Run 17: make signoff with the new ECO, the command passes
=========================================================

Run 17 is ``make signoff`` in a clean clone of commit 968ebb5, whose flow is
that of 9f05ef4: run 14's flow with the ECO of runs 15 and 16. It built
every stage from an empty build folder on 8 threads and ran the command in
both modes and all of our checks. The command's run was then repeated in
the working copy on the same build with ``--record``, so that the lock was
compared and ``runs/signoff.csv`` renewed.

The stages up to global route repeated run 14 exactly. The detailed route
did not (the routed database read -7.3 ps of setup and -8.6 ps of hold,
against -4.2 and -7.9 in run 14), so the ECO changed 36 cells where run 16,
on run 14's routes, changed 39.

Stage figures
-------------

===============================  =====================  =====================
Point (setup WNS / hold)         Run 14                 Run 17
===============================  =====================  =====================
after repair at the tree         +2.3 / +8.5 ps         +2.3 / +8.5 ps
global route, after repair       -25.0 / +11.9 ps       -25.0 / +11.9 ps
routed, extracted                -4.2 / -7.9 ps         -7.3 / -8.6 ps
after the ECO, extracted         -5.0 / +2.0 ps         +4.5 / +7.4 ps
final database, extracted        +3.1 / -1.1 ps         +4.5 / +7.4 ps
sign-off, worst corner           +5.6 / +0.7 ps         +7.6 / +5.5 ps
===============================  =====================  =====================

The flow's figures after the ECO now agree with its final report, because
both read the constraints after the last extraction.

What the command said
---------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   setup/func/SS         0.007649 ns, hall_valid to _119834_/ENA
   output_setup/func/SS  0.048961 ns, u_regport.reset_local$_DFF_P_/QN to gyro_ready
   hold/func/FF          0.005523 ns, scan_in[0] to u_grid.u_bank_0.read_data[2]$_DFFE_PP_/SI
   port_skew/func/SS/clk 0.030295 ns (at most 0.04545); 0 of 285 port registers over
   slew/func/TT          42.982 ps (at most 60)
   SIGNOFF PASS ramie_ois: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked limits beside it, so ``lock`` was not applicable
there. The repeated run in the working copy, on the same build, compared
them and gave the same figures:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ramie_ois: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole report is in ``runs/excerpts/r17_signoff.txt``.

Our own checks
--------------

The command passes, but the design is not signed off, because two of our
checks still fail with the same figures as runs 13 and 14: the tree's
insertion delay (392.3 ps against 350) and skew (84.7 ps against 80), and
idle power (21.45% of 8K60 against 15%). Scan flush, four-state, floorplan,
cell shares and the SRAM groups' IR drop pass. The figures are in
``runs/excerpts/r17_own_checks.txt``.

What is left
------------

The closest setup path is ``hall_valid`` into the servo's leaf clock gates,
whose clocks are early on the always-on branch. The two open targets both
come from that branch. Its trees of BUFx24 SLVT buffers cost most of the
idle power (run 14's record), and its latest sink (the reset synchronizer,
392.3 ps) and earliest (``u_logger.read_busy``, 307.5 ps) set both the
insertion delay and the skew. The next tree changes belong there: small LVT
buffers and no dummy loads on the always-on branch, and its sinks pulled
into the 350 ps cap.

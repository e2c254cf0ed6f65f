Runs 15 and 16: ECO reroute from the route stage's guides, early port registers
================================================================================

Both runs ran only the ECO stage, on routed databases of earlier runs, to try
the changes that run 14's diagnosis called for before a whole build.

Run 15: keeping the guides
--------------------------

Run 15 started from run 13's routed database. The first try removed only the
wires of the nets whose cells the ECO had added, moved or resized, routed
those nets globally, and ran the detailed router on the database with every
other wire in place. The router read guides for all nets and routed every
net again over its old wires:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 624985 violations.
       Completing 90% with 1375769 violations.

That try was stopped. The second try kept the same global route step, which
routed only the 177 touched nets and left the route stage's guides on the
rest, then removed every signal wire and ran the detailed router from those
guides. It finished with no violation in 17 minutes on 6 threads, about the
time of a full reroute.

=============================  =====================  =====================
Flow timing (setup / hold)     Run 13 ECO             Run 15 ECO
=============================  =====================  =====================
routed, extracted              +6.4 / -7.0 ps         +6.4 / -7.0 ps
after repair                   not reported           +14.7 / +8.6 ps
after the reroute              +7.1 / +0.3 ps         +10.2 / +7.8 ps
=============================  =====================  =====================

Run 13's after-reroute figures were read against the reference register that
the ECO had chosen before its changes. Run 15 read the constraints again, so
its figures use a fresh reference. The reroute from the kept guides lost
4.5 ps of setup and 0.8 ps of hold, against 7.7 ps of hold with a new global
route.

Run 16: early port registers
----------------------------

Run 16 started from run 14's routed database with the ECO as committed in
9f05ef4. Its first try stopped with a segmentation fault in the timer's pin
properties (``is_clock``) while it measured the port registers after the
clock-pin slew buffers had gone in. The script now measures every pin first
and finds the clock pin by its library pin name.

The second try found five servo port registers 42 to 48.5 ps ahead of the
mean (340.1 ps at SS), each on its own delay-cell net, and gave each a
BUFx4f clock buffer:

.. code-block:: text

   ECO: port register u_servo.seq_axis$_DFF_P_ at -48.5 ps from the mean
   ECO: port register u_servo.hall_open$_DFF_P_ at -47.5 ps from the mean
   ECO: 292 port registers, mean arrival 340.1 ps at SS
   ECO: 39 cells new, moved or resized
   ECO: 82 nets touched

Setup repair stopped at +7.7 ps rather than the 12 ps margin, on
``hall_valid`` into the servo's leaf clock gates, whose clocks are early
(RSZ-0075, no buffering of those nets helped). After the reroute the flow
read +4.5 ps of setup and +7.3 ps of hold; the final database read the
same. The command's ``slack`` and ``clocks`` checks then ran alone on run
16's final database:

.. code-block:: text

   setup/func/SS         pass 0.004516 ns, hall_valid to _119834_/ENA
   output_setup/func/SS  pass 0.052768 ns, u_regport.reset_local$_DFF_P_/QN to gyro_ready
   hold/func/SS          pass 0.01037 ns, line_row[8] to u_lineseq.row_in[8]$_DFF_P_/D
   port_skew/func/SS/clk pass 0.030436 ns (at most 0.04545), u_reset_sync.synchronized$_DFF_PN1_/CLK
                         at 0.3704, mean 0.34; 0 of 285 port registers over
   slew/func/TT          pass 43.343 ps (at most 60)

Both checks failed only on the pending rows for slack and port skew, which had
nothing left under them, so those rows were removed. The output path to
``gyro_ready`` gained 17.6 ps over run 14 from the 12 ps setup margin. The
closest path is now ``hall_valid`` into the servo's leaf clock gates, at
+4.5 ps.

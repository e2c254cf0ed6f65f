Run 31: the recovery with the second ECO round in its own session
=================================================================

Run 31 is ``make signoff`` in a clean clone of commit 0e3ea6a, from an
empty build folder and with no restart: run 30's flow with the ECO's second
hold round moved into a session of its own (``flow/eco_hold.tcl``). The
ECO's first reroute again left hold at -8.9 ps, and the second round added
13 hold buffers and routed 67 nets again, ending at +1.8 ps of hold and
+21.6 ps of setup on its own extraction.

The command failed ``routing``, ``lvs`` and ``drc`` as in run 30, inside ``make
signoff`` and in the ``--record`` and ``--release`` runs on the same build:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS
   FAIL  routing      5 of 17 items passed
           fail rules/Corner_Spacing/M3: 3407 in .../routing/violations.txt
           fail rules/Corner_Spacing/M2: 348 in .../routing/violations.txt

So the second detailed route in one session was not the cause that run 30
suggested. Runs 28 and earlier routed clean with the same router settings;
what runs 30 and 31 add to the routed database is about 800 HBxp67 delay
cells, the kit's xp cells that the platform bars, and the reordered scan
links. Which of them the violations sit on was not traced before the
session ended; the first errors that the kit's deck lists lie between x 97
and 105 um and y 84 and 92 um. That region of the final database holds no
delay cell: 857 filler cells, 91 AO21x1, 45 scan flops, 44 AND3x1 and a few
others, so the delay cells are not shown to be the cause either. The ``drc`` check failed too (17350 V1 enclosure errors by
the kit's deck). The three items stand in ``signoff/pending``.

Our own checks, run on the final database beside ``make``: clock tree,
cell shares, scan flush, power ratios and hold buffers pass. The floorplan,
four-state, IR-group and views checks of ``make signoff`` had not run when
the session ended.

Figures
-------

====================================  ====================  ====================
Figure                                Run 28                Run 31
====================================  ====================  ====================
setup and hold (sign-off)             +4.1, +12.5 ps        timing checks pass
insertion at SS, nominal, derated     323.6, 339.8 ps       306.2, 321.6 ps
skew at SS                            75.0 ps               73.5 ps
hold buffers in the final database    5,933                 826
cells placed                          69,993                65,506
SLVT share                            2.2%                  1.7%
flops behind clock gates              99.4%                 98.6%
8K60 cells at SS                      6.0038 mW             4.4942 mW
idle cells at SS                      0.8579 mW             0.6373 mW
idle of 8K60 at SS                    14.29%                14.18%
4K30 cells at SS                      1.5047 mW             1.1247 mW
4K30 of 8K60 at SS                    25.06%                25.03%
longest scan chain                    278 flops             327 flops
====================================  ====================  ====================

Power by part at SS, in uW:

=====================  ========  ========  ========  ========
Part                   8K60 r28  8K60 r31  idle r28  idle r31
=====================  ========  ========  ========  ========
always-on tree         123.9     94.0      123.9     94.0
trees below gates      2,219.3   847.8     155.1     40.8
sequential             1,594.8   1,603.5   110.1     111.2
combinational          1,921.3   1,817.2   390.8     316.2
all cells              6,004.2   4,494.3   858.0     637.3
=====================  ========  ========  ========  ========

Against the job's goals: 8K60 at most 5.40 mW, idle at most 0.75 mW and at
most 2,324 hold buffers are met on this database; idle at most 14.0% of
8K60 is missed at 14.18% (the specification's 15% is met). None of these
is a release figure, since the routed database fails sign-off.

Cause, found in run 32
----------------------

The ECO wrote its database after extraction, which drops the router's
patches (commit 9ad5c03 moved the write behind ``extract_parasitics``). The
database written before extraction passes ``routing``, ``drc`` and ``lvs``
(``runs/r32_eco_extraction.rst``).

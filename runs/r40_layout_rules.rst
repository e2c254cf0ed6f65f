Run 40: release 1.5, the clock pin and the stack pads drawn to the kit's rules
================================================================================

Release 1.4's compute clock pin, which ``flow/floorplan.tcl`` drew 0.192 by
0.048 um, breaks a rule that the command's deck checks::

   M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width

The pin sits at (0.000, 65.196) um, and the deck reads 56 of the die's 280
windows a run, so it shows the pin only when its draw covers the west edge,
as that of ``--seed 4`` does. The other 361 pins are 0.024 um tall.

The deck also leaves out part of the kit's spacing tables. In the M1 to M3
table (ASAP7 PDK Design Rule Manual, section 3.12) the gap between two edges
depends on both lengths: 18 nm between long edges, 25 nm from an edge of
36 nm or less to a long one, and 27 or 31 nm between two short edges. The
deck tests the short-edge rows only on polygons that have no long edge, so
a wire's tip, or the short side of a pad, next to a long wire is never
measured. The M8 and M9 table (section 3.18) is coded the same way.

What changed
------------

- The clock pin is 0.192 by 0.024 um, on the same track.
- ``scripts/short_edge_gaps.py`` measures every short-edge row of M1 to M3
  and of M8 and M9 over the whole die with KLayout's edge checks. On M1 it
  judges only gaps that touch the top cell's own metal outside the standard
  cells, because the kit's cells break these rows among themselves.
  ``make short-edge-gaps`` runs it on the final GDS and ``make signoff``
  with our other checks. ``make ci-gaps-case`` (in ``make ci``) writes a case
  with one gap 0.5 nm inside each of six rows and a clean twin at the
  bounds. The bad case must report exactly those six rows and the clean
  one none.
- Each M2-to-M9 stack on the rails has an M3 pad 142 by 34 nm from pdngen.
  Its 34 nm sides are short edges, and the router, which has only the
  technology LEF's 18 nm, can pass them closer than 25 nm. A stock block
  routed on this machine (the flow's own example design) showed eight such
  gaps of 21 nm, all between a stack pad and a signal wire. ``flow/pdn.tcl``
  now draws each of the 14,076 pads 38 nm tall, so that its sides are long
  edges.

Results
-------

Every stage was built by ``make`` from an empty build folder at commit
f988648. The command gave SIGNOFF PASS with ``--record`` from a clone of
that commit (27 checks) and with ``--release`` from a clone of befa517,
which adds the pending row (29 checks, the locked limits and ``record``
among them). Our checks all pass (``runs/excerpts/r40_own_checks.txt``).

=======================================  ====================  ====================
Figure                                   Run 39                Run 40
=======================================  ====================  ====================
clock pin height                         0.048 um              0.024 um
drc, default draw and seeds 1 to 4       default draw only     pass, each draw
short-edge gaps, whole die               not measured          0
setup at SS                              +6.0 ps               +6.0 ps
hold at FF, TT, SS                       +2.2, +8.6, +14.7 ps  +2.3, +7.2, +13.6 ps
scan setup at SS                         +422.0 ps             +434.9 ps
port skew at SS, TT, FF                  32.1, 36.2, 38.5 ps   34.0, 38.0, 40.3 ps
clock-pin slew at TT                     41.4 ps               42.3 ps
insertion delay, skew (SS)               324.6 ps, 65.3 ps     324.8 ps, 66.9 ps
static IR drop                           1.55%                 1.55%
idle, 4K30 power (share of 8K60)         14.96%, 25.67%        14.99%, 25.69%
cells, area                              65,663, 8,669.5 um2   65,654, 8,668.8 um2
=======================================  ====================  ====================

On run 40's routed database, before the ECO stage, the check found two gaps
of 24 nm, each between the tip of a signal wire and the top of a grown pad,
where the 34 nm pad would have left 26 nm. The final GDS, after the ECO
and leakage stages' reroutes, has none.

A second build from the same commit with the pad growth taken out of
``flow/pdn.tcl`` (a trial, not kept) shows what the growth mends. On its
detailed route the check reports 1,518 gaps of 19 nm, each between the
34 nm side of a stack pad and a signal wire on the next M3 track::

   SHORT EDGE GAPS: M3.S.2  25 nm   short to long      1518 markers
     M3.S.2 19.0 nm at 185.670 97.723 185.689 97.757
     M3.S.2 19.0 nm at 164.070 97.993 164.089 98.027

Its final GDS still has 1,468 of them. About a third of the pads (4,369)
lie 19 nm from their neighbouring track, because the M9 straps' pitch of
4.8 um is not a whole number of M3 tracks. Run 39's power grid and routing
rules are those of this trial, so its GDS most likely had gaps of this
kind. It was not measured here, since its build is no longer on this
machine.

=======================================  ====================  ====================
short-edge gaps (M3.S.2)                 pads 34 nm (trial)    pads 38 nm (run 40)
=======================================  ====================  ====================
after the detailed route                 1,518 (sides, 19 nm)  2 (tips, 24 nm)
final GDS                                1,468                 0
=======================================  ====================  ====================

What stays open
---------------

- The growth moves each pad's top and bottom edge 2 nm toward the wire
  tips above and below it, and the router holds a tip only 18 nm from a
  long edge. Only the check shows that no tip came within 25 nm, and a
  later route can leave such a gap again.
- The command's deck still reads a fifth of the die a run. Four more seeds
  passed here, which leaves windows unread. The row in ``signoff/pending``
  records this and the deck's short-edge rows, with our check standing in.
- Idle power now passes by 0.01 points.

Run 32: the ECO database written before extraction
==================================================

Runs 30 and 31 failed the command's ``routing``, ``drc`` and ``lvs`` checks
with thousands of markers that the router had not reported. The cause was
in ``flow/eco_reroute.tcl``. Since the ECO's reroute became a procedure
(commit 9ad5c03), it ran ``extract_parasitics`` straight after
``detailed_route``, and ``flow/eco.tcl`` and ``flow/eco_hold.tcl`` wrote
``5_3_eco.odb`` only after it returned. Extraction drops the router's
patches, the small metal pieces that it adds for minimum area and via
enclosure, and the command's layout notes (routing section) say to write
the database before it. Release 1.1's ECO wrote its database first, and
the route and final stages still do. Run 31's own sign-off report said so,
in a note that we did not read at the time:

.. code-block:: text

   FAIL  routing      5 of 17 items passed, 1183 s
           fail rules/Min_Area/M2: 15206 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The markers match that cause. M2 minimum area and V1 enclosure by M2 come
at about one per via-in-pin, and the corner-spacing markers sit where a
patch would have filled a notch. The nine wires missing from the GDS are
the same lost pieces, seen from the GDS side.

Fix
---

Each round's ``reroute`` now writes the database right after
``detailed_route`` and the antenna check, before extraction (commit
bd0cf84). Round 2 runs only when round 1 leaves hold failing, so round 1's
database must be sound on its own, and it is written the same way.

Run 32 restarted the build of run 31 from the ECO stage on its saved route
database. The content stamps reran only the ECO. Its two rounds repeated
run 31 (217 cells new, moved or resized and 364 nets rerouted in round 1,
hold at -8.9 ps after it, 67 nets in round 2), and ended at +21.6 ps of
setup and +1.8 ps of hold on the ECO's own extraction. The command was
then run with ``--only`` and its own ``--out`` on four databases:

- run 31's route stage database, before any ECO: ``routing`` passes, so
  the delay cells, the spares, the reordered scan links and the resized
  tree buffers route clean;
- run 32's database after ECO round 1: ``routing`` passes;
- run 32's database after round 2, the ECO's output: ``routing`` passes;
- that database after the final stage's fill and the GDS stream:
  ``routing``, ``drc`` and ``lvs`` pass.

Each of these runs failed only the pending rows under which nothing failed
any more (``runs/excerpts/r32_routing.txt``). The rows were then removed.
The leakage stage in between only swaps masters of equal footprint, so
it was not judged separately here. The clean build of the same flow judges
it with everything else.

Before and after
----------------

The command's items, by rule and layer. Run 31 is the final database of
``make signoff``; run 32 is the ECO's output with the final stage's fill
and the GDS. The kit's deck ran on the same 56 of 280 windows in both.

=====================================  ==========  ==========
Item                                   Run 31      Run 32
=====================================  ==========  ==========
routing Min_Area M2                    15,206      0
routing Min_Area M3                    709         0
routing Min_Area M4                    608         0
routing Min_Area M5                    809         0
routing Min_Area M6                    2           0
routing Corner_Spacing M2              348         0
routing Corner_Spacing M3              3,407       0
routing Corner_Spacing M4              511         0
routing Corner_Spacing M5              173         0
routing Corner_Spacing M6              2           0
routing Lef58EolKeepOut M2             3           0
routing Metal_Spacing M2               1           0
drc V1.M2.EN.2 (V1 enclosure by M2)    17,350      0
drc M3.S.6 (M3 corner to corner)       875         0
drc M2.S.6 (M2 corner to corner)       107         0
drc V1.S.3 (V1 corner to corner)       6           0
drc and lvs gds/wires                  9 missing   0
lvs opens and shorts                   0, 0        0, 0
=====================================  ==========  ==========

What was not checked here: run 32 did not run the leakage, views or our
own checks. Those run in the clean build of the release commit.

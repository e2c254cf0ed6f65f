Run 25: the residual branch's late tail, and a trial on a stale tree
====================================================================

Run 25 is the study of run 24's latest sinks and a trial of the fix in the
working build folder. The trial's figures are void, for the reason below.

Where the tail arises
---------------------

``make clock-tree-check`` was run on run 24's databases, with
``CLOCK_TREE_DATABASE`` naming each stage and ``CLOCK_TREE_PARASITICS``
choosing the flow's placement estimate or the stage's extracted SPEF:

==========================  =============  ===============  ===============
Database                    Parasitics     Residual latest  Residual spread
==========================  =============  ===============  ===============
``4_cts.odb``               placement      317.1 ps         48.4 ps
``4_2_cts_repair.odb``      placement      317.1 ps         48.3 ps
``5_3_eco.odb``             extracted      341.3 ps         72.3 ps
``6_final.odb``             placement      317.0 ps         48.3 ps
``6_final.odb``             extracted      341.2 ps         72.2 ps
==========================  =============  ===============  ===============

On the same estimate the final database equals the tree stage, so no cell,
move or swap after the tree adds delay. The 24 ps come from the routed
wires. The extraction of ``5_route.odb`` and ``5_4_leakage.odb`` inside the
check left 1,217 clock drivers unannotated, so those two rows were not
obtained.

Pin by pin on the path to ``u_residual.oldest[2]`` (SS, late rise, same
database):

================================  ==========  ==========
Pin                               Estimate    Extracted
================================  ==========  ==========
``clkbuf_2_1_0_clk_residual/Y``   172.3 ps    177.8 ps
leaf gate ``_117683_/CLK``        181.3 ps    202.7 ps
leaf gate ``_117683_/GCLK``       208.1 ps    233.3 ps
``clkbuf_leaf_0__061091_/Y``      318.8 ps    348.2 ps
================================  ==========  ==========

The step is the branch net ``clknet_2_1_0_clk_residual``: 12 leaf gates
over 20 by 44 um, 100 um of wire on M4 and M5, and 24.9 ps of wire delay
to ``_117683_`` where the estimate gives 9.0 ps. The slower edge then adds
about 4 ps in the gate. ``_117683_`` is one enable's gate with 281
registers spread over 116 by 59 um, so its own tree has three buffer levels
where the other branches' gates have two. Five more gates of other units
span over 100 um.

The fix
-------

The tree stage now splits every leaf gate whose registers span more than
60 um (width plus height), or number more than 150, in halves across the
longer side until each part fits, and gives each part a copy of the gate at
its centroid, on the same clock and enables. On run 24's placement it split
20 gates into 40 more copies, and the tree stage's own estimate of the
latest sink fell from 335.1 ps to 308.3 ps.

The tree check now also fails a derated insertion over 350 ps; on run 24's
final database it fails on 358.2 ps.

Why the trial is void
---------------------

The split reused a variable that held the tree stage's output path, so the
stage wrote its database to a file named after a net and left
``4_cts.odb`` untouched. The build folder still held a tree database from
an earlier session, older than the RTL's last change, and the later stages
read it. The command's ``equiv`` check caught it: 13 registers of the line
sequencer had the names of the older RTL. The variable is renamed in
commit ddcb93a, and the stage, run again alone, wrote its database with the
copies in place (308.3 ps latest sink).

A stage whose tool writes nothing still leaves an older database in place.
Removing the target before each stage's tool runs would make such a stage
fail; that change to the Makefile is not made yet.

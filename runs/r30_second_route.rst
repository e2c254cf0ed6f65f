Run 30: the recovery to the end, and a second route in one session
==================================================================

Run 30 is ``make signoff`` in a clean clone of commit 9d50261. It ran to the
end. Every check of ours passed, but the command failed ``routing``, ``drc``,
``lvs`` and ``record``:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS
   FAIL  routing      5 of 18 items passed
           fail rules/Min_Area/M2: 15282 in .../routing/violations.txt
           fail rules/Corner_Spacing/M3: 3419 in .../routing/violations.txt
   FAIL  drc          2 of 7 items passed
           fail rule/V1.M2.EN.2: 17406 of 'enclosure of V1 by M2 on one side : 5nm'
           fail rule/M3.S.6: 834 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   FAIL  record       16 of 18 items passed
           fail cell_area_um2: 8532, recorded as 9095.4 (within 182)
           fail power_mw: 28.998, recorded as 30.435 (within 0.609)

The ECO's first reroute left hold at -8.9 ps, as in run 29, so its second
round repaired 13 more endpoints and routed the changed nets again, in the
same OpenROAD session. That second detailed route reported no violation,
yet the routed database that sign-off read holds over 21,000 router rule
violations and its GDS misses eight wires. Every earlier run routed once in
each session. Commit 0e3ea6a moves the second round into a session of its
own (``flow/eco_hold.tcl``). The ``record`` misses are the recovery itself
and are recorded again from the release run.

Figures
-------

The timing, tree and power figures below are read from the extraction of
that faulty routing, so they preview the recovery and are not release
figures.

====================================  ==============  ==============
Figure                                Run 28          Run 30
====================================  ==============  ==============
setup at SS (sign-off)                +4.1 ps         +6.0 ps
hold at FF (sign-off)                 +12.5 ps        +2.8 ps
port skew at SS, TT, FF               25.9, 24.7,     23.3, 22.7,
                                      31.8 ps         25.7 ps
clock-pin slew at TT                  52.3 ps         50.7 ps
insertion at SS, nominal, derated     323.6, 339.8    306.4, 321.7
skew at SS                            75.0 ps         73.4 ps
hold buffers in the final database    5,933           826
cells placed                          69,993          65,506
cell area                             9,095.4 um2     8,532.0 um2
SLVT share                            2.2%            1.6%
flops behind clock gates              99.4%           98.6%
8K60 cells at SS                      6.0038 mW       4.4928 mW
idle cells at SS                      0.8579 mW       0.6345 mW
idle of 8K60 at SS                    14.29%          14.12%
4K30 cells at SS                      1.5047 mW       1.1245 mW
4K30 of 8K60 at SS                    25.06%          25.03%
longest scan chain                    278 flops       327 flops
====================================  ==============  ==============

The flops behind clock gates now count the 50 spare flops, whose clocks
are tied low. Power by part at SS, in uW:

=====================  ========  ========  ========  ========
Part                   8K60 r28  8K60 r30  idle r28  idle r30
=====================  ========  ========  ========  ========
trunk                  38.2      36.8      38.2      36.8
always-on tree         123.9     93.6      123.9     93.6
root gates             15.7      15.5      7.5       7.5
leaf gates             68.3      58.3      11.1      11.1
trees below gates      2,219.3   847.0     155.1     40.8
delay buffers          5.5       4.1       4.0       2.6
reg_clk tree           17.3      17.3      17.3      17.3
sequential             1,594.8   1,604.7   110.1     113.3
combinational          1,921.3   1,815.7   390.8     311.5
all cells              6,004.2   4,493.0   858.0     634.5
=====================  ========  ========  ========  ========

Leakage by flavour at idle, in uW (clock network, other cells):

======  ======  =============  ===========
Flavor  Cells   Clock network  Other cells
======  ======  =============  ===========
SLVT    1,054   36.0           67.1
LVT     10,530  9.7            187.2
RVT     53,922  5.2            103.8
======  ======  =============  ===========

Hold buffers by class on the final database with its SPEF (each chain under
its endpoint of least slack):

===========================  ========  ========
Class                        Run 28    Run 30
===========================  ========  ========
scan shift, one branch       2,308     76
scan shift, across branches  1,286     129
register, across branches    1,130     307
input ports                  525       143
SRAM inputs                  319       134
register, one branch         214       10
scan input ports             147       26
scan enable                  4         1
===========================  ========  ========

Cause, found in run 32
----------------------

The ECO wrote its database after extraction, which drops the router's
patches (commit 9ad5c03 moved the write behind ``extract_parasitics``). The
database written before extraction passes ``routing``, ``drc`` and ``lvs``
(``runs/r32_eco_extraction.rst``).

Run 22: trial of the control branch
===================================

Run 22 is the first build of the control-branch RTL (commit 4b44a81 with the
tree script of a001368), made with ``make cts`` in the working build folder
and the later stages run one by one from the same scripts, to measure the
power before a closing run. Its outline is not the frozen one: the
floorplan still sized the core from the cells, which the change made 56 um2
smaller, so the core came out at 188.73 x 125.82 um. The floorplan now keeps
the frozen 189.11 x 126.09 um. The tree swapped leaf gates and their trees
to LVT only, not yet to RVT.

What changed against run 21
---------------------------

The control gate stops the clock of the servo, logger, register file and
register port between samples, and the time base clocks its upper 28 bits
once every 16 cycles. The tree put every leaf gate more than 20 ps before
the latest sink into LVT with its tree, 186 of the 192, and the ``reg_clk``
tree's clock buffers into BUFx6f LVT.

.. code-block:: text

   CTS: 4 root gates as ICGx8DC_ASAP7_75t_SL, 192 leaf gates as ICGx4_ASAP7_75t_SL
   CTS: branch always-on, 42 registers, 0 SRAM clock pins
   CTS: branch control, 34 registers, 2 SRAM clock pins
   CTS: latest leaf gate sink 321.7 ps, 186 leaf gates and 793 tree buffers in LVT
   CTS: latest sink 327.8 ps

Figures
-------

=====================================  ==============  ==============
Class                                  Run 21          Run 22
=====================================  ==============  ==============
setup after the leakage stage (flow)   +10.4 ps        +12.0 ps
hold after the leakage stage (flow)    +8.7 ps         +9.2 ps
insertion delay at SS, nominal         319.2 ps        328.3 ps
skew at SS, nominal                    57.5 ps         67.7 ps
cells placed                           71,509          71,035
SLVT share                             2.0%            2.5%
flops behind clock gates               98.3%           99.2%
router violations                      0               0
8K60 cells at SS                       6.63 mW         5.70 mW
idle cells at SS                       1.77 mW         0.99 mW
idle of 8K60 at SS                     26.71%          17.45%
4K30 of 8K60 at SS                     35.93%          27.74%
=====================================  ==============  ==============

The idle power fell by 0.78 mW and the full load by 0.93 mW, so the ratio
is still 2.45 points over the limit. The breakdown at idle, uW:

.. code-block:: text

   part                 cells internal_uw switching_uw leakage_uw   total_uw
   trunk                    2       19.5       17.2        0.6       37.3
   always-on tree          11      100.6       64.1        2.0      166.8
   root gates               4        5.2        0.0        2.3        7.5
   leaf gates             192        3.2        0.1        9.8       13.0
   trees below gates      837        2.4        0.8      178.4      181.6
   delay buffers          191        4.4        2.1        0.4        6.9
   reg_clk tree            23       27.2        7.3        2.6       37.1
   sequential            6471       70.6        0.6       58.6      129.8
   combinational        63304        6.4        4.9      402.8      414.1
   cells                                                            994.1

Leakage is now two thirds of the idle power: 0.18 mW in the LVT trees
below the leaf gates, and 0.40 mW in the logic, of which 0.15 mW is in the
1,763 SLVT cells that the leakage stage could not swap without eating the
ECO's margins. Of the clock that still runs, the always-on tap's tree is
three BUFx24 SLVT (73 uW) for a handful of leaf gates, and the ``reg_clk``
tree kept five BUFx24 SLVT, because its balancing buffers are named
``delaybuf_*`` and the swap looked only for ``clkbuf_*``.

What followed
-------------

Leaf gates more than 40 ps before the latest sink now go to RVT with their
trees (20 nW for a BUFx24 against 135 nW in LVT), which on this placement
took 178 gates and 574 tree buffers. The always-on tap's tree, the tap and
the register feed went to BUFx12 LVT, the ``reg_clk`` balancing buffers to
BUFx6f LVT, and the line row register now loads only with ``line_blank``.
Run 23, the closing run, has all of these and the frozen outline.

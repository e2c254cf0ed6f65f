Run 1: first placement at full size
===================================

The whole RTL (two remap lanes) went through synthesis, the floorplan, the
power grid, scan insertion and placement for the first time, with the clock
at 0.909 ns from the start. The flow and RTL were those of commit 38098d5,
except that the RTL predates the widening of ``RECIP_X``, which touches no
long path. Timing is at SS with ideal clocks, scan flops and clock gates in,
5% derates and 27 ps of setup uncertainty.

What the tools said
-------------------

.. code-block:: text

   FLOORPLAN: cells 8240 um2, taps 116 um2, macros 4448 um2, core 188.62 x 125.82 um
   Design area 13578 um^2 57% utilization.
     Timing Repair Buffer                  14745    1275.12
     Sequential cell                        6468    2357.64
     Total                                 75424   13706.68
   wns max -178.4
   tns max -46187.5
   Endpoint: u_grid.u_top_dy.product_0[21]$_DFFE_PP_   -178.4   slack (VIOLATED)

Diagnosis
---------

Negative endpoints, grouped by unit, with the worst slack of each group:

=================================  =========  ===========
Group                              Endpoints  Worst (ps)
=================================  =========  ===========
grid interpolation products        121        -178.4
remap lanes                        218        -144.9
residual shared multiplier         40         -141.7
grid node interpolation            45         -124.1
servo angle update                 78         -109.4
servo multiply-accumulate          67         -106.7
residual divider                   11         -96.0
=================================  =========  ===========

The misses are spread over every multiplier of the design, not one stage.
The worst path is a 17 by 6 bit slice product: about 30 logic levels and
980 ps from the fraction register, of which 140 ps is the buffer tree of a
fraction register that synthesis shares between the x and y blends. The same
stage, synthesized alone with the same ABC script and read with ideal wires,
arrives at 613 ps. The stage placed no repair beyond ``repair_design``, so no
path was sized or restructured for setup.

An earlier pass of this run timed ``scan_en`` at 1.1 GHz, which gave
-1,236 ps through a chain of slew buffers on its 6,464 loads. ``scan_en`` and
``test_mode`` now stay free in the flow for repair and are timed in the scan
mode only.

Hold misses at the fast corner are 12 ps at the warp-line SRAM inputs, as
expected before the tree and hold repair.

Sizing
------

The architecture sets the lane count within 2 to 4 to come nearest 50,000
placed cells. At the minimum of two lanes the first placement holds 75,424
cells (4,018 of them taps and 14,745 repair buffers), already 50% over the
estimate, and each further lane adds about 8,200 to 9,600 synthesized cells
(from a synthesis of the lane module alone). Two lanes is therefore the nearest, and the
count stays well inside the 100,000-cell ceiling of the limits.

What followed
-------------

Setup repair was added to the placement stage, so that the RTL is judged on
repaired paths as the tree stage will repair them, and a second synthesis
with ABC's delay-driven mapping script was started beside it.

Run 11: leaf buffers moved to their registers, stopped at global route
======================================================================

``make signoff`` was started from an empty build folder with run 10's two
fixes: flops named after the wire they drive in synthesis, and a tree stage
that moves every leaf buffer standing more than 10 um from the centroid of
its registers to that centroid, ahead of balancing. It was stopped during
detailed routing, once global route had shown the result.

What the tools said
-------------------

.. code-block:: text

   CTS: 28 leaf buffers moved to their registers
   CTS: 621 leaf buffers, latest 390.0 ps, 524 delay buffers at 34 ps a step
   CTS: 621 leaf buffers, latest 390.0 ps, 442 delay buffers at 28 ps a step
   After repair (tree)                  wns max -4.0    tns max -12.7
   Global route, after repair           wns max -27.4   tns max -133.6

   Startpoint: hall_valid (input port clocked by clk)
   Endpoint: _119837_ (rising clock gating-check end-point clocked by clk)
                      412.0  412.0   clock network delay (propagated)
                      500.0  912.0 ^ input external delay
                      193.6 1102.6   clock network delay (propagated)
                      -47.7 1027.9   library setup time
                            -27.4   slack (VIOLATED)

Diagnosis
---------

A moved leaf buffer takes the long wire on its input, so it comes later, and
the leaf balancing pads every other leaf to the latest one: the latest leaf
went from 369 ps in run 10 to 390 ps. The port budgets count from the mean
register arrival, which rose from 334 ps to 412 ps, while a leaf gate's own
clock pin stays early (194 ps). The paths from ``hall_valid`` into those gates'
enables lost the difference. With a 25 um threshold four buffers moved and
the latest leaf still came at 390 ps.

What followed
-------------

The tree stage went back to run 10's. The 17 clock pins over 55 ps at SS in
run 10 (on two leaf nets) are now mended in the ECO stage instead, where the
routed slew is known: each such group of pins gets a BUFx12f at its centroid,
and the stage's repair then takes up the added clock delay.

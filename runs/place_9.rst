place_9: lane placement in routability mode
===========================================

route_3 found the global route of the lane placement overflowing by 2,480, two
thirds of it vertical on Metal2 in the core column east of x = 1,500 um, where
global placement packs 41,299 cells at its target density of 0.62. A trial in a
scratch copy with ``-routability_driven`` left 673 instead of 2,139 on the
placed design. ``flow/global_place.tcl`` now places in that mode, and
``make place`` was rerun in build/mmr_frontend with twelve threads.

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 1.0713
   [INFO GPL-1014] Final placement area: 2254005.31 (+3.30%)

Placed setup slack at the slow corner, ideal clocks:

========== ========= ========== =========
clock      period    lanes_1    place_9
========== ========= ========== =========
core_clk   8.000     +0.046     +0.111
axi_clk    16.000    +0.619     +0.595
rx_clk0    12.799    -0.055     +2.570
rx_clk1    12.799    -0.020     +2.923
rx_clk2    12.799    +0.173     +2.912
rx_clk3    12.799    +0.454     +2.389
========== ========= ========== =========

``make flow-ci`` passed on it: the flow's checks in both modes,
check_floorplan and the early sign-off. The clock tree and the global route
were not rerun on this placement, so its routed overflow is not yet known.

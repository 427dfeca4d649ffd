route_3: global route of the lane placement, stopped
======================================================

``flow/route.tcl`` read ``5_cts.odb`` of cts_3 (116,895 routed nets). CUGR left a
wire overflow of 2,480, with its bottleneck on Metal4 at the east core edge as in
route_1 and route_2:

.. code-block:: text

   Total wire overflow:   2480
   Min resource:          -23.011111111111113
   Bottleneck:            (3, 410, 83)

The script now takes the overflow from the router's report and stops before
antennas, fill and the detailed route unless it is zero, so no routed database,
GDS or layout picture exists. Timing on global-route parasitics, before any
repair:

========== ======== ======== ======== ========
clock      setup    hold     setup    hold
           slow     slow     fast     fast
========== ======== ======== ======== ========
core_clk   +0.120   +0.004   >+0.5    -0.148
axi_clk    >+0.5    +0.308   >+0.5    +0.094
rx_clk0    +0.047   -0.027   >+0.5    -0.024
rx_clk1    -0.199   -0.085   >+0.5    +0.023
rx_clk2    +0.281   +0.036   >+0.5    +0.018
rx_clk3    +0.123   -0.137   >+0.5    +0.021
========== ======== ======== ======== ========

Against route_2 (``core_clk`` -1.203 ns), setup is nearly met. Setup misses total
-1.2 ns and hold misses -0.07 to -5.3 ns per clock, on few endpoints.

Cause
-----

CUGR writes no congestion map, so FastRoute routed the same database for one
(0.1 adjustment on every layer, three rip-up rounds, 46,700 overflow). Nearly all
of it is vertical and on Metal2, where the cell pins are. Overflow per 300 um
square, north at the top:

.. code-block:: text

   y \ x     0   300   600   900  1200  1500  1800  2100  2400  2700
   1500    237   417  1187   638   653  1522  1261  1002   662   199
   1200    297   286   564   349   460  1108  1105  1091  1063   752
    900     55    70   589   115   176  1024  1022   984   920   727
    600    349   307   677   386   454   894   993   843   706   422
    300    305   200   389   308   318   692   613   605   518   219

Two thirds lies east of x = 1,500 um, where the east channel, the east ends of
the lanes and the core column meet. The core column holds 41,299 cells in
767 um at a padded density of 0.62, the least the placer found feasible there,
and every beat, descriptor and AXI bus leaves it northwards. The channel between
the SRAM columns and its mouths in each lane (x = 600 to 900 um) take another
12%. The power grid's via stacks under every TopMetal1 strap remove 13% of
Metal2 to Metal4 everywhere.

Placement trials
----------------

Copies of ``flow/global_place.tcl`` with the changes below were run in scratch
directories, then ``flow/detail_place.tcl``, and CUGR routed the result before the tree:

=================================================== ========= ================= ===========
global placement                                    overflow  wirelength (um)   placed WNS
=================================================== ========= ================= ===========
as committed (lane density 0.55, density 0.62)      2,139     9.42 x 10^6       -0.055
``-routability_driven``                             673       8.61 x 10^6       +0.111
lane density 0.65, density 0.50 (core 1,103 um)     736       9.03 x 10^6       -1.647
both                                                diverged  (GPL-0307)
both, lane density 0.60 and density 0.55            diverged  (GPL-0307)
=================================================== ========= ================= ===========

Both changes help, neither reaches zero, and together the placer diverged, also
at the milder densities. Placed setup (``flow/report_timing.tcl``, functional
mode) improves with the routability-driven placement, and the wider core column
misses ``axi_clk`` by 1.647 ns (not examined).

Open
----

The detailed route waits for a placement without overflow, starting from the
routability-driven one. Antennas, DRC and the layout picture were not reached.

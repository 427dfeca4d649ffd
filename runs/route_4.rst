route_4: clock trees and global route of place_9
================================================

``make route`` with six threads in build/mmr_frontend rebuilt the clock trees
(flow/cts.tcl of cts_3, unchanged) on the routability-driven placement of
place_9 and routed it globally with CUGR. The overflow fell from 2,480 (route_3)
to 847, still not zero, so route.tcl stopped before the detailed route:

.. code-block:: text

   Error: route.tcl, 32 global route overflow 847, no detailed route

Slack on global-route parasitics before any repair (ns):

========== ======== ======== ======== ========
clock      setup    hold     setup    hold
           slow     slow     fast     fast
========== ======== ======== ======== ========
core_clk   +0.101   -0.015   >+0.5    -0.149
axi_clk    >+0.5    +0.273   >+0.5    +0.089
rx_clk0    >+0.5    -0.045   >+0.5    -0.025
rx_clk1    >+0.5    -0.087   >+0.5    -0.048
rx_clk2    >+0.5    -0.307   >+0.5    -0.012
rx_clk3    >+0.5    -0.487   >+0.5    -0.002
========== ======== ======== ======== ========

``make clock-report`` on this tree (placement parasitics) meets every receive
and the AXI domain at both corners, but not ``core_clk`` at the slow corner, and
two SRAM read clocks arrive after their first capture flop:

========== ================ ================
clock      slow ins / skew  fast ins / skew
========== ================ ================
rx_clk0    1.659 / 0.181    0.730 / 0.085
rx_clk1    1.719 / 0.250    0.782 / 0.132
rx_clk2    1.705 / 0.197    0.771 / 0.089
rx_clk3    1.983 / 0.248    0.915 / 0.132
core_clk   2.710 / 0.721    1.395 / 0.473
axi_clk    2.305 / 0.016    0.979 / 0.017
========== ================ ================

``B_CLK`` of P0 is 0.053 ns late at slow and 0.080 ns at fast, and that of E1
0.028 ns at fast. The skew trim of cts_3 was tuned on the lanes_1 placement,
which routability mode changed; the cause on this placement was not examined. Not done: a tree tuned to
this placement, a map of where the 847 remain, and a placement with zero
global-route overflow.

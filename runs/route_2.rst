route_2: detailed route of the DESC_DEPTH 2 design, stopped
==============================================================

``flow/route.tcl`` read ``5_cts.odb`` of cts_2 (116,872 routed nets). CUGR routed
it globally in 11 s with a wire overflow of 1,230, its bottleneck again on
Metal4 near the east edge of the core (``Bottleneck: (3, 410, 83)``). Timing on
global-route parasitics, before any repair:

========== ======== ======== ======== ========
clock      setup    hold     setup    hold
           slow     slow     fast     fast
========== ======== ======== ======== ========
core_clk   -1.203   -0.038   >+0.5    -0.068
axi_clk    +0.496   +0.304   >+0.5    +0.091
rx_clk0    +0.411   +0.310   >+0.5    +0.064
rx_clk1    +0.189   +0.010   >+0.5    -0.030
rx_clk2    >+0.5    -0.133   >+0.5    -0.133
rx_clk3    >+0.5    -0.162   >+0.5    -0.102
========== ======== ======== ======== ========

The setup miss on ``core_clk`` totals -11.2 ns and the hold misses -0.1 to -2.0 ns
per clock, so few endpoints fail. Repair at this stage was not possible in one
session: a second CUGR route stops with ``GRT-0076`` (a repaired net without
guides), and FastRoute's incremental pass over the CUGR routes had not finished
after six minutes.

No antenna violation was found on the global routes. The first pass of the
detailed router took 21 minutes on six threads and ended with 98,790
violations, nearly all shorts on the vertical layers:

.. code-block:: text

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing        0      0   5206      0    128      0    363      0    127      0     79
   Recheck            196      0   3021      0   5515      0   4380      0   1520      0      0
   Short                0    236  13018     66  15169     58  48449      2    895      8    329

   Total wire length on LAYER Metal2 = 717418 um.
   Total wire length on LAYER Metal3 = 2950924 um.
   Total wire length on LAYER Metal4 = 1825531 um.
   Total wire length on LAYER Metal5 = 1544192 um.

The run was stopped in its second pass, so no routed database, GDS or layout
picture exists. At about 20 minutes a pass it could not converge in the time
left. Vertical demand is the cause, as in route_1: every bus leaves at the north
edge and the receive logic of each port is spread over the whole die, so the
core column east of the SRAMs carries far more north-south wire than Metal2,
Metal4 and TopMetal1 hold there. Holding each receive domain to its lane
(placement regions) and a lower placement density in the core column must come
before the next route.

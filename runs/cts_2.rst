cts_2: clock trees on the DESC_DEPTH 2 placement
==================================================

``flow/cts.tcl`` was run unchanged from cts_1 on the placement of place_8 (88,078
logic cells, 1,624 registers per receive domain). ``scan_en`` took 2,386
buffers, the AXI root eleven ``buf_4`` stages (mean arrival 2.29 ns against the
core's 2.46 ns) and hold repair 409 buffers at 356 endpoints.

Clock arrivals at the registers, slow corner, placement parasitics:

========== ======= ========= =========
clock      sinks   latest    earliest
========== ======= ========= =========
core_clk   6831    3.166     2.014
rx_clk0    1624    2.141     1.137
rx_clk1    1624    2.311     0.997
rx_clk2    1624    2.748     1.255
rx_clk3    1624    2.865     1.534
axi_clk    98      2.304     2.286
========== ======= ========= =========

Slack after repair, placement parasitics:

========== ======== ======== ======== ========
clock      setup    hold     setup    hold
           slow     slow     fast     fast
========== ======== ======== ======== ========
core_clk   +0.256   +0.142   >+0.5    +0.076
axi_clk    >+0.5    +0.280   >+0.5    +0.081
rx_clk0    +0.406   +0.171   >+0.5    +0.089
rx_clk1    +0.369   +0.077   >+0.5    +0.087
rx_clk2    >+0.5    +0.085   >+0.5    +0.081
rx_clk3    >+0.5    +0.256   >+0.5    +0.079
========== ======== ======== ======== ========

Insertion and skew miss as in cts_1, for the same reason: each receive domain's
registers spread over most of the die.

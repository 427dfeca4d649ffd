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

Shift mode, checked in a session of its own with placement parasitics, misses
hold by -0.378 ns (slow, 51 endpoints) and -0.253 ns (fast, 79 endpoints). Every
one is a D input, which a scan flop does not capture while shifting. The worst
are the first stages of the receive-to-core synchronizers.

``make clock-report`` on this database (one corner a session):

========== ========= ========= ========= =========
clock      slow      slow      fast      fast
           insertion skew      insertion skew
========== ========= ========= ========= =========
rx_clk0    2.064     0.968     1.014     0.481
rx_clk1    2.297     1.311     1.188     0.720
rx_clk2    2.750     1.499     1.353     0.703
rx_clk3    2.873     1.333     1.457     0.646
core_clk   3.149     1.172     1.612     0.730
axi_clk    2.294     0.016     0.978     0.018
========== ========= ========= ========= =========

``B_CLK`` of ``E2`` and ``P2`` arrives 0.053 and 0.163 ns after their earliest
capture flop at the slow corner, and five read clocks are late by up to 0.085 ns
at the fast corner.

Insertion and skew miss as in cts_1, for the same reason: each receive domain's
registers spread over most of the die.

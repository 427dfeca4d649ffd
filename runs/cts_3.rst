cts_3: clock trees on the lane placement
=========================================

``flow/cts.tcl`` was changed and run on the lane placement of lanes_1 (``make place``
and ``make cts`` with eight threads in ``build/mmr_frontend``). Figures are from
``make clock-report`` on ``5_cts.odb`` with placement parasitics, one corner a
session.

Cause
-----

The tree builder balances every sink of a net against the trees behind it. On
``core_clk`` those sinks were the four reader clock gates and the A1 legs of the
five root muxes, and through the legs it saw the receive and AXI trees. It
inserted 95 delay buffers, eleven ``buf_16`` of them ahead of the core registers
(1.2 ns), so that the core flops arrived at 2.9 to 3.3 ns while the gated reader
trees arrived at 2.2 to 2.5 ns:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 95 delay buffers

The SRAM clock pins went to a macro branch of their own in each domain, so the
write clocks arrived 0.72 to 0.78 ns before the lane flops (lanes_1).

Fix
---

* The A1 legs and both SRAM clock pins are disconnected before
  ``clock_tree_synthesis``. The legs go back on the ``buf_16`` beside the
  ``core_clk`` pin afterwards, as before. The latency balancing then inserts one
  delay buffer.
* ``A_CLK`` joins the leaf that clocks most of the SRAM's write registers, or
  the net above it where that leaf already has eight loads. ``B_CLK`` joins the
  net above the leaf of its capture flops, and gets one ``buf_4`` in front of it
  where that still leaves it 0.05 ns ahead of its earliest capture flop (one of
  eight SRAMs).
* Each reader's gated tree also reaches the capture flops at both of its SRAMs,
  up to 1.4 mm west of the reader, and arrived there 0.5 ns after the reader's
  own flops. After the tree, every branch whose latest sink is more than 0.2 ns
  ahead of its clock's latest sink gets a ``buf_4`` in front of it, from the root
  down, in up to six passes (288 buffers).
* Hold repair no longer allows setup violations. With it, a 1.6 ns chain of
  delay cells for the 0.95 ns hold time of ``B_REN`` sat on logic that the
  reader's Gray pointer shares, and ``core_clk`` missed setup by 1.52 ns.

Results
-------

Insertion and skew in ns:

========== =============== =============== =============== ===============
clock      slow, lanes_1   slow, cts_3     fast, lanes_1   fast, cts_3
========== =============== =============== =============== ===============
rx_clk0    1.755 / 0.780   1.810 / 0.207   0.801 / 0.336   0.889 / 0.110
rx_clk1    1.777 / 0.764   1.791 / 0.195   0.816 / 0.324   0.881 / 0.101
rx_clk2    2.236 / 0.789   1.839 / 0.195   1.140 / 0.338   0.894 / 0.094
rx_clk3    2.588 / 0.824   2.330 / 0.422   1.375 / 0.376   1.251 / 0.271
core_clk   3.310 / 1.103   2.567 / 0.584   1.552 / 0.552   1.334 / 0.405
axi_clk    2.576 / 0.017   2.173 / 0.017   1.096 / 0.018   0.927 / 0.018
========== =============== =============== =============== ===============

Every domain meets 2.7 ns and 0.6 ns at both corners. ``core_clk`` has 16 ps
of skew to spare at the slow corner, and its earliest sink is ``B_CLK`` of
``P0`` (1.983 ns).

Every ``B_CLK`` arrives ahead of its capture flops at the slow corner, by 0.055
to 0.428 ns. At the fast corner two arrive after their earliest capture flop,
``P0`` by 0.041 ns (1.019 against 0.978 ns) and ``P1`` by 0.021 ns, because
their clock runs on a long wire whose delay does not shrink with the cells'.
The read path has several nanoseconds to spare at that corner, so this costs no
timing, but the clock report counts both.

Slack after repair, placement parasitics (753 hold buffers):

========== ======== ======== ======== ========
clock      setup    hold     setup    hold
           slow     slow     fast     fast
========== ======== ======== ======== ========
core_clk   +0.137   +0.256   >+0.5    +0.075
axi_clk    >+0.5    +0.273   >+0.5    +0.081
rx_clk0    +0.107   +0.209   >+0.5    +0.075
rx_clk1    +0.111   +0.242   >+0.5    +0.089
rx_clk2    +0.103   +0.201   >+0.5    +0.059
rx_clk3    +0.387   +0.068   >+0.5    +0.080
========== ======== ======== ======== ========

Hold at the SRAM write pins is +0.068 ns (slow, ``P3`` ``A_DIN[29]``) and
+0.059 ns (fast, ``E2`` ``A_ADDR[5]``), at the read ports +0.367 and +0.082 ns.
The read path from ``B_CLK`` to the capture flops has +0.377 ns at the slow
corner. Shift mode, in a session of its own, misses hold by -0.289 ns (slow, 21
endpoints) and -0.095 ns (fast, 17), every one a D input, against -0.378 and
-0.253 ns in cts_2.

Moving each ``B_CLK`` after the passes to the input of the earliest capture leaf
buffer of its SRAM was tried and dropped. The earliest leaf often lies far from
the pin, so ``core_clk`` skew rose to 0.648 ns at the slow corner and four
``B_CLK`` pins came late at the fast corner.

Open
----

* The two ``B_CLK`` pins that are late at the fast corner. The choice of the
  ``B_CLK`` net needs arrivals at both corners, which the tree session reads only
  as the worst of the two.
* ``core_clk`` skew at the slow corner leaves 16 ps, and routing will move it.

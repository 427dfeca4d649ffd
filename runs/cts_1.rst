cts_1: clock trees from the placed design
==========================================

The trees were built by ``flow/cts.tcl`` from the placed design of place_5
(93,850 logic cells, 14,627 scan flops). Figures are clock arrivals at the
registers at the slow corner with placement parasitics, from the port through
the root mux.

The first tree used the tool's settings with clusters of eight, buffers every
100 um and ``sg13g2_buf_8`` at the root. Every receive domain came out between
2.7 and 3.8 ns. Each ``sg13g2_mux2_2`` root mux drove the wire to its tree's root
buffers alone:

.. code-block:: text

   2  0.217  0.684  0.755  14.046 ^ g_port[3].u_rx_clock_mux.u_mux/X (sg13g2_mux2_2)
   1  0.010  0.061  0.317  14.363 ^ clkbuf_regs_1_core_clk/X (sg13g2_buf_8)
   2  0.079  0.080  0.147  14.510 ^ clkbuf_0_g_port[3].u_rx.clock_regs/X (sg13g2_buf_8)
   ...  ten levels of buf_8 at 0.13 to 0.15 ns each

The registers of each receive domain are not held to their lane by placement.
Those of ``rx_clk2`` lie between x = 17 and 2,916 um and y = 13 and 1,880 um, so
each receive tree covers most of the die. The fixes, in order:

* a ``sg13g2_buf_16`` beside each root mux, added after the tree because the tree
  builder does not trace through a buffer;
* 400 um between trunk buffers, a ``buf_16`` at the root and the Metal4 wire
  estimate for clock nets, which are routed on Metal3 to Metal5;
* a chain of eleven ``buf_4`` after the AXI root, which brings ``axi_clk`` from
  0.81 ns to the core tree's mean (2.33 against 2.62 ns). Before it,
  ``u_axi_reset.stage_first/SCD`` missed setup by 0.918 ns from a core lockup
  latch;
* ``scan_en`` (14,632 pins) buffered to a fanout of 8. Case analysis holds it
  constant in both modes, so ``repair_design`` skipped it until the case was lifted;
* the five A1 legs of the root muxes fed from a ``buf_16`` beside the core_clk
  pin instead of the end of the core tree. In shift mode the receive and AXI
  trees hung a whole tree later than the core flops, and hold in shift mode
  missed by 3.04 ns (slow) and 1.40 ns (fast) on 183 synchronizer inputs and
  every output port.

============ ============ ============ ============
domain       first tree   final tree   skew, final
============ ============ ============ ============
rx_clk0      2.71         2.06         0.97
rx_clk1      2.74         2.26         1.20
rx_clk2      3.50         2.80         1.55
rx_clk3      3.77         2.80         1.30
core_clk     3.36         3.24         1.21
axi_clk      0.76         2.33         0.02
============ ============ ============ ============

After the tree, setup and hold were repaired at both corners together (439 hold
buffers, hold margin 0.08 ns). Slack per clock, placement parasitics:

========== ======== ======== ======== ========
clock      setup    hold     setup    hold
           slow     slow     fast     fast
========== ======== ======== ======== ========
core_clk   +0.269   +0.153   >+0.5    +0.078
axi_clk    +0.306   +0.290   >+0.5    +0.088
rx_clk0    >+0.5    +0.171   >+0.5    +0.106
rx_clk1    +0.498   +0.228   >+0.5    +0.100
rx_clk2    >+0.5    +0.093   >+0.5    +0.080
rx_clk3    >+0.5    +0.137   >+0.5    +0.100
========== ======== ======== ======== ========

Shift mode was checked in a separate session only (it is not repaired by the
flow): the worst hold is -0.237 ns at slow and -0.270 ns at fast, on receive-to-core
synchronizer inputs, which do not capture while shifting.

Still open: insertion of the receive domains 2 and 3 and of core_clk exceeds
2.7 ns, and every domain but ``axi_clk`` exceeds the 0.6 ns skew. Both follow the
register spread, which needs the lanes held by placement regions. The SRAM read
clocks of ports 2 and 3 reach ``B_CLK`` up to 0.16 ns after their earliest
capture flop.

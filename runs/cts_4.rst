cts_4: reader trees from the middle of their flops
==================================================

On place_9 the ``core_clk`` tree missed both limits at the slow corner (2.710 ns
of insertion, 0.721 ns of skew, route_4). The arrivals of the clock tree
database of place_10, listed sink by sink, showed why. Each reader's clock gate
sat beside the reader at the east end of its lane, while a quarter of its sinks
are the capture flops at both of its SRAMs, up to 2.5 mm west. The gated tree
ran from the ``core_clk`` pin east to the gate, to the centre of all its sinks
in the core column and back west along the lane, so the capture flops of port 1
were the latest sinks of the domain:

.. code-block:: text

   LATE 2.719 g_port[1].u_reader.class_path[0].capture_data[0]/CLK (10,1164)
     sg13g2_buf_8(69,1164) < sg13g2_buf_8(1485,1054) < sg13g2_buf_16(1485,929) < sg13g2_buf_8(1627,971)
     < sg13g2_buf_8(1665,1168) < sg13g2_buf_16(1325,1171) < sg13g2_slgcp_1(1309,1168) < ... < port:core_clk

Changes to ``flow/cts.tcl``, each tried in a scratch build on the same
placement and judged on global-route parasitics (FastRoute, then
``estimate_parasitics -global_routing``), slow corner:

.. list-table::
   :header-rows: 1

   * - tree
     - latest (ns)
     - skew (ns)
     - note
   * - gate at the middle of its flops, tree builder alone
     - 2.675
     - 0.630
     - placement estimate, not global route
   * - capture spine, every early branch trimmed
     - 2.845
     - not read
     - trim buffers in front of the spine, core_clk setup -0.624 ns
   * - capture spine, spine left untrimmed (route_6)
     - 2.713
     - 1.134
     - spines 0.5 ns early
   * - spine trimmed at its root, a buf_16 driving each gate's tree
     - 2.641
     - 0.566
     - this run


The last is the committed tree:

* each reader's ``clock_gate`` moves to the middle of the flops it clocks,
  before the tree builder runs;
* after the tree, the capture flops' leaf buffers hang on a spine of their own,
  a ``buf_16`` at the gate and one at each SRAM, and the old branches left
  without loads are removed;
* a ``buf_16`` beside each gate drives its tree, since the size-1 gate took
  0.74 ns into those wires at global route;
* early branches are trimmed as before, but a spine only at its root, so that
  both of its SRAMs keep one clock.

At the fast corner on the same parasitics ``core_clk`` spans 0.949 to 1.265 ns,
and every receive domain and ``axi_clk`` stay within 2.0 ns and 0.3 ns at both
corners. The figures on extracted parasitics of the routed design are in
route_7.

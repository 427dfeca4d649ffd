cts_gating_1: clock trees with 1,179 gates
==========================================

The gated RTL was synthesized, placed and given its clock trees by the flow of
this commit at ``THREADS=8``. Synthesis gives 75,149 cells and 1.245 mm2 (the
1.1 RTL: 88,074 cells and 1.328 mm2), 13,391 flops, 1,179 gates and 9,470
flops behind them. The floorplan derives a core of 2,903.04 x 1,814.40 um
(1.600:1) at 51.93% and a die of 2,923.20 x 1,837.08 um (5.370 mm2, against
5.524 mm2 for 1.1). Placement met setup with +0.379 ns at slow in ``func``
before the tree.

Left to the tree builder, each gate became the root of a tree of its own with
two ``buf_16`` levels over its eight flops, and every domain was delayed to its
slowest gate (``core_clk`` 3.41 ns at slow on the first trial). The leaf gates
are therefore kept off the tree builder: each is placed at the centre of its
flops and drives them through a ``buf_8`` beside it (driving eight flops itself,
the gate gave 176 ps of clock slew at typical against the limit of 150 ps),
gates of one tree within 120 um share a ``buf_8``, and these units are hung on
the builder's trees where their arrival best meets the tree's latest flops
(90th percentile), in two passes, the second by the delay that the first
measured. Four trials followed, all on the same placed database:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Trial
     - ``core_clk`` insertion / skew, slow (ns)
     - Readers' gated branches, slow (ns)
     - ``rx_clk3`` insertion, slow (ns)
     - Misses of the clock report
   * - port-stop gates on the tree builder with the reader gates as their
       sinks
     - 4.145 / 2.054
     - 2.83 to 4.15
     - 2.477
     - the builder's latency balance put 41 delay buffers at the
       ``core_clk`` root; ``axi_clk`` 2.945
   * - port-stop gates hung by their delay, reader gates in clusters on
       two branches each
     - 2.914 / 0.800
     - 2.84 to 2.91
     - 2.333
     - core insertion and skew, four reader branches, tree nets of 9 loads,
       clock slew 203 ps on a synchronizer flop at typical
   * - reader gates alone on seven branches
     - 2.792 / 0.678
     - 2.69 to 2.79
     - 2.333
     - core insertion and skew, three reader branches, tree nets of 9 loads
   * - a ``buf_16`` after each port-stop gate, and a dummy load given up
       where a tree net has 9 loads
     - 2.925 / 0.811
     - 2.87 to 2.93
     - 2.333
     - core insertion and skew, four reader branches, clock slew 203 ps on a
       synchronizer flop at typical; no tree net over 8 loads

Two changes then met every limit at the tree stage. The readers' pack and
ready gates take the port-stop enable into their own enable and hang on the
free clock (commit c5db2f0), so no branch is two gates deep, and the tree stage
takes the other way of hanging gates (flow/cts.tcl as now): while the tree is
built each leaf gate's nearest flop stands in for it, so the tree reaches where
the gates are, and afterwards each gate with its ``buf_8`` is hung on a tree net
with room near it whose arrival brings its flops in with the rest of its tree;
flops left early on a trunk or over 0.15 ns of slew get a trim buffer, and the
AXI delay chain stands ahead of the root mux's functional leg. On the same RTL
and placement (``make clock-check`` on ``5_2_cts.odb``, placement parasitics,
``func``):

.. code-block:: text

   clock     corner   sinks   gated  gates  insertion   earliest     skew verdict
   rx_clk0   slow     1626     974    126      2.239      1.863    0.377 pass
   rx_clk1   slow     1626     974    126      2.161      1.887    0.274 pass
   rx_clk2   slow     1626     974    126      2.218      1.899    0.319 pass
   rx_clk3   slow     1626     974    126      2.428      2.139    0.289 pass
   core_clk  slow     6823    5583    675      2.565      2.214    0.351 pass
   axi_clk   slow       98       0      0      2.379      2.369    0.010 pass
   branch port 3 descriptor entries   rx_clk3  slow  306 flops, 306 behind 40 gates, insertion 2.428 pass
   branch reader 0 below its port-stop gate  core_clk slow  64 flops, insertion 2.441 pass

The check passes at slow, typical and fast, with no tree net over 8 loads.
After the tree, setup at slow is +0.094 ns in ``func`` and hold +0.22 ns, and
the worst gating checks on ``core_clk`` at slow are +0.410 ns of setup and
+0.952 ns of hold. These are placement estimates: in 1.1 the route added about
0.4 ns to ``core_clk``, so the routed tree may still miss 2.7 ns. Insertion
under ``scan_clk`` is measured only on the final database and was not.

In the fourth trial the port-stop gates measured 1.44 ns to their latest flop
when they were hung (2.8 ns before the trunk), so they went on later hooks, and
legalization and repair afterwards added 0.2 to 0.3 ns, which left the branches
later than in the third. A fifth trial hangs them by the measured delay plus
0.3 ns, and stopped on an estimator error before its report.

Every receive domain and ``axi_clk`` met 2.7 ns and 0.6 ns from the second
trial on (``rx_clk0`` to ``rx_clk3`` 2.18 to 2.33 ns with 0.21 to 0.36 ns of
skew, ``axi_clk`` 2.41 ns), as did port 3's descriptor entries on ``rx_clk3``
(306 flops behind 40 gates, 2.333 ns). The branch that P2 of the review pointed
to is the one that misses: each reader's gated datapath below its port-stop
gate passes two gates and ends 0.1 to 0.2 ns over the limit, and with it the
core domain's insertion and skew. After the tree of the third trial, setup at
slow is +0.201 ns in ``func`` and hold +0.21 ns; the worst gating checks are
+0.361 ns of setup and +0.946 ns of hold on ``core_clk`` at slow, and +0.832 ns
of hold under ``scan_clk``.

Power on the second trial's database is in power_2 (81.22 mW estimated against
129.97 mW for 1.1 by the same script). The flow was not taken past the tree:
the global and detailed route, extraction, the sign-off run, the hand-off and
the release of 2.0 have not been run.

eco_cut_1: the cut-chain correction on the routed 1.0 database
===============================================================

Cause
-----

Release 1.0 handled a run of express mPackets wrongly when each one is cut by
the ``/S/`` of the next. ``make probe-cut-chain`` (model/probe_cut_chain.py)
ended in ``BENCH FAIL``: on every port the descriptor of the middle frame of a
chain of three carried the first two bytes of the frame after it as its header
vector (port 2: ``c2ff`` where its own bytes are ``ab73``), and that third frame
was delivered.

The descriptor FIFO of each class has one entry at ``DESC_DEPTH`` 2. With
mPackets one word long, the first frame closes from the write controller's snap
stage in the same receive cycle in which the third mPacket's start cuts the
second frame. The first close takes the only entry, so the second frame must
wait, and the specification refuses every later frame of the class while a
descriptor waits. ``refuse_start`` of ``rx_write_ctrl`` looked only at closes
already registered (``closing_valid``, ``waiting_valid``) and at a full FIFO, so
it let the third frame start. That frame then wrote its first word into the
header context of the class, and the waiting descriptor took its vector from
there when it was stored.

The specification said neither that a cut frame closes before the mPacket that
cuts it starts, nor when a freed entry becomes usable to the receive side. Both
were settled in doc/interface.rst (Descriptor FIFOs). The second made the model
stricter than the design: it let a frame start 0.3 ns after the descriptor that
freed the entry transferred, while the design learns of the free entry through
a synchronizer. The model now also runs a late lower variant (doc/
verification.rst, Freed entries).

Fix
---

eco/rtl.patch adds one term to the refusal: a start is refused when a frame
closes from the snap stage while the start cuts the frame being written and
only one entry is left. At ``DESC_DEPTH`` 2 that is the snap close and the write
flag alone. An express end always closes, and a preemptable one stays open on
an mCRC, so each port gains these gates, derived by hand from the patched
logic:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Instance
     - Cell
     - Function
   * - ``g_port[p].u_rx.u_express.refuse_cut``
     - ``sg13g2_a21o_1``
     - ``refuse | snap_valid & writing``
   * - ``g_port[p].u_rx.u_preempt.snap_closes``
     - ``sg13g2_nand2_1``
     - ``!(snap_terminate & preempt_mcrc_match)``
   * - ``g_port[p].u_rx.u_preempt.cut_write``
     - ``sg13g2_and2_1``
     - ``snap_valid & writing``
   * - ``g_port[p].u_rx.u_preempt.refuse_cut``
     - ``sg13g2_a21o_1``
     - ``refuse | cut_write & snap_closes``

Every load of the net ``g_port[p].u_rx.<class>_refuse`` moves to the new
gate's output, and each register output that a gate reads is taken from the
net of its buffer tree nearest the register that has room for one more load
(fanout 8). No register is added, so no clock tree or scan chain changes.

Run
---

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 27cf0ff
(signoff_full_7) built the 1.0 database, whose ``final.odb`` has the same
SHA-256 as signoff_full_6's (3acfe34...), and then ran the ECO stages on it at
eight threads, from 12:53:03 to 13:04:25, 11 min 22 s in all: eco/eco.tcl 6 min
45 s (of which the detailed route of the changed nets 3 min 5 s), the cut repair
2 min 10 s, the final database with extraction 2 min 15 s, the GDS 12 s. The
stage's own lines:

.. code-block:: text

   start: 352146 instances, 117421 nets
   gates added: 16, nets with new pins: 48
   fill cells removed: 18, added: 19
   placement status changed: 0
   nets with a skewed segment, routed again too: 0
   antenna nets after route 1: 0
   drc markers: 0
   (final) drc_markers 0, antenna_nets 0, cut_pairs 0
   (final) setup 0.365 ns, hold 0.064 ns, cell_area_um2 1808204

Each gate stands within 5.3 um of the point between the pins that it joins
(reports/eco.txt lists instance, cell, place and target). Every net with a new
pin is within its limits after the route: slew 0.680 ns at most
(``g_port[0].u_rx.u_express.writing``, fanout 6), fanout 7 at most, setup slack
1.55 ns and hold slack 0.156 ns at least through it at the flow's corners.

The gates were derived by hand from the patched logic and checked by the
sign-off's ``equiv`` check against a synthesis of the corrected RTL by the
frozen script (13,371 of 13,371 registers' next states, 335 of 335 outputs,
2,496 of 2,496 macro inputs equal) and by its ``rtl`` check against the
corrected RTL itself. The unchanged 1.0 netlist fails the same comparison on
576 registers (found on the global-route database while the stage was written).

Before and after
----------------

Sign-off's figures: before is signoff_full_6's database, rebuilt bit for bit in
signoff_full_7 (``signoff run signoff/mmr_frontend.toml``); after is the ECO's
database under signoff/mmr_frontend_eco.toml (release_2 on the same files).
Worst slack in ns, setup side including recovery:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.165
     - +0.165
     - +0.204
     - +0.204
   * - func, typ
     - +1.623
     - +1.623
     - +0.132
     - +0.132
   * - func, fast
     - +2.402
     - +2.402
     - +0.062
     - +0.062
   * - shift, slow
     - +4.952
     - +4.952
     - +0.211
     - +0.211
   * - shift, typ
     - +6.100
     - +6.100
     - +0.114
     - +0.113
   * - shift, fast
     - +6.745
     - +6.743
     - +0.047
     - +0.045

The worst shift hold path is the same before and after, ``s_axi_awvalid`` to
``u_axi.reg_write_address[3]`` under ``scan_clk`` at fast, and it lost 2 ps;
it is far from the changed cells, and the cause of the change (the new
extraction of the whole block after the cut repair) is not traced. Worst paths
after the ECO (sign-off's path reports, ``make worst-paths``):

.. code-block:: text

   mode   corner  check     slack_ns  startpoint                                         endpoint
   func   slow    setup     0.1648    g_port[3].u_reader.beat_class$_DFF_PN0_            u_arbiter.out_data[96]$_DFFE_PP_
   func   slow    hold      0.2040    rx_data1[5] (rx_clk1)                              g_port[1].u_rx.u_input.data[5]$_DFF_P_
   func   typ     setup     1.6226    out_ready                                          u_arbiter.out_data[13]$_DFFE_PP_
   func   typ     hold      0.1319    g_port[3].u_reader.class_beat_data[90]$_DFFE_PP_   u_regs.count_value[5]$_DFF_PN0_
   func   fast    setup     2.4016    out_ready                                          u_arbiter.out_data[105]$_DFFE_PP_
   func   fast    hold      0.0625    g_port[2].u_reader.class_path[1].at_end$_DFF_PN0_  g_port[2].u_reader.class_path[1].pack_data[47]$_DFFE_PP_
   shift  slow    recovery  4.9519    rx_rst_n3                                          g_port[3].u_rx_reset.stage_first$_DFF_PN0_
   shift  slow    hold      0.2111    s_axi_awaddr[6]                                    u_axi.reg_write_address[6]$_DFFE_PN0P_
   shift  typ     recovery  6.0995    rx_rst_n3                                          g_port[3].u_rx_reset.stage_first$_DFF_PN0_
   shift  typ     hold      0.1133    s_axi_awvalid                                      u_axi.reg_write_address[3]$_DFFE_PN0P_
   shift  fast    recovery  6.7427    rx_rst_n3                                          g_port[3].u_rx_reset.stage_first$_DFF_PN0_
   shift  fast    hold      0.0449    s_axi_awvalid                                      u_axi.reg_write_address[3]$_DFFE_PN0P_

Clocks: func paths are ``core_clk`` to ``core_clk`` except the slow hold path
(``rx_clk1``); every shift path is under ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1.0)
     - After (1.1)
   * - cells (netlist, sign-off's count)
     - 96,653
     - 97,091 (the synthesis of the corrected RTL, the equivalence reference)
   * - cell area, um2
     - 1,808,037 (flow)
     - 1,808,204 (flow)
   * - gates added, removed, resized, moved
     - 
     - 16, 0, 0, 0 (goals 16, 0, -, 0)
   * - fill cells removed, added
     - 
     - 18, 19
   * - nets rerouted (sign-off's ``nets_rerouted``)
     - 
     - 82 (goal at most 150)
   * - frozen ports, pins, pin order, outline, placement, clock tree
     - 
     - 0 changes each
   * - wire length, um
     - 7,087,100
     - 7,090,400
   * - power at typical on the workload
     - 120.24 mW
     - 120.24 mW
   * - drain, express latency
     - 371 cycles, 107.2 ns
     - 371 cycles, 107.2 ns
   * - time
     - flow 71 min (signoff_full_7)
     - 11 min 22 s

The goals were set before the run from the size of the correction: four gates a
port (16), nothing removed or moved, and 150 rerouted nets for 48 nets with new
pins and their neighbours. The trial on an earlier rebuild of the 1.0 database
had 74 rerouted nets; this run has 82.

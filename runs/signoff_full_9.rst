signoff_full_9: make signoff of release 2.0
============================================

A clean clone of commit 03d269b in a new folder with an empty ``build/``. The
flow was started at 05:50:26 under ``nice -n 19`` beside signoff_full_8's
sign-off run and signoff_eco_5, as the second build of rebuild_2:

.. code-block:: text

   make build/mmr_frontend/final.odb THREADS=8

Its ``final.odb`` equals signoff_eco_5's (0075c5b4...). The clone was then
brought forward to commit 07b556d, whose later commits change only the feed
points of the IR check, two report scripts and documents (no input of a flow
stage, so make rebuilt nothing), and the sign-off was run in it at normal
priority from 07:20:36:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record THREADS=8

Flow
----

The stage times are those of the build under ``nice``; signoff_full_8 ran the
same stages alone in 70 minutes.

======================== ========= ===============================================
step                     minutes   note
======================== ========= ===============================================
synthesis                6.4       74,942 cells, 1,179 clock gates kept
floorplan, power grid    0.3       core 2,903.04 x 1,814.40 um, 51.91%
placement                7.0       scan stitched (8 chains of 1,673 to 1,674),
                                   both modes timed
clock trees              17.7      the trees' own checks pass at slow, typ, fast
global route             7.5       overflow 0, setup +0.059 ns, hold +0.061 ns
detailed route           35.7      0 violations
route extraction         2.1       setup +0.568 ns, hold +0.016 ns
repair, extracted        10.0      42 fanout and 8 SRAM pin buffers, 3,634 nets
                                   routed again, antenna nets 1, 0
cut repair               0.7       no pair
final database           2.2       drc markers 0, antenna nets 0, cut pairs 0,
                                   setup +0.566 ns, hold +0.052 ns
GDS                      0.2       started by make signoff
``signoff run``          76.4      07:20:50 to 08:37:15, drc 4,584 s the last
own checks               7.2       clock reports of both modes, scan shift,
                                   four-state, targets, digests
======================== ========= ===============================================

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 45 s
   PASS  crossings    7 of 7 items passed, 138 s
   PASS  electrical   19 of 19 items passed, 238 s
   PASS  slack        39 of 39 items passed, 242 s
   PASS  clocks       25 of 25 items passed, 562 s
   PASS  lvs          10 of 10 items passed, 1068 s
   PASS  routing      6 of 6 items passed, 1324 s
   PASS  power        8 of 8 items passed, 1378 s
   PASS  ir           2 of 2 items passed, 1850 s
   PASS  mutants      2 of 2 items passed, 2040 s
   PASS  drc          3 of 3 items passed, 4584 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmr_frontend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines left out of the excerpt are design, size, placement, structure,
antenna, grid, equiv, coverage, macros, parasitics, corners, exceptions,
constrained, sdc, gatesim and rtl, all passed.

Figures of the run (report.json):

================================== ======================= =====================
figure                             2.0 (signoff_full_9)    1.1 (signoff_full_7)
================================== ======================= =====================
workload power at typical          83.22 mW                120.24 mW
logic cells, registers (cells)     74,942, 13,409          88,090, 13,385
cell area after routing            1.757 mm2               1.808 mm2
die                                5.370 mm2               5.524 mm2
wire length                        6.738 m                 7.090 m
setup slack (func, slow)           +0.193 ns               +0.165 ns
hold slack (fast)                  +0.049 ns               +0.045 ns
IR drop, worst rail                0.33% (``VDD``)         0.18%
lines, branches covered            99.40%, 98.71%         99.1%, 98.6%
mutants caught                     29 of 30, 19 of 20      29 of 30, 19 of 20
================================== ======================= =====================

The IR drop rose because the feed points now lie on the 2.0 die, 684 on
``VDD`` and 702 on ``VSS``; the 1.1 figure was taken over the 1.1 die.

Worst paths
-----------

``make worst-paths SIGNOFF_OUT=build/signoff-full`` on this run; the gating rows
are the gates' own checks at their ``GATE`` pins:

.. code-block:: text

   mode   corner  check         slack_ns  startpoint                                              launch_clock  endpoint                                                                           capture_clock
   func   slow    setup         0.1925    g_port[3].u_reader.beat_class$_DFF_PN0_                 core_clk      u_arbiter.u_out_data.value[101]$_DFF_P_                                            core_clk
   func   slow    hold          0.2016    g_port[0].u_rx.u_express.u_snap.value[5]$_DFF_P_        rx_clk0       g_port[0].u_rx.u_express.u_skid.value[7]$_DFF_P_                                   rx_clk0
   func   slow    gating setup  0.5332    desc_ready                                              -             u_arbiter.u_desc_vector.g_slice[0].u_gate.u_gate/GATE                              -
   func   slow    gating hold   0.8054    g_port[2].u_rx.u_preempt.store_pending$_DFF_PN0_/Q      -             g_port[2].u_rx.u_preempt.u_fifo.g_entry[0].u_entry.g_slice[19].u_gate.u_gate/GATE  -
   func   fast    setup         2.5968    desc_ready                                              core_clk      u_arbiter.u_desc_vector.g_slice[10].u_gate.u_gate                                  core_clk
   func   fast    hold          0.0495    u_regs.port_value[73]$_DFF_PN0_                         core_clk      u_regs.port_counters[2].counter[8].u_count.value[1]$_DFF_PN0_                      core_clk
   func   fast    gating setup  2.5968    desc_ready                                              core_clk      u_arbiter.u_desc_vector.g_slice[10].u_gate.u_gate                                  core_clk
   func   fast    gating hold   0.2783    g_port[2].u_rx.u_align.tail_update_preempt$_DFF_PN0_/Q  -             g_port[2].u_rx.u_crc.u_state_preempt.g_slice[3].u_gate.u_gate/GATE                 -
   shift  slow    recovery      4.7208    rx_rst_n3                                               scan_clk      g_port[3].u_rx_reset.stage_first$_DFF_PN0_                                         scan_clk
   shift  slow    hold          0.2016    g_port[0].u_rx.u_express.u_snap.value[5]$_DFF_P_        scan_clk      g_port[0].u_rx.u_express.u_skid.value[7]$_DFF_P_                                   scan_clk
   shift  slow    gating setup  25.6237   desc_ready                                              -             u_arbiter.u_desc_vector.g_slice[0].u_gate.u_gate/GATE                              -
   shift  slow    gating hold   0.8055    g_port[2].u_rx.u_preempt.store_pending$_DFF_PN0_/Q      -             g_port[2].u_rx.u_preempt.u_fifo.g_entry[0].u_entry.g_slice[19].u_gate.u_gate/GATE  -
   shift  fast    recovery      6.6465    rx_rst_n3                                               scan_clk      g_port[3].u_rx_reset.stage_first$_DFF_PN0_                                         scan_clk
   shift  fast    hold          0.0495    u_regs.port_value[73]$_DFF_PN0_                         scan_clk      u_regs.port_counters[2].counter[8].u_count.value[1]$_DFF_PN0_                      scan_clk
   shift  fast    gating setup  27.6461   desc_ready                                              -             u_arbiter.u_desc_vector.g_slice[10].u_gate.u_gate/GATE                             -
   shift  fast    gating hold   0.2783    g_port[2].u_rx.u_align.tail_update_preempt$_DFF_PN0_/Q  -             g_port[2].u_rx.u_crc.u_state_preempt.g_slice[3].u_gate.u_gate/GATE                 -

The worst ``func`` setup path is the one that the review of 1.1 named (P3): a
reader's ``beat_class`` into the arbiter's output register, now through the
register's slice gate instead of its enable mux, at +0.193 ns against
+0.165 ns. The worst gating setup, +0.533 ns at slow, is the enable of an
arbiter descriptor slice, which depends on ``desc_ready`` and its 4.0 ns input
delay.

Clock trees
-----------

From the project's clock reports on ``final.odb`` with extracted parasitics
(slow corner; typical and fast pass too). Of the 13,425 register clock pins,
9,479 are behind one of the 1,179 gates.

========== ======= ======= ======= ================ ================
domain     sinks   gated   gates   func (ns)        shift (ns)
========== ======= ======= ======= ================ ================
rx_clk0    1,626   974     126     2.291 / 0.479    2.519 / 0.479
rx_clk1    1,626   974     126     2.158 / 0.345    2.429 / 0.345
rx_clk2    1,626   974     126     2.212 / 0.422    2.501 / 0.422
rx_clk3    1,626   974     126     2.691 / 0.354    2.438 / 0.354
core_clk   6,823   5,583   675     2.479 / 0.345    2.479 / 0.345
axi_clk    98      0       0       2.360 / 0.021    1.326 / 0.021
========== ======= ======= ======= ================ ================

Each cell gives insertion / skew. Port 3's descriptor entries (306 flops behind
40 gates) reach 2.691 ns in ``func`` and 2.438 ns in ``shift``, and each
reader's branch below its port-stop gate 2.33 to 2.38 ns in both. ``rx_clk3``
has the least margin, 9 ps under 2.7 ns: its functional leg runs from the pin
on the north edge down to the root mux in lane 3, 0.94 ns to the mux output at
slow, where the tree stage's placement estimate had given the whole domain
2.428 ns. Under ``scan_clk`` the AXI tree no longer passes the delay chain that
aligns it with ``core_clk`` in ``func``, so it arrives at 1.326 ns.

Not run
-------

The checks that the sign-off lists as not covered (density in DRC, the inside
of the SRAMs in LVS, glitch power) and those in doc/integration.rst, Not
checked, were not run.

signoff_full_13: make signoff of release 2.2 after the skew pad
===============================================================

The build of signoff_full_12 was moved to commit ef10fa3, whose ECO stage pads
a clock branch that ends more than 0.5 ns before the latest register of its
domain, and the sign-off was run again from 07:20:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8

The ECO stage's inputs had changed, so make ran it and the stages after it
again; the stages before it were kept. The ECO took 14.5 minutes:

.. code-block:: text

   before: setup 0.092 ns, hold 0.029 ns
   clock pads for skew 1
   buffers at sram pins behind a distant buf_1 24
   nets with new pins or places 256
   nets routed again 3454

The one pad went ahead of the clock gate of reader 2's queue slice
(``u_queue_next.value[143:136]``). The final database reads 0 router
markers, 0 antenna nets and no cut pair, with setup +0.408 ns and hold
+0.052 ns in the flow's extraction, and ``final.odb`` is 4d67b163....

Sign-off
--------

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  electrical   19 of 19 items passed, 239 s
   PASS  slack        39 of 39 items passed, 246 s
   PASS  clocks       25 of 25 items passed, 492 s
   PASS  power        8 of 8 items passed, 855 s
   PASS  lvs          10 of 10 items passed, 1458 s
   PASS  ir           2 of 2 items passed, 1702 s
   PASS  mutants      2 of 2 items passed, 2108 s
   PASS  rtl          7 of 7 items passed, 2122 s
   PASS  drc          3 of 3 items passed, 4326 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mmr_frontend: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lay where the project's lock has no counterpart, so the lock check
did not apply in this run. ``signoff lock`` in the clone, with the lock made
visible, gave ``LOCK PASS``, and the release run (release_5) passed it.

The goals passed with ``power_mw`` 68.01 of 76.0, ``clock_power_mw`` 23.67 of
30.0 and ``die_area_um2`` 5,347,663 of 5,371,000. The IR check reads 1.99 mV
(0.17%) on ``VDD`` and 1.91 mV on ``VSS``. The clock slew at typical is
98.9 ps at most.

Power at typical on the workload, by the sign-off's groups, in mW:

================== ========= =========
group              2.1       2.2
================== ========= =========
clock network      24.27     23.67
sequential         22.68     22.75
combinational      12.16     12.22
macro              9.37      9.37
**total**          **68.48** **68.01**
================== ========= =========

Worst paths (``make worst-paths`` on this run), slack in ns:

====== ====== ========== ========= ============ ===========
mode   corner setup      hold      gating setup gating hold
====== ====== ========== ========= ============ ===========
func   slow   +0.097     +0.212    +0.197       +0.812
func   fast   +2.476     +0.057    +2.476       +0.276
shift  slow   +4.989 (1) +0.214    +25.315      +0.812
shift  fast   +6.740 (1) +0.060    +27.546      +0.276
====== ====== ========== ========= ============ ===========

(1) recovery at ``g_port[3].u_rx_reset.stage_first`` from ``rx_rst_n3``. The
worst func setup runs from ``preempt_read_gray[4]`` of reader 0 to its
``at_end`` flop, a path on which the ECO's repair could not buffer the
driver (RSZ-0075). It reads +0.408 ns or better in the flow's extraction, and
the sign-off's slow extraction reads about 0.3 ns less, as in earlier
releases. The worst fast hold is ``s_axi_wstrb[2]`` to
``u_axi.reg_write_strobe[2]``. The worst gating setup is ``desc_ready`` to
the arbiter's descriptor slice gate 11.

Own checks
----------

Every check that ``make signoff`` runs after the sign-off passed. The digests
name ``final.odb`` 4d67b163.... The clock report at slow:

.. code-block:: text

   clock     corner   sinks   gated  gates  insertion   earliest     skew verdict
   rx_clk0   slow     1576     926    120      2.042      1.712    0.330 pass
   rx_clk1   slow     1576     926    120      2.083      1.738    0.344 pass
   rx_clk2   slow     1576     926    120      2.030      1.728    0.302 pass
   rx_clk3   slow     1576     926    120      2.227      1.905    0.322 pass
   core_clk  slow     6823    5583    675      2.451      1.946    0.505 pass
   axi_clk   slow       99       0      0      2.191      2.169    0.021 pass

Under ``scan_clk`` the worst is also ``core_clk`` (2.451 ns, 0.505 ns) and
``rx_clk3`` reaches 2.257 ns. The scan shift simulation passed all eight
chains of 1,649 flops on the final netlist, the four-state check passed, and
the target checks passed the outline (core 1.5999:1, 51.93%), the pin side
and order, and the stop/restart run (20 stops a port, 26,719 core cycles,
BENCH PASS).

Before and after
----------------

================================ ================ ================
figure                           signoff_full_12  signoff_full_13
================================ ================ ================
``core_clk`` skew, clock report  0.609 ns (FAIL)  0.505 ns
setup, sign-off                  +0.125 ns        +0.097 ns
hold, sign-off                   +0.057 ns        +0.057 ns
power                            68.01 mW         68.01 mW
================================ ================ ================

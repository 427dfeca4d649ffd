clock_tree_2: the clock trees of release 2.1
============================================

Release 2.1 rebuilt the tree stage on the measures of runs/clock_tree_1.rst and
took the design again from synthesis. The figures below come from the build of
record, signoff_full_10 (clean checkout of dabd25d, moved to 8d63108 before
the ECO stage), measured as for 2.0:

.. code-block:: text

   make clock-tree-report BUILD=... THREADS=4 DB=.../mmr_frontend/final.odb \
     SPEF_DIR=.../signoff-full/parasitics POWER=.../signoff-full/power/instances.tsv
   make clock-tree-report BUILD=... THREADS=4 DB=.../mmr_frontend/5_1_cts.odb
   make power-place DB=.../mmr_frontend/5_cts.odb

Trials at the tree stage
------------------------

Each idea was judged at the tree stage with ``make power-place`` (typical,
placement parasitics, workload activity) and the arrivals at slow, before any
route. 2.0's own tree reads 39.01 mW of clock network there, against 38.68 mW
at its sign-off. The latest arrivals are the tree stage's own figures before
its repairs.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 12 12 12

   * - Trial
     - Change
     - Pads
     - Clock network (mW)
     - ``rx_clk3`` latest (ns)
     - ``core_clk`` latest (ns)
   * - 2.0
     - ``buf_4`` trims against 0.2 ns, six passes
     - 3,677
     - 39.01
     - 2.418
     - 2.558
   * - cts21a
     - on 2.0's placement: ``buf_1`` pads against 0.3 ns, eight passes, a
       ``buf_16`` at each clock pin
     - 3,730
     - 30.08
     - 2.310
     - 2.544
   * - cts21b
     - 2.1's placement, ``buf_4`` leaves, no dummy loads
     - 3,277
     - 23.81
     - 2.459
     - 2.550
   * - cts21c
     - pads legalized before each pass is timed, ``buf_16`` behind a gate
       with a flop over 150 um away, leg repeaters on ``buf_16``
     - 3,097
     - not run
     - 2.307
     - 2.487
   * - 2.1
     - as cts21c with a margin of 0.25 ns
     - 3,702
     - 24.40
     - 2.307
     - 2.487

Two faults showed in the trials. In cts21b a chain of five pads at
``rx_clk0``'s input registers gave 0.125 ns a pad while stacked at its load
and about 0.17 ns once legalized, so the chain overshot and set the domain's
latest register (2.169 ns). The pads are now legalized before each pass is
timed. In every receive domain of 2.0 and of cts21b the latest register was a
descriptor-entry flop 400 to 580 um from its slice gate, behind a pad that it
had taken for clock slew; its gate now drives through a ``buf_16``, and
``rx_clk3``'s latest register at the tree stage fell from 2.459 to 2.307 ns.
A ``buf_16`` at the pin alone moved ``rx_clk3``'s root mux output from 0.826 to
0.751 ns, because a ``buf_8`` that the first repair had put halfway along the
leg still drove its second half; that repeater is now a ``buf_16`` too.

The margin of 0.3 ns gave skews up to 0.51 ns at the tree stage, and
clock_tree_1 estimated that it would reach about 0.65 ns for ``rx_clk0`` on the
sign-off's slow parasitics, so the release takes 0.25 ns (doc/plan.rst,
Clocks and modes). The thread count of the tree stage was 6 in the trials and
8 in the builds of record.

Arrival at the registers
------------------------

Slow corner, functional mode, in ns. At the tree stage (``5_1_cts.odb``,
placement parasitics):

========== ========= ======= ======= ======== ======= ======= =======
domain     registers min     10%     median   90%     max     skew
========== ========= ======= ======= ======== ======= ======= =======
rx_clk0    1,618     1.695   1.823   1.885    2.016   2.068   0.373
rx_clk1    1,618     1.706   1.798   1.854    1.958   2.030   0.324
rx_clk2    1,618     1.750   1.785   1.846    1.984   2.015   0.264
rx_clk3    1,618     1.951   2.046   2.101    2.214   2.274   0.323
core_clk   6,823     2.039   2.238   2.291    2.381   2.475   0.437
axi_clk    98        2.272   2.273   2.276    2.278   2.279   0.007
========== ========= ======= ======= ======== ======= ======= =======

On the routed database with the sign-off's slow SPEF, against 2.0 on the same
kind of parasitics:

========== ======= ======= ======== ======= ======= ======= ===============
domain     min     10%     median   90%     max     skew    2.0 max / skew
========== ======= ======= ======== ======= ======= ======= ===============
rx_clk0    1.705   1.869   1.933    2.103   2.138   0.433   2.402 / 0.545
rx_clk1    1.760   1.859   1.945    2.081   2.133   0.372   2.253 / 0.396
rx_clk2    1.742   1.789   1.870    2.024   2.059   0.317   2.312 / 0.481
rx_clk3    1.967   2.098   2.158    2.275   2.357   0.390   2.832 / 0.409
core_clk   2.053   2.223   2.289    2.395   2.540   0.486   2.591 / 0.385
axi_clk    2.298   2.301   2.310    2.315   2.318   0.020   2.383 / 0.021
========== ======= ======= ======== ======= ======= ======= ===============

Every domain is under 2.6 ns even on the sign-off's parasitics, which carry
capacitance at 1.12 times the flow's extraction.

The project's clock reports on the same database (flow extraction; ``make
clock-report`` and ``make clock-report-shift`` in ``make signoff``, the shift
report at typical run by hand), insertion / skew in ns:

========== ============= ============= ============= ============= ============= =============
domain     func slow     func typ      func fast     shift slow    shift typ     shift fast
========== ============= ============= ============= ============= ============= =============
rx_clk0    2.068 / 0.385 1.354 / 0.277 0.929 / 0.193 2.281 / 0.385 1.502 / 0.277 1.049 / 0.193
rx_clk1    2.060 / 0.328 1.358 / 0.239 0.943 / 0.169 2.243 / 0.328 1.480 / 0.239 1.037 / 0.169
rx_clk2    1.988 / 0.281 1.290 / 0.195 0.879 / 0.135 2.214 / 0.281 1.455 / 0.195 1.014 / 0.135
rx_clk3    2.274 / 0.345 1.493 / 0.243 1.027 / 0.160 2.294 / 0.345 1.511 / 0.243 1.049 / 0.160
core_clk   2.445 / 0.445 1.608 / 0.288 1.110 / 0.186 2.445 / 0.445 1.608 / 0.288 1.110 / 0.186
axi_clk    2.288 / 0.019 1.448 / 0.016 0.988 / 0.017 1.259 / 0.019 0.832 / 0.016 0.593 / 0.017
========== ============= ============= ============= ============= ============= =============

2.0's worst were 2.691 ns (``rx_clk3``, func) and 2.519 ns (``rx_clk0``,
shift) with skews up to 0.479 ns. Every domain now keeps at least 0.155 ns
under 2.6 ns. The reports' clock slew at typical is 109 ps at worst, and every
``B_CLK`` arrives ahead of its earliest capture flop.

Latest branches
---------------

The branch below each root that holds the latest register is the domain's
first tree buffer in every domain (``clkbuf_0_g_port[p].u_rx.clock``,
``clkbuf_regs_0_core_clk``), since the builder puts nearly every register
under it. The latest registers on the sign-off's parasitics are
descriptor-entry flops behind ``buf_16`` gate drivers in ``rx_clk0``,
``rx_clk1`` and ``rx_clk3`` (2.138, 2.133 and 2.357 ns), a header bank flop in
``rx_clk2`` (2.059 ns), an arbiter output flop in ``core_clk`` (2.540 ns) and an
AXI address flop (2.318 ns). None of them has a pad above it. In 2.0 every
receive domain's latest register sat behind a slew trim of 0.20 to 0.26 ns.

Padding
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - padding cells
     - 3,677 ``buf_4``
     - 3,702 ``buf_1``
   * - padding delay, sign-off slow SPEF (ns)
     - 542.2
     - 429.8
   * - chains
     - 1,832
     - 1,647
   * - cells driving a gate, a flop or latch, a pad, a tree buffer
     - 397, 929, 1,845, 506
     - 358, 768, 2,055, 521
   * - padding power (mW)
     - 14.57
     - 5.57

By pass the tree stage placed 1,119, 1,255, 794, 302, 83, 53, 55 and 41 pads;
the last pass still found 41 branches early, so eight passes do not fully
converge, and those branches end less than one pad early.

Power by kind of cell
---------------------

Sign-off power at typical on the workload, mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - 2.0 cells
     - 2.0 mW
     - 2.1 cells
     - 2.1 mW
   * - root, trunk, tree and spine buffers
     - 1,149
     - 20.03
     - 1,058
     - 15.45
   * - tree builder's dummy loads
     - 384
     - 0.98
     - 0
     - 0
   * - gate drivers
     - 1,175
     - 0.75
     - 1,175
     - 0.75
   * - padding
     - 3,677
     - 14.57
     - 3,702
     - 5.57
   * - gates
     - 1,179
     - 2.27
     - 1,179
     - 2.27
   * - pin drivers and leg repeaters
     - 2
     - 0.09
     - 7
     - 0.23
   * - **clock network**
     - **7,566**
     - **38.68**
     - **7,121**
     - **24.27**
   * - hold buffers (not in the clock network)
     - 1,311
     - 0.97
     - 1,238
     - 0.92

The tree builder's own buffers fell from 18.61 to 14.02 mW with ``buf_4``
leaves. The clock network is 14.41 mW lower, 5.4 mW more than the 8.68 mW that
the goal of 30.0 mW needs. clock_tree_1 estimated 25.99 mW.

What was not run
----------------

The trial cts21c was not measured with ``make power-place``. The margin of
0.25 ns was not tried at 0.3 ns beyond the tree stage, and no trial was routed
except the build of record. Power is at typical only, on the SRAMs' typical
model.

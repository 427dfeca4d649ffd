clock_tree_1: the clock trees of release 2.0
============================================

The trees of release 2.0 were measured on signoff_full_9's database
(``final.odb`` 0075c5b4) with the sign-off run's slow SPEF and instance power
table, and on the tree stage's first database of the same build
(``5_1_cts.odb`` 648581e5) on placement parasitics:

.. code-block:: text

   make clock-tree-report BUILD=build/mmr_frontend_20 THREADS=4 DB=.../mmr_frontend/final.odb \
     SPEF_DIR=.../signoff-full/parasitics POWER=.../signoff-full/power/instances.tsv
   make clock-tree-report BUILD=build/mmr_frontend_20_tree THREADS=4 DB=.../mmr_frontend/5_1_cts.odb

Every figure below is at slow in functional mode, except power, which is the
sign-off's own figure at typical on the workload. The expected savings at
the end are estimates for the measures planned for release 2.1, whose tree is
described in doc/plan.rst (Clocks and modes).

Arrival at the registers
------------------------

At the tree stage, on placement parasitics:

========== ========= ======= ======= ======== ======= ======= =======
domain     registers min     10%     median   90%     max     skew
========== ========= ======= ======= ======== ======= ======= =======
rx_clk0    1,626     1.849   2.043   2.092    2.141   2.228   0.380
rx_clk1    1,626     1.874   1.971   2.050    2.094   2.152   0.279
rx_clk2    1,626     1.883   2.026   2.095    2.133   2.204   0.321
rx_clk3    1,626     2.124   2.225   2.302    2.339   2.413   0.289
core_clk   6,823     2.202   2.366   2.418    2.484   2.544   0.342
axi_clk    98        2.363   2.363   2.366    2.370   2.371   0.009
========== ========= ======= ======= ======== ======= ======= =======

On the routed database with the sign-off's slow SPEF:

========== ======= ======= ======== ======= ======= ======= ===============
domain     min     10%     median   90%     max     skew    clock report
========== ======= ======= ======== ======= ======= ======= ===============
rx_clk0    1.856   2.092   2.150    2.207   2.402   0.545   2.291 / 0.479
rx_clk1    1.857   1.956   2.059    2.140   2.253   0.396   2.158 / 0.345
rx_clk2    1.831   2.015   2.099    2.151   2.312   0.481   2.212 / 0.422
rx_clk3    2.423   2.569   2.658    2.704   2.832   0.409   2.691 / 0.354
core_clk   2.206   2.380   2.456    2.530   2.591   0.385   2.479 / 0.345
axi_clk    2.361   2.363   2.367    2.381   2.383   0.021   2.360 / 0.021
========== ======= ======= ======== ======= ======= ======= ===============

The last column is the project's clock report on the same database (insertion /
skew). The clock report extracts the routed database itself and reads the
result at nominal capacitance, while the sign-off's slow SPEF carries
``*C_UNIT 1.12 PF``. Read with the typical SPEF and the slow Liberty, the tree
report gives the clock report's figures to the picosecond (``rx_clk3`` 2.691
ns, skew 0.354 ns), so that factor is the whole difference. On the sign-off's
slow parasitics ``rx_clk3`` is 0.132 ns over the specification's 2.7 ns, and
``rx_clk0``'s skew is 0.545 ns.

Branches that set the latest register
-------------------------------------

A domain's root is the first cell below its root mux, or below the
``core_clk`` pin, whose net divides. On the sign-off's slow SPEF:

========== =============================== ================================ ========= ==========================
domain     root                            latest branch (registers)        latest    next branches
========== =============================== ================================ ========= ==========================
rx_clk0    ``g_port0_..._root39660``       ``clkbuf_0`` (1,583)             2.402     1.897, 1.892, 1.882
rx_clk1    ``g_port1_..._root39661``       ``clkbuf_0`` (1,583)             2.253     1.894, 1.885, 1.879
rx_clk2    ``g_port2_..._root39662``       ``clkbuf_0`` (1,583)             2.312     1.871, 1.863, 1.850
rx_clk3    ``g_port3_..._root39663``       ``clkbuf_0`` (1,583)             2.832     2.516, 2.461, 2.444
core_clk   ``wire38477`` (trunk repair)    ``clkbuf_regs_0_core_clk``       2.591     2.465 (``clock_trim42731``)
                                           (6,558)
axi_clk    ``clkbuf_0_axi_clock``          ``clock_split_2`` (49)           2.383     2.370
========== =============================== ================================ ========= ==========================

Below each receive root the tree builder's ``clkbuf_0`` carries all but 43
registers, and the other branches are trim chains of 7 or 8 registers each.
The latest register of every receive domain is a bit of descriptor entry 0 of
the preemptable FIFO (``value[139]`` or ``value[145]``), behind the gate of its
slice 18. In ``rx_clk3`` the slice's buf_8 reaches its six flops over 376 to
458 um, and the first trim pass put a ``buf_4`` at each of them. At the tree
stage these trims see 0.15 to 0.19 ns of clock slew at their inputs in the
four domains. They add 0.20 to 0.26 ns and set each receive domain's latest
arrival, and the rest of the tree is padded up to it. The path to
``rx_clk3``'s latest register shows how close the branches beside it were
brought:

.. code-block:: text

   domain    cell                                   master  registers  output  latest  beside
   rx_clk3   g_port3_u_rx_clock_mux_u_mux_root39663 buf_16       1626   1.281   2.832       -
   rx_clk3   clkbuf_0_g_port[3].u_rx.clock          buf_16       1583   1.470   2.832   2.516
   rx_clk3   clkbuf_1_1_0_g_port[3].u_rx.clock      buf_8         946   1.737   2.832   2.719
   rx_clk3   clkbuf_4_13__f_g_port[3].u_rx.clock    buf_16        106   1.950   2.832    2.73
   rx_clk3   clkbuf_leaf_38_g_port[3].u_rx.clock    buf_8          13   2.137   2.832   2.689
   rx_clk3   ...g_entry[0].u_entry.g_slice[18]...   slgcp_1         6   2.335   2.832   2.697
   rx_clk3   gate_leaf_drive39328                   buf_8           6   2.580   2.832       -
   rx_clk3   clock_trim41030                        buf_4           1   2.832   2.832    2.83

Without padding, the latest register of ``rx_clk0`` to ``rx_clk3`` would
arrive at 2.145, 2.046, 2.078 and 2.613 ns. In ``core_clk`` the latest
register is reader 3's ``u_queue_next.value[55]`` at 2.591 ns behind its
gate's buf_8, with no padding above it, and the next leaves end at 2.586, 2.584
and 2.583 ns. No single branch sets the core tree's latest arrival.

Spread inside branches
----------------------

The leaf nets, whose every load is a register or gate clock pin, spread by a
median of 1 to 2 ps and at most 16 ps. The registers below one padding chain
spread by more:

========== ======== ============ ============ ============ ============
domain     chains   90%, tree    max, tree    90%, SPEF    max, SPEF
========== ======== ============ ============ ============ ============
rx_clk0    104      0.069        0.185        0.076        0.197
rx_clk1    101      0.080        0.155        0.083        0.194
rx_clk2    115      0.070        0.167        0.090        0.192
rx_clk3    113      0.098        0.163        0.109        0.171
core_clk   448      0.003        0.226        0.004        0.259
========== ======== ============ ============ ============ ============

From the tree stage to the routed database the skew grows by 0.00 to 0.10 ns
in the clock report, and by 0.01 to 0.17 ns on the sign-off's slow SPEF.

Padding
-------

All 3,677 padding cells are ``clock_trim`` buffers (``sg13g2_buf_4``): 831,
643, 700 and 544 in ``rx_clk0`` to ``rx_clk3`` and 959 in ``core_clk``. They
drive 397 gates, 818 ungated and 107 gated flops, 4 lockup latches, 1,845
further trims and 506 tree buffers. The cell numbers run from 39665 to 43341
without a gap, so the passes follow from the log's counts:

===== ======= ====== ======== ====== ====== ====== ============
pass  cells   gates  ungated  gated  latch  trims  tree buffers
===== ======= ====== ======== ====== ====== ====== ============
1     1,417   340    687      32     4      0      354
2     523     51     7        24     0      360    81
3     1,126   6      57       47     0      951    65
4     468     0      67       0      0      395    6
5     71      0      0        0      0      71     0
6     72      0      0        4      0      68     0
===== ======= ====== ======== ====== ====== ====== ============

They stand in 1,832 chains, 721 of them with no padding above:

======= ======= ======= ===================== ===================
length  chains  cells   mean chain delay (ns) delay per cell (ns)
======= ======= ======= ===================== ===================
1       625     625     0.166                 0.166
2       836     1,672   0.291                 0.146
3       243     729     0.425                 0.142
4       57      228     0.569                 0.142
5       3       15      0.705                 0.141
6       68      408     0.840                 0.140
all     1,832   3,677   0.296                 0.147
======= ======= ======= ===================== ===================

Together the chains give 542.2 ns of delay on the sign-off's slow SPEF.

Power of the clock network
--------------------------

From the sign-off's instance table (typical corner, workload):

.. list-table::
   :header-rows: 1
   :widths: 64 12 12

   * - Kind
     - Cells
     - mW
   * - tree builder buffers (``clkbuf*``)
     - 1,061
     - 18.61
   * - dummy loads (``clkload*``)
     - 384
     - 0.98
   * - reader spines and leaves, port-stop gate drivers
     - 49
     - 1.08
   * - roots, shift-mode root, root muxes
     - 11
     - 0.20
   * - SRAM clock buffers, AXI leg delays, fanout splits
     - 28
     - 0.14
   * - gate drivers (``gate_leaf_drive*``)
     - 1,175
     - 0.75
   * - padding (``clock_trim*``, ``sg13g2_buf_4``)
     - 3,677
     - 14.57
   * - gates (``sg13g2_slgcp_1``)
     - 1,179
     - 2.27
   * - repair buffers on the clock legs (``wire*``)
     - 2
     - 0.09
   * - clock network
     - 7,566
     - 38.68
   * - hold buffers (``hold*``: 1,286 ``dlygate4sd3_1``, 25 ``buf_4``)
     - 1,311
     - 0.97

The total equals the sign-off's clock group (38.68 mW).
``scripts/power_breakdown.py`` gives 38.59 mW (36.32 tree and 2.27 gates),
0.09 mW less, because its names miss the two repair buffers on the
``core_clk`` trunk and on ``rx_clk3``'s leg. No delay gate stands on a clock
net, and every delay gate is a hold buffer. By domain the network draws 20.76
mW in ``core_clk``, 3.97 to 4.92 mW in each receive domain and 0.29 mW in
``axi_clk``. The padding draws 0.023 to 0.024 mW per ns of chain delay in the
receive domains and 0.036 mW in ``core_clk``, about 80% of it inside the cells.

Measures of release 2.1
-----------------------

The cell figures come from the kit's Liberty files (``sg13g2_stdcell_typ_1p20V_25C.lib``,
``..._slow_1p08V_125C.lib`` and ``..._fast_1p32V_m40C.lib``). The energy of a
cycle is the sum of the ``rise_power`` and ``fall_power`` tables of A to X at
typical, and the delay the mean of ``cell_rise`` and ``cell_fall``, at 0.05 to
0.1 ns of input slew and 1 to 8 fF of load:

================= ============ ================ ================
cell              energy (fJ)  slow delay (ns)  fast delay (ns)
================= ============ ================ ================
``buf_1``         11.0 to 11.4 0.126            0.065
``buf_2``         18.7 to 19.2 0.136            0.073
``buf_4``         35.4 to 36.1 0.148            0.081
``dlygate4sd3_1`` 41.3 to 42.0 0.611            0.283
================= ============ ================ ================

The delays are at 0.1 ns of slew into 3 fF. A ``buf_1`` therefore gives a
nanosecond of delay for 89 fJ against 254 fJ for a ``buf_4`` (0.349 of it), and
the ``buf_4`` cells of 2.0 give 0.147 ns each on the extracted route.

The report's estimate takes the tree as built and asks for the fewest padding
delay with which every register arrives within the margin of a reference, with
the delay placed as high in the tree as every register below allows. A trim
that drives a register may be there for the clock slew, so it stays in the
first two rows (929 cells, 127.6 ns):

.. code-block:: text

   reference, margin, cells at registers  rx_clk0  rx_clk1  rx_clk2  rx_clk3 core_clk  axi_clk      all at_gates at_registers at_buffers   kept
   latest register, 0.2, kept               75.1     66.2     71.3     55.0     76.3      0.0    343.8     93.9         35.2       87.1  127.6
   latest register, 0.3, kept               59.7     51.9     57.1     44.1     50.3      0.0    263.2     72.2         10.6       52.8  127.6
   latest less padding, 0.3, built anew     29.9     28.3     28.2     22.6     36.9      0.0    145.9     58.4         47.4       40.2    0.0

Each delay is turned into power at the padding's measured rate in its domain.
For ``buf_1`` padding the power inside the cells is scaled by 0.349 and the
switching power per ns is kept, which leaves the smaller input load of a
``buf_1`` as a reserve. The savings are taken one after the other in the order
of the table, each on the padding that the rows above leave:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Measure
     - Padding (ns)
     - Padding (mW)
     - Saving (mW)
   * - 2.0 as built
     - 542.2
     - 14.57
     -
   * - Balance by structure: a branch is padded once, where it is still
       early, as high as it can go
     - 343.8
     - 9.03
     - 5.54
   * - Padding margin of 0.3 ns from the skew budget
     - 263.2
     - 6.81
     - 2.22
   * - Pad against the branch that sets the latest register, with its
       flops' slew met by placement
     - 145.9
     - 3.89
     - 2.92
   * - Pad with ``buf_1`` instead of ``buf_4``
     - 145.9
     - 1.88
     - 2.01
   * - Shorten the legs to the root muxes
     - 145.9
     - 1.88
     - none counted
   * - Hold follows skew
     -
     -
     - reserve, see below
   * - All measures
     -
     - 1.88
     - 12.69

Pad against the right reference saves only in the receive domains. There the
slice 18 flops' own trims set the latest arrival, and if their slew is met by
the place of their buf_8 instead, the reference falls by 0.21 to 0.26 ns. In
``core_clk`` the latest leaves end within 8 ps of each other. The same measure
also takes ``rx_clk3``'s latest arrival from 2.832 to about 2.613 ns on the
sign-off's slow SPEF, and from 2.691 to about 2.47 ns in the clock report
(estimate), under the 2.6 ns that the clock reports now hold. Shortening the
legs is then insertion margin only.

Balance by structure is estimated for the gates where 2.0 hung them. With
the gates hung where their own delay brings their flops in, the delay still
placed at gates (58.4 ns in the last row, 0.7 to 1.0 mW as ``buf_1``) would
mostly go as well, but that is not counted.

A margin of 0.3 ns adds about 0.1 ns to the skew at the tree stage, which
gives 0.38 to 0.48 ns there and up to 0.58 ns in the clock report after the
route. On the sign-off's slow SPEF the route adds up to 0.17 ns, so
``rx_clk0`` would come to about 0.65 ns. If the skew is held on those
parasitics, the margin has to stay near 0.25 ns in the receive domains.

Against the goals, with the other groups as in 2.0:

========================== ================= ================= ======
group                      2.0 (mW)          2.1 estimate (mW) goal
========================== ================= ================= ======
clock network              38.68             25.99             30.0
sequential                 22.90             22.90
combinational              12.27             12.27
macros                     9.37              9.37
workload                   83.22             70.53             76.0
========================== ================= ================= ======

The estimate meets both goals, with 4.01 mW to spare on the clock network and
5.47 mW on the workload. Hold buffers draw 0.97 mW today, so even twice as
many would leave the workload at 71.50 mW. Without the reference measure and
at the margin of 0.2 ns, structure and ``buf_1`` padding alone give 4.36 mW of
padding and a clock network of 28.47 mW (estimate). Should the tree stage still
fall short, the breakdown names further measures: the 384 dummy loads
(0.98 mW), ``buf_4`` instead of ``buf_8`` on the 789 leaf buffers where the
clock slew stays under 150 ps (5.91 mW inside those cells, at most about half
of it saved), and the gates hung anew (0.7 to 1.0 mW).

Insertion under 2.6 ns
----------------------

The clock reports now hold insertion to 2.6 ns. On the 2.0 database
``rx_clk3`` fails in functional mode at slow, as expected:

.. code-block:: text

   rx_clk3   slow     1626     974    126      2.691      2.337    0.354 FAIL    2 at 2.470 to 2.561
   branch port 3 descriptor entries              rx_clk3   slow    306 flops,   306 behind   40 gates, insertion  2.691, earliest  2.503 FAIL
   padding cells 3677: sg13g2_buf_4 3677
   latest rx_clk3   slow  2.691 at g_port[3].u_rx.u_preempt.u_fifo.g_entry[0].u_entry.value[145]$_DFF_P_/CLK, branch clkbuf_0_g_port[3].u_rx.clock below g_port3_u_rx_clock_mux_u_mux_root39663, leaf clock_trim41030
   clock report: 2 misses at the slow corner

Typical and fast pass, and the shift-mode report passes at slow (``rx_clk0``
2.519 ns the latest) and fast. ``make clock-report-latency-bad`` passed: at an
insertion limit of 2.0 ns every domain and the five watched branches failed at
slow (11 misses). Until the 2.1 trees are built, ``make signoff`` on 2.0
fails its own clock report for this reason.

Not run or not checked
----------------------

The savings are estimates on the 2.0 tree: no tree stage was run with the
measures, the delay is taken as continuous, and a padding cell taken out also
changes the load and slew of its net. Power is at typical only, and the
workload figures rest on the SRAMs' typical Liberty model (9.37 mW). The change
in hold buffers was budgeted, not computed. The tree report measures slow only,
so the delay gate's drift between corners rests on the Liberty figures above.
Whether the 2.6 ns and 0.6 ns limits are held on the clock reports' own
extraction or on the sign-off's slow SPEF is open, and the two differ by up to
0.14 ns of insertion and 0.07 ns of skew on this database.

signoff_full_15: make signoff of release 2.3 with the open repair
=================================================================

The clone of signoff_full_14 was moved to each form of the new open repair
stage in turn and ``make signoff SIGNOFF_ARGS=--record`` was run again on the
same build. The run at 43b4159 also repeated the extraction after the detailed
route and so the ECO stage, because ``route.spef`` carries its date. The ECO
wrote the same database as in signoff_full_14 (``6_3_eco.odb`` ac15923b...).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Commit
     - Open repair
     - Result
   * - 43b4159
     - net31275 loses its wire and is routed again
     - the router wrote the same shapes, and ``final`` stopped:
       ``final: 1 nets split by the extraction: net31275``
   * - 884eee3
     - the wire is written again as one ordered tree, without pin
       connections
     - the extraction wrote the net with an empty ``*CONN`` section, and STA
       stopped on ``final.spef`` (``STA-1670 ... syntax error``); split_nets.py
       then skipped nets of under two pins, and lists them since
   * - ee7bfd3
     - the same, with each pin attached at its Metal1 end and the tree
       starting at the driver
     - the sign-off below

The final form keeps every shape, so the GDS, DRC and LVS are those of the
routed database. Before the run, the stage was tried on the cut-repaired
database in a scratch session: the extraction wrote all seven pins of
net31275, flow/split_nets.py read 0 of 105,607 nets split, and STA read the
SPEF with the flow's slack (+0.563 and +0.056 ns).

.. code-block:: text

   open_extract: openroad
   split_nets: 1 of 105607 nets split
   open_repair: openroad
   split nets: 1
     net31275: wire ordered, 20 segments
   final: drc_markers 0, antenna_nets 0, cut_pairs 0, split_nets 0, setup 0.563 ns, hold 0.056 ns

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  parasitics   3 of 3 items passed, 211 s
   PASS  slack        39 of 39 items passed, 232 s
   PASS  clocks       25 of 25 items passed, 439 s
   PASS  routing      6 of 6 items passed, 1003 s
   PASS  lvs          10 of 10 items passed, 1012 s
   PASS  power        8 of 8 items passed, 1220 s
   PASS  ir           2 of 2 items passed, 2030 s
   PASS  mutants      2 of 2 items passed, 2437 s
   PASS  rtl          7 of 7 items passed, 2580 s
   PASS  drc          3 of 3 items passed, 5269 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mmr_frontend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock was visible to the clone for this run, so the lock check passed here.
The project's own checks all passed: the digests (``final.odb`` 22e3725e...),
the clock reports of both modes at slow, typical and fast, the scan shift of all
eight chains of 1,649 flops, the four-state check and the targets, with the
stop and restart run in 26,719 core cycles. The mutant draw left survivors 27,
93 and 101 (doc/verification.rst).

Figures against release 2.2
---------------------------

====================================== ============ ============
figure                                 2.2          2.3
====================================== ============ ============
synthesis cells / with ties            75,356 /     75,381 /
                                       94,241       94,268
routed cell area                       1.700 mm2    1.702 mm2
setup, func slow / fast (ns)           +0.097 /     +0.077 /
                                       +2.476       +2.552
hold, func slow / fast (ns)            +0.212 /     +0.187 /
                                       +0.057       +0.057
shift setup, slow / fast (ns)          +4.989 /     +4.953 /
                                       +6.740       +6.750
hold, shift slow / fast (ns)           +0.214 /     +0.197 /
                                       +0.060       +0.059
clock gating setup / hold (ns)         +0.197 /     +0.603 /
                                       +0.276       +0.272
workload power, typical (mW)           68.01        68.32
clock network power (mW)               23.67        23.91
worst insertion / skew, slow (ns)      2.451 /      2.441 /
                                       0.505        0.379
IR drop, VDD                           0.17%        0.21%
express latency / drain                107.2 ns /   107.2 ns /
                                       371          371
stop and restart test (core cycles)    26,719       26,719
====================================== ============ ============

The worst setup path is a reader's synchronized write pointer into its Gray
read pointer (``g_port[0].u_reader.preempt_read_gray[7]``), and the worst hold
is ``s_axi_rready`` into ``u_axi.s_axi_rvalid`` at fast.

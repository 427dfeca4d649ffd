release_2: the release bars on the 1.1 database
===============================================

A clean clone of the release commit ed93485, which holds signoff_full_7's
figures in runs/signoff.csv, was given a copy of signoff_full_7's build (the
1.0 database and the ECO's ``build/eco`` with the corrected sources and their
synthesis), with the specification's lock beside it. The sign-off command ran
the ECO's configuration with the release bars at eight threads, from 17:29:09,
beside make handoff (handoff_5) and a CI run:

.. code-block:: text

   signoff run signoff/mmr_frontend_eco.toml --release -j 8 --out build/signoff-release

It ended after 24 min 18 s:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 474 s
   PASS  lvs          10 of 10 items passed, 1445 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1204 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmr_frontend_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 is signed off. The record check compared 17 figures with
signoff_full_7's row for ``mmr_frontend_eco`` and found them equal. The release
bars leave out the kit's extra DRC rules on a design of over 10,000 cells; they
ran in signoff_full_7's drc check on the same GDS and passed. No run checks
metal density.

Two earlier runs of the same command on 27cf0ff, before the ECO's row was
written, failed on the record check alone (``runs/signoff.csv has no row for
mmr_frontend_eco``), with every other check passing; one of them, run beside the
two sign-off runs of signoff_full_7, took the memory that the kernel then
reclaimed by killing the 1.1 run of signoff_full_7.

Worst slack, ns (extracted by sign-off), setup side including recovery, equal to
signoff_full_7's 1.1 run:

====== ====================== ====================== ======================
mode   slow setup / hold      typ setup / hold       fast setup / hold
====== ====================== ====================== ======================
func   +0.165 / +0.204        +1.623 / +0.132        +2.402 / +0.062
shift  +4.952 / +0.211        +6.100 / +0.113        +6.743 / +0.045
====== ====================== ====================== ======================

Worst paths (``make worst-paths SIGNOFF_OUT=build/signoff-release``):

.. code-block:: text

   mode   corner  check     slack_ns  startpoint                                         endpoint
   func   slow    setup     0.1648    g_port[3].u_reader.beat_class$_DFF_PN0_            u_arbiter.out_data[96]$_DFFE_PP_
   func   slow    hold      0.2040    rx_data1[5] (rx_clk1)                              g_port[1].u_rx.u_input.data[5]$_DFF_P_
   func   fast    setup     2.4016    out_ready                                          u_arbiter.out_data[105]$_DFFE_PP_
   func   fast    hold      0.0625    g_port[2].u_reader.class_path[1].at_end$_DFF_PN0_  g_port[2].u_reader.class_path[1].pack_data[47]$_DFFE_PP_
   shift  slow    recovery  4.9519    rx_rst_n3                                          g_port[3].u_rx_reset.stage_first$_DFF_PN0_
   shift  slow    hold      0.2111    s_axi_awaddr[6]                                    u_axi.reg_write_address[6]$_DFFE_PN0P_
   shift  fast    recovery  6.7427    rx_rst_n3                                          g_port[3].u_rx_reset.stage_first$_DFF_PN0_
   shift  fast    hold      0.0449    s_axi_awvalid                                      u_axi.reg_write_address[3]$_DFFE_PN0P_

Func paths are ``core_clk`` to ``core_clk`` except the slow hold path
(``rx_clk1``); shift paths are under ``scan_clk``. The typical corner's paths
are in runs/eco_cut_1.rst.

Other figures: IR drop 2.06 mV (0.17%) on VDD and 2.12 mV (0.18%) on VSS,
power 120.2 mW at typical on the workload, coverage 99.05% of lines and 98.61%
of branches, mutants 29 of 30 and 19 of 20 in control, drain 371 cycles,
express latency 107.2 ns, die 5.5244 mm2, ECO goals 16 cells added, 0 removed,
0 moved, 82 nets rerouted. The folder's ``report.json`` names the files that it
judged by their SHA-256: ``build/eco/final.gds`` 8f1a891d..., ``build/eco/final.odb``
70e14c0b..., ``build/eco/synth/synth.v`` 86919740..., and the frozen start
``build/mmr_frontend/final.odb`` 3acfe34b....

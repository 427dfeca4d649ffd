release_1: the release bars on the build of commit 5e1d3a4
===========================================================

``make signoff SIGNOFF_ARGS=--record`` was started at 20:21 from a clean clone
of commit 5e1d3a4 (run signoff_full_6). Its flow reached the GDS at 22:56,
and its sign-off run began. A second clean clone of the same commit was given
a copy of that build's ``final.odb``, ``final.gds``, ``final.def`` and
``synth.v``, and the sign-off command ran there with the release bars at six
threads, beside the record run:

.. code-block:: text

   signoff run signoff/mmr_frontend.toml -j 6 --release --out build/signoff-release

It compared its figures with the runs/signoff.csv of that commit, which is
signoff_full_5's record. It ended after 41 minutes:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1736 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 2455 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmr_frontend: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, lvs among them: the cut repair of signoff_full_6's flow had
removed the one pair of Via1 cuts that made signoff_full_5's short (runs/
signoff_full_5.rst). The release bars leave out the kit's extra DRC rules on a
design of over 10,000 cells, and no run checks metal density. The extra rules
ran in the record run's drc check on the same GDS (runs/signoff_full_6.rst).

Worst slack, ns (extracted by sign-off), equal to signoff_full_5's:

====== ====================== ====================== ======================
mode   slow setup / hold      typ setup / hold       fast setup / hold
====== ====================== ====================== ======================
func   +0.165 / +0.204        +1.623 / +0.132        +2.402 / +0.062
shift  +4.952 / +0.211        +6.100 / +0.114        +6.745 / +0.047
====== ====================== ====================== ======================

The timing reports of this run (setup, hold and the port lists of every mode
and corner) are byte for byte those of the record run, apart from the paths of
the two folders. Other figures: IR drop 2.06 mV (0.17%) on VDD and 2.12 mV
(0.18%) on VSS, power 120.2 mW at typical on the workload, coverage 99.05% of
lines and 98.38% of branches, mutants 29 of 30 and 18 of 20 in control, drain
371 cycles, express latency 107.2 ns, die 5.5244 mm2.

The folder's ``report.json`` names the files that it judged by their SHA-256:
``final.gds`` 9bab1bf2..., ``final.odb`` 3acfe34..., ``synth.v`` 38cd4f81....

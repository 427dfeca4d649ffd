signoff_full_11: make signoff of release 2.1
============================================

The build of signoff_full_10 (a clean clone of dabd25d, continued from the
ECO stage at 8d63108, and equal at every stage to a clean build of 8d63108,
runs/rebuild_3.rst) was moved to commit 98da410, which writes the feed points
of the IR check for the 2.1 die and records signoff_full_10's figures. No flow
stage reads either file, so make rebuilt nothing, and the sign-off ran again
from 17:17 beside the release run (release_4):

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        17 of 17 items passed, 51 s
   PASS  crossings    7 of 7 items passed, 155 s
   PASS  electrical   19 of 19 items passed, 230 s
   PASS  slack        39 of 39 items passed, 239 s
   PASS  clocks       25 of 25 items passed, 424 s
   PASS  power        8 of 8 items passed, 707 s
   PASS  lvs          10 of 10 items passed, 899 s
   PASS  ir           2 of 2 items passed, 1171 s
   PASS  mutants      2 of 2 items passed, 1979 s
   PASS  rtl          7 of 7 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 4958 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mmr_frontend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off run took 83 minutes, drc the last. The figures written to
runs/signoff.csv equal those of signoff_full_10, which were committed at
98da410 (power 68.48 mW, setup +0.357 ns, hold +0.055 ns, die 5.326 mm2). The
IR check reads 3.66 mV (0.31%) on ``VDD`` and 1.94 mV (0.16%) on ``VSS``. The
goals passed with ``power_mw`` 68.48 of 76.0, ``clock_power_mw`` 24.27 of 30.0
and ``die_area_um2`` 5,326,099 of 5,371,000.

The project's own checks that ``make signoff`` runs afterwards all passed:
the digests (``final.odb`` a5b2c4c9), the clock reports of both modes (every
domain within 2.6 and 0.6 ns, worst 2.445 ns and 0.445 ns, ``core_clk``;
runs/clock_tree_2.rst), the scan shift simulation of all eight chains, the
four-state check and the target checks. Worst paths, power by group and the
stage times of the flow are in runs/signoff_full_10.rst, whose layout this is.

release_4: the release bars of release 2.1
==========================================

``signoff run --release`` was run in the clone of signoff_full_10 at commit
98da410 (the release commit, with the feed points of the 2.1 die and the
figures of signoff_full_10 in runs/signoff.csv) on that run's build, at six
threads beside the sign-off run of signoff_full_11, from 17:17 to 17:52,
35 minutes:

.. code-block:: text

   signoff run signoff/mmr_frontend.toml --release -j 6 --out build/signoff-release

   PASS  lock         3 of 3 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 301 s
   PASS  slack        39 of 39 items passed, 304 s
   PASS  clocks       25 of 25 items passed, 554 s
   PASS  power        8 of 8 items passed, 782 s
   PASS  drc          3 of 3 items passed, 1096 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1319 s
   PASS  lvs          10 of 10 items passed, 1567 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmr_frontend: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, the IR check among them on the new feed points (3.66 mV,
0.31%, on ``VDD``; 1.94 mV on ``VSS``), and the record check found the run's
figures equal to those recorded (power 68.48 mW, setup +0.357 ns, hold
+0.055 ns, die 5.326 mm2). The goals passed with ``power_mw`` 68.48 of 76.0,
``clock_power_mw`` 24.27 of 30.0 and ``die_area_um2`` 5,326,099 of 5,371,000.
The kit's extra DRC rules are not run at release; they passed in
signoff_full_10. Commit 98da410 carries the tag v2.1.

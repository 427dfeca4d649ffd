release_5: the release bars of release 2.2
==========================================

``signoff run --release`` was run in the clone of signoff_full_13 at commit
eb13565 (tag v2.2, with the figures of signoff_full_13 in runs/signoff.csv),
on that run's build, from 10:29 to 10:53, 24 minutes at twelve threads. The
project's lock was visible to the clone for this run:

.. code-block:: text

   signoff run signoff/mmr_frontend.toml --release -j 12 --out build/signoff-release

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 40 s
   PASS  electrical   19 of 19 items passed, 256 s
   PASS  slack        39 of 39 items passed, 260 s
   PASS  clocks       25 of 25 items passed, 498 s
   PASS  power        8 of 8 items passed, 830 s
   PASS  lvs          10 of 10 items passed, 979 s
   PASS  drc          3 of 3 items passed, 1108 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  ir           2 of 2 items passed, 1303 s
   PASS  rtl          7 of 7 items passed, 1382 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmr_frontend: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, the lock check among them, which did not apply in the
sign-off runs of this clone, and the record check found the run's figures
equal to those recorded (power 68.01 mW, setup +0.097 ns, hold +0.057 ns, die
5.348 mm2). The kit's extra DRC rules are not run at release; they passed in
signoff_full_13.

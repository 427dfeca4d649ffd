release_3: the release bars of release 2.0
==========================================

``signoff run --release`` was run in a clean clone of commit 8daaaec (the
release commit, with the figures of signoff_full_9 in runs/signoff.csv) on the
build of signoff_full_9, at six threads beside ``make handoff`` (handoff_6),
from 08:40 to 09:11, 31 minutes:

.. code-block:: text

   signoff run signoff/mmr_frontend.toml --release -j 6 --out build/signoff-release

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 979 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 1357 s
   PASS  power        8 of 8 items passed, 1427 s
   PASS  ir           2 of 2 items passed, 1851 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmr_frontend: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in signoff_full_9, and the record check found the
run's figures equal to those recorded (power 83.22 mW, setup +0.193 ns, hold
+0.049 ns, die 5.370 mm2). The kit's extra DRC rules are not run at release;
they passed in signoff_full_9. Commit 8daaaec carries the tag v2.0.

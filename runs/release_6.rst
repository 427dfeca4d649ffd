release_6: the release bars of release 2.3
==========================================

``signoff run --release`` was run in the clone of signoff_full_15 at commit
b2d0a3e (with the figures of signoff_full_15 in runs/signoff.csv), on that
run's build, from 21:30 to 21:56, 26 minutes at twelve threads:

.. code-block:: text

   signoff run signoff/mmr_frontend.toml --release -j 12 --out build/signoff-release

   PASS  lock         3 of 3 items passed
   PASS  parasitics   3 of 3 items passed, 299 s
   PASS  slack        39 of 39 items passed, 313 s
   PASS  clocks       25 of 25 items passed, 534 s
   PASS  power        8 of 8 items passed, 712 s
   PASS  lvs          10 of 10 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1201 s
   PASS  ir           2 of 2 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 1451 s
   PASS  rtl          7 of 7 items passed, 1582 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmr_frontend: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, and the record check found the run's figures equal to
those of signoff_full_15 in runs/signoff.csv. As in release_5, the release's
DRC does not run the kit's extra rules on a design of over 10,000 cells
(``note: the kit's extra rules were not run``); signoff_full_15's DRC ran
without that note. ``.ci/run`` on a clean clone of the same
commit with an empty HOME passed its six steps.

signoff_eco_5: the repair at the ECO on signoff_full_8's route
===============================================================

The build of signoff_full_8 was copied into a clone of commit 03d269b, whose
flow differs only in flow/eco.tcl. The content stamps of the earlier stages were
written again for the new clock report, which no stage database depends on, so
that make continued from the detailed route:

.. code-block:: text

   make build/mmr_frontend/final.gds THREADS=8
   signoff run signoff/mmr_frontend.toml -j 8 --out build/signoff-full

The repair at the ECO (reports/eco.txt):

.. code-block:: text

   before: setup 0.568 ns, hold 0.016 ns
   buffers at sram pins 0
   buffers on nets over a fanout of 8 42
   buffers at sram pins behind a distant buf_1 8
   nets with new pins or places 365
   nets routed again 3634
   antenna nets after route 1: 1
   antenna nets after route 2: 0

The 42 buffers split the 12 constant nets of the four express write
controllers, and the 8 pin buffers serve ``B_MEN`` and ``B_REN`` of P1 and six
``A_DIN`` pins of E3. The final stage then gave drc markers 0, antenna nets 0,
cut pairs 0, setup +0.566 ns and hold +0.052 ns on the flow's extraction. The
stage took 12 minutes, and cut repair, the final database and the GDS 4 more.

Sign-off
--------

``signoff run`` took 83 minutes, the DRC the last to end (4,984 s):

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 150 s
   PASS  electrical   19 of 19 items passed, 274 s
   PASS  slack        39 of 39 items passed, 278 s
   PASS  power        8 of 8 items passed, 656 s
   ERROR ir           1 of 2 items passed, 873 s
           error drop/VDD: power.sources: ['TopMetal1', 2939.58, 45.0] lies on no wire of VDD
   PASS  drc          3 of 3 items passed, 4984 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       9 of 17 items passed, 0 s
   SIGNOFF FAIL mmr_frontend (not signed off): 28 passed; failed: ir, record

The run started before the feed points were written again (commit 2bb4b29),
so ``ir`` failed as in signoff_full_8. ``signoff run --only ir`` with the new
points then passed on the same build: 3.91 mV (0.33%) on ``VDD`` and 2.48 mV
(0.21%) on ``VSS``. ``record`` compares the run's figures with those of 1.1 in
runs/signoff.csv, which 2.0 moves on purpose (power 83.22 mW against 120.24,
die area 5.370 against 5.524 mm2); the run of record writes them anew.

Every other check passed, with setup +0.193 ns (func, slow), hold +0.049 ns
(func, fast) and power 83.22 mW. This run found the last faults; signoff_full_9
is the clean build of record of the same ``final.odb``.

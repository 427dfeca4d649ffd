handoff_6: hand-off views of release 2.0
========================================

``make handoff`` was run in the clean clone of the release commit 8daaaec, on
the build of signoff_full_9 and with the reports of its sign-off run, at eight
threads beside release_3:

.. code-block:: text

   make -o build/mmr_frontend/final.gds handoff RUN=handoff_6 SIGNOFF_OUT=build/signoff-full

It took 11 minutes and ended without error. The views are written from
``final.odb`` 0075c5b4..., the database that the sign-off timed, and every view
read back:

.. code-block:: text

   handoff lef: 582 signal pins on the north edge on Metal4, VSS, VDD on TopMetal1,
     obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   sdc check: func slow, 582 ports, design setup 0.5661 hold 0.2087 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func typ, 582 ports, design setup 1.8501 hold 0.1091 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func fast, 582 ports, design setup 2.5223 hold 0.0475 ns, largest difference 0.000002 ns, 0 misses
   sdc check: shift slow, 582 ports, design setup 4.8683 hold 0.2088 ns, largest difference 0.000004 ns, 0 misses
   sdc check: shift typ, 582 ports, design setup 5.9451 hold 0.1091 ns, largest difference 0.000004 ns, 0 misses
   sdc check: shift fast, 582 ports, design setup 6.5722 hold 0.0475 ns, largest difference 0.000001 ns, 0 misses
   read-back: mmr_frontend.lef has mmr_frontend with 584 pins
   read-back: mmr_frontend.slow.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.typ.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.fast.lib has mmr_frontend with 584 pins

The sdc checks time the design with the flow's extraction, so their slacks
differ from the sign-off's (+0.193 ns setup at slow) and are compared only
with the project's own constraints. reports/worst_paths.csv now holds the
clock gating rows of each mode and corner as well. doc/integration_figures.rst
was written from these reports by ``scripts/integration_figures.py --run
signoff_full_9``. The views are in ``build/handoff`` of that build and are not
committed.

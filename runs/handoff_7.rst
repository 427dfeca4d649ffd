handoff_7: hand-off views of release 2.1
========================================

``make handoff`` was run in the clone of signoff_full_11 at the release commit
98da410, on that run's build and with the reports of its sign-off run, beside
the last of that run's own checks:

.. code-block:: text

   make handoff RUN=handoff_7 SIGNOFF_OUT=build/signoff-full

It took 10 minutes and ended without error. The views are written from
``final.odb`` a5b2c4c9..., the database that the sign-off timed, and every view
read back:

.. code-block:: text

   handoff lef: 582 signal pins on the north edge on Metal4, VSS, VDD on TopMetal1,
     obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   sdc check: func slow, 582 ports, design setup 0.5701 hold 0.2084 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func typ, 582 ports, design setup 1.7649 hold 0.1118 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func fast, 582 ports, design setup 2.4632 hold 0.0486 ns, largest difference 0.000002 ns, 0 misses
   sdc check: shift slow, 582 ports, design setup 4.9932 hold 0.2111 ns, largest difference 0.000001 ns, 0 misses
   sdc check: shift typ, 582 ports, design setup 6.0296 hold 0.1118 ns, largest difference 0.000001 ns, 0 misses
   sdc check: shift fast, 582 ports, design setup 6.6251 hold 0.0486 ns, largest difference 0.000004 ns, 0 misses
   read-back: mmr_frontend.lef has mmr_frontend with 584 pins
   read-back: mmr_frontend.slow.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.typ.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.fast.lib has mmr_frontend with 584 pins

The integration figures (doc/integration_figures.rst) were written again by
``scripts/integration_figures.py`` from these reports. A first hand-off from
the release run's reports (release_4) was replaced by this one, so that the
figures name the run of record.

handoff_9: hand-off views of release 2.3
========================================

``make handoff`` was run in the clone of signoff_full_15 at commit 389fdef, on
that run's build and with the reports of its sign-off run, after the release
run had ended. It took 12 minutes and ended without error:

.. code-block:: text

   make handoff RUN=handoff_9 SIGNOFF_OUT=build/signoff-full

The views are written from ``final.odb`` 22e3725e..., the database that the
sign-off timed, and every view read back:

.. code-block:: text

   handoff lef: 582 signal pins on the north edge on Metal4, VSS, VDD on TopMetal1,
     obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   sdc check: func slow, 582 ports, design setup 0.5632 hold 0.2031 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func typ, 582 ports, design setup 1.8756 hold 0.1067 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func fast, 582 ports, design setup 2.4669 hold 0.0485 ns, largest difference 0.000002 ns, 0 misses
   sdc check: shift slow, 582 ports, design setup 5.0828 hold 0.2221 ns, largest difference 0.000001 ns, 0 misses
   sdc check: shift typ, 582 ports, design setup 6.1000 hold 0.1066 ns, largest difference 0.000001 ns, 0 misses
   sdc check: shift fast, 582 ports, design setup 6.6917 hold 0.0485 ns, largest difference 0.000002 ns, 0 misses
   read-back: mmr_frontend.lef has mmr_frontend with 584 pins
   read-back: mmr_frontend.slow.lib has mmr_frontend with 584 pins

The design slack in these lines is the sdc check's own timing of the written
views, not the sign-off's (+0.077 ns setup, +0.057 ns hold). doc/integration_figures.rst was written again from these reports by
scripts/integration_figures.py for signoff_full_15.

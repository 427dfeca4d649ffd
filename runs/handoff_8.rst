handoff_8: hand-off views of release 2.2
========================================

``make handoff`` was run in the clone of signoff_full_13 at commit ef10fa3, on
that run's build and with the reports of its sign-off run, once the sign-off
had ended:

.. code-block:: text

   make handoff RUN=handoff_8 SIGNOFF_OUT=build/signoff-full

It ended without error. The views are written from ``final.odb`` 4d67b163...,
the database that the sign-off timed, and every view read back:

.. code-block:: text

   handoff lef: 582 signal pins on the north edge on Metal4, VSS, VDD on TopMetal1,
     obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   sdc check: func slow, 582 ports, design setup 0.4076 hold 0.2154 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func typ, 582 ports, design setup 1.6594 hold 0.1144 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func fast, 582 ports, design setup 2.3931 hold 0.0516 ns, largest difference 0.000002 ns, 0 misses
   sdc check: shift slow, 582 ports, design setup 5.1156 hold 0.2311 ns, largest difference 0.000004 ns, 0 misses
   sdc check: shift typ, 582 ports, design setup 6.1084 hold 0.1143 ns, largest difference 0.000002 ns, 0 misses
   sdc check: shift fast, 582 ports, design setup 6.6780 hold 0.0516 ns, largest difference 0.000004 ns, 0 misses
   read-back: mmr_frontend.lef has mmr_frontend with 584 pins
   read-back: mmr_frontend.slow.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.typ.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.fast.lib has mmr_frontend with 584 pins

The sdc checks time the views in the flow's own extraction, so their design
setup at slow (+0.408 ns) lies above the sign-off's +0.097 ns. The integration
figures (doc/integration_figures.rst) were written again by
``scripts/integration_figures.py`` from these reports.

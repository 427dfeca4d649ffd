handoff_2: hand-off views of the run of record
==============================================

``make handoff`` was run in the clone of signoff_full_4 (commit b5174f2), on its
``final.odb`` and with the reports of that run, at four threads:

.. code-block:: text

   make handoff -o build/mmr_frontend/final.gds HANDOFF=build/handoff THREADS=4 RUN=handoff_2

It took 24.7 minutes and ended without error. The three corners extracted the
same parasitics, so one SPEF is handed over, and every view read back:

.. code-block:: text

   handoff lef: 582 signal pins on the north edge on Metal4, VSS, VDD on TopMetal1,
     obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   handoff lef: antenna data on 572 pins; 10 inputs reach no gate
   sdc check: func slow, 582 ports, design setup 0.3566 hold 0.2451 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func fast, 582 ports, design setup 2.3399 hold -0.0389 ns, largest difference 0.000002 ns, 0 misses
   sdc check: shift fast, 582 ports, design setup 6.6884 hold -0.0386 ns, largest difference 0.000001 ns, 0 misses
   read-back: mmr_frontend.lef has mmr_frontend with 584 pins
   read-back: mmr_frontend.slow.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.typ.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.fast.lib has mmr_frontend with 584 pins

The SDC check times each hand-off SDC against the project's constraints on the
flow's own extraction, so its hold figure at fast (-0.039 ns) is the flow's view
of the chain-head miss that sign-off reads as -0.028 ns.

The reports give the worst static drop as 2.08 mV (0.17%) on VDD and 2.21 mV
(0.18%) on VSS, with 741 and 702 feed points on TopMetal1, and ``core_clk`` at
2.226 ns insertion and 0.495 ns skew at slow. The views are of a database that
is not signed off (runs/signoff_full_4.rst). doc/integration.rst still gives
handoff_1's figures for the pin and port tables.

The views are in ``build/handoff`` of that clone and are not committed.

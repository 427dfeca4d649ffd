handoff_3: hand-off views of the run of record
==============================================

``make handoff`` was run in the clone of signoff_full_5 (commit ccc42f8), on its
``final.odb`` and with the reports of its sign-off run, at eight threads:

.. code-block:: text

   make handoff RUN=handoff_3

It took 19.1 minutes and ended without error. The three corners extracted the
same parasitics, so one SPEF is handed over, and every view read back:

.. code-block:: text

   handoff lef: 582 signal pins on the north edge on Metal4, VSS, VDD on TopMetal1,
     obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   handoff lef: antenna data on 572 pins; 10 inputs reach no gate
   sdc check: func slow, 582 ports, design setup 0.3657 hold 0.2378 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func typ, 582 ports, design setup 1.6226 hold 0.1319 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func fast, 582 ports, design setup 2.3294 hold 0.0665 ns, largest difference 0.000002 ns, 0 misses
   sdc check: shift slow, 582 ports, design setup 5.0975 hold 0.1763 ns, largest difference 0.000001 ns, 0 misses
   sdc check: shift typ, 582 ports, design setup 6.0997 hold 0.1136 ns, largest difference 0.000001 ns, 0 misses
   sdc check: shift fast, 582 ports, design setup 6.6800 hold 0.0619 ns, largest difference 0.000004 ns, 0 misses
   read-back: mmr_frontend.lef has mmr_frontend with 584 pins
   read-back: mmr_frontend.slow.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.typ.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.fast.lib has mmr_frontend with 584 pins

============================== =========== =============================================
view                           bytes       content
============================== =========== =============================================
mmr_frontend.gds               133,576,122 layout with the kit's cell and SRAM layouts
mmr_frontend.lef               135,067     abstract, antenna data on the signal pins
mmr_frontend.slow.lib          484,506     timing view, func mode, slow corner
mmr_frontend.typ.lib           484,495     timing view, func mode, typ corner
mmr_frontend.fast.lib          484,496     timing view, func mode, fast corner
mmr_frontend.v                 25,288,053  netlist without supply pins
mmr_frontend.pg.v              34,446,673  netlist with supply pins
mmr_frontend.spef              123,349,660 extracted parasitics, every corner
mmr_frontend.func.*.sdc        171,677     func constraints per corner, port delays
                                           resolved (171,606 bytes and more each)
mmr_frontend.shift.*.sdc       2,190,714   shift constraints per corner (2,190,713
                                           bytes and more each)
mmr_frontend.pins.csv          31,317      every pin with side, layer and offset
reports/                                   timing per mode and corner, port budgets,
                                           clock trees, IR drop and feed points
============================== =========== =============================================

The reports give the worst static drop as 2.06 mV (0.17%) on VDD and 2.12 mV
(0.18%) on VSS, with 741 and 702 feed points on TopMetal1, and ``core_clk`` at
2.232 ns insertion and 0.488 ns skew at slow. The views are of a database that
is not signed off: its lvs check found one short, two Via1 cuts that the
extraction joins (runs/signoff_full_5.rst). The cut repair changes the routes
of those two nets only, so the timing views would not change by it; the GDS,
DEF-derived netlists and SPEF would, in those two nets.

``scripts/integration_figures.py`` wrote doc/integration_figures.rst from these
reports and the sign-off run's timing lists. The views are in ``build/handoff``
of that clone and are not committed.

handoff_4: hand-off views of release 1.0
========================================

``make handoff`` was run in the clean clone of commit 5e1d3a4 that ran the
release bars (runs/release_1.rst), on a copy of signoff_full_6's ``final.odb``
and ``final.gds`` and with the reports of release_1's sign-off folder, at eight
threads:

.. code-block:: text

   make -o build/mmr_frontend/final.gds handoff RUN=handoff_4 SIGNOFF_OUT=build/signoff-release

``-o`` keeps make from rebuilding the copied database. The release run's
timing reports are byte for byte those of signoff_full_6's sign-off run apart
from the folder paths, and both runs judged the same files, so the timing and IR
reports handed over are those of the run of record. It took 17.5 minutes and
ended without error. The three corners extracted the same parasitics, so one
SPEF is handed over, and every view read back:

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
mmr_frontend.gds               133,575,772 layout with the kit's cell and SRAM layouts
mmr_frontend.lef               135,067     abstract, antenna data on the signal pins
mmr_frontend.slow.lib          484,506     timing view, func mode, slow corner
mmr_frontend.typ.lib           484,495     timing view, func mode, typ corner
mmr_frontend.fast.lib          484,496     timing view, func mode, fast corner
mmr_frontend.v                 25,288,053  netlist without supply pins
mmr_frontend.pg.v              34,446,673  netlist with supply pins
mmr_frontend.spef              123,349,132 extracted parasitics, every corner
mmr_frontend.func.slow.sdc     171,677     func constraints, port delays resolved at slow
mmr_frontend.func.typ.sdc      171,676     the same at typ
mmr_frontend.func.fast.sdc     171,606     the same at fast
mmr_frontend.shift.slow.sdc    2,190,714   shift constraints, port delays resolved at slow
mmr_frontend.shift.typ.sdc     2,190,713   the same at typ
mmr_frontend.shift.fast.sdc    2,190,714   the same at fast
mmr_frontend.pins.csv          31,317      every pin with side, layer and offset
reports/                                   timing per mode and corner, port budgets,
                                           clock trees, IR drop and feed points
============================== =========== =============================================

The reports give the worst static drop as 2.06 mV (0.17%) on VDD and 2.12 mV
(0.18%) on VSS, with 741 and 702 feed points on TopMetal1, and ``core_clk`` at
2.232 ns insertion and 0.488 ns skew at slow. Against handoff_3 (signoff_full_5),
the GDS and SPEF are smaller by 350 and 528 bytes, from the two nets of the cut
repair. The netlists, the LEF and the pin order are the same files. The
Liberty files differ in the fifth decimal of 7, 12 and 2 table values (slow,
typ, fast), and the func SDC of the slow corner in the output delays of
``rx_verify0`` and ``rx_respond0`` by 4 fs, both from the new routes of the
two nets in port 0's lane aligner.

The views are in ``build/handoff`` of that clone and are not committed.

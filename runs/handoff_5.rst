handoff_5: hand-off views of release 1.1
========================================

``make handoff`` was run in a clean clone of commit ed93485 (the release
commit), on a copy of signoff_full_7's build (the 1.0 database and the ECO's
``build/eco``) and with the reports of signoff_full_7's run of the ECO's
configuration, at eight threads:

.. code-block:: text

   make -o build/eco/final.gds -o build/mmr_frontend/final.gds handoff RUN=handoff_5 SIGNOFF_OUT=build/signoff-eco

``-o`` keeps make from rebuilding the copied databases. The views are written
from ``build/eco/final.odb`` (sha256 70e14c0bd046...), the database that the
sign-off run timed; the hand-off reports script checks this against the
configuration's ``files.odb`` and refuses the frozen 1.0 database that the same
run also names. It took 14.3 minutes beside the release run (release_2) and
ended without error. The three corners extracted the same parasitics, and
every view read back:

.. code-block:: text

   handoff lef: 582 signal pins on the north edge on Metal4, VSS, VDD on TopMetal1,
     obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   sdc check: func slow, 582 ports, design setup 0.3656 hold 0.2378 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func typ, 582 ports, design setup 1.6226 hold 0.1319 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func fast, 582 ports, design setup 2.3294 hold 0.0665 ns, largest difference 0.000002 ns, 0 misses
   sdc check: shift slow, 582 ports, design setup 5.0975 hold 0.1763 ns, largest difference 0.000001 ns, 0 misses
   sdc check: shift typ, 582 ports, design setup 6.0995 hold 0.1133 ns, largest difference 0.000001 ns, 0 misses
   sdc check: shift fast, 582 ports, design setup 6.6800 hold 0.0619 ns, largest difference 0.000004 ns, 0 misses
   read-back: mmr_frontend.lef has mmr_frontend with 584 pins
   read-back: mmr_frontend.slow.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.typ.lib has mmr_frontend with 584 pins
   read-back: mmr_frontend.fast.lib has mmr_frontend with 584 pins

============================== =========== =============================================
view                           bytes       content
============================== =========== =============================================
mmr_frontend.gds               133,622,544 layout with the kit's cell and SRAM layouts
mmr_frontend.lef               135,067     abstract, antenna data on the signal pins
mmr_frontend.slow.lib          484,506     timing view, func mode, slow corner
mmr_frontend.typ.lib           484,495     timing view, func mode, typ corner
mmr_frontend.fast.lib          484,496     timing view, func mode, fast corner
mmr_frontend.v                 25,292,434  netlist without supply pins
mmr_frontend.pg.v              34,451,558  netlist with supply pins
mmr_frontend.spef              123,388,910 extracted parasitics, every corner
mmr_frontend.func.slow.sdc     171,677     func constraints, port delays resolved at slow
mmr_frontend.func.typ.sdc      171,676     the same at typ
mmr_frontend.func.fast.sdc     171,606     the same at fast
mmr_frontend.shift.slow.sdc    171,480     shift constraints, the scan flops' D pins by query
mmr_frontend.shift.typ.sdc     171,479     the same at typ
mmr_frontend.shift.fast.sdc    171,480     the same at fast
mmr_frontend.pins.csv          31,317      every pin with side, layer and offset
reports/                                   timing per mode and corner, worst paths,
                                           port budgets, clock trees, IR drop
============================== =========== =============================================

The shift SDC files are 171 kB each against 2.19 MB in handoff_4: the hold
exception to the scan flops' functional D inputs is now the query of the
project's constraints, and the sdc checks still find 0 misses. The worst path of
each mode and corner (reports/worst_paths.csv) is listed in runs/eco_cut_1.rst;
the worst hold is ``s_axi_awvalid`` to ``u_axi.reg_write_address[3]`` under
``scan_clk`` at fast, +0.0449 ns. doc/integration_figures.rst was written from
these reports by ``scripts/integration_figures.py --run signoff_full_7``.

The views are in ``build/handoff`` of that clone and are not committed.

route_1: global route of the clock-tree database
=================================================

The global route read ``5_cts.odb`` of cts_1 (125,079 nets, Metal2 to TopMetal1,
tracks at 0.48 um across and 0.42 um along the rows).

The first attempt, with the buffered ``scan_en`` still missing, showed a net of
14,632 pins (``GRT-0002 Maximum degree: 14632``). After cts_1 buffered it, the
largest net has 33 pins.

FastRoute with the IHP adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
needed rip-up rounds from the start and had not converged after 20 of them
(about one a minute). Runs with lighter adjustments, stopped early to read the
per-layer table, gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          781549        219931           28.14%             0 /  8 / 29859
   Metal3         1291781        475568           36.81%             2 /  2 / 193
   Metal4          785973         62134            7.91%             0 /  9 / 10898
   Metal5         1294464        129390           10.00%             2 /  2 / 34
   TopMetal1       193478         87114           45.03%             0 /  3 / 3065
   Total          4347245        974137           22.41%             4 / 24 / 44049

The overflow is almost all vertical and spread evenly over the core column east of
the SRAM array (x = 1,500 to 3,000 um) and the channel between the SRAM columns,
with no relation to the TopMetal1 straps. Usage per layer is low, so the cause is
local demand where placement packs the core column, which also carries the
receive logic that is not held to its lanes.

============================== ============= ============
setting                        router        overflow
============================== ============= ============
0.65 / 0.5 / 0.15              FastRoute     not converged after 20 rounds
0.5 / 0.35 / 0.1               FastRoute     not converged after 12 rounds
0.3 / 0.2 / 0.05               FastRoute     not converged after 18 rounds
0.1 on every layer             FastRoute     44,049 after 2 rounds
0.1 on every layer             CUGR          1,450 (11 s)
0.05 on every layer            CUGR          1,203
none                           CUGR          1,031
============================== ============= ============

Every CUGR run reports its bottleneck on Metal4 at the same gcell, near the east
edge of the core. ``flow/route.tcl`` therefore routes globally with CUGR and no
adjustments. No detailed route was run on this database, because the placement
changed before it could start.

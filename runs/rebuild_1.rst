rebuild_1: two rebuilds of release 1.0 compared stage by stage
==============================================================

Two clean checkouts of ed93485 were built on this machine with the flow's
pinned thread counts (``THREADS=8``, the detailed route at 14): r11 with ``make
eco-gds`` to the 1.1 database, and r11b to the global route only, started about
an hour later beside other jobs. The digests of every stage database that both
runs wrote are equal, except the first database of the clock tree stage:

.. code-block:: text

   stage                          r11           r11b
   synth.v                        38cd4f81cdf8  38cd4f81cdf8
   1_synth.odb                    32c9fa6219f0  32c9fa6219f0
   2_floorplan.odb                f445204843aa  f445204843aa
   3_pdn.odb                      7329f2bebab5  7329f2bebab5
   4_1_global_place.odb           431d924e0452  431d924e0452
   4_place.odb                    98cffec3adb9  98cffec3adb9
   5_1_cts.odb                    f8f795130b0a  68efb48af48a
   5_2_cts.odb, 5_cts.odb         836c8d2f6a81  836c8d2f6a81
   6_1_global_route_func.odb      c9a2b67ec462  c9a2b67ec462
   6_1_global_route.odb           ff5de32a15d8  ff5de32a15d8
   final.odb                      96ae87bf7ff0  (not built)

The two ``5_1_cts.odb`` differ only in the orientation of some of the delay
buffers that the tree stage adds in front of the AXI tree (``S`` against ``FS``
at the same place, seen in their DEF); the shift-mode hold step that follows
legalizes them, and from ``5_2_cts.odb`` on the databases are equal again.
The detailed route was run twice more, from r11's global route, beside
different loads: its first iteration ended with 33,294 markers both times.

r11's ``final.odb`` (96ae87bf...) differs from the one of signoff_full_6 and
signoff_full_7 (3acfe34...). Its first detailed-route iteration ended with
33,294 markers, the count of the earlier rebuild that differed in the work on
release 1.1, against 33,183 in signoff_full_6 and signoff_full_7. Today's
builds are deterministic at every stage compared, so the difference lies
between the environment of those runs and this one, and at or before the global
route; the databases of signoff_full_6 and signoff_full_7 are gone, so the stage
could not be named. The 1.1 database built on r11 still gives 120.24 mW at
sign-off's power check, the figure of signoff_full_7 (power_1).

``make digests`` now writes the SHA-256 of the netlist and of every stage
database to ``reports/digests.txt``, and ``make signoff`` records it, so that a
rebuild that differs can be traced to its first differing stage. The two builds
of the 2.0 release commit that this comparison is for have not been run.

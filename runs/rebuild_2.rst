rebuild_2: two clean builds of release 2.0 give one final.odb
============================================================

Each pair below is two clones of one commit in new folders with an empty
``build/``, built at ``THREADS=8`` (and the default ``ROUTE_THREADS=14``). The
second of each pair ran beside the first under ``nice -n 19``, so that the two
met different loads in every stage.

=============================== ============= ============= ============= =============
stage database                  5bc66b0 (a)   5bc66b0 (b)   03d269b (a)   03d269b (b)
=============================== ============= ============= ============= =============
``synth.v``                     82e160f1      82e160f1      82e160f1      82e160f1
``4_place.odb``                 20238117      20238117      20238117      20238117
``5_1_cts.odb``                 808f9e6d      648581e5      808f9e6d      648581e5
``5_cts.odb``                   75fb5ff6      75fb5ff6      75fb5ff6      75fb5ff6
``6_1_global_route.odb``        5ba94133      5ba94133      5ba94133      5ba94133
``6_2_route.odb``               6a6ae8dc      6a6ae8dc      6a6ae8dc      6a6ae8dc
``6_3_eco.odb``                 735bb907      735bb907      0075c5b4      0075c5b4
``final.odb``                   735bb907      735bb907      0075c5b4      0075c5b4
=============================== ============= ============= ============= =============

The first pair is signoff_full_8 and its companion. The second pair differs
from the first only in the repair at the ECO (flow/eco.tcl) and in files that
no stage reads: (a) is the build of signoff_full_8 continued from its detailed
route with the repair of commit 03d269b (signoff_eco_5), and (b) is a clean
build of 03d269b, the build of record signoff_full_9. Their ``final.odb``
files are equal, 0075c5b4d521b3c7f7b022f4df407ecc0cd5c67f2702f0dbf06b33b2fbc4d247.

The only stage that differed is ``5_1_cts.odb``. As in rebuild_1, some AXI
delay buffers that the tree stage inserts come out in another orientation, and
the legalization of the next step (``5_2_cts.odb``) gives equal databases
again. The two builds under ``nice`` both gave 648581e5 and the build at normal
priority 808f9e6d ((a) of the second pair holds that build's databases up to
the detailed route), so the orientation seems to follow the order in which
threads finish; this was not traced further. Every database from
``5_2_cts.odb`` to the end is equal, so the release's ``final.odb`` is
repeatable from a clean checkout at the pinned thread count. The difference of
the 1.0 rebuilds in rebuild_1 lay in an environment whose databases are gone,
and was not seen again.

rebuild_3: three builds of release 2.1 give one database at every stage
=======================================================================

Three clones of the project were built at ``THREADS=8`` and the default
``ROUTE_THREADS=14``, each in a new folder with an empty ``build/``:

* (a) the build of signoff_full_10 and signoff_full_11, a clone of dabd25d
  built to the detailed route, then moved to 8d63108, whose only flow change
  is the setup repair of the ECO stage, and continued by make from the ECO;
* (b) a second clone of dabd25d beside (a), moved and continued the same way;
* (c) a clean clone of 8d63108 built from synthesis under ``nice``, beside the
  ECO of (a) and (b) and the sign-off run of (a).

``make digests`` gives the SHA-256 of the netlist and of every database:

=============================== ============= ============= =============
stage database                  (a)           (b)           (c)
=============================== ============= ============= =============
``synth.v``                     2186f0dc      2186f0dc      2186f0dc
``1_synth.odb``                 d71ebaab      d71ebaab      d71ebaab
``2_floorplan.odb``             f2b4e07a      f2b4e07a      f2b4e07a
``3_pdn.odb``                   310de20c      310de20c      310de20c
``4_1_global_place.odb``        7f9a268c      7f9a268c      7f9a268c
``4_place.odb``                 74949223      74949223      74949223
``5_1_cts.odb``                 7fc7e688      7fc7e688      7fc7e688
``5_2_cts.odb``, ``5_cts.odb``  9322cd5f      9322cd5f      9322cd5f
``6_1_global_route_func.odb``   3c2b6d09      3c2b6d09      3c2b6d09
``6_1_global_route.odb``        94d9f425      94d9f425      94d9f425
``6_2_route.odb``               2b1be05a      2b1be05a      2b1be05a
``6_3_eco.odb``                 a5b2c4c9      a5b2c4c9      a5b2c4c9
``6_4_cuts.odb``, ``final.odb`` a5b2c4c9      a5b2c4c9      a5b2c4c9
=============================== ============= ============= =============

Every stage is equal, the tree stage's first database included. In 2.0 that
database came in two forms, with some of the eleven AXI delay buffers in
another orientation (rebuild_2). Those buffers were all inserted at one point
beside the root mux and left for legalization to spread. The tree stage now
places each stage of the chain (thirteen ``buf_2`` cells in 2.1) at a site of its
own, and the difference has not been seen since. The full digest of
``final.odb`` is
a5b2c4c9f7c3e02354c84578debcb04cba0c494eb9130d7dd9088f8a1f07aabd. The first
database of the tree stage was also equal in the trials, between two runs of
one commit at six threads on one placement.

Time by stage of (c), under ``nice`` beside two other runs, in minutes:
synthesis with its report 1.6, floorplan 0.1, power grid 1.0, global placement
and scan 14.1, detailed placement with timing 0.5, clock trees 20.6, the
stage's shift hold, timing and clock reports 3.8, global route 4.5 with 2.6 for
shift hold and timing, detailed route 25.1, extraction 1.9, ECO 8.9, cut
repair 0.8, final 2.2: 87.8 minutes to ``final.odb``.

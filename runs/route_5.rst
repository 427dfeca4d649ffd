route_5: a grid that leaves the vertical layers free
=====================================================

Every global route so far overflowed, mostly north-south on Metal2 (route_3:
2,480 with CUGR, 46,700 with FastRoute). A count of the supply vias of
``3_pdn.odb`` by size showed the cause. Every core Metal5 strap lay on a rail
instead of between two, so pdngen joined the two along the whole strap with a
stack of Metal1 to Metal5 vias 2,946 um long, 27 of them:

.. code-block:: text

   via1_2_2946240_440_1_7186_410_410 2946.14 : 27
   via2_3_2946240_440_1_7186_410_410 2946.14 : 27
   via3_4_2946240_440_1_7186_410_410 2946.14 : 27
   via4_5_2946240_440_1_7186_410_410 2946.14 : 27

Each is a wall across Metal2, Metal3 and Metal4, one every 34 um from south to
north, so only TopMetal1 could carry a bus to the north edge. pdngen takes the
offset of a strap to its centre line, and ``flow/pdn.tcl`` had subtracted half
the strap width from the midpoint between two rails.

Fix
---

* The Metal5 straps are offset by 4.5 rows, their centre midway between two
  rails. The walls are gone and no Metal1 to Metal5 via remains.
* The stack from each rail to each TopMetal1 strap is two cuts wide
  (``-max_columns 2``, 0.7 um) instead of the strap's 5 um, which frees about
  ten Metal2 and Metal4 tracks at every strap.
* Global routing returns to FastRoute, which repairs incrementally in the same
  session, with the adjustments 0.5 (Metal2), 0.3 (Metal3) and 0.15 above.

Result
------

On a placement of the same RTL and flow (``make place``, then the clock tree of
``flow/cts.tcl`` in a scratch folder with six threads), FastRoute routed every
net without overflow in 30 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          562439        249256           44.32%             0 /  0 /  0
   Metal3          923190        433747           46.98%             0 /  0 /  0
   Metal4          972371        109508           11.26%             0 /  0 /  0
   Metal5         1166170        167602           14.37%             0 /  0 /  0
   TopMetal1         184952          1437            0.78%             0 /  0 /  0
   Total          3809122        961550           25.24%             0 /  0 /  0

=============================== ============ ============
figure                          route_4      route_5
=============================== ============ ============
global route overflow           847 (CUGR)   0 (FastRoute)
wirelength (um)                 not read     9,070,776
=============================== ============ ============

Timing on the global routes before repair, ns:

========== ======== ======== ======== ========
clock      setup    hold     setup    hold
           slow     slow     fast     fast
========== ======== ======== ======== ========
core_clk   -0.063   +0.095   >+0.5    -0.106
axi_clk    >+0.5    +0.288   >+0.5    +0.091
rx_clk0    >+0.5    +0.005   >+0.5    -0.012
rx_clk1    >+0.5    -0.038   >+0.5    -0.043
rx_clk2    >+0.5    -0.054   >+0.5    -0.075
rx_clk3    >+0.5    -0.326   >+0.5    +0.054
========== ======== ======== ======== ========

The run was stopped during the repair that follows, because the clock tree
was changed at the same time (cts_4). The routed design comes from the main
build.

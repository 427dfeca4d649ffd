route_8: one route with repairs at their stages
===============================================

``make route`` at commit 5e73fb8 (eight threads, fourteen for the detailed
route) took the place_10 placement, which the fixed outline reproduced byte for
byte, through the cts_5 trees, the global route and one detailed route with
antenna rounds. Nothing was patched after routing. A partial sign-off run on
its final database (signoff_route_8, ``signoff run -D stage=... --only
slack,electrical,clocks,antenna,routing,crossings``, no GDS checks) compares it
with signoff_full_3, whose database took the earlier flow's route.

What changed in the flow
------------------------

* Hold is repaired in both modes before routing. The functional repair runs
  first, then ``flow/hold_shift.tcl`` reads the shift constraints on the same
  database and repairs hold there, at the tree (73 endpoints, 77 buffers) and
  again at global route (2 endpoints, 2 buffers). Both modes are then timed in
  sessions of their own. The AXI input margin that stood in for shift mode in
  the functional repair is gone.
* Hold, capacitance and slew margins come from the measured gap between the
  global-route estimate and extraction on signoff_full_3's layout (doc/plan.rst,
  Repair margins): 0.06 ns in general, 0.34 ns more at the SRAM read clocks and
  0.24 ns more at the receive input registers, 45% on capacitance and 30% on
  slew.
* Diodes go in ahead of the timing repair at global route. A first trial of the
  stage placed them after it, and 159 diodes with their reroutes took 0.16 ns of
  setup (``out_ready`` to ``u_arbiter.out_data[96]``, +0.078 to -0.079 ns).
* After the detailed route, antennas are checked, repaired and routed again, at
  most three routes.

Global route
------------

.. code-block:: text

   global route: overflow 0
   [INFO RSZ-0038] Inserted 29 buffers in 39 nets.
   [INFO GRT-0015] Inserted 169 diodes.
   [INFO RSZ-0046] Found 126 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   after repair: overflow 0, setup 0.060 ns, hold 0.060 ns

Timed again in sessions of their own after the shift repair, diodes and fill,
the functional setup is +0.060 ns and hold +0.060 ns, and shift hold +0.150 ns at
slow and +0.060 ns at fast.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33673.
   [INFO DRT-0199]   Number of violations = 8188.
   [INFO DRT-0199]   Number of violations = 6614.
   [INFO DRT-0199]   Number of violations = 141.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:40:30, elapsed time = 00:28:01
   antenna nets after route 1: 42
   [INFO GRT-0015] Inserted 62 diodes.
   antenna nets after route 2: 2
   [INFO GRT-0015] Inserted 2 diodes.
   antenna nets after route 3: 1

The first route took 38 minutes with pin access and the two antenna routes 10
minutes each. The last antenna net stayed because the loop checks after its
third route but does not repair again. The final database has no router marker
and a cell area of 1,804,697 um2.

Sign-off, partial (signoff_route_8)
-----------------------------------

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   OPEN  antenna      1 nets break an antenna rule: g_port[3].u_reader.desc_vector[57] on Metal2
                      at u_arbiter._2451_/A2 (ratio 263.44, at most 200.00)
   OPEN  electrical   17 of 19 items passed: g_port[3].u_sram_e.u_macro/B_ADDR[4] 0.6194 ns (at most 0.5952)
   OPEN  slack        35 of 39 items passed: hold -0.012 ns at typical and -0.040 ns at fast,
                      g_port[0].u_rx.u_preempt.write_data[0] to A_DIN[0] of P0, in both modes

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_full_3
     - signoff_route_8
   * - setup, worst, func slow
     - +0.035 ns
     - +0.152 ns
   * - hold, func, slow / typ / fast
     - -0.214 / -0.086 / -0.097 ns
     - +0.073 / -0.012 / -0.040 ns
   * - hold, shift, slow / typ / fast
     - -0.330 / -0.216 / -0.182 ns
     - +0.073 / -0.012 / -0.040 ns
   * - hold endpoints missing, func fast
     - 12
     - 2
   * - antenna nets
     - 42, worst ratio 287
     - 1, ratio 263
   * - electrical items
     - 3 (370 and 360 fF, fanout 16)
     - 1 (a slew 0.024 ns over)
   * - crossings
     - pass
     - pass

The remaining hold miss is at the write side of an SRAM, whose clock now comes
through a buffer at its pin. The write side had no class margin, and its gap
between estimate and sign-off extraction was up to 0.111 ns at fast, against the
general 0.06 ns. The cause of the read address slew, 4% over its limit, was not
traced in this run.

Not run
-------

drc, lvs, ir, power and the other GDS checks were not run on this database, and
no GDS was written. The stage times are those of this run alone: the tree 22
minutes, global route 15, detailed route with antenna rounds 64, final
extraction 3.

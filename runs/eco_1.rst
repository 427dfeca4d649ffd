eco_1: the hold ECO, stopped by its time-out
============================================

``make eco`` ran ``flow/eco.tcl`` on ``6_2_route.odb`` of route_7, with
fourteen threads at a lower priority beside the DRC of signoff_route_1. Its
2-hour time-out stopped it in the detailed route of its second antenna round,
so it wrote no database, and ``final.odb`` stays the detailed route's.

What it did before the stop:

* split the 16 loads of ``clkbuf_0_axi_clock`` in two, and gave the capture
  flops that the tree builder had left off their SRAM's spine a leaf buffer on
  the spine;
* on extracted parasitics, read back for both corners, with the AXI requests
  held to a minimum input delay of -0.4 ns for shift mode, it repaired slew,
  capacitance and fanout and then hold:

  .. code-block:: text

     [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
     [INFO RSZ-0046] Found 103 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 146 hold buffers.

* removed every signal wire and routed again on the updated global routes:
  1,082 diodes on the global routes, then eleven passes from 32,428 to 0
  violations in 50 minutes;
* first antenna round: 48 nets, 83 diodes, then seven passes from 952 to 0
  violations;
* second antenna round: 4 nets, 16 diodes, then the route restarted at 67
  violations and reached 9 when the time-out struck.

Each reroute after a round of diodes ran over the whole design, and the last
passes ran on one thread (stubborn tiles), about four minutes each. The
time-out of the ECO in ``flow/backend.mk`` is now four hours. No timing,
antenna or clock figure of the ECO's result exists, so every miss of route_7
stays in signoff/pending.

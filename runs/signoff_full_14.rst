signoff_full_14: first make signoff of release 2.3
==================================================

Release 2.3 changes the AXI slave (commit 4c760b7). Its design was laid out
again from synthesis in a clean clone of that commit, at 15:29:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

Synthesis gave 75,381 cells (75,356 in 2.2) and 1.238 mm2, so the floorplan
kept release 2.2's outline and IR feed points. The flow took 93 minutes:

.. code-block:: text

   global route: overflow 0
   after repair: overflow 0, setup 0.273 ns, hold 0.060 ns
   route: drc_markers 0, antenna_nets 0, cut_pairs 0, setup 0.194 ns, hold 0.055 ns
   eco: clock pads for skew 0, buffers at sram pins behind a distant buf_1 15,
        nets routed again 3438, antenna nets after route 2: 0
   final: drc_markers 0, antenna_nets 0, cut_pairs 0, setup 0.563 ns, hold 0.056 ns

Sign-off
--------

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 232 s
           fail slow_1p08V_125C: 1 of 105607 loaded nets have no or partial parasitics (unrouted or open?): net31275
   PASS  slack        39 of 39 items passed, 255 s
   PASS  clocks       25 of 25 items passed, 447 s
   PASS  lvs          10 of 10 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 5168 s
   SIGNOFF FAIL mmr_frontend (not signed off): 28 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, and so did the project's own checks (clock reports
of both modes, the scan shift of all eight chains, the four-state check and the
targets). Setup read +0.077 ns and hold +0.057 ns, power 68.32 mW.

Cause
-----

net31275 drives six inputs of port 3's express header parser. The detailed
route wrote a path on Metal2 from (1851.36, 310.80) to (1852.32, 310.80) that
starts on no earlier point of the net and only ends on the end of the first
path, and the ECO stage left the net as it was:

.. code-block:: text

   + ROUTED Metal2 ( 1852320 296940 ) ( * 310800 )
     NEW Metal2 ( 1851360 310800 ) ( 1852320 * )
     NEW Metal2 ( 1851360 310800 ) ( * 315000 )

The metal is continuous, so LVS and the router's checks pass. The extraction
joins paths where they start, so it left two resistor networks, one with the
driver and one with four of the six loads. The flow's own extractions
(route.spef after the detailed route, final.spef) show the same split.

Fix
---

A new stage after the cut repair finds the nets whose extracted resistor
network leaves a pin apart (flow/split_nets.py, which lists net31275 on this
run's final.spef and no net on release 2.2's), and flow/final.tcl stops on any
that is left. Its first form routed such nets again, and its final form writes
their wires again as one ordered tree (signoff_full_15).

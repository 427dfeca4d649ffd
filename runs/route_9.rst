route_9: buffers at SRAM pins and the scan chain heads' hold margin
===================================================================

signoff_full_4 left four SRAM address pins over their slew limit and one hold
miss at the first flop of a scan chain. route_9 took the tree database of that
run (``5_cts.odb``, commit b5174f2) through the global route, the shift-mode
hold repair, the detailed route with antenna rounds and the extraction, with the
two changes below (commit 8eae5cf). The stage scripts were run by hand, from a
copy of the flow, beside the sign-off run of signoff_full_4: four threads for
the global route and seven for the detailed route.

Causes
------

Each slew miss is on a net from a hold delay cell (``sg13g2_dlygate4sd3_1``,
one drive strength) to an SRAM address pin, 225 to 242 um away. On the global
routes the flow saw 0.035 pF and 0.286 ns at ``B_ADDR[5]`` of E3. Extracted,
the wire is twice that, and sign-off reads 0.6875 ns (at most 0.5952):

.. code-block:: text

   hold46016/X output (sg13g2_dlygate4sd3_1) (1362, 259)
   g_port[3].u_sram_e.u_macro/B_ADDR[5] input (RM_IHPSG13_2P_512x32_c2_bm_bist) 0.011 (1135, 239)
   Wire capacitance: 0.062

The hold miss is ``scan_in[3]`` into the scan input of a capture flop of port 1,
the head of chain 3. Its port budget follows another register's clock, and its
own clock comes at the end of a capture spine, whose long wire was extracted
later than estimated while the port's wire came out shorter. The estimate gave
+0.148 ns at fast, the flow's extraction -0.039 ns and sign-off -0.028 ns.

Fixes
-----

* After each hold repair at global route, every SRAM input net driven by a delay
  cell more than 100 um from its pin gets a ``buf_4`` at the pin
  (``buffer_sram_inputs`` in flow/backend_common.tcl).
* The eight chain heads get their measured gap, 0.18 ns, as hold uncertainty at
  their clock pins while hold is repaired, like the SRAM and receive classes.

.. code-block:: text

   global route: overflow 0
   buffers at sram pins 75
   [INFO RSZ-0046] Found 131 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 98 hold buffers.
   after repair: overflow 0, setup 0.060 ns, hold 0.061 ns
   antenna nets after route 1: 39
   antenna nets after route 2: 0

The shift-mode repair added two hold buffers and no pin buffer. The detailed
route took 1 h 39 min at seven threads, two routes in all, and ended with no
router marker. The flow's extraction gave setup +0.344 ns and hold +0.005 ns
(``core_clk``, fast), with a cell area of 1,807,957 um2.

signoff_route_9
---------------

A partial sign-off run on ``6_2_route.odb``, with the pending rows of
signoff_full_4's start (18 minutes at four cores):

.. code-block:: text

   signoff run signoff/mmr_frontend.toml -D stage=../route9/6_2_route \
     --only slack,electrical,clocks,antenna,routing,crossings -j 4 --out build/signoff-route9

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row mmr_frontend:antenna: remove the row
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row mmr_frontend:electrical: remove the row
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row mmr_frontend:slack: remove the row
   PASS  routing      6 of 6 items passed
   PASS  clocks       25 of 25 items passed

Each failing item is only a pending row with nothing left under it.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_full_4
     - signoff_route_9
   * - setup, worst (func, slow)
     - +0.167 ns
     - +0.173 ns
   * - hold, worst, func / shift, fast
     - -0.028 / -0.031 ns
     - +0.019 / +0.019 ns
   * - slew pins over the limit
     - 4, worst 0.6875 ns
     - 0
   * - antenna nets
     - 0
     - 0
   * - clocks, routing, crossings
     - pass
     - pass

Not run
-------

The GDS checks (drc, lvs, ir and the rest), the bench, equivalence and the
project's own checks were not run on this database, and no GDS was written.
The full ``make signoff`` of this flow is still to be run.

eco_4 and signoff_eco_4
-----------------------

``flow/eco.tcl`` of commit 8eae5cf with the SRAM pin buffers was then run on
route_9's detailed route, with the route's own extraction, and ``flow/final.tcl``
after it, as ``make route`` now does (six threads, 50 minutes beside other runs):

.. code-block:: text

   before: setup 0.344 ns, hold 0.005 ns
   buffers at sram pins 0
   nets with new pins or places 16
   nets routed again 3334
   antenna nets after route 1: 4
   antenna nets after route 2: 0
   drc_markers 0
   setup 0.342 ns, hold 0.061 ns

The repair added ten buffers on four nets over their fanout limit and one hold
buffer. A partial sign-off run on ``6_3_eco.odb`` (signoff_eco_4, the same
checks, six cores, 16 minutes) passed crossings, clocks and routing, and found
nothing under the antenna, electrical and slack rows: setup +0.170 ns (func,
slow), hold +0.063 ns (func, fast) and +0.048 ns (shift, fast).

At commit 8eae5cf the chain heads' hold gap also applies at the clock tree
stage, which route_9 took from signoff_full_4 as it was, so ``make signoff`` on
this flow will not give this database byte for byte.

eco_3: repair on extracted parasitics, on the route of signoff_full_4
======================================================================

``flow/eco.tcl`` at commit b5174f2 was run by hand (six threads, beside the
sign-off run) on ``6_2_route.odb`` of signoff_full_4, with that run's own
extraction of the same database as its parasitics. A first attempt stopped after
its detailed route with ``STA-0341`` (incomplete command at end of file),
because the script was edited while it ran, and was run again from a copy.
The second attempt took 43.5 minutes. Its summary (``reports/eco.txt``):

.. code-block:: text

   before: setup 0.357 ns, hold -0.040 ns
   nets with new pins or places 34
   nets routed again 3340
   antenna nets after route 1: 8
   antenna nets after route 2: 0

The repair found five slew and two fanout violations and inserted three
buffers, then two hold buffers. The nets that the repair changed lost their
wires, together with every net on an SRAM pin or a port, whose off-grid
access the router cannot read back. The detailed route went from 2,085 to 0
violations in five passes (9.5 minutes), and the antenna round from 142 to 0.

signoff_eco_3
-------------

A partial sign-off run on ``6_3_eco.odb``:

.. code-block:: text

   signoff run signoff/mmr_frontend.toml -D stage=../closure/6_3_eco \
     --only slack,electrical,clocks,antenna,routing,crossings -j 4 --out build/signoff-eco3

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       25 of 25 items passed
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row mmr_frontend:antenna: remove the row
   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst g_port[0].u_sram_e.u_macro/B_ADDR[0]
           0.6853 ns (at most 0.5952), g_port[3].u_sram_e.u_macro/B_ADDR[4] 0.6627 ns (at most 0.5952)
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row mmr_frontend:slack: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_full_4 (route)
     - signoff_eco_3
   * - setup, worst (func, slow)
     - +0.167 ns
     - +0.164 ns
   * - hold, worst, func / shift, fast
     - -0.028 / -0.031 ns, 1 endpoint
     - +0.054 / +0.048 ns
   * - slew pins over the limit, slow
     - 4, worst 0.6875 ns
     - 3, worst 0.6853 ns
   * - antenna nets
     - 0
     - 0

The hold miss is repaired in both modes. ``repair_design`` did not bring down
the slew at the SRAM address pins. Each of them is driven by a hold delay cell
(``sg13g2_dlygate4sd3_1``) about 230 um from the pin, and the cell has no
stronger size. ``flow/eco.tcl`` therefore now puts a buffer at the pin of every
such net before its repair, as the global route stage does since route_9. That
version of the stage was not run on this database.

The stage is now on the way to ``final.odb``: the route is extracted, repaired
here and extracted again in ``flow/final.tcl``. With nothing to repair it routes
nothing again.

The partial run took 18 minutes at four cores.

Not run
-------

The GDS checks (drc, lvs, ir and the rest) were not run on this database, and
no GDS was written from it.

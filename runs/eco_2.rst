eco_2: the hold ECO to its end, and signoff_eco_1 on its result
================================================================

``make eco ROUTE_THREADS=6`` ran ``flow/eco.tcl`` on ``6_2_route.odb`` of
route_7, beside the build of signoff_full_3 (8 threads). It ended after
2 h 52 min and wrote ``6_3_eco.odb``. Its summary (``reports/eco.txt``):

.. code-block:: text

   g_port\[0\].u_sram_e.u_macro: 10 capture flops on a new leaf
   g_port\[0\].u_sram_p.u_macro: 6 capture flops on a new leaf
   g_port\[1\].u_sram_e.u_macro: 12 capture flops on a new leaf
   g_port\[1\].u_sram_p.u_macro: 4 capture flops on a new leaf
   g_port\[2\].u_sram_p.u_macro: 8 capture flops on a new leaf
   clknet_0_axi_clock: 16 loads split in two
   before: setup 0.291 ns, hold -0.341 ns
   nets with new pins or places 851
   antenna nets after route 1: 48
   antenna nets after route 2: 4

The repair inserted 5 buffers for the electrical rules and 146 hold buffers.
The full reroute went from 32,428 to 0 violations in 1 h 15 min. The first
antenna round (48 nets, 83 diodes) rerouted from 952 to 0, and the second
(4 nets, 16 diodes) from 67 to 0. The last passes ran on stubborn tiles,
as in eco_1.

``flow/final.tcl`` was then run by hand on ``6_3_eco.odb`` into a folder of
its own (``BUILD=build/eco_eval ROUTED=6_3_eco``). The figures below are
from flow/final.tcl's report (both corners in one session, extracted):

.. code-block:: text

   drc_markers 0
   antenna_nets 0
   setup 0.281 ns, hold 0.038 ns
   cell_area_um2 1804011

signoff_eco_1
-------------

``signoff run signoff/mmr_frontend.toml -j 6 -D stage=eco_final --only
slack,electrical,clocks,antenna,routing,structure,placement,crossings``, with
``build/mmr_frontend/eco_final.odb`` pointing at the final database of
``6_3_eco``. This is not a sign-off run. It has no GDS check (drc and lvs
were not run), and signoff/pending still held the rows of route_7:

=========== ======================================================================
check       result
=========== ======================================================================
placement   pass
structure   pass
crossings   pass
routing     pass
antenna     pass (fails only because its pending row remains)
clocks      pass (fails only because its pending row remains)
slack       one miss: shift, fast, hold -0.004 ns, scan_in[0] to the first flop of chain 0
electrical  open, 12 of 19 items fail: fanout 12 and 10 on capture_leaf_e1 and capture_leaf_e0
            (at most 8); 349 fF on scan_lockup_0_1/Q and 323 fF on a register output at slow
            (at most 300); A_ADDR[8] of P2 at 0.605 ns slew at slow (at most 0.595)
=========== ======================================================================

Worst slack per path group, ns, signoff_eco_1 (extracted by signoff):

========== ============ ============ ============ =========== =========== ===========
group      setup slow   setup typ    setup fast   hold slow   hold typ    hold fast
========== ============ ============ ============ =========== =========== ===========
core_clk   +0.108       +1.548       +2.366       +0.234      +0.096      +0.024
axi_clk    +1.644       +2.384       +2.801       +0.376      +0.213      +0.125
rx_clk0    +1.671       +5.635       +5.779       +0.165      +0.100      +0.037
rx_clk1    +0.780       +5.540       +5.800       +0.163      +0.124      +0.053
rx_clk2    +2.001       +5.606       +5.767       +0.312      +0.160      +0.064
rx_clk3    +1.770       +5.675       +5.810       +0.097      +0.062      +0.021
scan_clk   +16.164      +17.253      +17.877      +0.114      +0.038      -0.004
========== ============ ============ ============ =========== =========== ===========

The worst setup path at slow is out_ready to ``u_arbiter.out_data[14]``
(core_clk); the worst functional hold at fast is the write data of the
express SRAM of P3 (rx_clk3, +0.021 ns).

Clock report (scripts/clock_report.tcl, one corner a session, on the final
database of 6_3_eco): every domain within 2.7 ns and 0.6 ns at both corners,
and every SRAM's B_CLK before its earliest capture flop. The worst domain is
core_clk: 2.531 ns insertion and 0.475 ns skew at slow, 1.199 and 0.289 at
fast. The capture leaves moved B_CLK of P2 from 0.20 ns after its earliest
capture flop (route_7) to 0.15 ns before it.

What follows from it: the hold, antenna and clock misses of route_7 are gone
on this database. The remaining misses are the ECO's own (leaves of 10 and 12
flops) and three nets whose new wires carry over 300 fF or 0.595 ns. These are
the input of ``flow/eco_fix.tcl``. The final database stays the detailed
route's until the ECO databases have had a complete sign-off run, GDS checks
included.

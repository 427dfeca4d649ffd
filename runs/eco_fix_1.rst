eco_fix_1: a second ECO round that made timing worse
====================================================

``make eco-fix ROUTE_THREADS=12`` ran ``flow/eco_fix.tcl`` on ``6_3_eco.odb``
of eco_2 (55 min). Its first run stopped in the detailed route with DRT-1010
(a non-orthogonal wire on 40 nets that it had not touched) when only the
changed nets' wires were destroyed; the stage now destroys every signal wire,
as flow/eco.tcl does. Summary of the run that ended:

.. code-block:: text

   capture_leaf_e1: 12 capture flops on 2 leaves
   capture_leaf_e0: 10 capture flops on 2 leaves
   scan_in[0] .. scan_in[7]: a delay cell ahead of each chain's first scan input
   before: setup 0.281 ns, hold 0.038 ns
   after: setup 0.281 ns, hold 0.042 ns
   nets with new pins or places 275
   antenna nets after route 1: 48
   antenna nets after route 2: 0

repair_design, with a 270 fF limit and 10% slew and capacitance margins,
found 63 fanout and 119 capacitance violations on its own estimate (EST-0027:
no estimated parasitics) and inserted 159 buffers in 178 nets, with every
unchanged cell locked during legalisation.

Partial signoff run on its final database (``--only
slack,electrical,clocks,antenna,routing``): antenna, clocks and routing pass,
but setup now fails at slow, -0.671 ns on 32 endpoints
(``g_port[2].u_reader.class_path[0].u_write_sync.data_out[9]`` to
``preempt_desc_read_gray[2]``), and the electrical misses grew: B_ADDR[0] of
P2's express SRAM at 1.374 ns slew (at most 0.595), and 364 fF on a new
repair buffer. Hold passes at every corner (worst +0.012 ns).

What follows: this round is not used. A likely cause is that
repair_design, working on its own estimate with margins, rebuffered nets
that met their limits on the extracted wires, and that the new buffers were
legalised among locked cells, away from their nets. Not yet checked on the
paths. The next round is to mend only the items that signoff names, by
insert_buffer at a chosen place or by resizing the driver, without
repair_design.

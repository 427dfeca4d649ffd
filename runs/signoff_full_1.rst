signoff_full_1: first full sign-off run
========================================

``signoff run signoff/mmr_frontend.toml --out build/signoff-full`` was run
with the netlist of the DESC_DEPTH 2 synthesis. It ended in SIGNOFF FAIL:

.. code-block:: text

   figures: bench_drain_cycles=371 bench_express_latency_ns=107.2 synth_cells=96702
   SIGNOFF FAIL mmr_frontend (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
   slack, clocks, electrical, sdc, constrained, exceptions, record

The lock, design, size, bench, coverage, mutants and goals checks pass. Every
other check stopped at ``files.odb: there is no file build/mmr_frontend/final.odb``,
because the detailed route of route_2 was stopped. ``record`` fails until a run
writes its row with ``--record``.

The checks that need no routing were then run on ``5_cts.odb`` of cts_2 through
a scratch copy of the configuration:

============ ========================================================================
check        result
============ ========================================================================
placement    pass, 117,274 cells, 1,807,654 um2 of cells, utilisation 55.6%
macros       pass
grid         pass
structure    stopped: yosys refuses the netlist, ``scan_out_buffer_0`` and 51 other
             nets share an instance's name
crossings    stopped for the same reason
============ ========================================================================

With those 52 nets renamed in a scratch database, ``structure`` reports constant
``s_axi_bresp`` and ``s_axi_rresp`` outputs, unread ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]`` inputs, and an ``[[allow]]`` name (``scan_in*``) that
matches nothing. ``crossings`` drafted 5,599 unlisted crossings in its
``unlisted.toml``. The configuration now lists the synchronisers, the
descriptor entries as qualified data and the three reset groups, each with its
reason, and declares ``axi_clk`` and ``core_clk`` related. The crossings check
then passed (7 of 7) on the renamed database.

Not run on any layout: equivalence, RTL comparison, gate simulation of the final
netlist, timing, electrical rules, power, IR drop, DRC and LVS. Each miss stands
in signoff/pending.

signoff_rtl_1: the netlist against the RTL
==========================================

``signoff run signoff/mmr_frontend.toml -D stage=4_place --only rtl`` on the
placed database of this build failed as it had on the clock tree database of
cts_3:

.. code-block:: text

   fail registers: 2562 of 13340 registers' next states differ from the RTL:
        g_port[0].u_rx.u_align.line_state, g_port[1].u_rx.u_align.line_state, ...
   fail clocks: 1 of 13312 registers' clocks and edges differ from the RTL: express_write_enable
   fail macros: 2 of 2496 macro inputs differ from the RTL:
        g_port[3].u_sram_e.u_macro/A_MEN, g_port[3].u_sram_e.u_macro/A_WEN

Cause
-----

The check pairs each register of the RTL with one of the netlist and then
proves their next states equal. Yosys had recoded the lane aligners'
``line_state`` from two bits to a one-hot code of three, so the netlist's
``line_state[1]`` to ``line_state[3]`` had no partner in the RTL, and neither
had the registers whose next state reads them. Without those pairs the proof
of 2,562 registers stayed open, and the pairing of the four
``express_write_enable`` bits went wrong with it. The equivalence of the placed
netlist with the synthesized one (``equiv``) and the gate-level bench pass, so
the netlist was not in error, only unprovable against the RTL.

Fix
---

``flow/synth.tcl`` runs ``synth -nofsm``, so every state machine keeps the
encoding that the RTL gives it. The same check on the synthesized netlist of
that change (``-D stage=../synth_try/1_synth``, a scratch build):

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 279 s
           fail pending/*: nothing fails under the pending row mmr_frontend:rtl: remove the row

Every item of the check passes; the one failure is the pending row, which no
longer names a miss. Logic cells went from 88,078 to 88,074, and flops from
13,395 to 13,371.

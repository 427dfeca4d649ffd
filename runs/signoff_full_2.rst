signoff_full_2: the first sign-off of a routed database
========================================================

``signoff run signoff/mmr_frontend.toml -j 10 --record --out build/signoff-full``
on ``final.odb`` and ``final.gds`` of route_7 (the detailed route, no ECO).
The run was stopped in ``drc`` once the routing check had shown that the
database lacked the router's patches, so ``drc``, ``goals``, ``faults`` and
``record`` have no verdict from it, and no row was recorded.

=========== ======================================================================
check       result
=========== ======================================================================
lock        pass
design      pass
bench       pass, 16 of 16 items
size        pass
coverage    pass
mutants     pass
gatesim     pass, on the synthesized and the final netlist
equiv       pass
rtl         pass (fails before synth -nofsm, signoff_rtl_1)
structure   pass
crossings   pass
placement   pass
macros      pass
grid        pass
power       pass
ir          pass, VDD fed at 741 and VSS at 702 points of power.sources
lvs         pass, the SRAMs as the kit's black boxes
parasitics  pass
corners     pass
sdc         pass
constrained pass
exceptions  pass
antenna     fail, 42 nets, worst ratio 287 on Metal3 (at most 200)
electrical  fail, 370 fF on two capture flop outputs (at most 300), fanout 16 on clkbuf_0_axi_clock (at most 8)
slack       fail, hold only: func -0.214 ns (slow), shift -0.330 ns (slow)
clocks      fail, one clock pin with a slew of 191 ps at typical (at most 150)
routing     fail, 19,508 minimum-area faults on Metal2 to Metal4 and one Metal3 spacing fault
drc         stopped
=========== ======================================================================

The checks marked pass had no failing item. Most of them were reported as
failed only because signoff/pending still held a row for them, which the run
asked to remove. The rows now name only the checks that fail.

The minimum-area faults come from the order of ``flow/final.tcl``, which ran
``extract_parasitics`` before writing the database, and the extraction drops
the router's patches:

.. code-block:: text

   fail rules/Min_Area/Metal2: 17134 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The worst slack per clock is in route_7. Not run: the project's own checks
were run apart from the command on the same database (scan shift simulation:
eight chains of 1,671 flops pass; four-state check and target checks pass).

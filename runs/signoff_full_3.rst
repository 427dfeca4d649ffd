signoff_full_3: make signoff from a clean checkout, the run of record
=====================================================================

A clean clone of commit 80718d8 in a new folder, with an empty ``build/``:

.. code-block:: text

   make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_ARGS=--record

The flow built from RTL to GDS in 1 h 48 min (18:44 to 20:32, beside the hold
ECO eco_2 on six threads): synthesis 3 min, placement 15 min, clock trees
16 min, global route 8 min, detailed route 60 min (0 violations after five
passes), final and GDS 4 min. Its figures equal route_7's: drc markers 0,
42 antenna nets, cell area 1,794,991 um2, and the same slack in every mode and
corner.

The first ``signoff run`` of this make was stopped after 12 minutes, since the
clone's folder had no lock to compare (lock: N/A). Once the folder above the
clone held the specification's lock, ``make signoff`` was started again in the
same clone; every stage of the flow was up to date, and it ran the command
and the project's own checks. The figures below are from that second run
(``build/signoff-full`` of the clone, 20:44 onward).

Verdict: ``SIGNOFF FAIL mmr_frontend (not signed off): 25 passed; failed:
record; open: antenna, slack, clocks, electrical; not applicable: frozen,
rebuilt, levels, faults``. The run ended at 00:08 (drc alone 12,216 s).

=========== ======================================================================
check       result
=========== ======================================================================
lock        pass
design      pass
bench       pass, 16 of 16 items
size        pass
coverage    pass
mutants     pass
gatesim     pass
equiv       pass
rtl         pass
structure   pass
crossings   pass
placement   pass
macros      pass
grid        pass
power       pass (121.2 mW)
ir          pass
lvs         pass, the SRAMs as the kit's black boxes
drc         pass, 12,216 s; density was not checked
parasitics  pass
corners     pass
sdc         pass
constrained pass
exceptions  pass
routing     pass
goals       pass (drain 371 cycles, express latency 107.2 ns)
antenna     open, 42 nets, worst ratio 287 on Metal3 at g_port[2].u_reader._4268_/B1
electrical  open, 370 and 360 fF on capture_data[0] of class 0 of ports 0 and 2 (at most 300);
            fanout 16 on clkbuf_0_axi_clock (at most 8)
slack       open, hold only (below)
clocks      open, 191 ps slew at typical on capture_data[30] of class 0 of port 2 (at most 150)
record      fail only on its pending row: the run wrote its 15 figures to runs/signoff.csv
frozen, rebuilt, levels, faults: not applicable (nothing frozen, no rebuilt view, one level,
no fault listed)
=========== ======================================================================

Worst slack per path group, ns (extracted by signoff):

========== ============ ============ ============ =========== =========== ===========
group      setup slow   setup typ    setup fast   hold slow   hold typ    hold fast
========== ============ ============ ============ =========== =========== ===========
core_clk   +0.035       +1.560       +2.371       -0.069      -0.086      -0.097
axi_clk    +1.569       +2.342       +2.781       +0.249      +0.129      +0.054
rx_clk0    +2.111       +5.652       +5.789       +0.165      +0.066      +0.007
rx_clk1    +0.791       +5.546       +5.799       +0.168      +0.116      +0.069
rx_clk2    +2.111       +5.571       +5.749       -0.214      +0.135      +0.056
rx_clk3    +1.725       +5.667       +5.806       +0.093      +0.135      +0.062
scan_clk   +16.461      +17.420      +17.896      -0.330      -0.216      -0.182
========== ============ ============ ============ =========== =========== ===========

Worst paths per mode and corner (the first of each report in
``timing/MODE/CORNER``):

.. code-block:: text

   func  slow setup  +0.035  g_port[1].u_reader.express_read_gray[0] -> g_port[1].u_reader.class_path[1].at_end (core_clk)
   func  slow hold   -0.214  rx_data2[5] -> g_port[2].u_rx.u_input.data[5] (rx_clk2)
   func  typ  setup  +1.560  out_ready -> u_arbiter.out_data[124] (core_clk)
   func  typ  hold   -0.086  g_port[2].u_reader.preempt_read_address[0] -> g_port[2].u_sram_p.u_macro B_ADDR[0] (core_clk)
   func  fast setup  +2.371  out_ready -> u_arbiter.out_data[124] (core_clk)
   func  fast hold   -0.097  g_port[2].u_reader.preempt_read_address[0] -> g_port[2].u_sram_p.u_macro B_ADDR[0] (core_clk)
   shift slow setup  +4.798  rx_rst_n3 -> g_port[3].u_rx_reset.stage_first (reset max delay)
   shift slow hold   -0.330  s_axi_araddr[7] -> u_axi.reg_read_address[7] (scan_clk)
   shift typ  hold   -0.216  s_axi_araddr[7] -> u_axi.reg_read_address[7] (scan_clk)
   shift fast hold   -0.182  s_axi_araddr[7] -> u_axi.reg_read_address[7] (scan_clk)

The project's own checks, run by the same make on ``final.odb``:

* clock report (scripts/clock_report.tcl): every domain within 2.7 ns and
  0.6 ns; worst core_clk, 2.669 ns insertion and 0.587 ns skew at slow, 1.302
  and 0.381 at fast. One miss at each corner: B_CLK of P2's preemptable SRAM
  at 2.355 ns against its earliest capture flop at 2.152 (slow), 1.093
  against 0.981 (fast).
* scan shift simulation: eight chains (1,670 and 7 x 1,671 flops), 1,735 bits
  each arrived intact.
* four-state check: 0 unknown control outputs.
* target checks: outline 1.5994:1 (core), starting utilization 51.99%,
  582 pins on the north edge in order, stop/restart in 26,719 cycles.

The make ended with an error, as it must while the command fails and the
clock report has a miss.

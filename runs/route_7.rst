route_7: the first detailed route
=================================

``make route`` with eight threads (fourteen for the detailed route) took the
place_10 placement through the cts_4 trees, global routing with repair and the
detailed route, and ``make gds`` wrote ``final.odb`` and the GDS from the
detailed route's database.

.. image:: route_7.png
   :width: 480

Global route
------------

FastRoute with the adjustments 0.5 (Metal2), 0.3 (Metal3) and 0.15 above left
no overflow before or after repair. On its parasitics the repair reached setup
+0.030 ns and hold +0.039 ns at both corners.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32700.
   [INFO DRT-0199]   Number of violations = 7952.
   [INFO DRT-0199]   Number of violations = 6475.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:09:51, elapsed time = 00:25:44, memory = 6359.99 (MB), peak = 7193.23 (MB)

Five passes in 26 minutes on fourteen threads left no violation. Wire length is
7.11 m (Metal2 1.90 m, Metal3 3.16 m, Metal4 0.81 m, Metal5 1.23 m, TopMetal1
0.01 m) with 770,989 vias. ``check_antennas`` finds 42 nets over the ratio of
200, the worst 287 on Metal3.

Clock trees on extracted parasitics
-----------------------------------

``scripts/clock_report.tcl`` on ``final.odb``, one corner a session:

========== ================ ================
clock      slow ins / skew  fast ins / skew
========== ================ ================
rx_clk0    1.527 / 0.212    0.669 / 0.095
rx_clk1    1.682 / 0.249    0.758 / 0.125
rx_clk2    1.688 / 0.228    0.730 / 0.099
rx_clk3    2.133 / 0.242    0.999 / 0.110
core_clk   2.669 / 0.587    1.302 / 0.381
axi_clk    2.165 / 0.047    0.940 / 0.056
========== ================ ================

Every domain meets 2.7 ns and 0.6 ns at both corners, ``core_clk`` with 31 ps
of insertion and 13 ps of skew to spare at the slow corner. ``B_CLK`` of
``P2`` arrives after its earliest capture flop (2.355 against 2.152 ns at
slow, 1.093 against 0.981 ns at fast). That flop is one of eight capture flops
that the tree builder clustered with other sinks, so it stayed off the spine on
a 950 um branch, whose clock slew of 191 ps at the typical corner also breaks
signoff's limit of 150 ps.

A first run of the report read the extracted parasitics without writing and
reading them back, and the timer then saw no wire at all (``rx_clk0`` at
0.945 ns). The report, the ECO and the final stage now read them back.

Timing, signoff on this database
--------------------------------

Worst slack per clock from signoff_full_2 (extracted, 5% derate), ns:

========== ====== ====== ====== ====== ====== ======
clock      setup  hold   setup  hold   setup  hold
           slow   slow   typ    typ    fast   fast
========== ====== ====== ====== ====== ====== ======
core_clk   +0.035 -0.069 +1.560 -0.086 +2.371 -0.097
axi_clk    +1.569 +0.249 +2.342 +0.129 +2.781 +0.054
rx_clk0    +2.111 +0.165 +5.652 +0.066 +5.789 +0.007
rx_clk1    +0.791 +0.168 +5.546 +0.116 +5.799 +0.069
rx_clk2    +2.111 -0.214 +5.571 +0.135 +5.749 +0.056
rx_clk3    +1.725 +0.093 +5.667 +0.135 +5.806 +0.062
scan_clk   +16.46 -0.330 +17.42 -0.216 +17.90 -0.182
========== ====== ====== ====== ====== ====== ======

The functional hold misses are an input register of port 2 (``rx_data2[5]``,
-0.214 ns at slow, five endpoints) and the read address of ``P2``
(``B_ADDR``, -0.097 ns at fast, twelve endpoints). The shift-mode misses are
AXI inputs (``s_axi_araddr``, ``s_axi_wdata``), whose registers the
``axi_clk`` delay chain puts up to 0.33 ns after the mean arrival of
``scan_clk`` that shift mode holds them against.

ECO
---

The hold ECO on this database stopped twice in its detailed route (DRT-1010, a
non-orthogonal wire at a north-edge pin on a net that the repair had split), so
``final.odb`` is the detailed route's, and every miss above stands in
signoff/pending. The ECO now removes every signal wire after its repairs and
routes again on the updated global routes (eco_1).

Hand-off views
--------------

``make handoff`` on this final database wrote every view into build/handoff:
the GDS (133 MB), the LEF abstract (2964.48 x 1863.54 um), timing views at the
slow and fast corners, one SPEF, the netlist with and without supply pins,
both SDC files and the pin list (582 signal pins, all on the north edge, and
the two supplies). The views were
not read back by another tool.

Later correction: the Liberty views that ``make handoff`` wrote for this
database carried no wire load, since flow/handoff.tcl did not read the
extracted SPEF back (pin capacitance 3.7 fF where the wires give 42.4 fF).
flow/handoff.tcl now reads it back, and the views were written again.

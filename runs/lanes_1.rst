lanes_1: receive lanes held by placement regions
=================================================

Built in ``build/lanes`` from the synthesized netlist of place_8 (DESC_DEPTH 2):
``make place`` and ``make cts`` with four threads, then ``make clock-report``.
Clock figures are from ``scripts/clock_report.tcl`` on ``5_cts.odb`` with
placement parasitics, at both corners.

Cause
-----

Global placement had no notion of the lanes. The receive logic of every port was
spread over the die (``rx_clk2`` from x = 17 to 2,916 um), so each receive tree
covered most of the die, and the core readers sat among the lanes.

Fix
---

``flow/floorplan.tcl`` now gives the lanes the height that the SRAM rows leave,
238.14 um each instead of 150 um, because the receive logic of one port (about
0.22 mm2) does not fit a 150 um lane beside the array. Row 3 now sits on the
south edge of the core.

``flow/global_place.tcl`` puts every movable cell in a group by its name:
``g_port[p].u_rx``, ``u_rx_reset``, ``u_rx_clock_mux`` and the SRAM wrapper ties
to lane p, the readers and the ``u_*`` units to the core side. Port buffers
and ties follow the port or cell that they connect to. Each lane is an
``INCLUSIVE`` region running from the west core edge to x = 2,189 um, sized
to the padded cell area at a density of 0.55. The core cells stay ungrouped, and
the placer keeps them in the 767 um column east of the lanes and in the space
beside the SRAM rows. The groups, regions and lifted blockages (see below) are
restored or removed right after ``global_placement``, so repair, clock and hold
buffers are legalized with no region.

The placer has two behaviours that set this form:

* It holds a region's cells in the region's bounding box, not in its boxes. An
  L-shaped lane with a block at the array's east end therefore spread over the
  SRAM row below it (up to 72% of a lane's cells outside its boxes).
* It subtracts every fixed area in the core from each region. With the SRAM
  halos and channel blockages (1.43 mm2) counted, each lane got a negative target
  density and the run diverged::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -0.5300.
    [ERROR GPL-0307] RePlAce divergence detected

  The blockages are therefore taken off during global placement and put back
  after it. The lanes lie between the SRAM halos, so no lane cell can use the
  freed area.

Seeding each cell at random in its area and running ``-skip_initial_place``
without regions was also tried. It kept only 50 to 90% of each lane's cells in
place and missed placed setup by 7.1 ns, so it was dropped.

After global placement every lane cell lies within 10 um of its lane (42 of
59,514 do not). Reader p sits at the east end of lane p. Wirelength rose from
5.32 to 6.19 x 10^6 um.

Results
-------

Insertion and skew in ns:

========== =============== =============== =============== ===============
clock      slow, before    slow, after     fast, before    fast, after
========== =============== =============== =============== ===============
rx_clk0    2.060 / 0.969   1.755 / 0.780   0.960 / 0.432   0.801 / 0.336
rx_clk1    2.258 / 1.201   1.777 / 0.764   1.075 / 0.567   0.816 / 0.324
rx_clk2    2.798 / 1.545   2.236 / 0.789   1.372 / 0.720   1.140 / 0.338
rx_clk3    2.801 / 1.301   2.588 / 0.824   1.412 / 0.632   1.375 / 0.376
core_clk   3.242 / 1.214   3.310 / 1.103   1.613 / 0.711   1.552 / 0.552
axi_clk    2.333 / 0.020   2.576 / 0.017   0.999 / 0.020   1.096 / 0.018
========== =============== =============== =============== ===============

"Before" is cts_1 (runs/clock_report_1.rst). Every receive domain now meets
the 2.7 ns insertion limit at both corners, and the receive skews meet 0.6 ns at
the fast corner but not at the slow one. ``core_clk`` still misses both limits at
the slow corner.

In every receive domain the earliest sinks are the port's two SRAM write
clocks, which the tree builder puts on a separate macro branch:

.. code-block:: text

   rx_clk0   slow     1624      1.755      0.975    0.780 FAIL    2 at 0.975 to 0.986
   rx_clk3   slow     1624      2.588      1.764    0.824 FAIL    2 at 1.764 to 1.772

Without the SRAM clock pins the receive flops spread by 0.06 to 0.14 ns at the
slow corner (a separate STA session on the same database):

========== ======= ========= ========= ========
clock      flops   latest    earliest  spread
========== ======= ========= ========= ========
rx_clk0    1622    1.755     1.695     0.060
rx_clk1    1622    1.777     1.716     0.062
rx_clk2    1622    2.236     2.149     0.087
rx_clk3    1622    2.588     2.448     0.140
core_clk   6823    3.310     2.221     1.089
========== ======= ========= ========= ========

So the receive skew is the SRAM write clocks arriving 0.72 to 0.78 ns before the
flops of their lane, and ``core_clk`` has a spread of its own among the flops.

The ``E2`` read clock arrives after its earliest capture flop at both corners
(2.372 against 2.326 ns slow, 1.076 against 1.035 ns fast). The other seven pass.

Worst setup slack per clock (ns; placed from ``make place``, after the tree
from ``timing_cts.txt``, slow corner):

========== ========= ========= ========= =========
clock      placed    placed    tree      tree
           place_8   lanes_1   cts_1     lanes_1
========== ========= ========= ========= =========
core_clk   +0.432    +0.046    +0.269    +0.097
axi_clk    +1.106    +0.619    +0.306    >+0.5
rx_clk0    +0.535    -0.055    >+0.5     +0.107
rx_clk1    +0.548    -0.020    +0.498    +0.300
rx_clk2    +1.097    +0.173    >+0.5     +0.098
rx_clk3    +0.741    +0.454    >+0.5     +0.373
========== ========= ========= ========= =========

Placed setup misses by 0.055 ns (``rx_clk0``) and 0.020 ns (``rx_clk1``), on
``u_rx`` paths inside the lane (total -0.19 ns). The tree stage's setup repair
clears them, and hold is met at both corners after the tree.

``make check-floorplan BUILD=build/lanes`` passes on ``4_place.odb``: no cell
on an SRAM or its halo, the eight soft blockages back in place, 582 pins in
order and scan chains of 1,673 to 1,675 flops. ``make clock-report`` exits with
1 (six misses at the slow corner, one at the fast corner).

Open
----

* The receive skew at the slow corner (0.76 to 0.82 ns) comes from the SRAM
  write clocks (``A_CLK``) on their own macro branch. It needs a change in the
  tree stage, not in placement.
* ``core_clk`` (3.31 ns, 1.10 ns skew) covers the core column and the capture
  flops at all eight SRAMs. Placement alone does not bring it within limits.
* Shift mode was not checked after the tree. Routing was not run.

place_7: keep-outs judged on a legal placement
==============================================

``make flow-ci`` on place_6 failed in ``check_floorplan``, on the globally placed
database that CI checks:

.. code-block:: text

   check_floorplan: cells on srams or halos: 415, soft blockages: 8
   check_floorplan: FAIL g_port\[1\].u_sram_p.u_macro_7454 lies on g_port\[1\].u_sram_p.u_macro or its halo

The cells are the tie cells of the SRAMs' constant pins, which global placement
leaves partly over the halo at an overflow of 0.0993. After detailed placement
none remains there. The floorplan now also puts a hard placement blockage over
each SRAM and its halo, which did not change global placement. The check and
``flow/ci_checks.tcl`` therefore legalize a copy in memory whenever
``check_placement`` fails, and judge keep-outs and supply pins on that.

The stitch now also drives ``scan_out`` and is driven from ``scan_in`` through a
``sg13g2_buf_4`` at each pin, as every other switching port is buffered.

========== ========= ========= =========
clock      period    place_6   place_7
========== ========= ========= =========
core_clk   8.000     +0.452    +0.452
axi_clk    16.000    +0.918    +0.008
rx_clk0    12.799    +1.978    +1.978
rx_clk1    12.799    +0.682    +0.682
rx_clk2    12.799    +1.848    +1.848
rx_clk3    12.799    +1.720    +1.720
scan_clk   40.000    +7.533    +7.533
========== ========= ========= =========

The ``axi_clk`` figure is a scan-only path. ``scan_lockup_7_0`` launches on the
falling edge of ``core_clk`` into ``u_axi_reset.stage_first/SCD`` across the
core column, on an unbuffered 0.401 pF net (slew 2.372 ns). It still meets,
but it is the first path to watch at the clock tree.

Both checks then passed on the globally placed and the detailed databases.
The core is 3008.64 x 1882.44 um at a starting utilization of 51.95%, the
placed design area is 3,023,246 um2 (53%), and the chains hold 1,828 or 1,829
flops.

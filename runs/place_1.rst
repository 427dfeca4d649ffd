place_1: long scan hop on a functional net
==========================================

The first placement of the full RTL (101,296 logic cells, 15,829 flops) met
every receive and AXI clock but missed ``core_clk`` by 2.364 ns. The worst path
started at a ``sync_2ff`` output in reader 3:

.. code-block:: text

   3  0.629  3.431  2.365  2.365 ^ g_port[3].u_reader.class_path[0].u_write_sync.data_out[6]$_DFF_P_/Q
   ...
                                   -2.364   slack (VIOLATED)

The flop sits at (628, 423) um beside SRAM row 3. Its Q net also fed
``scan_lockup_7_0``, which the stitch had placed at the first flop of the next
domain, 3.6 mm away at the north-east corner. ``repair_design`` ran without
placement parasitics and left the 0.629 pF net alone.

The stitch now places each lockup latch at the launching flop, so the long hop
is on the latch output, a scan-only net. ``estimate_parasitics -placement`` now
runs before ``repair_design``.

======== ========== ========== ==========
run      core_clk   rx_clk1    RTL cells
======== ========== ========== ==========
place_1  -2.364     +1.148     101,296
place_2  -0.930     -0.719      98,272
======== ========== ========== ==========

The RTL changed between the two runs, so the receive figures do not compare.
Hold was not judged, since clocks are ideal until the tree is built.

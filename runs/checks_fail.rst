Checks seen to fail on bad input
================================

``scripts/check_floorplan.tcl`` was run on a copy of the place_7 database in
which ``g_port[0].u_sram_e.u_macro`` was turned to R180. It exited with 1:

.. code-block:: text

   check_floorplan: FAIL g_port\[0\].u_sram_e.u_macro orientation R180, not MX
   check_floorplan: FAIL row 0 channel -585.2 um
   check_floorplan: FAIL g_port\[1\].u_rx.u_input.data\[17\]$_DFF_P__6427 lies on g_port\[0\].u_sram_e.u_macro or its halo
   check_floorplan: FAIL

``flow/ci_checks.tcl`` was run on a copy of the globally placed database in
which the same SRAM was moved onto ``g_port[0].u_sram_p.u_macro`` and one
cell's VDD pin was disconnected, and on the functional SDC with ``desc_ready``
misspelt. Both exited with 1:

.. code-block:: text

   unconnected supply pins: 1
   FAIL g_port\[0\].u_sram_e.u_macro overlaps g_port\[0\].u_sram_p.u_macro
   FAIL g_port\[0\].u_reader._1906_/VDD is not on a POWER net
   CI CHECKS FAIL

   [WARNING STA-0366] port 'desc_redy' not found.
   Warning: There is 1 input port missing set_input_delay.
   CI CHECKS FAIL

On the unchanged databases both checks pass.

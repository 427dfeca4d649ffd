place_2: deep receive logic without setup repair
================================================

With the lockup latches fixed, ``core_clk`` missed by 0.930 ns (278 ns TNS) and
``rx_clk1`` by 0.719 ns. The receive paths run some 40 levels from the CRC
match through the sequencer into the preemptable descriptor FIFO, with weak
gates on long nets:

.. code-block:: text

   ^ g_port[1].u_rx.u_crc.mcrc_match$_DFF_P_/Q
   2  0.149  0.942  0.757  3.059 ^ place49246/X (sg13g2_buf_1)
   3  0.023  0.503  0.815  3.874 v g_port[1].u_rx.u_sequence._0_/Y (sg13g2_nand3_1)
   ...
   v g_port[1].u_rx.u_preempt.u_fifo.storage[1][81]$_DFFE_PP_/D

The placement stage now runs ``repair_timing -setup -repair_tns 20`` on
placement parasitics before detailed placement. Hold repair is left for after
the clock tree.

======== ========== ========== ==========
run      core_clk   worst rx   RTL cells
======== ========== ========== ==========
place_2  -0.930     -0.719      98,272
place_3  -0.123     -0.028      98,308
======== ========== ========== ==========

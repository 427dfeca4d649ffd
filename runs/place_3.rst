place_3: SRAM read captured too far from the macro
==================================================

After setup repair the worst ``core_clk`` path was the read of
``g_port[1].u_sram_p`` into its capture flop, 0.123 ns short:

.. code-block:: text

   ^ g_port[1].u_sram_p.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   1  0.064  0.206  7.018  7.018 ^ g_port[1].u_sram_p.u_macro/B_DOUT[20]
   1  0.065  0.126  0.294  7.312 ^ wire52506/X (sg13g2_buf_4)
   1  0.060  0.066  0.208  7.521 ^ wire52505/X (sg13g2_buf_8)
                0.076  0.021  7.542 ^ g_port[1].u_reader.class_path[0].capture_data[20]$_DFF_P_/D
                                    -0.123   slack (VIOLATED)

The placer had pulled the capture flops toward the reader, so each read bit
crossed the lane through two wire buffers (0.5 ns). Global placement now starts
with every flop whose D is a ``B_DOUT`` net fixed in the first row above its pin
(256 flops), and releases them for legalization afterwards.

======== ========== ================= ==========
run      core_clk   worst SRAM read   RTL cells
======== ========== ================= ==========
place_3  -0.123     -0.123             98,308
place_4  -0.233     +0.529             92,942
======== ========== ================= ==========

In place_4 the read bit goes straight from the pin into its flop (6.898 ns). The worst ``core_clk``
path moved into ``u_regs``.

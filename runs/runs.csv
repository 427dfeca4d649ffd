run,stage,logic_cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place_1,4_place,101296,-2.364,-3448.34,-0.661,,,,core_clk worst; lockup latch wire of 3.6 mm on a synchronizer output
place_2,4_place,98272,-0.930,-278.42,-0.653,,,,lockup latch at the launching flop; rx_clk1 -0.719
place_3,4_place,98308,-0.123,-0.14,-0.621,,,,setup repair at placement; sram read path with two wire buffers
place_4,4_place,92942,-0.233,-2.67,-0.440,0.0993,,3010279,capture flops at the B_DOUT pins; u_regs counter carry chain
place_5,4_place,93850,0.062,0.00,-0.364,0.0994,,3018414,all clocks met at placement; flow unchanged from place_4

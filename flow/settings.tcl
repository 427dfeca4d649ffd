# kit views, read in place
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef

set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

set top mmr_frontend
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# synthesis
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
  sg13g2_fill* sg13g2_decap* sg13g2_tiehi sg13g2_tielo sg13g2_buf_16 sg13g2_inv_16
}
set synth_clock_ps 8000
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# floorplan
set core_utilization 0.52
set core_aspect 1.6
# the release 1.1 core, which the die-area goal of the limits holds as the largest outline
set core_ceiling_um {2944.32 1840.86}
set core_margin 10.0
set sram_lane_um 150.0
set sram_channel_um 100.0
set sram_east_channel_um 60.0
set sram_halo_um 4.0

# scan
set scan_chains 8
set lockup_latch sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set port_buffer_cell sg13g2_buf_4

# power grid
set row_height 3.78
set strap_metal5_width 2.2
set strap_metal5_pitch 68.04
set strap_topmetal1_width 5.0
set strap_topmetal1_pitch 75.6

# placement
set place_density 0.62
set routing_layers Metal2-TopMetal1
set clock_layers Metal3-Metal5

# north edge, west to east; each name stands for the port or all bits of the bus
set pin_groups {
  port0 {rx_clk0 rx_rst_n0 rx_data0 rx_ctrl0 rx_verify0 rx_respond0}
  port1 {rx_clk1 rx_rst_n1 rx_data1 rx_ctrl1 rx_verify1 rx_respond1}
  port2 {rx_clk2 rx_rst_n2 rx_data2 rx_ctrl2 rx_verify2 rx_respond2}
  port3 {rx_clk3 rx_rst_n3 rx_data3 rx_ctrl3 rx_verify3 rx_respond3}
  core {core_clk core_rst_n test_mode scan_en scan_in scan_out}
  beat {out_valid out_ready out_data out_port out_class out_first out_last out_bytes out_error}
  descriptor {desc_valid desc_ready desc_vector desc_port desc_class desc_length desc_status}
  axi {axi_clk axi_rst_n s_axi_awaddr s_axi_awprot s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb
       s_axi_wvalid s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arprot
       s_axi_arvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready}
}
set pin_layer Metal4
set pin_size {0.24 1.0}
set port_pin_pitch 2.88

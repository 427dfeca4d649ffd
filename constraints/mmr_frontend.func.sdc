# core_clk
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axi_clk, divided from core_clk outside the block with rising edges aligned, so both are timed together
create_clock -name axi_clk -period 16.0 -waveform {0.0 8.0} [get_ports axi_clk]
set_clock_uncertainty -setup 0.48 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# rx_clk0 to rx_clk3, 78.125 MHz plus 100 ppm
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 12.79872 [get_ports rx_clk$port]
  set_clock_uncertainty -setup 0.384 [get_clocks rx_clk$port]
  set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$port]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: the root muxes select rx_clk<p> and axi_clk, and the synchronized resets act
set_case_analysis 0 [get_ports test_mode]

# functional mode: every scan flop takes its D input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# the test leg of each root clock mux is cut as well, because with case analysis alone check_setup
# still finds core_clk on every receive and AXI register
set_disable_timing -from A1 -to X [get_cells *.u_mux]

# derates and port electrical
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# receive ports, valid 0.8 to 5.8 ns after rx_clk<p> at the pin
foreach port {0 1 2 3} {
  set inputs [get_ports [list rx_data$port\[*\] rx_ctrl$port\[*\]]]
  set_input_delay -clock rx_clk$port -max 5.8 $inputs
  set_input_delay -clock rx_clk$port -min 0.8 $inputs
  set outside [at_mean_arrival rx_clk$port]
  set events [get_ports [list rx_verify$port rx_respond$port]]
  set_output_delay {*}$outside -max 5.0 $events
  set_output_delay {*}$outside -min 0.0 $events
}

# beat and descriptor buses
set outside [at_mean_arrival core_clk]
set ready [get_ports {out_ready desc_ready}]
set_input_delay {*}$outside -max 4.0 $ready
set_input_delay {*}$outside -min 0.0 $ready
set beat [get_ports {out_valid out_data[*] out_port[*] out_class out_first out_last out_bytes[*] out_error}]
set descriptor [get_ports {desc_valid desc_vector[*] desc_port[*] desc_class desc_length[*] desc_status[*]}]
set_output_delay {*}$outside -max 4.0 [concat $beat $descriptor]
set_output_delay {*}$outside -min 0.0 [concat $beat $descriptor]

# scan ports, which carry the chain ends on core_clk in this mode too
set_input_delay {*}$outside -max 4.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# axi4-lite
set outside [at_mean_arrival axi_clk]
set requests [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set responses [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$outside -max 8.8 $requests
set_input_delay {*}$outside -min 0.0 $requests
set_output_delay {*}$outside -max 8.8 $responses
set_output_delay {*}$outside -min 0.0 $responses

# resets, each on its own domain's clock
foreach {reset clock} {rx_rst_n0 rx_clk0 rx_rst_n1 rx_clk1 rx_rst_n2 rx_clk2 rx_rst_n3 rx_clk3 core_rst_n core_clk axi_rst_n axi_clk} {
  set_input_delay -clock $clock 0.0 [get_ports $reset]
}

# resets assert asynchronously and reach only the reset_sync stages, so their release is bounded like a crossing
set resets [get_ports {rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 core_rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency 8.0 -from $resets

# no hold check on an asynchronous reset assertion
set_false_path -hold -from $resets

# receive domains and core_clk are asynchronous to each other
foreach port {0 1 2 3} {
  # the Gray write pointers, event counts and port_up pass sync_2ff, descriptor entries are read under a synchronized
  # pointer and lockup latches join the scan chains, all bounded to the shorter period so a Gray count never has two steps in flight
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks rx_clk$port] -to [get_clocks core_clk]
  # the Gray read pointers and flushed pass sync_2ff into the receive domain, bounded alike
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks core_clk] -to [get_clocks rx_clk$port]
  # asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks rx_clk$port] -to [get_clocks core_clk]
  # asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$port]
}

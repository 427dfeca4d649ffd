# scan_clk on the core_clk port feeds every domain through the root muxes
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: every root mux selects core_clk and the synchronized resets are held off
set_case_analysis 1 [get_ports test_mode]

# shift mode: every scan flop takes SCD and every reader clock gate is open
set_case_analysis 1 [get_ports scan_en]

# derates and port electrical
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# functional ports, held or ignored by the tester while shifting
set resets [get_ports {rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 core_rst_n axi_rst_n}]
set held [concat [get_ports {core_clk test_mode scan_en scan_in[*]}] $resets]
set inputs {}
foreach port [all_inputs] {
  if {$port ni $held} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {$port ni [get_ports scan_out[*]]} { lappend outputs $port }
}
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

set_input_delay {*}$outside 0.0 $resets

# resets assert asynchronously and reach only the reset_sync stages, so their release is bounded like a crossing
set_max_delay -ignore_clock_latency 8.0 -from $resets

# no hold check on an asynchronous reset assertion
set_false_path -hold -from $resets

# scan enable holds every scan flop on its SCD input while shifting, so the
# functional D input is not captured in this mode and its hold check from other
# registers is removed; setup on D and hold from the ports stay, functional mode
# times D fully, and the scan shift simulation (scripts/scan_shift) shows every
# chain shifting through SCD
set scan_flops [get_cells -hierarchical * -filter "ref_name =~ sg13g2_sdfrbpq*"]
set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

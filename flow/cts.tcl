source flow/backend_common.tcl
load_corners $build/4_place.odb
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
# clock wires run on Metal3 to Metal5, far less resistive than the platform's clock estimate
set_wire_rc -clock -layer Metal4
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_dont_use {sg13g2_dlygate*}

# the root muxes and reader gates are dont_touch from synthesis, and the tree builder must move their clock inputs
set clock_cells [concat [get_cells g_port*.u_rx_clock_mux.u_mux] [get_cells u_axi_clock_mux.u_mux] [get_cells g_port*.u_reader.u_clock_gate.u_gate]]
unset_dont_touch $clock_cells

# Clusters of at most 8 sinks keep every leaf within the kit's fanout limit. Long segments between
# buffers keep the trunks from the north-edge pins to the far lanes short in levels.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

# Every domain is rooted at its own clock_mux (g_port[p].u_rx_clock_mux, u_axi_clock_mux) or at the
# core_clk port. The mux2_2 reaches its tree's root buffers over up to a millimetre, 0.75 ns at the slow
# corner, so a buf_16 beside each mux takes that wire. It goes in after the tree, because the tree
# builder stops at a buffer.
foreach mux [concat [get_cells g_port*.u_rx_clock_mux.u_mux] [get_cells u_axi_clock_mux.u_mux]] {
  set net [get_nets -of_objects [get_pins [get_full_name $mux]/X]]
  set location [[sta::sta_to_db_inst $mux] getLocation]
  set name [string map {. _ [ "" ] ""} [get_full_name $mux]]_root
  insert_buffer -buffer_cell sg13g2_buf_16 -net $net -buffer_name $name \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0 - 4.0}]]
  puts "domain root [get_full_name $mux] drives [get_full_name $net] through $name"
}
set_dont_touch $clock_cells

# the port budgets follow the tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
estimate_parasitics -placement

# axi_clk is timed with core_clk, but its tree of 98 sinks is far shorter than the core tree. A chain of
# buffers after its root brings its mean arrival to the core mean, the first stage measuring the step.
proc mean_arrival {clock} {
  set total 0.0
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
set target [expr {[mean_arrival core_clk] - 0.1}]
set before [mean_arrival axi_clk]
set location [[$block findInst u_axi_clock_mux_u_mux_root] getLocation]
set location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0 - 8.0}]]
set net [get_nets -of_objects [get_pins u_axi_clock_mux_u_mux_root/X]]
insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name axi_clock_delay_1 -location $location
estimate_parasitics -placement
set step [expr {[mean_arrival axi_clk] - $before}]
set stages [expr {1 + max(0, int(ceil(($target - $before) / $step)) - 1)}]
for {set stage 2} {$stage <= $stages} {incr stage} {
  set net [get_nets -of_objects [get_pins axi_clock_delay_[expr {$stage - 1}]/X]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name axi_clock_delay_$stage -location $location
}
estimate_parasitics -placement
puts [format "axi_clk mean arrival %.3f ns with %d stages of %.3f ns, core_clk %.3f ns" \
  [mean_arrival axi_clk] $stages $step [expr {$target + 0.1}]]
report_clock_arrivals
report_stage_timing cts_tree

# the clock nets' own slew and fanout
repair_design
detailed_placement

# setup at slow, then hold at both corners with delay cells free
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.05 -max_passes 5
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 15 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage_timing cts
write_db $build/5_cts.odb

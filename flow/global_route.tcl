source flow/backend_common.tcl
load_corners $build/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set summary [open $build/reports/global_route.txt w]

# Metal2 carries the cell pins and Metal3 their first hops, so the router leaves room there for
# the detailed router's access
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion.rpt
set overflow [route_overflow [utl::teeStringEnd]]
puts $summary "global route: overflow $overflow"
if {$overflow > 0} {
  write_db $build/6_1_global_route.failed.odb
  close $summary
  error "global route overflow $overflow, see reports/congestion.rpt"
}

# the port budgets follow the tree as the global routes give it
estimate_parasitics -global_routing
read_sdc constraints/mmr_frontend.func.sdc
report_stage_timing global_route_before_repair

# repairs on the global routes, each followed by legalisation and an incremental route of what moved
unset_dont_touch [clock_cells]
repair_design_test_pins -cap_margin $cap_margin -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Diodes go in ahead of the timing repair, which then sees their load. Placed after it, 159 diodes
# and their reroutes took 0.16 ns of setup from out_ready to the beat register (global route of
# the first trial of this stage).
repair_antennas sg13g2_antennanp -iterations 3
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 0.03 -max_passes 5
unset_dont_use {sg13g2_dlygate*}
repair_hold_margins 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
repair_hold_margins 0
puts $summary "buffers at sram pins [buffer_sram_inputs]"
# slew and load again on what the timing repair left
repair_design_test_pins -cap_margin $cap_margin -slew_margin $slew_margin
set_dont_touch [clock_cells]
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -verbose
set overflow [route_overflow [utl::teeStringEnd]]

estimate_parasitics -global_routing
report_stage_timing global_route_func
puts $summary [format "after repair: overflow %d, setup %.3f ns, hold %.3f ns" $overflow \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $summary
if {$overflow > 0} { error "global route overflow $overflow after repair" }
write_db $build/6_1_global_route_func.odb

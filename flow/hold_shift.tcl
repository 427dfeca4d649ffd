source flow/backend_common.tcl
set stage $::env(STAGE)
load_corners $build/$::env(IN).odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Functional repair runs first on this database. Shift-mode hold is repaired here on the shift
# constraints, where the scan chains and the ports held against scan_clk are timed.
if {$stage eq "cts"} {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
} else {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.shift.sdc
report_stage_timing ${stage}_shift_before_repair

# Setup in shift has 16 ns to spare, and the delay goes on paths that only shift mode
# times (scan data inputs) or that functional mode times with 7 ns to spare (AXI requests).
unset_dont_use {sg13g2_dlygate*}
unset_dont_touch [clock_cells]
if {$stage eq "cts"} {
  repair_hold_margins 1
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  repair_hold_margins 0
  detailed_placement
} else {
  repair_hold_margins 1
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  repair_hold_margins 0
  detailed_placement
  puts "buffers at sram pins [buffer_sram_inputs]"
  # slew and load on what the hold buffers changed, as after the functional repair
  repair_design -cap_margin $cap_margin -slew_margin $slew_margin
  global_route -start_incremental
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -verbose
  set overflow [route_overflow [utl::teeStringEnd]]
  if {$overflow > 0} { error "global route overflow $overflow after the shift repair" }

  # diodes for what the hold buffers changed, then fill without decap cells before the detailed route
  repair_antennas sg13g2_antennanp -iterations 3
  check_placement -verbose
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  estimate_parasitics -global_routing
}
set_dont_touch [clock_cells]
check_placement -verbose
connect_supplies
report_stage_timing ${stage}_shift
write_db $build/$::env(OUT).odb

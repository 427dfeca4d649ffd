source flow/backend_common.tcl
load_corners $build/6_2_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set block [ord::get_db_block]
set summary [open $build/reports/eco.txt w]

# pins and places of every signal net, to find the nets that the repair touches
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# extracted once and read back, so that both corners carry the parasitics
proc extracted_slack {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/eco.spef
  read_spef $::build/eco.spef
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts $::summary [format "%s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
  return [list $setup $hold]
}

# Hold in both modes, on extracted parasitics. The shift mode clocks every domain from the core_clk pin
# through the root muxes, so its hold paths differ from the functional ones. Its constraints are read
# second: they replace the functional clocks on the core_clk pin, and the functional crossing
# exceptions that remain name clocks that shift mode no longer has.
remove_fillers
set before [net_shapes]
global_route -start_incremental
unset_dont_use {sg13g2_dlygate*}
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc constraints/mmr_frontend.$mode.sdc
  lassign [extracted_slack "$mode before"] setup hold
  # slew, capacitance and fanout on the routed wires, once
  if {$mode eq "func"} { repair_design }
  if {$hold < 0.0} {
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
  }
}
detailed_placement
set changed 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr changed
}
puts $summary "nets rerouted $changed"
global_route -end_incremental

# the detailed route runs again only where the repair changed a net
if {$changed > 0} {
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 40 \
    -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
extracted_slack "shift after"
close $summary
write_db $build/6_3_eco.odb

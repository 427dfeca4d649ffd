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

proc worst_slack {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts $::summary [format "%s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
  return [list $setup $hold]
}

remove_fillers
set before [net_shapes]
global_route -start_incremental

unset_dont_use {sg13g2_dlygate*}

# extracted and read back, so that both corners carry the parasitics, and the constraints read after
# them, because the port budgets are taken against the clock arrivals that they give
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc

lassign [worst_slack before] setup hold

# slew, capacitance and fanout on the routed wires, then functional hold at both corners
repair_design
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
detailed_placement
set changed 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr changed
}
puts $summary "nets with new pins or places $changed"
global_route -end_incremental

# Wires kept on ports whose nets the repair split made the detailed router stop (DRT-1010, a
# non-orthogonal wire at a north-edge pin). Every signal wire goes, and the detailed route runs
# again on the global routes, which the repair kept up to date.
if {$changed > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter 40 \
    -verbose 1
}

# diodes where the new detailed routes break the antenna rule, then a new route
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  puts $summary "antenna nets after route $round: $violations"
  if {$violations == 0} break
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter 40 \
    -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
close $summary
write_db $build/6_3_eco.odb

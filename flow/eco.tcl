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

# The repair's own fanout buffer of B_MEN and B_REN on P1 was a buf_1 415 um from the pins, and gave
# 0.714 ns of slew against the macro's 0.595 ns in signoff_full_8, while this session had no wire of
# the new net to time. An SRAM pin behind a buf_1 farther than the pin reach gets a buf_4 at the pin.
proc buffer_weak_sram_inputs {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_1"} continue
      set box [$iterm getBBox]
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < $::sram_pin_reach * $units} continue
      incr count
      insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name sram_weak_buffer_$count -net_name sram_weak_net_$count \
        -load_pins [get_pins [$sram getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMax] / double($units) + 4}]]
    }
  }
  return $count
}

remove_fillers
set before [net_shapes]
global_route -start_incremental

unset_dont_use {sg13g2_dlygate*}

# The parasitics are those that the extraction stage wrote for this database. Extraction in this
# session drops the router's patches, and the wires kept for the new route then broke minimum area
# a million times over (1,066,971 router markers in a trial of this stage). The constraints are read
# after them, because the port budgets are taken against the clock arrivals that they give.
read_spef $build/route.spef
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc

lassign [worst_slack before] setup hold

# repair_design left the slew of delay cells at SRAM pins as it was in the first trial of this
# stage (B_ADDR[0] of E0 at 0.685 ns in signoff_eco_3), so those nets get their pin buffer first
detailed_placement
puts $summary "buffers at sram pins [buffer_sram_inputs]"

# Slew, capacitance and fanout on the routed wires, then functional hold at both corners. The sign-off
# scales capacitance by 1.12 at the slow corner and 0.88 at the fast one over this extraction, so the
# electrical margins are 12% and hold keeps 0.05 ns.
unset_dont_touch [clock_cells]

# Skew on the extracted wires. The tree stage pads for eight passes and may stop with branches still
# early: in the first build of release 2.2 the eight flops of one reader queue slice reached core_clk
# 0.609 ns before the domain's latest register (clock report, slow), 9 ps over the limit. A branch
# whose registers all end more than 0.5 ns before their domain's latest one gets a buf_1 ahead of its
# driver, about 0.12 ns at slow. Spines are left alone, since their two SRAMs share one clock.
proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} { return [$iterm getInst] }
  }
  return ""
}
set domain_latest {}
set branch_latest {}
set branch_clock {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {![dict exists $domain_latest $clock] || $arrival > [dict get $domain_latest $clock]} { dict set domain_latest $clock $arrival }
  set driver [skew_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq ""} continue
  if {![dict exists $branch_latest $driver] || $arrival > [dict get $branch_latest $driver]} { dict set branch_latest $driver $arrival }
  dict set branch_clock $driver $clock
}
set skew_pads 0
dict for {driver arrival} $branch_latest {
  if {[dict get $domain_latest [dict get $branch_clock $driver]] - $arrival <= 0.5} continue
  if {[string match capture_clock_* [$driver getName]]} {
    puts $summary "early spine left alone [$driver getName]"
    continue
  }
  set input [$driver findITerm A]
  if {$input eq "NULL"} { set input [$driver findITerm CLK] }
  set load [get_pins [$driver getName]/[[$input getMTerm] getName]]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects $load] -load_pins $load \
    -buffer_name clock_skew_pad -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr skew_pads
}
puts $summary "clock pads for skew $skew_pads"

repair_design_test_pins -cap_margin 12 -slew_margin 12

# Setup on the extracted wires. In the first build of release 2.1 one reader path, whose
# synchronizer output and a buf_1 each drove about 0.2 pF of wire, ended at -0.008 ns after the
# route while every other endpoint had more than 0.5 ns. The sign-off's slow extraction reads setup
# up to about 0.37 ns below the flow's (0.566 against 0.193 ns in signoff_full_9), so endpoints are
# repaired to 0.4 ns.
repair_timing -setup -setup_margin 0.4 -repair_tns 100 -max_passes 5
puts $summary "buffers at sram pins behind a distant buf_1 [buffer_weak_sram_inputs]"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
set_dont_touch [clock_cells]
detailed_placement
set changed {}
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend changed $name
}
puts $summary "nets with new pins or places [llength $changed]"
global_route -end_incremental
set repaired [llength $changed]

# The changed nets lose their wires, and so do the nets at the SRAM pins and the ports: the router
# cannot read back its own off-grid access to those pins (DRT-1010, a non-orthogonal wire on Metal2
# at an SRAM pin row or the north edge, 68 nets in the first trial of this stage). Where it still
# stops, every signal wire goes and the detailed route runs again on the global routes, which the
# repair kept up to date.
foreach sram [sram_instances] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend changed [$net getName] }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend changed [$net getName] }
}
set changed [lsort -unique $changed]
if {$repaired > 0} { puts $summary "nets routed again [llength $changed]" }
proc route_again {} {
  detailed_route \
    -output_drc $::build/reports/eco_drc.rpt \
    -droute_end_iter 40 \
    -verbose 1
}
file delete $build/reports/eco_drc.rpt
if {$repaired == 0} { file copy $build/reports/route_drc.rpt $build/reports/eco_drc.rpt }
if {$repaired > 0} {
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {[catch route_again message]} {
    puts $summary "changed nets alone did not route: $message"
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    route_again
  }
}

# diodes where the new detailed routes break the antenna rule, then a new route
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  puts $summary "antenna nets after route $round: $violations"
  if {$violations == 0} break
  repair_antennas sg13g2_antennanp -iterations 1
  route_again
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
close $summary
write_db $build/6_3_eco.odb

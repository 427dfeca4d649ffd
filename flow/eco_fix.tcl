# Second ECO round (eco_fix) on the routed database of the hold ECO (6_3_eco.odb): the last electrical and hold
# misses that signoff found on it (signoff_eco_1), mended in place. Unchanged cells stay where they
# are; the detailed route runs again over the whole design.
# Not used: its run eco_fix_1 lost 0.45 ns of setup and broke the SRAM address slew, most likely
# through repair_design's margins on its own estimate; the next round mends the named items only.
source flow/backend_common.tcl
load_corners $build/6_3_eco.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set block [ord::get_db_block]
set summary [open $build/reports/eco_fix.txt w]

# pins and places of every signal net, to find the nets that the round touches
proc pin_places {} {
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

remove_fillers
set before [pin_places]
set old_insts {}
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { lappend old_insts $inst } }
global_route -start_incremental

# The leaf buffers that the hold ECO hung on the capture spines took all the stray flops of an SRAM,
# up to 12 (fanout limit 8, signoff_eco_1). Each leaf keeps at most eight, sorted west to east, and
# the rest get leaves of their own on the same spine, so every capture flop stays one buffer below it.
foreach leaf [$block getInsts] {
  if {![regexp {^capture_leaf_([ep][0-3])$} [$leaf getName] -> tag]} continue
  set spine [[$leaf findITerm A] getNet]
  set loads {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
  }
  set count [llength $loads]
  if {$count <= 8} continue
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set net [odb::dbNet_create $block capture_leaf_${tag}_${group}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] capture_leaf_${tag}_${group}]
    set xs [lmap member $members { lindex [[[lindex $member 1] getInst] getLocation] 0 }]
    set ys [lmap member $members { lindex [[[lindex $member 1] getInst] getLocation] 1 }]
    $buffer setLocation [expr {480 * round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 960.0)}] \
      [tcl::mathfunc::max {*}$ys]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $spine
    [$buffer findITerm X] connect $net
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts $summary "[$leaf getName]: $count capture flops on $groups leaves"
}
connect_supplies

# scan_in[0] missed hold at the chain's first flop by 4 ps in shift mode at the fast corner
# (signoff_eco_1). A delay cell ahead of the first scan input of each chain gives every chain the
# same margin; shift mode has over 16 ns of setup to spare there.
unset_dont_use {sg13g2_dlygate*}
foreach port [get_ports scan_in*] {
  set net [[$block findBTerm [get_name $port]] getNet]
  set firsts {}
  set pending [list $net]
  while {$pending ne ""} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend firsts [get_pins [[$iterm getInst] getName]/SCD]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {[llength $firsts] != 1} { error "[get_name $port] reaches [llength $firsts] scan inputs, not one" }
  set pin [lindex $firsts 0]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name scan_in_hold_[string map {[ _ ] {}} [get_name $port]] -net_name scan_in_hold_net
  puts $summary "[get_name $port]: delay cell ahead of [get_full_name $pin]"
}

# The specification's limits are 300 fF and the SRAM's 0.595 ns input slew; the routed wires left
# scan_lockup_0_1/Q at 349 fF, a register output at 323 fF and A_ADDR[8] of P2 at 0.605 ns
# (signoff_eco_1). Repair against 270 fF and with a slew margin, on extracted parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_fix.spef
read_spef $build/eco_fix.spef
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
set_max_capacitance 0.27 [current_design]
puts $summary [format "before: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
set masters [lmap inst $old_insts { [$inst getMaster] getName }]
# the root muxes and reader gates are dont_touch, and their enables may need a buffer
set clock_cells [concat [get_cells g_port*.u_rx_clock_mux.u_mux] [get_cells u_axi_clock_mux.u_mux] [get_cells g_port*.u_reader.u_clock_gate.u_gate]]
unset_dont_touch $clock_cells
repair_design -slew_margin 10 -cap_margin 10
set_dont_touch $clock_cells

# the cells that were already placed stay put; only new and resized cells move
foreach inst $old_insts master $masters {
  if {[[$inst getMaster] getName] eq $master} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $old_insts { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
puts $summary [format "after: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

set changed 0
dict for {name pins} [pin_places] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr changed
}
puts $summary "nets with new pins or places $changed"
global_route -end_incremental

# The detailed router cannot read back the wires that it wrote: with only the changed nets' wires
# destroyed, it stopped on 40 untouched nets (DRT-1010, a non-orthogonal Metal2 or Metal4 wire at a
# pin). As in flow/eco.tcl, every signal wire goes, and the route runs again on the global routes.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_route -output_drc $build/reports/eco_fix_drc.rpt -droute_end_iter 40 -verbose 1
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  puts $summary "antenna nets after route $round: $violations"
  if {$violations == 0} break
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $build/reports/eco_fix_drc.rpt -droute_end_iter 40 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
close $summary
write_db $build/6_4_eco_fix.odb

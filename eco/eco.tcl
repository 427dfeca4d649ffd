source flow/backend_common.tcl
load_corners $::env(START)
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set summary [open $build/reports/eco.txt w]
set ports {0 1 2 3}

# start state
set start_status {}
foreach inst [$block getInsts] { dict set start_status [$inst getName] [$inst getPlacementStatus] }
puts $summary "start: [dict size $start_status] instances, [llength [$block getNets]] nets"
global_route -start_incremental

# registers the correction reads, by their synthesized names
set wanted {u_express.snap_valid u_express.writing u_preempt.snap_valid u_preempt.writing u_preempt.snap_terminate
  u_crc.preempt_mcrc_match}
set outputs {}
foreach inst [$block getInsts] {
  if {![regexp {^g_port\\\[(\d)\\\]\.u_rx\.(u_\w+\.\w+)\$} [$inst getName] -> port register]} continue
  if {$register ni $wanted} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} { dict set outputs $port,$register [$iterm getNet] }
  }
}
foreach port $ports {
  foreach register $wanted {
    if {![dict exists $outputs $port,$register]} { error "no register output g_port\[$port\].u_rx.$register" }
  }
}

# Liberty and the constraints allow a fanout of 8, so a gate that reads a register takes the net
# nearest to it, through buffers only, that still has room for one more load
set fanout_limit 8
set slew_limit 2.5074
proc net_with_room {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set loads 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    if {$loads < $::fanout_limit} { return $current }
  }
  error "[$net getName]: no net of its buffer tree has room for a load"
}

proc eco_cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  return $inst
}

proc eco_net {name} {
  return [odb::dbNet_create $::block $name]
}

# The refusal of a start gains the term of two closes with one entry left: an earlier frame closes
# from the snap stage while the start cuts the frame being written. The descriptor FIFO of each
# class has one entry at DESC_DEPTH 2, so the term is the close and the write alone. An express
# end always closes; a preemptable one stays open on an mCRC.
set changed_nets {}
set new_cells {}
foreach port $ports {
  foreach class {express preempt} {
    # the database keeps the synthesized names, brackets escaped
    set unit g_port\\\[$port\\\].u_rx.u_$class
    set refuse [$block findNet g_port\\\[$port\\\].u_rx.${class}_refuse]
    if {$refuse eq "NULL"} { error "no net g_port\[$port\].u_rx.${class}_refuse" }
    set loads {}
    foreach iterm [$refuse getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[$refuse getFirstOutput] eq "NULL" || [llength $loads] == 0} { error "[$refuse getName]: no driver or no load" }
    set refuse_out [eco_net $unit.refuse_eco]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $refuse_out
    }
    set snap_valid [net_with_room [dict get $outputs $port,u_$class.snap_valid]]
    set writing [net_with_room [dict get $outputs $port,u_$class.writing]]
    if {$class eq "express"} {
      lappend new_cells [eco_cell sg13g2_a21o_1 $unit.refuse_cut [list A1 $snap_valid A2 $writing B1 $refuse X $refuse_out]]
      lappend changed_nets $refuse $refuse_out $snap_valid $writing
    } else {
      set terminate [net_with_room [dict get $outputs $port,u_preempt.snap_terminate]]
      set mcrc [net_with_room [dict get $outputs $port,u_crc.preempt_mcrc_match]]
      set closes [eco_net $unit.snap_closes_eco]
      set cut [eco_net $unit.cut_write_eco]
      lappend new_cells [eco_cell sg13g2_nand2_1 $unit.snap_closes [list A $terminate B $mcrc Y $closes]]
      lappend new_cells [eco_cell sg13g2_and2_1 $unit.cut_write [list A $snap_valid B $writing X $cut]]
      lappend new_cells [eco_cell sg13g2_a21o_1 $unit.refuse_cut [list A1 $cut A2 $closes B1 $refuse X $refuse_out]]
      lappend changed_nets $refuse $refuse_out $snap_valid $writing $terminate $mcrc $closes $cut
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
puts $summary "gates added: [llength $new_cells], nets with new pins: [llength $changed_nets]"

# fill cells by row, west to east
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_orient]]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_fill_* [$master getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend fillers $y [list $x [$master getWidth] [$inst getName]]
}
foreach y [dict keys $fillers] { dict set fillers $y [lsort -integer -index 0 [dict get $fillers $y]] }

# Each gate goes where a run of adjacent fill cells is at least as wide, nearest to its target, and
# takes their place. No placed cell moves; the rest of the run is filled again below.
proc take_room {target_x target_y width} {
  set nearest 0
  for {set index 0} {$index < [llength $::row_ys]} {incr index} {
    if {abs([lindex $::row_ys $index] - $target_y) < abs([lindex $::row_ys $nearest] - $target_y)} { set nearest $index }
  }
  set best {}
  for {set index [expr {max(0, $nearest - 10)}]} {$index <= min([llength $::row_ys] - 1, $nearest + 10)} {incr index} {
    set y [lindex $::row_ys $index]
    if {![dict exists $::fillers $y]} continue
    set list [dict get $::fillers $y]
    for {set first 0} {$first < [llength $list]} {incr first} {
      lassign [lindex $list $first] x0 w0
      set end [expr {$x0 + $w0}]
      set last $first
      while {$end - $x0 < $width && $last + 1 < [llength $list]} {
        lassign [lindex $list [expr {$last + 1}]] xn wn
        if {$xn != $end} break
        incr last
        set end [expr {$xn + $wn}]
      }
      if {$end - $x0 < $width} continue
      set cost [expr {abs($x0 - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $first $last $x0] }
    }
  }
  if {$best eq ""} { error "no run of fill cells [expr {$width / double($::units)}] um wide near $target_x $target_y" }
  lassign $best cost y first last x0
  set list [dict get $::fillers $y]
  foreach filler [lrange $list $first $last] {
    odb::dbInst_destroy [$::block findInst [lindex $filler 2]]
    incr ::fillers_removed
  }
  dict set ::fillers $y [lreplace $list $first $last]
  return [list $x0 $y [dict get $::row_orient $y]]
}

# target: the mean place of the drivers of a gate's inputs and the loads of its output
proc target_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} { error "[$inst getName]: no placed neighbour" }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set fillers_removed 0
set placed {}
foreach inst $new_cells {
  lassign [target_of $inst] x y
  lassign [take_room $x $y [[$inst getMaster] getWidth]] place_x place_y orient
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  lappend placed [format "%-40s %-14s %9.2f %9.2f  target %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$place_x / double($units)}] [expr {$place_y / double($units)}] [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
filler_placement -prefix ECO_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
set fillers_added 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} { incr fillers_added }
}
puts $summary "fill cells removed: $fillers_removed, added: $fillers_added"
foreach line $placed { puts $summary "  $line" }

# moved cells, against the start
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne [dict get $start_status [$inst getName]]} { incr moved }
}
puts $summary "placement status changed: $moved"

# Nets whose wires the detailed router cannot read back: a segment that changes x and y at once,
# which its own access to off-grid pins left at SRAM pins and at the north edge (DRT-1010, flow/eco.tcl).
# They are routed again with the changed nets.
proc skewed_nets {} {
  set found {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
          lappend found $net
          break
        }
        set last $point
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last {}
      }
    }
  }
  return $found
}

# new routes for the nets whose pins changed, on the global routes updated for them alone
global_route -end_incremental
set skewed [skewed_nets]
puts $summary "nets with a skewed segment, routed again too: [llength $skewed]"
set routed_again [lsort -unique [concat $changed_nets $skewed]]
foreach net $routed_again {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set handle [open $build/reports/eco_nets.txt w]
foreach net $routed_again { puts $handle [$net getName] }
close $handle
proc route_again {} {
  detailed_route -output_drc $::build/reports/eco_drc.rpt -droute_end_iter 40 -verbose 1
}
route_again

# diodes where the new routes break the antenna rule, then a new route
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  puts $summary "antenna nets after route $round: $violations"
  if {$violations == 0} break
  repair_antennas sg13g2_antennanp -iterations 1
  route_again
}
set markers 0
set handle [open $build/reports/eco_drc.rpt]
foreach line [split [read $handle] \n] { if {[string match "violation type:*" [string trim $line]]} { incr markers } }
close $handle
puts $summary "drc markers: $markers"
write_db $build/6_3_eco.odb

# Slew, load and slack of the changed nets and their neighbours on extracted parasitics. The
# extraction drops the router's patches (flow/final.tcl), so it runs after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/reports/eco.spef
read_spef $build/reports/eco.spef
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
set misses 0
puts $summary [format "%-48s %6s %8s %9s %9s" net fanout slew_ns setup_ns hold_ns]
foreach net $changed_nets {
  set name [$net getName]
  set pins [get_pins -of_objects [get_nets $name]]
  set fanout [llength [get_pins -of_objects [get_nets $name] -filter "direction == input"]]
  set slew 0.0
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  set line [format "%-48s %6d %8.3f %9.3f %9.3f" $name $fanout $slew $setup $hold]
  if {$fanout > $fanout_limit || $slew > $slew_limit || $setup < 0 || $hold < 0} {
    incr misses
    append line "  MISS"
  }
  puts $summary $line
}
close $summary
puts [exec cat $build/reports/eco.txt]
if {$misses > 0} { error "$misses changed nets miss slew or slack" }

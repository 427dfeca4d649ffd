source flow/backend_common.tcl
load_corners $build/6_3_eco.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set summary [open $build/reports/cuts.txt w]

# Cuts of different nets that the sign-off's extraction would join (backend_common.tcl,
# merged_cut_pairs). Both nets of each pair lose their wires and are routed again on their global
# routes; what is left after the second round below stops the flow.
proc route_pairs {pairs} {
  set nets {}
  foreach pair $pairs { lappend nets {*}[lrange $pair 1 2] }
  foreach name [lsort -unique $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $::build/reports/cuts_drc.rpt -droute_end_iter 40 -verbose 1
  return [llength [lsort -unique $nets]]
}

# Where a pair comes back, the first net alone is routed again around a blockage on the cut layer
# over the second net's cut, wide enough that no cut of the first can come within the reach; the
# blockages go before the database is written.
proc route_around {pairs} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  array set reach $::merged_cut_reach
  set blockages {}
  set nets {}
  foreach pair $pairs {
    lassign $pair layer first second x y box
    lassign $box x0 y0 x1 y1
    set margin [expr {$reach($layer) + 10}]
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    lappend nets $first
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $::build/reports/cuts_drc.rpt -droute_end_iter 40 -verbose 1
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  return [llength [lsort -unique $nets]]
}

set pairs [merged_cut_pairs]
puts $summary "cut pairs before: [llength $pairs]"
foreach pair $pairs { puts $summary "  [lrange $pair 0 4]" }
file delete $build/reports/cuts_drc.rpt
if {[llength $pairs] == 0} { file copy $build/reports/eco_drc.rpt $build/reports/cuts_drc.rpt }
if {[llength $pairs] > 0} {
  puts $summary "round 1: nets routed again [route_pairs $pairs]"
  set pairs [merged_cut_pairs]
  puts $summary "cut pairs after round 1: [llength $pairs]"
  foreach pair $pairs { puts $summary "  [lrange $pair 0 4]" }
}
if {[llength $pairs] > 0} {
  puts $summary "round 2: nets routed around a blockage [route_around $pairs]"
  set pairs [merged_cut_pairs]
  puts $summary "cut pairs after round 2: [llength $pairs]"
  foreach pair $pairs { puts $summary "  [lrange $pair 0 4]" }
}
set antennas [check_antennas]
puts $summary "antenna nets: $antennas"
close $summary
puts [exec cat $build/reports/cuts.txt]
if {[llength $pairs] > 0} { error "[llength $pairs] cut pairs that the extraction would join are left" }
if {$antennas > 0} { error "$antennas antenna nets after the cut repair" }
write_db $build/6_4_cuts.odb

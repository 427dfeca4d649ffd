source flow/backend_common.tcl
load_corners $build/6_3_eco.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set summary [open $build/reports/cuts.txt w]

# Cuts of different nets that the sign-off's extraction would join (backend_common.tcl,
# merged_cut_pairs). Both nets of each pair lose their wires and are routed again on their global
# routes; a pair that is still there stops the flow. A second round that routed one net of a pair
# around a blockage on the cut layer was tried (around_1) and dropped: the blockage also covered the
# other net's pin, and the router left two markers against it.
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

set antennas [check_antennas]
puts $summary "antenna nets: $antennas"
close $summary
puts [exec cat $build/reports/cuts.txt]
if {[llength $pairs] > 0} { error "[llength $pairs] cut pairs that the extraction would join are left" }
if {$antennas > 0} { error "$antennas antenna nets after the cut repair" }
write_db $build/6_4_cuts.odb

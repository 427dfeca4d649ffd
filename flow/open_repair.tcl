source flow/backend_common.tcl
load_corners $build/$::env(IN).odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

# the extraction drops the router's patches, so this step writes a spef and no database
if {$::env(STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
  exit
}

# The router can leave a wire path that only ends on the end of another path of its net. The
# extraction joins paths at their starts, so it splits such a net into two resistor networks and
# the sign-off's parasitics check fails on it (net31275, one net of 105,607, in the first build of
# release 2.3). Those nets lose their wires and are routed again on their global routes.
set names {}
set handle [open $build/reports/split_nets.txt]
foreach line [split [read $handle] \n] { if {[string trim $line] ne ""} { lappend names [string trim $line] } }
close $handle
set summary [open $build/reports/opens.txt w]
puts $summary "split nets before: [llength $names]"
file delete $build/reports/opens_drc.rpt
if {[llength $names] == 0} { file copy $build/reports/cuts_drc.rpt $build/reports/opens_drc.rpt }
if {[llength $names] > 0} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "open_repair: no net $name in the database" }
    puts $summary "  $name"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $build/reports/opens_drc.rpt -droute_end_iter 40 -verbose 1
}

set antennas [check_antennas]
puts $summary "antenna nets: $antennas"
close $summary
puts [exec cat $build/reports/opens.txt]
if {$antennas > 0} { error "$antennas antenna nets after the open repair" }
write_db $build/6_5_opens.odb

source flow/common.tcl
set mode $::env(MODE)
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/4_place.odb
read_sdc constraints/mmr_frontend.$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

set summary [open $build/reports/timing_summary.$mode.txt w]
puts $summary [format "%-10s %-5s %9s %9s %9s %9s %12s %12s" clock corner period setup_ns tns_ns hold_ns gating_setup gating_hold]
proc worst_slack {paths} {
  set worst 1e9
  foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
  return $worst
}
foreach corner {slow fast} {
  set gating_setup [gating_slacks max -corner $corner]
  set gating_hold [gating_slacks min -corner $corner]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set setup [worst_slack [find_timing_paths -to $clock -path_delay max -corner $corner]]
    set hold [worst_slack [find_timing_paths -to $clock -path_delay min -corner $corner]]
    set tns 0.0
    foreach path [find_timing_paths -to $clock -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $summary [format "%-10s %-5s %9.3f %9.3f %9.2f %9.3f %12s %12s" $name $corner [get_property $clock period] $setup $tns $hold \
      [slack_text $gating_setup $name] [slack_text $gating_hold $name]]
  }
}
close $summary

# limiting paths by unit of start and end
proc unit_of {pin} {
  set name [get_full_name $pin]
  return [expr {[regexp {^(g_[^./]+[./][^./]+|[^./]+)[./]} $name -> unit] ? $unit : "(port)"}]
}
set units {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $units $key]} { dict set units $key [list 0 $slack] }
  lassign [dict get $units $key] count worst
  dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
}
set report [open $build/reports/timing_units.$mode.txt w]
puts $report [format "%-48s %9s %9s" "start unit -> end unit" endpoints worst_ns]
foreach {key value} $units { puts $report [format "%-48s %9d %9.3f" $key {*}$value] }
close $report

# sram reads into their capture flops
set sram_outputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $sram_outputs -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build/reports/timing_sram.$mode.txt

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/reports/timing_paths.$mode.txt
foreach clock [all_clocks] {
  report_checks -path_delay min -to $clock -digits 3 >> $build/reports/timing_paths.$mode.txt
}
check_setup -verbose > $build/reports/check_setup.$mode.txt

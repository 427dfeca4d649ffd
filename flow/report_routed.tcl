source flow/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

# one corner and one mode a session, as the timing sign-off reads them
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/final.odb"}]
# the port budgets are taken against the clock arrivals of the extracted layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/reports/routed.$mode.$corner.spef
read_spef $build/reports/routed.$mode.$corner.spef
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.$mode.sdc

set summary [open $build/reports/timing_routed.$mode.$corner.txt w]
puts $summary [format "%-10s %-6s %-5s %9s %9s %9s %9s %12s %12s" clock mode corner setup_ns tns_ns hold_ns hold_tns gating_setup gating_hold]
set gating_setup [gating_slacks max]
set gating_hold [gating_slacks min]
foreach clock [all_clocks] {
  set row {}
  foreach delay {max min} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -to $clock -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    lappend row [expr {$worst eq "" ? ">0.5" : [format %.3f $worst]}] [format %.3f $total]
  }
  lappend row [slack_text $gating_setup [get_name $clock]] [slack_text $gating_hold [get_name $clock]]
  puts $summary [format "%-10s %-6s %-5s %9s %9s %9s %9s %12s %12s" [get_name $clock] $mode $corner {*}$row]
}
close $summary

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build/reports/paths_routed.$mode.$corner.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/reports/paths_routed.$mode.$corner.txt
puts [exec cat $build/reports/timing_routed.$mode.$corner.txt]

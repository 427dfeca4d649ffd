source flow/backend_common.tcl
load_corners $build/$::env(ROUTED).odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set out $::env(OUT)
set summary [open $build/reports/$out.txt w]

# written before the extraction, which drops the router's patches and leaves their wires under minimum area
if {$out eq "final"} {
  write_db $build/final.odb
  write_def $build/final.def
}

# drc markers of the detailed route, antennas and timing on extracted parasitics
set markers 0
set handle [open $build/reports/$::env(DRC_REPORT)]
foreach line [split [read $handle] \n] { if {[string match "violation type:*" [string trim $line]]} { incr markers } }
close $handle
puts $summary "drc_markers $markers"
puts $summary "antenna_nets [check_antennas -report_file $build/reports/antennas.txt]"
set cut_pairs [merged_cut_pairs]
puts $summary "cut_pairs [llength $cut_pairs]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$out.spef
set split_nets [split [string trim [exec python3 flow/split_nets.py $build/$out.spef 2>/dev/null]] \n]
puts $summary "split_nets [llength $split_nets]"
read_spef $build/$out.spef
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
report_stage_timing $out
puts $summary [format "setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $summary [format "cell_area_um2 %.0f" $cell_area]
close $summary
# the final database must hold no cuts that the sign-off's extraction would join (flow/cut_repair.tcl)
# and no net that the extraction splits (flow/open_repair.tcl)
if {$out eq "final" && [llength $split_nets] > 0} { error "final: [llength $split_nets] nets split by the extraction: $split_nets" }
if {$out eq "final" && [llength $cut_pairs] > 0} { error "final: [llength $cut_pairs] cut pairs that the extraction would join: $cut_pairs" }

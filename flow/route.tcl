source flow/backend_common.tcl
load_corners $build/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set summary [open $build/reports/route.txt w]

# FastRoute with the IHP adjustments (0.65 Metal2, 0.5 Metal3, 0.15 above) still had 44,000 of vertical
# overflow after 20 rip-up rounds, and as much with 0.1 on every layer. The CUGR router leaves a few
# thousand at most on the same placements in seconds, so it routes here without layer adjustments.
utl::teeStringBegin
global_route -use_cugr -verbose
set route_log [utl::teeStringEnd]
if {![regexp {Total wire overflow:\s+(\d+)} $route_log -> overflow]} { error "no overflow figure from the global route" }
write_db $build/6_1_global_route.odb

estimate_parasitics -global_routing
report_stage_timing global_route

# No repair at this stage: a second CUGR route in one session stops with GRT-0076, and FastRoute's
# incremental pass over the CUGR routes had not ended after six minutes. Timing is judged after extraction.
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
puts $summary [format "global route: overflow %d, setup %.3f ns, hold %.3f ns" $overflow [expr {$setup_worst * 1e9}] [expr {$hold_worst * 1e9}]]

# the detailed router cannot clear a global route that overflows, so the run stops here
if {$overflow > 0} {
  close $summary
  error "global route overflow $overflow, no detailed route"
}

# antenna diodes on the global routes, and fill without decap cells before the detailed route
repair_antennas sg13g2_antennanp -iterations 3
check_placement -verbose
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1
connect_supplies

write_db $build/6_route.odb
write_db $build/final.odb
write_def $build/final.def

# drc markers, antennas and timing on extracted parasitics
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set handle [open $build/reports/route_drc.rpt]
  foreach line [split [read $handle] \n] { if {[string match "violation type:*" [string trim $line]]} { incr markers } }
  close $handle
}
puts $summary "drc_markers $markers"
puts $summary "antenna_nets [check_antennas -report_file $build/reports/antennas.txt]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing route
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $summary [format "cell_area_um2 %.0f" $cell_area]
close $summary

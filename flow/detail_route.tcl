source flow/backend_common.tcl
load_corners $build/6_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set summary [open $build/reports/detail_route.txt w]

detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1
connect_supplies

# Diodes placed on the global routes left 42 nets over the antenna ratio after this route
# (signoff_full_3), since the detailed wires take other layers. Each round repairs what the
# detailed wires break and routes again, at most three rounds, and the last check is reported.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts $summary "antenna nets after route $round: $violations"
  if {$violations == 0} break
  remove_fillers
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_route -end_incremental
  connect_supplies
  detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 40 \
    -verbose 1
}
if {$violations > 0} { puts $summary "antenna nets after the last route: [check_antennas]" }
check_placement -verbose
close $summary
write_db $build/6_2_route.odb

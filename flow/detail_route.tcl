source flow/backend_common.tcl
load_corners $build/6_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1
connect_supplies
write_db $build/6_2_route.odb

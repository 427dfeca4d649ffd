source flow/backend_common.tcl
set mode $::env(MODE)
load_corners $build/$::env(IN).odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
if {$::env(PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
} else {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.$mode.sdc
report_stage_timing $::env(STAGE).$mode

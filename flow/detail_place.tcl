source flow/common.tcl
load_stage 4_1_global_place.odb
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# setup repair on placement parasitics, while hold waits for the clock tree
estimate_parasitics -placement
unset_dont_touch [clock_cells]
repair_timing -setup -repair_tns 20
set_dont_touch [clock_cells]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_design_area

write_stage 4_place
write_def $build/4_place.def

source flow/common.tcl
load_stage 3_pdn.odb
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# a buffer at every switching port, placed by the placer like any cell
buffer_ports -inputs -outputs
global_connect

# each read data bit is captured by a flop in the row just above its B_DOUT pin, because the read leaves
# only about 0.5 ns after the macro's access time, too little for a wire across the lane
set site_width 0.48
set captures {}
foreach sram [sram_instances] {
  set limit [expr {[[$sram getBBox] yMax] + round($sram_halo_um * 1000)}]
  set row_y ""
  foreach row [[ord::get_db_block] getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $limit && ($row_y eq "" || $y < $row_y)} { set row_y $y }
  }
  foreach iterm [$sram getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} continue
      set flop [$load getInst]
      set pin_x [lindex [$iterm getAvgXY] 1]
      set width [[$flop getMaster] getWidth]
      set x [expr {round(($pin_x - $width / 2) / ($site_width * 1000)) * round($site_width * 1000)}]
      $flop setLocation $x $row_y
      $flop setPlacementStatus FIRM
      lappend captures $flop
    }
  }
}
puts "capture flops at their sram pins: [llength $captures]"

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1
foreach flop $captures { $flop setPlacementStatus PLACED }

source flow/scan_stitch.tcl
global_connect

# scan_en, resets and the class selects fan out far beyond the limit of 8
estimate_parasitics -placement
repair_design
global_connect

write_stage 4_1_global_place

source flow/common.tcl
load_stage 3_pdn.odb
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
# the timing-driven placement repairs too
unset_dont_touch [clock_cells]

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

# Port p's receive side is held to lane p during global placement, running east of the array as far as
# its cells need, and the core side fills the column east of the lanes. The regions are removed after
# it, because repair and clock buffers join no group and the legalizer keeps ungrouped cells out of
# every region.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($sram_halo_um * 1000)}]
set site [expr {round($site_width * 1000)}]
set pad [expr {2 * $site}]
set rows {}
foreach sram [sram_instances] {
  if {![regexp {^g_port\\?\[([0-3])\\?\]\.u_sram_[ep]\.} [$sram getName] -> port]} { error "[$sram getName]: no port in the name" }
  set box [$sram getBBox]
  dict set rows $port [list [$box yMin] [$box yMax]]
}

proc group_of {inst} {
  set name [$inst getName]
  if {[regexp {^g_port\\?\[([0-3])\\?\]\.u_(rx|rx_reset|rx_clock_mux|sram_e|sram_p)\.} $name -> port]} { return lane$port }
  if {[regexp {^(g_port\\?\[[0-3]\\?\]\.u_reader|u_)[a-z_]*\.} $name]} { return core }
  return ""
}

# cells by name, then port buffers and ties by what they drive
set members {}
set loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set group [group_of $inst]
  if {$group eq ""} { lappend loose $inst } else { dict lappend members $group $inst }
}
set ungrouped 0
foreach inst $loose {
  set group ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      set group [expr {[regexp {^rx_(rst_n|data|ctrl|verify|respond)([0-3])} [$bterm getName] -> kind port] ? "lane$port" : "core"}]
    }
    foreach other [$net getITerms] {
      if {$group eq ""} { set group [group_of [$other getInst]] }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} { incr ungrouped } else { dict lappend members $group $inst }
}

proc padded_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + ([$master getWidth] + $::pad) * double([$master getHeight])}]
  }
  return $area
}

# each lane runs east until it holds its cells at the lane density
set lane_density 0.55
set east_x 0
dict for {port span} $rows {
  set lane_low [expr {[lindex $span 1] + $halo}]
  set lane_high [expr {$port == 0 ? [$core yMax] : [lindex [dict get $rows [expr {$port - 1}]] 0] - $halo}]
  set width [expr {[padded_area [dict get $members lane$port]] / $lane_density / ($lane_high - $lane_low)}]
  set east_x [expr {max($east_x, [$core xMin] + $site * int(ceil($width / $site)))}]
  dict set lanes $port [list $lane_low $lane_high]
}
if {$east_x > [$core xMax] - 500000} { error "the lanes leave no core column" }

# The placer holds a region's cells in the region's bounding box, and gives the region that box less
# every fixed area in the core. With the sram halos and channel blockages counted, a lane would get a
# negative target density (GPL-0302) and diverge, so the blockages are lifted while it runs.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}
set areas {}
foreach port {0 1 2 3} {
  lassign [dict get $lanes $port] lane_low lane_high
  set region [odb::dbRegion_create $block lane$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $lane_low $east_x $lane_high
  set group [odb::dbGroup_create $region lane$port]
  foreach inst [dict get $members lane$port] { $group addInst $inst }
  dict set areas lane$port [list [list [$core xMin] $lane_low $east_x $lane_high]]
}
dict set areas core [list [list $east_x [$core yMin] [$core xMax] [$core yMax]]]
dict for {name boxes} $areas {
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set density [expr {[padded_area [dict get $members $name]] / (double($x1 - $x0) * ($y1 - $y0))}]
  puts [format "area %-5s cells %6d, %.1f x %.1f um, padded density %.2f" $name [llength [dict get $members $name]] [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}] $density]
}
puts "$ungrouped cells in no area"

# routability mode inflates cells where the global router sees congestion: the
# core column overflowed on Metal2 (2,139 without it, 673 with it, route_3)
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach flop $captures { $flop setPlacementStatus PLACED }

foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
foreach blockage $blockages {
  set made [odb::dbBlockage_create $block {*}[lrange $blockage 0 3]]
  if {[lindex $blockage 4]} { $made setSoft }
}

# cells that left their area
dict for {name boxes} $areas {
  set outside 0
  foreach inst [dict get $members $name] {
    lassign [$inst getLocation] x y
    set inside 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 - 10000 && $x <= $x1 + 10000 && $y >= $y0 - 10000 && $y <= $y1 + 10000} { set inside 1 }
    }
    if {!$inside} { incr outside }
  }
  puts "area $name: $outside of [llength [dict get $members $name]] cells more than 10 um outside"
}

source flow/scan_stitch.tcl
global_connect

# scan_en, resets, the class selects and the gates' enables fan out far beyond the limit of 8
estimate_parasitics -placement
repair_design
set_dont_touch [clock_cells]
global_connect

write_stage 4_1_global_place

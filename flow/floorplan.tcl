source flow/common.tcl

read_views
read_verilog $build/synth.v
link_design $top
read_sdc constraints/mmr_frontend.func.sdc
set block [ord::get_db_block]

# abc buffers
remove_buffers

# scan flops replace plain flops before the power grid exists, because scan_replace fails once it does
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  $enable connect $scan_enable
  incr scan_flops
}
puts "scan flops $scan_flops"

# outline from the synthesized area, counting the tie cell that each constant pin will get
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    set loads [expr {[llength [[[$inst findITerm [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet] getITerms]] - 1}]
    set cell_area [expr {$cell_area + $loads * $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Height in rows and width in sites at 1.6:1, long side north. The outline may only shrink from
# the release 1.1 core, so a larger synthesis is held to it and starts above 52%.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set site_width 0.48
set core_height [expr {$row_height * round(sqrt($core_area / $core_aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_aspect * $core_height / $site_width)}]
lassign $core_ceiling_um ceiling_width ceiling_height
set core_width [expr {min($core_width, $ceiling_width)}]
set core_height [expr {min($core_height, $ceiling_height)}]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, utilization %.2f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# sram array: two columns of four rows in the west, row 0 at the north
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set sram_width 0.0
set sram_height 0.0
set srams {}
foreach inst [sram_instances] {
  if {![regexp {u_sram_([ep])([0-3])\.|g_port\\?\[([0-3])\\?\]\.u_sram_([ep])\.} [$inst getName] -> class port port_index class_index]} {
    error "[$inst getName]: no class and port in the name"
  }
  if {$class eq ""} { lassign [list $class_index $port_index] class port }
  dict set srams $class$port $inst
  set sram_width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set sram_height [expr {[[$inst getMaster] getHeight] / 1000.0}]
}
if {[dict size $srams] != 8} { error "expected 8 srams, found [dict size $srams]" }

# the lanes share the height that the sram rows leave, so that the receive logic fits them
set lane_um [expr {max($sram_lane_um, $row_height * floor(($core_height - 4 * $sram_height - $sram_halo_um) / 4 / $row_height))}]
set array_width [expr {2 * $sram_width + $sram_channel_um}]
set array_height [expr {4 * ($lane_um + $sram_height)}]
set core_column_x [expr {$core_x0 + $array_width + $sram_east_channel_um}]
if {$array_height > $core_height || $core_column_x + 500.0 > $core_x1} {
  error "the sram array ($array_width x $array_height um) does not fit the core"
}

set east_x [expr {$core_x0 + $site_width * ceil(($sram_width + $sram_channel_um) / $site_width)}]
foreach port {0 1 2 3} {
  set top_y [expr {$core_y1 - $lane_um - $port * ($lane_um + $sram_height)}]
  set bottom_y [expr {$core_y0 + $row_height * floor(($top_y - $sram_height - $core_y0) / $row_height)}]
  # mirrored about x so that the pins on the macro's bottom edge face the lane above it
  place_macro -macro_name [[dict get $srams p$port] getName] -location [list $core_x0 $bottom_y] -orientation MX
  place_macro -macro_name [[dict get $srams e$port] getName] -location [list $east_x $bottom_y] -orientation MX
}
foreach inst [sram_instances] { $inst setPlacementStatus FIRM }

# no rows under the srams and their halo, and a hard blockage that global placement honours too
cut_rows -halo_width_x $sram_halo_um -halo_width_y $sram_halo_um
set halo [expr {round($sram_halo_um * 1000)}]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# channels beside the srams take few cells, so that the wires down to the lanes get through
set array_east [expr {$east_x + $sram_width}]
foreach port {0 1 2 3} {
  set bbox [[dict get $srams p$port] getBBox]
  set low [$bbox yMin]
  set high [$bbox yMax]
  foreach {x0 x1} [list [expr {$core_x0 + $sram_width}] $east_x $array_east [expr {$array_east + $sram_east_channel_um}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * 1000)}] $low [expr {round($x1 * 1000)}] $high]
    $blockage setSoft
  }
}

# pins: the port groups over the array, the rest over the core column
set port_centers [list \
  [expr {$core_x0 + $sram_width / 2}] \
  [expr {$core_x0 + $sram_width + $sram_channel_um / 2}] \
  [expr {$east_x + $sram_width / 2}] \
  [expr {$array_east + $sram_east_channel_um / 2}]]
set buses {}
foreach bterm [$block getBTerms] {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base index
  dict lappend buses $base [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
}
set ordered {}
foreach {group names} $pin_groups {
  set pins {}
  foreach name $names {
    if {![dict exists $buses $name]} { error "no port $name" }
    foreach bit [lsort -integer -index 0 [dict get $buses $name]] { lappend pins [lindex $bit 1] }
  }
  dict set ordered $group $pins
}
set placed 0
set pin_y $die_height
set rest_x0 [expr {$core_column_x + 10.0}]
foreach port {0 1 2 3} {
  set pins [dict get $ordered port$port]
  set span [expr {([llength $pins] - 1) * $port_pin_pitch}]
  # port 3 sits over the east channel but stops short of the core column's pins
  set x [expr {min([lindex $port_centers $port] - $span / 2, $rest_x0 - $port_pin_pitch - $span)}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list [expr {$site_width * round($x / $site_width)}] $pin_y] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $port_pin_pitch}]
    incr placed
  }
}
set rest [concat [dict get $ordered core] [dict get $ordered beat] [dict get $ordered descriptor] [dict get $ordered axi]]
set rest_pitch [expr {$site_width * floor(($core_x1 - 10.0 - $rest_x0) / ([llength $rest] - 1) / $site_width)}]
set x $rest_x0
foreach pin $rest {
  place_pin -pin_name $pin -layer $pin_layer -location [list [expr {$site_width * round($x / $site_width)}] $pin_y] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $rest_pitch}]
  incr placed
}
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] pins"
}
puts "pins $placed, core column pitch $rest_pitch um"

# one tie cell for each constant pin
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set cell [lindex [get_lib_cells */[file dirname $tie]] 0]
  repair_tie_fanout -separation 4 [get_name [get_property $cell library]]/$tie
}


# the ties sit at their loads' pins until global placement places every cell
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}

connect_supplies

set_dont_touch [clock_cells]

# report
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}] }
}
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "lane_um %.2f" $lane_um]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]
puts $report "scan_flops $scan_flops"
close $report

write_stage 2_floorplan

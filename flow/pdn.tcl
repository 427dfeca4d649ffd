source flow/common.tcl
load_stage 2_floorplan.odb
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# rails, Metal5 across the core, TopMetal1 north to south as the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The Metal5 straps lie midway between rails. The offset places a strap's centre line, and one that
# touched a rail made a via stack along the whole strap, a wall across Metal2 to Metal4 every 34 um.
add_pdn_stripe -grid core -layer Metal5 -width $strap_metal5_width -pitch $strap_metal5_pitch \
  -spacing [expr {$strap_metal5_pitch / 2 - $strap_metal5_width}] -offset [expr {4.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_topmetal1_width -pitch $strap_topmetal1_pitch -offset [expr {$strap_topmetal1_pitch / 4}]
# Each rail reaches a TopMetal1 strap through a stack two cuts wide. A stack as wide as the strap
# blocked ten Metal2 and Metal4 tracks at every strap, 13% of the vertical tracks that every bus to
# the north edge needs, while a rail draws microamperes.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
# this pair makes no via, since Metal5 runs between the rails, but without it pdngen reports every strap as an unrepaired channel
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# the srams' supply pins run north to south on Metal4 and take denser Metal5 stripes, because VDD! covers only 47 um of each macro
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains Core -halo [list $sram_halo_um $sram_halo_um]
add_pdn_stripe -grid sram -layer Metal5 -width $strap_metal5_width -pitch 15.12 -spacing 5.36 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

set report [open $build/reports/pdn.txt w]
foreach net {VDD VSS} {
  set result [catch {check_power_grid -net $net} message]
  puts $report "$net check_power_grid [expr {$result ? "FAIL $message" : "ok"}]"
  if {$result} { error "$net: $message" }
}
close $report

write_stage 3_pdn

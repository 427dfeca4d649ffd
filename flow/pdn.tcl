source flow/common.tcl
load_stage 2_floorplan.odb
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# rails, Metal5 across the core, TopMetal1 north to south as the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# the Metal5 straps lie midway between rails, clear of the rail vias up to TopMetal1
add_pdn_stripe -grid core -layer Metal5 -width $strap_metal5_width -pitch $strap_metal5_pitch \
  -spacing [expr {$strap_metal5_pitch / 2 - $strap_metal5_width}] -offset [expr {4.5 * $row_height - $strap_metal5_width / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_topmetal1_width -pitch $strap_topmetal1_pitch -offset [expr {$strap_topmetal1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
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

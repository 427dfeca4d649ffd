source flow/common.tcl
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# one corner a session, so that the timing view carries only that corner's delays
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc

# the platform has one set of extraction rules, so one parasitics file serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# the extracted parasitics reach timing only when read back from the file
write_spef $out/$top.$corner.spef
read_spef $out/$top.$corner.spef
if {$corner eq "slow"} { file rename -force $out/$top.$corner.spef $out/$top.spef } else { file delete $out/$top.$corner.spef }

# the timing view without the port drivers of the sdc, which it would count into every arc
foreach port [all_inputs] { set_drive 0 $port }
write_timing_model -library_name ${top}_$corner -cell_name $top $out/$top.$corner.lib

# corner-free views are written once, with the slow session
if {$corner eq "slow"} {
  write_verilog $out/$top.v
  write_verilog -include_pwr_gnd $out/$top.pg.v
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}

# pin order along the north edge, west to east
if {$corner eq "slow"} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] [$bterm getName]]
    }
  }
  set handle [open $out/$top.pins.csv w]
  puts $handle "pin,x_um,y_um"
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin x y name
    puts $handle [format "%s,%.2f,%.2f" $name $x $y]
  }
  close $handle
}

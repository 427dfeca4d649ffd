source flow/backend_common.tcl
set corner $::env(CORNER)
set out $::env(HANDOFF)
set work $out/logs

# one corner a session, because with several corners loaded write_timing_model gives the fast view the slow delays
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$top.func.sdc

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# the extracted parasitics reach timing only when read back from the file
write_spef $work/$top.$corner.spef
read_spef $work/$top.$corner.spef

# timing view of the functional mode without the port drivers of the sdc, which it would count into every arc
foreach port [all_inputs] { set_drive 0 $port }
write_timing_model -library_name ${top}_$corner -cell_name $top $out/$top.$corner.lib

if {$corner ne "slow"} { exit }

# netlists and abstract
write_verilog $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v
write_abstract_lef -bloat_occupied_layers $work/$top.abstract.lef

# cells on each signal port's net and the views that hold their antenna data, for the abstract
set handle [open $work/$top.cell_lefs.txt w]
puts $handle [join [list $cell_lef $sram_lef] \n]
close $handle
set block [ord::get_db_block]
set handle [open $work/$top.port_cells.tsv w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach iterm [[$bterm getNet] getITerms] {
    puts $handle [join [list [$bterm getName] [$bterm getIoType] [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] \t]
  }
}
close $handle

# pin order west to east, with the supply straps over the core as area pins
set die_west [[$block getDieArea] xMin]
set die_east [[$block getDieArea] xMax]
set die_south [[$block getDieArea] yMin]
set die_north [[$block getDieArea] yMax]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == $die_north} {
        set side north
      } elseif {[$box yMin] == $die_south} {
        set side south
      } elseif {[$box xMin] == $die_west} {
        set side west
      } elseif {[$box xMax] == $die_east} {
        set side east
      } else {
        set side area
      }
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 - $die_west}] [$bterm getName] [$bterm getIoType] $side \
        [[$box getTechLayer] getName] [expr {[$box xMax] - [$box xMin]}]]
    }
  }
}
set units [$block getDbUnitsPerMicron]
set handle [open $out/$top.pins.csv w]
puts $handle "pin,direction,side,layer,offset_um,width_um"
foreach pin [lsort -real -index 0 $pins] {
  lassign $pin offset name direction side layer width
  puts $handle [format "%s,%s,%s,%s,%.3f,%.3f" $name [string tolower $direction] $side $layer [expr {$offset / $units}] [expr {$width / $units}]]
}
close $handle

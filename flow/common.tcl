source flow/settings.tcl
set build $::env(BUILD)
set_thread_count $threads

proc read_views {} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] { read_lef $lef }
  foreach lib $::slow_libs { read_liberty $lib }
}

proc load_stage {odb} {
  read_views
  read_db $::build/$odb
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
  global_connect
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} { lappend found $inst }
  }
  return $found
}

proc write_stage {name} {
  write_db $::build/$name.odb
}

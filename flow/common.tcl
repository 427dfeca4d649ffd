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

# Root muxes and clock gates stay as instantiated: dont_touch from the floorplan on, so that no
# repair sizes or removes them. A dont_touch load pin also stops a repair from buffering the
# net that drives it (RSZ-3006 on a gated register's enable at global placement), so each repair
# frees them while it runs.
proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" || ([string match sg13g2_mux2_* $master] && [string match *.u_mux [$inst getName]])} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  return $cells
}

proc write_stage {name} {
  write_db $::build/$name.odb
}

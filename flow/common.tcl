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

# Worst slack of the clock gates' enable checks, at their GATE pins, by capturing clock. The Liberty
# gives each gate a setup and hold check of GATE against CLK, which the timer takes as ordinary setup
# and hold endpoints, so that every repair sees them as well.
proc gating_slacks {delay args} {
  set worst {}
  set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
  if {[llength $gates] == 0} { return $worst }
  set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
  foreach path [find_timing_paths -to $enables -path_delay $delay -group_path_count 1 {*}$args] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
  }
  return $worst
}

proc slack_text {slacks name} {
  if {![dict exists $slacks $name]} { return "-" }
  return [format %.3f [dict get $slacks $name]]
}

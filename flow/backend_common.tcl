source flow/common.tcl
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# both corners in one session, so that repair sees setup at slow and hold at fast together
proc load_corners {odb} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] { read_lef $lef }
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
  read_db $odb
}

# worst and total slack per capture clock and corner
proc report_stage_timing {stage} {
  set report [open $::build/reports/timing_$stage.txt w]
  puts $report [format "%-10s %-5s %9s %9s %9s %9s" clock corner setup_ns tns_ns hold_ns hold_tns]
  foreach corner {slow fast} {
    set setup {}
    set tns {}
    set hold {}
    set hold_tns {}
    foreach {delay worst total} {max setup tns min hold hold_tns} {
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.5] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists [set $worst] $name] || $slack < [dict get [set $worst] $name]} { dict set $worst $name $slack }
        if {$slack < 0} { dict set $total $name [expr {[expr {[dict exists [set $total] $name] ? [dict get [set $total] $name] : 0.0}] + $slack}] }
      }
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set row [list $name $corner]
      foreach table {setup tns hold hold_tns} {
        lappend row [expr {[dict exists [set $table] $name] ? [format %.3f [dict get [set $table] $name]] : [expr {[string match *tns $table] ? "0.000" : ">0.5"}]}]
      }
      puts $report [format "%-10s %-5s %9s %9s %9s %9s" {*}$row]
    }
  }
  close $report
  puts [exec cat $::build/reports/timing_$stage.txt]
}

# latest and earliest clock arrival at the registers of each clock, worst corner
proc report_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
    }
  }
  dict for {clock values} $arrivals {
    puts [format "clock %-9s sinks %5d latest %6.3f earliest %6.3f" $clock [llength $values] \
      [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
  }
}

# the total overflow of the router's last congestion table
proc route_overflow {log} {
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [string trim $line] -> total]} { set overflow $total }
  }
  if {$overflow eq ""} { error "no overflow figure in the global route's log" }
  return $overflow
}

# Repair margins, from the gap between global-route estimates and extraction on the routed design
# of signoff_full_3 (doc/plan.rst, Repair margins). Hold is repaired with 0.06 ns in general, and
# the SRAM inputs and the receive input registers, whose gaps were largest, get their gap on top as
# hold uncertainty at their clock pins while the repair runs. The first flop of each scan chain
# joined them after signoff_full_4, where scan_in[3] missed hold by 0.028 ns at fast into a capture
# flop that the estimate gave +0.148 ns.
set hold_margin 0.06
set read_hold_gap 0.34
set receive_hold_gap 0.24
set write_hold_gap 0.12
set chain_head_hold_gap 0.18
set cap_margin 45
set slew_margin 30

# flops whose scan input comes from a scan_in port through buffers only
proc chain_heads {} {
  set heads {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
          lappend heads [$inst getName]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
  }
  if {[llength $heads] != 8} { error "found [llength $heads] scan chain heads, not 8" }
  return $heads
}

proc repair_hold_margins {on} {
  set read_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "lib_pin_name == B_CLK"]
  set write_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "lib_pin_name == A_CLK"]
  set receive_clocks [get_pins g_port*.u_rx.u_input.*/CLK]
  set head_clocks {}
  foreach name [chain_heads] { lappend head_clocks [get_pins $name/CLK] }
  if {$on} {
    set_clock_uncertainty -hold [expr {0.05 + $::read_hold_gap}] $read_clocks
    set_clock_uncertainty -hold [expr {0.05 + $::write_hold_gap}] $write_clocks
    set_clock_uncertainty -hold [expr {0.05 + $::receive_hold_gap}] $receive_clocks
    set_clock_uncertainty -hold [expr {0.05 + $::chain_head_hold_gap}] $head_clocks
  } else {
    unset_clock_uncertainty -hold $read_clocks
    unset_clock_uncertainty -hold $write_clocks
    unset_clock_uncertainty -hold $receive_clocks
    unset_clock_uncertainty -hold $head_clocks
  }
}

# A hold delay cell that drives a long wire to an SRAM pin breaks the pin's slew limit once
# extracted: in signoff_full_4, 0.069 to 0.073 pF for 0.035 estimated, and up to 0.688 ns of
# slew for 0.595 allowed, 225 to 242 um from the pin. Such a net gets a buffer at the pin. The
# detailed placer must have run in the session.
set sram_pin_reach 100
proc buffer_sram_inputs {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} continue
      set box [$iterm getBBox]
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < $::sram_pin_reach * $units} continue
      incr count
      insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name sram_pin_buffer_$count -net_name sram_pin_net_$count \
        -load_pins [get_pins [$sram getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMax] / double($units) + 4}]]
    }
  }
  return $count
}

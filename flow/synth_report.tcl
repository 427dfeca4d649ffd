source flow/settings.tcl
set build $::env(BUILD)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [lindex $slow_libs 0]
read_liberty [lindex $slow_libs 1]
read_verilog [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth.v"}]
link_design $top

# logic cells, flops, clock gates, gated flops and area by top-level unit, without buffers and ties
proc unit_of {name} {
  # a generate block is no unit of its own: g_port[p].u_rx counts as one
  return [expr {[regexp {^(g_[^.]+\.[^.]+|[^.]+)\.} $name -> prefix] ? $prefix : "(top)"}]
}

proc clock_driver {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
  set driver [[$clock getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

set units {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^sg13g2_(buf|tiehi|tielo)} $cell] || [$master isBlock]} continue
  set unit [unit_of [$inst getName]]
  set area_cell [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set is_gate [expr {$cell eq "sg13g2_slgcp_1"}]
  set is_flop [expr {[$master isSequential] && !$is_gate}]
  set is_gated 0
  if {$is_flop} {
    set driver [clock_driver $inst]
    set is_gated [expr {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_slgcp_1"}]
  }
  if {![dict exists $units $unit]} { dict set units $unit {cells 0 flops 0 gates 0 gated 0 area 0.0} }
  dict with units $unit {
    incr cells
    incr flops $is_flop
    incr gates $is_gate
    incr gated $is_gated
    set area [expr {$area + $area_cell}]
  }
}

# Constants must reach their logic at synthesis. Every tie cell drives one pin, and no cell takes
# only constants at its inputs, since the timer sees no transition on such a net while the sign-off
# times its slew.
set constant_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set constant_nets [[$iterm getNet] getName] [$inst getName] }
    }
  }
}
set constant_faults {}
dict for {name tie} $constant_nets {
  set loads 0
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 1} { lappend constant_faults "$tie drives $loads pins on $name" }
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match sg13g2_tie* [$master getName]]} continue
  set inputs 0
  set constant 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    incr inputs
    if {[dict exists $constant_nets [[$iterm getNet] getName]]} { incr constant }
  }
  if {$inputs > 0 && $constant == $inputs} { lappend constant_faults "[$inst getName] ([$master getName]) takes only constants" }
}

set report [open $build/reports/synth_units.txt w]
set columns {cells flops gates gated}
puts $report [format "%-28s %8s %8s %8s %8s %12s" unit {*}$columns area_um2]
set totals {cells 0 flops 0 gates 0 gated 0 area 0.0}
foreach unit [lsort [dict keys $units]] {
  set entry [dict get $units $unit]
  puts $report [format "%-28s %8d %8d %8d %8d %12.1f" $unit {*}[lmap column $columns { dict get $entry $column }] [dict get $entry area]]
  foreach column $columns { dict incr totals $column [dict get $entry $column] }
  dict set totals area [expr {[dict get $totals area] + [dict get $entry area]}]
}
puts $report [format "%-28s %8d %8d %8d %8d %12.1f" total {*}[lmap column $columns { dict get $totals $column }] [dict get $totals area]]

# Each slice gate of a gated register clocks only the flops of its own slice, at most 8. The wrapper
# shares a register of W bits evenly over S = ceil(W / 8) gates, so slice k holds bits k * W / S up to
# (k + 1) * W / S - 1. A gate that lost its flops to another clock, or took flops of another slice, is
# named here and stops synthesis.
set gates {}
set widths {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\.g_slice\[(\d+)\]\.u_gate\.u_gate$} $name -> register slice]} {
      lappend gates $inst $register $slice
      dict incr widths $register 0
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set flop [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\.value\[(\d+)\]} $flop -> owner bit] && [dict exists $widths $owner]} {
    dict set widths $owner [expr {max([dict get $widths $owner], $bit + 1)}]
  }
}
set slices 0
set faults {}
foreach {inst register slice} $gates {
  incr slices
  set width [dict get $widths $register]
  set count [expr {($width + 7) / 8}]
  set low [expr {$slice * $width / $count}]
  set high [expr {($slice + 1) * $width / $count - 1}]
  set members 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set flop [string map {\\ ""} [[$iterm getInst] getName]]
    incr members
    if {![regexp {^(.*)\.value\[(\d+)\]} $flop -> owner bit] || $owner ne $register || $bit < $low || $bit > $high} {
      lappend faults "[$inst getName] clocks $flop"
    }
  }
  if {$members < 1 || $members > 8} { lappend faults "[$inst getName] clocks $members flops" }
}
puts $report "slice gates $slices, each on the flops of its own slice: [expr {[llength $faults] ? "FAIL" : "pass"}]"
foreach fault [lrange $faults 0 9] { puts $report "  $fault" }
puts $report "tie cells [dict size $constant_nets], constant nets with more than one load or cells on constants alone [llength $constant_faults]: [expr {[llength $constant_faults] ? "FAIL" : "pass"}]"
foreach fault [lrange $constant_faults 0 9] { puts $report "  $fault" }
close $report
puts "logic_cells [dict get $totals cells] flops [dict get $totals flops] clock_gates [dict get $totals gates] gated_flops [dict get $totals gated] area_um2 [format %.1f [dict get $totals area]]"
if {[llength $faults]} { error "[llength $faults] slice gates clock flops outside their slice" }
if {[llength $constant_faults]} { error "[llength $constant_faults] constant nets with more than one load or cells on constants alone" }

write_db $build/1_synth.odb

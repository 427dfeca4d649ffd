source flow/settings.tcl
set build $::env(BUILD)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [lindex $slow_libs 0]
read_liberty [lindex $slow_libs 1]
read_verilog $build/synth.v
link_design $top

# logic cells and area by top-level unit, without buffers and ties
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^sg13g2_(buf|tiehi|tielo)} $cell] || [$master isBlock]} continue
  set name [$inst getName]
  # a generate block is no unit of its own: g_port[p].u_rx counts as one
  set unit [expr {[regexp {^(g_[^.]+\.[^.]+|[^.]+)\.} $name -> prefix] ? $prefix : "(top)"}]
  set area_cell [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set flop [expr {[$master isSequential] ? 1 : 0}]
  if {![dict exists $units $unit]} { dict set units $unit {cells 0 flops 0 area 0.0} }
  dict with units $unit {
    incr cells
    incr flops $flop
    set area [expr {$area + $area_cell}]
  }
}

set report [open $build/reports/synth_units.txt w]
puts $report [format "%-28s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  set entry [dict get $units $unit]
  puts $report [format "%-28s %8d %8d %12.1f" $unit [dict get $entry cells] [dict get $entry flops] [dict get $entry area]]
  incr total_cells [dict get $entry cells]
  incr total_flops [dict get $entry flops]
  set total_area [expr {$total_area + [dict get $entry area]}]
}
puts $report [format "%-28s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
close $report
puts "logic_cells $total_cells flops $total_flops area_um2 [format %.1f $total_area]"

write_db $build/1_synth.odb

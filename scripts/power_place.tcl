source flow/backend_common.tcl
set database $::env(DB)
set rtl_vcd $::env(VCD)
set scope $::env(SCOPE)
file delete $build/reports/power_place.txt

# typical corner
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
foreach lib $typ_libs { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

# clock network, from the clock ports to the register and macro pins, and the nets behind a gate
set network {}
set gated_nets {}
set nets {}
foreach port {core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} { lappend nets [list [[$block findBTerm $port] getNet] 0] }
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net gated
  if {$gated} { dict set gated_nets [$net getName] 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set kind gate; set through [expr {$pin eq "CLK"}] }
      sg13g2_mux2_* { set kind mux; set through [expr {$pin in {A0 A1}}] }
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set kind buffer; set through 1 }
      default { set through 0 }
    }
    if {!$through || [dict exists $network [$inst getName]]} continue
    dict set network [$inst getName] $kind
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] [expr {$gated || $kind eq "gate"}]] }
    }
  }
}
set tree_buffers [llength [lsearch -all [dict values $network] buffer]]
if {$tree_buffers > 0} { set ::clock_tree_built 1 }

read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# driver pin of every signal net, for the names of the dump
set drivers_file $build/power/drivers.txt
set drivers [open $drivers_file w]
set driver_pins 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    puts $drivers [string map {\\ ""} "[$net getName]\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"]
    incr driver_pins
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    puts $drivers [string map {\\ ""} "[$net getName]\t\t[$bterm getName]"]
    incr driver_pins
  }
}

# In a zero-delay simulation a flop's D input makes the same changes as its output one cycle
# later, so the driver of an unnamed D net takes the register's name, unless a gate can hold the
# flop while its D input moves.
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  set clock [$inst findITerm CLK]
  if {$data eq "NULL" || $clock eq "NULL" || [$data getNet] eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[dict exists $gated_nets [[$clock getNet] getName]]} continue
  set driver [[$data getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set register [lindex [split [$inst getName] \$] 0]
  puts $drivers [string map {\\ ""} "[[$data getNet] getName]\t[[$driver getInst] getName]\t[[$driver getMTerm] getName]\t$register"]
}
close $drivers

set netlist_vcd $build/power/netlist.vcd
exec python3 scripts/power_vcd.py $rtl_vcd $drivers_file $netlist_vcd --scope $scope >@ stdout
read_vcd -scope $scope $netlist_vcd

# The timer gives a tie cell's output the default input activity, as if it were a port. On the
# 1.1 database that put 10 mW into the flops' unused resets and the SRAMs' tied pins, so the
# outputs are held constant.
set tie_outputs 0
foreach {cell duty} {sg13g2_tiehi 1 sg13g2_tielo 0} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $cell" *] -filter "direction == output"]
  if {[llength $pins] == 0} continue
  set_power_activity -pins $pins -density 0 -duty $duty
  incr tie_outputs [llength $pins]
}

with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set vcd_pins 0
set unannotated_pins 0
regexp {vcd\s+(\d+)} $annotation -> vcd_pins
regexp {unannotated\s+(\d+)} $annotation -> unannotated_pins

# register outputs and gated clocks that the dump reaches
set registers {}
set register_outputs 0
set register_annotated 0
foreach register [concat [all_registers -edge_triggered] [all_registers -level_sensitive]] {
  set inst [sta::sta_to_db_inst $register]
  set name [$inst getName]
  if {[dict exists $network $name] || [[$inst getMaster] isBlock]} continue
  dict set registers $name 1
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    incr register_outputs
    if {[lindex [get_property $pin activity] 2] eq "vcd"} { incr register_annotated }
  }
}
set gate_outputs 0
set gate_annotated 0
dict for {name kind} $network {
  if {$kind ne "gate"} continue
  incr gate_outputs
  set pin [get_pins $name/GCLK]
  if {[lindex [get_property $pin activity] 2] eq "vcd"} { incr gate_annotated }
}

# a dump that misses the netlist fails
set minimum_annotated 0.5
set register_fraction [expr {double($register_annotated) / max($register_outputs, 1)}]
set gate_fraction [expr {$gate_outputs == 0 ? 1.0 : double($gate_annotated) / $gate_outputs}]
puts [format "register outputs from the dump: %d of %d, clock gate outputs: %d of %d" $register_annotated $register_outputs $gate_annotated $gate_outputs]
if {$register_fraction < $minimum_annotated || $gate_fraction < $minimum_annotated} {
  puts "power place: the dump reaches [format %.1f [expr {100 * $register_fraction}]]% of the register outputs and [format %.1f [expr {100 * $gate_fraction}]]% of the clock gates, under [expr {int(100 * $minimum_annotated)}]%"
  exit 1
}

# power by group
set scene [sta::cmd_scene]
set groups {tree_buffers root_muxes clock_gates registers combinational macros}
foreach group $groups { set power($group) {0.0 0.0 0.0 0.0}; set count($group) 0 }
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  if {[dict exists $network $name]} {
    set group [dict get {buffer tree_buffers mux root_muxes gate clock_gates} [dict get $network $name]]
  } elseif {[[$db_inst getMaster] isBlock]} {
    set group macros
  } elseif {[dict exists $registers $name]} {
    set group registers
  } else {
    set group combinational
  }
  incr count($group)
  set instance_power [sta::instance_power $inst $scene]
  set power($group) [lmap sum $power($group) part $instance_power { expr {$sum + $part * 1e3} }]

  # tree cells by kind, and the hold buffers among the logic
  set kind ""
  if {$group eq "tree_buffers"} {
    switch -glob $name {
      clock_pad* - clock_trim* { set kind padding }
      gate_leaf_drive* { set kind gate_drivers }
      default { set kind trunk_and_leaves }
    }
  } elseif {$group eq "combinational" && [string match hold* $name]} {
    set kind hold_buffers
  }
  if {$kind ne ""} {
    if {![info exists kind_power($kind)]} { set kind_power($kind) 0.0; set kind_count($kind) 0 }
    incr kind_count($kind)
    set kind_power($kind) [expr {$kind_power($kind) + [lindex $instance_power 3] * 1e3}]
  }
}
foreach group {clock_network total} { set power($group) {0.0 0.0 0.0 0.0}; set count($group) 0 }
foreach group $groups {
  set parents [expr {$group in {tree_buffers root_muxes clock_gates} ? "clock_network total" : "total"}]
  foreach parent $parents {
    incr count($parent) $count($group)
    set power($parent) [lmap sum $power($parent) part $power($group) { expr {$sum + $part} }]
  }
}
set design_total [expr {[lindex [sta::design_power $scene] 3] * 1e3}]

# report
set total [lindex $power(total) 3]
set report [open $build/reports/power_place.txt w]
set lines {}
lappend lines [format "%-16s %9s %12s %12s %12s %10s %6s" group instances internal_mw switching_mw leakage_mw total_mw share]
foreach group {clock_network tree_buffers root_muxes clock_gates registers combinational macros total} {
  lassign $power($group) internal switching leakage sum
  set label [expr {$group in {tree_buffers root_muxes clock_gates} ? "  $group" : $group}]
  lappend lines [format "%-16s %9d %12.2f %12.2f %12.3f %10.2f %5.1f%%" $label $count($group) $internal $switching $leakage $sum [expr {100.0 * $sum / $total}]]
}
lappend lines ""
foreach kind {trunk_and_leaves gate_drivers padding hold_buffers} {
  if {![info exists kind_power($kind)]} { set kind_power($kind) 0.0; set kind_count($kind) 0 }
  lappend lines [format "%-16s %9d %51.2f" $kind $kind_count($kind) $kind_power($kind)]
}
lappend lines ""
lappend lines [format "register outputs from the dump: %d of %d (%.1f%%)" $register_annotated $register_outputs [expr {100.0 * $register_annotated / max($register_outputs, 1)}]]
lappend lines [format "clock gate outputs from the dump: %d of %d" $gate_annotated $gate_outputs]
lappend lines [format "pins from the dump: %d of %d driver pins; tie outputs held constant: %d; %d other pins propagated" $vcd_pins $driver_pins $tie_outputs $unannotated_pins]
lappend lines [format "timer's design total %.2f mW; typical corner, placement parasitics, %s clocks" $design_total [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]]
if {$tree_buffers == 0} { lappend lines "no clock tree in the database: the clock network holds the root muxes and gates only" }
lappend lines "database $database"
lappend lines "activity $rtl_vcd ($::env(WINDOW)), scope $scope"
foreach line $lines {
  puts $report $line
  puts $line
}
close $report

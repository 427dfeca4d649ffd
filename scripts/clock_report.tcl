source flow/common.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set latency_limit [expr {[info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : 2.7}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set database $::env(DB)

# one corner a session, as the timing sign-off reads it
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# clock pins of every flop, latch and sram port, each under the clock that reaches it
set arrivals {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins] \
               [get_pins -hierarchical */u_macro/*_CLK]] {
  if {[string match *BIST_CLK [get_full_name $pin]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { error "[get_full_name $pin]: reached by [llength $clocks] clocks" }
  dict lappend arrivals [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
}

# insertion from the clock port through the root mux, and the spread of late arrivals
set misses 0
set report [open $build/reports/clock_report.$corner.txt w]
set line [format "%-9s %-5s %7s %10s %10s %8s %s" clock corner sinks insertion earliest skew verdict]
puts $report $line
puts $line
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk axi_clk} {
  if {![dict exists $arrivals $clock]} { error "no register is clocked by $clock" }
  set values [dict get $arrivals $clock]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set skew [expr {$latest - $earliest}]
  set verdict pass
  if {$latest > $latency_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr misses
  }
  set line [format "%-9s %-5s %7d %10.3f %10.3f %8.3f %s" $clock $corner [llength $values] $latest $earliest $skew $verdict]
  puts $report $line
  puts $line
}
puts $report "limits: insertion $latency_limit ns, skew $skew_limit ns; parasitics $parasitics; $database"
close $report
if {$misses} {
  puts "clock report: $misses domains miss at the $corner corner"
  exit 1
}

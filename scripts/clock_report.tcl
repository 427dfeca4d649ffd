source flow/backend_common.tcl
source scripts/clock_branches.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
# 0.1 ns under the specification's 2.7 ns, as the margin that each tree keeps
set latency_limit [expr {[info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : 2.6}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set slew_limit 0.150
set fanout_limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 8}]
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
  # the extracted parasitics reach the timer only when they are read back
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/reports/clock_report.$corner.spef
  read_spef $build/reports/clock_report.$corner.spef
  set parasitics extracted
} else {
  # clock wires run on Metal3 to Metal5, as the tree was built
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics placement
}

# clock pins of every flop and latch, each under the clock that reaches it, gated flops with the
# rest and the gates apart; the srams' apart
proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { error "[get_full_name $pin]: reached by [llength $clocks] clocks" }
  return [get_name [lindex $clocks 0]]
}
set arrivals {}
set register_pins {}
set gated {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
  set clock [clock_of $pin]
  dict lappend arrivals $clock [get_property $pin arrival_max_rise]
  dict lappend register_pins $clock $pin
  if {[llength [clock_gates_above [[sta::sta_to_db_pin $pin] getNet]]]} { dict incr gated $clock }
}
set gates {}
foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
  dict incr gates [clock_of [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
}
set macro_arrivals {}
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
  foreach pin [get_pins -of_objects $sram] {
    if {[lindex [split [get_full_name $pin] /] end] in {A_CLK B_CLK}} {
      dict lappend macro_arrivals [clock_of $pin] [get_property $pin arrival_max_rise]
    }
  }
}

# insertion from the clock port through the root mux, and the spread of late arrivals
set misses 0
set report [open $build/reports/clock_report.$corner.txt w]
set line [format "%-9s %-5s %7s %7s %6s %10s %10s %8s %-7s %s" clock corner sinks gated gates insertion earliest skew verdict sram_clock_pins]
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
  set macros ""
  if {[dict exists $macro_arrivals $clock]} {
    set macro_values [dict get $macro_arrivals $clock]
    set macros [format "%d at %.3f to %.3f" [llength $macro_values] [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
  }
  set line [format "%-9s %-5s %7d %7d %6d %10.3f %10.3f %8.3f %-7s %s" $clock $corner [llength $values] \
    [expr {[dict exists $gated $clock] ? [dict get $gated $clock] : 0}] [expr {[dict exists $gates $clock] ? [dict get $gates $clock] : 0}] \
    $latest $earliest $skew $verdict $macros]
  puts $report $line
  puts $line
}

# the branches that the gated trees must watch, with their insertion
dict for {branch pins} [watched_branches] {
  set domain [expr {[llength $pins] ? [clock_of [get_pins [[[lindex $pins 0] getInst] getName]/CLK]] : "-"}]
  lassign [branch_row $branch $domain $pins $corner $latency_limit] line pass
  if {!$pass} { incr misses }
  puts $report $line
  puts $line
}
# driver of a clock net, through buffers, root muxes and reader gates
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in {sg13g2_mux2_2 sg13g2_slgcp_1} || [string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
  }
  return ""
}
# each sram read clock must not arrive later than the flops that capture its read data
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
  set clock_arrival ""
  set earliest_capture ""
  set off_spine 0
  foreach pin [get_pins -of_objects $sram] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq "B_CLK"} { set clock_arrival [get_property $pin arrival_max_rise] }
    if {![string match B_DOUT* $port]} continue
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $load]] {
        if {![string match */CLK [get_full_name $clock_pin]]} continue
        set arrival [get_property $clock_pin arrival_max_rise]
        set leaf [tree_driver [[sta::sta_to_db_pin $clock_pin] getNet]]
        if {$leaf eq "" || ![string match capture_leaf_* [$leaf getName]]} { incr off_spine }
        if {$earliest_capture eq "" || $arrival < $earliest_capture} { set earliest_capture $arrival }
      }
    }
  }
  set verdict [expr {$clock_arrival <= $earliest_capture && $off_spine == 0 ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr misses }
  set line [format "%-40s B_CLK %.3f, earliest capture flop %.3f, %d capture flops off the spine %s" \
    [get_full_name $sram] $clock_arrival $earliest_capture $off_spine $verdict]
  puts $report $line
  puts $line
}
# clock slew at every register clock pin, held to the limit at the typical corner as the sign-off reads it
set worst_slew 0.0
set worst_pin ""
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set verdict [expr {$corner ne "typ" || $worst_slew <= $slew_limit ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { incr misses }
set line [format "clock slew %.3f ns at %s %s" $worst_slew $worst_pin $verdict]
puts $report $line
puts $line

# fanout of every net in the trees, from each register clock pin up to its root. Antenna diodes
# are not counted, as in the sign-off's fanout rule, since the router's diodes land on tree nets.
set tree_nets {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && ![dict exists $tree_nets [$net getName]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loads }
    }
    dict set tree_nets [$net getName] $loads
    set driver [tree_driver $net]
    if {$driver eq ""} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { set input [$driver findITerm A0] }
    set net [$input getNet]
  }
}
set over {}
dict for {name loads} $tree_nets { if {$loads > $fanout_limit} { lappend over "$name ($loads)" } }
set verdict [expr {$over eq "" ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { incr misses }
set line [format "tree nets %d, over a fanout of %d: %s %s" [dict size $tree_nets] $fanout_limit [expr {$over eq "" ? "none" : [join $over ", "]}] $verdict]
puts $report $line
puts $line

# padding cells on the trees by master, and the branch below each root that ends latest
set padding {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![padding_cell $inst]} continue
  set output [[$inst findITerm X] getNet]
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ($output eq "NULL" || ![dict exists $tree_nets [$output getName]])} continue
  dict incr padding [[$inst getMaster] getName]
}
set line "padding cells [tcl::mathop::+ 0 {*}[dict values $padding]]: [expr {[dict size $padding] ? [join [lmap {master count} $padding { list $master $count }] {, }] : {none}}]"
puts $report $line
puts $line
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk axi_clk} {
  set sink_paths {}
  set last ""
  foreach pin [dict get $register_pins $clock] {
    lappend sink_paths [get_full_name $pin] [clock_path [[sta::sta_to_db_pin $pin] getNet]]
    if {$last eq "" || [get_property $pin arrival_max_rise] > [get_property $last arrival_max_rise]} { set last $pin }
  }
  lassign [tree_branches $sink_paths] root branches
  set leaf [lindex [clock_path [[sta::sta_to_db_pin $last] getNet]] 0]
  set line [format "latest %-9s %-5s %.3f at %s, branch %s below %s, leaf %s" $clock $corner [get_property $last arrival_max_rise] \
    [get_full_name $last] [dict get $branches [get_full_name $last]] [expr {$root eq "" ? "the $clock pin" : $root}] [plain_name [$leaf getName]]]
  puts $report $line
  puts $line
}

puts $report "limits: insertion $latency_limit ns, skew $skew_limit ns, clock slew $slew_limit ns at typ, fanout $fanout_limit; parasitics $parasitics; $database"
close $report
if {$misses} {
  puts "clock report: $misses misses at the $corner corner"
  exit 1
}

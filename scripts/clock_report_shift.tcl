source flow/backend_common.tcl
source scripts/clock_branches.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
# 0.1 ns under the specification's 2.7 ns, as the margin that each tree keeps
set latency_limit [expr {[info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : 2.6}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set database $::env(DB)
set domains {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk axi_clk}

# one corner a session, as the timing sign-off reads it
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.shift.sdc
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
  write_spef $build/reports/clock_report_shift.$corner.spef
  read_spef $build/reports/clock_report_shift.$corner.spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics placement
}

# The functional domain of a register is the clock port behind its tree, followed up through
# buffers, reader clock gates and the functional leg of its root mux. Under scan_clk every
# tree hangs from core_clk, so the clocks that the timer sees cannot tell the domains apart.
set root_of {}
set mux_of {}
proc domain_of {net} {
  set visited {}
  while {![dict exists $::root_of [$net getName]]} {
    lappend visited [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} { error "clock net [$net getName] has no driver" }
      dict set ::root_of [$net getName] [[lindex $bterms 0] getName]
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { set input CLK }
      sg13g2_mux2_* { set input A0 }
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set input A }
      default { error "clock net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])" }
    }
    if {$input eq "A0"} { set mux [$inst getName] }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$input is not connected" }
  }
  set domain [dict get $::root_of [$net getName]]
  foreach name $visited { dict set ::root_of $name $domain }
  if {[info exists mux]} { dict set ::mux_of $domain $mux }
  return $domain
}

# clock pins of every flop and latch under scan_clk, by domain, gated flops with the rest and the
# gates apart
set arrivals {}
set register_pins {}
set gated {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "scan_clk"} {
    error "[get_full_name $pin]: reached by [llength $clocks] clocks, not by scan_clk alone"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set domain [domain_of $net]
  if {$domain ni $domains} { error "[get_full_name $pin] hangs from $domain, not from a clock port" }
  dict lappend arrivals $domain [get_property $pin arrival_max_rise]
  dict lappend register_pins $domain $pin
  if {[llength [clock_gates_above $net]]} { dict incr gated $domain }
}
set gates {}
foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
  dict incr gates [domain_of [[[sta::sta_to_db_inst $gate] findITerm CLK] getNet]]
}

# insertion from core_clk through the root mux, and the spread of late arrivals
set misses 0
set rows {}
lappend rows [format "%-9s %-5s %7s %7s %6s %10s %10s %8s %8s %s" domain corner sinks gated gates insertion earliest skew root_mux verdict]
set every {}
foreach domain $domains {
  if {![dict exists $arrivals $domain]} { error "no register hangs from the $domain tree" }
  set values [dict get $arrivals $domain]
  set every [concat $every $values]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set skew [expr {$latest - $earliest}]
  set root -
  if {[dict exists $mux_of $domain]} {
    set root [format %.3f [get_property [get_pins [dict get $mux_of $domain]/X] arrival_max_rise]]
  }
  set verdict pass
  if {$latest > $latency_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr misses
  }
  lappend rows [format "%-9s %-5s %7d %7d %6d %10.3f %10.3f %8.3f %8s %s" $domain $corner [llength $values] \
    [expr {[dict exists $gated $domain] ? [dict get $gated $domain] : 0}] [expr {[dict exists $gates $domain] ? [dict get $gates $domain] : 0}] \
    $latest $earliest $skew $root $verdict]
}

# across domains only the lockup latches of the chains see the spread, so it is not held to the limits
set latest [tcl::mathfunc::max {*}$every]
set earliest [tcl::mathfunc::min {*}$every]
lappend rows [format "%-9s %-5s %7d %7s %6s %10.3f %10.3f %8.3f %8s %s" all $corner [llength $every] - - $latest $earliest [expr {$latest - $earliest}] - -]

# the branches that the gated trees must watch, with their insertion
dict for {branch pins} [watched_branches] {
  set domain [expr {[llength $pins] ? [domain_of [[lindex $pins 0] getNet]] : "-"}]
  lassign [branch_row $branch $domain $pins $corner $latency_limit] line pass
  if {!$pass} { incr misses }
  lappend rows $line
}
# padding cells on the trees by master, and the branch below each root that ends latest
set padding {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![padding_cell $inst]} continue
  set output [[$inst findITerm X] getNet]
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ($output eq "NULL" || ![dict exists $root_of [$output getName]])} continue
  dict incr padding [[$inst getMaster] getName]
}
lappend rows "padding cells [tcl::mathop::+ 0 {*}[dict values $padding]]: [expr {[dict size $padding] ? [join [lmap {master count} $padding { list $master $count }] {, }] : {none}}]"
foreach domain $domains {
  set sink_paths {}
  set last ""
  foreach pin [dict get $register_pins $domain] {
    lappend sink_paths [get_full_name $pin] [clock_path [[sta::sta_to_db_pin $pin] getNet]]
    if {$last eq "" || [get_property $pin arrival_max_rise] > [get_property $last arrival_max_rise]} { set last $pin }
  }
  lassign [tree_branches $sink_paths] root branches
  set leaf [lindex [clock_path [[sta::sta_to_db_pin $last] getNet]] 0]
  lappend rows [format "latest %-9s %-5s %.3f at %s, branch %s below %s, leaf %s" $domain $corner [get_property $last arrival_max_rise] \
    [get_full_name $last] [dict get $branches [get_full_name $last]] [expr {$root eq "" ? "the $domain pin" : $root}] [plain_name [$leaf getName]]]
}
lappend rows "limits: insertion $latency_limit ns, skew $skew_limit ns per domain under scan_clk, none across domains; parasitics $parasitics; $database"

set report [open $build/reports/clock_report_shift.$corner.txt w]
puts $report [join $rows \n]
close $report
puts [join $rows \n]
if {$misses} {
  puts "clock report shift: $misses misses at the $corner corner"
  exit 1
}

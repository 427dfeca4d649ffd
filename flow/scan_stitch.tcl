set block [ord::get_db_block]

# the port behind a clock net, through clock gates, buffers and the functional leg of a root mux
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_mux2_* { set net [[$inst findITerm A0] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return [$inst getName] }
    }
  }
  return none
}

# north to south in bands of 30 um, alternating direction
proc serpentine {units} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {int($y / 30000)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 -decreasing [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

proc flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength $unit] }
  return $count
}

# net names never repeat a cell's name, since a netlist cannot hold both
proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# a buffer beside the port's pin, driven from the given net; returns the buffer's output net
proc port_buffer {net name bterm} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer_cell] $name]
  [$buffer findITerm A] connect $net
  set output [new_net ${name}_out]
  [$buffer findITerm X] connect $output
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$::block getCoreArea]
  $buffer setLocation [$box xMin] [expr {[$core yMax] - 3780}]
  $buffer setPlacementStatus PLACED
  return $output
}

# scan flops and their clock domains
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lappend flops $inst
  dict set domain_of $inst [clock_root [[$inst findITerm CLK] getNet]]
}
foreach domain [lsort -unique [dict values $domain_of]] {
  if {$domain ni {rx_clk0 rx_clk1 rx_clk2 rx_clk3 axi_clk core_clk}} { error "scan flops on an unknown clock root $domain" }
}

# a flop whose Q feeds only the D of another flop of its domain is followed by that flop in the chain,
# so synchronizer stages stay together and no chain ends on a first stage
set next {}
set has_previous {}
foreach inst $flops {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set follower [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of $follower]} continue
  if {[dict get $domain_of $follower] ne [dict get $domain_of $inst] || [dict exists $has_previous $follower]} continue
  dict set next $inst $follower
  dict set has_previous $follower 1
}

# units are runs of such flops, and a closed ring is opened anywhere
set units_of {}
set visited {}
foreach start [concat [lsearch -all -inline -not -exact $flops {}]] {
  if {[dict exists $visited $start]} continue
  if {[dict exists $has_previous $start]} continue
  set unit {}
  set inst $start
  while {![dict exists $visited $inst]} {
    dict set visited $inst 1
    lappend unit $inst
    if {![dict exists $next $inst]} break
    set inst [dict get $next $inst]
  }
  dict lappend units_of [dict get $domain_of $start] $unit
}
foreach start $flops {
  if {[dict exists $visited $start]} continue
  set unit {}
  set inst $start
  while {![dict exists $visited $inst]} {
    dict set visited $inst 1
    lappend unit $inst
    set inst [dict get $next $inst]
  }
  dict lappend units_of [dict get $domain_of $start] $unit
}

# two chains for each receive domain, its west and east halves, and axi_clk in the last chain
set segments {}
foreach port {0 1 2 3} {
  set units [dict get $units_of rx_clk$port]
  set keyed {}
  foreach unit $units { lappend keyed [list [lindex [[lindex $unit 0] getLocation] 0] $unit] }
  set west {}
  set east {}
  foreach item [lsort -integer -index 0 $keyed] {
    if {[flop_count $west] < [flop_count $units] / 2} { lappend west [lindex $item 1] } else { lappend east [lindex $item 1] }
  }
  dict set segments [expr {2 * $port}] [list [list rx_clk$port [serpentine $west]]]
  dict set segments [expr {2 * $port + 1}] [list [list rx_clk$port [serpentine $east]]]
}
if {[dict exists $units_of axi_clk]} {
  set last [expr {$scan_chains - 1}]
  dict set segments $last [linsert [dict get $segments $last] 0 [list axi_clk [serpentine [dict get $units_of axi_clk]]]]
}

# core_clk flops fill each chain to its share, north to south, split around the other segments so that
# every chain starts and ends on core_clk, which also clocks scan_in and scan_out
set total [llength $flops]
set core_units [serpentine [dict get $units_of core_clk]]
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set share [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
  foreach segment [dict get $segments $chain] { incr share -[flop_count [lindex $segment 1]] }
  set core {}
  while {$taken < [llength $core_units] && ($chain == $scan_chains - 1 || [flop_count $core] < $share)} {
    lappend core [lindex $core_units $taken]
    incr taken
  }
  set others [dict get $segments $chain]
  set pieces [expr {[llength $others] + 1}]
  set order {}
  set begin 0
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set end [expr {($piece + 1) * [llength $core] / $pieces}]
    lappend order [list core_clk [lrange $core $begin [expr {$end - 1}]]]
    set begin $end
    if {$piece < [llength $others]} { lappend order [lindex $others $piece] }
  }
  dict set chain_order $chain $order
}

# stitch SCD to the previous Q, through a lockup latch on the launching clock wherever the domain changes
set latch_master [[ord::get_db] findMaster $lockup_latch]
set tie_master [[ord::get_db] findMaster $tie_high_cell]
set report [open $build/reports/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net "scan_in\[$chain\]"]
    $input connect $port_net
  }
  set previous [port_buffer $port_net "scan_in_buffer_$chain" $input]
  set previous_domain core_clk
  set previous_clock NULL
  set length 0
  set latches 0
  set path {}
  foreach segment [dict get $chain_order $chain] {
    lassign $segment domain units
    if {![llength $units]} continue
    foreach unit $units {
      foreach flop $unit {
        if {$domain ne $previous_domain} {
          set name "scan_lockup_${chain}_$latches"
          set latch [odb::dbInst_create $block $latch_master $name]
          set tie [odb::dbInst_create $block $tie_master ${name}_tie]
          set tie_net [new_net ${name}_high]
          [$tie findITerm L_HI] connect $tie_net
          [$latch findITerm RESET_B] connect $tie_net
          [$latch findITerm D] connect $previous
          [$latch findITerm GATE_N] connect $previous_clock
          set previous [new_net ${name}_q]
          [$latch findITerm Q] connect $previous
          # the latch sits at the launching flop, so the long hop to the next domain stays on the scan-only net
          lassign [$previous_flop getLocation] x y
          foreach cell [list $latch $tie] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
          }
          incr latches
          lappend path "lockup($previous_domain)"
        }
        set scan_input [$flop findITerm SCD]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [new_net "[$flop getName]_scan"]
          $output connect $previous
        }
        # A latch after a flop behind a clock gate takes the gate's input clock, because a slice gate
        # already clocks 8 flops, and shift mode holds every gate open (scan_en).
        set previous_clock [[$flop findITerm CLK] getNet]
        set gate [$previous_clock getFirstOutput]
        if {$gate ne "NULL" && [string match sg13g2_slgcp_* [[[$gate getInst] getMaster] getName]]} {
          set previous_clock [[[$gate getInst] findITerm CLK] getNet]
        }
        set previous_flop $flop
        set previous_domain $domain
        incr length
      }
    }
    lappend path "$domain:[flop_count $units]"
  }
  if {$previous_domain ne "core_clk"} { error "chain $chain ends on $previous_domain" }

  # scan_out leaves its constant driver for the last flop's Q
  set output [$block findBTerm "scan_out\[$chain\]"]
  set constant [$output getNet]
  if {$constant ne "NULL"} {
    $output disconnect
    if {![llength [$constant getBTerms]] && [llength [$constant getITerms]] == 1} {
      set driver [[lindex [$constant getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      odb::dbNet_destroy $constant
    }
  }
  $output connect [port_buffer $previous "scan_out_buffer_$chain" $output]
  lappend lengths $length
  puts $report "chain $chain length $length lockups $latches [join $path { }]"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "lengths %d to %d, spread %.1f%%" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
close $report
puts [format "scan chains %s, spread %.1f%%" $lengths [expr {100.0 * ($longest - $shortest) / $longest}]]
if {$longest - $shortest > 0.1 * $longest} { error "scan chain lengths $lengths differ by more than 10%" }

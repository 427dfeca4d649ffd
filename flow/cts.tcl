source flow/backend_common.tcl
load_corners $build/4_place.odb
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
# clock wires run on Metal3 to Metal5, far less resistive than the platform's clock estimate
set_wire_rc -clock -layer Metal4
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_dont_use {sg13g2_dlygate*}

# the root muxes and every clock gate are dont_touch from the floorplan, and the tree and repairs must reach their pins
set clock_cells [clock_cells]
unset_dont_touch $clock_cells

# scan_en reaches every scan flop, 14,600 loads. Case analysis holds it constant in both modes, so
# repair_design leaves it alone unless the case is lifted while it buffers.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads [llength [$net getITerms]]
  if {$loads > 9} { puts "net [$net getName] has $loads pins" }
}

# Placement puts each reader's clock gate beside the reader at the east end of its lane, but the
# gate also clocks the capture flops of both SRAMs, up to 2.5 mm west. The clock then ran from the
# core_clk pin east to the gate and back west, 4.8 mm for port 3 (2.71 ns at slow, route_4). At the
# centre of its loads a gate leaves the shortest path from the pin to the farthest of them. Every
# gate goes there, the deepest first, so that a port-stop gate is centred on the gates below it as
# they will stand.
proc centre_on_loads {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [[$iterm getInst] getLocation] }
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  # the row of the load nearest that x, since the centre itself can fall on an SRAM
  set nearest [lindex [lsort -integer -index 0 [lmap sink $sinks { list [expr {abs([lindex $sink 0] - $x)}] [lindex $sink 1] }]] 0]
  set y [lindex $nearest 1]
  $inst setLocation $x $y
  return [list $x $y [llength $sinks]]
}

set gates {}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set inst [sta::sta_to_db_inst $gate]
  lappend gates [list [llength [clock_gates_above [[$inst findITerm CLK] getNet]]] $inst]
}
set leaf_gates {}
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set inst [lindex $entry 1]
  lassign [centre_on_loads $inst] x y loads
  set below 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} { incr below }
  }
  if {$below == 0 && $loads <= 8} {
    lappend leaf_gates $inst
    continue
  }
  puts [format "%s to %.1f %.1f, the centre of %d loads, %d of them gates" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $loads $below]
}
puts "[llength $leaf_gates] leaf gates at the centre of their flops"

# lockup latches back onto their launching flops, whose clock leaf they share
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lockup_latch} continue
  set driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "[$inst getName] has no driver" }
  $inst setLocation {*}[$driver getLocation]
  set tie [$block findInst [$inst getName]_tie]
  if {$tie ne "NULL"} { $tie setLocation {*}[$driver getLocation] }
  puts "[$inst getName] beside [$driver getName]"
}
detailed_placement

# The tree builder balances every sink of a net against the trees behind it. The A1 legs of the root
# muxes led it to the receive trees, and it delayed the core registers by 1.2 ns to match them, so the
# legs are left off and driven after the tree. The SRAM clock pins go on a macro branch of their own
# that arrives 0.7 ns before the lane flops, so they too are left off and hung on the register tree.
set mux_legs {}
foreach mux [concat [get_cells g_port*.u_rx_clock_mux.u_mux] [get_cells u_axi_clock_mux.u_mux]] {
  set leg [[sta::sta_to_db_inst $mux] findITerm A1]
  lappend mux_legs $leg
  $leg disconnect
}
set sram_clocks {}
foreach sram [sram_instances] {
  foreach name {A_CLK B_CLK} {
    set iterm [$sram findITerm $name]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# The flops that capture each SRAM's read data sit at its pins, up to 1.4 mm west of the reader and its
# gate. Left to the tree builder, most of them hung on leaves of their own but some joined other
# sinks' clusters on long branches (191 ps of clock slew, signoff_full_3). They are left off the tree
# here and get a spine of their own below.
set captures {}
foreach sram [sram_instances] {
  foreach pin [$sram getITerms] {
    if {![string match B_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {![$load isInputSignal] || $clock eq "NULL"} continue
      dict lappend captures [$sram getName] $clock
      $clock disconnect
    }
  }
}

# a lockup latch after a capture flop is clocked with it, from the same spine
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lockup_latch} continue
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {![$iterm isOutputSignal] || ![string match *.capture_data* [[$iterm getInst] getName]]} continue
    dict for {sram clocks} $captures {
      if {[[$iterm getInst] findITerm CLK] ni $clocks} continue
      set gate [$inst findITerm GATE_N]
      $gate disconnect
      dict lappend captures $sram $gate
      puts "[$inst getName] on the spine of $sram"
    }
  }
}

# The tree builder takes each clock gate for a macro with a tree of its own. Left to it, the leaf
# gates got two buf_16 levels below each gate, whatever their 8 flops, and the rest of each domain was
# then delayed to the slowest gate by 145 delay buffers (core_clk 3.41 ns at slow on the first trial).
# The leaf gates are therefore kept off the tree builder and hung on its trees below. The flop of each
# gate nearest to it stands in for the gate meanwhile, so that the trees reach where the gates are:
# without them the trees had no net near the counters.
set gate_parents {}
set stand_ins {}
foreach inst $leaf_gates {
  set clock [$inst findITerm CLK]
  set parent [$clock getNet]
  lappend gate_parents $inst $parent
  $clock disconnect
  lassign [$inst getLocation] gate_x gate_y
  set nearest ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $iterm] }
  }
  set flop [lindex $nearest 1]
  lappend stand_ins $flop [$flop getNet]
  $flop disconnect
  $flop connect $parent
}

# Clusters of at most 8 sinks keep every leaf within the kit's fanout limit. Long segments between
# buffers keep the trunks from the north-edge pins to the far lanes short in levels. A buf_4 drives
# each cluster of 8 within 60 um: the tree builder's buf_8 leaves drew most of the 12.1 mW of its
# buf_8s in signoff_full_9. The trees are balanced by padding below, so the builder's dummy loads
# (1.0 mW in signoff_full_9) are left out.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_buffer sg13g2_buf_4 \
  -dont_use_dummy_load \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 \
  -repair_clock_nets \
  -apply_ndr none

proc clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return $loads
}

# the nets of a tree, through its buffers, and the clock arrivals at its ungated flops
proc tree_below {net} {
  set nets {}
  set arrivals {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      }
    }
  }
  return [list $nets $arrivals]
}

# the latest flop below a gate, through its buffer, less the gate's clock arrival
proc gate_delay {inst} {
  set start [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set latest $start
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm X] getNet]
      } else {
        set latest [expr {max($latest, [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise])}]
      }
    }
  }
  return [expr {$latest - $start}]
}

# Each gate goes on the net of its own tree that has room under the fanout limit and best brings its
# flops in with the tree's other flops, at the ninth decile of their arrivals, since a few far flops
# lie well beyond it. A gate that comes late holds back its whole domain, while one that comes early
# only needs a trim buffer, so 50 ps late weigh as 50 um of wire to the net's driver and 200 ps early
# as much. Hooks further away gave the gates up to 1.6 ns of clock slew.
proc hang_gates {gate_parents delays tree_nets} {
  set trees {}
  set far 0
  foreach {inst parent} $gate_parents {
    set key [$parent getName]
    if {![dict exists $trees $key]} {
      set arrivals [lsort -real [lindex [tree_below $parent] 1]]
      set hooks {}
      foreach net [dict get $tree_nets $key] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        lappend hooks [list $net $arrival {*}[[$driver getInst] getLocation]]
      }
      dict set trees $key [list [lindex $arrivals [expr {[llength $arrivals] * 9 / 10}]] $hooks]
    }
    lassign [dict get $trees $key] latest hooks
    set target [expr {$latest - [dict get $delays $inst]}]
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    foreach hook $hooks {
      lassign $hook net arrival x y
      if {[clock_loads $net] >= ($net eq $parent ? 7 : 8)} continue
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
      set cost [expr {max($arrival - $target, 0) / 0.05 + max($target - $arrival, 0) / 0.2 + $distance / 50.0}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $distance] }
    }
    if {$best eq ""} { error "no net of the tree of $key has room for [$inst getName]" }
    if {[lindex $best 2] > 200} { incr far }
    [$inst findITerm CLK] connect [lindex $best 1]
  }
  puts "[expr {[llength $gate_parents] / 2}] leaf gates hung, $far of them over 200 um from their net's driver"
}

proc new_clock_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $net
}

# The root net and the nets that the tree builder made below it are the only ones that the gates may
# hang on. The root net keeps a place for the trunk of a reader's capture spines, which joins it below.
# The stand-ins go back.
set tree_nets {}
foreach {inst parent} $gate_parents {
  if {![dict exists $tree_nets [$parent getName]]} { dict set tree_nets [$parent getName] [lindex [tree_below $parent] 0] }
}
foreach {flop net} $stand_ins {
  $flop disconnect
  $flop connect $net
}

# Each leaf gate drives its flops through a buf_8 beside it. Driving 8 flops itself, the size-1 gate
# gave them 0.176 ns of clock slew at typical (median of 3,528 gated flops, up to 0.32 ns) against the
# limit of 0.150 ns, and took 0.35 ns (up to 0.91 ns for the slices of a reader's pack words, whose
# flops span up to 630 um); the gate and the buffer together are no slower. A gate with a flop more
# than 150 um away gets a buf_16: behind a buf_8 such flops needed a buffer of their own for slew,
# and port 3's farthest descriptor flop then set rx_clk3's insertion (2.443 ns at the tree stage).
foreach {inst parent} $gate_parents {
  lassign [$inst getLocation] x y
  set reach 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] flop_x flop_y
    set reach [expr {max($reach, abs($flop_x - $x) + abs($flop_y - $y))}]
  }
  set cell [expr {$reach > 150000 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  insert_buffer -buffer_cell $cell -net [get_nets [[[$inst findITerm GCLK] getNet] getName]] \
    -buffer_name gate_leaf_drive -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 3.78}]]
}

# The first pass takes a gate and its buffer at 0.35 ns, and the second hangs every gate again by the
# delay that the first gave it.
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
estimate_parasitics -placement
set delays {}
foreach {inst parent} $gate_parents { dict set delays $inst 0.35 }
hang_gates $gate_parents $delays $tree_nets
estimate_parasitics -placement
foreach {inst parent} $gate_parents {
  dict set delays $inst [gate_delay $inst]
  [$inst findITerm CLK] disconnect
}
estimate_parasitics -placement
hang_gates $gate_parents $delays $tree_nets

# tree buffers that clocked only stand-ins are left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [clock_loads $output] > 0} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
puts "$removed tree buffers without loads removed"
estimate_parasitics -placement

# A tree buffer over the kit's fanout limit of 8 (clkbuf_0_axi_clock drove 16, signoff_full_3) gives
# each half of its loads, split west and east, a buffer of its own, so that both halves keep one depth.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  set index 0
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set pins {}
    set xs {}
    set ys {}
    foreach load $group {
      set iterm [lindex $load 1]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2000.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2000.0}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
      -buffer_name clock_split_[incr index] -net_name clock_split_net -location [list $x $y]
  }
  puts "[$net getName]: [llength $loads] loads split in two"
}

# Each reader's gate clocks its two SRAMs' capture flops through a spine: a buf_16 at the gate, one
# buf_16 over each SRAM's capture flops, and leaves of at most 8 flops taken west to east.
set site 480
foreach port {0 1 2 3} {
  set gate [sta::sta_to_db_inst [get_cells g_port\[$port\].u_reader.u_clock_gate.u_gate]]
  lassign [$gate getLocation] gate_x gate_y
  set trunk [new_clock_buffer capture_clock_root_$port sg13g2_buf_16 [[$gate findITerm GCLK] getNet] $gate_x [expr {$gate_y + 3780}]]
  foreach class {e p} {
    set sram [sta::sta_to_db_inst [get_cells g_port\[$port\].u_sram_$class.u_macro]]
    set flops {}
    foreach clock [dict get $captures [$sram getName]] {
      lappend flops [list {*}[[$clock getInst] getLocation] $clock]
    }
    set flops [lsort -integer -index 0 $flops]
    set xs [lmap flop $flops { lindex $flop 0 }]
    set ys [lmap flop $flops { lindex $flop 1 }]
    set x [expr {$site * round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $site)}]
    set spine [new_clock_buffer capture_clock_${class}$port sg13g2_buf_16 $trunk $x [tcl::mathfunc::max {*}$ys]]
    set groups [expr {([llength $flops] + 7) / 8}]
    set size [expr {int(ceil([llength $flops] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set xs [lmap flop $members { lindex $flop 0 }]
      set ys [lmap flop $members { lindex $flop 1 }]
      set leaf_x [expr {$site * round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $site)}]
      set leaf [new_clock_buffer capture_leaf_${class}${port}_$group sg13g2_buf_4 $spine $leaf_x [tcl::mathfunc::max {*}$ys]]
      foreach flop $members { [lindex $flop 2] connect $leaf }
    }
    puts "port $port class $class: [llength $flops] capture flops and latches on $groups leaves"
  }

  # the gate is a size-1 cell, 0.74 ns into its tree's wires at global route, so a buf_16 beside it drives them
  set gated [[$gate findITerm GCLK] getNet]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$gated getName]] -buffer_name gate_drive_$port \
    -net_name gate_drive_${port}_net -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0 - 3.78}]]
}

# clock net of the register behind an input, through buffers
proc register_clock {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 3} { return "" }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[set clock [$inst findITerm CLK]] ne "NULL"} { return [$clock getNet] }
    if {[set input [$inst findITerm A]] ne "NULL"} { return [register_clock $input [expr {$depth + 1}]] }
  }
  return ""
}

proc most_common {nets} {
  set counts {}
  foreach net $nets { if {$net ne ""} { dict incr counts $net } }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] findITerm A] getNet] }
  }
  error "[$net getName] has no driver"
}

# A_CLK joins the leaf nearest to it among those that clock the SRAM's write registers and have room,
# or the parent of the nearest where none has, so that the write clock arrives with the lane's flops.
# The leaf that clocked most of them lay up to a lane's length away (277 ps of clock slew at A_CLK at
# typical). Hold at the write pins is repaired below. B_CLK joins the parent of its capture flops'
# leaf, one buffer ahead of them.
proc nearest_leaf {leaves iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach leaf [lsort -unique $leaves] {
    if {$leaf eq ""} continue
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] dx dy
      lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $leaf]
    }
  }
  set ranked [lsort -integer -index 0 $ranked]
  foreach entry $ranked {
    if {[clock_loads [lindex $entry 1]] < 8} { return [lindex $entry 1] }
  }
  return [parent_net [lindex $ranked 0 1]]
}

foreach {iterm net} $sram_clocks {
  set sram [$iterm getInst]
  set port [[$iterm getMTerm] getName]
  set leaves {}
  foreach pin [$sram getITerms] {
    set name [[$pin getMTerm] getName]
    if {$port eq "A_CLK" && [string match A_* $name] && [$pin isInputSignal]} {
      lappend leaves [register_clock $pin 0]
    }
    if {$port eq "B_CLK" && [string match B_DOUT* $name] && [$pin getNet] ne "NULL"} {
      foreach load [[$pin getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set clock [[$load getInst] findITerm CLK]
        if {$clock ne "NULL"} { lappend leaves [$clock getNet] }
      }
    }
  }
  if {[lsort -unique $leaves] in {{} {{}}}} { error "[$sram getName]/$port: no register found on its pins" }
  if {$port eq "A_CLK"} {
    set hook [nearest_leaf $leaves $iterm]
  } else {
    set hook [parent_net [most_common $leaves]]
  }
  # the write clock gets a buffer of its own at the pin, since the nearest leaf can still be 200 um
  # away (173 ps of clock slew at typical at A_CLK without it)
  if {$port eq "A_CLK"} {
    set box [$iterm getBBox]
    set hook [new_clock_buffer write_clock_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _] sg13g2_buf_4 $hook \
      [expr {480 * round(([$box xMin] + [$box xMax]) / 960.0)}] [expr {[$box yMax] + 5000}]]
  }
  $iterm connect $hook
  puts [format "%s/%s on %s (%d loads), %s before the tree" [$sram getName] $port [$hook getName] \
    [clock_loads $hook] [$net getName]]
}

# Each clock enters at the north edge, and the receive clocks run up to 1.5 mm south from there to
# their root muxes (0.94 ns from the pin to the mux of rx_clk3 at slow in signoff_full_9). A buf_16 at
# the pin drives that leg in place of the neighbouring block's driver. It goes in after the tree, like the
# root buffers below, since the tree builder skips a net that a buffer already drives.
# Repeaters that the first repair put on the leg become buf_16s too.
foreach port {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[[$block findBTerm $port] getNet] getName]] -buffer_name ${port}_pin_drive \
    -net_name ${port}_pin_net -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0 - 8.0}]]
  set drive [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set net [[$drive findITerm X] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match wire* [$inst getName]]} continue
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      puts "[$inst getName] on the leg of $port is a buf_16"
      set next [[$inst findITerm X] getNet]
    }
    set net $next
  }
}

# Every domain is rooted at its own clock_mux (g_port[p].u_rx_clock_mux, u_axi_clock_mux) or at the
# core_clk port. The mux2_2 reaches its tree's root buffers over up to a millimetre, 0.75 ns at the slow
# corner, so a buf_16 beside each mux takes that wire. It goes in after the tree, because the tree
# builder stops at a buffer.
proc buffer_after {driver cell name offset} {
  set db_pin [sta::sta_to_db_pin $driver]
  lassign [[$db_pin getInst] getLocation] x y
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $driver] -buffer_name $name \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - $offset}]]
  foreach iterm [[$db_pin getNet] getITerms] {
    if {[$iterm isInputSignal]} { return [get_pins [[$iterm getInst] getName]/X] }
  }
  error "no buffer after [get_full_name $driver]"
}
foreach mux [concat [get_cells g_port*.u_rx_clock_mux.u_mux] [get_cells u_axi_clock_mux.u_mux]] {
  set name [string map {. _ [ "" ] ""} [get_full_name $mux]]_root
  set root [buffer_after [get_pins -of_objects $mux -filter "direction == output"] sg13g2_buf_16 $name 4.0]
  puts "domain root [get_full_name $mux] through [get_full_name $root]"
}

# In shift mode core_clk reaches every receive and AXI tree through the muxes' A1 legs. Taken from the
# core tree's far end they make those domains a tree later than the core flops, so a buf_16 beside the
# core_clk pin drives the five legs straight from the port.
set port_net [[$block findBTerm core_clk] getNet]
set test_net [odb::dbNet_create $block core_clk_test]
$test_net setSigType CLOCK
set test_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] core_clk_test_root]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$test_root setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 12000}]
$test_root setPlacementStatus PLACED
[$test_root findITerm A] connect $port_net
[$test_root findITerm X] connect $test_net
foreach leg $mux_legs { $leg connect $test_net }

# the port budgets follow the tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
estimate_parasitics -placement

# Each reader's gated tree also reaches the capture flops at both of its SRAMs, up to 1.4 mm west of
# the reader, and arrives there 0.5 ns after the reader's own flops and the core registers. Branches
# that end more than the margin before the latest sink of their clock get one buf_1 ahead of them per
# pass, from the root down. The margin is the 0.6 ns skew limit less the spread inside branches (up to
# 0.18 ns at this stage), the route's growth (up to 0.10 ns) and a reserve of 0.07 ns, by which the
# sign-off's slow parasitics widen the spread over the clock report's. Padded with buf_4 against
# 0.2 ns, the trees took 3,677 of them for 14.57 mW of the 38.68 mW clock network (signoff_full_9); a
# buf_1 gives 0.125 ns at slow for 11.1 fJ a cycle against 0.140 ns and 35.6 fJ. The kit's delay
# gates are slower at slow than at fast by more than the tree's cells, so they stay out of the tree.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} { return $inst }
  }
  return ""
}

proc tree_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
  return $iterm
}

set pad_margin 0.25
set pad_cell sg13g2_buf_1
set on_spine {}
for {set pass 1} {$pass <= 8} {incr pass} {
  set latest {}
  set branch_latest {}
  set branch_clock {}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} { dict set latest $clock $arrival }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend sinks $pin $arrival $clock [tree_driver $net] }
    set chain {}
    while {[set driver [tree_driver $net]] ne ""} {
      lappend chain $driver
      if {![dict exists $branch_latest $driver] || $arrival > [dict get $branch_latest $driver]} {
        dict set branch_latest $driver $arrival
      }
      dict set branch_clock $driver $clock
      if {[string match capture_clock_* [$driver getName]] && ![string match capture_clock_root_* [$driver getName]]} {
        foreach inst $chain { dict set on_spine $inst 1 }
      }
      set net [[tree_input $driver] getNet]
    }
  }
  # A spine is delayed only at its root, so that its two SRAMs keep the same clock.
  set early {}
  dict for {inst arrival} $branch_latest {
    if {[dict exists $on_spine $inst]} continue
    if {[dict get $latest [dict get $branch_clock $inst]] - $arrival > $pad_margin} { dict set early $inst 1 }
  }
  set delayed 0
  foreach inst [dict keys $early] {
    set input [tree_input $inst]
    set parent [tree_driver [$input getNet]]
    if {$parent ne "" && [dict exists $early $parent]} continue
    lassign [$inst getLocation] x y
    set load [get_pins [$inst getName]/[[$input getMTerm] getName]]
    insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects $load] -load_pins $load \
      -buffer_name clock_pad -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr delayed
  }
  # A flop that hangs from a trunk net beside later branches cannot be delayed with a branch, so it
  # gets a buffer of its own, as does a flop at the end of a long wire over 0.15 ns of clock slew
  # (0.59 ns at typical on a synchronizer flop 600 um from its trunk buffer).
  foreach {pin arrival clock driver} $sinks {
    if {$driver eq "" || [dict exists $early $driver] || [dict exists $on_spine $driver]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {[dict get $latest $clock] - $arrival <= $pad_margin && $slew <= 0.15} continue
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name clock_pad -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr delayed
  }
  # Legalised before they are timed: stacked at their loads, the pads of a chain gave 0.125 ns each,
  # and 0.17 ns once spread, so a chain of five at rx_clk0's input registers overshot its latest flop.
  detailed_placement
  estimate_parasitics -placement
  puts "clock pad pass $pass: $delayed branches delayed"
  if {$delayed == 0} break
}

# B_CLK on the parent net arrives 0.3 ns ahead of its capture flops, which alone breaks the skew limit.
# A buffer in front of it takes most of that back, and is removed again where B_CLK would then come
# less than 0.05 ns before the earliest capture flop.
set read_captures {}
foreach sram [sram_instances] {
  set pins {}
  foreach pin [$sram getITerms] {
    if {![string match B_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {[$load isInputSignal] && $clock ne "NULL"} { lappend pins [get_pins [[$load getInst] getName]/CLK] }
    }
  }
  if {$pins ne ""} { dict set read_captures $sram $pins }
}

dict for {sram pins} $read_captures {
  set clock_pin [get_pins [$sram getName]/B_CLK]
  set box [[$sram findITerm B_CLK] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
    -buffer_name read_clock_delay -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0 + 5.0}]]
}
estimate_parasitics -placement
dict for {sram pins} $read_captures {
  set earliest [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  set arrival [get_property [get_pins [$sram getName]/B_CLK] arrival_max_rise]
  set iterm [$sram findITerm B_CLK]
  set delay_net [$iterm getNet]
  set buffer [tree_driver $delay_net]
  if {$arrival <= $earliest - 0.05} {
    puts [format "%s/B_CLK %.3f ns, earliest capture flop %.3f ns" [$sram getName] $arrival $earliest]
    continue
  }
  $iterm disconnect
  $iterm connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delay_net
  puts [format "%s/B_CLK stays on the parent net, %.3f ns with the buffer against %.3f ns" [$sram getName] $arrival $earliest]
}
estimate_parasitics -placement

# axi_clk is timed with core_clk, but its tree of 98 sinks is far shorter than the core tree. A chain of
# buffers brings its mean arrival to the core mean, the first stage measuring the step. The chain sits
# on the functional leg of the root mux, ahead of it, so that shift mode, where the AXI tree already
# hangs from the test leg, does without it: after the root it put axi_clk at 2.969 ns under scan_clk.
proc mean_arrival {clock} {
  set total 0.0
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
# Each stage is a buf_2 at a site of its own along the mux's row. Stacked at one point, the stages
# were legalised in an order that differed between two builds of one commit.
set axi_stages 0
proc delay_axi_leg {} {
  set leg [get_pins u_axi_clock_mux.u_mux/A0]
  lassign [[sta::sta_to_db_inst [get_cells u_axi_clock_mux.u_mux]] getLocation] x y
  incr ::axi_stages
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $leg] -load_pins $leg \
    -buffer_name axi_clock_delay -location [list [expr {$x / 1000.0 - 4.8 * $::axi_stages}] [expr {$y / 1000.0 + 7.56}]]
}
set target [expr {[mean_arrival core_clk] - 0.1}]
set before [mean_arrival axi_clk]
delay_axi_leg
estimate_parasitics -placement
set step [expr {[mean_arrival axi_clk] - $before}]
set stages [expr {max(1, int(ceil(($target - $before) / $step)))}]
for {set stage 2} {$stage <= $stages} {incr stage} { delay_axi_leg }
estimate_parasitics -placement
puts [format "axi_clk mean arrival %.3f ns with %d stages of %.3f ns, core_clk %.3f ns" \
  [mean_arrival axi_clk] $stages $step [expr {$target + 0.1}]]
report_clock_arrivals
report_stage_timing cts_tree

# the port budgets are taken again against the finished tree
read_sdc constraints/mmr_frontend.func.sdc

# the clock nets' own slew and fanout, and the data nets' with the margins that extraction needs,
# scan_en's among them now that every gate stands in its final place
repair_design_test_pins -cap_margin $cap_margin -slew_margin $slew_margin
detailed_placement

# setup at slow, then hold at both corners with delay cells free
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.05 -max_passes 5
unset_dont_use {sg13g2_dlygate*}
repair_hold_margins 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15
repair_hold_margins 0
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
set_dont_touch $clock_cells

estimate_parasitics -placement
report_stage_timing cts_func
write_db $build/5_1_cts.odb

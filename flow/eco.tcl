source flow/backend_common.tcl
load_corners $build/6_2_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set block [ord::get_db_block]
set summary [open $build/reports/eco.txt w]

# pins and places of every signal net, to find the nets that the repair touches
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc worst_slack {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts $::summary [format "%s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
  return [list $setup $hold]
}

remove_fillers
set before [net_shapes]
global_route -start_incremental

# A capture flop that the tree builder clustered with other sinks stays off its SRAM's spine, and one of
# them hung on a 950 um branch with a clock slew of 191 ps at the typical corner (signoff on 6_2_route),
# arriving before its SRAM's B_CLK. Such flops get a leaf buffer of their own on their SRAM's spine.
foreach sram [sram_instances] {
  regexp {g_port\\?\[([0-3])\\?\]\.u_sram_([ep])\.} [$sram getName] -> port class
  set spine [$block findNet capture_clock_${class}${port}_net]
  if {$spine eq "NULL"} { error "no spine net for [$sram getName]" }
  set strays {}
  foreach pin [$sram getITerms] {
    if {![string match B_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {![$load isInputSignal] || $clock eq "NULL"} continue
      set leaf_ok 1
      foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match *.capture_data* [[$iterm getInst] getName]]} { set leaf_ok 0 }
      }
      if {!$leaf_ok} { lappend strays $clock }
    }
  }
  if {$strays eq ""} continue
  set xs [lmap clock $strays { lindex [[$clock getInst] getLocation] 0 }]
  set ys [lmap clock $strays { lindex [[$clock getInst] getLocation] 1 }]
  set leaf_net [odb::dbNet_create $block capture_leaf_${class}${port}_net]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] capture_leaf_${class}${port}]
  $leaf setLocation [expr {480 * round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 960.0)}] [tcl::mathfunc::max {*}$ys]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $spine
  [$leaf findITerm X] connect $leaf_net
  foreach clock $strays {
    $clock disconnect
    $clock connect $leaf_net
  }
  connect_supplies
  puts $summary "[$sram getName]: [llength $strays] capture flops on a new leaf"
}
# A tree buffer over the kit's fanout limit of 8 (clkbuf_0_axi_clock drives 16, signoff on 6_2_route)
# gives each half of its loads a buffer of its own, so that both halves keep one depth.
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
  puts $summary "[$net getName]: [llength $loads] loads split in two"
}

unset_dont_use {sg13g2_dlygate*}

# extracted and read back, so that both corners carry the parasitics, and the constraints read after
# them, because the port budgets are taken against the clock arrivals that they give
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc

# In shift mode the AXI registers are clocked through the root mux and the axi_clk delay chain, up to
# 0.33 ns after the mean arrival of scan_clk that the AXI inputs are held against (signoff on
# 6_2_route, shift, slow). These inputs have 7 ns of setup to spare, so the functional repair
# takes them 0.4 ns early, which gives them the hold delay that shift mode needs.
set requests [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}[at_mean_arrival axi_clk] -min -0.4 $requests
lassign [worst_slack before] setup hold

# slew, capacitance and fanout on the routed wires, then hold at both corners
repair_design
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
detailed_placement
set changed 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr changed
}
puts $summary "nets with new pins or places $changed"
global_route -end_incremental

# Wires kept on ports whose nets the repair split made the detailed router stop (DRT-1010, a
# non-orthogonal wire at a north-edge pin). Every signal wire goes, and the detailed route runs
# again on the global routes, which the repair kept up to date.
if {$changed > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter 40 \
    -verbose 1
}

# diodes where the detailed routes still break the antenna rule (42 nets on 6_2_route), then a new route
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  puts $summary "antenna nets after route $round: $violations"
  if {$violations == 0} break
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter 40 \
    -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
close $summary
write_db $build/6_3_eco.odb

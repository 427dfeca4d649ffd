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

# the root muxes and reader gates are dont_touch from synthesis, and the tree and repairs must reach their pins
set clock_cells [concat [get_cells g_port*.u_rx_clock_mux.u_mux] [get_cells u_axi_clock_mux.u_mux] [get_cells g_port*.u_reader.u_clock_gate.u_gate]]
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

# Clusters of at most 8 sinks keep every leaf within the kit's fanout limit. Long segments between
# buffers keep the trunks from the north-edge pins to the far lanes short in levels.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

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
  if {[get_full_name $mux] eq "u_axi_clock_mux.u_mux"} { set axi_root $root }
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
foreach mux [concat [get_cells g_port*.u_rx_clock_mux.u_mux] [get_cells u_axi_clock_mux.u_mux]] {
  set leg [[sta::sta_to_db_inst $mux] findITerm A1]
  $leg disconnect
  $leg connect $test_net
}

# tree buffers that drove only the legs
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# the port budgets follow the tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
estimate_parasitics -placement

# axi_clk is timed with core_clk, but its tree of 98 sinks is far shorter than the core tree. A chain of
# buffers after its root brings its mean arrival to the core mean, the first stage measuring the step.
proc mean_arrival {clock} {
  set total 0.0
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
set target [expr {[mean_arrival core_clk] - 0.1}]
set before [mean_arrival axi_clk]
set chain [buffer_after $axi_root sg13g2_buf_4 axi_clock_delay 8.0]
estimate_parasitics -placement
set step [expr {[mean_arrival axi_clk] - $before}]
set stages [expr {max(1, int(ceil(($target - $before) / $step)))}]
for {set stage 2} {$stage <= $stages} {incr stage} {
  set chain [buffer_after $chain sg13g2_buf_4 axi_clock_delay 8.0]
}
estimate_parasitics -placement
puts [format "axi_clk mean arrival %.3f ns with %d stages of %.3f ns, core_clk %.3f ns" \
  [mean_arrival axi_clk] $stages $step [expr {$target + 0.1}]]
report_clock_arrivals
report_stage_timing cts_tree

# the clock nets' own slew and fanout
repair_design
detailed_placement

# setup at slow, then hold at both corners with delay cells free
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.05 -max_passes 5
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 15 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
set_dont_touch $clock_cells

estimate_parasitics -placement
report_stage_timing cts
write_db $build/5_cts.odb

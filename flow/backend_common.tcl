source flow/common.tcl
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# both corners in one session, so that repair sees setup at slow and hold at fast together
proc load_corners {odb} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] { read_lef $lef }
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
  read_db $odb
}

# worst and total slack per capture clock and corner, and the worst of the clock gates' checks
proc report_stage_timing {stage} {
  set report [open $::build/reports/timing_$stage.txt w]
  puts $report [format "%-10s %-5s %9s %9s %9s %9s %12s %12s" clock corner setup_ns tns_ns hold_ns hold_tns gating_setup gating_hold]
  foreach corner {slow fast} {
    set gating_setup [gating_slacks max -corner $corner]
    set gating_hold [gating_slacks min -corner $corner]
    set setup {}
    set tns {}
    set hold {}
    set hold_tns {}
    foreach {delay worst total} {max setup tns min hold hold_tns} {
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.5] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists [set $worst] $name] || $slack < [dict get [set $worst] $name]} { dict set $worst $name $slack }
        if {$slack < 0} { dict set $total $name [expr {[expr {[dict exists [set $total] $name] ? [dict get [set $total] $name] : 0.0}] + $slack}] }
      }
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set row [list $name $corner]
      foreach table {setup tns hold hold_tns} {
        lappend row [expr {[dict exists [set $table] $name] ? [format %.3f [dict get [set $table] $name]] : [expr {[string match *tns $table] ? "0.000" : ">0.5"}]}]
      }
      lappend row [slack_text $gating_setup $name] [slack_text $gating_hold $name]
      puts $report [format "%-10s %-5s %9s %9s %9s %9s %12s %12s" {*}$row]
    }
  }
  close $report
  puts [exec cat $::build/reports/timing_$stage.txt]
}

# latest and earliest clock arrival at the registers of each clock, worst corner
proc report_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
    }
  }
  dict for {clock values} $arrivals {
    puts [format "clock %-9s sinks %5d latest %6.3f earliest %6.3f" $clock [llength $values] \
      [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
  }
}

# the clock gates between a clock net and its root, nearest first
proc clock_gates_above {net} {
  set gates {}
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { lappend gates $inst; set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      default { break }
    }
  }
  return $gates
}

# Clock pins of the branches that the gated trees must watch: port 3's descriptor entries at the
# far end of lane 3, and each reader's datapath below its port-stop gate. A branch that finds no
# flop stays in the list, empty, so that the reports fail on it.
proc watched_branches {} {
  set branches [dict create "port 3 descriptor entries" {}]
  foreach port {0 1 2 3} { dict set branches "reader $port below its port-stop gate" {} }
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_port\[3\]\.u_rx\.u_(express|preempt)\.u_fifo\.g_entry\[\d+\]\.u_entry\.value} $name]} {
      dict lappend branches "port 3 descriptor entries" $clock
    }
    foreach gate [clock_gates_above [$clock getNet]] {
      if {[regexp {^g_port\[([0-3])\]\.u_reader\.u_clock_gate\.u_gate$} [string map {\\ ""} [$gate getName]] -> port]} {
        dict lappend branches "reader $port below its port-stop gate" $clock
      }
    }
  }
  return $branches
}

# A watched branch's flops, how many of them sit behind leaf gates (any gate but a port-stop
# gate) and how many such gates, and its latest and earliest clock arrival, with the verdict
# against the insertion limit. An empty branch fails.
proc branch_row {name domain clock_pins corner latency_limit} {
  if {[llength $clock_pins] == 0} {
    return [list [format "branch %-38s %-9s %-5s no flop found FAIL" $name $domain $corner] 0]
  }
  set arrivals {}
  set gated 0
  set leaves {}
  foreach iterm $clock_pins {
    lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    set behind 0
    foreach gate [clock_gates_above [$iterm getNet]] {
      if {[string match *.u_reader.u_clock_gate.u_gate [$gate getName]]} continue
      dict set leaves [$gate getName] 1
      set behind 1
    }
    incr gated $behind
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set pass [expr {$latest <= $latency_limit}]
  set line [format "branch %-38s %-9s %-5s %5d flops, %5d behind %4d gates, insertion %6.3f, earliest %6.3f %s" $name $domain $corner \
    [llength $clock_pins] $gated [dict size $leaves] $latest [tcl::mathfunc::min {*}$arrivals] [expr {$pass ? "pass" : "FAIL"}]]
  return [list $line $pass]
}

# the total overflow of the router's last congestion table
proc route_overflow {log} {
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [string trim $line] -> total]} { set overflow $total }
  }
  if {$overflow eq ""} { error "no overflow figure in the global route's log" }
  return $overflow
}

# Repair margins, from the gap between global-route estimates and extraction on the routed design
# of signoff_full_3 (doc/plan.rst, Repair margins). Hold is repaired with 0.06 ns in general, and
# the SRAM inputs and the receive input registers, whose gaps were largest, get their gap on top as
# hold uncertainty at their clock pins while the repair runs. The first flop of each scan chain
# joined them after signoff_full_4, where scan_in[3] missed hold by 0.028 ns at fast into a capture
# flop that the estimate gave +0.148 ns.
set hold_margin 0.06
set read_hold_gap 0.34
set receive_hold_gap 0.24
set write_hold_gap 0.12
set chain_head_hold_gap 0.18
set cap_margin 45
set slew_margin 30

# flops whose scan input comes from a scan_in port through buffers only
proc chain_heads {} {
  set heads {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
          lappend heads [$inst getName]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
  }
  if {[llength $heads] != 8} { error "found [llength $heads] scan chain heads, not 8" }
  return $heads
}

proc repair_hold_margins {on} {
  set read_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "lib_pin_name == B_CLK"]
  set write_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "lib_pin_name == A_CLK"]
  set receive_clocks [get_pins g_port*.u_rx.u_input.*/CLK]
  set head_clocks {}
  foreach name [chain_heads] { lappend head_clocks [get_pins $name/CLK] }
  if {$on} {
    set_clock_uncertainty -hold [expr {0.05 + $::read_hold_gap}] $read_clocks
    set_clock_uncertainty -hold [expr {0.05 + $::write_hold_gap}] $write_clocks
    set_clock_uncertainty -hold [expr {0.05 + $::receive_hold_gap}] $receive_clocks
    set_clock_uncertainty -hold [expr {0.05 + $::chain_head_hold_gap}] $head_clocks
  } else {
    unset_clock_uncertainty -hold $read_clocks
    unset_clock_uncertainty -hold $write_clocks
    unset_clock_uncertainty -hold $receive_clocks
    unset_clock_uncertainty -hold $head_clocks
  }
}

# A hold delay cell that drives a long wire to an SRAM pin breaks the pin's slew limit once
# extracted: in signoff_full_4, 0.069 to 0.073 pF for 0.035 estimated, and up to 0.688 ns of
# slew for 0.595 allowed, 225 to 242 um from the pin. Such a net gets a buffer at the pin. The
# detailed placer must have run in the session.
set sram_pin_reach 100
proc buffer_sram_inputs {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} continue
      set box [$iterm getBBox]
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < $::sram_pin_reach * $units} continue
      incr count
      insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name sram_pin_buffer_$count -net_name sram_pin_net_$count \
        -load_pins [get_pins [$sram getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMax] / double($units) + 4}]]
    }
  }
  return $count
}

# The sign-off's layout extraction reads via cuts through the kit's own input rules, which grow each
# Via1 to Via4 cut by 0.005 um and close gaps of up to 0.21 um, and each TopVia1 cut by 0.1 um with
# gaps of up to 0.22 um, so that a via array becomes one contact. Two cuts of different nets at the
# kit's minimum spacing (0.22 and 0.42 um) are then joined: in signoff_full_5 one such pair of
# Via1 cuts, on the B and C pins of a nor3_1 reached off their centres, was the only short that lvs
# found. flow/cut_repair.tcl routes such pairs again. Raising the cut spacing of the router's tech
# in the session (dbTechLayer setSpacing and the layer's spacing rules, to 0.23 and 0.43 um) was
# tried and showed no effect: the first two iterations of a detailed route with it had the same
# marker counts as without (33,183 and 7,825), and a new route of the pair's nets came out the same.
set merged_cut_reach {Via1 220 Via2 220 Via3 220 Via4 220 TopVia1 420}

# pairs of cuts of different nets that the extraction would join: on one cut layer, at most the
# closing gap apart in x and in y; each as {layer net_a net_b x_um y_um {cut box of net_b in dbu}}
proc merged_cut_pairs {} {
  set block [ord::get_db_block]
  array set reach $::merged_cut_reach
  array set cuts {}
  set add {{via x y net} {
    upvar cuts cuts
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
      lappend cuts([$layer getName]) [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $net]
    }
  }}
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_TECH_VIA} { apply $add [$decoder getTechVia] {*}[$decoder getPoint] $name }
        if {$op == $odb::dbWireDecoder_VIA} { apply $add [$decoder getVia] {*}[$decoder getPoint] $name }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        apply $add $via {*}[$sbox getViaXY] $name
      }
    }
  }
  set units [$block getDbUnitsPerMicron]
  set pairs {}
  foreach layer [array names cuts] {
    if {![info exists reach($layer)]} continue
    set limit [expr {$reach($layer) * $units / 1000}]
    set cell [expr {2 * $units}]
    array unset grid
    foreach cut $cuts($layer) { lappend grid([expr {[lindex $cut 0] / $cell}],[expr {[lindex $cut 1] / $cell}]) $cut }
    foreach key [array names grid] {
      lassign [split $key ,] gx gy
      foreach a $grid($key) {
        lassign $a ax0 ay0 ax1 ay1 anet
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set near "[expr {$gx + $dx}],[expr {$gy + $dy}]"
            if {![info exists grid($near)]} continue
            foreach b $grid($near) {
              lassign $b bx0 by0 bx1 by1 bnet
              if {$bnet eq $anet || [string compare "$ax0 $ay0 $anet" "$bx0 $by0 $bnet"] >= 0} continue
              if {max($bx0 - $ax1, $ax0 - $bx1) <= $limit && max($by0 - $ay1, $ay0 - $by1) <= $limit} {
                lappend pairs [list $layer $anet $bnet [expr {$ax0 / double($units)}] [expr {$ay0 / double($units)}] \
                  [list $bx0 $by0 $bx1 $by1]]
              }
            }
          }
        }
      }
    }
  }
  return $pairs
}

# Slew, capacitance and fanout repair with the case on scan_en and test_mode lifted. Both ports are
# constant in the functional constraints, so repair_design skips their nets, while the sign-off times
# slew on constant nets too: scan_en reached a port-stop gate's SCE pin at 2.497 ns against 2.507 ns
# once the gates had moved after its only repair. The functional case values return afterwards.
proc repair_design_test_pins {args} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

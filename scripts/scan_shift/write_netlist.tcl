source flow/settings.tcl
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
read_db $::env(DB)
set block [ord::get_db_block]
set chains [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : {0 1 2 3 4 5 6 7}}]

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# the loads of a net, through buffers
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_buffer [$iterm getInst]]} {
      set found [concat $found [loads [[[$iterm getInst] findITerm X] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# flops and lockup latches of one chain, from scan_in onwards
proc chain_cells {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set cells {}
  while {$net ne "NULL"} {
    set step ""
    foreach load [loads $net] {
      set pin [[$load getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [[[$load getInst] getMaster] getName] eq $::lockup_latch)} { set step [$load getInst] }
    }
    if {$step eq ""} break
    lappend cells $step
    if {[llength $cells] > 100000} { error "chain $chain loops" }
    set net [[$step findITerm Q] getNet]
  }
  return $cells
}

# Logic that only feeds functional data inputs is removed, and so are the flops of the chains
# simulated elsewhere, to keep the run short. The D pins that lose their driver are left open and
# read as unknown, so a flop that does not select SCD spoils its chain.
set keep {}
set pending {}
foreach chain $chains {
  foreach cell [chain_cells $chain] {
    dict set keep $cell 1
    set pins [expr {[$cell findITerm SCD] ne "NULL" ? {CLK RESET_B SCE SCD} : {D GATE_N RESET_B}}]
    foreach pin $pins { lappend pending [[$cell findITerm $pin] getNet] }
  }
  lappend pending [[$block findBTerm "scan_out\[$chain\]"] getNet]
}

# clock gates and any other storage off the chains keep every input
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" || [[$inst getMaster] getName] eq $lockup_latch || [[$inst getMaster] isBlock]} continue
  if {[$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE_N] eq "NULL"} continue
  dict set keep $inst 1
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] } }
}

# combinational fan-in of those pins; a flop of another chain is kept as a source only
set visited {}
for {set index 0} {$index < [llength $pending]} {incr index} {
  set net [lindex $pending $index]
  if {$net eq "NULL" || [dict exists $visited $net]} continue
  dict set visited $net 1
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[dict exists $keep $inst]} continue
    dict set keep $inst 1
    if {[$inst findITerm SCD] ne "NULL" || [[$inst getMaster] getName] eq $lockup_latch || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
    }
  }
}

# bad input, after the cells are chosen from the intact chains: the second flop of one chain takes the first one's scan input, so the first drops out
if {[info exists ::env(BREAK_CHAIN)] && $::env(BREAK_CHAIN) in $chains} {
  lassign [chain_cells $::env(BREAK_CHAIN)] first second
  if {$second eq "" || [$first findITerm SCD] eq "NULL" || [$second findITerm SCD] eq "NULL"} {
    error "chain $::env(BREAK_CHAIN) does not start with two flops"
  }
  set input [[$first findITerm SCD] getNet]
  [$second findITerm SCD] disconnect
  [$second findITerm SCD] connect $input
  puts "write_netlist: [$second getName] SCD moved to [$input getName], [$first getName] left out"
}

set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $keep $inst]} {
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "write_netlist: chains $chains, [dict size $keep] cells kept, $removed removed"

# Stitching names some cells and their output nets alike (lockup latches, scan_out buffers), which
# Verilog does not allow in one scope. Such nets are renamed in this copy only.
set instances {}
foreach inst [$block getInsts] { dict set instances [$inst getName] 1 }
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "write_netlist: $renamed nets renamed that share an instance name"

write_verilog $::env(NETLIST)

source flow/settings.tcl
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
read_db $::env(DB)
set block [ord::get_db_block]

# bad input: the second flop of one chain takes its scan input from scan_in, so the first one drops out
if {[info exists ::env(BREAK_CHAIN)] && $::env(BREAK_CHAIN) ne ""} {
  set chain $::env(BREAK_CHAIN)
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first ""
  foreach iterm [$input getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set first [$iterm getInst] }
  }
  if {$first eq ""} { error "scan_in\[$chain\] drives no scan input" }
  set second ""
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set second $iterm }
  }
  if {$second eq ""} { error "[$first getName] drives no scan input" }
  $second disconnect
  $second connect $input
  puts "write_netlist: [[$second getInst] getName] SCD now on scan_in\[$chain\], [$first getName] left out"
}

# Logic that only feeds functional data inputs is removed, to keep the run short. The D pins it
# drove are left open and read as unknown, so a flop that does not select SCD spoils its chain.
if {![info exists ::env(FULL_NETLIST)] || $::env(FULL_NETLIST) ne "1"} {
  set keep {}
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$inst findITerm SCD] ne "NULL"} {
      set pins {CLK RESET_B SCE SCD}
    } elseif {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
      set pins {}
      foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend pins [[$iterm getMTerm] getName] } }
    } else {
      continue
    }
    dict set keep $inst 1
    foreach pin $pins {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { lappend pending $net }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
  }

  # combinational fan-in of those pins, up to flop outputs and ports
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[dict exists $keep $inst]} continue
      dict set keep $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
      }
    }
  }

  set removed 0
  foreach inst [$block getInsts] {
    if {![dict exists $keep $inst]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "write_netlist: [dict size $keep] cells kept, $removed removed that feed only functional data"
}

# Stitching names a lockup latch and its output net alike, which Verilog does not allow in one
# scope. Such nets are renamed in this copy only.
set instances {}
foreach inst [$block getInsts] { dict set instances [$inst getName] 1 }
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]] && ![llength [$net getBTerms]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "write_netlist: $renamed nets renamed that share an instance name"

write_verilog $::env(NETLIST)

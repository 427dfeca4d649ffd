source flow/settings.tcl
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
read_db $::env(DB)
set block [ord::get_db_block]
set failures {}
set notes {}

proc fail {message} { lappend ::failures $message }
proc um {dbu} { return [expr {$dbu / 1000.0}] }

# outline and starting utilization, without inserted buffers, lockup latches and their ties
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$core_width / $core_height}]
set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_buf_* [$master getName]] || [string match scan_lockup_* [$inst getName]]} continue
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
lappend notes [format "core %.2f x %.2f um, aspect %.3f, starting utilization %.2f%%" $core_width $core_height $aspect $utilization]
if {abs($utilization - 100 * $core_utilization) > 1.0} { fail [format "starting utilization %.2f%% is not within 1 point of %.0f%%" $utilization [expr {100 * $core_utilization}]] }
if {abs($aspect - $core_aspect) > 0.01} { fail [format "aspect %.3f is not %.1f" $aspect $core_aspect] }
lassign $core_ceiling_um ceiling_width ceiling_height
if {$core_width > $ceiling_width + 0.001 || $core_height > $ceiling_height + 0.001} {
  fail [format "core %.2f x %.2f um is larger than the release 1.1 core of %.2f x %.2f um" $core_width $core_height $ceiling_width $ceiling_height]
}
if {([$core xMax] - [$core xMin]) % 480 || ([$core yMax] - [$core yMin]) % round($row_height * 1000)} {
  fail "core is off the site and row grid"
}

# srams in two columns of four rows, row 0 north, mirrored MX and never rotated
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {u_sram_([ep])([0-3])\.|g_port\\?\[([0-3])\\?\]\.u_sram_([ep])\.} [$inst getName] -> class port port_index class_index]} { fail "[$inst getName] has no class and port"; continue }
  if {$class eq ""} { lassign [list $class_index $port_index] class port }
  dict set srams $class$port $inst
  if {[$inst getOrient] ne "MX"} { fail "[$inst getName] orientation [$inst getOrient], not MX" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "[$inst getName] is not fixed" }
}
if {[dict size $srams] != 8} { fail "[dict size $srams] srams, not 8" }
if {[dict size $srams] == 8} {
  set above [$core yMax]
  foreach port {0 1 2 3} {
    set west [[dict get $srams p$port] getBBox]
    set east [[dict get $srams e$port] getBBox]
    if {[$west yMin] != [$east yMin]} { fail "row $port is not level" }
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    if {abs($channel - $sram_channel_um) > 5.0} { fail [format "row %d channel %.1f um" $port $channel] }
    set lane [um [expr {$above - [$west yMax]}]]
    if {$lane < 0.95 * $sram_lane_um} { fail [format "lane %d is %.1f um" $port $lane] }
    if {[$west xMin] - [$core xMin] > 1000} { fail "u_sram_p$port is not on the west core edge" }
    set above [$west yMin]
  }
}

# no cell on a sram or its halo, and soft blockages over the channels; cells from global placement are
# judged once legal, in a copy in memory
if {[catch {check_placement}]} { detailed_placement }
set halo [expr {round($sram_halo_um * 1000) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach sram [dict values $srams] {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] lies on [$sram getName] or its halo" }
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
if {$soft < 8} { fail "$soft soft blockages over the channels, expected 8" }
lappend notes "cells on srams or halos: $intruders, soft blockages: $soft"

# pins on the north edge, on Metal2 to TopMetal1, in the specified order
set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set expected {}
set buses {}
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend signals $bterm
  regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base index
  dict lappend buses $base [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
}
foreach {group names} $pin_groups {
  foreach name $names {
    if {![dict exists $buses $name]} { fail "no port $name"; continue }
    foreach bit [lsort -integer -index 0 [dict get $buses $name]] { lappend expected [lindex $bit 1] }
  }
}
if {[llength $expected] != [llength $signals]} { fail "[llength $signals] ports, [llength $expected] in the pin order" }
set placed {}
foreach bterm $signals {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { fail "[$bterm getName] has [llength $pins] pins"; continue }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  if {[$box yMax] != [$die yMax]} { fail "[$bterm getName] is not on the north edge" }
  if {[[$box getTechLayer] getName] ni $layers} { fail "[$bterm getName] is on [[$box getTechLayer] getName]" }
  lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
}
set order {}
foreach item [lsort -integer -index 0 $placed] { lappend order [lindex $item 1] }
if {$order ne $expected} {
  foreach want $expected got $order {
    if {$want ne $got} { fail "pin order: $got where $want belongs"; break }
  }
}
lappend notes "pins on the north edge: [llength $placed]"

# scan chains from scan_in to scan_out, each step within a domain or through a lockup latch on the launching clock
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : [$net getName]}] }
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
# the loads of a net, through buffers
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [concat $found [loads [[$inst findITerm X] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend found $bterm }
  return $found
}
proc driver_flop {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} { return $inst }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set lengths {}
set scanned {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} { fail "chain $chain has no ports"; continue }
  set net [$input getNet]
  set length 0
  set domain core_clk
  set last ""
  set ended 0
  while {!$ended} {
    set step ""
    set reached {}
    foreach load [loads $net] {
      if {[string match *dbBTerm* $load]} { lappend reached $load; continue }
      set pin [[$load getMTerm] getName]
      set master [[[$load getInst] getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq $lockup_latch)} { set step $load; break }
    }
    if {$step eq ""} {
      if {[lsearch -exact $reached $output] < 0} { fail "chain $chain breaks at net [$net getName]" }
      set ended 1
      break
    }
    set inst [$step getInst]
    if {[[$inst getMaster] getName] eq $lockup_latch} {
      # behind a clock gate, the latch takes the gate's input
      set launching ""
      if {$last ne ""} {
        set launching [[$last findITerm CLK] getNet]
        set gate [$launching getFirstOutput]
        if {$gate ne "NULL" && [string match sg13g2_slgcp_* [[[$gate getInst] getMaster] getName]]} { set launching [[[$gate getInst] findITerm CLK] getNet] }
      }
      if {$launching eq "" || [[$inst findITerm GATE_N] getNet] ne $launching} { fail "chain $chain: [$inst getName] is not on the launching clock" }
      set tie [[[$inst findITerm RESET_B] getNet] getFirstOutput]
      if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne $tie_high_cell} { fail "chain $chain: [$inst getName] reset is not tied high" }
      set domain ""
    } else {
      set flop_domain [clock_root [[$inst findITerm CLK] getNet]]
      if {$domain ne "" && $flop_domain ne $domain} { fail "chain $chain: [$inst getName] changes domain without a lockup latch" }
      set domain $flop_domain
      set last $inst
      dict set scanned $inst 1
      incr length
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { fail "chain $chain stops at [$inst getName]"; set ended 1 }
    if {$length > 100000} { fail "chain $chain loops"; set ended 1 }
  }
  lappend lengths $length
  if {$last ne ""} {
    set source [driver_flop [[$last findITerm D] getNet]]
    if {$source ne "" && [clock_root [[$source findITerm CLK] getNet]] ne $domain} { fail "chain $chain ends on the first stage [$last getName]" }
  }
}
if {[llength $lengths] == $scan_chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 0.1 * $longest} { fail "chain lengths $lengths differ by more than 10%" }
}
lappend notes "scan chain lengths: $lengths"

# every scan flop is on a chain and shifts on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  incr flops
  if {![dict exists $scanned $inst]} { fail "[$inst getName] is on no chain"; break }
  set net [$enable getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} { fail "[$inst getName] SCE is not driven by scan_en"; break }
}
lappend notes "scan flops: $flops"

# routing layers of the flow
if {$routing_layers ne "Metal2-TopMetal1"} { fail "signal routing layers $routing_layers, not Metal2-TopMetal1" }

foreach note $notes { puts "check_floorplan: $note" }
foreach failure $failures { puts "check_floorplan: FAIL $failure" }
if {[llength $failures]} {
  puts "check_floorplan: FAIL"
  exit 1
}
puts "check_floorplan: PASS"

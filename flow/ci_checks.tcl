source flow/common.tcl
read_views
read_db $::env(DB)
set block [ord::get_db_block]
set failures {}
set mode $::env(MODE)
set report [open $build/reports/ci_checks.$mode.txt w]

# constraints that name nothing, and endpoints without a constraint
set sdc_log $build/reports/ci_read_sdc.$mode.txt
set setup_log $build/reports/ci_check_setup.$mode.txt
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/mmr_frontend.$mode.sdc"}]
read_sdc $sdc > $sdc_log
check_setup -verbose > $setup_log
foreach {log what} [list $sdc_log "sdc warnings" $setup_log "check_setup findings"] {
  set file [open $log]
  set lines [llength [regexp -all -inline -line {^.*\S.*$} [read $file]]]
  close $file
  puts $report "$mode: $lines $what"
  if {$lines} { lappend failures "$mode: $what in [file tail $log]" }
}

# the layout checks need one mode only
if {$mode eq "func"} {

# macros fixed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts $report "macros: [llength $macros]"

# every supply pin on its net, and both grids whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
puts $report "unconnected supply pins: $unconnected"
# cells from global placement reach the rails only once legal, so a copy in memory is legalized first
if {[catch {check_placement}]} { detailed_placement }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
}
}

foreach failure $failures { puts $report "FAIL $failure" }
puts $report [expr {[llength $failures] ? "CI CHECKS FAIL" : "CI CHECKS PASS"}]
close $report
if {[llength $failures]} { exit 1 }

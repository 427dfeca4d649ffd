source flow/backend_common.tcl
source flow/handoff_slack.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(HANDOFF)
set work $out/logs
set sdc $out/$top.$mode.$corner.sdc
set tolerance 0.003

# the view must stand alone in a chip integration tool
set handle [open $sdc]
set text [read $handle]
close $handle
foreach pattern {{(^|\n)\s*source\s} {(^|\n)\s*proc\s} {reference_pin} {mean_arrival} {::clock_arrival}} {
  if {[regexp $pattern $text]} { error "$sdc does not stand alone: it matches '$pattern'" }
}

foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/final.odb
read_spef $out/$top.spef
read_sdc $sdc
write_port_slacks $work/$top.$mode.$corner.handoff.tsv

# the same slacks as under the project's constraints, for the design and at every port
proc read_slacks {path} {
  set handle [open $path]
  set slacks {}
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name setup hold
    dict set slacks $name [list $setup $hold]
  }
  close $handle
  return $slacks
}
set project [read_slacks $work/$top.$mode.$corner.project.tsv]
set handoff [read_slacks $work/$top.$mode.$corner.handoff.tsv]
if {[lsort [dict keys $project]] ne [lsort [dict keys $handoff]]} { error "the two slack tables name different ports" }
set misses 0
set largest 0.0
dict for {name values} $project {
  foreach expected $values found [dict get $handoff $name] check {setup hold} {
    if {$expected eq $found} continue
    if {[string is double -strict $expected] && [string is double -strict $found]} {
      set difference [expr {abs($found - $expected)}]
      set largest [expr {max($largest, $difference)}]
      if {$difference <= $tolerance} continue
    }
    puts "miss: $name $check slack $found ns with the hand-off constraints, $expected ns with the project's"
    incr misses
  }
}
puts [format "sdc check: %s %s, %d ports, design setup %.4f hold %.4f ns, largest difference %.6f ns, %d misses" $mode $corner \
  [expr {[dict size $project] - 1}] {*}[dict get $handoff design] $largest $misses]
if {$misses} { error "$sdc times differently from the project's constraints" }

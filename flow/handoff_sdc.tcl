source flow/backend_common.tcl
source flow/handoff_slack.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(HANDOFF)
set work $out/logs

foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build/final.odb
read_spef $out/$top.spef

# the project's constraints after the parasitics, so that at_mean_arrival measures the extracted clock trees
set ::clock_tree_built 1
read_sdc constraints/$top.$mode.sdc

# slacks under the project's constraints, for the read-back check
write_port_slacks $work/$top.$mode.$corner.project.tsv

# the constraints as the timer holds them, with the port delays still against reference registers
write_sdc -no_timestamp -digits 6 $work/$top.$mode.$corner.written.sdc

# a delay against a reference pin counts from the clock's arrival there, the late one for -max and the early
# one for -min, for outputs as for inputs; adding that arrival to input delays and taking it from output delays
# gives the same arrival and required times against the clock at its port
set written [open $work/$top.$mode.$corner.written.sdc]
set handle [open $out/$top.$mode.$corner.sdc w]
puts $handle "# $top constraints, $mode mode, $corner corner, from run $::env(RUN) at commit $::env(COMMIT)"
puts $handle "# written by make handoff (flow/handoff_sdc.tcl) from the routed database and its extracted parasitics; every port"
puts $handle "# delay counts from its clock at the port, with this corner's clock arrival at the block's registers resolved into it"
while {[gets $written line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[regexp {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{[^\}]+\}\])(?: -(min|max))? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
      $line -> direction delay clock side reference ports]} {
    set pin [get_pins $reference]
    if {[llength $pin] != 1} { error "reference pin $reference: [llength $pin] pins found" }
    set lines {}
    foreach side [expr {$side eq "" ? {max min} : $side}] {
      set arrival [get_property $pin arrival_${side}_rise]
      set resolved [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
      lappend lines [format "set_%s_delay %.6f %s -%s -add_delay %s" $direction $resolved $clock $side $ports]
    }
    set line [join $lines \n]
  } elseif {[string match "*-reference_pin*" $line]} {
    error "reference pin in a form not resolved here: $line"
  }
  puts $handle $line
}
close $written
close $handle

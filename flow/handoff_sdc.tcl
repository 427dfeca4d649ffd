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

# The shift mode's hold exception to the scan flops' D inputs is written out as one name a pin, some
# 2 MB. It goes back as the query of the project's constraints, which a flat netlist answers alike,
# and only where the query gives exactly the registers and pins that the timer holds.
set scan_flops [get_cells -hierarchical * -filter "ref_name =~ sg13g2_sdfrbpq*"]
set scan_data_pins [lsort [lmap pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"] { get_full_name $pin }]]
set registers [lsort [lmap cell [all_registers] { get_full_name $cell }]]
set scan_data_query {[get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ sg13g2_sdfrbpq*"] -filter "lib_pin_name == D"]}

proc listed {kind text} {
  set names {}
  set pattern [string map [list KIND $kind] {\[get_KIND \{([^\}]+)\}\]}]
  foreach {match name} [regexp -all -inline $pattern $text] { lappend names $name }
  if {[regexp -all {\[get_} $text] != [llength $names]} { return "" }
  return [lsort $names]
}

# a delay against a reference pin counts from the clock's arrival there, the late one for -max and the early
# one for -min, for outputs as for inputs; adding that arrival to input delays and taking it from output delays
# gives the same arrival and required times against the clock at its port
set written [open $work/$top.$mode.$corner.written.sdc]
set handle [open $out/$top.$mode.$corner.sdc w]
puts $handle "# $top constraints, $mode mode, $corner corner, from run $::env(RUN) at commit $::env(COMMIT)"
puts $handle "# written by make handoff (flow/handoff_sdc.tcl) from the routed database and its extracted parasitics; every port"
puts $handle "# delay counts from its clock at the port, with this corner's clock arrival at the block's registers resolved into it"
set raw {}
set command ""
while {[gets $written line] >= 0} {
  if {$raw eq "" && [string match "#*" $line]} continue

  # a command continues on the next line after a backslash
  lappend raw $line
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1]
    continue
  }
  append command $line
  set line [join $raw \n]

  if {[regexp {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{[^\}]+\}\])(?: -(min|max))? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
      $command -> direction delay clock side reference ports]} {
    set pin [get_pins $reference]
    if {[llength $pin] != 1} { error "reference pin $reference: [llength $pin] pins found" }
    set lines {}
    foreach side [expr {$side eq "" ? {max min} : $side}] {
      set arrival [get_property $pin arrival_${side}_rise]
      set resolved [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
      lappend lines [format "set_%s_delay %.6f %s -%s -add_delay %s" $direction $resolved $clock $side $ports]
    }
    set line [join $lines \n]
  } elseif {[string match "*-reference_pin*" $command]} {
    error "reference pin in a form not resolved here: $command"
  } elseif {[string match "set_false_path -hold *-from *" $command] && [set to [string first " -to " $command]] > 0
      && [llength $scan_data_pins] && [listed cells [string range $command 0 $to]] eq $registers
      && [listed pins [string range $command $to end]] eq $scan_data_pins} {
    set line "# scan_en holds every scan flop on its scan input while shifting, so its functional D input has no hold check\n"
    append line "set_false_path -hold -from \[all_registers\] -to $scan_data_query"
  }
  puts $handle $line
  set raw {}
  set command ""
}
if {$raw ne ""} { error "the written constraints end inside a command" }
close $written
close $handle

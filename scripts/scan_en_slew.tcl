source flow/backend_common.tcl
set database $::env(DB)

# slow corner, on the sign-off's parasitics when they are given
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/reports/scan_en_slew.spef
  read_spef $build/reports/scan_en_slew.spef
  set parasitics "flow extraction"
}

# The case on scan_en and test_mode is lifted so that their nets carry a transition, as the sign-off
# times them.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# every load of the scan_en port, through its buffer tree
set loads {}
set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    } else {
      lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $loads] == 0} { error "scan_en reaches no load" }

# each load pin's limit is its Liberty max_transition, or the library's default
proc liberty_limit {cell pin} {
  set text [read [set file [open [lindex $::slow_libs 0]]]]
  close $file
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} { error "no default_max_transition" }
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0} { set start [string first "cell ($cell)" $text] }
  if {$start < 0} { error "$cell is not in [lindex $::slow_libs 0]" }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set pin_start [string first "pin ($pin)" $body]
  if {$pin_start < 0} { error "$cell has no pin $pin" }
  if {[regexp {^[^\}]*max_transition\s*:\s*([0-9.]+)\s*;} [string range $body $pin_start end] -> pin_limit]} { set limit $pin_limit }
  return $limit
}

set worst ""
foreach pin $loads {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew $pin] }
}
lassign $worst slew pin
set cell [get_property [get_cells -of_objects $pin] ref_name]
set limit [liberty_limit $cell [get_property $pin lib_pin_name]]
set report [open $build/reports/scan_en_slew.txt w]
set line [format "scan_en: %d loads, worst slew %.3f ns at %s (%s), limit %.3f ns, slack %.3f ns; slow corner, %s; %s" \
  [llength $loads] $slew [get_full_name $pin] $cell $limit [expr {$limit - $slew}] $parasitics $database]
puts $report $line
puts $line
close $report

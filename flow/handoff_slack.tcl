# worst setup and hold slack of the design and at every port, in ns
proc write_port_slacks {path} {
  set handle [open $path w]
  puts $handle [join [list design [sta::worst_slack -max] [sta::worst_slack -min]] \t]
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $handle [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
  }
  close $handle
}

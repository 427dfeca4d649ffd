# The cell that drives a clock net and the pin that it takes its clock from, or {} where a port
# drives the net. A root mux is followed through its functional leg, A0.
proc clock_source {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]] != 1} { error "clock net [$net getName] has no driver" }
    return {}
  }
  set inst [$driver getInst]
  switch -glob [[$inst getMaster] getName] {
    sg13g2_slgcp_* { set input CLK }
    sg13g2_mux2_* { set input A0 }
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set input A }
    default { error "clock net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])" }
  }
  return [list $inst [$inst findITerm $input]]
}

# tree cells from a clock net up to its root mux or clock port, nearest first and the mux last
proc clock_path {net} {
  set path {}
  while {[set source [clock_source $net]] ne ""} {
    lassign $source inst input
    lappend path $inst
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} break
    set net [$input getNet]
    if {$net eq "NULL"} { error "[$inst getName] has no clock input" }
  }
  return $path
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Root and branch of each sink of one domain, from {sink path ...}. The root is the first cell
# below the root mux or the clock port whose net divides, so that a chain of single buffers at the
# top (the repair's buffer on the core_clk trunk, clkbuf_0_axi_clock) does not stand for the whole
# tree. A sink's branch is the cell on its path just below that root, or the sink itself where it
# hangs on the root's net. Returns {root {sink branch ...}}, with an empty root for a port's net.
proc tree_branches {sink_paths} {
  set below_root {}
  set children {}
  foreach {sink path} $sink_paths {
    set names {}
    foreach inst [lreverse $path] {
      if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
      lappend names [plain_name [$inst getName]]
    }
    lappend names "sink $sink"
    dict set below_root $sink $names
    set parent ""
    foreach name $names {
      dict set children $parent $name 1
      set parent $name
    }
  }
  set root ""
  while {[dict size [dict get $children $root]] == 1} {
    set only [lindex [dict keys [dict get $children $root]] 0]
    if {![dict exists $children $only]} break
    set root $only
  }

  set branches {}
  dict for {sink names} $below_root {
    dict set branches $sink [lindex $names [expr {[lsearch -exact $names $root] + 1}]]
  }
  return [list $root $branches]
}

# padding cells: the tree stage's trim and pad buffers, and any delay gate on a clock net
proc padding_cell {inst} {
  return [expr {[string match clock_trim* [$inst getName]] || [string match clock_pad* [$inst getName]] ||
                [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

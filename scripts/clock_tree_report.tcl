source flow/backend_common.tcl
source scripts/clock_branches.tcl
set database $::env(DB)
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
set cts_log [expr {[info exists ::env(CTS_LOG)] ? $::env(CTS_LOG) : "[file dirname $database]/logs/cts.log"}]
set domains {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk axi_clk}
foreach file [list $database $cts_log] {
  if {![file exists $file]} { error "$file does not exist" }
}
if {$spef_dir ne "" && ![file exists $spef_dir/slow_1p08V_125C.spef]} { error "no slow_1p08V_125C.spef in $spef_dir" }

# functional mode at slow
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc constraints/mmr_frontend.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

# clock pins of every flop and latch by domain, the gates' and the srams' apart
proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { error "[get_full_name $pin]: reached by [llength $clocks] clocks" }
  return [get_name [lindex $clocks 0]]
}
set sinks {}
set sink_pins {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
  dict lappend sinks [clock_of $pin] [get_full_name $pin]
  dict set sink_pins [get_full_name $pin] $pin
}
foreach domain $domains {
  if {![dict exists $sinks $domain]} { error "no register is clocked by $domain" }
}
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == CLK"]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"]
set latches {}
foreach cell [all_registers -level_sensitive] { dict set latches [get_full_name $cell] 1 }

# paths up the trees, the cells on them by domain, and each domain's root and branches
set paths {}
set tree_cells {}
set branches {}
set roots {}
foreach domain $domains {
  set sink_paths {}
  foreach name [dict get $sinks $domain] {
    set path [clock_path [[sta::sta_to_db_pin [dict get $sink_pins $name]] getNet]]
    if {$path eq ""} { error "$name hangs on a clock port" }
    dict set paths $name $path
    lappend sink_paths $name $path
    foreach inst $path { dict set tree_cells [$inst getName] $domain }
  }
  lassign [tree_branches $sink_paths] root sink_branches
  dict set roots $domain [expr {$root eq "" ? "port $domain" : $root}]
  set branches [dict merge $branches $sink_branches]
}
foreach pin [concat $gate_pins $sram_pins] {
  foreach inst [clock_path [[sta::sta_to_db_pin $pin] getNet]] { dict set tree_cells [$inst getName] [clock_of $pin] }
}

# the functional leg from each clock pin to its root mux
foreach name [dict keys $tree_cells] {
  set inst [$block findInst $name]
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
  foreach leg [clock_path [[$inst findITerm A0] getNet]] { dict set tree_cells [$leg getName] [dict get $tree_cells $name] }
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && [[$iterm getMTerm] getName] in {CLK GATE_N GATE})}]
}

# Cells that hang on the trees without clocking a register: dummy loads, some of them with dummy
# loads of their own, and the roots' test leg.
set hanging {}
set queue {}
dict for {name domain} $tree_cells {
  foreach output [[$block findInst $name] getITerms] {
    if {[$output isOutputSignal]} { lappend queue [$output getNet] $domain }
  }
}
foreach domain $domains { lappend queue [[$block findBTerm $domain] getNet] $domain }
while {[llength $queue]} {
  set queue [lassign $queue net domain]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_sink $iterm]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" || [dict exists $tree_cells [$inst getName]] || [dict exists $hanging [$inst getName]]} continue
    dict set hanging [$inst getName] $domain
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] $domain }
    }
  }
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]]
}

# Leaf nets: clock nets whose every load but dummy loads and diodes is a register or gate clock
# pin. A net with one such load has no spread and is only counted.
set leaf_nets {}
foreach pin [concat [dict values $sink_pins] $gate_pins] {
  dict set leaf_nets [[[sta::sta_to_db_pin $pin] getNet] getName] {}
}
foreach net_name [dict keys $leaf_nets] {
  set pins {}
  set leaf 1
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    if {[dict exists $hanging [[$iterm getInst] getName]]} continue
    if {![is_sink $iterm] || [[[$iterm getInst] getMaster] isBlock]} { set leaf 0; break }
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {$leaf} { dict set leaf_nets $net_name $pins } else { dict unset leaf_nets $net_name }
}

# each tree from its root down: parent of every cell, its children, and the sinks with padding above
set parent_of {}
set children {}
set padded {}
set odb_name {}
set node_kind {}
set unpadded {}
set unpadded_kept {}
foreach domain $domains {
  foreach name [dict get $sinks $domain] {
    set parent "top $domain"
    foreach inst [lreverse [dict get $paths $name]] {
      set cell [plain_name [$inst getName]]
      dict set odb_name $cell [$inst getName]
      if {[padding_cell $inst]} { dict set padded $name 1 }
      if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
      dict set node_kind $cell [expr {[padding_cell $inst] ? "padding" : ([string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "gate" : "buffer")}]
      dict set parent_of $cell $parent
      dict set children $parent $cell 1
      set parent $cell
    }
    dict set children $parent "sink $name" 1
    dict set node_kind "sink $name" register
  }
}

proc output_pin {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [get_pins $name/[expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
}

set lines [list "clock trees of $database, functional mode, slow corner (ns)"]

# Arrival distribution, latest branches and spread inside leaf nets on the parasitics in use, and
# with detail the path down to each domain's latest register. Each row of that path gives the
# latest register below its cell and the latest beside it, below the other loads of its net.
proc measure {parasitics detail} {
  global domains sinks sink_pins paths branches roots leaf_nets lines arrival padded parent_of children odb_name unpadded unpadded_kept
  lappend lines "" "arrival at the register clock pins, $parasitics parasitics" \
    [format "%-9s %9s %7s %7s %7s %7s %7s %7s" domain registers min 10% median 90% max skew]
  set arrival {}
  foreach domain $domains {
    set values {}
    foreach name [dict get $sinks $domain] {
      set value [get_property [dict get $sink_pins $name] arrival_max_rise]
      dict set arrival $name $value
      lappend values $value
    }
    set sorted [lsort -real $values]
    lappend lines [format "%-9s %9d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $domain [llength $sorted] [lindex $sorted 0] \
      [percentile $sorted 0.1] [percentile $sorted 0.5] [percentile $sorted 0.9] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }

  set cell_latest {}
  set cell_count {}
  dict for {name path} $paths {
    set value [dict get $arrival $name]
    dict set cell_latest "sink $name" $value
    foreach inst $path {
      set cell [plain_name [$inst getName]]
      if {![dict exists $cell_latest $cell] || $value > [dict get $cell_latest $cell]} { dict set cell_latest $cell $value }
      dict incr cell_count $cell
    }
  }

  lappend lines "" "latest branches below each root, $parasitics parasitics" \
    [format "%-9s %-44s %-14s %9s %7s %8s" domain branch cell registers latest earliest]
  set latest_sinks {}
  foreach domain $domains {
    set latest {}
    set earliest {}
    set count {}
    set last ""
    set last_unpadded ""
    foreach name [dict get $sinks $domain] {
      set branch [dict get $branches $name]
      set value [dict get $arrival $name]
      if {![dict exists $latest $branch] || $value > [dict get $latest $branch]} { dict set latest $branch $value }
      if {![dict exists $earliest $branch] || $value < [dict get $earliest $branch]} { dict set earliest $branch $value }
      dict incr count $branch
      if {$last eq "" || $value > [dict get $arrival $last]} { set last $name }
      if {![dict exists $padded $name] && ($last_unpadded eq "" || $value > [dict get $arrival $last_unpadded])} { set last_unpadded $name }
    }
    set ranked [lsort -real -decreasing -stride 2 -index 1 $latest]
    foreach {branch value} [lrange $ranked 0 7] {
      set master [expr {[dict exists $odb_name $branch] ? [[[[ord::get_db_block] findInst [dict get $odb_name $branch]] getMaster] getName] : "register"}]
      lappend lines [format "%-9s %-44s %-14s %9d %7.3f %8.3f" $domain $branch [string map {sg13g2_ ""} $master] \
        [dict get $count $branch] $value [dict get $earliest $branch]]
    }
    set leaf [lindex [dict get $paths $last] 0]
    lappend lines [format "%-9s root %s, latest register %s at %.3f behind leaf %s (%s)" $domain [dict get $roots $domain] \
      $last [dict get $arrival $last] [plain_name [$leaf getName]] [[$leaf getMaster] getName]]
    set behind [llength [lmap name [dict get $sinks $domain] { expr {[dict exists $padded $name] ? 1 : [continue]} }]]
    if {$last_unpadded eq ""} {
      lappend lines [format "%-9s every register behind padding" $domain]
    } else {
      lappend lines [format "%-9s latest register without padding above it %s at %.3f, %d of %d registers behind padding" $domain \
        $last_unpadded [dict get $arrival $last_unpadded] $behind [llength [dict get $sinks $domain]]]
    }
    dict set latest_sinks $domain $last
  }

  # Arrival less the padding above each register, and the leaves (the first cell above a register
  # that is no padding) that end latest so.
  set padding_delay {}
  dict for {name path} $paths {
    foreach inst $path {
      if {![padding_cell $inst] || [dict exists $padding_delay [$inst getName]]} continue
      dict set padding_delay [$inst getName] [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] - \
        [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    }
  }
  lappend lines "" "latest arrival less the padding above, by leaf, $parasitics parasitics" \
    [format "%-9s %-44s %-10s %9s %8s %7s %7s" domain leaf master registers unpadded latest padding]
  foreach domain $domains {
    set leaf_unpadded {}
    set leaf_count {}
    set leaf_latest {}
    set leaf_padding {}
    foreach name [dict get $sinks $domain] {
      set padding 0.0
      set leaf ""
      foreach inst [dict get $paths $name] {
        if {[dict exists $padding_delay [$inst getName]]} {
          set padding [expr {$padding + [dict get $padding_delay [$inst getName]]}]
        } elseif {$leaf eq ""} {
          set leaf [plain_name [$inst getName]]
        }
      }
      set value [expr {[dict get $arrival $name] - $padding}]
      dict set unpadded $name $value
      set at_register [lindex [dict get $paths $name] 0]
      dict set unpadded_kept $name [expr {$value + ([padding_cell $at_register] ? [dict get $padding_delay [$at_register getName]] : 0.0)}]
      dict incr leaf_count $leaf
      if {![dict exists $leaf_unpadded $leaf] || $value > [dict get $leaf_unpadded $leaf]} {
        dict set leaf_unpadded $leaf $value
        dict set leaf_latest $leaf [dict get $arrival $name]
        dict set leaf_padding $leaf $padding
      }
    }
    set ranked [lsort -real -decreasing -stride 2 -index 1 $leaf_unpadded]
    foreach {leaf value} [lrange $ranked 0 7] {
      set master [[[[ord::get_db_block] findInst [dict get $odb_name $leaf]] getMaster] getName]
      lappend lines [format "%-9s %-44s %-10s %9d %8.3f %7.3f %7.3f" $domain $leaf [string map {sg13g2_ ""} $master] \
        [dict get $leaf_count $leaf] $value [dict get $leaf_latest $leaf] [dict get $leaf_padding $leaf]]
    }
  }

  if {$detail} {
    lappend lines "" "path to the latest register of each domain, $parasitics parasitics" \
      [format "%-9s %-44s %-10s %9s %7s %7s %7s" domain cell master registers output latest beside]
    foreach domain $domains {
      set last [dict get $latest_sinks $domain]
      set cells [lmap inst [lreverse [dict get $paths $last]] { plain_name [$inst getName] }]
      set root [dict get $roots $domain]
      set at [lsearch -exact $cells $root]
      foreach cell [lrange $cells [expr {max($at, 0)}] end] {
        set beside {}
        foreach other [dict keys [dict get $children [dict get $parent_of $cell]]] {
          if {$other ne $cell} { lappend beside [dict get $cell_latest $other] }
        }
        set master [[[ord::get_db_block] findInst [dict get $odb_name $cell]] getMaster]
        lappend lines [format "%-9s %-44s %-10s %9d %7.3f %7.3f %7s" $domain $cell [string map {sg13g2_ ""} [$master getName]] \
          [dict get $cell_count $cell] [get_property [output_pin [dict get $odb_name $cell]] arrival_max_rise] \
          [dict get $cell_latest $cell] [expr {$beside eq "" ? "-" : [format %.3f [tcl::mathfunc::max {*}$beside]]}]]
      }
      lappend lines [format "%-9s %-44s %-10s %9s %7s %7.3f" $domain $last register 1 - [dict get $arrival $last]]
    }
  }

  set spreads {}
  set single {}
  foreach {net_name pins} $leaf_nets {
    set domain [clock_of [lindex $pins 0]]
    if {[llength $pins] < 2} {
      dict incr single $domain
      continue
    }
    set values [lmap pin $pins { get_property $pin arrival_max_rise }]
    dict lappend spreads $domain [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  lappend lines "" "spread inside leaf nets (latest less earliest sink of each net), $parasitics parasitics" \
    [format "%-9s %9s %12s %7s %7s %7s" domain leaf_nets single_sink median 90% max]
  foreach domain $domains {
    if {![dict exists $spreads $domain]} { error "no leaf net of $domain has two sinks" }
    set sorted [lsort -real [dict get $spreads $domain]]
    lappend lines [format "%-9s %9d %12d %7.3f %7.3f %7.3f" $domain [llength $sorted] \
      [expr {[dict exists $single $domain] ? [dict get $single $domain] : 0}] \
      [percentile $sorted 0.5] [percentile $sorted 0.9] [lindex $sorted end]]
  }
  return $latest_sinks
}

# clock wires on Metal3 to Metal5, as the tree stage estimates them
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
set latest_sinks [measure placement [expr {$spef_dir eq ""}]]
set final_parasitics placement
if {$spef_dir ne ""} {
  read_spef $spef_dir/slow_1p08V_125C.spef
  set final_parasitics "extracted ([file tail $spef_dir]/slow_1p08V_125C.spef)"
  set latest_sinks [measure $final_parasitics 1]
}

# Fewest padding delay that the 2.0 tree needs against a reference and a margin: every register
# must arrive between the reference less the margin and the reference, counting its arrival less
# the padding above it, and delay goes as high up the tree as every register below allows. A
# padding cell that drives a register may be there for the clock slew, so it stays unless the
# branches are taken as built anew. This is an estimate, since a padding cell taken out also
# changes the load and slew of its net.
proc natural_range {natural} {
  global paths lowest highest
  set lowest {}
  set highest {}
  dict for {name path} $paths {
    set value [dict get $natural $name]
    foreach node [concat [list "sink $name"] [lmap inst $path { plain_name [$inst getName] }]] {
      if {![dict exists $lowest $node] || $value < [dict get $lowest $node]} { dict set lowest $node $value }
      if {![dict exists $highest $node] || $value > [dict get $highest $node]} { dict set highest $node $value }
    }
  }
}
proc place_delay {node accumulated target reference} {
  global children lowest highest node_kind placed
  set delay 0.0
  if {[dict get $node_kind $node] ne "padding"} {
    set delay [expr {max(0.0, min($target - [dict get $lowest $node], $reference - [dict get $highest $node]) - $accumulated)}]
    dict set placed [dict get $node_kind $node] [expr {[dict get $placed [dict get $node_kind $node]] + $delay}]
  }
  if {[dict exists $children $node]} {
    foreach child [dict keys [dict get $children $node]] { place_delay $child [expr {$accumulated + $delay}] $target $reference }
  }
}
set kept {}
set kept_cells {}
foreach domain $domains { dict set kept $domain 0.0 }
foreach inst [lsort -unique [lmap path [dict values $paths] { expr {[padding_cell [lindex $path 0]] ? [lindex $path 0] : [continue]} }]] {
  dict incr kept_cells [dict get $tree_cells [$inst getName]]
  dict set kept [dict get $tree_cells [$inst getName]] [expr {[dict get $kept [dict get $tree_cells [$inst getName]]] + \
    [get_property [get_pins [$inst getName]/X] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
}
lappend lines "" "fewest padding delay for the 2.0 tree against a reference and margin, $final_parasitics parasitics (ns, estimate)" \
  [format "padding cells at a register, kept unless the branches are built anew: %d with %.1f ns" \
    [tcl::mathop::+ {*}[dict values $kept_cells]] [tcl::mathop::+ {*}[dict values $kept]]] \
  [format "%-36s %8s %8s %8s %8s %8s %8s %8s %8s %12s %10s %6s" "reference, margin, cells at registers" {*}$domains all at_gates at_registers at_buffers kept]
foreach {label natural margin} {"latest register, 0.2, kept" unpadded_kept 0.2 "latest register, 0.3, kept" unpadded_kept 0.3
                                "latest less padding, 0.3, built anew" unpadded 0.3} {
  natural_range [set $natural]
  set row [list $label]
  set sums {gate 0.0 register 0.0 buffer 0.0 kept 0.0}
  foreach domain $domains {
    set reference [tcl::mathfunc::max {*}[lmap name [dict get $sinks $domain] { dict get [set $natural] $name }]]
    set placed {gate 0.0 register 0.0 buffer 0.0 kept 0.0}
    if {$natural eq "unpadded_kept"} {
      set reference [dict get $arrival [dict get $latest_sinks $domain]]
      dict set placed kept [dict get $kept $domain]
    }
    foreach top [dict keys [dict get $children "top $domain"]] { place_delay $top 0.0 [expr {$reference - $margin}] $reference }
    lappend row [tcl::mathop::+ {*}[dict values $placed]]
    foreach kind {gate register buffer kept} { dict set sums $kind [expr {[dict get $sums $kind] + [dict get $placed $kind]}] }
  }
  lappend lines [format "%-36s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %12.1f %10.1f %6.1f" {*}$row \
    [tcl::mathop::+ {*}[dict values $sums]] [dict get $sums gate] [dict get $sums register] [dict get $sums buffer] [dict get $sums kept]]
}

# padding cells, and what each drives
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL"} { return "" }
  if {[string match sg13g2_slgcp_* [$master getName]]} { return "a clock gate" }
  if {[$master isBlock]} { return "an sram clock pin" }
  if {[padding_cell $inst]} { return "another padding cell" }
  if {[dict exists $::tree_cells [$inst getName]]} { return "a tree buffer" }
  if {[dict exists $::latches [plain_name [$inst getName]]]} { return "a latch" }
  if {[$master isSequential]} {
    return [expr {[llength [clock_gates_above [$iterm getNet]]] ? "a gated flop" : "an ungated flop"}]
  }
  return "a dummy load"
}
set padding {}
foreach inst [$block getInsts] {
  if {![padding_cell $inst]} continue
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![dict exists $tree_cells [$inst getName]]} continue
  lappend padding $inst
}
set drives {}
set by_master {}
set by_domain {}
foreach inst $padding {
  set kinds {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [load_kind $iterm]
    if {$kind ne ""} { dict set kinds $kind 1 }
  }
  set kind [expr {[dict size $kinds] == 1 ? [lindex [dict keys $kinds] 0] : ([dict size $kinds] ? "loads of several kinds" : "nothing")}]
  dict set drives [$inst getName] $kind
  dict incr by_master [[$inst getMaster] getName]
  dict incr by_domain [expr {[dict exists $tree_cells [$inst getName]] ? [dict get $tree_cells [$inst getName]] : "none"}]
}
set kinds {"a clock gate" "an ungated flop" "a gated flop" "a latch" "an sram clock pin" "another padding cell" "a tree buffer" "a dummy load" "loads of several kinds" "nothing"}

lappend lines "" "padding cells (clock_trim*, clock_pad*, delay gates on clock nets): [llength $padding]"
lappend lines [format "%-24s %7s" master cells]
dict for {master count} $by_master { lappend lines [format "%-24s %7d" $master $count] }
lappend lines "" [format "%-24s %7s" domain cells]
foreach domain [concat $domains none] {
  if {[dict exists $by_domain $domain]} { lappend lines [format "%-24s %7d" $domain [dict get $by_domain $domain]] }
}
lappend lines "" [format "%-24s %7s" drives cells]
set tally {}
dict for {name kind} $drives { dict incr tally $kind }
foreach kind $kinds {
  if {[dict exists $tally $kind]} { lappend lines [format "%-24s %7d" $kind [dict get $tally $kind]] }
}

# Passes of the tree stage, from the order of the trim buffers' names: insert_buffer numbers its
# cells in sequence, and the log gives the count of each pass.
set pass_counts {}
set log [open $cts_log]
foreach line [split [read $log] \n] {
  if {![string match "clock trim pass*" $line] && ![string match "clock pad pass*" $line]} continue
  if {![regexp {^clock (?:trim|pad) pass (\d+): (\d+) branches delayed$} $line -> pass count]} { error "$cts_log: unparsed line: $line" }
  lappend pass_counts $pass $count
}
close $log
if {$pass_counts eq ""} { error "$cts_log: no clock trim or pad pass" }
set trims {}
foreach inst $padding {
  if {[regexp {^clock_(?:trim|pad)(\d+)$} [$inst getName] -> number]} { lappend trims [list $number $inst] }
}
set logged [tcl::mathop::+ {*}[dict values $pass_counts]]
lappend lines "" "padding cells by pass of the tree stage ([file tail $cts_log]: [join [dict values $pass_counts] {, }])"
if {[llength $trims] != $logged} {
  lappend lines "passes not recovered: [llength $trims] padding cells against $logged in the log"
} else {
  lappend lines [format "%-5s %6s %8s %8s %8s %8s %8s %8s" pass cells gate ungated gated latch padding tree]
  set trims [lsort -integer -index 0 $trims]
  set start 0
  dict for {pass count} $pass_counts {
    set tally {}
    foreach entry [lrange $trims $start [expr {$start + $count - 1}]] { dict incr tally [dict get $drives [[lindex $entry 1] getName]] }
    set row [list $pass $count]
    foreach kind {"a clock gate" "an ungated flop" "a gated flop" "a latch" "another padding cell" "a tree buffer"} {
      lappend row [expr {[dict exists $tally $kind] ? [dict get $tally $kind] : 0}]
    }
    lappend lines [format "%-5s %6d %8d %8d %8d %8d %8d %8d" {*}$row]
    incr start $count
  }
}

# Chains: padding cells in series, from a cell whose driver is no padding cell. A chain's delay
# runs from its first cell's input to its last cell's output. A top-level chain has no padding
# above it.
proc padding_below {inst} {
  set below {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [padding_cell [$iterm getInst]]} { lappend below [$iterm getInst] }
  }
  return $below
}
proc chain {inst} {
  set length 1
  set cells 1
  set tail $inst
  foreach next [padding_below $inst] {
    lassign [chain $next] next_length next_cells next_tail
    incr cells $next_cells
    if {$next_length + 1 > $length} {
      set length [expr {$next_length + 1}]
      set tail $next_tail
    }
  }
  return [list $length $cells $tail]
}
set chains {}
foreach inst $padding {
  set source [clock_source [[$inst findITerm A] getNet]]
  if {$source ne "" && [padding_cell [lindex $source 0]]} continue
  lassign [chain $inst] length cells tail
  set delay [expr {[get_property [get_pins [$tail getName]/X] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
  set top [expr {$source eq "" || [llength [lmap above [clock_path [[$inst findITerm A] getNet]] { expr {[padding_cell $above] ? 1 : [continue]} }]] == 0}]
  dict set chains [$inst getName] [list $length $cells $delay $tail $top]
}

# registers below each chain, at the arrivals of the last parasitics
set below {}
dict for {name path} $paths {
  set value [dict get $arrival $name]
  foreach inst $path {
    set head [$inst getName]
    if {![dict exists $chains $head]} continue
    if {![dict exists $below $head]} {
      dict set below $head [list $value $value 1]
      continue
    }
    lassign [dict get $below $head] latest earliest count
    dict set below $head [list [expr {max($latest, $value)}] [expr {min($earliest, $value)}] [incr count]]
  }
}

set by_length {}
set by_drives {}
set chain_spreads {}
set chain_file [open $build/reports/clock_tree_chains.tsv w]
puts $chain_file "head\ttail\tdomain\tcells\tlength\tdelay_ns\ttop_level\tdrives\tregisters\tlatest_ns\tearliest_ns"
dict for {head entry} $chains {
  lassign $entry length cells delay tail top
  set domain [expr {[dict exists $tree_cells $head] ? [dict get $tree_cells $head] : "none"}]
  set drives_kind [dict get $drives [$tail getName]]
  lassign [expr {[dict exists $below $head] ? [dict get $below $head] : {- - 0}}] latest earliest count
  puts $chain_file [join [list $head [$tail getName] $domain $cells $length [format %.4f $delay] $top $drives_kind $count \
    [expr {$count ? [format %.4f $latest] : "-"}] [expr {$count ? [format %.4f $earliest] : "-"}]] \t]
  dict lappend by_length $length [list $cells $delay $top]
  dict lappend by_drives $drives_kind [list $cells $delay $top]
  if {$count > 1} { dict lappend chain_spreads $domain [expr {$latest - $earliest}] }
}
close $chain_file

proc chain_row {label entries} {
  set cells [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]]
  set delay [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]]
  set top [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 2 }]]
  set count [llength $entries]
  return [format "%-22s %7d %9d %7d %11.3f %10.3f %9.3f" $label $count $top $cells $delay [expr {$delay / $count}] [expr {$delay / $cells}]]
}
set header [format "%-22s %7s %9s %7s %11s %10s %9s" "" chains top_level cells delay_sum mean_chain per_cell]
lappend lines "" "padding chains by length, $final_parasitics parasitics" [string replace $header 0 5 length]
set every {}
foreach length [lsort -integer [dict keys $by_length]] {
  lappend lines [chain_row $length [dict get $by_length $length]]
  set every [concat $every [dict get $by_length $length]]
}
lappend lines [chain_row all $every]
set total_cells [tcl::mathop::+ {*}[lmap entry $every { lindex $entry 0 }]]
if {$total_cells != [llength $padding]} { error "chains hold $total_cells padding cells of [llength $padding]" }
lappend lines "" "padding chains by what their last cell drives" [string replace $header 0 5 drives]
foreach kind $kinds {
  if {[dict exists $by_drives $kind]} { lappend lines [chain_row $kind [dict get $by_drives $kind]] }
}
lappend lines "" "spread of the registers below each padding chain with two or more, $final_parasitics parasitics" \
  [format "%-9s %7s %7s %7s %7s" domain chains median 90% max]
foreach domain $domains {
  if {![dict exists $chain_spreads $domain]} continue
  set sorted [lsort -real [dict get $chain_spreads $domain]]
  lappend lines [format "%-9s %7d %7.3f %7.3f %7.3f" $domain [llength $sorted] [percentile $sorted 0.5] [percentile $sorted 0.9] [lindex $sorted end]]
}

# clock network cells for the power table
set cells_file [open $build/reports/clock_tree_cells.tsv w]
puts $cells_file "instance\tcell\tdomain\tplace"
dict for {name domain} $tree_cells {
  set inst [$block findInst $name]
  puts $cells_file [join [list [plain_name $name] [[$inst getMaster] getName] $domain [expr {[padding_cell $inst] ? "padding" : "tree"}]] \t]
}
dict for {name domain} $hanging {
  puts $cells_file [join [list [plain_name $name] [[[$block findInst $name] getMaster] getName] $domain hanging] \t]
}
close $cells_file

set report [open $build/reports/clock_tree_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

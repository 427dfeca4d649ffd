source flow/backend_common.tcl
load_corners $build/$::env(IN).odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

# the extraction orders every wire and drops the router's patches, so this step writes a spef and
# no database
if {$::env(STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
  exit
}

# The router writes every net as loose paths, and the extraction orders them into a tree first. On
# one net of 105,607 in the first build of release 2.3 (runs/signoff_full_14.rst) that ordering left
# two trees although the metal is continuous, so the sign-off's parasitics check failed on it, and a
# new route of the net gave the same shapes. Such a net's wire is written again here as one ordered
# tree of the same segments and vias, so the extraction takes it as it is and no shape moves.
# segments and vias of a net's wire, each segment split where another shape of its layer ends on it
proc wire_shapes {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set vias {}
  set layer ""
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} { lappend segments [list $layer {*}$previous {*}$point] }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend vias [list [$via getName] {*}$previous $bottom $top]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$op ni [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
      error "wire_shapes: [$net getName] has wire opcode $op, which this reorder does not keep"
    }
  }
  set points {}
  foreach segment $segments { lassign $segment layer x1 y1 x2 y2; lappend points "$layer $x1 $y1" "$layer $x2 $y2" }
  foreach via $vias { lassign $via name x y bottom top; lappend points "$bottom $x $y" "$top $x $y" }
  set points [lsort -unique $points]
  set split {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set cuts [list [list $x1 $y1] [list $x2 $y2]]
    foreach point $points {
      lassign $point player px py
      if {$player ne $layer} continue
      if {$px >= min($x1,$x2) && $px <= max($x1,$x2) && $py >= min($y1,$y2) && $py <= max($y1,$y2)
          && ($x1 == $x2 || $y1 == $y2)} { lappend cuts [list $px $py] }
    }
    set cuts [lsort -unique $cuts]
    if {$x1 == $x2} { set cuts [lsort -integer -index 1 $cuts] } else { set cuts [lsort -integer -index 0 $cuts] }
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      lappend split [list $layer {*}[lindex $cuts [expr {$i - 1}]] {*}[lindex $cuts $i]]
    }
  }
  return [list [lsort -unique $split] [lsort -unique $vias]]
}

# the net's wire written again as one tree of paths, each new path starting at a junction of the
# paths before it, with the same segments and vias
proc reorder_wire {net} {
  lassign [wire_shapes $net] segments vias
  set tech [[ord::get_db] getTech]
  set edges {}
  foreach segment $segments { lassign $segment layer x1 y1 x2 y2; lappend edges [list segment "$layer $x1 $y1" "$layer $x2 $y2" {}] }
  foreach via $vias { lassign $via name x y bottom top; lappend edges [list via "$bottom $x $y" "$top $x $y" $name] }
  array set adjacent {}
  for {set i 0} {$i < [llength $edges]} {incr i} {
    lappend adjacent([lindex $edges $i 1]) $i
    lappend adjacent([lindex $edges $i 2]) $i
  }
  # each pin at a Metal1 end of the wire inside its box, the tree starting at the driver's
  array set pin {}
  set start ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach node [array names adjacent] {
      lassign $node layer x y
      if {$layer eq "Metal1" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set pin($node) $iterm
        if {[$iterm isOutputSignal]} { set start $node }
        break
      }
    }
  }
  if {[array size pin] != [llength [$net getITerms]] || [llength [$net getBTerms]] > 0 || $start eq ""} {
    error "reorder_wire: [$net getName] has a pin that no end of its wire meets"
  }
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  array set junction {}
  array set used {}
  lassign $start layer x y
  $encoder newPath [$tech findLayer $layer] ROUTED
  set junction($start) [$encoder addPoint $x $y]
  $encoder addITerm $pin($start)
  set pending [list $start]
  set node $start
  while {1} {
    # extend the current path from node while it has an unused edge, then branch from the pending nodes
    set next ""
    foreach i $adjacent($node) { if {![info exists used($i)]} { set next $i; break } }
    if {$next eq ""} {
      set node ""
      foreach candidate $pending {
        foreach i $adjacent($candidate) { if {![info exists used($i)]} { set node $candidate; break } }
        if {$node ne ""} break
      }
      if {$node eq ""} break
      $encoder newPath $junction($node) ROUTED
      continue
    }
    set used($next) 1
    lassign [lindex $edges $next] kind from to name
    set other [expr {$from eq $node ? $to : $from}]
    if {$kind eq "segment"} {
      set id [$encoder addPoint {*}[lrange $other 1 2]]
    } else {
      set id [$encoder addTechVia [$tech findVia $name]]
    }
    if {![info exists junction($other)]} {
      set junction($other) $id
      if {[info exists pin($other)]} { $encoder addITerm $pin($other) }
    }
    lappend pending $other
    set node $other
  }
  $encoder end
  if {[array size used] != [llength $edges]} { error "reorder_wire: [$net getName] is not one tree of its shapes" }
  $net setWireOrdered 1
  if {[wire_shapes $net] ne [list $segments $vias]} { error "reorder_wire: [$net getName] changed its shapes" }
}

set names {}
set handle [open $build/reports/split_nets.txt]
foreach line [split [read $handle] \n] { if {[string trim $line] ne ""} { lappend names [string trim $line] } }
close $handle
set summary [open $build/reports/opens.txt w]
puts $summary "split nets: [llength $names]"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "open_repair: no net $name in the database" }
  reorder_wire $net
  puts $summary "  $name: wire ordered, [llength [lindex [wire_shapes $net] 0]] segments"
}
close $summary
puts [exec cat $build/reports/opens.txt]
file copy -force $build/reports/cuts_drc.rpt $build/reports/opens_drc.rpt
write_db $build/6_5_opens.odb

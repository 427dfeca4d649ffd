source flow/settings.tcl
set out $::env(HANDOFF)

# the abstract on the kit's technology
read_lef $tech_lef
read_lef $out/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "$out/$top.lef has no cell $top" }
set abstract_pins {}
foreach mterm [$master getMTerms] { lappend abstract_pins [$mterm getName] }
set abstract_pins [lsort $abstract_pins]
puts "read-back: $top.lef has $top with [llength $abstract_pins] pins"

# each timing view, with the same pins as the abstract
foreach corner {slow typ fast} {
  read_liberty $out/$top.$corner.lib
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {[llength $cell] != 1} { error "$out/$top.$corner.lib has no cell $top in library ${top}_$corner" }
  set timing_pins {}
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {![$pin is_bus]} { lappend timing_pins [get_name $pin] }
  }
  if {[lsort $timing_pins] ne $abstract_pins} { error "$out/$top.$corner.lib: the pins of $top differ from those of the abstract" }
  puts "read-back: $top.$corner.lib has $top with [llength $timing_pins] pins"
}

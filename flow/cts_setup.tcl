# clock wires on M5, whose resistance the tree builder otherwise overestimates
set_wire_rc -clock -layer M5

# The tree builder would put the SRAM clock pins on a macro tree of their own,
# clocked well ahead of the registers. They leave the tree here and join the
# register tree's nearest leaf once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set net [$iterm getNet]
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 970 "[llength $::macro_clock_pins] macro clock pins leave the tree"

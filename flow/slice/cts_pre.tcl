# Slice clock tree, before the tree is built

# Take the SRAMs' clock pins off the clock net.
# The tree builder would put them on a macro tree of their own, clocked apart from the registers,
# so they are hung on the register tree once it stands.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::macro_clock_pins] macro clock pins off the clock net"

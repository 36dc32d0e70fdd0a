# Top clock tree, before the tree is built

# Take the slices' clock pins off the clock net.
# They get a trunk of their own once the register tree stands, early by the slices' own insertion
# delay, which the tree builder would otherwise balance on its own terms.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cls_slice"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  lappend ::slice_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::slice_clock_pins] != 6} {
  error "expected six slice clock pins, found [llength $::slice_clock_pins]"
}
puts "Took [llength $::slice_clock_pins] slice clock pins off the clock net"

# Macro clock pins off the tree builder's view

# The tree builder would give the three macros a tree of their own, balanced
# apart from the registers. Their clock pins come off here and go onto the
# register tree once it stands (clock_tree_done.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "clock_tree: macro [$inst getName] has no clock net"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock pins of [llength $::macro_clock_pins] macros taken off the clock net before the tree."

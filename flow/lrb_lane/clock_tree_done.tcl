# Macros onto the register tree, scan chains by leaf, constraints against the built tree, and timing repair

set block [ord::get_db_block]
set buffer_pattern {^BUF}
set register_pattern {^(SDF|DFF|ICG)}

# tree cells
# The tree is walked from the clock port through buffers alone, so clock
# gates and the branches behind them are never picked. Every buffer whose
# output reaches register clock pins is a leaf.
proc drives_registers {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp $buffer_pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        if {[drives_registers [$output getNet] $register_pattern]} {
          lappend leaves [list $inst $net]
        }
      }
    }
  }
}
if {[llength $leaves] == 0} {
  error "clock_tree_done: no leaf buffers found under clk"
}

# macro clock pins
# Each macro gets a buffer of the leaf buffers' kind beside its clock pin. Its
# input goes to the net above the nearest leaf buffer, or to one further up
# that net's branch, whichever clocks the macro nearest 25 ps ahead of the
# registers' mean arrival at the slow corner. The lead gives the read data,
# which start the lane's longest paths, that much more of the cycle, and adds
# to the hold margin at the macro's inputs, which need 50 ps.
set ::clock_tree_built 1
set lead 25
set mean [mean_clock_arrival clk slow]

proc driver_input {net pattern} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp $pattern [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return "NULL"
}

# The mean of the early and late arrival of a rising clock edge at a pin.
proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "clock_tree_done: no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

set index 0
foreach entry $::macro_clock_pins {
  lassign $entry name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set pin_box [lindex [[$pin getMTerm] getMPins] 0]
  set pin_y [expr {[[$inst getBBox] yMin] + [[lindex [$pin_box getGeometry] 0] yMin]}]
  set x [[$inst getBBox] xMin]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_buffer source

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "macro_clock_buffer_$index"]
  set buffer_net [odb::dbNet_create $block "macro_clock_$index"]
  $buffer_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_input $iterm
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $buffer_net
    }
  }
  $pin connect $buffer_net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] - [ord::microns_to_dbu 1]}] $pin_y
  $buffer setPlacementStatus PLACED
  global_connect

  set choice ""
  while {$source ne "NULL"} {
    $buffer_input connect $source
    estimate_parasitics -placement
    set arrival [rising_arrival "$name/clk"]
    set miss [expr {abs($mean - $lead - $arrival)}]
    if {$choice eq "" || $miss < [lindex $choice 1]} {
      set choice [list $source $miss $arrival]
    }
    $buffer_input disconnect
    set source [driver_input $source $buffer_pattern]
  }
  lassign $choice source miss arrival
  $buffer_input connect $source
  puts "Macro $name clocked through macro_clock_buffer_$index from [$source getName] at [format %.1f $arrival] ps, registers at [format %.1f $mean] ps."
  incr index
}

# scan chains
# The chains are stitched again in the order of the tree's leaves, which
# spares most of the hold buffers that links between leaves would need.
source $::env(LANE_ROOT)/flow/common/scan_stitch.tcl

# constraints
# Port delays count from the mean arrival at the registers, which the SDC
# reads from the tree once clock_tree_built is set.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1

# timing repair
# Hold repair may take the kit's HB delay cells, which give a hold string in
# fewer and smaller cells than BUFx2 does. They are barred again right after
# it, since a later repair that buffers a long net with them breaks its slew
# limit.
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

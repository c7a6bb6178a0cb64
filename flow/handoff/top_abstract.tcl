# Abstract of the strip for chip integration: Liberty of one corner, and the LEF

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(ABSTRACT_DIR)
file mkdir $views

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/abstract_$view_corner.spef
read_spef $::env(RESULTS_DIR)/abstract_$view_corner.spef

# constraints
# The SDC is read without its driving cells, which the view would otherwise
# count into every input arc, and with the tree built.
set source [open $::env(FLOW_SDC)]
set sdc [open $::env(RESULTS_DIR)/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/abstract.sdc

write_timing_model -library_name ${design}_$view_corner $views/${design}_$view_corner.lib
puts "Timing view ${design}_$view_corner of $design: $views/${design}_$view_corner.lib"

if {$view_corner ne "slow"} {
  exit
}

# LEF
# Signal wiring of the strip reaches M7 and its grid M9, so every used layer
# is blocked over the whole outline. The supply pins are the bump pads' M9
# shapes, where the package feeds the strip, instead of the grid's stubs at
# the die edge.
write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
set handle [open $views/$design.lef.tmp]
set text [read $handle]
close $handle
file delete $views/$design.lef.tmp

set block [ord::get_db_block]
set pads [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "COVER_BUMP"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        dict lappend pads [$net getName] [list [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
          [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
      }
    }
  }
}
if {![dict exists $pads VDD] || ![dict exists $pads VSS]} {
  error "top_abstract: no bump pads on VDD and VSS"
}

dict for {net boxes} $pads {
  set lines [list "    PORT"]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    lappend lines "      LAYER $layer ;" "        RECT $x0 $y0 $x1 $y1 ;"
  }
  lappend lines "    END"
  set pin_start [string first "\n  PIN $net\n" $text]
  set pin_end [string first "\n  END $net\n" $text $pin_start]
  if {$pin_start < 0 || $pin_end < 0} {
    error "top_abstract: no pin $net in the written LEF"
  }
  set body [string range $text $pin_start $pin_end]
  set port_start [string first "\n    PORT\n" $body]
  set port_end [string last "\n    END\n" $body]
  if {$port_start < 0 || $port_end < 0} {
    error "top_abstract: no port in pin $net"
  }
  set body "[string range $body 0 $port_start][join $lines \n][string range $body $port_end+8 end]"
  set text "[string range $text 0 $pin_start-1]$body[string range $text $pin_end+1 end]"
  puts "top_abstract: $net on [llength $boxes] bump pad shapes"
}

set handle [open $views/$design.lef w]
puts -nonewline $handle $text
close $handle
puts "LEF of $design: $views/$design.lef"

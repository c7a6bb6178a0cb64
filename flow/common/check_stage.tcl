# Constraint, macro and supply checks of a saved stage, and the facts that the floorplan check reads

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLOW_STAGE)
set sdc $stage.sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
  set sdc 2_floorplan.sdc
}
load_design $stage.odb $sdc
estimate_parasitics -placement

set faults {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
# check_setup counts ports without delays, unclocked registers, unconstrained
# endpoints and loops; any count at all is a fault.
set setup_report $::env(REPORTS_DIR)/$stage.check_setup.txt
check_setup -verbose > $setup_report
set text [string trim [exec cat $setup_report]]
if {$text ne ""} {
  lappend faults "check_setup: [lindex [split $text \n] 0] (see $setup_report)"
}
report_checks -unconstrained -format end -group_path_count 10 > $::env(REPORTS_DIR)/$stage.unconstrained.txt

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Before detailed placement the cells are off their rows, so only the grid is checked.
set grid_args {}
if {[regexp {^([12]_|3_[1-4]_)} $stage]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args -error_file $::env(REPORTS_DIR)/$stage.grid_$net.rpt} message]} {
    lappend faults "supply net $net: $message"
  }
}

# facts for the floorplan check
proc microns {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}
proc box_list {box} {
  return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set lines {}
lappend lines "\"stage\": \"$stage\""
lappend lines "\"die\": [box_list [$block getDieArea]]"
lappend lines "\"core\": [box_list $core]"
lappend lines "\"utilization_pct\": [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
lappend lines "\"routing_layers\": \[\"$::env(MIN_ROUTING_LAYER)\", \"$::env(MAX_ROUTING_LAYER)\"\]"

set entries {}
foreach inst $macros {
  lappend entries "{\"name\": \"[$inst getName]\", \"master\": \"[[$inst getMaster] getName]\",\
    \"orient\": \"[$inst getOrient]\", \"box\": [box_list [$inst getBBox]]}"
}
lappend lines "\"macros\": \[[join $entries {, }]\]"

set entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend entries "{\"name\": \"[$bterm getName]\", \"layer\": \"[[$box getTechLayer] getName]\",\
        \"box\": [box_list $box]}"
    }
  }
}
lappend lines "\"pins\": \[[join $entries {, }]\]"

set entries {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend entries "{\"layer\": \"[[$box getTechLayer] getName]\", \"box\": [box_list $box]}"
}
lappend lines "\"routing_blockages\": \[[join $entries {, }]\]"

set entries {}
foreach blockage [$block getBlockages] {
  lappend entries "{\"soft\": [expr {[$blockage isSoft] ? "true" : "false"}], \"box\": [box_list [$blockage getBBox]]}"
}
lappend lines "\"placement_blockages\": \[[join $entries {, }]\]"

set entries {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      lappend entries "{\"net\": \"[$net getName]\", \"layer\": \"[[$box getTechLayer] getName]\",\
        \"box\": [box_list $box]}"
    }
  }
}
lappend lines "\"supply_shapes\": \[[join $entries {, }]\]"

# scan chains
# Each chain is traced from its scan_in port to the next SI pin, through any
# buffers and inverters that placement added, until it reaches a port.
proc chain_step {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set entries {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set flops 0
  set ends ""
  set step [chain_step [$bterm getNet]]
  while {[lindex $step 0] eq "flop" && $flops <= 100000} {
    incr flops
    set step [chain_step [[[lindex $step 1] findITerm QN] getNet]]
  }
  if {[lindex $step 0] eq "port"} {
    set ends [lindex $step 1]
  }
  lappend entries "{\"chain\": $chain, \"flops\": $flops, \"scan_out\": \"$ends\"}"
}
lappend lines "\"scan_chains\": \[[join $entries {, }]\]"

# Spare flops stay off the chains, so they are counted apart.
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr flops
    }
  }
}
lappend lines "\"flops\": $flops"
lappend lines "\"spare_flops\": $spare_flops"
lappend lines "\"faults\": \[[join [lmap fault $faults {string cat \" [string map {\" '} $fault] \"}] {, }]\]"

set out [open $::env(REPORTS_DIR)/$stage.floorplan.json w]
puts $out "{\n  [join $lines ",\n  "]\n}"
close $out

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in $stage"
}
puts "Checks of $stage passed."

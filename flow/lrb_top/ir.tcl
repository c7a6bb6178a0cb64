# Static IR drop of the top's grid from the bump pads, at an estimated workload power

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLOW_STAGE)
load_design $stage.odb $stage.sdc
source $::env(TOP_FLOW)/strip.tcl

set block [ord::get_db_block]
set supply 0.7
set report $::env(REPORTS_DIR)/$stage.ir.txt

# power
# The top's cells take their Liberty power at a 10% input activity. The lanes
# take the rest of the design's workload power in equal shares, since their
# trial views carry no power.
set_power_activity -input -activity 0.1
set top_power [lindex [sta::design_power [sta::cmd_corner]] 3]
set design_power [expr {$::env(WORKLOAD_POWER_MW) * 1e-3}]
set lane_power [expr {max(0.0, ($design_power - $top_power) / 8)}]
dict for {index inst} [strip_lanes] {
  set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
}

# Worst drop over the pins of one net in a voltage file, as {drop instance}.
proc worst_drop {path level} {
  set file [open $path]
  gets $file
  set worst {0.0 none}
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs($level - [lindex $fields end])}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop [lindex $fields 0]]
    }
  }
  close $file
  return $worst
}

# sources
# One feed point a pad, at its centre on M9, for the net of its own cell.
set out [open $report w]
puts $out [format "workload power %.1f mW: top cells %.1f mW, each lane %.2f mW" \
  [expr {$design_power * 1e3}] [expr {$top_power * 1e3}] [expr {$lane_power * 1e3}]]
foreach net {VDD VSS} {
  set sources $::env(RESULTS_DIR)/$stage.$net.sources
  set file [open $sources w]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match u_bump_* [$inst getName]] || [$inst findITerm $net] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    puts $file [format "%.3f, %.3f, %.1f, %.2f" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [ord::dbu_to_microns [$box dx]] \
      [expr {$net eq "VDD" ? $supply : 0.0}]]
    incr count
  }
  close $file
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set voltages $::env(RESULTS_DIR)/$stage.$net.voltage.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
  lassign [worst_drop $voltages $level] drop where
  puts $out [format "%s: %d bump pads, worst drop %.1f mV (%.2f%% of %.2f V) at %s" \
    $net $count [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $supply $where]
}

# feed points for the sign-off
# Sign-off takes a feed point on the net's own wires, so each pad gives the
# V8 via under it that lies nearest its centre.
foreach net {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] eq "M9"} {
        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set points {}
  foreach inst [$block getInsts] {
    if {![string match u_bump_* [$inst getName]] || [$inst findITerm $net] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach via $vias {
      lassign $via x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    if {$best eq ""} {
      error "ir.tcl: no V8 via under [$inst getName]"
    }
    lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns [lindex $best 1]] [ord::dbu_to_microns [lindex $best 2]]]
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out

# map of both rails, full red at the specification's 1.9% for the top
set lanes {}
dict for {index inst} [strip_lanes] {
  set box [$inst getBBox]
  lappend lanes --lane [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }]
}
set die [$block getDieArea]
exec $::env(PYTHON) $::env(TOP_FLOW)/ir_map.py \
  --vdd $::env(RESULTS_DIR)/$stage.VDD.voltage.csv --vss $::env(RESULTS_DIR)/$stage.VSS.voltage.csv \
  --supply $supply --limit-mv [expr {0.019 * $supply * 1e3}] \
  --die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] {*}$lanes \
  --picture $::env(IR_PICTURE)
puts [exec cat $report]

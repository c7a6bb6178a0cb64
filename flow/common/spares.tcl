# Spare cell clusters for changes in metal only, after global placement

set block [ord::get_db_block]
set db [ord::get_db]

# plan
# The cluster contents are common to both levels. The level's plan gives the
# grids of cluster centres, one line for each placeable region.
proc read_plan {path} {
  set lines {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

set cells {}
foreach line [read_plan $::env(SPARE_CELLS)] {
  lassign $line function master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend cells [list $function $master]
}

set centres {}
foreach line [read_plan $::env(SPARE_PLAN)] {
  set words [lassign $line keyword]
  switch $keyword {
    grid {
      lassign $words x0 y0 x1 y1 columns rows
      set pitch_x [expr {($x1 - $x0) / $columns}]
      set pitch_y [expr {($y1 - $y0) / $rows}]
      for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
          lappend centres [list [expr {$x0 + ($column + 0.5) * $pitch_x}] \
            [expr {$y0 + ($row + 0.5) * $pitch_y}]]
        }
      }
    }
    distance {}
    default {
      error "spares: unknown plan line '$line'"
    }
  }
}

# clock
# Spare flops hang on the register clock net before the tree is built, so the
# tree builder drives them like any other sink. They get no dont_touch,
# because that stops the tree builder.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
if {$clock_net eq "NULL"} {
  error "spares: no net on clock port $::env(SPARE_CLOCK)"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# clusters
# Each cluster gets its own tie cell, which drives every input of its gates
# and the flop's data, scan-in and scan-enable pins. Cells start in two rows
# round the centre, and the detailed placer moves them onto legal sites.
set index 0
foreach centre $centres {
  lassign $centre x y
  set prefix [format "spare_%02d" $index]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set members [list $tie]
  foreach cell $cells {
    lassign $cell function master
    set inst [odb::dbInst_create $block $master ${prefix}_$function]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
  }

  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set start_x [expr {[ord::microns_to_dbu $x] - $width / 4}]
  set cursor $start_x
  set row 0
  foreach inst $members {
    if {$row == 0 && $cursor - $start_x > $width / 2} {
      set row 1
      set cursor $start_x
    }
    $inst setLocation $cursor [expr {[ord::microns_to_dbu $y] + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    if {![string match "*_flop" [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}
global_connect
utl::report "Placed $index spare clusters of [expr {[llength $cells] + 1}] cells each"

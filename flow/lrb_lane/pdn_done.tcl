# Lane power grid after the grid builder: macro supply vias, then the pin inset

# macro supply vias
# The grid builder stretches the M4 landing of each M5 strap's via to the
# macro's supply bar, 0.096 um tall. That is 4 times the M4 width, and the
# kit forbids M4 as tall as an even multiple of its width (M4.W.3). Each
# such via is replaced by one with a single row of cuts on a landing 3
# widths tall, which still lies within the bar.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_width [$m4 getWidth]
set landing [expr {3 * $m4_width}]
set odd_vias [dict create]
set replaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      set params [$via getViaParams]
      if {[$params getBottomLayer] ne $m4} {
        continue
      }
      set height [expr {[$params getNumCutRows] * [$params getYCutSize] \
        + ([$params getNumCutRows] - 1) * [$params getYCutSpacing] \
        + 2 * [$params getYBottomEnclosure]}]
      if {$height % (2 * $m4_width) != 0} {
        continue
      }
      if {![dict exists $odd_vias [$via getName]]} {
        $params setNumCutRows 1
        $params setYBottomEnclosure [expr {($landing - [$params getYCutSize]) / 2}]
        set odd [odb::dbVia_create $block "[$via getName]_landing[expr {$landing}]"]
        $odd setViaGenerateRule [$via getViaGenerateRule]
        $odd setViaParams $params
        dict set odd_vias [$via getName] $odd
      }
      lassign [$sbox getViaXY] x y
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [dict get $odd_vias [$via getName]] $x $y $type
      incr replaced
    }
  }
}
puts "Macro supply vias: $replaced replaced by vias with a [ord::dbu_to_microns $landing] um M4 landing"

# south pins back
foreach pin $::lane_south_pins {
  lassign $pin bpin layer left bottom right top
  odb::dbBox_create $bpin $layer $left $bottom $right $top
}
puts "South pins: [llength $::lane_south_pins] put back after the grid"

source $::env(LANE_FLOW)/pin_inset.tcl

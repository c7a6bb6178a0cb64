# Rows, end caps and well taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]

# Rows run up to 0.5 um from the lanes, so that the 5 um channels keep rows
# for repeaters.
tapcell -distance 25 -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x 0.5 -halo_width_y 0

# The tap placer can leave rows under 14 um beside a macro without taps. Such
# a row gets one tap at its west end, which puts the whole row within the
# kit's 30 um of it.
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    set inst [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
  }
}
utl::report "Added $added taps in rows that had none"
